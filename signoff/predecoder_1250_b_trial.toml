# Metal trial on a scratch copy of revision B's routed top (make signoff-metal-trial-b), not
# released: one spare stage in each of the register block's read data, a count's clear and a
# count's increment, to measure what a stage and its detour cost at SS
include = ["signoff/predecoder_1250.limits.toml", "signoff/predecoder_power.toml"]
design = "designs/predecoder_1250_b.json"
patience = 4

# The copy of the routed top and of the tile views that it was routed with,
# which make metal-trial-b takes once, and the trial's output
[vars]
start = "build/metal_b/top"
trial = "build/metal_b/trial"
tile_views = "build/metal_b/tile_views"
power_run = "test=workload"

[files]
synth = "build/predecoder_1250_b/synth/predecoder.v"
def = "$trial/predecoder.def"
gds = "$trial/predecoder.gds"

# Reconnected spares keep their master, place and orientation, so base_layers
# sees no change in them, and an except entry for them would match nothing
[frozen]
start = "$start/predecoder.def"
keep = ["base_layers"]
reason = """The fix reconnects spare cells of the base layers in metal alone: their inputs leave the \
tie nets and their outputs drive new nets. Every spare stays where it was placed, and no other \
cell is added, removed, moved or resized."""

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The row registers are clocked ahead of the other registers on purpose
# (Specification, Clock trees): a minimum input delay of 0 against the mean
# arrival would otherwise take hold cells on every row input
[[timing.offset]]
name = ["g_band*.u_band.row_syndrome*"]
reason = "row registers on early clock taps, so that the row inputs meet hold at FF without hold cells; their setup and the row register to tile paths keep their margins"

[power]
workload = "$power_run"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/predecoder_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/predecoder_1250/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/predecoder_1250_b/src/tb/tb_fault_pkg.sv", "build/predecoder_1250_b/src/tb/fakeram7_64x256.sv"]

[[macro]]
name = "predecoder_tile"
lef = "$tile_views/predecoder_tile.lef"
gds = "$tile_views/predecoder_tile.gds"
report = "build/signoff/predecoder_tile_1250_b/report.json"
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
