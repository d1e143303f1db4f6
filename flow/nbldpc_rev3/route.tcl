# The router loads every wire of the design and moves sound ones to make way, clock trunks too, so the nets of the
# change are routed in a scratch session read from revision 2's DEF, with the ECO's pin changes made again, in which
# every other net holds its wiring as special wires. The wiring of each changed net is written out as a list of wire
# steps, which splice.tcl writes into the ECO's database.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(START_DEF)
source [file join [file dirname [info script]] wire_steps.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(RESULTS_DIR)
set bottom $::env(ROUTE_BOTTOM_LAYER)
set top $::env(ROUTE_TOP_LAYER)
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]

# CHANGED NETS
set changed {}
set handle [open $::env(CHANGED_NETS)]
while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    dict set changed $name 1
}
close $handle
if {![dict size $changed]} { error "route: $::env(CHANGED_NETS) names no net" }

# PIN CHANGES
# Each pin that a net lost or gained between revision 2's DEF and the ECO's. Every loss is made before any gain,
# since a pin moves from one net to another.
set lost {}
set gained {}
set handle [open $::env(PIN_CHANGES)]
while {[gets $handle line] >= 0} {
    lassign $line kind name owner pin
    if {![dict exists $changed $name]} { error "route: $name changed its pins but is not in $::env(CHANGED_NETS)" }
    if {$kind ni {lost gained} || $pin eq ""} { error "route: unparsed pin change: $line" }
    dict lappend $kind $name [list $owner $pin]
}
close $handle
proc terminal {owner pin} {
    global block
    if {$owner eq "PIN"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { error "route: no port $pin" }
        return $bterm
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} { error "route: no instance $owner" }
    $inst findITerm $pin
}
dict for {name pins} $lost {
    set net [$block findNet $name]
    foreach pin $pins {
        set term [terminal {*}$pin]
        if {[$term getNet] ne $net} { error "route: [join $pin /] is not on $name in revision 2" }
        $term disconnect
    }
}
dict for {name pins} $gained {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    foreach pin $pins {
        set term [terminal {*}$pin]
        if {[$term getNet] ne "NULL"} { error "route: [join $pin /] is still on [[$term getNet] getName]" }
        $term connect $net
    }
}
puts "route: [dict size $lost] nets lost pins and [dict size $gained] gained pins"

