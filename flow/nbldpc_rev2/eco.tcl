# FUNCTIONAL ECO OF REVISION 2
# Starts from release 1.0's routed database and adds the cells of the syndrome weight in LAST and of the new
# revision in ID, then the spare cells of the new base. The new flops take the names that synthesis of the patched
# RTL gives its registers; every other new cell and net is named eco_*. Start cells stay where they are, and only
# the nets whose pins change are routed again.
# The legalization, rerouting and reports follow those of the block's repair round (flow/eco.tcl) and of the
# 1.2 GHz grade's ECO (flow/nbldpc_g1200/eco.tcl), which stay as released, so they are written out here again.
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
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)

# The released layout is timed on the parasitics of its own sign-off. The nets that the ECO adds or changes get
# estimates from their global routes.
read_spef -corner slow $::env(START_SPEF_SLOW)
read_spef -corner fast $::env(START_SPEF_FAST)
proc functional {} { set_case_analysis 0 [get_ports scan_en] }
proc shift_free {} { unset_case_analysis [get_ports scan_en] }
proc timing_line {label} {
    functional
    set setup [format "slow setup wns %.1f ps, tns %.1f ps" [worst_slack -corner slow -max] \
        [total_negative_slack -corner slow -max]]
    shift_free
    format "%s: %s; fast hold wns %.1f ps" $label $setup [worst_slack -corner fast -min]
}
set lines [list [timing_line "released layout"]]
puts [lindex $lines end]

# STATE BEFORE THE EDITS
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

# LOOKUPS
# Registers are found by their RTL name, ahead of the suffix that synthesis gives them after their kind. The
# database escapes the brackets of a bit select.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set dollar [string first {$} $name]
    if {$dollar > 0} { dict lappend registers [string map {\\ {}} [string range $name 0 [expr {$dollar - 1}]]] $inst }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        error "eco: register $name is not exactly one cell"
    }
    lindex [dict get $registers $name] 0
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$net getName] has no driving cell"
}
proc driver_master {net} { [[[driver $net] getInst] getMaster] getName }
# the net that an inverter makes of a flop's QN, that is the register's value
proc value_of_qn {net} {
    set iterm [driver $net]
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} { error "eco: [$net getName] is no inverter output" }
    pin_net $inst A
}
proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} { error "eco: the released netlist differs from what the ECO expects: $text" }
}

# NEW CELLS
# Each new cell starts on the spot of the start cell that it joins, and legalization later takes it to the nearest
# free site. New nets are named eco_net_*.
set added {}
proc add_cell {master name near connections} {
    global db block added
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    $inst setOrient R0
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        if {![string match "*_p_odb__dbNet" $net]} { set net [new_net $net] }
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
    return $inst
}
proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}
proc qn {inst} { pin_net $inst QN }

