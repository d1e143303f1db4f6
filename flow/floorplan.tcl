set_thread_count $::env(NUM_CORES)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at the area of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
        && ![regexp {(^|[./])first_stage([$\[.]|$)} [$inst getName]]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The memories stand upright, so the core is at least as tall as the tallest of them, with its halo and a band of rows
# above it. The M9 straps over a memory reach the rails only in that band. The width then follows from the area, which
# leaves the aspect ratio under the target.
set tallest 0.0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { set tallest [expr {max($tallest, double([[$inst getMaster] getHeight]) / $dbu)}] }
}
set tallest [expr {$tallest + $::env(MACRO_HALO) + $::env(CORE_BAND_OVER_MACROS)}]
set core_height [expr {$row_height * ceil(max(sqrt($core_area * $::env(CORE_ASPECT_RATIO)), $tallest) / $row_height)}]
set margin $::env(CORE_MARGIN)
# The die's width is a whole number of pin steps, so that the pins of a copy placed east of another lie on the same
# tracks as its own.
set sites [expr {round($core_area / $core_height / $site_width)}]
while {abs(fmod(($sites * $site_width + 2 * $margin) / $::env(DIE_WIDTH_STEP) + 0.5, 1.0) - 0.5) > 1e-6} { incr sites }
set core_width [expr {$site_width * $sites}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# MACROS
# Every memory stands upright, because its M4 pins are reached only along M4 tracks. The intrinsic memories take the
# full height at the west and east ends and the check banks sit in rows at the middle of the long edges. Each group is
# listed from west to east as names and orientations (R0 has the pins on the west edge, MY on the east edge). Two
# macros whose pins face the same way keep a channel with rows between them.
proc macro_instance {block name} {
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} { return $inst }
    }
    error "no macro instance $name/u_macro"
}

proc pins_face {orient} { expr {$orient in {R0 MX} ? "west" : "east"} }

# Backs keep one halo apart, so that the obstructions of two memories never come closer than the spacing rules allow.
proc macro_gap {left right channel} {
    if {[pins_face $left] eq "east" || [pins_face $right] eq "west"} { return $channel }
    return $::env(MACRO_HALO)
}

proc group_width {block group channel} {
    set width 0.0
    set previous ""
    foreach {name orient} $group {
        set master [[macro_instance $block $name] getMaster]
        set width [expr {$width + double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
        if {$previous ne ""} { set width [expr {$width + [macro_gap $previous $orient $channel]}] }
        set previous $orient
    }
    return $width
}

proc place_group {block group x align channel} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set previous ""
    foreach {name orient} $group {
        set inst [macro_instance $block $name]
        set master [$inst getMaster]
        if {$previous ne ""} { set x [expr {$x + [macro_gap $previous $orient $channel]}] }
        set y [expr {$align eq "top" ? double([$core yMax] - [$master getHeight]) / $dbu : double([$core yMin]) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + double([$master getWidth]) / $dbu}]
        set previous $orient
    }
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_PIN_CHANNEL)
set edge $::env(MACRO_EDGE_CHANNEL)

place_group $block $::env(MACROS_WEST) [expr {$core_left + $edge}] bottom $channel
set east_width [group_width $block $::env(MACROS_EAST) $channel]
place_group $block $::env(MACROS_EAST) [expr {$core_right - $edge - $east_width}] bottom $channel
set middle [expr {($core_left + $core_right) / 2}]
set north_width [group_width $block $::env(MACROS_NORTH) $channel]
place_group $block $::env(MACROS_NORTH) [expr {$middle - $north_width / 2}] top $channel
set south_width [group_width $block $::env(MACROS_SOUTH) $channel]
place_group $block $::env(MACROS_SOUTH) [expr {$middle - $south_width / 2}] bottom $channel

# PIN EDGES BETWEEN M9 STRAPS
# The M9 straps of both nets stand every half M9 pitch from the core's west edge. A stack from a macro rail up to a
# strap has a 0.64 um pad on M4, which breaks the M4 spacing to the pin wires when it comes within 40 nm of the pins.
# Each macro therefore moves along its row until its pin edge lies midway between two straps, and every rail keeps
# its stacks.
set strap_step [expr {$::env(PDN_M9_PITCH) / 2.0}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set edge_x [expr {[pins_face [$inst getOrient]] eq "west" ? [$box xMin] : [$box xMax]}]
    set edge [expr {double($edge_x) / $dbu - $core_left}]
    set target [expr {(round($edge / $strap_step - 0.5) + 0.5) * $strap_step}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(($target - $edge) * $dbu)}] $y
    $inst setPlacementStatus FIRM
}

