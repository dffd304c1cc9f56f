# Picture of a layout from its DEF, cells and pins without the supply wiring

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
