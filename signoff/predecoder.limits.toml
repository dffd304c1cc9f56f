# Predecoder top: spine logic, 16 ring-buffer macros and eight tiles.
kind = "block"
kit = "asap7"

# Planned 18,000 cells of the top's own; the ceiling is twice that.
cells = 36000

# 3% at 1.25 times virus power is 2.4% at virus power, shared 0.4% tile and 2.0% top.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each ring-buffer macro is taken at 4 mW under the virus load.
[power]
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "syndrome_*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "event_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 4.5]

# Sustained throughput: one row a cycle in every band, from the bench's workload run.
[[goal]]
figure = "bench_rows_per_cycle"
min = 1.0

# Syndrome in to event out.
[[goal]]
figure = "bench_latency_cycles"
max = 13

# Outline of eight tiles at 62% utilization and the spine with channels of
# at most 10 um: 95,308 um2 of die as signed off, with under 1% to spare.
[[goal]]
figure = "die_area_um2"
max = 96000