# REGISTER NAMES
# Synthesis of the patched RTL names the new registers; their cells take those names.
set netlist [open $::env(REV_SYNTH_NETLIST)]
set text [read $netlist]
close $netlist
set register_names {}
foreach token [lsort -unique [regexp -all -inline \
        {\\u_(?:link\.weight|link\.cross_status_last_weight|ahb\.last_weight)\[[0-9]+\]\$\S*} $text]] {
    regexp {^\\([^\[]+)\[([0-9]+)\]} $token -> register bit
    if {[dict exists $register_names $register $bit]} { error "eco: $register\[$bit\] is more than one register" }
    dict set register_names $register $bit [string map {[ \\[ ] \\]} [string range $token 1 end]]
}
unset text
foreach register {u_link.weight u_link.cross_status_last_weight u_ahb.last_weight} {
    if {![dict exists $register_names $register] || [dict size [dict get $register_names $register]] != 9} {
        error "eco: the patched netlist has no nine registers $register"
    }
}

# THE SIBLINGS
# Each new register repeats the logic of a register of 1.0 in the same place of the status path, whose cells give
# the enables and the reset: the link's last-iterations capture, its snapshot, and the register block's snapshot.
set capture_sibling [register {u_link.iterations[0]}]
set capture_d [pin_net $capture_sibling D]
expect {[driver_master $capture_d] eq "AO32x1_ASAP7_75t_R"} "the link's capture is an AO32"
set capture_logic [[driver $capture_d] getInst]
expect {[value_of_qn [pin_net $capture_logic A3]] eq [qn [register {u_sequencer.last_iterations[0]}]]} \
    "the capture loads the sequencer's figure on A3"
expect {[value_of_qn [pin_net $capture_logic B1]] eq [qn $capture_sibling]} "the capture holds its value on B1"
set capture_load [pin_net $capture_logic A1]
set capture_enable [pin_net $capture_logic A2]
set capture_hold [pin_net $capture_logic B2]

set snapshot_sibling [register {u_link.cross_status_last_iterations[0]}]
set snapshot_d [pin_net $snapshot_sibling D]
expect {[driver_master $snapshot_d] eq "AO32x1_ASAP7_75t_R"} "the link's snapshot is an AO32"
set snapshot_logic [[driver $snapshot_d] getInst]
expect {[value_of_qn [pin_net $snapshot_logic A2]] eq [qn $snapshot_sibling]} "the snapshot holds its value on A2"
expect {[pin_net $snapshot_logic A3] eq [pin_net $snapshot_logic A2]} "the snapshot's A3 repeats A2"
expect {[value_of_qn [pin_net $snapshot_logic B1]] eq [qn $capture_sibling]} "the snapshot loads the capture on B1"
set snapshot_hold [pin_net $snapshot_logic A1]
set snapshot_load [pin_net $snapshot_logic B2]

set register_sibling [register {u_ahb.last_iterations[0]}]
set register_d [pin_net $register_sibling D]
expect {[driver_master $register_d] eq "NOR2xp33_ASAP7_75t_R"} "the register block's snapshot is a NOR2"
set register_logic [[driver $register_d] getInst]
expect {[pin_net $register_logic A] eq [qn $snapshot_sibling]} "the register block takes the snapshot's QN on A"
set fabric_reset [pin_net $register_logic B]

# CAPTURE, SNAPSHOT AND REGISTER
# Every flop has only QN, so an inverter gives each register's value. The capture loads the sequencer's syndrome
# count in the cycle after the frame ends, like the iterations beside it.
set flops {}
for {set bit 0} {$bit < 9} {incr bit} {
    set count [register "u_sequencer.count\[$bit\]"]
    set capture_name [dict get $register_names u_link.weight $bit]
    set snapshot_name [dict get $register_names u_link.cross_status_last_weight $bit]
    set register_name [dict get $register_names u_ahb.last_weight $bit]

    set capture [add_cell SDFHx1_ASAP7_75t_R $capture_name $capture_sibling \
        [dict create CLK [pin_net $capture_sibling CLK] QN eco_net_capture_qn_$bit SE [pin_net $capture_sibling SE]]]
    add_cell INVx1_ASAP7_75t_R eco_count_value_$bit $count [dict create A [qn $count] Y eco_net_count_value_$bit]
    add_cell INVx1_ASAP7_75t_R eco_capture_value_$bit $capture_sibling \
        [dict create A eco_net_capture_qn_$bit Y eco_net_capture_value_$bit]
    add_cell AO32x1_ASAP7_75t_R eco_capture_next_$bit $capture_sibling [dict create A1 $capture_load \
        A2 $capture_enable A3 eco_net_count_value_$bit B1 eco_net_capture_value_$bit B2 $capture_hold \
        Y eco_net_capture_next_$bit]
    [$capture findITerm D] connect [new_net eco_net_capture_next_$bit]

    set snapshot [add_cell SDFHx1_ASAP7_75t_R $snapshot_name $snapshot_sibling \
        [dict create CLK [pin_net $snapshot_sibling CLK] QN eco_net_snapshot_qn_$bit SE [pin_net $snapshot_sibling SE]]]
    add_cell INVx1_ASAP7_75t_R eco_snapshot_value_$bit $snapshot_sibling \
        [dict create A eco_net_snapshot_qn_$bit Y eco_net_snapshot_value_$bit]
    add_cell AO32x1_ASAP7_75t_R eco_snapshot_next_$bit $snapshot_sibling [dict create A1 $snapshot_hold \
        A2 eco_net_snapshot_value_$bit A3 eco_net_snapshot_value_$bit B1 eco_net_capture_value_$bit B2 $snapshot_load \
        Y eco_net_snapshot_next_$bit]
    [$snapshot findITerm D] connect [new_net eco_net_snapshot_next_$bit]

    set register [add_cell SDFHx1_ASAP7_75t_R $register_name $register_sibling \
        [dict create CLK [pin_net $register_sibling CLK] QN eco_net_register_qn_$bit SE [pin_net $register_sibling SE]]]
    add_cell NOR2xp33_ASAP7_75t_R eco_register_next_$bit $register_sibling \
        [dict create A eco_net_snapshot_qn_$bit B $fabric_reset Y eco_net_register_next_$bit]
    [$register findITerm D] connect [new_net eco_net_register_next_$bit]
    add_cell INVx1_ASAP7_75t_R eco_register_value_$bit $register_sibling \
        [dict create A eco_net_register_qn_$bit Y eco_net_register_value_$bit]

    dict lappend flops capture $capture
    dict lappend flops snapshot $snapshot
    dict lappend flops register $register
}

# READ DATA
# LAST reads the weight on bits 24 to 16, which read 0 in 1.0, so each is ORed into its output. ID's revision field
# turns from 0x01 to 0x02: bit 8 is cleared and bit 9 set while ID is read. The decodes come from the address and
# read-phase registers of the read data mux.
set read_phase [register u_ahb.read_phase]
set address {}
for {set bit 0} {$bit < 6} {incr bit} { lappend address [qn [register "u_ahb.word_address\[$bit\]"]] }
lassign $address address_0_n address_1_n address_2_n address_3_n address_4_n address_5_n
add_cell INVx1_ASAP7_75t_R eco_read_phase $read_phase [dict create A [qn $read_phase] Y eco_net_read_phase]
add_cell AND3x1_ASAP7_75t_R eco_address_high_zero $read_phase \
    [dict create A $address_5_n B $address_4_n C $address_3_n Y eco_net_address_high_zero]
add_cell AND3x1_ASAP7_75t_R eco_address_low_zero $read_phase \
    [dict create A $address_2_n B $address_1_n C $address_0_n Y eco_net_address_low_zero]
add_cell AND3x1_ASAP7_75t_R eco_select_id $read_phase \
    [dict create A eco_net_address_high_zero B eco_net_address_low_zero C eco_net_read_phase Y eco_net_select_id]
add_cell INVx1_ASAP7_75t_R eco_select_id_n $read_phase [dict create A eco_net_select_id Y eco_net_select_id_n]
add_cell NOR3xp33_ASAP7_75t_R eco_address_low_six $read_phase \
    [dict create A [qn $read_phase] B $address_2_n C $address_1_n Y eco_net_address_low_six]
add_cell AND3x1_ASAP7_75t_R eco_select_last $read_phase \
    [dict create A eco_net_address_high_zero B eco_net_address_low_six C $address_0_n Y eco_net_select_last]

# The output buffer of each changed bit takes the new term in place of the old read data. Port buffers are held
# against repair, so the hold is lifted for the rewiring alone.
proc rewire {inst pin name} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect [new_net $name]
    $inst setDoNotTouch $held
}
proc output_buffer {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    set iterm [driver [$bterm getNet]]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { error "eco: $port has no output buffer" }
    return $inst
}
foreach {port master name connections} [list \
        {ahb_hrdata[8]} AND2x2_ASAP7_75t_R eco_read_8 [dict create B eco_net_select_id_n] \
        {ahb_hrdata[9]} OR2x2_ASAP7_75t_R eco_read_9 [dict create B eco_net_select_id]] {
    set buffer [output_buffer $port]
    set old [pin_net $buffer A]
    add_cell $master $name $buffer [dict merge [dict create A $old Y eco_net_[string range $name 4 end]] $connections]
    rewire $buffer A eco_net_[string range $name 4 end]
}
for {set bit 0} {$bit < 9} {incr bit} {
    set port "ahb_hrdata\[[expr {16 + $bit}]\]"
    set buffer [output_buffer $port]
    set old [pin_net $buffer A]
    add_cell AO21x1_ASAP7_75t_R eco_read_[expr {16 + $bit}] $buffer \
        [dict create A1 eco_net_select_last A2 eco_net_register_value_$bit B $old Y eco_net_read_[expr {16 + $bit}]]
    rewire $buffer A eco_net_read_[expr {16 + $bit}]
}
set change_cells [llength $added]

