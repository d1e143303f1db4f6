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
set core_width [expr {$site_width * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# MACRO ROWS
# Both rows run along the long edges, with the memories at the ends and the banks in the middle. Every macro is turned
# so that its pin edge faces the channel.
proc macro_instance {block name} {
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} { return $inst }
    }
    error "no macro instance $name/u_macro"
}

proc macro_size {inst orient} {
    set master [$inst getMaster]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$orient in {R90 R270 MXR90 MYR90}} { return [list $height $width] }
    return [list $width $height]
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set halo $::env(MACRO_HALO)

foreach row {NORTH SOUTH} {
    set names $::env(MACRO_ROW_$row)
    set orient $::env(MACRO_ORIENT_$row)
    set insts [lmap name $names { macro_instance $block $name }]

    # first and last macro flush with the core's corners, the others side by side in the middle
    set spacing $::env(MACRO_SPACING)
    set middle_width [expr {-$spacing}]
    foreach inst [lrange $insts 1 end-1] {
        set middle_width [expr {$middle_width + [lindex [macro_size $inst $orient] 0] + $spacing}]
    }
    set first_width [lindex [macro_size [lindex $insts 0] $orient] 0]
    set last_width [lindex [macro_size [lindex $insts end] $orient] 0]
    set gap [expr {($core_width - $first_width - $middle_width - $last_width) / 2}]
    if {$gap < 2 * $halo + $::env(MACRO_MIN_GAP)} {
        error "macro row $row needs [expr {$first_width + $middle_width + $last_width}] um of the core's $core_width um"
    }

    set x [expr {$site_width * ceil($core_left / $site_width)}]
    foreach inst $insts {
        lassign [macro_size $inst $orient] width height
        if {$inst eq [lindex $insts end]} { set x [expr {$core_right - $width}] }
        if {$inst eq [lindex $insts 1]} { set x [expr {$site_width * round($x / $site_width)}] }
        set y [expr {$row eq "NORTH" ? $core_top - $height : $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$inst eq [lindex $insts 0] ? $x + $width + $gap : $x + $width + $spacing}]
    }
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
