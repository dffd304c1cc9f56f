# Sign-off of the top: spine logic, 16 ring-buffer macros and eight tiles
include = ["signoff/predecoder.limits.toml", "signoff/predecoder_power.toml"]
design = "designs/predecoder.json"
patience = 4

[vars]
tile_views = "build/predecoder_tile/views"
power_run = "test=workload"

[files]
synth = "build/predecoder/synth/predecoder.v"
def = "build/predecoder/final/predecoder.def"
gds = "build/predecoder/final/predecoder.gds"

# Ports that the specification's budgets leave out (scan, shift mode): drivers and loads of the board
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power and drop at the specification's virus load. The peak load goes
# through the same configuration with -D power_run=test=peak. Both runs
# print the window in which every band takes rows back to back.
[power]
workload = "$power_run"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/predecoder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/predecoder/shift.sdc"]

# Ring-buffer macro: the kit ships only an empty stub, so the bench's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/tb_fault_pkg.sv", "tb/fakeram7_64x256.sv"]

# The hardened tile, placed eight times
[[macro]]
name = "predecoder_tile"
lef = "$tile_views/predecoder_tile.lef"
gds = "$tile_views/predecoder_tile.gds"
lib = { slow = "$tile_views/predecoder_tile_SS.lib", typical = "$tile_views/predecoder_tile_TT.lib", fast = "$tile_views/predecoder_tile_FF.lib" }

# Register port: request and acknowledge cross through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase handshake between reg_clk and clk"

# Address, data and read data are held stable by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata", "u_reg_port.read_data"]
reason = "held by the host until reg_ack, and by the core until the request falls"

# Both reset pins are asynchronous and reach only reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside pins, synchronized in each clock domain that they reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# Planted faults of the design review's rows
[[fault]]
patch = "tests/cases/faults/r1_align_at_reset.patch"
fails = "bench:run/test=reset_traffic"

[[fault]]
patch = "tests/cases/faults/r2_history_through_bist.patch"
fails = "bench:run/test=bist_gap"

[[fault]]
patch = "tests/cases/faults/r5_request_pin_in_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
patch = "tests/cases/faults/r5_read_data_core_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
patch = "tests/cases/faults/c2_cut_keeps_history.patch"
fails = "bench:run/test=cut_round"

[[fault]]
patch = "tests/cases/faults/c5_gap_reset_zero.patch"
fails = "bench:run/test=reset_masks"

[[fault]]
patch = "tests/cases/faults/c6_aligned_always_read.patch"
fails = "bench:run/test=reset_traffic"
