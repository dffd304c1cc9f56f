# Views of the routed tile for the top: timing model and parasitics of one corner, the abstract and netlist

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
read_views $corner
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_constraints constraints/predecoder_tile/views.sdc
set_propagated_clock [all_clocks]

set views $build/views
file mkdir $views
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The abstract blocks the metals alone, since implant layers mean nothing
    # to the top's router
    set file [open $views/$design.lef]
    set abstract [read $file]
    close $file
    regsub -all {\n +LAYER (S?LVT|RVT)[NP] ;\n[^\n]*} $abstract {} abstract
    set file [open $views/$design.lef w]
    puts -nonewline $file $abstract
    close $file

    write_verilog -remove_cells $fill_cells $views/$design.v
}
