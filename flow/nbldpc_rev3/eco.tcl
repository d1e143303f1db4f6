# METAL-ONLY ECO OF REVISION 3
# Only connections change here: no cell is added, removed, moved or resized, and nothing is routed. The routing stage
# that follows routes the nets listed in changed_nets.txt.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# CORNERS
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)
set dbu [$block getDbUnitsPerMicron]

# STATE BEFORE THE EDITS
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { list PIN [$bterm getName] }]]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
}

# HOLD BEFORE THE EDITS
# The fast corner's hold slack of every endpoint near the margin, on revision 2's own parasitics, so that the repair
# below can tell the endpoints that the ECO made worse from those that revision 2 left close.
set_extraction_rules_file $::env(RCX_RULES)
read_spef -corner slow $::env(START_SPEF_SLOW)
read_spef -corner fast $::env(START_SPEF_FAST)
set margin $::env(REV3_HOLD_MARGIN)
set hold_before {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -slack_max [expr {$margin + 20}]] {
    dict set hold_before [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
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
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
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
proc driver_inst {net} { [driver $net] getInst }
proc driver_master {net} { [[driver_inst $net] getMaster] getName }
proc qn {inst} { pin_net $inst QN }
# the output of an inverter on the net, which is the other polarity of the signal
proc inverted {net} {
    foreach iterm [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} \
            [$net getITerms]] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [pin_net $inst Y]
        }
    }
    error "eco: no inverter on [$net getName]"
}
proc is_inverse {net of} {
    expr {[string match INV* [driver_master $net]] && [pin_net [driver_inst $net] A] eq $of}
}
proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        error "eco: revision 2's netlist differs from what the ECO expects: $text"
    }
}
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    return [$bterm getNet]
}
proc output_buffer {port} {
    set inst [driver_inst [port_net $port]]
    if {![string match BUF* [[$inst getMaster] getName]]} { error "eco: $port has no output buffer" }
    return $inst
}
proc input_buffer {port} {
    set loads [[port_net $port] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: $port has no single input buffer"
    }
    pin_net [[lindex $loads 0] getInst] Y
}
# Follows buffers and inverters back to a port and gives its name and the number of inversions on the way.
proc source_port {net} {
    set inversions 0
    for {set step 0} {$step < 16} {incr step} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]] }
        set inst [driver_inst $net]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            return {}
        }
        set net [pin_net $inst A]
    }
    return {}
}
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }
proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc um {value} { format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# FABRIC RESET
# The AND2 after the IRQ_ENABLE[0] hold mux takes the reset's inactive level, and revision 2's weight snapshot
# takes the active one on its NOR2.
set enable_sibling [register {u_ahb.irq_enable[0]}]
set enable_d [pin_net $enable_sibling D]
expect {[driver_master $enable_d] eq "AND2x2_ASAP7_75t_R"} "IRQ_ENABLE\[0\] ends in an AND2"
set reset_n [pin_net [driver_inst $enable_d] B]
set weight_register [pin_net [register {u_ahb.last_weight[0]}] D]
expect {[driver_master $weight_register] eq "NOR2xp33_ASAP7_75t_R"} "LAST\[16\] is a NOR2 of the snapshot"
set reset [pin_net [driver_inst $weight_register] B]
expect {[source_port $reset_n] eq {fab_rst_n 0}} "the AND2 takes fab_rst_n through buffers"
expect {[source_port $reset] eq {fab_rst_n 1}} "the NOR2 takes the inverse of fab_rst_n"

# WRITE DECODES
# CONFIG[0] holds its value through an AO32 whose A1 loads the write data and B2 keeps it, both gated by the reset.
set config_sibling [register {u_ahb.config_max_iterations[0]}]
set config_d [pin_net $config_sibling D]
expect {[driver_master $config_d] eq "AO32x1_ASAP7_75t_R"} "CONFIG\[0\] is an AO32"
set config_logic [driver_inst $config_d]
set write_data_0 [input_buffer {ahb_hwdata[0]}]
expect {[pin_net $config_logic A2] eq $write_data_0 && [pin_net $config_logic A3] eq $write_data_0} \
    "CONFIG\[0\] loads HWDATA\[0\] on A2 and A3"
expect {[is_inverse [pin_net $config_logic B1] [qn $config_sibling]]} "CONFIG\[0\] holds its value on B1"
set load_config [pin_net $config_logic A1]
set keep_config [pin_net $config_logic B2]
expect {[driver_master $load_config] eq "AND3x1_ASAP7_75t_R"} "the CONFIG load is an AND3"
expect {[pin_net [driver_inst $load_config] C] eq $reset_n} "the CONFIG load is gated by the reset on C"
set write_phase [inverted [qn [register u_ahb.write_phase]]]
expect {[pin_net [driver_inst $load_config] B] eq $write_phase} "the CONFIG load takes the write phase on B"
set address_config [pin_net [driver_inst $load_config] A]

set enable_logic [driver_inst [pin_net [driver_inst $enable_d] A]]
expect {[[$enable_logic getMaster] getName] eq "AO32x1_ASAP7_75t_R"} "IRQ_ENABLE\[0\] is an AO32"
expect {[pin_net $enable_logic A2] eq $write_data_0} "IRQ_ENABLE\[0\] loads HWDATA\[0\] on A2"
set write_enable [pin_net $enable_logic A1]
set write_enable_n [pin_net $enable_logic B2]
expect {[is_inverse $write_enable_n $write_enable]} "IRQ_ENABLE\[0\] holds on the inverse of its write"
expect {[driver_master $write_enable] eq "AND2x2_ASAP7_75t_R"} "the IRQ_ENABLE write is an AND2"
expect {[pin_net [driver_inst $write_enable] A] eq $write_phase} "the IRQ_ENABLE write takes the write phase on A"
set address_enable [pin_net [driver_inst $write_enable] B]

# STATUS CAPTURE
# IRQ_STATUS[0] is an AO33: the held bit with its clear on A, the frame's done event in the capture cycle on B.
set status_sibling [register {u_ahb.irq_status[0]}]
set status_d [pin_net $status_sibling D]
expect {[driver_master $status_d] eq "AO33x2_ASAP7_75t_R"} "IRQ_STATUS\[0\] is an AO33"
set status_logic [driver_inst $status_d]
expect {[pin_net $status_logic A1] eq $reset_n && [pin_net $status_logic B1] eq $reset_n} \
    "IRQ_STATUS\[0\] is gated by the reset on A1 and B1"
expect {[is_inverse [pin_net $status_logic A2] [qn $status_sibling]]} "IRQ_STATUS\[0\] holds its value on A2"
set clear_0 [pin_net $status_logic A3]
expect {[driver_master $clear_0] eq "NAND2xp33_ASAP7_75t_R" && [pin_net [driver_inst $clear_0] B] eq $write_data_0} \
    "the IRQ_STATUS\[0\] clear is a NAND2 of the write and HWDATA\[0\]"
set write_status [pin_net [driver_inst $clear_0] A]
expect {[driver_master $write_status] eq "AND2x2_ASAP7_75t_R"} "the IRQ_STATUS write is an AND2"
expect {[pin_net [driver_inst $write_status] A] eq $write_phase} "the IRQ_STATUS write takes the write phase on A"
set address_status [pin_net [driver_inst $write_status] B]
set events [register {u_link.cross_status_events[0]}]
expect {[is_inverse [pin_net $status_logic B2] [qn $events]]} "IRQ_STATUS\[0\] takes the done event on B2"
set done_event [pin_net $status_logic B2]
set status_capture [pin_net $status_logic B3]

# SNAPSHOT FIELDS
# Every flop has only QN; the inverters that revision 2 put on the weight's snapshot give the values.
set converged_n [qn [register u_link.cross_status_last_converged]]
set weight {}
set weight_n {}
for {set bit 0} {$bit < 9} {incr bit} {
    set net [qn [register "u_link.cross_status_last_weight\[$bit\]"]]
    lappend weight_n $net
    lappend weight [inverted $net]
}
set write_data_3 [input_buffer {ahb_hwdata[3]}]

# READ DECODES AND OUTPUTS
set read_phase_n [qn [register u_ahb.read_phase]]
set read_phase [inverted $read_phase_n]
set address_config_n [inverted $address_config]
set read_3 [output_buffer {ahb_hrdata[3]}]
set read_3_old [pin_net $read_3 A]
set irq_buffer [output_buffer irq]
set irq_old [pin_net $irq_buffer A]
set read_8 [output_buffer {ahb_hrdata[8]}]
expect {[driver_master [pin_net $read_8 A]] eq "AND2x2_ASAP7_75t_R"} "ID\[8\] is cleared by revision 2's AND2"
set read_8_release [pin_net [driver_inst [pin_net $read_8 A]] A]

# CLOCKS
# Each of the six flops takes the leaf of the fabric tree whose buffer stands nearest it: the status a leaf that
# clocks IRQ_STATUS[2:0], the threshold and the enable any leaf but the one that feeds the control register's gate.
# The gate cannot serve them. Its output drives CONFIG[4:0] and IRQ_ENABLE[2:0] within 2 um, and the nearest five
# spare flops stand 4 to 54 um away. Wired to them directly, its net saw 90 ps of clock slew at the typical corner
# against the limit of 60; behind spare buffers, the slowest cells of the kit at the slow corner, they were clocked
# 103 ps after the earliest register of the fabric tree, against a skew limit of 80 ps. On a leaf they are clocked
# with the tree's other registers. The reset and hold terms that each flop's D logic has in any case keep its value
# between writes, so the flop takes the same value at every edge as behind the gate, which opens only for a write or
# the reset.
set control_gate [instance u_ahb.u_control_gate.u_cell]
set control_clock [pin_net $control_gate GCLK]
expect {[pin_net $config_sibling CLK] eq $control_clock && [pin_net $enable_sibling CLK] eq $control_clock} \
    "CONFIG and IRQ_ENABLE hang on the control gate"
set status_clocks [lsort -unique [lmap bit {0 1 2} { pin_net [register "u_ahb.irq_status\[$bit\]"] CLK }]]
set gate_input [pin_net $control_gate CLK]
set fabric_leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_fab_clk [$net getName]] && $net ne $gate_input} { lappend fabric_leaves $net }
}
if {![llength $fabric_leaves]} { error "eco: no leaf of the fabric tree besides the control gate's" }
foreach net $status_clocks {
    if {$net ni $fabric_leaves} { error "eco: IRQ_STATUS is clocked from [$net getName], which is no leaf of the fabric tree" }
}

