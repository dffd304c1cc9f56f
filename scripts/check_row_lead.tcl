# Lead of the row registers' and the macros' clock over the mean arrival at the top's registers, and the macros' clock slew, on the routed top at one corner

foreach name {ROW_LEAD_CORNER ROW_LEAD_DEF ROW_LEAD_SPEF ROW_LEAD_SDC ROW_LEAD_TILE_LEF ROW_LEAD_TILE_LIB
              ROW_LEAD_RAM_LEF ROW_LEAD_RAM_LIB ROW_LEAD_ROWS ROW_LEAD_MIN_PS ROW_LEAD_MAX_PS ROW_LEAD_TABLE FLOW_LEFS
              ROW_LEAD_RAM_MIN_PS ROW_LEAD_RAM_SLEW_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input: $name is not set"
        exit 1
    }
}
set corner $::env(ROW_LEAD_CORNER)
set minimum $::env(ROW_LEAD_MIN_PS)
set maximum $::env(ROW_LEAD_MAX_PS)
if {![string is double -strict $minimum] || ![string is double -strict $maximum] || $minimum > $maximum} {
    puts "FAIL input: bounds $minimum to $maximum ps are not a range"
    exit 1
}
set ram_minimum $::env(ROW_LEAD_RAM_MIN_PS)
set ram_slew_limit $::env(ROW_LEAD_RAM_SLEW_PS)
if {![string is double -strict $ram_minimum] || ![string is double -strict $ram_slew_limit]} {
    puts "FAIL input: macro bounds $ram_minimum and $ram_slew_limit ps are not numbers"
    exit 1
}
if {![info exists ::env(FLOW_LIBS_$corner)]} {
    puts "FAIL input: no Liberty files for the corner $corner"
    exit 1
}

# Every input is looked for before the long reads start
set inputs [concat $::env(FLOW_LEFS) [list $::env(ROW_LEAD_RAM_LEF) $::env(ROW_LEAD_TILE_LEF)] \
    $::env(FLOW_LIBS_$corner) [list $::env(ROW_LEAD_RAM_LIB) $::env(ROW_LEAD_TILE_LIB) \
    $::env(ROW_LEAD_DEF) $::env(ROW_LEAD_SPEF) $::env(ROW_LEAD_SDC)]]
foreach path $inputs {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL input: $path is missing"
        exit 1
    }
}

# Abstracts and timing views, the tile by its own
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_lef $::env(ROW_LEAD_RAM_LEF)
read_lef $::env(ROW_LEAD_TILE_LEF)
foreach lib $::env(FLOW_LIBS_$corner) { read_liberty $lib }
read_liberty $::env(ROW_LEAD_RAM_LIB)
read_liberty $::env(ROW_LEAD_TILE_LIB)

# Routed layout and its parasitics
read_def $::env(ROW_LEAD_DEF)
read_spef $::env(ROW_LEAD_SPEF)
source [file join [file dirname [info script]] annotation.tcl]
set unread [unread_drivers]
if {[llength $unread]} {
    foreach name [lrange $unread 0 9] { puts "  no parasitics at $name" }
    puts "FAIL input: $::env(ROW_LEAD_SPEF) leaves [llength $unread] loaded nets of the layout without parasitics"
    exit 1
}

# The constraints come after the parasitics, since the port budgets take
# their reference register from the built tree when they are read
set ::clock_tree_built 1
read_sdc $::env(ROW_LEAD_SDC)
set_propagated_clock [all_clocks]
if {[get_clocks -quiet clk] eq ""} {
    puts "FAIL input: $::env(ROW_LEAD_SDC) defines no clock clk"
    exit 1
}

# Top registers on the rising edge of clk
set left_out {}
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {$reference in {fakeram7_64x256 predecoder_tile} || [string match ICG* $reference]} {
        dict incr left_out $reference
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || max(abs($early), abs($late)) > 1e20} {
        puts "FAIL input: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    dict set registers [get_full_name $cell] [expr {($early + $late) / 2.0}]
}
if {![dict size $registers]} {
    puts "FAIL input: no register of the top on clk"
    exit 1
}

set total 0.0
dict for {name arrival} $registers { set total [expr {$total + $arrival}] }
set mean [expr {$total / [dict size $registers]}]

# Leads of the row registers
set leads {}
dict for {name arrival} $registers {
    if {[string match $::env(ROW_LEAD_ROWS) $name]} { dict set leads $name [expr {$mean - $arrival}] }
}
if {![dict size $leads]} {
    puts "FAIL input: no register matches $::env(ROW_LEAD_ROWS)"
    exit 1
}
puts [format "registers on clk: %d, of them %d row registers, left out: %s" [dict size $registers] [dict size $leads] \
    [expr {[dict size $left_out] ? [join [lmap {reference count} $left_out { list $count $reference }] ", "] : "none"}]]
