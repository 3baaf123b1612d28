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

set spare_rows             4         ;# narrow enough for the spine between the partitions
set spare_register_masters {^sg13g2_s?dfr}
set spare_gap              4.0       ;# between clusters
set spare_keepout          20.0      ;# halo and pin keepout of the stitcher SRAMs, and beside each partition

# Room by the pair windows for a fix the size of release 1.1's: its 14 flops,
# its 59 gates rebuilt from the mix, and its 19 buffers. Every cluster that
# counts lies within the distance of each register of the group.
set spare_groups {
  {
    {u_top_config.g_window* g_camera_pipe*.u_camera_pipe.partition_apply}
    {
      sg13g2_sdfrbpq_1                 14
      sg13g2_nor2_1                    26
      sg13g2_a21oi_1                   12
      sg13g2_nand2_1                   14
      sg13g2_inv_*                     17
      sg13g2_or2_1                     10
      sg13g2_and2_1                     2
      sg13g2_xor2_1                     1
      {sg13g2_buf_* sg13g2_dlygate*}   19
    }
  }
}

# A release that keeps room by the group for more than one such fix gives
# their number in SPARE_GROUP_FIXES.
if {[info exists ::env(SPARE_GROUP_FIXES)]} {
  set scaled_groups {}
  foreach group $spare_groups {
    lassign $group patterns demand
    set scaled {}
    foreach {masters count} $demand {
      lappend scaled $masters [expr {$count * $::env(SPARE_GROUP_FIXES)}]
    }
    lappend scaled_groups [list $patterns $scaled]
  }
  set spare_groups $scaled_groups
}