# SPARE GROUPS
# A spare is free while every input is on its group's tie net and its output is open.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} [$inst getName] -> column row kind index]} {
        dict lappend groups ${column}_$row $inst
    }
}
if {![dict size $groups]} { error "eco: the database has no spare cells" }
proc spare_kind {inst} { lindex [split [$inst getName] _] 3 }
proc tie_net {group} {
    set net [[ord::get_db_block] findNet spare_${group}_tie]
    if {$net eq "NULL"} { error "eco: no tie net for spare group $group" }
    return $net
}
dict for {group members} $groups {
    set tie [tie_net $group]
    foreach inst $members {
        if {[spare_kind $inst] eq "TIELOx1"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal] ? $net ne $tie : $net ne "NULL"} {
                error "eco: spare [$inst getName] is not free"
            }
        }
    }
}

# THE CHANGE
# One row a cell: role, spare kind, and each pin with its net, given as a net of revision 2 or as the name of a new
# net. The flops store the registers' values, so each QN is the inverse and an inverter gives the value where
# it is needed. Role names are those of the new nets, which are named eco3_net_ROLE.
set change {}
proc cell {role kind connections} {
    global change
    lappend change [list $role $kind $connections]
}

# FLOPS
# The status flop takes the group nearest the snapshot, whose fields reach it within the crossing's bound. The five
# flops of the threshold and the enable take the groups nearest the control register's clock gate after it. Their
# clocks are chosen once they are placed, below.
cell status SDFHx1 [dict create D status_next QN status_n]
for {set bit 0} {$bit < 4} {incr bit} {
    cell threshold_$bit SDFHx1 [dict create D threshold_next_$bit QN threshold_n_$bit]
}
cell enable SDFHx1 [dict create D enable_next QN enable_n]

