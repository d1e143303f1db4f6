set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# CORNERS
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
set before [list [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# STATE BEFORE THE EDITS
# Every cell's master and place, and every net's pins, so that only what the repair touches moves or is rerouted.
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
}

# REPAIR
remove_fillers
global_route -start_incremental
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

# LEGALIZE THE NEW AND RESIZED CELLS
# Unchanged cells are locked, so that the legalizer moves only what the repair made or resized.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its wires and is routed again.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]]} { set changed 1; break }
            set old [dict get $cells [$inst getName]]
            if {[lindex $old 0] ne [[$inst getMaster] getName] || [lindex $old 1] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: wires of $touched nets taken off for routing again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ROUTE AND FILL
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

set summary [open $reports/summary.rpt w]
puts $summary [format "before the edits: slow setup wns %.1f ps, fast hold wns %.1f ps" {*}$before]
foreach corner {slow fast} {
    puts $summary [format "%s setup wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -max] \
        [total_negative_slack -corner $corner -max]]
    puts $summary [format "%s hold wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -min] \
        [total_negative_slack -corner $corner -min]]
}
puts $summary "nets routed again $touched"
puts $summary [string trim [exec cat $reports/area.rpt]]
close $summary
puts [exec cat $reports/summary.rpt]
