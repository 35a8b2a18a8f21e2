# Haddock-IRCR, level ircr at the 130 MHz grade: the specification's limits
# The same block, outline and pins as the 115 MHz grade, with the core clock,
# the register bus and memory BIST 13% faster

kind = "block"
kit = "ihp-sg13g2"

# Twice the specification's planned size of about 56,000 placed cells
cells = 112000

# 2% per rail at 1.25 times peak power is 1.6% at the peak window
[limits]
ir_drop_pct = 1.6

[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Filled GDS
[decks]
density = true

# Clocks: the core at 130 MHz, the register bus synchronous at half of it
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "aclk"
modes = ["func", "bist"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Scan shift and stuck-at capture at 25 MHz from the tester
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Bin stream in, ready out: the same share of the period as at 115 MHz (40%)
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.1, 3.1]
output_ns = [0.0, 3.1]

# Register bus, on its own 15.384 ns clock (45%)
[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.1, 6.9]
output_ns = [0.0, 6.9]

# Interrupt (50%)
[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 3.81]

# TAP data, timed from the TCK pin
[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.1, 20.0]
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.1, 20.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 20.0]
against = "pin"

# Drivers and loads, clocks too
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Four colliding modems resolved within 40,000 core cycles
[[goal]]
figure = "bench_resolve_cycles"
max = 40000

# The 115 MHz grade's outline, so that the faster grade drops into the same place (die 1988.16 x 1538.46 um)
[[goal]]
figure = "die_area_um2"
max = 3058800
