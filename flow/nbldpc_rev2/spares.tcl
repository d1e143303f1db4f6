# The free place nearest to a point for a cell of the given width, as {segment gap x}; x is on the row's sites.
proc spare_site {segments gaps width point_x point_y} {
    set order {}
    set index 0
    foreach segment $segments {
        lassign $segment x0 x1 y0 y1
        lappend order [list [expr {abs(($y0 + $y1) / 2.0 - $point_y)}] $index]
        incr index
    }
    set best {}
    set best_distance Inf
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry dy index
        if {$dy >= $best_distance} break
        lassign [lindex $segments $index] x0 x1 y0 y1 site
        set gap_index -1
        foreach gap [dict get $gaps $index] {
            incr gap_index
            lassign $gap left right
            if {$right - $left < $width} continue
            set x [expr {$x0 + round(($point_x - $width / 2.0 - $x0) / double($site)) * $site}]
            set x [expr {min(max($x, $left), $right - $width)}]
            set distance [expr {hypot($x + $width / 2.0 - $point_x, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $gap_index $x]
            }
        }
    }
    return $best
}

# The steps run in a procedure, because the script is sourced into the ECO's session and must leave its
# variables as they are.
proc place_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]

    # GROUP MASTERS
    # The 7.5-track library has no two-input multiplexer, so the group's AO22 stands in for one, with the select
    # and its complement taken from one of the group's inverters.
    set group_masters {}
    foreach name $::env(SPARE_MASTERS) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no master $name" }
        lappend group_masters $master
    }
    set tie_master [$db findMaster $::env(SPARE_TIE_MASTER)]
    if {$tie_master eq "NULL"} { error "spares: no master $::env(SPARE_TIE_MASTER)" }
    set outputs [llength [lsearch -all -exact [lmap mterm [$tie_master getMTerms] { $mterm getIoType }] OUTPUT]]
    if {$outputs != 1} { error "spares: $::env(SPARE_TIE_MASTER) has $outputs outputs, not one" }
    # Wide cells take their sites first, so that the small ones fill in around them.
    set group_masters [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $group_masters]
    lappend group_masters $tie_master

    # SUPPLIES
    set supply {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[dict exists $supply $type]} { error "spares: more than one $type net" }
        dict set supply $type $net
    }
    if {[dict size $supply] != 2} { error "spares: the block needs one power and one ground net" }

    # LOGIC AREA
    # The rows are already cut around every macro and its halo. Every placement blockage (the port columns) is taken
    # out of them as well, with its edges widened to whole sites.
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach blockage [$block getBlockages] {
            set bottom [[$blockage getBBox] yMin]
            set top [[$blockage getBBox] yMax]
            if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
            set left [expr {$origin + ([[$blockage getBBox] xMin] - $origin) / $site * $site}]
            set right [expr {$origin + ([[$blockage getBBox] xMax] - $origin + $site - 1) / $site * $site}]
            set cut {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$x1 <= $left || $x0 >= $right} { lappend cut $piece; continue }
                if {$x0 < $left} { lappend cut [list $x0 $left] }
                if {$x1 > $right} { lappend cut [list $right $x1] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lassign $piece x0 x1
            lappend segments [list $x0 $x1 [$box yMin] [$box yMax] $site [$row getOrient]]
        }
    }
    if {![llength $segments]} { error "spares: no rows outside the macros and blockages" }

    # FREE SITES
    # Every cell left after the fillers are removed holds its sites. Each segment keeps its free gaps as {x0 x1}.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    set gaps {}
    set index 0
    foreach segment $segments {
        lassign $segment x0 x1 y0
        set free {}
        set edge $x0
        if {[dict exists $taken $y0]} {
            foreach interval [lsort -integer -index 0 [dict get $taken $y0]] {
                lassign $interval left right
                if {$right <= $edge || $left >= $x1} continue
                if {$left > $edge} { lappend free [list $edge $left] }
                set edge [expr {max($edge, $right)}]
            }
        }
        if {$edge < $x1} { lappend free [list $edge $x1] }
        dict set gaps $index $free
        incr index
    }

    # GROUP POINTS
    # The grid is laid over the core. A point off the logic area moves to the nearest place in it, and a moved point
    # that lands within half a pitch of a group already kept is dropped, so that two points pushed off one macro do
    # not make a pair.
    set columns $::env(SPARE_COLUMNS)
    set grid_rows $::env(SPARE_ROWS)
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $grid_rows}]
    set too_close [expr {min($pitch_x, $pitch_y) / 2.0}]
    set points {}
    set moved 0
    set dropped 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
            set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set grid_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
            set best_distance Inf
            foreach segment $segments {
                lassign $segment x0 x1 y0 y1
                set x [expr {min(max($grid_x, $x0), $x1)}]
                set y [expr {min(max($grid_y, $y0), $y1)}]
                set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set point [list $x [expr {($y0 + $y1) / 2.0}]]
                }
            }
            if {$best_distance > 0} {
                incr moved
                set near 0
                foreach kept $points {
                    lassign $kept - - kept_x kept_y
                    if {hypot($kept_x - [lindex $point 0], $kept_y - [lindex $point 1]) < $too_close} { set near 1 }
                }
                if {$near} { incr dropped; continue }
            }
            lappend points [list $column $grid_row {*}$point]
        }
    }

    # GROUPS
    # Every input, the flop's clock and scan pins included, is tied low through the group's own tie cell, and every
    # output stays open. Cells and tie nets are kept from repair and resizing once they are wired, because the database
    # refuses a connection to a cell that is already marked.
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach point $points {
        lassign $point column grid_row point_x point_y
        set prefix spare_${column}_${grid_row}
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        $tie_net setSigType SIGNAL
        set used {}
        foreach master $group_masters {
            set cell [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
            set count [expr {[dict exists $used $cell] ? [dict get $used $cell] : 0}]
            dict set used $cell [expr {$count + 1}]
            set place [spare_site $segments $gaps [$master getWidth] $point_x $point_y]
            if {![llength $place]} { error "spares: no free site for ${prefix}_${cell}_$count" }
            lassign $place segment_index gap_index x
            lassign [lindex $segments $segment_index] x0 x1 y0 y1 site orient
            set segment_gaps [dict get $gaps $segment_index]
            lassign [lindex $segment_gaps $gap_index] left right
            set split {}
            if {$x > $left} { lappend split [list $left $x] }
            if {$x + [$master getWidth] < $right} { lappend split [list [expr {$x + [$master getWidth]}] $right] }
            dict set gaps $segment_index [lreplace $segment_gaps $gap_index $gap_index {*}$split]

            set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$count]
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set type [$mterm getSigType]
                if {$type in {POWER GROUND}} {
                    $iterm connect [dict get $supply $type]
                } elseif {[$mterm getIoType] eq "INPUT" || $master eq $tie_master} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        $tie_net setDoNotTouch 1
    }
    puts [format "spares: %d grid points moved off macros and blockages, %d of them dropped" $moved $dropped]
    puts [format "spares: %d cells in %d groups, area %.2f um2" $cells [llength $points] $area]
}
place_spares
