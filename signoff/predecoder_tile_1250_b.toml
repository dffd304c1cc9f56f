# Sign-off of the tile of revision B of the 1.25 GHz grade: new base layers
# with the spare plan of revision B, and the grade tile's limits
include = "signoff/predecoder_tile_1250.limits.toml"
design = "designs/predecoder_tile_1250_b.json"

[vars]
power_run = "test=workload"

# Revision B keeps the outline, pins and pin order of release 1.4's grade
# tile, so that it drops into the same places in the top
[frozen]
start = "build/predecoder_tile_1250/final/predecoder_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new base layers of the grade tile in release 1.4's place: the top's floorplan, channels and stream wires stay as they are"

# Goals of revision B, beside the locked limits. The grade tile's goals of
# release 1.4 stand.

# Setup at SS: the tile keeps room for the spare cells among its logic and
# for a metal-only fix's longer wires
[[goal]]
figure = "setup_slack_ns"
min = 0.035

# Hold at FF: no less than the +7.3 ps that the grade's top has held since
# release 1.2, at both levels
[[goal]]
figure = "hold_slack_ns"
min = 0.0073

[files]
synth = "build/predecoder_tile_1250_b/synth/predecoder_tile.v"
def = "build/predecoder_tile_1250_b/final/predecoder_tile.def"
gds = "build/predecoder_tile_1250_b/final/predecoder_tile.gds"

# The tile is tested where it stands, in the top's bench, which needs the
# ring-buffer macro's model (the kit ships only an empty stub)
[[macro]]
name = "fakeram7_64x256"
model = ["build/predecoder_1250_b/src/tb/tb_fault_pkg.sv", "build/predecoder_1250_b/src/tb/fakeram7_64x256.sv"]

# Power and drop at the specification's virus load. The peak load goes
# through the same configuration with -D power_run=test=peak. Both runs
# print the window in which every band takes rows back to back.
[power]
workload = "$power_run"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The layout and views were built with the grade tile's constraints.
# Sign-off and hand-off read revision B's copies in its signoff folder,
# whose scan and write-back budgets are revision B's top's parts.
[[mode]]
name = "func"
sdc = ["constraints/predecoder_tile_1250_b/signoff/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/predecoder_tile_1250_b/signoff/shift.sdc"]

# Port budgets of the tile, from the grade top's part of each path and, for
# the scan inputs and the write-back, from revision B's top's; the SDC gives
# their derivation
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "state_in*"
input_ns = [0.05, 0.50]

[[timing.port]]
name = ["row_index*", "row_history", "row_syndrome*"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "row_valid"
input_ns = [0.0, 0.27]

[[timing.port]]
name = "row_parity"
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["rst_n", "config_valid", "config_write", "config_address*", "scan_en"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.46]

[[timing.port]]
name = "config_wdata*"
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["state_write*", "state_out*"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "event_*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "config_rdata*"
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# The tile's own bench: band registers and read data at the tile's ports,
# which the top's bench sees only through the register port
[[extra_bench]]
top = "tb_predecoder_tile"
files = ["build/predecoder_1250_b/src/tb/tb_predecoder_tile.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# Planted faults of the design review's rows, applied to the patched copy of
# the sources that revision B is built from
[[fault]]
name = "r3_masks_reset_zero"
build = "patch -s -p1 -d build/predecoder_1250_b/src < tests/cases/faults/r3_masks_reset_zero.patch"
fails = "bench:run/test=reset_masks"

[[fault]]
name = "r4_masks_written_live"
build = "patch -s -p1 -d build/predecoder_1250_b/src < tests/cases/faults/r4_masks_written_live.patch"
fails = "bench:run/test=commit"

[[fault]]
name = "c3_overflow_without_first"
build = "patch -s -p1 -d build/predecoder_1250_b/src < tests/cases/faults/c3_overflow_without_first.patch"
fails = "bench:run/test=overflow"

[[fault]]
name = "c4_commit_not_cancelled"
build = "patch -s -p1 -d build/predecoder_1250_b/src < tests/cases/faults/c4_commit_not_cancelled.patch"
fails = "bench:run/test=commit"

# The floorplan check reads the placed tile, which is not rebuilt
[[fault]]
patch = "tests/cases/faults/r11_tile_sized_small.patch"
command = "make check-floorplan-tile-b -o build/predecoder_tile_1250_b/place/place.odb"
says = "FAIL utilization_setting"
needs = ["build/predecoder_tile_1250_b/place/place.odb"]
