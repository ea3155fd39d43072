# Hampi-CPD: the specification's targets for the block
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_2048x39 = 4.0
fakeregfile_128x64 = 1.5

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.000]

[[goal]]
figure = "bench_search_cycles"
max = 32999

# Outline fixed at RTL freeze: a 256.068 x 174.96 um die, from the starting utilization of 54%
[[goal]]
figure = "die_area_um2"
min = 44790
max = 44810