# IRQ_STATUS[3]
# The snapshot's fields must reach the status flop within the crossing's bound of one core period, so the compare is
# kept shallow: it runs from the weight's bit 0 up, each stage the majority of the weight's inverse, the threshold
# and the stage below, in alternating polarity, with the flops' QN taken directly wherever the polarity allows.
cell at_most_0_n NOR2xp33 [dict create A [lindex $weight_n 0] B threshold_0 Y at_most_0_n]
cell pass_1_n NOR2xp33 [dict create A [lindex $weight_n 1] B threshold_1 Y pass_1_n]
cell below_1_n NAND2xp5 [dict create A [lindex $weight_n 1] B threshold_1 Y below_1_n]
cell at_most_1 OAI21xp5 [dict create A1 at_most_0_n A2 pass_1_n B below_1_n Y at_most_1]
cell pass_2 NAND2xp5 [dict create A [lindex $weight 2] B threshold_n_2 Y pass_2]
cell below_2 NOR2xp33 [dict create A [lindex $weight 2] B threshold_n_2 Y below_2]
cell at_most_2_n AOI21xp5 [dict create A1 at_most_1 A2 pass_2 B below_2 Y at_most_2_n]
cell pass_3_n NOR2xp33 [dict create A [lindex $weight_n 3] B threshold_3 Y pass_3_n]
cell below_3_n NAND2xp5 [dict create A [lindex $weight_n 3] B threshold_3 Y below_3_n]
cell at_most OAI21xp5 [dict create A1 at_most_2_n A2 pass_3_n B below_3_n Y at_most]

# a weight of at least 1 with bits 8 to 4 clear, in the capture cycle of a done frame that did not converge
cell zero_0_1 NOR2xp33 [dict create A [lindex $weight 0] B [lindex $weight 1] Y zero_0_1]
cell zero_2_3 NOR2xp33 [dict create A [lindex $weight 2] B [lindex $weight 3] Y zero_2_3]
cell high_4_5 NAND2xp5 [dict create A [lindex $weight_n 4] B [lindex $weight_n 5] Y high_4_5]
cell high_6_7 NAND2xp5 [dict create A [lindex $weight_n 6] B [lindex $weight_n 7] Y high_6_7]
cell clear_4_7 NOR2xp33 [dict create A high_4_5 B high_6_7 Y clear_4_7]
cell high_8_or_converged NAND2xp5 [dict create A [lindex $weight_n 8] B $converged_n Y high_8_or_converged]
cell no_done_event NAND2xp5 [dict create A $done_event B capture Y no_done_event]
cell capped_frame NOR2xp33 [dict create A high_8_or_converged B no_done_event Y capped_frame]
cell no_event NAND2xp5 [dict create A clear_4_7 B capped_frame Y no_event]
cell event_gate AOI21xp5 [dict create A1 zero_0_1 A2 zero_2_3 B no_event Y event_gate]
cell status_next AO22x1 [dict create A1 at_most A2 event_gate B1 status B2 status_kept Y status_next]

# The fabric's terms: the capture cycle outside reset, and the held bit, which a write of 1 to bit 3 or the reset
# clears. An event in the cycle of the clearing write sets the bit again.
cell capture_n INVx1 [dict create A $status_capture Y capture_n]
cell capture NOR2xp33 [dict create A capture_n B $reset Y capture]
cell clear_n NAND2xp5 [dict create A $write_status B $write_data_3 Y clear_n]
cell clear_or_reset NAND2xp5 [dict create A clear_n B $reset_n Y clear_or_reset]
cell status_kept INVx1 [dict create A clear_or_reset Y status_kept]
cell status_value INVx1 [dict create A status_n Y status]

