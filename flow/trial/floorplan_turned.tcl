set_thread_count $::env(NUM_CORES)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Same area count as the released floorplan (flops at the area of their scan twins), but the height follows the
# aspect ratio alone, because no macro stands upright.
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
set core_height [expr {$row_height * round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin $::env(CORE_MARGIN)
puts [format "cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# MACROS
# Every macro lies on its side along a long edge, with its pin edge facing the middle of the core: R90 in the north
# row, R270 in the south row. The intrinsic memories take the ends of each row and the banks the middle.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set halo $::env(MACRO_HALO)
set edge $::env(MACRO_EDGE_CHANNEL)

proc macro_instance {block name} {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL" || ![$inst isBlock]} { error "no macro instance $name.u_macro" }
    return $inst
}

proc place_turned {block name x row} {
    set inst [macro_instance $block $name]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    # turned, the master's width is the height on the die
    set height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$row eq "north"} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {double([$core yMax]) / $dbu - $height}]] -orientation R90 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x [expr {double([$core yMin]) / $dbu}]] -orientation R270 -exact
    }
    $inst setPlacementStatus FIRM
    return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

set bank_length [expr {double([[[macro_instance $block u_check_bank0] getMaster] getHeight]) / $dbu}]
set banks_width [expr {3 * $bank_length + 2 * $halo}]
set middle [expr {($core_left + $core_right) / 2}]
foreach {row west east banks} {
    north u_intrinsic0 u_intrinsic1 {u_check_bank0 u_check_bank1 u_check_bank2}
    south u_intrinsic2 u_intrinsic3 {u_check_bank3 u_check_bank4 u_check_bank5}
} {
    place_turned $block $west [expr {$core_left + $edge}] $row
    set length [expr {double([[[macro_instance $block $east] getMaster] getHeight]) / $dbu}]
    place_turned $block $east [expr {$core_right - $edge - $length}] $row
    set x [expr {$middle - $banks_width / 2}]
    foreach bank $banks {
        set x [expr {$x + [place_turned $block $bank $x $row] + $halo}]
    }
}

# MACRO PINS UNDER M5 TRACKS
# A turned pin is entered only by a via from M5, so every macro moves inward by a few nanometres until the centre of
# each pin lies on an M5 track and on an M4 track.
proc track_shift {block layer_name coordinate axis direction} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set rest [expr {($coordinate - $first) % $step}]
    if {!$rest} { return 0 }
    return [expr {$direction > 0 ? $step - $rest : -$rest}]
}

set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set pin_box ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} { set pin_box [$iterm getBBox]; break }
    }
    if {$pin_box eq ""} { error "macro [$inst getName] has no signal pin" }
    set box [$inst getBBox]
    set inward_y [expr {[$box yMin] + [$box yMax] < [$core_box yMin] + [$core_box yMax] ? 1 : -1}]
    set dx [track_shift $block M5 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] x 1]
    set dy [track_shift $block M4 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] y $inward_y]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# The trial is judged at pin access first, so the ports are spread by the pin placer rather than by side.
place_pins -hor_layers M4 -ver_layers M5

# SCAN FLOPS
source $::env(FLOW_DIR)/scan.tcl
scan_swap_flops $block

# SAVE
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
