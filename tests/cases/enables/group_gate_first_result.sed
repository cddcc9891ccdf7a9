# Planted fault: every result's group totals load only when the first result
# is valid, so group_totals_loaded must fire in the bench.
s/      \.enable      (result_valid\[i\]),/      .enable      (result_valid[0]),/
