# Layout constraints: the functional clocks with scan_en left free, so that
# shift paths get hold repair as well

set clk_period 800
set reg_clk_period 10000
set tester_share 0.05
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] boundary.sdc]

# Output budgets as sign-off times them. Its timer takes the reference
# register's clock arrival on the data's side (late for setup, early for
# hold) with no reconvergence credit, while the layout tool takes it as a
# capture clock, which read the event outputs about 26 ps worse at SS. So
# once the tree stands, each output budget against a reference register is
# given here from the clock edge, less that register's arrival: the late
# one at the slowest corner for -max, the early one at the fastest for -min.
namespace eval ::output_budget {
    variable arrivals {}
}

proc ::output_budget::arrival {clock side} {
    variable arrivals
    if {[dict exists $arrivals $clock $side]} { return [dict get $arrivals $clock $side] }
    set means {}
    dict for {corner pins} [::clock_arrival::sinks $clock] { lappend means [list $corner [::clock_arrival::mean $pins] $pins] }
    set means [lsort -real -index 1 $means]
    lassign [lindex $means [expr {$side eq "max" ? "end" : 0}]] corner mean pins
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set time [get_property $pin arrival_${side}_rise]
    puts [format "Output budgets on %s, %s: %s at %s, %.1f ps" $clock $side [get_full_name $pin] $corner $time]
    dict set arrivals $clock $side $time
    return $time
}

proc ::output_budget::set_output_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0 || [info commands ::clock_arrival::sinks] eq ""} { return [plain_output_delay {*}$args] }
    set args [lreplace $args $at $at+1]
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    set delay [lindex $args end-1]
    set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(max|min)$}]
    foreach side {max min} {
        if {"-$side" in $args || ("-max" ni $args && "-min" ni $args)} {
            plain_output_delay {*}$options -$side [expr {$delay - [arrival $clock $side]}] [lindex $args end]
        }
    }
}

set ::output_budget::arrivals {}
rename ::set_output_delay ::output_budget::plain_output_delay
interp alias {} ::set_output_delay {} ::output_budget::set_output_delay
try {
    source [file join [file dirname [info script]] streams.sdc]
    source [file join [file dirname [info script]] register_port.sdc]
    source [file join [file dirname [info script]] scan.sdc]
    source [file join [file dirname [info script]] crossings.sdc]
} finally {
    rename ::set_output_delay {}
    rename ::output_budget::plain_output_delay ::set_output_delay
}

# Free here, the scan enable comes from the tester like the chain inputs, on
# the clock of each chain
set_input_delay {*}[at_mean_arrival clk] -max [expr {$tester_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -max [expr {$tester_share * $reg_clk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay [get_ports scan_en]

# The tester sets the enable cycles before a chain shifts, so each chain's
# flops need it only on their own clock's edges
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
