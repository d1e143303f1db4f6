set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# CORNERS
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack_global_route.rpt
report_worst_slack -min >> $reports/slack_global_route.rpt
set_max_fanout $::env(MAX_FANOUT) [current_design]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect

# ANTENNAS ON GLOBAL ROUTES
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
# The kit has no diode cell, so violations would be cured by jumpers alone.
if {$antennas} {
    repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
}

# FILL
# Every row is filled before the detailed route, so that the router sees the decaps' metal.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations after the detailed route"

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/skew.rpt
report_design_area > $reports/area.rpt

set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -max] \
        [total_negative_slack -corner $corner -max]]
    puts $summary [format "%s hold wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -min] \
        [total_negative_slack -corner $corner -min]]
}
puts $summary "antenna violations $antennas"
puts $summary [string trim [exec cat $reports/area.rpt]]
close $summary
puts [exec cat $reports/summary.rpt]
