# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty 150 [get_clocks hclk]

# MODE
# Scan shift: every scan flop takes SI, every clock gate is open, and rst_core_n bypasses its synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Every data port gets 2.0 ns outside, a fifth of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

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
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Stream and pixel ports
set core_inputs [get_ports {strm_valid strm_data* strm_first pix_ready}]
set core_outputs [get_ports {strm_ready pix_valid* pix_dose* pix_row*}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite, with hresetn
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# ASYNCHRONOUS INPUTS
# rst_core_n and frame_sync are asynchronous pins. In test mode rst_core_n also passes its synchronizers, and every
# path from these pins is bounded to one clk_core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n frame_sync}]
set_false_path -hold -from [get_ports {rst_core_n frame_sync}]

# rst_core_n also drops strm_ready through one gate, so that no beat is taken while the core is held in reset. During
# shift the tester holds rst_core_n released, since test_mode passes it around its synchronizers and a reset would
# clear the shifted state, so that gate cannot change strm_ready in this mode. The path ends at a port whose 2,000
# ps shift budget exceeds the 1,250 ps bound above, which no layout can meet, so it alone is false here. In
# functional mode the bound above times it (690 ps inside the block).
set_false_path -from [get_ports rst_core_n] -to [get_ports strm_ready]

# CLOCK DOMAIN CROSSINGS
# hclk and clk_core stay asynchronous during shift. Every path between them is bounded to one clk_core period and
# has no hold check, as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
