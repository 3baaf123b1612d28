# Port registers at the west and east edges are clocked early, straight off
# the trunk. The stage behind each of them sits half way to the partition
# clock, and everything else is balanced to the partitions' own insertion.
# Only data pins count, so that scan chains do not pull flops into a group.
proc data_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[get_property $pin name] eq "D"} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

proc latency_groups {} {
  set west [data_cells [get_fanout -from [get_ports {cam*_valid cam*_line_start cam*_pixel*}] -endpoints_only]]
  set east [get_fanin -to [get_ports {view_*}] -startpoints_only -only_cells]
  set west_q [get_pins -of_objects $west -filter "direction == output"]
  set east_d [get_pins -of_objects $east -filter "name == D"]
  set behind_west [data_cells [get_fanout -from $west_q -endpoints_only]]
  set behind_east [get_fanin -to $east_d -startpoints_only -only_cells]

  set groups [dict create]
  foreach cell [concat $behind_west $behind_east] {
    dict set groups [sta::sta_to_db_inst $cell] middle
  }
  foreach cell [concat $west $east] {
    dict set groups [sta::sta_to_db_inst $cell] early
  }
  return $groups
}