puts [format "mean arrival %s: %.1f ps" $corner $mean]

set table [open $::env(ROW_LEAD_TABLE) w]
puts $table "register\tarrival_ps\tlead_ps"
set sorted [lsort -real -stride 2 -index 1 $leads]
foreach {name lead} $sorted {
    puts $table [format "%s\t%.2f\t%.2f" $name [dict get $registers $name] $lead]
}
close $table
set least [lrange $sorted 0 1]
set most [lrange $sorted end-1 end]
puts [format "row lead %s: %.1f to %.1f ps, least at %s, most at %s" $corner [lindex $least 1] [lindex $most 1] \
    [lindex $least 0] [lindex $most 0]]

# Other port registers, for the record. The offset counts like the lead,
# so a register ahead of the mean has a positive offset.
set port_registers {}
set input_paths [find_timing_paths -from [get_ports syndrome_*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set output_paths [find_timing_paths -to [get_ports event_*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint]
foreach {paths port_end register_end} [list $input_paths startpoint endpoint $output_paths endpoint startpoint] {
    foreach path $paths {
        set cell [get_cells -quiet -of_objects [get_property $path $register_end]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {[dict exists $registers $name] && ![dict exists $leads $name]} {
            set group [regsub {\[[0-9]+\]$} [get_full_name [get_property $path $port_end]] ""]
            dict set port_registers $group $name [expr {$mean - [dict get $registers $name]}]
        }
    }
}
foreach group [lsort [dict keys $port_registers]] {
    set offsets [dict values [dict get $port_registers $group]]
    puts [format "port registers %-16s %5d, offset %6.1f to %6.1f ps" $group [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Macro clock pins: lead on the same mean, and slew
set ram_leads {}
set ram_slews {}
foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram7_64x256"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    foreach value [list $early $late $slew] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            puts "FAIL input: no clock arrival or slew at [get_full_name $pin]"
            exit 1
        }
    }
    dict set ram_leads [get_full_name $pin] [expr {$mean - ($early + $late) / 2.0}]
    dict set ram_slews [get_full_name $pin] $slew
}
if {[dict size $ram_leads] != 16} {
    puts "FAIL input: [dict size $ram_leads] macro clock pins found, not 16"
    exit 1
}
set ram_sorted [lsort -real -stride 2 -index 1 $ram_leads]
set slew_sorted [lsort -real -stride 2 -index 1 $ram_slews]
puts [format "macro lead %s: %.1f to %.1f ps, least at %s" $corner [lindex $ram_sorted 1] [lindex $ram_sorted end] \
    [lindex $ram_sorted 0]]
puts [format "macro clock slew %s: %.1f to %.1f ps, most at %s" $corner [lindex $slew_sorted 1] [lindex $slew_sorted end] \
    [lindex $slew_sorted end-1]]
set ram_failed 0
foreach {name lead} $ram_sorted {
    if {$lead < $ram_minimum} {
        puts [format "FAIL macro lead %s: %s leads by %.1f ps, below the minimum of %s ps" $corner $name $lead $ram_minimum]
        incr ram_failed
    }
}
foreach {name slew} $slew_sorted {
    if {$slew > $ram_slew_limit} {
        puts [format "FAIL macro clock slew %s: %.1f ps at %s, over %s ps" $corner $slew $name $ram_slew_limit]
        incr ram_failed
    }
}
if {!$ram_failed} {
    puts [format "PASS macro clock %s: 16 pins lead by at least %s ps, with slew at most %s ps" $corner $ram_minimum $ram_slew_limit]
}

# Verdict on the register furthest outside the bounds
set outside 0
set worst {}
set worst_excess 0.0
foreach {name lead} $sorted {
    set excess [expr {max($minimum - $lead, $lead - $maximum)}]
    if {$excess <= 0} continue
    incr outside
    if {$excess > $worst_excess} {
        set worst_excess $excess
        set worst [list $name $lead]
    }
}
if {$outside} {
    lassign $worst name lead
    set side [expr {$lead < $minimum ? "below the minimum of $minimum" : "above the maximum of $maximum"}]
    puts [format "FAIL row lead %s: %s leads by %.1f ps, %s ps (%d of %d outside %s to %s ps)" \
        $corner $name $lead $side $outside [dict size $leads] $minimum $maximum]
    exit 1
}
puts [format "PASS row lead %s: %d row registers within %s to %s ps" $corner [dict size $leads] $minimum $maximum]
exit [expr {$ram_failed ? 1 : 0}]