# SCAN
# Each group of new flops joins the chain of its sibling, right behind a flop whose QN drives the next SI directly,
# so that no buffer of the chain is left without a load. The chain keeps its clock and grows by nine flops.
proc scan_successor {flop} {
    foreach iterm [[pin_net $flop QN] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    return ""
}
foreach {group sibling_names} {
        capture {{u_link.iterations[0]} {u_link.iterations[1]} {u_link.iterations[2]} {u_link.iterations[3]} {u_link.iterations[4]}}
        snapshot {{u_link.cross_status_last_iterations[0]} {u_link.cross_status_last_iterations[1]} {u_link.cross_status_last_iterations[2]} {u_link.cross_status_last_iterations[3]} {u_link.cross_status_last_iterations[4]}}
        register {{u_ahb.last_iterations[0]} {u_ahb.last_iterations[1]} {u_ahb.last_iterations[2]} {u_ahb.last_iterations[3]} {u_ahb.last_iterations[4]}}} {
    set next ""
    foreach name $sibling_names {
        set sibling [register $name]
        set next [scan_successor $sibling]
        if {$next ne ""} break
    }
    if {$next eq ""} { error "eco: no direct scan link behind the $group siblings" }
    set previous [pin_net $sibling QN]
    foreach flop [dict get $flops $group] {
        [$flop findITerm SI] connect $previous
        set previous [pin_net $flop QN]
    }
    $next disconnect
    $next connect $previous
    puts "eco: $group flops on the chain behind [$sibling getName]"
}

# SPARE CELLS
source $::env(SPARES_TCL)
set spare_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]

