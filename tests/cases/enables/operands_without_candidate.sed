# Planted fault: a pair test's stage-2 operands load for every pair but the
# candidates, so operands_loaded must fire in the bench.
s/assign operand_load = valid_s1 \&\& candidate;/assign operand_load = valid_s1 \&\& !candidate;/
