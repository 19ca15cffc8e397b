kind = "block"
kit = "asap7"

# ceiling: twice the planned 78,000 synthesized cells of the 16-lane block
cells = 156000

related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_256x128 = 4.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# axi clock, clk divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# axi4-lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# element and report streams, and every other port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# throughput: 36,500 cycles for a 273-prb occasion with 16 lanes
[[goal]]
figure = "lane_cycles"
value = "bench_occasion_cycles * bench_lanes"
max = 584000

# occasion time: a 273-prb occasion in about 36,000 cycles, inside one 30 khz symbol
[[goal]]
figure = "occasion_cycles"
value = "bench_occasion_cycles"
max = 36500

# outline frozen with the rtl: 250.884 x 156.870 um, 1.6:1, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 39357
