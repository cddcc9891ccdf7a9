# ============================================================================
# responses_counted.sed : every center word counted, whatever its kind
# ============================================================================

s/^  assign request = is_request;$/  assign request = center_valid;/
