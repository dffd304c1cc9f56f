# Drivers without parasitics on loaded nets, for the checks that read a routed layout

# A driver without parasitics passes only where its net has no load. An
# open output, such as the unused carry of a full adder or a spare cell's
# output, is on no net, so it passes too. A name that the timer cannot
# find still counts as unread.
proc unread_drivers {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unread {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {$driver ne "" && $net eq ""} {
            puts "no parasitics at $name, which is on no net"
            continue
        }
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend unread $name
        } else {
            puts "no parasitics at $name, which drives no load"
        }
    }
    return $unread
}
