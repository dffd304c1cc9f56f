# Pins on a die edge, at planned places

# Nearest track of a vertical layer to x (um), in um
proc track_x {layer x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    set index [expr {round(($x * $dbu - $origin) / double($step))}]
    set index [expr {min(max($index, 0), $count - 1)}]
    expr {($origin + $index * $step) / double($dbu)}
}

# A pin on the south edge, on the track of layer nearest to x
proc place_south_pin {port layer x length} {
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    place_pin -pin_name $port -layer $layer -location [list [track_x $layer $x] [expr {$length / 2.0}]] \
        -pin_size [list $width $length]
}