# IRQ_ENABLE[3] is cleared by the reset or loaded from HWDATA[3] on a write, and holds otherwise.
cell enable_zero OAI21xp5 [dict create A1 $write_enable_n A2 $write_data_3 B $reset_n Y enable_zero]
cell enable_next AOI21xp5 [dict create A1 $write_enable_n A2 enable_n B enable_zero Y enable_next]
cell enable_value INVx1 [dict create A enable_n Y enable]

# CONFIG[19:16] takes HWDATA[19:16] through its own input buffers, in the AO22 that repeats CONFIG[0]'s hold mux.
# The load decode's AND3 drives CONFIG[4:0] beside it, so a buffer takes the four far loads.
cell load_config_far BUFx2 [dict create A $load_config Y load_config_far]
for {set bit 0} {$bit < 4} {incr bit} {
    set port "ahb_hwdata\[[expr {16 + $bit}]\]"
    cell threshold_data_$bit BUFx2 [dict create A [port_net $port] Y threshold_data_$bit]
    cell threshold_next_$bit AO22x1 [dict create A1 load_config_far A2 threshold_data_$bit B1 $keep_config \
        B2 threshold_$bit Y threshold_next_$bit]
    cell threshold_value_$bit INVx1 [dict create A threshold_n_$bit Y threshold_$bit]
}

# IRQ
cell irq_old_n INVx1 [dict create A $irq_old Y irq_old_n]
cell irq OAI21xp5 [dict create A1 status_n A2 enable_n B irq_old_n Y irq]

# READ DATA
# Bit 3 gains IRQ_STATUS[3] and IRQ_ENABLE[3]; the AO22 with both B pins on the old term is an AO21. Bits 19 to 16
# gain CONFIG[19:16] beside revision 2's LAST[24:16], each made inverted by an AOI21 and turned back by an inverter,
# which drives the way to the output buffer. A buffer spreads the select to the four groups.
cell read_3_term AO22x1 [dict create A1 $address_status A2 status B1 $address_enable B2 enable Y read_3_term]
cell read_3 AO22x1 [dict create A1 $read_phase A2 read_3_term B1 $read_3_old B2 $read_3_old Y read_3]
cell select_config NOR2xp33 [dict create A $read_phase_n B $address_config_n Y select_config]
cell select_config_far BUFx2 [dict create A select_config Y select_config_far]
set read_high {}
for {set bit 0} {$bit < 4} {incr bit} {
    set buffer [output_buffer "ahb_hrdata\[[expr {16 + $bit}]\]"]
    set role read_[expr {16 + $bit}]
    cell ${role}_n AOI21xp5 [dict create A1 select_config_far A2 threshold_$bit B [pin_net $buffer A] Y ${role}_n]
    cell $role INVx1 [dict create A ${role}_n Y $role]
    lappend read_high $buffer $role
}

# GROUPS USED
# The groups nearest the register block's logic are taken, as many as the change needs of each kind and at least
# one a flop.
set demand {}
foreach row $change { dict incr demand [lindex $row 1] }
set register_block [mean [lmap inst [list $config_sibling $enable_sibling $status_sibling \
    [register {u_ahb.irq_status[1]}] [register u_ahb.read_phase] $control_gate] { centre $inst }]]
set group_order [lsort -real -index 1 [lmap group [dict keys $groups] {
    list $group [distance $register_block [mean [lmap inst [dict get $groups $group] { centre $inst }]]]
}]]
set used_groups {}
set supply {}
foreach entry $group_order {
    set enough 1
    dict for {kind count} $demand {
        if {![dict exists $supply $kind] || [dict get $supply $kind] < $count} { set enough 0 }
    }
    if {$enough} break
    lappend used_groups [lindex $entry 0]
    foreach inst [dict get $groups [lindex $entry 0]] { dict incr supply [spare_kind $inst] }
}
dict for {kind count} $demand {
    if {![dict exists $supply $kind] || [dict get $supply $kind] < $count} { error "eco: too few spare $kind cells" }
}
puts [format "eco: groups used %s, by distance from the register block at (%s, %s) um" [join $used_groups {, }] \
    [um [lindex $register_block 0]] [um [lindex $register_block 1]]]

# CONNECTIONS
# The spares and their tie nets are marked against repair, which also makes the database refuse a new connection:
# the mark is lifted for the edit and set again after it.
set new_nets {}
proc new_net {name} {
    global block new_nets
    set full eco3_net_$name
    set net [$block findNet $full]
    if {$net eq "NULL"} {
        if {$name in $new_nets} { error "eco: net $full was lost" }
        set net [odb::dbNet_create $block $full]
        if {$net eq "NULL"} { error "eco: cannot create $full" }
        lappend new_nets $name
    } elseif {$name ni $new_nets} {
        error "eco: revision 2 already has a net $full"
    }
    return $net
}
proc net_of {net} {
    if {[string match "*_p_odb__dbNet" $net]} { return $net }
    new_net $net
}
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set new_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_held
    $inst setDoNotTouch $held
}

