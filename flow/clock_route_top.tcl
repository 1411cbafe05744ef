source flow/platform.tcl

# LEVEL SETTINGS
# The slices' clock pins are trunk pins on M5, and the reserved M7 tracks stay obstructed from the floorplan.
# The global router keeps M8 in its range with no capacity and VIA12 to VIA67 as its default vias, as the route
# stage does, or it would take M7 away over the slices.
set clock_ports {clk_core hclk}
set hardened_blocks {dcmp_slice}
set trunk_layers {M6 M7}
set below_trunks {M2 M3 M4 M5}
set above_leaves {M5 M6 M7}
set route_top M7
set global_top M8
set empty_layers {M8}
set default_vias {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67}
set leaf_iterations 12
set trunk_rounds 8
set fill_before_route 0

# Every free M7 track lies 0.046 um from a reserved track's obstruction, and one of each pair runs 0.032 um from
# the supply stacks' M7 pieces, so the tree's double spacing cannot hold on M7. The trunk nets keep it on M6 and
# take the layer's own spacing on M7.
set trunk_rule {-spacing {M6 0.064 M7 0.032} -width {M6 0.032 M7 0.032}}

set strap_layers {M5 M6}

source flow/clock_route.tcl
