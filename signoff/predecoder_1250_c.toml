# Sign-off of the top of revision C of the 1.25 GHz grade: revision B's top
# laid out anew from the mended sources, with revision B's tile, spare plan
# and the grade's limits
include = ["signoff/predecoder_1250.limits.toml", "signoff/predecoder_power.toml"]
design = "designs/predecoder_1250_c.json"
patience = 4

[vars]
tile_views = "build/predecoder_tile_1250_b/views"
power_run = "test=workload"

[files]
synth = "build/predecoder_1250_c/synth/predecoder.v"
def = "build/predecoder_1250_c/final/predecoder.def"
gds = "build/predecoder_1250_c/final/predecoder.gds"

# Revision C keeps the outline, pins and pin order of revision B's top,
# whose place in the controller it takes
[frozen]
start = "build/predecoder_1250_b/final/predecoder.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new base layers of the grade top in revision B's place: the controller's floorplan and its wires to the block stay as they are"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Goals of revision B, which revision C keeps, beside the locked limits.
# The grade's goals of releases 1.3 and 1.4 stand. Power counts the spare
# cells.

# Setup at SS: the grade's +40 ps, which leaves a later metal fix room for
# one spare stage on most paths
[[goal]]
figure = "setup_slack_ns"
min = 0.040

# Hold at FF: no less than the +7.3 ps that the grade's top has held since
# release 1.2
[[goal]]
figure = "hold_slack_ns"
min = 0.0073

# Power at the workload: no more than release 1.2's 264.1 mW, with the
# larger clusters of revision B counted
[[goal]]
figure = "power_mw"
max = 264.1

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
model = ["build/predecoder_1250_c/src/tb/tb_fault_pkg.sv", "build/predecoder_1250_c/src/tb/fakeram7_64x256.sv"]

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

# Planted faults of the design review's rows, applied to the patched copy of
# the sources that the grade is built from
[[fault]]
name = "r1_align_at_reset"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/r1_align_at_reset.patch"
fails = "bench:run/test=reset_traffic"

[[fault]]
name = "r2_history_through_bist"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/revision_c/r2_history_through_bist.patch"
fails = "bench:run/test=bist_gap"

[[fault]]
name = "r5_request_pin_in_reset"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/r5_request_pin_in_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
name = "r5_read_data_core_reset"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/r5_read_data_core_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
name = "c2_cut_keeps_history"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/revision_c/c2_cut_keeps_history.patch"
fails = "bench:run/test=cut_round"

[[fault]]
name = "c5_gap_reset_zero"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/revision_c/c5_gap_reset_zero_1250.patch"
fails = "bench:run/test=reset_masks"

[[fault]]
name = "c6_aligned_always_read"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/c6_aligned_always_read.patch"
fails = "bench:run/test=reset_traffic"

# Planted faults of the release 1.1 review's rows, as edits of the patched
# copy of the register block
[[fault]]
name = "e1_clear_one_edge_late"
build = "sed -i 's/assign count_clear\\[b\\] = decoded/assign count_clear[b] = performed/' build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "e2_clear_drops_word_on_its_edge"
build = "sed -i \"s/overflow_count\\[b\\] <= COUNT_WIDTH'(overflow_word\\[b\\]);/overflow_count[b] <= '0;/\" build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "e6_counts_on_address_bit_3"
build = "sed -i \"s/assign count_hit = address\\[11:3\\] == 9'd1;/assign count_hit = address[3];/\" build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=reset_port"

# And of the change itself: saturation, and the reset that clears the counts
[[fault]]
name = "count_without_saturation"
build = "sed -i \"s/ \\&\\& overflow_count\\[b\\] != '1//\" build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "count_cleared_by_port_reset"
build = "sed -i '/: g_count/,/^  end$/s/if (!reset_n)/if (!access_reset_n)/' build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=reset_port"

# And of the function of metal revision 1, which revision B carries in its
# RTL: a clear on any write, REVISION decoded at 0x007, and the word of
# metal revision 1 in place of revision C's
[[fault]]
name = "b_clear_ignores_bit_0"
build = "sed -i 's/ \\&\\& wdata\\[0\\];/;/' build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=count_clear,revision"

[[fault]]
name = "b_revision_at_0x007"
build = "sed -i \"s/ADDRESS_REVISION = 3'd5;/ADDRESS_REVISION = 3'd7;/\" build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=count_clear,revision"

[[fault]]
name = "b_revision_word_of_metal_1"
build = "sed -i \"s/BASE_REVISION = 8'd2;/BASE_REVISION = 8'd0;/; s/METAL_REVISION = 8'd0;/METAL_REVISION = 8'd1;/\" build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=count_clear,revision"

# And the faults of revision B's RTL that revision C mends
[[fault]]
name = "ack_cleared_by_port_reset"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/revision_c/ack_cleared_by_port_reset.patch"
fails = "bench:run/test=reset_read"

[[fault]]
name = "gap_on_idle_edges_only"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/revision_c/gap_on_idle_edges_only_1250.patch"
fails = "bench:run/test=gap_lower"

# And of the grade's own part of revision C: revision B's REVISION word,
# and the bands' registered gap comparisons a count behind
[[fault]]
name = "revision_word_of_revision_b"
build = "sed -i \"s/BASE_REVISION = 8'd2;/BASE_REVISION = 8'd1;/\" build/predecoder_1250_c/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=count_clear,revision"

[[fault]]
name = "gap_compare_count_before_edge"
build = "patch -s -p1 -d build/predecoder_1250_c/src < tests/cases/faults/revision_c/gap_compare_count_before_edge.patch"
fails = "bench:run/test=gap_lower"
