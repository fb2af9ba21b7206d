# Camborne-CDPD engine partition, limits of the specification

kind = "block"
kit = "asap7"

# planned size is about 29,000 cells
cells = 58000

# 3% per rail at 1.25 times full-load power is 2.4% at full load, 0.7% of it inside the engine
# (shares set from the routed drops, engine 0.54% and top 0.60% at full load)
[limits]
ir_drop_pct = 0.7

# engines route on M1 to M6
[routing]
top_layer = "M6"

# each SRAM macro is taken as 2 mW
[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# core clock, 1.125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