# CHOICE OF SPARES
# A first choice takes, row by row, the free spare of the row's kind nearest the cells that it joins: a net of
# revision 2 counts where its driver stands, a new net where its cells chosen so far stand, and a flop goes near the
# registers of its field. The wiring that the choice is judged by is the sum over the touched nets of the distances
# from each net's driver to its loads, each net as a share of its driver's reach, so that weak spares get the short
# nets.
set anchors [dict create status [lmap inst [list $status_sibling [register {u_link.cross_status_last_weight[0]}] \
    $events] { centre $inst }]]
foreach role {threshold_0 threshold_1 threshold_2 threshold_3 enable} {
    dict set anchors $role [list [centre $control_gate]]
}
# The wire length, in um from a net's driver summed over its loads, at which each driver comes to the slew limit at
# the slow corner. The estimates of trial runs gave about 40% more than the routed layout. A NOR2xp33 came to
# 0.33 ns on a wire routed to 34 um, 27 um apart by this measure. A flop's QN also drives the next scan input, which
# the stitch below adds after the choice, so its functional loads get 60 of its 100 um.
set reach_um {NOR2xp33 24 AOI21xp5 35 OAI21xp5 35 NAND2xp5 50 INVx1 65 AO22x1 85 SDFHx1 60 BUFx2 140}
proc reach {master} {
    global reach_um dbu
    set kind [regsub {_ASAP7_75t_\w+$} $master {}]
    if {[dict exists $reach_um $kind]} { return [expr {[dict get $reach_um $kind] * $dbu}] }
    if {![regexp {x(p?)([0-9]+)} $kind -> fraction size]} { return [expr {90.0 * $dbu}] }
    set strength [expr {$fraction eq "p" ? double("0.$size") : double($size)}]
    expr {min(3.0, $strength) * 90.0 * $dbu}
}
# The new terms of the outputs end at the output buffers, which the ECO rewires after the spares.
set fixed [dict create eco3_net_irq [list [centre $irq_buffer]] eco3_net_read_3 [list [centre $read_3]]]
foreach {buffer role} $read_high { dict set fixed eco3_net_$role [list [centre $buffer]] }
set members {}
set role_nets {}
set drivers {}
set weights {}
set sources {}
foreach row $change {
    lassign $row role kind connections
    dict for {pin net} $connections {
        if {[string match "*_p_odb__dbNet" $net]} {
            set key [$net getName]
            if {![dict exists $fixed $key]} {
                dict set fixed $key [concat [lmap iterm [$net getITerms] { centre [$iterm getInst] }] \
                    [lmap bterm [$net getBTerms] { centre $bterm }]]
                if {[llength [$net getBTerms]]} {
                    dict set drivers $key [centre [lindex [$net getBTerms] 0]]
                    dict set weights $key [expr {1.0 / (200.0 * $dbu)}]
                } else {
                    dict set drivers $key [centre [driver_inst $net]]
                    dict set weights $key [expr {1.0 / [reach [driver_master $net]]}]
                }
            }
        } else {
            set key eco3_net_$net
            if {![dict exists $fixed $key]} { dict set fixed $key {} }
            if {$pin in {Y QN}} {
                dict set weights $key [expr {1.0 / [reach $kind]}]
                dict set sources $key $role
            }
        }
        dict lappend members $key $role
        dict lappend role_nets $role $key
    }
}
set spare_points {}
set pool {}
foreach group $used_groups {
    foreach inst [dict get $groups $group] {
        dict set spare_points [$inst getName] [centre $inst]
        dict lappend pool [spare_kind $inst] [$inst getName]
    }
}
set assigned {}
set owner {}
foreach row $change {
    lassign $row role kind connections
    if {[dict exists $anchors $role]} {
        set points [dict get $anchors $role]
    } else {
        set points {}
        foreach key [dict get $role_nets $role] {
            if {[dict exists $drivers $key]} {
                lappend points [dict get $drivers $key]
                continue
            }
            foreach other [dict get $members $key] {
                if {[dict exists $assigned $other]} {
                    lappend points [dict get $spare_points [dict get $assigned $other]]
                }
            }
        }
        if {![llength $points]} { error "eco: $role joins no placed cell" }
    }
    set point [mean $points]
    set best ""
    set best_distance Inf
    foreach name [dict get $pool $kind] {
        if {[dict exists $owner $name]} continue
        set here [distance $point [dict get $spare_points $name]]
        if {$here < $best_distance} {
            set best $name
            set best_distance $here
        }
    }
    if {$best eq ""} { error "eco: no free spare $kind left" }
    dict set assigned $role $best
    dict set owner $best $role
}
# A net that uses more than 80% of its driver's reach costs fifty times as much for the excess.
proc net_length {key} {
    global fixed members assigned spare_points weights drivers sources
    set loads [dict get $fixed $key]
    if {[dict exists $drivers $key]} {
        set source [dict get $drivers $key]
    } else {
        set source [dict get $spare_points [dict get $assigned [dict get $sources $key]]]
    }
    foreach role [lsort -unique [dict get $members $key]] {
        if {[dict exists $sources $key] && [dict get $sources $key] eq $role} continue
        lappend loads [dict get $spare_points [dict get $assigned $role]]
    }
    set length 0.0
    foreach point $loads {
        set length [expr {$length + abs([lindex $point 0] - [lindex $source 0]) \
            + abs([lindex $point 1] - [lindex $source 1])}]
    }
    set share [expr {$length * [dict get $weights $key]}]
    expr {100.0 * ($share + 50.0 * max(0.0, $share - 0.8))}
}
proc roles_length {roles} {
    global role_nets
    set keys {}
    foreach role $roles { lappend keys {*}[dict get $role_nets $role] }
    set length 0.0
    foreach key [lsort -unique $keys] { set length [expr {$length + [net_length $key]}] }
    return $length
}
set first_length [roles_length [dict keys $assigned]]
# Moves of each cell to another spare of its kind, or swaps of the two, are kept while they shorten the wiring; the
# flops stay where the first choice put them.
set movable [lmap row $change { if {[lindex $row 1] eq "SDFHx1"} continue; lindex $row 0 }]
set kinds [dict create {*}[concat {*}[lmap row $change { list [lindex $row 0] [lindex $row 1] }]]]
proc try_step {role name} {
    global assigned owner
    set mine [dict get $assigned $role]
    if {$name eq $mine} { return 0 }
    set other [expr {[dict exists $owner $name] ? [dict get $owner $name] : ""}]
    set touched [expr {$other eq "" ? [list $role] : [list $role $other]}]
    set before [roles_length $touched]
    dict set assigned $role $name
    if {$other ne ""} { dict set assigned $other $mine }
    if {[roles_length $touched] < $before - 0.01} {
        dict set owner $name $role
        if {$other ne ""} { dict set owner $mine $other } else { dict unset owner $mine }
        return 1
    }
    dict set assigned $role $mine
    if {$other ne ""} { dict set assigned $other $name }
    return 0
}
for {set pass 1} {$pass <= 20} {incr pass} {
    set improved 0
    foreach role $movable {
        foreach name [dict get $pool [dict get $kinds $role]] { incr improved [try_step $role $name] }
    }
    if {!$improved} break
}
puts [format "eco: cost of the change's wiring %.0f at the first choice, %.0f after %d passes of moves" \
    $first_length [roles_length [dict keys $assigned]] $pass]

