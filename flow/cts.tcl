set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# CORNERS
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
# The platform prices clock wires at 51 ohm/um. The trees are routed on M5 and above, which has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder puts the memories on a macro tree of their own, which clocks them well before the registers. Their
# clock pins are taken off before the tree and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        dict lappend macro_clocks $inst [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: clock pins of [dict size $macro_clocks] macros taken off the tree"

# CLOCK TREES
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$::env(CTS_ARGS)

# LEAF BUFFERS
# A leaf buffer drives register clock pins. Its root is the clock port that it traces back to through buffers alone,
# so a branch behind a clock gate or an inverter has none.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers} continue
    set root [clock_root [[$inst findITerm A] getNet]]
    if {$root ne ""} { dict lappend leaves $root $inst }
}

# MACROS ON THE REGISTER TREE
# Each memory gets a buffer of its own beside its clock pins, fed from the same net as the nearest ungated leaf
# buffer, so that it is clocked with the registers around it. The memory's clock pins load it more than a cluster of
# registers does, hence a stronger cell. It stands just outside the keep-out.
set halo [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
set index 0
dict for {macro pins} $macro_clocks {
    lassign [lindex $pins 0] first_pin root
    set pin_box [$first_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![dict exists $leaves $root]} { error "no ungated leaf buffer on $root for [$macro getName]" }
    set nearest ""
    foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
    }

    set box [$macro getBBox]
    set x [expr {max([$box xMin] - $halo, min($pin_x, [$box xMax] + $halo))}]
    set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo - 270 : [$box yMax] + $halo}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { [lindex $pin 0] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, beside %s at %.1f um" [$macro getName] [$buffer getName] [$nearest getName] \
        [expr {double($best) / $dbu}]]
    incr index
}
global_connect

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
report_clock_skew > $::env(RESULTS_DIR)/skew_tree.rpt
report_clock_latency > $::env(RESULTS_DIR)/latency_tree.rpt
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            puts [format "cts: %s arrives at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
}

# REPAIR
# Inputs of the memories need about 50 ps of hold at every corner, so most hold buffers go there.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# REPORTS
set reports $::env(RESULTS_DIR)
estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 > $reports/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

set summary [open $reports/summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -max] \
        [total_negative_slack -corner $corner -max]]
    puts $summary [format "%s hold wns %.1f ps, tns %.1f ps" $corner [worst_slack -corner $corner -min] \
        [total_negative_slack -corner $corner -min]]
}
puts $summary [string trim [exec cat $reports/area.rpt]]
close $summary
puts [exec cat $reports/summary.rpt]

# SAVE
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
