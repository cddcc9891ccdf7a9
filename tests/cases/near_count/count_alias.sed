# ============================================================================
# count_alias.sed : NEAR_COUNT also read at 0x032, one address bit away
# ============================================================================

s/^      ADDRESS_NEAR_COUNT:        read_value = near_count;$/      ADDRESS_NEAR_COUNT, 12'h032: read_value = near_count;/