# CONNECTING THE SPARES
set taken {}
set chosen {}
foreach row $change {
    lassign $row role kind connections
    set inst [instance [dict get $assigned $role]]
    dict set taken [$inst getName] $role
    dict set chosen $role $inst
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        rewire $iterm [net_of $net]
    }
}

# Each flop takes the nearest of its leaves, by the distance from the leaf's buffer.
proc nearest_leaf {flop nets} {
    lindex [lsort -real -index 1 [lmap net $nets { list $net [distance [centre $flop] [centre [driver_inst $net]]] }]] 0 0
}
set flop_clocks {}
foreach role {status threshold_0 threshold_1 threshold_2 threshold_3 enable} {
    set flop [dict get $chosen $role]
    set leaf [nearest_leaf $flop [expr {$role eq "status" ? $status_clocks : $fabric_leaves}]]
    rewire [$flop findITerm CLK] $leaf
    lappend flop_clocks "$role [$leaf getName]"
}

# OUTPUTS
# The output buffers of irq, HRDATA[3] and HRDATA[19:16] take the new terms. ID[8] reads 1 again as in release
# 1.0, so its buffer goes back to the term ahead of revision 2's AND2, which is left without a load.
rewire [$irq_buffer findITerm A] [new_net irq]
rewire [$read_3 findITerm A] [new_net read_3]
foreach {buffer role} $read_high { rewire [$buffer findITerm A] [new_net $role] }
rewire [$read_8 findITerm A] $read_8_release

# SCAN
# The fabric chain is the one that starts at scan_in[7]. It is cut where a flop's QN drives the next scan input
# directly and the six flops make the shortest detour: a nearest-neighbour tour from the flop ahead of the cut, which
# ends on the spare flop nearest the flop behind it, so that no QN carries a long wire back to the cut besides its
# own loads. They keep that flop's scan enable net.
set flops [lmap row [lsearch -all -inline -index 1 -exact $change SDFHx1] { dict get $chosen [lindex $row 0] }]
# The next scan input behind a net, through buffers and inverters, and whether the net drives it directly.
proc scan_next {net} {
    set nets [list $net]
    set direct 1
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} { return [list $iterm $direct] }
                if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} { lappend further [pin_net $inst Y] }
            }
        }
        set nets $further
        set direct 0
    }
    return {}
}
lassign [scan_next [port_net {scan_in[7]}]] link direct
if {$link eq ""} { error "eco: scan_in\[7\] reaches no scan input" }
set chain {}
set links {}
while {$link ne ""} {
    set flop [$link getInst]
    if {$flop in $chain} { error "eco: the fabric chain reaches [$flop getName] twice" }
    lappend chain $flop
    lappend links $direct
    lassign [scan_next [qn $flop]] link direct
}
if {![string match *fab_clk* [[pin_net [lindex $chain 0] CLK] getName]]} {
    error "eco: the chain from scan_in\[7\] starts on no fabric clock leaf"
}
proc tour {start flops} {
    set order {}
    set here [centre $start]
    set length 0.0
    while {[llength $flops]} {
        set next [lindex [lsort -real -index 1 [lmap flop $flops { list $flop [distance $here [centre $flop]] }]] 0]
        lappend order [lindex $next 0]
        set length [expr {$length + [lindex $next 1]}]
        set here [centre [lindex $next 0]]
        set flops [lsearch -all -inline -not -exact $flops [lindex $next 0]]
    }
    list $order $length $here
}
set best ""
set best_length Inf
for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    if {![lindex $links [expr {$index + 1}]]} continue
    set ahead [lindex $chain $index]
    set behind [lindex $chain [expr {$index + 1}]]
    set final [lindex [lsort -real -index 1 [lmap flop $flops { list $flop [distance [centre $flop] [centre $behind]] }]] 0 0]
    lassign [tour $ahead [lsearch -all -inline -not -exact $flops $final]] order length last
    lappend order $final
    set length [expr {$length + [distance $last [centre $final]] + [distance [centre $final] [centre $behind]] \
        - [distance [centre $ahead] [centre $behind]]}]
    if {$length < $best_length} {
        set best [list $ahead $behind $order]
        set best_length $length
    }
}
lassign $best ahead behind scan_order
set scan_enable [pin_net $ahead SE]
set previous [qn $ahead]
foreach flop $scan_order {
    rewire [$flop findITerm SE] $scan_enable
    rewire [$flop findITerm SI] $previous
    set previous [qn $flop]
}
rewire [$behind findITerm SI] $previous
set chain_length [expr {[llength $chain] + [llength $scan_order]}]
puts [format "eco: fabric chain from scan_in\[7\] cut between %s and %s, detour %.1f um, %d flops before and %d after" \
    [$ahead getName] [$behind getName] [expr {$best_length / $dbu}] [llength $chain] $chain_length]

