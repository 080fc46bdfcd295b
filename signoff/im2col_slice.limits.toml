kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Slice outline sized at 52% utilization, aspect ratio at most 1.2: the
# outline derived from release 1.3's RTL (5,800.6 um2 of standard cells at
# scan-flop size, 118.800 x 119.340 um), within 1%
[[goal]]
figure = "die_area_um2"
min = 14030
max = 14320
