dde3c9d0fd93e42f27a474c8140b9b2da2878956384cbd5a610930e25b8d2679  build/pie_tile/final.def
ac699f5e33351b209f3718a91bcf4e8127bc45c3aba1e31111278fde2caf1f38  build/oolong_pie/final.def
