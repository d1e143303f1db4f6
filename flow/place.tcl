set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
global_connect

# PORT COLUMNS
# The rows between the die edge and the outer memories, level with the west and east pins, are kept for the port
# buffers, which move to their pins further down and are legalized there. Global placement leaves them empty.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column [expr {round(($::env(MACRO_EDGE_CHANNEL) - $::env(MACRO_HALO)) * $dbu)}]
set reach [expr {round(5.0 * $dbu)}]
set pins_low [$core yMax]
set pins_high [$core yMin]
foreach bterm [$block getBTerms] {
    if {![string match {west_*} [$bterm getName]] && ![string match {east_*} [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pins_low [expr {min($pins_low, [$box yMin] - $reach)}]
    set pins_high [expr {max($pins_high, [$box yMax] + $reach)}]
}
foreach {x0 x1} [list [$core xMin] [expr {[$core xMin] + $column}] [expr {[$core xMax] - $column}] [$core xMax]] {
    set blockage [odb::dbBlockage_create $block $x0 $pins_low $x1 $pins_high]
    $blockage setSoft
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan.tcl
scan_stitch_chains $block $::env(SCAN_CHAINS_CORE) $::env(RESULTS_DIR)/scan_chains.txt
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that the outside sees one known load or drive. The wire
# from the pin to that buffer is left alone by every later repair, which adds its hold and repair buffers behind
# the port buffer instead, and the buffer itself keeps its cell and place. Otherwise the next copy's east outputs see a
# hold buffer tens of microns inside as the load of a west pin. Left to choose, buffer_ports takes the smallest hold
# cell.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set held_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    if {![regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held_ports

    # buffers that placement put on a port already stand where their fan-out pulled them, and some are hold cells, so
    # every one becomes the port buffer and moves to its pin to be legalized there
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [[lindex $iterms 0] getInst]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer swapMaster $port_buffer
    $buffer setDoNotTouch 1
}
puts "place: $held_ports port nets held between the pin and its buffer"

# REPAIR
# The fan-out limit is the flow's own. It gives scan_en, the resets and the other wide nets a buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# CHECKS
# The stage fails on an endpoint that no constraint reaches, a supply pin that is left open or a macro off its site.
set reports $::env(RESULTS_DIR)
check_setup > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings [lsearch -all -inline [split [read $file] \n] *Warning*]
close $file
if {[llength $findings]} { error "constraints leave gaps: [join $findings {; }]" }

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : ""} }] {}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro [$inst getName] is not fixed" }
    foreach other $macros {
        set o [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

set cells 0
set area 0.0
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr vt_counts $vt }
}
set core [$block getCoreArea]
set scan_enable_pins [llength [[[$block findBTerm scan_en] getNet] getITerms]]

set summary [open $reports/summary.rpt w]
puts $summary [format "setup wns %.1f ps" [worst_slack -max]]
puts $summary [format "setup tns %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps (ideal clocks)" [worst_slack -min]]
puts $summary "cells $cells (taps and macros aside)"
dict for {vt count} $vt_counts {
    puts $summary [format "cells %s %d (%.1f %%)" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "utilization %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $area / [$core area]}]]
puts $summary "scan_en port drives $scan_enable_pins pins"
close $summary
puts [exec cat $reports/summary.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/placed.v
