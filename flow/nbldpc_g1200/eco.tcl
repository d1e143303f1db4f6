# TIMING ECO OF THE 1.2 GHZ GRADE
# Starts from the released routed database and changes only what the core clock at 833 ps needs. Cells on late
# paths take a faster threshold voltage of the same footprint, whose pins and outline are those of the cell they
# replace, so every wire stays in place. Hold is then repaired at the fast corner, and only the nets whose pins or
# cells change are routed again. Each round of setup repair is followed by one of hold repair.
# The legalization, rerouting and reports follow those of the block's repair round (flow/eco.tcl), which stays as
# released, so they are written out here again rather than shared.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
# The released database holds the LVT and RVT masters; the SLVT ones come from their own abstract.
foreach lef $::env(GRADE_EXTRA_LEFS) { read_lef -library $lef }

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

# A master's footprint is its name without the threshold flavour, which ends it (_L, _R, _SL).
proc footprint {master} { regsub {_(L|R|SL)$} $master {} }
proc flavour_count {block flavour} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "*_ASAP7_75t_$flavour" [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
# Setup is repaired and told in the functional mode, with scan_en held low: shift runs at 100 MHz, and its paths
# would otherwise be timed at the grade's period. Hold is repaired and told with scan_en free, so that the shift
# paths get their hold too.
proc functional {} { set_case_analysis 0 [get_ports scan_en] }
proc shift_free {} { unset_case_analysis [get_ports scan_en] }
proc round_line {label} {
    functional
    set setup [format "slow setup wns %.1f ps, tns %.1f ps" [worst_slack -corner slow -max] \
        [total_negative_slack -corner slow -max]]
    shift_free
    format "%s: %s; fast hold wns %.1f ps; SLVT cells %d" $label $setup [worst_slack -corner fast -min] \
        [flavour_count [ord::get_db_block] SL]
}

# TIMING OF THE RELEASED LAYOUT AT THE GRADE'S PERIOD
# The released layout is timed on the parasitics that its own sign-off extracted, which a threshold swap leaves
# valid, since it moves no wire. The flow's own extraction read the setup miss 34 ps smaller and the hold 29 ps
# worse on the same layout (run r15), so the repair would have aimed at other ends. Nets that the edits touch get estimates from their
# global routes.
read_spef -corner slow $::env(GRADE_START_SPEF_SLOW)
read_spef -corner fast $::env(GRADE_START_SPEF_FAST)
set lines [list [round_line "released layout"]]
puts [lindex $lines end]
functional
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {input_pins slew cap} \
    -digits 1 > $reports/start_setup_slow.rpt
shift_free

# STATE BEFORE THE EDITS
# Taken once the fillers are out, so that what the repair adds can be counted.
remove_fillers
global_route -start_incremental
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

# ROUNDS
# Setup repair may only swap thresholds, which leaves logic, places and wires as they are. Hold repair adds delay
# cells in the rows that the fillers left free, and sizes only within a footprint.
set_max_fanout $::env(MAX_FANOUT) [current_design]
for {set round 1} {$round <= $::env(GRADE_ROUNDS)} {incr round} {
    functional
    repair_timing -setup -setup_margin $::env(GRADE_SETUP_MARGIN) -sequence vt_swap
    shift_free
    lappend lines [round_line "round $round, threshold swaps"]
    puts [lindex $lines end]
    repair_timing -hold -hold_margin $::env(GRADE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
        -match_cell_footprint
    lappend lines [round_line "round $round, hold repair"]
    puts [lindex $lines end]
}

# LEGALIZE THE NEW AND RESIZED CELLS
# Cells that kept their footprint are locked, so that the legalizer moves only what the repair made or resized.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[footprint [lindex [dict get $cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed footprint, loses its wires and is routed again. A swap
# of threshold alone keeps them.
set touched 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    set old [lindex [dict get $cells $name] 0]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[footprint $old] eq [footprint $new]} { incr swapped } else { incr resized }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]]} { set changed 1; break }
            lassign [dict get $cells [$inst getName]] master location
            if {[footprint $master] ne [footprint [[$inst getMaster] getName]] || $location ne [$inst getLocation]} {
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
set added [expr {[llength [$block getInsts]] - [dict size $cells]}]
puts "eco: $swapped cells swapped threshold, $resized resized, $added added; wires of $touched nets taken off"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ROUTE AND FILL
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SAVE
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def

# REPORTS
# On the released layout's parasitics, with the routed nets of the edits estimated; sign-off extracts the result.
functional
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/setup_slow_functional.rpt
shift_free
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
puts $summary "cells swapped threshold $swapped, resized $resized, added $added"
puts $summary "nets routed again $touched"
puts $summary [string trim [exec cat $reports/area.rpt]]
close $summary
puts [exec cat $reports/summary.rpt]