# SHAPES
# Each piece of a wire (a segment, a patch or a via, each a path of its own as the router writes them) with its
# boxes, on metal layers alone, in design units.
proc piece_boxes {piece} {
    global tech block
    lassign [lindex $piece 0 1] kind layer_name
    if {$kind ne "path"} { return {} }
    set boxes {}
    set last {}
    foreach step [lrange $piece 1 end] {
        set body [lindex $step 1]
        set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
        switch -- [lindex $body 0] {
            point {
                lassign [lrange $body 1 end] x y ext
                if {$ext eq ""} { set ext $half }
                if {[llength $last]} {
                    lassign $last x0 y0 ext0
                    if {$y0 == $y} {
                        set low [expr {$x0 <= $x ? $x0 - $ext0 : $x - $ext}]
                        set high [expr {$x0 <= $x ? $x + $ext : $x0 + $ext0}]
                        lappend boxes [list $layer_name $low [expr {$y - $half}] $high [expr {$y + $half}]]
                    } elseif {$x0 == $x} {
                        set low [expr {$y0 <= $y ? $y0 - $ext0 : $y - $ext}]
                        set high [expr {$y0 <= $y ? $y + $ext : $y0 + $ext0}]
                        lappend boxes [list $layer_name [expr {$x - $half}] $low [expr {$x + $half}] $high]
                    } else {
                        return {}
                    }
                }
                set last [list $x $y $ext]
            }
            rect {
                if {![llength $last]} { return {} }
                lassign $last x y
                lassign [lrange $body 1 end] dx0 dy0 dx1 dy1
                lappend boxes [list $layer_name [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
            tech_via - via {
                if {![llength $last]} { return {} }
                lassign $last x y
                set via [expr {[lindex $body 0] eq "tech_via" ? [$tech findVia [lindex $body 1]] : [$block findVia [lindex $body 1]]}]
                set other ""
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {[$layer getName] ne $layer_name} { set other [$layer getName] }
                }
                set layer_name $other
                set last [list $x $y [expr {[[$tech findLayer $layer_name] getWidth] / 2}]]
            }
            iterm - bterm - rule {}
            default { return {} }
        }
    }
    return $boxes
}
proc pieces {steps} {
    set pieces {}
    foreach step $steps {
        if {[lindex $step 1 0] in {path junction short vwire} || ![llength $pieces]} {
            lappend pieces [list $step]
        } else {
            lset pieces end [concat [lindex $pieces end] [list $step]]
        }
    }
    return $pieces
}
proc touches {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc any_touch {boxes others} {
    foreach a $boxes {
        foreach b $others { if {[touches $a $b]} { return 1 } }
    }
    return 0
}
proc term_boxes {term} {
    set boxes {}
    if {[string match *dbBTerm $term]} {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $boxes
    }
    foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# PRUNE
# Leaf by leaf, the pieces of a wire that serve no pin in kept_boxes, after those that touch lost_boxes. Anchor
# boxes count as wire that stays. Returns the steps kept, the number of pieces cut and the parts left.
proc prune_steps {steps kept_boxes lost_boxes anchor_boxes} {
    set pieces [pieces $steps]
    set count [llength $pieces]
    set alive {}
    for {set i 0} {$i < $count} {incr i} {
        set boxes($i) [piece_boxes [lindex $pieces $i]]
        if {![llength $boxes($i)]} { error "route: a wire piece has no shape to prune by: [lindex $pieces $i]" }
        if {![any_touch $boxes($i) $lost_boxes]} { dict set alive $i 1 }
        set serves($i) [any_touch $boxes($i) $kept_boxes]
        set links($i) {}
        set piece [lindex $pieces $i]
        set last [lindex $piece end 1 0]
        set kind($i) [expr {[llength $piece] == 3 && $last eq "rect" ? "patch" : \
            ([llength $piece] == 3 && $last eq "point" ? "segment" : \
            ([llength $piece] == 3 && $last in {tech_via via} ? "via" : "other"))}]
    }
    set anchor_count [llength $anchor_boxes]
    for {set k 0} {$k < $anchor_count} {incr k} {
        set i [expr {$count + $k}]
        set boxes($i) [list [lindex $anchor_boxes $k]]
        set kind($i) anchor
        set links($i) {}
        dict set alive $i 1
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count + $anchor_count} {incr j} {
            if {[any_touch $boxes($i) $boxes($j)]} {
                lappend links($i) $j
                lappend links($j) $i
            }
        }
    }

    # A piece is a leaf when all it touches meets it at one place: one end of a segment, one layer of a via.
    # Patches go with the pieces that they lie on, and are left out of that test.
    set removed 1
    while {$removed} {
        set removed 0
        for {set i 0} {$i < $count} {incr i} {
            if {![dict exists $alive $i] || $serves($i) || $kind($i) eq "patch"} continue
            set zones {}
            foreach j $links($i) {
                if {![dict exists $alive $j] || $kind($j) eq "patch"} continue
                foreach a $boxes($i) {
                    foreach b $boxes($j) {
                        if {![touches $a $b]} continue
                        lassign $a layer ax0 ay0 ax1 ay1
                        lassign $b - bx0 by0 bx1 by1
                        if {$kind($i) eq "segment"} {
                            if {$ax1 - $ax0 >= $ay1 - $ay0} {
                                lappend zones [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
                            } else {
                                lappend zones [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
                            }
                        } else {
                            lappend zones $layer
                        }
                    }
                }
            }
            if {$kind($i) eq "segment"} {
                # each contact by the end of the centre line that it reaches, the end caps included
                set piece [lindex $pieces $i]
                set axis [expr {[lindex $piece 1 1 2] == [lindex $piece 2 1 2] ? 1 : 2}]
                lassign [lsort -integer [list [lindex $piece 1 1 $axis] [lindex $piece 2 1 $axis]]] first second
                set at_first 0
                set at_second 0
                set middle 0
                foreach zone $zones {
                    lassign $zone zone_low zone_high
                    if {$zone_low <= $first} { set at_first 1 }
                    if {$zone_high >= $second} { set at_second 1 }
                    if {$zone_low > $first && $zone_high < $second} { set middle 1 }
                }
                set leaf [expr {!$middle && !($at_first && $at_second)}]
            } elseif {$kind($i) eq "via"} {
                set leaf [expr {[llength [lsort -unique $zones]] <= 1}]
            } else {
                set leaf 0
            }
            if {$leaf} {
                dict unset alive $i
                set removed 1
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        if {![dict exists $alive $i] || $kind($i) ne "patch" || $serves($i)} continue
        set carried 0
        foreach j $links($i) { if {[dict exists $alive $j] && $kind($j) ne "patch"} { set carried 1 } }
        if {!$carried} { dict unset alive $i }
    }

    # parts of what is left, anchors included
    set seen {}
    set parts 0
    foreach start [dict keys $alive] {
        if {[dict exists $seen $start] || $kind($start) eq "anchor"} continue
        incr parts
        set queue [list $start]
        dict set seen $start 1
        while {[llength $queue]} {
            set queue [lassign $queue i]
            foreach j $links($i) {
                if {[dict exists $alive $j] && ![dict exists $seen $j]} {
                    dict set seen $j 1
                    lappend queue $j
                }
            }
        }
    }
    set kept {}
    set cut 0
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $alive $i]} { set kept [concat $kept [lindex $pieces $i]] } else { incr cut }
    }
    list $kept $cut $parts
}

# A net that lost a pin keeps its wire but for the pieces that touch the lost pin, and then, leaf by leaf, those
# that serve no pin left. A wire that this leaves in more than one part is routed afresh.
proc prune {net lost_pins} {
    global pruned
    set lost_boxes [concat {*}[lmap pin $lost_pins { term_boxes [terminal {*}$pin] }]]
    set kept_boxes [concat {*}[lmap term [concat [$net getITerms] [$net getBTerms]] { term_boxes $term }]]
    lassign [prune_steps [wire_steps [$net getWire] {}] $kept_boxes $lost_boxes {}] kept cut parts
    odb::dbWire_destroy [$net getWire]
    if {$parts != 1} {
        puts "route: [$net getName] left in $parts parts once its lost pins are cut off, so it is routed afresh"
        return
    }
    write_steps $net $kept
    dict set pruned [$net getName] $cut
}
set pruned {}
dict for {name pins} $lost {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbWire_destroy [$net getWire]
        continue
    }
    prune $net $pins
}
dict for {name count} $pruned { puts "route: $name keeps its wire but for $count pieces that served its lost pins" }

# HOLD
# Each shape of a held wire, patches and vias included, becomes a special box of the same net in the same place, so
# that the router keeps its spacing to it and cannot move it. Nets without wires are made special too, so that the
# router leaves them as they are.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold_wire {net} {
    global shape shapes boxes
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        incr boxes
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# every shape of a wire as a box {layer x0 y0 x1 y1}, with vias taken apart into their layers
proc wire_boxes {net} {
    global shape shapes
    set boxes {}
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set via_box [$via getBBox]
        set x [expr {[$shape xMin] - [$via_box xMin]}]
        set y [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# BRANCHES
# A net that gained pins and still has a wire is held like the others, and its new pins move to a branch net of the
# scratch session. Old wire on the routing layers becomes the pin of a port of the branch, so that the router joins
# the new pins to the old wire without touching it, whatever layers that wire uses. Only the piece of old wire
# nearest to the new pins serves, one layer's touching shapes: the router takes a port of several pieces for pieces
# to be wired together, and enters each, which closes loops. Vias are held as boxes on their layers, so that the
# port takes their enclosures on its layer and no held box of the net touches the port there.
proc piece_root {i} {
    upvar 1 root root
    while {$root($i) != $i} { set i $root($i) }
    return $i
}
proc contact_piece {boxes pins} {
    global tech bottom_level top_level
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        set root($i) $i
        set layer [$tech findLayer [lindex $boxes $i 0]]
        set usable($i) [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level && \
            [$layer getRoutingLevel] <= $top_level}]
    }

    # pieces of touching boxes on one routing layer
    for {set i 0} {$i < $count} {incr i} {
        if {!$usable($i)} continue
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {$usable($j) && [touches [lindex $boxes $i] [lindex $boxes $j]]} { set root([piece_root $i]) [piece_root $j] }
        }
    }

    # the piece nearest to the centre of the new pins
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[terminal {*}$pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    }
    set best ""
    set nearest 1e18
    for {set i 0} {$i < $count} {incr i} {
        if {!$usable($i)} continue
        lassign [lindex $boxes $i] layer_name x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best [piece_root $i]
        }
    }
    if {$best eq ""} { return {} }
    lmap i [lsort -integer [array names root]] { if {!$usable($i) || [piece_root $i] != $best} continue; set i }
}
set branches {}
proc branch {net pins} {
    global block branches tech old_metal
    set boxes [wire_boxes $net]
    set contact {}
    foreach index [contact_piece $boxes $pins] { dict set contact $index 1 }
    if {![dict size $contact]} { error "route: [$net getName] has no wire on $::bottom to $::top to branch from" }
    set name "eco_branch_[dict size $branches]"
    set branch [odb::dbNet_create $block $name]
    foreach pin $pins {
        set term [terminal {*}$pin]
        $term disconnect
        $term connect $branch
    }
    set bterm [odb::dbBTerm_create $branch $name]
    $bterm setIoType INOUT
    set pin_box [odb::dbBPin_create $bterm]
    set swire [odb::dbSWire_create $net ROUTED]
    set index 0
    foreach box $boxes {
        set layer [$tech findLayer [lindex $box 0]]
        if {[$layer getType] eq "ROUTING"} { dict lappend old_metal([$net getName]) [lindex $box 0] [lrange $box 1 end] }
        if {[dict exists $contact $index]} {
            odb::dbBox_create $pin_box $layer {*}[lrange $box 1 end]
        } else {
            odb::dbSBox_create $swire $layer {*}[lrange $box 1 end] NONE
        }
        incr index
    }
    $pin_box setPlacementStatus FIRM
    odb::dbWire_destroy [$net getWire]
    dict set branches [$net getName] $branch
}

# A pruned wire can leave a via without the metal area that the cut pieces gave it. A pruned net whose wire stays
# on the routing layers is handed to the router with that wire, which mends it and joins any new pin; one that
# reaches higher is held, and any new pin gets a branch.
proc within_layers {net} {
    global shape shapes top_level
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} { return 0 }
    }
    return 1
}

