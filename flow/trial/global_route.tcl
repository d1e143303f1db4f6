set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)

# GLOBAL ROUTE
# Same layers and adjustment as the routing stage, without its repair, so that floorplans compare on the placement.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt]
report_wire_length -summary -global_route > $reports/wire_length.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/setup_global_route.rpt

# SUMMARY
set edges 0
set tracks 0
regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $route_log -> edges tracks
set full [expr {[string match "*all have free tracks*" $route_log] ? "all edges keep free tracks" : "some edges are full"}]
set file [open $reports/wire_length.rpt]
set wire 0.0
foreach {match length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} [read $file]] { set wire [expr {$wire + $length}] }
close $file
if {$wire == 0} { error "no wire length by layer in $reports/wire_length.rpt" }

# placed wire length as the detailed placer reported it
set file [open $reports/place.log]
if {![regexp {DPL-0022\] HPWL after\s+([\d.]+)} [read $file] -> placed_wire]} { error "no wire length in $reports/place.log" }
close $file

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set summary [open $reports/global_route.rpt w]
puts $summary [format "die %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary "overflow: $edges gcell edges over the adjusted capacity by $tracks tracks, $full"
puts $summary [format "placed wire length (HPWL): %.0f um" $placed_wire]
puts $summary [format "global route wire length: %.0f um" $wire]
puts $summary [format "setup wns on global routes %.1f ps" [worst_slack -max]]
puts $summary [format "setup tns on global routes %.1f ps" [total_negative_slack -max]]
close $summary
