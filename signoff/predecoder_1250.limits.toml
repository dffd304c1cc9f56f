# Predecoder top, 1.25 GHz grade: spine logic, 16 ring-buffer macros and
# eight tiles of the same grade, with the function of release 1.1.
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

# Each ring-buffer macro is taken at 4 mW under the virus load at 1.06 GHz,
# scaled with the clock to 4.72 mW at 1.25 GHz.
[power]
macro_mw.fakeram7_64x256 = 4.72

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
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

# The stream budgets stay as absolute times at the faster clock.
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

# A drop-in for the 1.06 GHz top, so it keeps that outline of 95,308 um2
# and its bound.
[[goal]]
figure = "die_area_um2"
max = 96000
