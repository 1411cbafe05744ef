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
set trunk_rounds 6
set fill_before_route 0

source flow/clock_route.tcl
