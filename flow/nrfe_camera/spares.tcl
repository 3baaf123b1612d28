# SPARE CELLS
# Every register lies within this wire distance of a cluster's centre;
# make spare-distance derives it from the slow corner at 6.45 ns. The stage
# covers the registers with a margin, since the clock tree and repair move
# them after it.
set spare_distance         460.0
set spare_margin           20.0

# Mix of one cluster, master and count, weighted to the gates that the
# netlists use most. Tie cells come on top, one for every eight inputs,
# since the kit's fanout limit holds on tie nets too.
set spare_cluster {
  sg13g2_sdfrbpq_1      4
  sg13g2_nand2_1        3
  sg13g2_nor2_1         4
  sg13g2_and2_1         2
  sg13g2_or2_1          2
  sg13g2_xor2_1         2
  sg13g2_mux2_1         2
  sg13g2_a21oi_1        2
  sg13g2_o21ai_1        2
  sg13g2_inv_1          4
  sg13g2_inv_4          1
  sg13g2_buf_1          2
  sg13g2_buf_4          1
  sg13g2_dlygate4sd3_1  2
}
set spare_tie_fanout       8

# Input ties, first match wins. A spare flop is held out of reset with its
# clock low, so it never takes an edge and draws no clock power.
set spare_ties {
  sg13g2_sdfrbpq_1/RESET_B 1
  */* 0
}

set spare_rows             4
set spare_register_masters {^sg13g2_s?dfr}
set spare_gap              4.0       ;# between clusters
set spare_keepout          20.0      ;# around every SRAM, its halo at the pin edge
set spare_groups           {}
