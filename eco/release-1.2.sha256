2937bb2bf11430e79958eebe2e896aa303bda017d9ab09d093546c987061edc4  build/snoop_filter/final/snoop_filter.def
df2f1eecbd0200f0ba2e55b9ef448e7d152712c7b887554cff673cd0fe8f79a1  build/snoop_filter/final/snoop_filter.gds
c1ffcecc15a8f0b4100303f2f9cd8a0fcbf86a82ac18f50083b15f7cae22d9b0  build/snoop_filter/final/snoop_filter.v
392a1c8b82d277be62e421ee0e0bacd392e5fc4c17d612ab1ccd1cf90aa46a2c  build/snoop_filter/spares.txt
33b448b1336e90a732c34a155357e0014509116429a891ba10b414a5b1f7e547  build/sf_bank/final/sf_bank.def
b922e9325ae3537dfe9f81c71618692c0291979636f54bc5d55c112d749baac8  build/sf_bank/final/sf_bank.gds
