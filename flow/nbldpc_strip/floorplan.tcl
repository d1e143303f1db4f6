# STRIP FLOORPLAN
# The block's floorplan script, with the strip's macro arrangement in place of the block's groups. The block's script
# sizes the core from the netlist at the target utilization and aspect ratio, and then aligns every macro's pin edge
# between two M9 straps and its pins on tracks, cuts the rows around the macros, places the pins and swaps in the
# scan flops. Its macro groups are left empty for the strip, and the strip's macros are placed as soon as the core
# exists, so that all of those steps apply to them.
#
# The strip's arrangement comes in the block's variables, which the stage's stamp holds, in a form of its own:
# MACROS_WEST runs from the west port column eastward and MACROS_EAST from the east port column westward.
# Each entry is an instance path, an orientation (R0 has the pins on the west edge, MY on the east edge) and the
# long edge it stands on. Consecutive macros of a sequence never share an x: the next one starts a pin channel
# further on where a pin edge lies between them, and one halo further on where two backs meet. A macro of the
# half-width intrinsic memory is 42 um tall, so one on each long edge at the same x would not fit the core.
# MACROS_NORTH and MACROS_SOUTH are groups centred at mid-width on their edge, listed from west to east as
# instance paths and orientations, whose neighbours keep the same gaps; a leading "shift" and a distance in um moves
# the group's centre east (positive) or west. The block's script then sees empty groups.

proc strip_macro {block path} {
    set inst [$block findInst $path]
    if {$inst eq "NULL" || ![$inst isBlock]} { error "no macro instance $path" }
    return $inst
}

proc strip_faces {orient} { expr {$orient in {R0 MX} ? "west" : "east"} }

# Two backs must not meet across the long edges. The grid moves an M8 strap over a macro onto a rail of its own net,
# across the macro and both halos, and a north and a south macro side by side would want one strap at two heights.
# A gap wider than both halos would leave short rails between them that reach no strap.
proc strip_gap {previous previous_side orient side forward} {
    if {$previous eq ""} { return 0.0 }
    set ahead [expr {$forward ? "east" : "west"}]
    set behind [expr {$forward ? "west" : "east"}]
    if {[strip_faces $previous] eq $ahead || [strip_faces $orient] eq $behind} { return $::env(MACRO_PIN_CHANNEL) }
    if {$previous_side ne $side} { error "two macro backs meet across the long edges" }
    return $::env(MACRO_HALO)
}

proc strip_place {inst x edge orient} {
    set block [$inst getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    switch $edge {
        north { set y [expr {double([$core yMax]) / $dbu - $height}] }
        south { set y [expr {double([$core yMin]) / $dbu}] }
        default { error "macro [$inst getName]: edge $edge is neither north nor south" }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# a sequence from one short edge inward; forward is 1 from the west, 0 from the east
proc strip_sequence {block entries forward} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set edge $::env(MACRO_EDGE_CHANNEL)
    set x [expr {$forward ? double([$core xMin]) / $dbu + $edge : double([$core xMax]) / $dbu - $edge}]
    set previous ""
    set previous_side ""
    foreach {path orient side} $entries {
        set inst [strip_macro $block $path]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set step [strip_gap $previous $previous_side $orient $side $forward]
        if {$forward} {
            set x [expr {$x + $step}]
            strip_place $inst $x $side $orient
            set x [expr {$x + $width}]
        } else {
            set x [expr {$x - $step - $width}]
            strip_place $inst $x $side $orient
        }
        set previous $orient
        set previous_side $side
    }
}

proc strip_middle {block entries side} {
    if {![llength $entries]} return
    set shift 0.0
    if {[lindex $entries 0] eq "shift"} {
        set shift [lindex $entries 1]
        set entries [lrange $entries 2 end]
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width 0.0
    set previous ""
    foreach {path orient} $entries {
        set width [expr {$width + double([[[strip_macro $block $path] getMaster] getWidth]) / $dbu + [strip_gap $previous $side $orient $side 1]}]
        set previous $orient
    }
    set x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu + $shift - $width / 2}]
    set previous ""
    foreach {path orient} $entries {
        set inst [strip_macro $block $path]
        set x [expr {$x + [strip_gap $previous $side $orient $side 1]}]
        strip_place $inst $x $side $orient
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
        set previous $orient
    }
}

foreach group {WEST EAST NORTH SOUTH} {
    set strip_macros($group) $::env(MACROS_$group)
    set ::env(MACROS_$group) ""
}
if {[llength $strip_macros(WEST)] % 3 || [llength $strip_macros(EAST)] % 3} { error "MACROS_WEST and MACROS_EAST take triples" }

proc strip_place_macros {} {
    global strip_macros
    set block [ord::get_db_block]
    strip_sequence $block $strip_macros(WEST) 1
    strip_sequence $block $strip_macros(EAST) 0
    strip_middle $block $strip_macros(NORTH) north
    strip_middle $block $strip_macros(SOUTH) south
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [$inst getPlacementStatus] ne "FIRM"} { error "macro [$inst getName] has no place in the strip" }
    }
    puts "strip: [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst isBlock }] 1]] macros placed"
}

rename initialize_floorplan block_initialize_floorplan
proc initialize_floorplan {args} {
    block_initialize_floorplan {*}$args
    strip_place_macros
}

source $::env(FLOW_DIR)/floorplan.tcl
