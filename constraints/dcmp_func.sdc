# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty 150 [get_clocks hclk]

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The slices' Liberty views give their inputs no slew limit, so the cells' limit of 320 ps is set on the whole
# design, which holds the long nets into the slices to it too.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# Stream port, south edge
set_input_delay {*}$core -max 560 [get_ports {strm_valid strm_data* strm_first}]
set_input_delay {*}$core -min 0 [get_ports {strm_valid strm_data* strm_first}]
set_output_delay {*}$core -max 560 [get_ports strm_ready]
set_output_delay {*}$core -min 0 [get_ports strm_ready]

# Pixel port, north edge
set_input_delay {*}$core -max 625 [get_ports pix_ready]
set_input_delay {*}$core -min 0 [get_ports pix_ready]
set_output_delay {*}$core -max 625 [get_ports {pix_valid* pix_dose* pix_row*}]
set_output_delay {*}$core -min 0 [get_ports {pix_valid* pix_dose* pix_row*}]

# AHB-Lite, west edge. hresetn is released on an hclk edge and belongs to this interface.
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, west edge. Chain 7 holds the hclk flops, every other chain the clk_core flops.
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[7\]"} {
    lappend core_scan_in $port
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[7\]"} {
    lappend core_scan_out $port
  }
}
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS INPUTS
# rst_core_n and frame_sync are asynchronous pins that end in synchronizers, so each is bounded to one clk_core
# period from the pin and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n frame_sync}]
set_false_path -hold -from [get_ports {rst_core_n frame_sync}]

# CLOCK DOMAIN CROSSINGS
# hclk and clk_core are asynchronous. The bridge's request and acknowledge and the clk_core reset state cross in
# synchronizers, and the bridge's data is held while they do, so every path between the two clocks is bounded to
# one clk_core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
