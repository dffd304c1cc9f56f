# Procedures shared by the stages of every level

proc read_views {corner} {
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    foreach lib $::env(FLOW_LIBS_$corner) { read_liberty $lib }
    set_dont_use $::env(FLOW_DONT_USE)
}

proc read_constraints {sdc} {
    read_sdc $sdc
    source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
}

# Tool settings that plain OpenROAD lacks come from the file in FLOW_HOOKS,
# which defines a procedure for each point where it has something to add.
proc run_hook {point} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} { return }
    if {[info commands ::hook::$point] eq ""} {
        namespace eval ::hook {}
        source $::env(FLOW_HOOKS)
    }
    if {[info commands ::hook::$point] ne ""} { ::hook::$point }
}

# Stops the flow where an endpoint or a register clock is untimed, at a
# combinational loop, or where a supply net is not in one piece
proc check_flow_faults {} {
    if {![check_setup -unconstrained_endpoints -no_clock -loops]} { error "constraints leave paths untimed" }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

proc save_stage {folder stage} {
    file mkdir $folder
    write_db $folder/$stage.odb
    write_def $folder/$stage.def
    write_verilog $folder/$stage.v
}

# Copies each tie cell next to its loads
proc repair_ties {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match TIE* [$master getName]]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { dict set ties [$master getName]/[$mterm getName] 1 }
        }
    }
    foreach lib_port [dict keys $ties] { repair_tie_fanout -separation 2 $lib_port }
}

proc core_utilization {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {$area / (double([$core dx]) * [$core dy])}
}

proc report_stage {folder stage} {
    file mkdir $folder
    set report $folder/$stage.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_design_area >> $report
    set summary [open $folder/$stage.summary w]
    puts $summary [format "setup_wns_ps   %.1f" [sta::worst_slack -max]]
    puts $summary [format "setup_tns_ps   %.1f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_wns_ps    %.1f" [sta::worst_slack -min]]
    puts $summary [format "utilization    %.3f" [core_utilization]]
    set count 0
    array set flavours {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
            incr flavours($flavour)
            incr count
        }
    }
    puts $summary [format "instances      %d" [llength [[ord::get_db_block] getInsts]]]
    foreach flavour {R L SL} {
        puts $summary [format "vt_%-11s %.1f%%" $flavour [expr {100.0 * $flavours($flavour) / max($count, 1)}]]
    }
    close $summary
}
