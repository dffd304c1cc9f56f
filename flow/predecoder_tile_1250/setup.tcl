# Tile of the 1.25 GHz grade: the settings of the 1.06 GHz tile, with the
# grade's folder, constraints and start layout

source flow/predecoder_tile/setup.tcl

set build build/predecoder_tile_1250
set sdc_flow constraints/predecoder_tile_1250/flow.sdc
set constraints constraints/predecoder_tile_1250

# A stage whose steps are those of the 1.06 GHz tile runs that tile's script
# on the settings above, without its own setup line and with the grade's
# constraints.
proc run_stage {script} {
    set file [open $script]
    set text [read $file]
    close $file
    if {![regsub {source \[file join [^\n]*setup\.tcl\]\n} $text {} text]} { error "$script no longer reads its setup as expected" }
    regsub -all {\[file dirname \[info script\]\]} $text [file dirname $script] text
    regsub -all {constraints/predecoder_tile/} $text "$::constraints/" text
    uplevel #0 $text
}

# Global routing keeps back 15% of each layer for pin access. With a fifth,
# as in the 1.06 GHz tile, two gcell edges of M3 in the compactor's slot
# crossbar came out one track over, with free tracks beside them.
set routing_adjustment 0.15

# Spare clusters (Specification, Spare cells). The sites aim 6 um inside the
# 20 um reach, for the cluster's own width and legalization.
set spare_pattern spare_*
set spare_reach 14
set spare_least_cells 280
