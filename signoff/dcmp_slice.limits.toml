# Shaanxi-DCMP slice partition: limits from the requirements
kind = "block"
kit = "asap7"
cells = 50000                      # planned 25,000

[timing]
max_delay_ns = 1.25                # asynchronous reset input: one clk_core period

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0                  # slice's share of the 3% budget; the top holds 2%

[power.macro_mw]
fakeram_256x64 = 1.5               # prior-row FIFO
fakeram7_256x32 = 1.0              # symbol table
fakeregfile_128x64 = 0.9           # compressed word buffer

[[goal]]
figure = "die_area_um2"
min = 13300                        # outline fixed at RTL freeze from 52% utilization:
max = 13340                        # 115.344 x 115.560 um, 13,329.2 um2
