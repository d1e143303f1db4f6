set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# CORNERS
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(PAIR_BLOCK_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PAIR_BLOCK_FAST_LIB)] { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(RESULTS_DIR)

# CUTS OVER THE COPIES
# The copies' abstracts show their metal near the outline but none of their vias, so a via of the pair dropped just
# inside a copy can stand too close to one of the copy's own. Every cut layer is blocked over the copies for the
# routing, and their pins are reached on their own layers from the band.
set cut_blockages {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT"} continue
        lappend cut_blockages [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Slew, capacitance and fanout only, with hold left as the clock tree stage leaves it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect

# ANTENNAS ON GLOBAL ROUTES
# The kit has no diode cell, so violations would be cured by jumpers alone.
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antennas} {
    repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    global_route -start_incremental
    global_route -end_incremental
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach blockage $cut_blockages { odb::dbObstruction_destroy $blockage }

# ABUTMENT
# The facing pins of the copies touch, so the router lays no metal on the nets between them and extraction would
# leave these nets without parasitics. Each gets a short wire across the boundary that lies inside both pins.
set west [$block findInst u_west]
set boundary [[$west getBBox] xMax]
set bridges 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    if {[lsearch -not [lmap iterm $iterms { [$iterm getInst] isBlock }] 1] >= 0} continue
    set geometry [lindex [[lindex [[[lindex $iterms 0] getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$geometry getTechLayer]
    set centres [lmap iterm $iterms { set box [$iterm getBBox]; expr {([$box yMin] + [$box yMax]) / 2} }]
    if {[lindex $centres 0] != [lindex $centres 1]} { error "route: the pins of [$net getName] do not face each other" }
    set y [lindex $centres 0]
    set reach [$layer getWidth]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$boundary - $reach}] $y
    $encoder addPoint [expr {$boundary + $reach}] $y
    $encoder end
    incr bridges
}
puts "route: $bridges nets between the copies bridged at the boundary"

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations after the detailed route"

# SAVE
write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap} -digits 1 \
        > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup wns %.1f ps, hold wns %.1f ps (functional mode)" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
puts $summary "antenna violations $antennas"
close $summary
puts [exec cat $reports/summary.rpt]
