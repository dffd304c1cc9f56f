# Picture of a stage's DEF, with cells and signal pins over the block outlines

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
