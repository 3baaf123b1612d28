# OUTLINE
# The die holds four partitions around a band across its middle, with a
# supply strip along the north and south edges:
#   die width  = 2 x partition width + spine
#   die height = 2 x partition height + band + 2 x edge strip = aspect ratio x die width
# NW and NE stand a channel apart and SW and SE a spine apart, each pair
# centred, so the north row keeps half the difference at each side.
set aspect_ratio       1.3       ;# die height over width
set strap_pitch        30.0      ;# partition TopMetal1 supply pins, top TopMetal2 straps over them
set channel            30.0      ;# plain channel between NW and NE
set spine_min          60.0      ;# APB slave and the south pins' wires between SW and SE
set band_height        300.0     ;# least band: the stitcher SRAM row, its halos and 80 um of logic each side
set edge_strip_height  41.58     ;# 11 rows, two TopMetal2 buses and their jumpers
set row_height         3.78
set site_width         0.48

# Partition origins snap to the strap pitch, so the spine grows by a pitch at each side.
set spine $channel
while {$spine < $spine_min} {
  set spine [expr {$spine + 2 * $strap_pitch}]
}

# Die width and core height around partitions of a given width: the width
# on pairs of sites, the core on whole rows
proc die_outline {partition_width} {
  global spine aspect_ratio edge_strip_height row_height site_width
  set pair [expr {2 * $site_width}]
  set width [expr {ceil((2 * $partition_width + $spine) / $pair - 1e-9) * $pair}]
  set core [expr {round(($aspect_ratio * $width - 2 * $edge_strip_height) / $row_height) * $row_height}]
  return [list $width $core]
}
