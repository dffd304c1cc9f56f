# Top floorplan: tiles, ring-buffer macros, channels, taps, power grid and pins

source [file join [file dirname [info script]] setup.tcl]

read_views SS
read_blocks SS
read_verilog $build/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {um} { expr {int(round($um * $::dbu))} }
proc to_um {value} { expr {$value / double($::dbu)} }
proc snap_down {value grid} { expr {$value / $grid * $grid} }
proc snap_up {value grid} { expr {($value + $grid - 1) / $grid * $grid} }

# Blocks by master, and each one's band from its instance name
# (g_band[3].u_tile, g_band[3].u_band.u_ram_b.u_sram). A band's two macros
# sort A before B.
proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc band_of {inst} {
    if {![regexp {(\d+)} [$inst getName] -> band]} { error "no band index in [$inst getName]" }
    return $band
}

foreach inst [instances_of $tile_master] { dict lappend tiles [band_of $inst] $inst }
foreach inst [instances_of $ram_master] { dict lappend rams [band_of $inst] $inst }
for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $tiles $band] || [llength [dict get $tiles $band]] != 1} { error "band $band needs one tile" }
    if {![dict exists $rams $band] || [llength [dict get $rams $band]] != 2} { error "band $band needs two macros" }
}

set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile [$db findMaster $tile_master]
set ram [$db findMaster $ram_master]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set ram_width [$ram getWidth]
set ram_height [$ram getHeight]

# Placement grids. A tile's pins sit on its own M3 and M5 tracks, which match
# the top's when its x is a multiple of both pitches and of the site. A
# macro's M4 pins match the top's M4 tracks when its y is a multiple of 48 nm.
set tile_x_grid 432
set ram_y_grid 48

# Vertical plan, from the south edge: lower tiles, channel, lower macros,
# middle channel, upper macros, channel, upper tiles
set lower_ram_y [snap_down [expr {$tile_height + [to_dbu $tile_channel]}] $ram_y_grid]
set upper_ram_y [snap_down [expr {$lower_ram_y + $ram_height + [to_dbu $middle_channel]}] $ram_y_grid]
set upper_tile_y [snap_down [expr {$upper_ram_y + $ram_height + [to_dbu $tile_channel]}] $row_height]
set die_height [expr {$upper_tile_y + $tile_height}]

# Horizontal plan: four tiles a row, and the macro rows centred under them
set tile_pitch [snap_up [expr {$tile_width + [to_dbu $tile_gap]}] $tile_x_grid]
set die_width [snap_up [expr {($tiles_per_row - 1) * $tile_pitch + $tile_width}] $site_width]
set pair_width [expr {2 * $ram_width + [to_dbu $pair_channel]}]
set pair_pitch [expr {$pair_width + [to_dbu $back_to_back]}]
set ram_row_width [expr {$tiles_per_row * $pair_pitch - [to_dbu $back_to_back]}]
set ram_row_x [snap_down [expr {($die_width - $ram_row_width) / 2}] $site_width]

initialize_floorplan -site [$site getName] -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
    -core_area [list 0 0 [to_um $die_width] [to_um $die_height]]
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, macro row %.3f um" \
    [to_um $die_width] [to_um $die_height] [to_um $tile_width] [to_um $tile_height] [to_um $ram_row_width]]

# Scan flops, with the enable on scan_en; chains are stitched after placement
puts "Scan flops: [scan_swap_flops $plain_flop $scan_flop scan_en]"

# Tiles: bands 0-3 along the north edge with their ports facing south, bands
# 4-7 along the south edge mirrored so that their ports face north
for {set band 0} {$band < $bands} {incr band} {
    set column [expr {$band % $tiles_per_row}]
    set inst [dict get $tiles $band]
    if {$band < $tiles_per_row} {
        $inst setOrient R0
        $inst setLocation [expr {$column * $tile_pitch}] $upper_tile_y
    } else {
        $inst setOrient MX
        $inst setLocation [expr {$column * $tile_pitch}] 0
    }
    $inst setPlacementStatus FIRM
}

# Macros: a band's pair A (mirrored) and B face each other across the
# channel that holds the band's controller, with their pins on the facing
# edges. Pairs stand back to back. place_macro moves each onto the tracks.
for {set band 0} {$band < $bands} {incr band} {
    set column [expr {$band % $tiles_per_row}]
    set y [expr {$band < $tiles_per_row ? $upper_ram_y : $lower_ram_y}]
    set x [expr {$ram_row_x + $column * $pair_pitch}]
    lassign [dict get $rams $band] ram_a ram_b
    place_macro -macro_name [$ram_a getName] -orientation MY -location [list [to_um $x] [to_um $y]]
    place_macro -macro_name [$ram_b getName] -orientation R0 \
        -location [list [to_um [expr {$x + $ram_width + [to_dbu $pair_channel]}]] [to_um $y]]
    foreach inst [list $ram_a $ram_b] { $inst setPlacementStatus FIRM }
}

