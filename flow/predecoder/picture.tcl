# Picture of a stage's DEF, with cells and signal pins over the block outlines

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
