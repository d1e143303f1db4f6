read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc first_pin_centre {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "[$inst getName] has no connected signal pin"
}

proc track_residue {layer_name coordinate axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    return [expr {($coordinate - $first) % $step}]
}

proc turn_macro {inst orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setPlacementStatus FIRM
}

proc move_macro {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Only the macros are placed in the floorplan, so the router scans them alone.
proc pins_without_access {options} {
    set status [catch { tee -variable access_log "pin_access $options" } message]
    if {!$status} { return 0 }
    if {![regexp {(\d+) pins have none} $access_log -> count]} { error "pin access failed without a count: $message" }
    return $count
}

# Each macro starts with its first pin centred on an M4 and an M5 track. It then moves along its pin edge by the
# offset, and across the edge by a second offset that the result is taken over.
proc align_pin {inst x y} {
    move_macro $inst $x $y
    lassign [first_pin_centre $inst] centre_x centre_y
    set dx [expr {(48 - [track_residue M5 $centre_x x]) % 48}]
    set dy [expr {(48 - [track_residue M4 $centre_y y]) % 48}]
    move_macro $inst [expr {$x + $dx}] [expr {$y + $dy}]
}

set report [open $::env(RESULTS_DIR)/sweep.rpt w]
set option_sets [list {} {-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5}]

# EVERY OFFSET
foreach name {u_intrinsic0.u_macro u_check_bank0.u_macro} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] home_x home_y
    set home_orient [$inst getOrient]
    foreach orient {R0 MY R90 R270 MXR90 MYR90} {
        turn_macro $inst $orient
        set turned [expr {$orient ni {R0 MY}}]
        # a free place in the released floorplan, clear of the other macros
        align_pin $inst [expr {70 * $dbu}] [expr {($turned ? 40 : 2) * $dbu}]
        lassign [$inst getLocation] x0 y0
        set track [expr {$turned ? "an M5" : "an M4"}]
        foreach options $option_sets {
            set passing {}
            set worst 0
            set best 1000000
            for {set along 0} {$along < 48} {incr along 2} {
                for {set across 0} {$across < 48} {incr across 6} {
                    set dx [expr {$turned ? $along : $across}]
                    set dy [expr {$turned ? $across : $along}]
                    move_macro $inst [expr {$x0 + $dx}] [expr {$y0 + $dy}]
                    set count [pins_without_access $options]
                    set worst [expr {max($worst, $count)}]
                    set best [expr {min($best, $count)}]
                    if {!$count} { lappend passing $along }
                }
            }
            set passing [lsort -integer -unique $passing]
            puts $report [format "%-22s %-18s %-6s options {%s}: pins without access %d to %d, all reached at %s nm along the edge from %s track" \
                $name [[$inst getMaster] getName] $orient $options $best $worst \
                [expr {[llength $passing] ? [join $passing ,] : "no offset"}] $track]
            flush $report
        }
    }
    turn_macro $inst $home_orient
    move_macro $inst $home_x $home_y
}

# M4 IN THE DESIGN OVER A BANK'S PIN STRIP
# The bank keeps its pin edge free of M4 for 0.1 um and the intrinsic memory does not. M4 drawn in the design over
# that strip of a turned bank would show whether the access step sees metal outside the macro's own view.
set inst [$block findInst u_check_bank0.u_macro]
lassign [$inst getLocation] home_x home_y
set home_orient [$inst getOrient]
turn_macro $inst R90
align_pin $inst [expr {70 * $dbu}] [expr {40 * $dbu}]
puts $report "u_check_bank0.u_macro R90 aligned: pins without access [pins_without_access {}]"
set box [$inst getBBox]
set strip [odb::dbObstruction_create $block [$tech findLayer M4] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + 100}]]
puts $report "u_check_bank0.u_macro R90 aligned, M4 drawn over its 0.1 um pin strip: pins without access [pins_without_access {}]"
odb::dbObstruction_destroy $strip

# the same strip with the pins left clear, so that only metal beside a pin is added
set edges {}
foreach iterm [$inst getITerms] {
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} { lappend edges [list [$pin xMin] [$pin xMax]] }
}
set gaps {}
set from [$box xMin]
foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge left right
    if {$left > $from} { lappend gaps [odb::dbObstruction_create $block [$tech findLayer M4] $from [$box yMin] $left [expr {[$box yMin] + 100}]] }
    set from [expr {max($from, $right)}]
}
puts $report "u_check_bank0.u_macro R90 aligned, M4 between its [llength $edges] edge pins in the strip: pins without access [pins_without_access {}]"
foreach gap $gaps { odb::dbObstruction_destroy $gap }
puts $report "u_check_bank0.u_macro R90 aligned, strip removed again: pins without access [pins_without_access {}]"
turn_macro $inst $home_orient
move_macro $inst $home_x $home_y

# TRACKS MOVED TO THE PINS
# The turned memory stays where it is and the M4 and M5 tracks are laid anew through its first pin. The other macros
# would lose their own access on the moved tracks, so they are taken out of this copy, which is never saved.
foreach other [$block getInsts] {
    if {[$other isBlock] && [$other getName] ne "u_intrinsic0.u_macro"} { odb::dbInst_destroy $other }
}
set inst [$block findInst u_intrinsic0.u_macro]
turn_macro $inst R90
move_macro $inst [expr {70 * $dbu}] [expr {40 * $dbu}]
lassign [first_pin_centre $inst] centre_x centre_y
foreach layer {M4 M5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set pitch_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set pitch_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer -x_offset [expr {double($centre_x % $pitch_x) / $dbu}] -x_pitch [expr {double($pitch_x) / $dbu}] \
        -y_offset [expr {double($centre_y % $pitch_y) / $dbu}] -y_pitch [expr {double($pitch_y) / $dbu}]
}
puts $report "u_intrinsic0.u_macro R90, M4 and M5 tracks through its pins (residue M5 x [track_residue M5 $centre_x x], M4 y [track_residue M4 $centre_y y]): pins without access [pins_without_access {}]"

close $report
