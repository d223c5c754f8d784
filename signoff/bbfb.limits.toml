kind = "block"
kit = "asap7"

# the top's own logic is planned at about 15,000 cells; this is a ceiling at twice that
cells = 30000

[limits]
# static drop budget of 3% per rail, shared as 2.0% top and 1.0% lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the lanes count with their own runs' power, their 128x64 memories included
macro_mw = { fakeram7_64x256 = 2.0 }

# clocks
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
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.500]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.125]

# converter interfaces, south edge
[[timing.port]]
name = ["adc_data_*", "adc_turn_*", "adc_valid_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["dac_data_*", "dac_valid_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# register port, north edge
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 9.0]

# estimate stream, north edge
[[timing.port]]
name = ["est_data", "est_valid"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["est_ready"]
modes = ["func"]
input_ns = [0.0, 0.35]

# sustained workload: core cycles per kick of the slowest lane
[[goal]]
figure = "bench_core_cycles_per_kick"
max = 9.0

# outline at RTL freeze: 507.276 x 263.250 um, from 52% starting utilization in the lanes
[[goal]]
figure = "die_area_um2"
max = 133541
