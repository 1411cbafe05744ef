# Shaanxi-DCMP top level: limits from the requirements
kind = "block"
kit = "asap7"
cells = 30000                      # top's own cells; planned 15,000

[timing]
max_delay_ns = 1.25                # crossings and asynchronous inputs: one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.150, 0.150]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.150, 0.150]

[[timing.port]]
name = "strm_*"                    # compressed stream, south edge
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "pix_*"                     # pixel port, north edge
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ahb_*"                     # AHB-Lite, west edge
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"                    # scan chains, west edge
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% budget; the slice holds 1%

[[goal]]
figure = "bench_lane_pixels_per_kcycle"
min = 1000                         # one pixel per lane per cycle in the workload's steady window

[[goal]]
figure = "bench_stream_bits_per_kpixel"
min = 7500                         # the workload stresses the code supply
max = 8000                         # 8 bits per pixel or less, headers included

[[goal]]
figure = "die_area_um2"
max = 135200                       # outline at RTL freeze: 490.752 x 275.400 um, 135,153 um2
