# ============================================================================
# load_ready_from_data.sed : load_ready taken from a bit of the load record
# ============================================================================

s/ready       <= !(run_active || start);/ready       <= !(run_active || start || load_data[0]);/
