set check_floorplan_procedures_only 1
source [file join [file dirname [info script]] check_floorplan.tcl]

proc faces {orient} { expr {$orient in {R0 MX} ? "west" : "east"} }

# The gap that the floorplan leaves between two neighbours, given from west to east: a pin channel where a pin edge
# lies between them, one halo where their backs meet.
proc macro_gap {west east} {
    if {[faces $west] eq "east" || [faces $east] eq "west"} { return [setting MACRO_PIN_CHANNEL] }
    return [setting MACRO_HALO]
}

proc goal {text figure key} {
    foreach section [regexp -all -inline {\[\[goal\]\][^\[]*} $text] {
        if {![regexp -line "^figure *= *\"$figure\"" $section]} continue
        if {[regexp -line "^$key *= *(\[0-9.\]+)" $section -> value]} { return $value }
    }
    error "the limits give no $key for $figure"
}

proc ports_of {block patterns} {
    set ports {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $pattern || [string match $pattern $name]} { lappend bits $name }
        }
        if {![llength $bits]} { fail "no port matches $pattern" }
        lappend ports {*}[lsort -dictionary $bits]
    }
    return $ports
}

proc by_offset {places} { lmap item [lsort -integer -index 1 $places] { lindex $item 0 } }

proc check_strip {} {
    # LAYOUT
    set stage [setting CHECK_STAGE]
    if {$stage ni {floorplan placed}} { error "CHECK_STAGE is '$stage', neither floorplan nor placed" }
    set limits_file [setting LIMITS_FILE]
    if {![file exists $limits_file]} { error "no limits $limits_file" }
    set file [open $limits_file]
    set limits [read $file]
    close $file
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
    if {![file exists [setting DEF_FILE]]} { error "no layout [setting DEF_FILE]" }
    read_def [setting DEF_FILE]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {![llength [$block getRows]]} { error "the layout has no rows" }

    # STAGE
    # A floorplan holds no placed cell, and a placed layout no unplaced one.
    set placed 0
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced } else { incr placed }
    }
    puts "$stage stage: $placed cells placed, $unplaced not placed"
    if {!$placed && !$unplaced} { fail "the layout holds no standard cell" }
    if {$stage eq "floorplan" && $placed} { fail "$placed cells are placed in a floorplan" }
    if {$stage eq "placed" && $unplaced} { fail "$unplaced cells are not placed" }

    # UTILIZATION
    # Cells, taps and macros over the core. Taps, scan, repair and spares may add up to the growth after the
    # floorplan, which sizes the core for the target.
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / [$core area]}]
    set target [setting CORE_UTILIZATION]
    set growth [setting PLACE_UTILIZATION_GROWTH]
    set low [expr {$target - 0.5}]
    set high [expr {$stage eq "floorplan" ? $target + 0.5 : $target + $growth}]
    puts [format "utilization %.2f %% (%s to %s %% at the %s stage)" $utilization $low $high $stage]
    if {$utilization < $low || $utilization > $high} {
        fail [format "utilization %.2f %% is outside %s to %s %%" $utilization $low $high]
    }

    # OUTLINE
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    set die_area [expr {$width * $height}]
    set aspect_min [goal $limits die_aspect min]
    set aspect_max [goal $limits die_aspect max]
    set area_max [goal $limits die_area_um2 max]
    puts [format "die %.2f x %.2f um, aspect %.3f (%s to %s), area %.1f um2 (at most %s)" $width $height $aspect \
        $aspect_min $aspect_max $die_area $area_max]
    if {$width <= $height} { fail "the die's long side runs north-south" }
    if {$aspect < $aspect_min || $aspect > $aspect_max} { fail [format "die aspect %.3f is outside %s to %s" $aspect $aspect_min $aspect_max] }
    if {$die_area > $area_max} { fail [format "die area %.1f um2 is over %s um2" $die_area $area_max] }

    # MACRO LISTS
    # The sequences run inward from the west and east port columns as path, orientation and long edge. The middle
    # groups are centred on their long edge and listed from west to east as path and orientation.
    set entries {}
    foreach side {WEST EAST NORTH SOUTH} {
        set list [setting MACROS_$side]
        if {$side in {WEST EAST}} {
            if {[llength $list] % 3} { fail "MACROS_$side does not hold whole triples"; continue }
            set items [lmap {path orient edge} $list { list $path $orient $edge }]
        } else {
            if {[llength $list] % 2} { fail "MACROS_$side does not hold whole pairs"; continue }
            set items [lmap {path orient} $list { list $path $orient [string tolower $side] }]
        }
        foreach item $items {
            lassign $item path orient edge
            set inst [$block findInst $path]
            if {$inst eq "NULL" || ![$inst isBlock]} { fail "macro $path of MACROS_$side is not in the layout"; continue }
            if {[dict exists $entries $path]} { fail "macro $path is listed twice"; continue }
            if {$edge ni {north south}} { fail "macro $path is listed on '$edge', neither north nor south"; continue }
            if {$orient ni {R0 MY MX R180}} { fail "macro $path is listed as $orient"; continue }
            dict set entries $path [list $inst $orient $edge $side]
        }
    }
    set macros [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else continue }]
    foreach inst $macros {
        if {![dict exists $entries [$inst getName]]} { fail "macro [$inst getName] is in no list" }
    }
    if {![llength $macros]} { fail "the layout holds no macro" }

    # MACRO PLACES
    # The floorplan moves every macro by up to a quarter of the M9 pitch to put its pin edge midway between two
    # straps and by less than one track pitch to put its pins on tracks. The pin edge is held to the middle within a
    # track pitch, each edge distance to within the sum of both moves, and each gap between two macros, which may
    # both have moved, to within twice that sum.
    set tech [[ord::get_db] getTech]
    set track 0
    foreach inst $macros {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
            set track [expr {max($track, [$layer getPitch], [$above getPitch])}]
            break
        }
    }
    set strap_step [expr {round([setting PDN_M9_PITCH] / 2.0 * $dbu)}]
    set nudge [expr {$track + $strap_step / 2}]
    set halo [expr {round([setting MACRO_HALO] * $dbu)}]
    set pin_channel [expr {round([setting MACRO_PIN_CHANNEL] * $dbu)}]
    set edge_channel [expr {round([setting MACRO_EDGE_CHANNEL] * $dbu)}]

    dict for {path entry} $entries {
        lassign $entry inst orient edge side
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { fail "macro $path is [$inst getOrient], not $orient" }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "macro $path reaches out of the core"
        }
        set distance [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {abs($distance) > $nudge} { fail [format "macro %s stands %.2f um off the core's %s edge" $path [microns $distance] $edge] }

        # pin channel
        set facing [pin_edge $inst]
        if {$facing eq ""} { fail "macro $path has its signal pins on more than one edge"; continue }
        if {$facing eq "east"} {
            set x0 [$box xMax]
            set x1 [expr {[$box xMax] + $pin_channel - 2 * $nudge}]
        } else {
            set x0 [expr {[$box xMin] - $pin_channel + 2 * $nudge}]
            set x1 [$box xMin]
        }
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} { fail "macro $path has its pins toward the core's edge" }
        set pin_x [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
        set off_middle [expr {abs(($pin_x - [$core xMin]) % $strap_step - $strap_step / 2)}]
        if {$off_middle > $track} {
            fail [format "macro %s has its pin edge %.3f um off the middle between two M9 straps" $path [microns $off_middle]]
        }
        foreach other $macros {
            set o [$other getBBox]
            if {$other eq $inst} continue
            if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]} {
                fail "macro $path has its pins toward [$other getName], closer than the pin channel"
            }
            if {[$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]
                && [$other getName] > $path} {
                fail "macros $path and [$other getName] overlap"
            }
        }
    }

    # sequences from the port columns inward
    foreach side {WEST EAST} {
        set sequence [dict filter $entries script {path entry} { expr {[lindex $entry 3] eq $side} }]
        if {![dict size $sequence]} continue
        set previous ""
        dict for {path entry} $sequence {
            lassign $entry inst orient edge
            set box [$inst getBBox]
            if {$previous eq ""} {
                set distance [expr {$side eq "WEST" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
                if {abs($distance - $edge_channel) > $nudge} {
                    fail [format "macro %s stands %.2f um from the core's %s edge, not %s um" $path [microns $distance] \
                        [string tolower $side] [setting MACRO_EDGE_CHANNEL]]
                }
            } else {
                lassign $previous previous_path previous_orient previous_box
                if {$side eq "WEST"} {
                    set gap [expr {[$box xMin] - [$previous_box xMax]}]
                    set wanted [macro_gap $previous_orient $orient]
                } else {
                    set gap [expr {[$previous_box xMin] - [$box xMax]}]
                    set wanted [macro_gap $orient $previous_orient]
                }
                if {$gap <= 0} {
                    fail "macro $path shares an x with $previous_path or stands before it in MACROS_$side"
                } elseif {abs($gap - round($wanted * $dbu)) > 2 * $nudge} {
                    fail [format "macro %s stands %.2f um from %s, not %s um" $path [microns $gap] $previous_path $wanted]
                }
            }
            set previous [list $path $orient $box]
        }
    }

    # middle groups
    foreach side {NORTH SOUTH} {
        set group [dict filter $entries script {path entry} { expr {[lindex $entry 3] eq $side} }]
        if {![dict size $group]} continue
        set previous ""
        dict for {path entry} $group {
            lassign $entry inst orient edge
            set box [$inst getBBox]
            if {$previous eq ""} {
                set first $box
            } else {
                lassign $previous previous_path previous_orient previous_box
                set gap [expr {[$box xMin] - [$previous_box xMax]}]
                set wanted [macro_gap $previous_orient $orient]
                if {$gap <= 0} {
                    fail "macro $path shares an x with $previous_path or stands before it in MACROS_$side"
                } elseif {abs($gap - round($wanted * $dbu)) > 2 * $nudge} {
                    fail [format "macro %s stands %.2f um from %s, not %s um" $path [microns $gap] $previous_path $wanted]
                }
            }
            set previous [list $path $orient $box]
        }
        set offset [expr {([$first xMin] + [$box xMax] - [$core xMin] - [$core xMax]) / 2}]
        if {abs($offset) > $nudge} { fail [format "the %s group is %.2f um off the core's mid-width" [string tolower $side] [microns $offset]] }
    }

    # The halves of the intrinsic memories are too tall to stand one above the other, so no two of the sequences'
    # macros on opposite edges may share an x.
    set sequences [dict filter $entries script {path entry} { expr {[lindex $entry 3] in {WEST EAST}} }]
    dict for {path entry} $sequences {
        lassign $entry inst orient edge
        set box [$inst getBBox]
        dict for {other_path other} $sequences {
            lassign $other other_inst other_orient other_edge
            set o [$other_inst getBBox]
            if {$edge eq "north" && $other_edge eq "south" && [$o xMin] < [$box xMax] && [$o xMax] > [$box xMin]} {
                fail "macro $path on the north edge shares an x with $other_path on the south edge"
            }
        }
    }
    puts "macros: [join [lmap {path entry} $entries { format "%s %s %s" $path [lindex $entry 1] [lindex $entry 2] }] {, }]"

    # KEEP-OUTS
    # The rows are cut around every macro by its halo, so that no cell stands under a macro or in its halo.
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
                fail "row [$row getName] reaches into the keep-out of [$inst getName]"
                break
            }
        }
        foreach cell [$block getInsts] {
            if {[$cell isBlock] || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
            set c [$cell getBBox]
            if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
                fail "cell [$cell getName] stands in the keep-out of [$inst getName]"
                break
            }
        }
    }

    # PIN LISTS
    set listed {}
    set orders {}
    foreach {ports layers edge} {
        PINS_WEST PIN_LAYERS_WEST_EAST west
        PINS_EAST PIN_LAYERS_WEST_EAST east
        PINS_NORTH PIN_LAYERS_NORTH north
        PINS_SOUTH_CLOCKS PIN_LAYERS_CLOCK south
        PINS_SOUTH_CORE PIN_LAYERS_SOUTH south
        PINS_SOUTH_FABRIC PIN_LAYERS_SOUTH south
    } {
        set names [ports_of $block [setting $ports]]
        dict set orders $ports $names
        foreach name $names {
            if {[dict exists $listed $name]} { fail "port $name is listed twice"; continue }
            dict set listed $name [list $edge [setting $layers]]
        }
    }

    # PINS
    set places {}
    set on_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} { fail "port $name has no pin"; continue }
        set box [[lindex $pins 0] getBBox]
        set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } else {
            fail "port $name is not on the die's edge"
            continue
        }
        set want south
        if {[string match west_* $name]} { set want west }
        if {[string match east_* $name]} { set want east }
        if {[string match dec_* $name]} { set want north }
        if {$edge ne $want} { fail "port $name is on the $edge edge, not the $want edge" }
        if {![dict exists $listed $name]} {
            fail "port $name is in no pin list"
        } else {
            lassign [dict get $listed $name] listed_edge layers
            if {$listed_edge ne $want} { fail "port $name is listed for the $listed_edge edge" }
            if {$layer ni $layers} { fail "port $name is on $layer, not on [join $layers { or }]" }
        }
        set offset [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        dict set places $name [list $edge $offset $layer]
        dict lappend on_edge $edge [list $name $offset]
    }
    foreach edge {west east north south} {
        if {![dict exists $on_edge $edge]} { fail "no port is on the $edge edge"; dict set on_edge $edge {} }
    }

    # east mirrors west
    foreach name [dict get $orders PINS_WEST] {
        if {![dict exists $places $name]} continue
        set twin [string map {west_ east_} $name]
        if {![dict exists $places $twin]} { fail "port $name has no east twin"; continue }
        lassign [dict get $places $name] edge offset layer
        lassign [dict get $places $twin] twin_edge twin_offset twin_layer
        if {$twin_offset != $offset} { fail "port $twin is at [microns $twin_offset] um, its west twin at [microns $offset] um" }
        if {$twin_layer ne $layer} { fail "port $twin is on $twin_layer, its west twin on $layer" }
    }
    set west_order [by_offset [dict get $on_edge west]]
    set east_order [by_offset [dict get $on_edge east]]
    if {$west_order ne [dict get $orders PINS_WEST]} { fail "the west pins are not in the order of PINS_WEST" }
    if {[string map {east_ west_} $east_order] ne $west_order} { fail "the east pins are not in the order of the west pins" }
    set layers [setting PIN_LAYERS_WEST_EAST]
    set index 0
    foreach name $west_order {
        set wanted [lindex $layers [expr {$index % [llength $layers]}]]
        if {[lindex [dict get $places $name] 2] ne $wanted} { fail "port $name is on [lindex [dict get $places $name] 2], not $wanted in the alternation"; break }
        incr index
    }

    # north and south in their listed order, the core's ports west of the clocks
    if {[by_offset [dict get $on_edge north]] ne [dict get $orders PINS_NORTH]} { fail "the north pins are not in the order of PINS_NORTH" }
    set south [concat [lreverse [dict get $orders PINS_SOUTH_CORE]] [dict get $orders PINS_SOUTH_CLOCKS] [dict get $orders PINS_SOUTH_FABRIC]]
    if {[by_offset [dict get $on_edge south]] ne $south} { fail "the south pins are not in the order of their lists" }
    puts [format "pins: %d west, %d east, %d north, %d south" [llength $west_order] [llength $east_order] \
        [llength [dict get $on_edge north]] [llength [dict get $on_edge south]]]

    # ROUTING LAYERS
    # Signals stay on M1 up to the top signal layer, pins and any wires of the DEF alike.
    set allowed {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend allowed [$layer getName]
        if {[$layer getName] eq [setting MAX_ROUTING_LAYER]} break
    }
    if {[lindex $allowed end] ne [setting MAX_ROUTING_LAYER]} { error "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] is no routing layer" }
    dict for {name place} $places {
        if {[lindex $place 2] ni $allowed} { fail "port $name is on [lindex $place 2], outside [lindex $allowed 0] to [lindex $allowed end]" }
    }
    set file [open [setting DEF_FILE]]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} { error "the layout has no NETS section" }
    set wires 0
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) +(\w+)} [string range $text $start $end]] {
        incr wires
        if {$layer ni $allowed} { fail "a signal wire runs on $layer"; break }
    }
    puts "routing: $wires wire segments, layers [lindex $allowed 0] to [lindex $allowed end]"

    # SCAN CHAINS
    # The chains are stitched at placement. The spare flops have their clock and scan pins tied low and belong to no
    # chain.
    if {$stage eq "floorplan"} {
        puts "scan chains: not stitched at the floorplan stage"
    } else {
        check_chains $block spare_*
    }
}

if {[catch check_strip message]} {
    puts "FAIL the check could not run: $message"
    exit 1
}
puts "strip floorplan check ([setting CHECK_STAGE] stage): $failures failures"
exit [expr {$failures ? 1 : 0}]