# LEGALIZE THE NEW CELLS
# Every start cell is locked, so that the legalizer moves only what the ECO added.
proc legalize {} {
    global block cells
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize
global_connect
lappend lines [timing_line "cells of the change and spares placed"]
puts [lindex $lines end]

# HOLD
# Hold is repaired at the fast corner with scan_en free, which gives the shift paths of the new chain links their
# hold too. Sizing keeps each cell's footprint.
shift_free
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/hold_before_repair.rpt
set before_repair [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(REV_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
    -match_cell_footprint
set repair_cells [expr {[llength [$block getInsts]] - $before_repair}]
legalize
global_connect
lappend lines [timing_line "hold repaired"]
puts [lindex $lines end]

# NO START CELL MOVED
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location
    if {$location ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
}
if {$moved} { error "eco: $moved start cells moved" }

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells changed, loses its wires and is routed again.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]] || [lindex [dict get $cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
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
set added_total [expr {[llength [$block getInsts]] - [dict size $cells]}]
puts "eco: $change_cells cells of the change, $spare_cells spares, $repair_cells repair cells, $resized resized; wires of $touched nets taken off"
if {[info exists ::env(REV_STOP_BEFORE_ROUTE)]} {
    write_def $::env(RESULTS_DIR)/placed_eco.def
    exit
}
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
report_checks -through [get_nets eco_*] -corner slow -path_delay max -group_path_count 20 -digits 1 \
    > $reports/setup_change.rpt
report_checks -through [get_nets eco_*] -corner fast -path_delay min -group_path_count 20 -digits 1 \
    > $reports/hold_change.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
puts $summary "cells added $added_total: change $change_cells, spares $spare_cells, repair $repair_cells; resized $resized; moved $moved"
puts $summary "nets routed again $touched"
puts $summary [string trim [exec cat $reports/area.rpt]]
close $summary
puts [exec cat $reports/summary.rpt]