# A changed net named in ROUTE_AFRESH loses its old wire and is routed whole, where a branch from its old wire cannot
# be routed clean.
foreach name [expr {[info exists ::env(ROUTE_AFRESH)] ? $::env(ROUTE_AFRESH) : {}}] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $changed $name]} { error "route: $name in ROUTE_AFRESH is no changed net" }
    if {[$net getWire] eq "NULL"} { error "route: $name in ROUTE_AFRESH has no wire" }
    odb::dbWire_destroy [$net getWire]
    dict unset pruned $name
    puts "route: $name is routed afresh, as ROUTE_AFRESH asks"
}

# Every changed net's wire as it stands before routing: the old wire of a branched or pruned net, nothing for a net
# routed afresh.
set base {}
set routed {}
set mended {}
set start [clock seconds]
set held 0
set boxes 0
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial]} {
        if {$wire ne "NULL"} { error "route: special net $name has regular wiring" }
        continue
    }
    if {[dict exists $changed $name]} {
        dict set base $name [expr {$wire eq "NULL" ? {} : [wire_steps $wire old]}]
        if {$wire ne "NULL" && [dict exists $pruned $name] && [within_layers $net]} {
            dict set base $name {}
            dict set routed $name $net
            dict set mended $name 1
        } elseif {$wire ne "NULL" && [dict exists $gained $name]} {
            branch $net [dict get $gained $name]
            $net setSpecial
        } elseif {$wire eq "NULL"} {
            dict set routed $name $net
        } else {
            hold_wire $net
            $net setSpecial
        }
        continue
    }
    $net setSpecial
    if {$wire eq "NULL"} continue
    hold_wire $net
    incr held
}
dict for {name branch} $branches { dict set routed $name $branch }
puts "route: $held nets held as $boxes special shapes in [expr {[clock seconds] - $start}] s"
puts "route: [dict size $branches] branches to kept wires, [dict size $mended] pruned wires to mend,\
    [expr {[dict size $routed] - [dict size $branches] - [dict size $mended]}] nets to route afresh"