# NO CELL CHANGED
proc check_cells {} {
    global block cells
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} { error "eco: cell $name was added" }
        lassign [dict get $cells $name] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            error "eco: cell $name changed"
        }
        incr count
    }
    if {$count != [dict size $cells]} { error "eco: [expr {[dict size $cells] - $count}] cells were removed" }
}
check_cells

# CHANGED NETS
# Nets that lost a pin, nets that only gained pins, and new nets.
proc changed_nets {} {
    global block pins
    set lost {}
    set gained {}
    set created {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name]} {
            lappend created $name
            continue
        }
        set before [dict get $pins $name]
        set now [net_pins $net]
        if {$before eq $now} continue
        if {[llength [lmap pin $before { if {$pin in $now} continue; set pin }]]} {
            lappend lost $name
        } else {
            lappend gained $name
        }
    }
    list [lsort $lost] [lsort $gained] [lsort $created]
}

# TIMING
# Nets that the ECO left alone keep the parasitics of revision 2's sign-off; the changed ones get estimates from
# where their cells stand. The sign-off files are copied without the changed nets and read over the estimates.
proc filter_parasitics {} {
    global reports start_parasitics
    set skip {}
    foreach name [concat {*}[changed_nets]] { dict set skip [string map {\\ {}} $name] 1 }
    set start_parasitics {}
    foreach corner {slow fast} file [list $::env(START_SPEF_SLOW) $::env(START_SPEF_FAST)] {
        set in [open $file]
        set filtered $reports/start_$corner.spef
        set out [open $filtered w]
        set names {}
        set keep 1
        set header 1
        set dropped 0
        while {[gets $in line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                set header 0
                set key [lindex $line 1]
                set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
                set keep [expr {![dict exists $skip $name]}]
                if {!$keep} { incr dropped }
            } elseif {$header && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
                dict set names *$index $name
            }
            if {$keep} { puts $out $line }
            if {[string match {\*END*} $line]} { set keep 1 }
        }
        close $in
        close $out
        dict set start_parasitics $corner $filtered
    }
    return $dropped
}
proc parasitics {} {
    global start_parasitics
    estimate_parasitics -placement
    dict for {corner file} $start_parasitics { read_spef -corner $corner $file }
}
puts "eco: parasitics of revision 2's sign-off, [filter_parasitics] changed nets left to estimates"
parasitics
proc functional {} { set_case_analysis 0 [get_ports scan_en] }
proc shift_free {} { unset_case_analysis [get_ports scan_en] }
proc change_pins {} { get_pins -of_objects [get_nets eco3_net_*] }

