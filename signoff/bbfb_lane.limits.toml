kind = "block"
kit = "asap7"

# planned size is about 24,000 cells; this is a ceiling at twice that
cells = 48000

[limits]
# static drop budget of 3% per rail, shared as 1.0% lane and 2.0% top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeram7_128x64 = 1.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["adc_clk*", "dac_clk*"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.125]

# lane outline at RTL freeze: 118.692 x 181.980 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 21600
