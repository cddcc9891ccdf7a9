# ============================================================================
# top_flop_on_cfg_clk.tcl : one feeder flop clocked from cfg_clk
# ============================================================================

reconnect [[lindex [scan_flops u_feeder*] 0] findITerm CLK] [port_net cfg_clk]
