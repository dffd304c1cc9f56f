# Picture of a grade level's DEF with the spare clusters highlighted over the cells

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set size [list -resolution 0.25]
if {[info exists ::env(PICTURE_WIDTH)]} { set size [list -width $::env(PICTURE_WIDTH)] }
if {[info exists ::env(PICTURE_RESOLUTION)]} { set size [list -resolution $::env(PICTURE_RESOLUTION)] }

# Highlights are drawn only by the GUI, so the picture is taken in a hidden
# one. The wiring is left out, since at these sizes it covers every cell.
set drawing [join [list \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "gui::set_display_controls {Instances/Physical/Fill cell} visible false" \
    "gui::set_display_controls {Shape Types/Routing/*} visible false" \
    "gui::set_display_controls {Misc/Instances/Names} visible false" \
    "select -type Inst -name spare_* -highlight 1" \
    "save_image $size $::env(PICTURE_PNG)"] "\n"]
gui::show $drawing false
