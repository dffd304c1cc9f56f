# Synthesis of one level; its settings come from the environment (README.rst)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out $out/reports

set_thread_count [setting SYNTH_THREADS 4]
read_liberty {*}[setting SYNTH_LIBS]
if {[info exists ::env(SYNTH_LEF)]} { read_lef {*}$::env(SYNTH_LEF) }
set_dont_use [setting SYNTH_DONT_USE]

# A hardened block is read from its RTL as a black box, so the top does
# not wait for the block's timing views.
set boxes {}
foreach box [setting SYNTH_BLACKBOX { }] { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}[setting SYNTH_FILES]
if {[info exists ::env(SYNTH_RESET)]} { set_reset_inputs $::env(SYNTH_RESET) }

# Registers pair one to one with the RTL, in the same polarity, so that the
# equivalence and RTL checks can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 5 > $out/reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/reports/limits.txt

# Summary for the flow: counts, area, threshold mix and the worst path
set cells 0
set registers 0
set area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set lib_cell [get_property $cell ref_name]
    incr cells
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $lib_cell -> vt]} { incr vt_count($vt) }
    if {[regexp {^(DFF|SDF)} $lib_cell]} { incr registers }
}
set summary [open $out/summary.txt w]
puts $summary "top            $top"
puts $summary "cells          $cells"
puts $summary "flops          $registers"
puts $summary [format "area_um2       %.1f" $area]
foreach vt {R L SL} {
    puts $summary [format "vt_%-11s %d (%.1f%%)" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / max($cells, 1)}]]
}
# The estimate counts the buffers and wires that layout adds; the plain
# report times every net unbuffered, so it reads far worse on wide fan-outs.
lassign {none none nan} from to slack
set estimate [open $out/reports/estimate.txt]
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from (\S+) to (\S+): .* slack (-?[0-9.]+)$} $line -> from to slack]} break
}
close $estimate
puts $summary "worst_slack_estimate_ps $slack"
puts $summary "worst_path_estimate      $from -> $to"
puts $summary [format "worst_slack_unbuffered_ps %.1f" [worst_slack -max]]
close $summary
report_checks -path_count 1 >> $out/summary.txt
