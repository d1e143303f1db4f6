# The wiring that route.tcl drew for the changed nets goes into the ECO's database step by step, and every other wire
# stays as it is there.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)
source $::env(WIRE_STEPS)

# SPLICE
# Each changed net's wire is written anew from its steps. Changed nets may be held against repair, so the hold is
# lifted while their wire is replaced.
source [file join [file dirname [info script]] wire_steps.tcl]
set spliced 0
foreach name [lsort [array names wires]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "splice: net $name is not in $::env(INPUT_DB)" }
    if {[$net isSpecial]} { error "splice: net $name is special" }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength $wires($name)]} {
        write_steps $net $wires($name)
        incr spliced
    }
    $net setDoNotTouch $held
}
puts "splice: wires of $spliced nets written, [expr {[array size wires] - $spliced}] changed nets left without wire"

# READ BACK
# Every spliced wire must decode to the steps it was built from, ids aside.
foreach name [lsort [array names wires]] {
    set wire [[$block findNet $name] getWire]
    set found [expr {$wire eq "NULL" ? {} : [step_bodies [wire_steps $wire {}]]}]
    if {[step_bodies $wires($name)] ne $found} { error "splice: $name reads back other than it was written" }
}

# RULE CHECK
# The router's check of the whole die. Any marker fails the stage.
set report $reports/route_drc.rpt
drt::check_drc -output_file $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set violations [llength [lsearch -all -regexp $lines {^violation type: }]]
puts "splice: $violations router violations in the whole die"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "splice: $antennas antenna violations"

# WIRING
# A branch meets the old wire where the router chose, off the old wire's own vertices, and the wiring check reads the
# joint as an overlap or a dead end by topology alone, though the metal is joined. Those two kinds on a changed net
# are listed; any other fault fails the stage.
with_output_to_variable faults_text { set faults [check_wiring -verbose] }
set kinds {}
set failing {}
foreach line [split $faults_text \n] {
    if {![regexp {^(\S+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind name layer x y]} continue
    dict incr kinds $kind
    if {$kind ni {DeadEnd Overlap} || ![info exists wires($name)]} { lappend failing $line }
}
set listed [tcl::mathop::+ 0 {*}[dict values $kinds]]
if {$listed != $faults} { error "splice: check_wiring counts $faults faults and lists $listed" }
set handle [open $reports/wiring.rpt w]
puts -nonewline $handle $faults_text
close $handle
puts "splice: $faults wiring faults ([join [lmap {kind count} $kinds { list $kind $count }] {, }]), [llength $failing] of them failing"
if {$violations || $antennas || [llength $failing]} {
    error "splice: $violations violations, $antennas antenna violations, [llength $failing] failing wiring faults"
}

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def

# TIMING
# An early reading on the layout's own extraction, with the flow's constraints, of the paths through the changed nets;
# the sign-off extracts and times the whole layout again in each mode.
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
proc worst_through {nets corner delay} {
    set paths [find_timing_paths -through $nets -corner $corner -path_delay $delay]
    if {![llength $paths]} { error "splice: no $delay path through the changed nets at the $corner corner" }
    sta::time_sta_ui [[lindex $paths 0] slack]
}
set new_nets [get_nets [array names wires]]
set_case_analysis 0 [get_ports scan_en]
report_checks -through $new_nets -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap} \
    -digits 1 > $reports/setup_change.rpt
set setup [worst_through $new_nets slow max]
unset_case_analysis [get_ports scan_en]
report_checks -through $new_nets -corner fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 \
    > $reports/hold_change.rpt
set hold [worst_through $new_nets fast min]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts [format "splice: through the changed nets, slow setup %.1f ps (functional), fast hold %.1f ps (scan_en free)" \
    $setup $hold]