# ROUTE
# The router works on the bottom to top layers alone, so that every mask above keeps revision 2's shapes. A net with
# a pin above the top layer (a port on M5 or M7) is routed in a later pass that reaches the pin's layer, once the
# others are routed and held, so that only those nets touch the upper masks.
proc pin_level {net} {
    set level 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        foreach box [term_boxes $term] {
            set layer [$::tech findLayer [lindex $box 0]]
            if {[$layer getType] eq "ROUTING"} { set level [expr {max($level, [$layer getRoutingLevel])}] }
        }
    }
    return $level
}
set passes {}
dict for {name net} $routed {
    set level [expr {max($top_level, [pin_level $net])}]
    dict lappend passes $level $name
    if {$level > $top_level} { $net setSpecial }
}
set new_steps {}
foreach level [lsort -integer [dict keys $passes]] {
    set pass_top [[$tech findRoutingLayer $level] getName]
    set names [dict get $passes $level]
    foreach name $names { [dict get $routed $name] clearSpecial }
    set_routing_layers -signal $bottom-$pass_top -clock $bottom-$pass_top
    set start [clock seconds]
    global_route -allow_congestion -congestion_report_file $reports/congestion_$pass_top.rpt
    detailed_route -no_timing -bottom_routing_layer $bottom -top_routing_layer $pass_top -or_seed $::env(ROUTE_SEED) \
        -output_drc $reports/route_drc_$pass_top.rpt -verbose 1
    set left [finish_route -verbose]
    puts "route: $left markers left in the scratch session after the $pass_top pass"
    puts "route: [llength $names] nets routed on $bottom to $pass_top in [expr {[clock seconds] - $start}] s"

    # The pass's wires are read, then held against the passes that follow.
    foreach name $names {
        set net [dict get $routed $name]
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "route: $name has no wire" }
            dict set new_steps $name {}
            continue
        }
        dict set new_steps $name [lmap step [wire_steps [$net getWire] new] {
            if {[lindex $step 1 0] eq "bterm" && [dict exists $branches $name]} continue
            set step
        }]
        hold_wire $net
        $net setSpecial
    }
}

