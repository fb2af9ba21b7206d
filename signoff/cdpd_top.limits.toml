# Camborne-CDPD top level, limits of the specification

kind = "block"
kit = "asap7"

# planned size is about 19,000 cells of the top's own
cells = 38000

# 3% per rail at 1.25 times full-load power is 2.4% at full load, 1.7% of it at the top
# (shares set from the routed drops, engine 0.54% and top 0.60% at full load)
[limits]
ir_drop_pct = 1.7

# the top routes on M1 to M7
[routing]
top_layer = "M7"

# core clock, 1.125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# AXI clock, 562.5 MHz, derived and synchronous
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# pulse shaper samples
[[timing.port]]
name = "shaper_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# DAC interface
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# monitor-photodiode reading, on the AXI clock
[[timing.port]]
name = "mon_*"
modes = ["func"]
input_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# each engine carries 1.5 useful samples per core clock, so eight give 12 (13.5 GSa/s)
[[goal]]
figure = "engine_samples_per_cycle"
value = "bench_lane_samples_per_cycle / bench_engines"
min = 1.5

# six engines, the fewest accepted, carry 9 samples per core clock
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 9.0

# first sample of a block at the input to its first output
[[goal]]
figure = "bench_latency_cycles"
max = 240

# outline at 53% starting utilization: 80,929 um2 of cells and SRAMs counted flat at the
# floorplan of the frozen RTL need a core of 152,696 um2, about 2:1, with a 2.16 um die margin
[[goal]]
figure = "die_area_um2"
max = 156400
