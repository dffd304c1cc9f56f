# Sign-off of revision C of the 1.06 GHz top: a new run of the 1.0 top's stages on the mended sources
include = ["signoff/predecoder.limits.toml", "signoff/predecoder_power.toml"]
design = "designs/predecoder_c.json"
patience = 4

[vars]
tile_views = "build/predecoder_tile/views"
power_run = "test=workload"

[files]
synth = "build/predecoder_c/synth/predecoder.v"
def = "build/predecoder_c/final/predecoder.def"
gds = "build/predecoder_c/final/predecoder.gds"

# Revision C takes the place of the 1.06 GHz top of releases 1.0 and 1.1,
# whose ECO kept the 1.0 top's outline and pins. Cells, wires and the clock
# tree come from a new run, so the ECO's bounds on added and moved cells
# are not carried over.
[frozen]
start = "build/predecoder/final/predecoder.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """Revision C is laid out anew from the mended sources and drops into the place of \
the 1.06 GHz top of releases 1.0 and 1.1, so its ports, pin shapes, pin order and outline must equal theirs."""

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[macro]]
name = "fakeram7_64x256"
model = ["build/predecoder_c/src/tb/tb_fault_pkg.sv", "build/predecoder_c/src/tb/fakeram7_64x256.sv"]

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
reason = "held by the host until reg_ack, and by the core from its acknowledge until the request falls, which a register reset brings about only once the port's reg_clk registers are in reset"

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

# Planted faults of the design review's rows, applied to revision C's
# patched copy of the sources. The mend moves the history logic of the band,
# so C2 and R2 are planted by patches written for revision C.
[[fault]]
name = "r1_align_at_reset"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/r1_align_at_reset.patch"
fails = "bench:run/test=reset_traffic"

[[fault]]
name = "r2_history_through_bist"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/revision_c/r2_history_through_bist.patch"
fails = "bench:run/test=bist_gap"

[[fault]]
name = "r5_request_pin_in_reset"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/r5_request_pin_in_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
name = "r5_read_data_core_reset"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/r5_read_data_core_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
name = "c2_cut_keeps_history"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/revision_c/c2_cut_keeps_history.patch"
fails = "bench:run/test=cut_round"

[[fault]]
name = "c5_gap_reset_zero"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/c5_gap_reset_zero.patch"
fails = "bench:run/test=reset_masks"

[[fault]]
name = "c6_aligned_always_read"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/c6_aligned_always_read.patch"
fails = "bench:run/test=reset_traffic"

# Planted faults of the release 1.1 review's rows, as edits of the patched
# copy of the register block
[[fault]]
name = "e1_clear_one_edge_late"
build = "sed -i 's/assign count_clear\\[b\\] = decoded/assign count_clear[b] = performed/' build/predecoder_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "e2_clear_drops_word_on_its_edge"
build = "sed -i \"s/overflow_count\\[b\\] <= COUNT_WIDTH'(overflow_word\\[b\\]);/overflow_count[b] <= '0;/\" build/predecoder_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "e6_counts_on_address_bit_3"
build = "sed -i \"s/assign count_hit = address\\[11:3\\] == 9'd1;/assign count_hit = address[3];/\" build/predecoder_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=reset_port"

# And of the change of release 1.1: saturation, and the reset that clears the counts
[[fault]]
name = "count_without_saturation"
build = "sed -i \"s/ \\&\\& overflow_count\\[b\\] != '1//\" build/predecoder_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "count_cleared_by_port_reset"
build = "sed -i '/: g_count/,/^  end$/s/if (!reset_n)/if (!access_reset_n)/' build/predecoder_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=reset_port"

# The faults that revision C mends
[[fault]]
name = "ack_cleared_by_port_reset"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/revision_c/ack_cleared_by_port_reset.patch"
fails = "bench:run/test=reset_read"

[[fault]]
name = "gap_on_idle_edges_only"
build = "patch -s -p1 -d build/predecoder_c/src < tests/cases/faults/revision_c/gap_on_idle_edges_only.patch"
fails = "bench:run/test=gap_lower"
