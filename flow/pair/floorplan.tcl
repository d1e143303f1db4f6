set_thread_count $::env(NUM_CORES)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(PAIR_BLOCK_LEF)] { read_lef $lef }
foreach lib [concat $::env(LIB_FILES) $::env(PAIR_BLOCK_LIB)] { read_liberty $lib }
read_verilog $::env(PAIR_RTL)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [$block findInst u_west]
set east [$block findInst u_east]

# OUTLINE
# The copies abut in the middle of a band of rows that holds the port buffers, the tie cells and the clock tree.
# The west and south bands put u_west on the pin tracks, and the east and north bands are cut so that the rows
# end on whole sites and the north band holds as many whole rows as the south one.
set master [$west getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin $::env(CORE_MARGIN)
set halo $::env(PAIR_HALO)
set rows $::env(PAIR_BAND_ROWS)
set step $::env(PAIR_TRACK_STEP)
set band_end $::env(PAIR_BAND_END)
set band_south [expr {ceil(($margin + $rows * $row_height + $halo) / $step - 1e-6) * $step}]
set first_north_row [expr {ceil(($band_south + $height + $halo - $margin) / $row_height - 1e-6)}]
set core_sites [expr {ceil((2 * $width + 2 * $band_end - 2 * $margin) / $site_width - 1e-6)}]
set die_width [expr {2 * $margin + $core_sites * $site_width}]
set die_height [expr {2 * $margin + ($first_north_row + $rows) * $row_height}]
puts [format "pair: copies %.3f x %.3f um, die %.3f x %.3f um, bands %.3f west, %.3f east, %.3f south, %.3f north" \
    $width $height $die_width $die_height $band_end [expr {$die_width - $band_end - 2 * $width}] $band_south \
    [expr {$die_height - $band_south - $height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# COPIES
# u_east starts exactly where u_west ends, so that each east pin of u_west touches the west pin of u_east.
place_macro -macro_name u_west -location [list $band_end $band_south] -orientation R0 -exact
place_macro -macro_name u_east -location [list [expr {$band_end + $width}] $band_south] -orientation R0 -exact
foreach inst [list $west $east] { $inst setPlacementStatus FIRM }
if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} { error "pair: u_west and u_east do not abut" }
cut_rows -halo_width_x $::env(PAIR_HALO) -halo_width_y $::env(PAIR_HALO)

# PIN TRACKS
# A pin of a copy that lies off the tracks of its layer has no access point for the router. Each track grid of
# the pin layers M4 to M7 is in phase with u_west, whose origin is a multiple of their pitches; u_east is in phase
# only where the block's width is a multiple of the pitch too, so its off-track pins get a second track grid.
proc track_grid {block layer axis} {
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}] [llength $tracks]
}

set tech [[ord::get_db] getTech]
set extra_tracks {}
foreach inst [list $west $east] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [lindex [[$iterm getMTerm] getMPins] 0]
        set geometry [lindex [$pin getGeometry] 0]
        set layer [$geometry getTechLayer]
        set box [$iterm getBBox]
        # vertical layers carry pins on the north and south edges, horizontal ones on the west and east edges
        if {[$layer getDirection] eq "VERTICAL"} {
            set axis x
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set axis y
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lassign [track_grid $block $layer $axis] first step count
        set phase [expr {($centre - $first) % $step}]
        if {$phase} { dict set extra_tracks [list [$layer getName] $axis] $phase 1 }
    }
}
foreach key [dict keys $extra_tracks] {
    lassign $key layer_name axis
    set layer [$tech findLayer $layer_name]
    lassign [track_grid $block $layer $axis] first step count
    foreach phase [dict keys [dict get $extra_tracks $key]] {
        set grid [$block findTrackGrid $layer]
        if {$axis eq "x"} {
            $grid addGridPatternX [expr {$first + $phase}] [expr {$count - 1}] $step
        } else {
            $grid addGridPatternY [expr {$first + $phase}] [expr {$count - 1}] $step
        }
        puts [format "pair: %s gets a second %s track grid %d nm off the first" $layer_name $axis $phase]
    }
}

# PINS
# Each port stands at the die's edge in line with the copy's pin that it serves, on that pin's layer and track, so
# that its buffer sits in the band between them. Ports shared by both copies sit halfway between the two pins.
proc edge_of {inst box} {
    set outline [$inst getBBox]
    if {[$box xMin] <= [$outline xMin]} { return west }
    if {[$box xMax] >= [$outline xMax]} { return east }
    if {[$box yMin] <= [$outline yMin]} { return south }
    if {[$box yMax] >= [$outline yMax]} { return north }
    error "pin [[$inst getName]]/[[[lindex [$inst getITerms] 0] getMTerm] getName] is not on an edge"
}

proc on_track {block layer coordinate axis} {
    set best ""
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    foreach track $tracks {
        if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} { set best $track }
    }
    return $best
}

set die [$block getDieArea]
set taken {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} { lappend pins $iterm }
    }
    if {![llength $pins]} { error "port [$bterm getName] reaches neither copy" }
    set sides [lsort -unique [lmap iterm $pins { edge_of [$iterm getInst] [$iterm getBBox] }]]
    if {[llength $sides] != 1} { error "port [$bterm getName] serves pins on the $sides edges" }
    set side [lindex $sides 0]
    set layer [[lindex [[lindex [[[lindex $pins 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    switch $side {
        west  { set x [$die xMin]; set y [on_track $block $layer $y y] }
        east  { set x [$die xMax]; set y [on_track $block $layer $y y] }
        south { set y [$die yMin]; set x [on_track $block $layer $x x] }
        north { set y [$die yMax]; set x [on_track $block $layer $x x] }
    }
    if {[dict exists $taken [$layer getName],$x,$y]} {
        error "ports [dict get $taken [$layer getName],$x,$y] and [$bterm getName] fall on one track"
    }
    dict set taken [$layer getName],$x,$y [$bterm getName]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
}

# TIE CELLS
# The straps of the two copies are the pair's only constants.
insert_tiecells

# SAVE
# The netlist with its tie cells stands for the pair's synthesis, which has no logic of its own to map.
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
