# Arrival and required time at every pin of every tile instance on the routed top, one corner a session

foreach name {BUDGET_DEF BUDGET_SPEF BUDGET_SDC BUDGET_TILE_LEF BUDGET_TILE_LIB BUDGET_RAM_LEF BUDGET_RAM_LIB
              BUDGET_CORNER BUDGET_CLOCK BUDGET_OUT FLOW_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
}
set corner $::env(BUDGET_CORNER)
set clock_name $::env(BUDGET_CLOCK)
set tile predecoder_tile
if {![info exists ::env(FLOW_LIBS_$corner)]} {
    puts "FAIL input: no Liberty files for the corner $corner"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        puts "FAIL input: $path is missing"
        exit 1
    }
    puts "read $path"
    return $path
}

# Abstracts and timing views, the tile by its own
foreach lef $::env(FLOW_LEFS) { read_lef [need $lef] }
read_lef [need $::env(BUDGET_RAM_LEF)]
read_lef [need $::env(BUDGET_TILE_LEF)]
foreach lib $::env(FLOW_LIBS_$corner) { read_liberty [need $lib] }
read_liberty [need $::env(BUDGET_RAM_LIB)]
read_liberty [need $::env(BUDGET_TILE_LIB)]

# Routed layout and its extracted parasitics
read_def [need $::env(BUDGET_DEF)]
read_spef [need $::env(BUDGET_SPEF)]
source [file join [file dirname [info script]] annotation.tcl]
set unread [unread_drivers]
if {[llength $unread]} {
    foreach name [lrange $unread 0 9] { puts "  no parasitics at $name" }
    puts "FAIL input: $::env(BUDGET_SPEF) leaves [llength $unread] loaded nets of the layout without parasitics"
    exit 1
}

# The port budgets of the top's constraints count from the mean clock
# arrival, which needs the built tree
set ::clock_tree_built 1
read_sdc [need $::env(BUDGET_SDC)]
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    puts "FAIL input: $::env(BUDGET_SDC) defines no clock $clock_name"
    exit 1
}

set instances [get_cells -quiet -filter "ref_name == $tile" *]
if {![llength $instances]} {
    puts "FAIL input: the layout holds no $tile"
    exit 1
}

# Times in ps, or "-" where the timer has none
proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return - }
    format %.2f $value
}
proc worst {op values} {
    set known [lsearch -all -inline -not -exact $values -]
    if {![llength $known]} { return - }
    format %.2f [tcl::mathfunc::$op {*}$known]
}
proc clock_of {value} {
    if {$value eq "" || $value eq "NULL"} { return - }
    get_name $value
}

# Every signal pin of every instance. An input gives its latest arrival and
# the launching end of that path. An output gives its earliest required time
# (arrival plus slack, for each edge), the capturing end and the setup
# uncertainty of that path, which the budget of the tile has to leave too.
set out [open $::env(BUDGET_OUT) w]
foreach {what name} {layout BUDGET_DEF parasitics BUDGET_SPEF constraints BUDGET_SDC tile_view BUDGET_TILE_LIB} {
    puts $out "# $what $::env($name)"
}
puts $out "# period [format %.2f [get_property $clock period]] clock $clock_name corner $corner"
puts $out [join {instance port direction clock_early clock_late arrival required uncertainty far_end start_clock end_clock} \t]
set count 0
foreach instance $instances {
    set instance_name [get_full_name $instance]
    set clock_pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == clk"]
    if {$clock_pin eq ""} {
        puts "FAIL input: $instance_name has no pin clk"
        exit 1
    }
    set early [figure [get_property $clock_pin arrival_min_rise]]
    set late [figure [get_property $clock_pin arrival_max_rise]]
    puts [format "%-20s clock pin at %s to %s ps" $instance_name $early $late]

    foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set arrivals [lmap edge {rise fall} { figure [get_property $pin arrival_max_$edge] }]
        set arrival -
        set required -
        set uncertainty -
        if {$direction eq "input"} {
            set arrival [worst max $arrivals]
            set paths [find_timing_paths -to $pin -path_delay max]
        } else {
            set requireds {}
            foreach edge {rise fall} edge_arrival $arrivals {
                set slack [figure [get_property $pin slack_max_$edge]]
                if {$edge_arrival ne "-" && $slack ne "-"} { lappend requireds [expr {$edge_arrival + $slack}] }
            }
            set required [worst min $requireds]
            set paths [find_timing_paths -through $pin -path_delay max]
        }

        set far_end -
        set start_clock -
        set end_clock -
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set start_clock [clock_of [get_property $path startpoint_clock]]
            set end_clock [clock_of [get_property $path endpoint_clock]]
            if {$direction eq "input"} {
                set far_end [get_full_name [get_property $path startpoint]]
            } else {
                set far_end [get_full_name [get_property $path endpoint]]
                set margins [expr {[$path target_clk_arrival] + [$path crpr] - [$path margin] - [$path required]}]
                set uncertainty [format %.2f [sta::time_sta_ui $margins]]
            }
        }
        puts $out [join [list $instance_name $port $direction $early $late $arrival $required $uncertainty \
            $far_end $start_clock $end_clock] \t]
        incr count
    }
}
puts $out "# measured $count pins of [llength $instances] instances"
close $out
puts "measured $count pins of [llength $instances] instances of $tile into $::env(BUDGET_OUT)"
