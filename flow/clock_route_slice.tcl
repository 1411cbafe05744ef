source flow/platform.tcl

# LEVEL SETTINGS
set clock_ports {clk_core}
set hardened_blocks {}
set trunk_layers {M5 M6}
set below_trunks {M2 M3 M4}
set above_leaves {M5 M6}
set route_top M6
set global_top M6
set empty_layers {}
set default_vias {}
set leaf_iterations 64
set trunk_rounds 4
set fill_before_route 1
set trunk_rule {}
set strap_layers {}

source flow/clock_route.tcl
