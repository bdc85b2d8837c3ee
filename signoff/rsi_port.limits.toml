kind = "block"
kit = "asap7"

# about 25,000 cells planned; synthesis settings alone move the count by half
cells = 50000

[limits]
# 3% per rail in all, of which 1% inside the partition and 2% in the top
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# The specification assumes 1.5 mW for each 256x64 macro and 2.5 mW for each 256x128
# macro. The command adds macro_mw to each instance's Liberty power. At 1.12 ns the
# fakeram Liberty's clock pin alone draws about 2.40 mW a macro (1.345 pJ an edge), so a
# counter bank (about 2.6 mW with its writes) already counts above 1.5 mW, and a way
# (about 2.43 mW, reads only) gets 0.1 mW more to count at least 2.5 mW.
[power]
macro_mw.fakeram_256x128 = 0.1

# the outline that 52% utilisation gives (cells, taps and macros over the core)
[[goal]]
figure = "die_area_um2"
max = 20500
