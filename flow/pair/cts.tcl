set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# CORNERS
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(PAIR_BLOCK_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PAIR_BLOCK_FAST_LIB)] { read_liberty -corner fast $lib }
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# CLOCK TREES
# The sinks are the copies' clock pins. The tree balances them against the insertion delay that the block's view
# gives, which is the same for both copies, so their pins are reached at one time.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(PAIR_CLOCK_BUFFERS) -no_inverters
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ARRIVAL AT THE COPIES
# Each copy's registers see the pair's arrival at its clock pin plus the view's own insertion.
set reports $::env(RESULTS_DIR)
set summary [open $reports/clock_arrival.rpt w]
foreach clock {core_clk fab_clk} {
    set arrivals {}
    foreach copy {u_west u_east} {
        set pin [get_pins $copy/$clock]
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        puts $summary [format "%s %s arrives at %.1f ps" $clock $copy $arrival]
    }
    puts $summary [format "%s skew between the copies %.1f ps" $clock [expr {abs([lindex $arrivals 0] - [lindex $arrivals 1])}]]
}
close $summary
puts [exec cat $reports/clock_arrival.rpt]

# NO HOLD REPAIR
# Every hold check that the pair can repair runs from one of its input ports into a copy. Counted from the pair's
# clock port, as the constraints must with no register of the pair's own, each misses by the tree and the block's
# insertion. Counted from the copies' mean arrival, as on the chip, each copy's own sign-off holds it, so the pair
# puts no delay on its inputs.

# LEGALIZE
detailed_placement
check_placement
report_clock_latency > $reports/latency.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/hold_$corner.rpt
}

# SAVE
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
