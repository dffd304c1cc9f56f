# Views of the routed top for the controller: timing model and parasitics of one corner, the abstract and netlist

source [file join [file dirname [info script]] setup.tcl]

# The tiles are linked by their own view of the same corner, so the top's
# model carries the paths through them
set corner $::env(VIEW_CORNER)
read_views $corner
read_blocks $corner
read_db $build/final/$design.odb

set views $build/views
file mkdir $views

# Abstract and netlist come before extraction, which drops the router's
# patches from the database
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The abstract blocks the metals alone, since implant layers mean nothing
    # to the controller's router
    set file [open $views/$design.lef]
    set abstract [read $file]
    close $file
    regsub -all {\n +LAYER (S?LVT|RVT)[NP] ;\n[^\n]*} $abstract {} abstract

    # The abstract gives the supplies only where their straps cut the die's
    # edge. The bumps land on the M9 straps, so those become the pins.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach net {VDD VSS} {
        set port "    PORT\n      LAYER M9 ;\n"
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m9} continue
                append port [format "        RECT  %.3f %.3f %.3f %.3f ;\n" \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
        append port "    END\n"
        if {![regsub "(\n  PIN $net\n.*?\n    END\n)(  END $net\n)" $abstract "\\1$port\\2" abstract]} {
            error "the abstract has no pin $net"
        }
    }
    set file [open $views/$design.lef w]
    puts -nonewline $file $abstract
    close $file

    write_verilog -remove_cells $fill_cells $views/$design.v
}

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

set ::clock_tree_built 1
read_constraints constraints/predecoder/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
