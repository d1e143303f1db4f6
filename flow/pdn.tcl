set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M8 AND M9 MESH
# The mesh goes first and the rails second. Built the other way, pdngen cuts every M8 strap at the stacks of the
# other net and then drops the pieces, which leaves M9 alone to spread the current across the die. Each M8 strap lies
# centred on a rail of its own net and is narrow enough to clear the stacks on the rails beside it.
# pdngen's default cut pitch breaks the deck's V6 and V8 spacing, so every stack and array gets a pitch of its own.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid mesh -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
    -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET) -extend_to_boundary
add_pdn_stripe -grid mesh -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
    -offset $::env(PDN_M9_OFFSET) -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# M8 CLEAR OF THE MACROS
# An M8 strap along a macro rail of the other net keeps that rail's stack out, so the M8 straps stop at the macros
# and every macro rail reaches M9 through stacks of its own. A piece of strap that keeps no M9 strap of its net is
# dropped with its vias.
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [[$via getBottomLayer] getName]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps_m8 {}
    set straps_m9 {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[via_bottom $box] eq "M8"} { lappend vias $box }
                continue
            }
            switch [[$box getTechLayer] getName] {
                M8 { lappend straps_m8 $box }
                M9 { lappend straps_m9 [list [$box xMin] [$box xMax]] }
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set kept {}
    set cut 0
    foreach strap $straps_m8 {
        set pieces [list [list [$strap xMin] [$strap xMax]]]
        foreach macro $macro_boxes {
            if {[$macro yMin] >= [$strap yMax] || [$macro yMax] <= [$strap yMin]} continue
            set next {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {[$macro xMax] <= $x0 || [$macro xMin] >= $x1} { lappend next $piece; continue }
                if {[$macro xMin] > $x0} { lappend next [list $x0 [$macro xMin]] }
                if {[$macro xMax] < $x1} { lappend next [list [$macro xMax] $x1] }
            }
            set pieces $next
        }
        if {[llength $pieces] == 1 && $pieces eq [list [list [$strap xMin] [$strap xMax]]]} {
            lappend kept [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
            continue
        }
        incr cut
        set layer [$strap getTechLayer]
        set y0 [$strap yMin]
        set y1 [$strap yMax]
        odb::dbSBox_destroy $strap
        foreach piece $pieces {
            lassign $piece x0 x1
            set reaches 0
            foreach m9 $straps_m9 {
                if {[lindex $m9 0] >= $x0 && [lindex $m9 1] <= $x1} { set reaches 1 }
            }
            if {!$reaches} continue
            odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
            lappend kept [list $x0 $y0 $x1 $y1]
        }
    }
    set dropped 0
    foreach via $vias {
        lassign [$via getViaXY] x y
        set covered 0
        foreach box $kept {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set covered 1; break }
        }
        if {!$covered} { odb::dbSBox_destroy $via; incr dropped }
    }
    puts "pdn: $cut $net_name M8 straps cut at the macros, $dropped M8 to M9 vias dropped"
}

# RAILS AND MACRO HOOKUP
# Rails on M1 and M2 reach the M9 straps through stacked vias, held to two cuts across so that they leave most of the
# tracks under the straps to the signals on M3 to M7.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
# The upright macros have their M4 rails across the M9 straps, which drop a stack onto each. The banks draw several
# milliwatts through a few short rails, so their stacks take six cuts across. That is the most that keeps each pad on
# M5 to M7 within the deck's 640 nm width, and five would make the M5 pad an even multiple of its minimum width, which
# the deck forbids. The macro grid takes no halo of its own, and the rows are cut around the macros already, so no
# cell rail runs there.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
    -grid_over_pg_pins
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 6 -cut_pitch {0.114 0.114}
pdngen

# TIES UNDER THE M8 STRAPS
# pdngen puts no stack on a rail that runs under an M8 strap of its own net, so such a rail would reach the mesh only
# at the row's far ends. Each of those rails gets a copy of a finished stack, up to M8, wherever an M9 strap of its
# net crosses it.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stacks {}
    set patches {}
    set rails {}
    set straps_m8 {}
    set straps_m9 {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict lappend stacks [$box getViaXY] $box
                continue
            }
            if {[$box getWireShapeType] eq "DRCFILL"} {
                dict lappend patches [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $box
                continue
            }
            switch [[$box getTechLayer] getName] {
                M2 { dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]] }
                M8 { if {[$box dx] > [$box dy]} { lappend straps_m8 [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]] } }
                M9 { if {[$box dy] > [$box dx]} { lappend straps_m9 [expr {([$box xMin] + [$box xMax]) / 2}] } }
            }
        }
    }

    # a finished stack from M2 to M9, less its top via, with the patches that pdngen laid over its pads
    set template {}
    dict for {place vias} $stacks {
        set bottoms [lmap via $vias { via_bottom $via }]
        if {"M2" in $bottoms && "M8" in $bottoms} {
            set template [lmap via $vias { expr {[via_bottom $via] in {M1 M8} ? [continue] : $via} }]
            set template_place $place
            break
        }
    }
    set template_patches {}
    if {[dict exists $patches $template_place]} {
        foreach patch [dict get $patches $template_place] {
            if {[[$patch getTechLayer] getName] ne "M8"} { lappend template_patches $patch }
        }
    }
    if {![llength $template]} { error "no stack from M2 to M9 on $net_name to copy" }

    set wire [odb::dbSWire_create $net ROUTED]
    set ties 0
    foreach strap $straps_m8 {
        lassign $strap y x0 x1
        if {![dict exists $rails $y]} continue
        foreach x $straps_m9 {
            if {$x < $x0 || $x > $x1} continue
            if {[dict exists $stacks [list $x $y]] && "M2" in [lmap via [dict get $stacks [list $x $y]] { via_bottom $via }]} continue
            set on_rail 0
            foreach span [dict get $rails $y] { if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set on_rail 1 } }
            if {!$on_rail} continue
            lassign $template_place x_from y_from
            foreach patch $template_patches {
                odb::dbSBox_create $wire [$patch getTechLayer] [expr {[$patch xMin] + $x - $x_from}] \
                    [expr {[$patch yMin] + $y - $y_from}] [expr {[$patch xMax] + $x - $x_from}] \
                    [expr {[$patch yMax] + $y - $y_from}] DRCFILL
            }
            foreach via $template {
                if {[$via getTechVia] ne "NULL"} {
                    odb::dbSBox_create $wire [$via getTechVia] $x $y STRIPE
                } else {
                    odb::dbSBox_create $wire [$via getBlockVia] $x $y STRIPE
                }
            }
            incr ties
        }
    }
    puts "pdn: $ties ties from $net_name rails to the M8 straps above them"
}