# BRANCH TRIM
# The router may run a branch along the port's shapes, that is over the old wire. A piece of a branch that lies
# wholly on old metal of its layer is dropped, since the old wire already gives that connection there.
proc on_old_metal {boxes rect} {
    set layer_name [lindex $rect 0]
    if {![dict exists $boxes $layer_name]} { return 0 }
    set left [list [lrange $rect 1 end]]
    foreach box [dict get $boxes $layer_name] {
        lassign $box bx0 by0 bx1 by1
        set next {}
        foreach part $left {
            lassign $part x0 y0 x1 y1
            if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
                lappend next $part
                continue
            }
            if {$x0 < $bx0} { lappend next [list $x0 $y0 $bx0 $y1] }
            if {$x1 > $bx1} { lappend next [list $bx1 $y0 $x1 $y1] }
            set middle_x0 [expr {max($x0, $bx0)}]
            set middle_x1 [expr {min($x1, $bx1)}]
            if {$y0 < $by0} { lappend next [list $middle_x0 $y0 $middle_x1 $by0] }
            if {$y1 > $by1} { lappend next [list $middle_x0 $by1 $middle_x1 $y1] }
        }
        set left $next
        if {![llength $left]} { return 1 }
    }
    return 0
}
proc trim_branch {steps boxes} {
    set referenced {}
    foreach step $steps {
        if {[lindex $step 1 0] in {junction short vwire}} { dict set referenced [lindex $step 1 1] 1 }
    }
    set kept {}
    set dropped 0
    foreach piece [pieces $steps] {
        set shapes [piece_boxes $piece]
        set needed [llength [lmap step $piece { if {![dict exists $referenced [lindex $step 0]]} continue; set step }]]
        set segment [expr {[llength $piece] == 3 && [lindex $piece 2 1 0] in {point rect}}]
        if {$segment && !$needed && [on_old_metal $boxes [lindex $shapes 0]]} {
            incr dropped
            continue
        }
        set kept [concat $kept $piece]
    }
    list $kept $dropped
}