# Rows stop short of every block, and each row piece gets taps at both ends.
# The gaps between tiles and between back-to-back macros are too narrow to
# keep a row, so they hold no logic.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The middle channel is kept for the clock trunk, the shared buses and their
# buffers, so the placer is only steered away from it.
set middle [odb::dbBlockage_create $block $ram_row_x [expr {$lower_ram_y + $ram_height}] \
    [expr {$ram_row_x + $ram_row_width}] $upper_ram_y]
$middle setSoft

source [file join [file dirname [info script]] power.tcl]

# Stream pins of band b on the die edge over tile b, each in line with its
# tile pin, on M7 tracks that the supply straps leave free
set stream_layer [[ord::get_db_tech] findLayer $stream_pin_layer]
set blocked {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $stream_layer} { lappend blocked [list [$box xMin] [$box xMax]] }
        }
    }
}
# Pins stand one free track apart and six tracks from any strap. Two tracks
# would cover the wide-wire spacing, but the global router counts a gcell
# beside a strap as mostly taken, and where the pins pushed aside by a strap
# crowd one gcell at the die edge, which has no room across, some of them
# cannot be reached.
set spacing [expr {6 * [$stream_layer getPitch]}]
set grid [$block findTrackGrid $stream_layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set taken {}

proc free_track {x edge} {
    global blocked spacing track_origin track_count track_step taken
    set index [expr {int(round(($x - $track_origin) / double($track_step)))}]
    for {set step 0} {$step < $track_count} {incr step} {
        foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
            if {$candidate < 0 || $candidate >= $track_count || [dict exists $taken $edge,$candidate]} continue
            set track [expr {$track_origin + $candidate * $track_step}]
            set clear 1
            foreach span $blocked {
                lassign $span low high
                if {$track > $low - $spacing && $track < $high + $spacing} { set clear 0; break }
            }
            if {$clear} {
                foreach neighbour [list [expr {$candidate - 1}] $candidate [expr {$candidate + 1}]] {
                    dict set taken $edge,$neighbour 1
                }
                return $track
            }
        }
    }
    error "no free $::stream_pin_layer track near [to_um $x] um"
}

proc tile_pin_x {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc place_stream_pin {port x north} {
    set width [to_um [$::stream_layer getWidth]]
    set y [expr {$north ? [to_um $::die_height] - $::pin_length / 2 : $::pin_length / 2}]
    place_pin -pin_name $port -layer $::stream_pin_layer -location [list [to_um [free_track $x $north]] $y] \
        -pin_size [list $width $::pin_length]
}

for {set band 0} {$band < $bands} {incr band} {
    set inst [dict get $tiles $band]
    set north [expr {$band < $tiles_per_row}]
    place_stream_pin syndrome_valid\[$band\] [tile_pin_x $inst row_valid] $north
    foreach kind {valid overflow first} {
        place_stream_pin event_${kind}\[$band\] [tile_pin_x $inst event_$kind] $north
    }
    for {set column 0} {$column < 128} {incr column} {
        set bit [expr {128 * $band + $column}]
        place_stream_pin syndrome_data\[$bit\] [tile_pin_x $inst row_syndrome\[$column\]] $north
        place_stream_pin event_data\[$bit\] [tile_pin_x $inst event_data\[$column\]] $north
    }
}

# Control pins on the west edge of the spine, between the tile rows. From
# north to south: the chains of the upper tiles, the register port and the
# reg_clk chain, clk level with the middle channel, then reset, scan enable
# and the chains of the lower tiles.
proc ports {pattern} { lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }] }
proc chains {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} { lappend names scan_in\[$chain\] scan_out\[$chain\] }
    return $names
}
set north_group [concat [chains 0 31] [ports reg_*] scan_in\[64\] scan_out\[64\]]
set south_group [concat rst_n scan_en [chains 32 63]]
set clock_y [expr {($lower_ram_y + $ram_height + $upper_ram_y) / 2}]
set spine_low [expr {$tile_height + [to_dbu $pin_length]}]
set spine_high [expr {$upper_tile_y - [to_dbu $pin_length]}]
set control_layer [[ord::get_db_tech] findLayer $control_pin_layer]
set control_width [to_um [$control_layer getWidth]]
set control_grid [$block findTrackGrid $control_layer]
lassign [$control_grid getGridPatternY 0] control_origin control_count control_step

proc place_west_pin {port y} {
    set index [expr {int(round(($y - $::control_origin) / double($::control_step)))}]
    set y [expr {$::control_origin + $index * $::control_step}]
    place_pin -pin_name $port -layer $::control_pin_layer -location [list [expr {$::pin_length / 2}] [to_um $y]] \
        -pin_size [list $::pin_length $::control_width]
}

place_west_pin clk $clock_y
set step [expr {($spine_high - $clock_y) / ([llength $north_group] + 1)}]
set y $spine_high
foreach port $north_group {
    place_west_pin $port $y
    set y [expr {$y - $step}]
}
set step [expr {($clock_y - $spine_low) / ([llength $south_group] + 1)}]
set y [expr {$clock_y - $step}]
foreach port $south_group {
    place_west_pin $port $y
    set y [expr {$y - $step}]
}

save_stage $build/floorplan floorplan