# MACRO PINS ON TRACKS
# The memories' M4 pins lie at the M4 pitch along the edge. Every macro is moved by a few nanometres, toward the
# core's inside, until each pin sits on an M4 track and its centre under an M5 track.
proc track_shift {block layer_name coordinate axis direction} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set rest [expr {($coordinate - $first) % $step}]
    if {!$rest} { return 0 }
    return [expr {$direction > 0 ? $step - $rest : -$rest}]
}

set tech [[ord::get_db] getTech]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set pin_box ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        break
    }
    if {$pin_box eq ""} { error "macro [$inst getName] has no signal pin" }
    set above [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set inward_x [expr {[$box xMin] + [$box xMax] < [$core_box xMin] + [$core_box xMax] ? 1 : -1}]
    set inward_y [expr {[$box yMin] + [$box yMax] < [$core_box yMin] + [$core_box yMax] ? 1 : -1}]
    if {[$pin_layer getDirection] eq "HORIZONTAL"} {
        set dx [track_shift $block [$above getName] $centre_x x $inward_x]
        set dy [track_shift $block [$pin_layer getName] $centre_y y $inward_y]
    } else {
        set dx [track_shift $block [$pin_layer getName] $centre_x x $inward_x]
        set dy [track_shift $block [$above getName] $centre_y y $inward_y]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The rows are cut around every macro, so that no cell sits under a macro or in its halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins go on alternate layers, each on a track of its own layer, in the order given. A group is centred on a point
# along its edge.
proc on_track {block layer_name coordinate axis} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set dbu [$block getDbUnitsPerMicron]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set index [expr {round(($coordinate * $dbu - $first) / double($step))}]
    return [expr {double($first + $index * $step) / $dbu}]
}

proc place_pin_group {block ports edge layers centre pitch} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set start [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set offset [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list [expr {double([$die xMin]) / $dbu}] [on_track $block $layer $offset y]] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] [on_track $block $layer $offset y]] }
            south { set location [list [on_track $block $layer $offset x] [expr {double([$die yMin]) / $dbu}]] }
            north { set location [list [on_track $block $layer $offset x] [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_bits {block pattern} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $pattern || [string match $pattern $name]} { lappend bits $name }
    }
    lsort -dictionary $bits
}

proc ports_of {block patterns} {
    set ports {}
    foreach pattern $patterns {
        set bits [bus_bits $block $pattern]
        if {![llength $bits]} { error "no port matches $pattern" }
        lappend ports {*}$bits
    }
    return $ports
}

set pitch $::env(PIN_PITCH)
set mid_x [expr {$die_width / 2}]
set mid_y [expr {$die_height / 2}]

# west and east at identical offsets, order and layers
place_pin_group $block [ports_of $block $::env(PINS_WEST)] west $::env(PIN_LAYERS_WEST_EAST) $mid_y $pitch
place_pin_group $block [ports_of $block $::env(PINS_EAST)] east $::env(PIN_LAYERS_WEST_EAST) $mid_y $pitch

# decoded output at mid-width of the north edge
place_pin_group $block [ports_of $block $::env(PINS_NORTH)] north $::env(PIN_LAYERS_NORTH) $mid_x $pitch

# clocks at the centre of the south edge, the core's controls to their west and the fabric's to their east
set clock_ports [ports_of $block $::env(PINS_SOUTH_CLOCKS)]
set core_ports [ports_of $block $::env(PINS_SOUTH_CORE)]
set fabric_ports [ports_of $block $::env(PINS_SOUTH_FABRIC)]
set clock_gap $::env(PIN_CLOCK_GAP)
place_pin_group $block $clock_ports south $::env(PIN_LAYERS_CLOCK) $mid_x $clock_gap
set core_centre [expr {$mid_x - $clock_gap * [llength $clock_ports] / 2.0 - $pitch * [llength $core_ports] / 2.0}]
set fabric_centre [expr {$mid_x + $clock_gap * [llength $clock_ports] / 2.0 + $pitch * [llength $fabric_ports] / 2.0}]
place_pin_group $block [lreverse $core_ports] south $::env(PIN_LAYERS_SOUTH) $core_centre $pitch
place_pin_group $block $fabric_ports south $::env(PIN_LAYERS_SOUTH) $fabric_centre $pitch

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan.tcl
scan_swap_flops $block

# SAVE
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