# HOLD
# An endpoint that holds by less than the margin at the fast corner, scan shift included, and that the ECO made
# worse, gets a delay ahead of it: the free BUFx2, or the pair of free INVx1 of one group, nearest the endpoint. The
# pair serves as well as a buffer and keeps the delay near the register, where a distant buffer would load a weak
# driver with a long wire. The margin covers the estimates of the new wires.
proc hold_delay {inst} {
    global groups taken
    set best {}
    set best_distance Inf
    dict for {group members} $groups {
        set buffers {}
        set inverters {}
        foreach spare $members {
            if {[dict exists $taken [$spare getName]]} continue
            switch [spare_kind $spare] {
                BUFx2 { lappend buffers [list $spare] }
                INVx1 { lappend inverters $spare }
            }
        }
        if {[llength $inverters] >= 2} { lappend buffers [lrange $inverters 0 1] }
        foreach cells $buffers {
            set here [distance [mean [lmap spare $cells { centre $spare }]] [centre $inst]]
            if {$here < $best_distance - 0.5} {
                set best $cells
                set best_distance $here
            }
        }
    }
    return $best
}
# A register of revision 2 whose input net the ECO left alone is not repaired here. Only its clock can have moved,
# where a leaf gained a spare flop, and the estimate of the changed clock net, made afresh from the cells' places, is
# far from the routed one, while a repair would take spares from distant groups. The sign-off times these registers
# on the routed wires.
set nets_changed_by_eco [concat {*}[changed_nets]]
set repairs 0
for {set round 0} {$round < 4} {incr round} {
    shift_free
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max $margin]
    set done {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {$pin in $done || [dict exists $hold_before $pin] && [dict get $hold_before $pin] - $slack < 1.0} continue
        set slash [string last / $pin]
        set inst [instance [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {![dict exists $taken [$inst getName]] && [[$iterm getNet] getName] ni $nets_changed_by_eco} continue
        lappend done $pin
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ni {D SI}} {
            error "eco: hold at $pin, which is no flop's data or scan input"
        }
        set delay_cells [hold_delay $inst]
        if {![llength $delay_cells]} { error "eco: no free spare buffer or inverter pair for the hold at $pin" }
        incr repairs
        set role hold_$repairs
        puts [format "eco: hold at %s %.1f ps, %s ahead of it" $pin $slack [join [lmap cell $delay_cells { $cell getName }] { and }]]
        set input [$iterm getNet]
        rewire $iterm [new_net $role]
        foreach cell $delay_cells step [expr {[llength $delay_cells] == 1 ? {{}} : {_first {}}}] {
            set kind [spare_kind $cell]
            dict set taken [$cell getName] $role$step
            dict set chosen $role$step $cell
            lappend change [list $role$step $kind {}]
            rewire [$cell findITerm A] $input
            rewire [$cell findITerm Y] [new_net $role$step]
            set input [new_net $role$step]
        }
    }
    if {![llength $done]} break
    filter_parasitics
    parasitics
}
check_cells

# REPORTS
# Setup is judged in functional mode, hold with scan_en free, on the estimates of the changed nets.
functional
report_checks -through [change_pins] -corner slow -path_delay max -group_path_count 30 -sort_by_slack \
    -fields {slew cap} -digits 1 > $reports/setup_change.rpt
set setup_change [[lindex [find_timing_paths -through [change_pins] -path_delay max -corner slow] 0] slack]
set setup [worst_slack -corner slow -max]
shift_free
report_checks -through [change_pins] -corner fast -path_delay min -group_path_count 30 -sort_by_slack \
    -fields {slew cap} -digits 1 > $reports/hold_change.rpt
set hold_change [[lindex [find_timing_paths -through [change_pins] -path_delay min -corner fast] 0] slack]
set hold [worst_slack -corner fast -min]
report_checks -corner fast -path_delay min -group_path_count 20 -format end -digits 1 > $reports/hold_fast.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $reports/hold_fast.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -path_group fab_clk -fields {slew cap} -digits 1 \
    >> $reports/hold_fast.rpt
functional
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1 > $reports/setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
dict for {corner file} $start_parasitics { file delete $file }
set lines [list \
    [format "new paths: slow setup wns %.1f ps (functional), fast hold wns %.1f ps (scan_en free)" \
        [sta::time_sta_ui $setup_change] [sta::time_sta_ui $hold_change]] \
    [format "whole layout: slow setup wns %.1f ps (functional), fast hold wns %.1f ps (scan_en free)" $setup $hold]]

# WIRES
# A net that lost a pin loses its wires, since they would reach a pin that now belongs to another net. A net that
# only gained pins keeps its wires, which stay a valid part of it.
lassign [changed_nets] lost gained created
foreach name $lost {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach name $created {
    if {[[$block findNet $name] getWire] ne "NULL"} { error "eco: new net $name has wires" }
}
set changed [concat $lost $gained $created]
set list [open $reports/changed_nets.txt w]
puts $list "# Nets whose pins changed in the ECO of revision 3, one a line."
puts $list "# The first [llength $lost] lost a pin, and their wires were destroyed."
puts $list "# The next [llength $gained] only gained pins, and their wires were kept."
puts $list "# The last [llength $created] are new and have no wires."
puts $list [join $changed \n]
close $list

# SAVE
write_db $reports/eco.odb
write_def $reports/eco.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $reports/eco.v

# SUMMARY
set used_kinds {}
set used_by_group {}
foreach row $change {
    lassign $row role kind
    set inst [dict get $chosen $role]
    regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> group
    dict incr used_kinds $kind
    dict incr used_by_group $group
    lappend lines [format "spare %-5s %-22s %s" $group [$inst getName] $role]
}
set total 0
dict for {group members} $groups {
    incr total [llength [lsearch -all -not -glob [lmap inst $members { spare_kind $inst }] TIELO*]]
}
lappend lines "spares used [llength $change], [join [lmap {kind count} $used_kinds { list $kind $count }] {, }]" \
    "spares used by group: [join [lmap {group count} [lsort -stride 2 $used_by_group] { list $group $count }] {, }]" \
    "spares left [expr {$total - [llength $change]}] of $total, tie cells aside; hold buffers $repairs" \
    "nets changed [llength $changed]: [llength $lost] lost a pin, [llength $gained] gained pins,\
        [llength $created] new" \
    "fabric chain from scan_in\[7\]: $chain_length flops" \
    "flop clocks: [join $flop_clocks {, }]"
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
foreach line $lines { puts "eco: $line" }
