# Planted fault of the arrival check: the clock trunk's buffers in RVT,
# which puts every register of the top later at each corner
s/^\( *- clk_trunk[0-9]* BUFx16f_ASAP7_75t_\)S\{0,1\}L /\1R /