# BRANCH JOINTS
# The extractor and the wiring check join pieces of a wire at shared points, so a branch that ends on old metal away
# from the old wire's own points would stand apart from it in the parasitics. An old segment whose centre line holds
# a free end of the branch is split there into two segments of the same metal. Any other free end on old metal gets
# a straight piece, wholly on old metal, to the nearest point of the old wire on its layer.
proc step_points {steps} {
    global tech block
    set points {}
    foreach piece [pieces $steps] {
        lassign [lindex $piece 0 1] kind layer_name
        if {$kind ne "path"} continue
        set last {}
        foreach step [lrange $piece 1 end] {
            set body [lindex $step 1]
            switch -- [lindex $body 0] {
                point {
                    set last [lrange $body 1 2]
                    lappend points [concat $layer_name $last]
                }
                tech_via - via {
                    if {![llength $last]} continue
                    set via [expr {[lindex $body 0] eq "tech_via" ? [$tech findVia [lindex $body 1]] : [$block findVia [lindex $body 1]]}]
                    set other [expr {[[$via getBottomLayer] getName] eq $layer_name ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
                    set layer_name $other
                    lappend points [concat $layer_name $last]
                }
            }
        }
    }
    return $points
}
proc join_branch {new base old_boxes} {
    global tech
    set referenced {}
    foreach step $base {
        if {[lindex $step 1 0] in {junction short vwire}} { dict set referenced [lindex $step 1 1] 1 }
    }
    set uses {}
    foreach point [step_points $new] { dict incr uses $point }
    set old_pieces [pieces $base]
    set joints {}
    set splits 0
    set loose 0
    dict for {point count} $uses {
        set old_points {}
        foreach old_point [step_points [concat {*}$old_pieces]] { dict set old_points $old_point 1 }
        if {$count != 1 || [dict exists $old_points $point]} continue
        lassign $point layer_name x y
        if {![on_old_metal $old_boxes [list $layer_name [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]]} continue

        # an old segment through the point
        set split -1
        set index 0
        foreach piece $old_pieces {
            if {[llength $piece] == 3 && [lindex $piece 0 1] eq [list path $layer_name ROUTED] &&
                    [lindex $piece 1 1 0] eq "point" && [lindex $piece 2 1 0] eq "point" &&
                    ![dict exists $referenced [lindex $piece 1 0]] && ![dict exists $referenced [lindex $piece 2 0]]} {
                lassign [lrange [lindex $piece 1 1] 1 2] x0 y0
                lassign [lrange [lindex $piece 2 1] 1 2] x1 y1
                if {($y0 == $y && $y1 == $y && $x > min($x0, $x1) && $x < max($x0, $x1)) ||
                        ($x0 == $x && $x1 == $x && $y > min($y0, $y1) && $y < max($y0, $y1))} {
                    set split $index
                    break
                }
            }
            incr index
        }
        if {$split >= 0} {
            lassign $piece path first second
            set id "split${splits}_"
            set old_pieces [lreplace $old_pieces $split $split [list $path $first [list ${id}0 [list point $x $y]]] \
                [list [list ${id}1 [lindex $path 1]] [list ${id}2 [list point $x $y]] $second]]
            incr splits
            continue
        }

        # else a straight piece to the nearest old point
        set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
        set best ""
        set nearest 1e18
        foreach candidate [dict keys $old_points] {
            lassign $candidate candidate_layer cx cy
            if {$candidate_layer ne $layer_name || ($cx != $x && $cy != $y)} continue
            set rect [list $layer_name [expr {min($x, $cx) - $half}] [expr {min($y, $cy) - $half}] \
                [expr {max($x, $cx) + $half}] [expr {max($y, $cy) + $half}]]
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $nearest && [on_old_metal $old_boxes $rect]} {
                set nearest $distance
                set best [list $cx $cy]
            }
        }
        if {$best eq ""} {
            incr loose
            continue
        }
        set id "joint[expr {[llength $joints] / 3}]_"
        lappend joints [list ${id}0 [list path $layer_name ROUTED]] [list ${id}1 [list point $x $y]] \
            [list ${id}2 [concat point $best]]
    }
    list [concat {*}$old_pieces] [concat $new $joints] $splits [expr {[llength $joints] / 3}] $loose
}

# wire drawn by a list of steps, along the centre lines of its segments
proc steps_length {steps} {
    set length 0
    set last {}
    set points {}
    foreach step $steps {
        lassign $step id body
        switch -- [lindex $body 0] {
            path { set last {} }
            junction - short - vwire {
                set last [expr {[dict exists $points [lindex $body 1]] ? [dict get $points [lindex $body 1]] : {}}]
            }
            point {
                lassign [lrange $body 1 2] x y
                if {[llength $last]} { incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
                set last [list $x $y]
                dict set points $id $last
            }
        }
    }
    return $length
}

# WIRE STEPS
# The old wire's steps, then the new ones, under ids of their own.
set steps_file [open $reports/wires.tcl w]
set lengths {}
foreach name [lsort [dict keys $changed]] {
    set new [expr {[dict exists $new_steps $name] ? [dict get $new_steps $name] : {}}]
    if {[dict exists $routed $name] && [llength $new]} {
        set net [dict get $routed $name]
        set terms [concat {*}[lmap term [concat [$net getITerms] [$net getBTerms]] { term_boxes $term }]]
        set anchors {}
        if {[dict exists $branches $name]} {
            lassign [trim_branch $new $old_metal($name)] new dropped
            if {$dropped} { puts "route: $dropped pieces of the branch of $name dropped on old metal" }
            dict for {layer_name layer_boxes} $old_metal($name) {
                foreach box $layer_boxes { lappend anchors [concat $layer_name $box] }
            }
        }
        # Rings that the router opened leave wire with a free end, which goes. The pins count as joints: the router
        # may reach a pin's metal at two points, from two pieces that meet nowhere else.
        lassign [prune_steps $new $terms {} [concat $anchors $terms]] new cut parts
        if {$cut} { puts "route: $cut pieces of the new wire of $name led nowhere" }
        if {$parts != 1} { error "route: the new wire of $name is in $parts parts" }
        if {[dict exists $branches $name]} {
            lassign [join_branch $new [dict get $base $name] $old_metal($name)] old new splits joints loose
            dict set base $name $old
            if {$loose} { puts "route: $loose ends of the branch of $name on old metal have no straight way to an old point" }
        }
    }
    puts $steps_file [list set wires($name) [concat [dict get $base $name] $new]]
    dict set lengths $name [steps_length $new]
}
close $steps_file

# LENGTHS
# New wire of each changed net: all of its wire if routed afresh, the branch alone if it kept its old wire.
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/lengths.rpt w]
foreach {name length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
    puts $summary [format "%10.3f um  %s" [expr {$length / double($dbu)}] $name]
}
close $summary
puts "route: longest new wire [string trim [lindex [split [exec cat $reports/lengths.rpt] \n] 0]]"
