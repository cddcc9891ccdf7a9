# ============================================================================
# slow_tree.sed : planted fault for the top's clock arrival goals
# ============================================================================
# Every BUFx12f of the routed top, the clock tree's buffers among them, takes
# its RVT twin, which has the same footprint and pins and a slower edge, so
# the mean clk arrival at the registers moves past the 5 ps that the goals
# allow.
s/ BUFx12f_ASAP7_75t_S\{0,1\}L / BUFx12f_ASAP7_75t_R /
