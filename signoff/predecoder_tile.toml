# Sign-off of the tile, hardened once and placed eight times in the top
include = "signoff/predecoder_tile.limits.toml"
design = "designs/predecoder_tile.json"

[vars]
power_run = "test=workload"

[files]
synth = "build/predecoder_tile/synth/predecoder_tile.v"
def = "build/predecoder_tile/final/predecoder_tile.def"
gds = "build/predecoder_tile/final/predecoder_tile.gds"

# The tile is tested where it stands, in the top's bench, which needs the
# ring-buffer macro's model (the kit ships only an empty stub)
[[macro]]
name = "fakeram7_64x256"
model = ["tb/tb_fault_pkg.sv", "tb/fakeram7_64x256.sv"]

# Power and drop at the specification's virus load. The peak load goes
# through the same configuration with -D power_run=test=peak. Both runs
# print the window in which every band takes rows back to back.
[power]
workload = "$power_run"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The layout and views were built with constraints/predecoder_tile/*.sdc.
# Sign-off and hand-off read the copies in its signoff folder, whose port
# budgets are those measured on the 1.0 and 1.1 tops.
[[mode]]
name = "func"
sdc = ["constraints/predecoder_tile/signoff/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/predecoder_tile/signoff/shift.sdc"]

# Port budgets of the tile, from the top's part of each path; the SDC gives
# the measured figures
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "state_in*"
input_ns = [0.05, 0.63]

[[timing.port]]
name = ["row_index*", "row_history", "row_syndrome*", "row_valid"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "row_parity"
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["rst_n", "config_valid", "config_write", "config_address*", "scan_en"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "config_wdata*"
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["state_write*", "state_out*"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "event_*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "config_rdata*"
output_ns = [0.0, 0.51]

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
files = ["tb/tb_predecoder_tile.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# Planted faults of the design review's rows
[[fault]]
patch = "tests/cases/faults/r3_masks_reset_zero.patch"
fails = "bench:run/test=reset_masks"

[[fault]]
patch = "tests/cases/faults/r4_masks_written_live.patch"
fails = "bench:run/test=commit"

[[fault]]
patch = "tests/cases/faults/c3_overflow_without_first.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/cases/faults/c4_commit_not_cancelled.patch"
fails = "bench:run/test=commit"

# The floorplan check reads the placed tile, which is not rebuilt
[[fault]]
patch = "tests/cases/faults/r11_tile_sized_small.patch"
command = "make check-floorplan-tile -o build/predecoder_tile/place/place.odb"
says = "FAIL utilization_setting"
needs = ["build/predecoder_tile/place/place.odb"]