# TIES FROM THE MACRO RAILS
# pdngen leaves some macro rails without a stack, in a pattern that follows no shape of the grid: a third or so of
# the rails on the intrinsic memories. Each crossing of such a rail with an M9 strap of its net gets a copy of a
# finished macro stack, so that every rail carries its share of the current.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stacks {}
    set patches {}
    set straps_m9 {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict lappend stacks [$box getViaXY] $box
                continue
            }
            if {[$box getWireShapeType] eq "DRCFILL"} {
                dict lappend patches [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $box
                continue
            }
            if {[[$box getTechLayer] getName] eq "M9" && [$box dy] > [$box dx]} {
                lappend straps_m9 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box dx] / 2}]]
            }
        }
    }

    # a finished stack from M4 to M9, with the patches that pdngen laid over its pads
    set template {}
    dict for {place vias} $stacks {
        set bottoms [lmap via $vias { via_bottom $via }]
        if {"M4" in $bottoms && "M8" in $bottoms && "M2" ni $bottoms} {
            set template $vias
            set template_place $place
            break
        }
    }
    if {![llength $template]} { error "no macro stack on $net_name to copy" }
    set template_patches [expr {[dict exists $patches $template_place] ? [dict get $patches $template_place] : {}}]

    set wire [odb::dbSWire_create $net ROUTED]
    set ties 0
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set iterm [$inst findITerm $net_name]
        if {$iterm eq "NULL"} continue
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} continue
                set rail [odb::Rect]
                $rail init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rail
                set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
                foreach strap $straps_m9 {
                    lassign $strap x half
                    if {$x - $half < [$rail xMin] || $x + $half > [$rail xMax]} continue
                    if {[dict exists $stacks [list $x $y]]} continue
                    lassign $template_place x_from y_from
                    foreach patch $template_patches {
                        odb::dbSBox_create $wire [$patch getTechLayer] [expr {[$patch xMin] + $x - $x_from}] \
                            [expr {[$patch yMin] + $y - $y_from}] [expr {[$patch xMax] + $x - $x_from}] \
                            [expr {[$patch yMax] + $y - $y_from}] DRCFILL
                    }
                    foreach via $template {
                        if {[$via getTechVia] ne "NULL"} {
                            odb::dbSBox_create $wire [$via getTechVia] $x $y STRIPE
                        } else {
                            odb::dbSBox_create $wire [$via getBlockVia] $x $y STRIPE
                        }
                    }
                    incr ties
                }
            }
        }
    }
    puts "pdn: $ties ties from $net_name macro rails to the M9 straps above them"
}

# CLEARANCE AT THE MACRO PINS
# A macro's signal pins end 24 nm from its edge, level with its rails. A stack whose M4 pad reaches within 40 nm of
# the pins breaks the deck's M4 spacing against the wire that meets each pin. The floorplan puts every pin edge
# between two M9 straps, so no stack may lie there.
set clearance [expr {round(0.064 * [$block getDbUnitsPerMicron])}]
set crowded 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set zones {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { dict set zones west [list [$box xMin] [expr {[$box xMin] + $clearance}]] }
        if {[$pin xMax] == [$box xMax]} { dict set zones east [list [expr {[$box xMax] - $clearance}] [$box xMax]] }
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach via [$swire getWires] {
                if {![$via isVia] || [via_bottom $via] ne "M4"} continue
                dict for {side zone} $zones {
                    lassign $zone x0 x1
                    if {[$via xMin] < $x1 && [$via xMax] > $x0 && [$via yMin] < [$box yMax] && [$via yMax] > [$box yMin]} {
                        puts "pdn: a $net_name stack at [$via getViaXY] lies at the pins of [$inst getName]"
                        incr crowded
                    }
                }
            }
        }
    }
}
if {$crowded} { error "$crowded macro stacks lie at the macro pins" }

check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
