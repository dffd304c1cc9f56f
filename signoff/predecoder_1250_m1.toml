# Sign-off of metal revision 1 of the grade's top: the count clear on write
# bit 0 and the REVISION register, made in metal alone on release 1.4's top
include = ["signoff/predecoder_1250.limits.toml", "signoff/predecoder_power.toml"]
design = "designs/predecoder_1250_m1.json"
patience = 4

[vars]
tile_views = "build/predecoder_tile_1250/views"
start = "build/predecoder_1250/final"
power_run = "test=workload"

# The reference is the synthesis of the patched RTL, and the layout is the
# routed top of release 1.4 after the metal stage
[files]
synth = "build/predecoder_1250_m1/synth/predecoder.v"
def = "build/predecoder_1250_m1/final/predecoder.def"
gds = "build/predecoder_1250_m1/final/predecoder.gds"

# Reconnected spares keep their master, place and orientation, so no kind
# below needs an exception for them
[frozen]
start = "$start/predecoder.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = """A metal-only revision: spare cells of release 1.4's base layers are reconnected by new \
wires, and no cell is added, removed, moved or resized. The clock tree, the ports and their pins \
stay as released, so the block drops into the same place in the controller."""

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Goals of the revision, beside the locked limits

# Setup at SS: the grade's goal. A path through the spares goes out to
# cluster 27 and back, about 30 um each way through a drive-1 or drive-2
# gate, and loses about 86 ps (read data of bit 0 from +132.4 to +45.4 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.040

# Hold at FF: no less than the grade's +7.3 ps, since a reconnected input
# may sit on a faster path than before
[[goal]]
figure = "hold_slack_ns"
min = 0.0073

# Power at the workload: the grade's 264.1 mW, spares included
[[goal]]
figure = "power_mw"
max = 264.1

# Metal alone: the base layers hold every cell of release 1.4 as it was
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Few nets rerouted, so that the change stays within a few metal masks'
# worth of edits and the timing of the untouched paths holds
[[goal]]
figure = "nets_rerouted"
max = 150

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
model = ["build/predecoder_1250_m1/src/tb/tb_fault_pkg.sv", "build/predecoder_1250_m1/src/tb/fakeram7_64x256.sv"]

[[macro]]
name = "predecoder_tile"
lef = "$tile_views/predecoder_tile.lef"
gds = "$tile_views/predecoder_tile.gds"
report = "build/signoff/predecoder_tile_1250/report.json"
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

# Planted faults of the design review's rows, applied to the patched copy of
# the sources that the grade is built from
[[fault]]
name = "r1_align_at_reset"
build = "patch -s -p1 -d build/predecoder_1250_m1/src < tests/cases/faults/r1_align_at_reset.patch"
fails = "bench:run/test=reset_traffic"

[[fault]]
name = "r2_history_through_bist"
build = "patch -s -p1 -d build/predecoder_1250_m1/src < tests/cases/faults/r2_history_through_bist.patch"
fails = "bench:run/test=bist_gap"

[[fault]]
name = "r5_request_pin_in_reset"
build = "patch -s -p1 -d build/predecoder_1250_m1/src < tests/cases/faults/r5_request_pin_in_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
name = "r5_read_data_core_reset"
build = "patch -s -p1 -d build/predecoder_1250_m1/src < tests/cases/faults/r5_read_data_core_reset.patch"
fails = "bench:run/test=reset_port"

[[fault]]
name = "c2_cut_keeps_history"
build = "patch -s -p1 -d build/predecoder_1250_m1/src < tests/cases/faults/c2_cut_keeps_history.patch"
fails = "bench:run/test=cut_round"

[[fault]]
name = "c5_gap_reset_zero"
build = "patch -s -p1 -d build/predecoder_1250_m1/src < tests/cases/faults/c5_gap_reset_zero.patch"
fails = "bench:run/test=reset_masks"

[[fault]]
name = "c6_aligned_always_read"
build = "patch -s -p1 -d build/predecoder_1250_m1/src < tests/cases/faults/c6_aligned_always_read.patch"
fails = "bench:run/test=reset_traffic"

# Planted faults of the release 1.1 review's rows, as edits of the patched
# copy of the register block
[[fault]]
name = "e1_clear_one_edge_late"
build = "sed -i 's/assign count_clear\\[b\\] = decoded/assign count_clear[b] = performed/' build/predecoder_1250_m1/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "e2_clear_drops_word_on_its_edge"
build = "sed -i \"s/overflow_count\\[b\\] <= COUNT_WIDTH'(overflow_word\\[b\\]);/overflow_count[b] <= '0;/\" build/predecoder_1250_m1/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "e6_counts_on_address_bit_3"
build = "sed -i \"s/assign count_hit = address\\[11:3\\] == 9'd1;/assign count_hit = address[3];/\" build/predecoder_1250_m1/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=reset_port"

# And of the change itself: saturation, and the reset that clears the counts
[[fault]]
name = "count_without_saturation"
build = "sed -i \"s/ \\&\\& overflow_count\\[b\\] != '1//\" build/predecoder_1250_m1/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=overflow"

[[fault]]
name = "count_cleared_by_port_reset"
build = "sed -i '/: g_count/,/^  end$/s/if (!reset_n)/if (!access_reset_n)/' build/predecoder_1250_m1/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=reset_port"

# And of metal revision 1: a clear on any write, as before the revision,
# and REVISION decoded at 0x007
[[fault]]
name = "m1_clear_ignores_bit_0"
build = "sed -i 's/ \\&\\& wdata\\[0\\];/;/' build/predecoder_1250_m1/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=count_clear,revision"

[[fault]]
name = "m1_revision_at_0x007"
build = "sed -i \"s/ADDRESS_REVISION = 3'd5;/ADDRESS_REVISION = 3'd7;/\" build/predecoder_1250_m1/src/rtl/top/predecoder_regs.sv"
fails = "bench:run/test=count_clear,revision"
