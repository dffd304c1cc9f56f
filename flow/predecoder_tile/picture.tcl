# Small picture of the routed tile, without the supply grid and the fillers

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
