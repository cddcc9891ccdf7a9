# Planted fault: the crossbar's switch registers never load, so
# switch_holds_word must fire in the bench.
s/      \.enable   (select_valid\[l\]),/      .enable   (1'b0),/
