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

# M8 OVER THE MACROS
# An M8 strap that runs along a macro rail of the other net keeps that rail's stack out, and so does one whose edge
# comes within a pad and a spacing of a rail of its own net. Over such a macro the strap moves onto the nearest rail
# of its own net, with a square joint at each end in the halo, and takes its M9 vias along. The rails wholly under a
# strap are tied further down. The straps keep crossing the macros, because the banks draw their current sideways
# through them.
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [[$via getBottomLayer] getName]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pad [expr {round(0.02 * $dbu)}]
set spacing [expr {round(0.1 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set rails {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} continue
                set rail [odb::Rect]
                $rail init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rail
                lappend rails [list [[$iterm getNet] getName] [expr {([$rail yMin] + [$rail yMax]) / 2}]]
            }
        }
    }
    lappend macros [list [$inst getBBox] $rails]
}

proc blocks_rails {net_name y0 y1 rails pad spacing} {
    set half [expr {($y1 - $y0) / 2}]
    set centre [expr {($y0 + $y1) / 2}]
    foreach rail $rails {
        lassign $rail rail_net y
        set distance [expr {abs($y - $centre)}]
        if {$distance >= $half + $pad + $spacing} continue
        if {$rail_net ne $net_name || $distance > $half - $pad} { return 1 }
    }
    return 0
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps_m8 {}
    set straps_m9 {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[via_bottom $box] eq "M8"} { dict set vias [$box getViaXY] $box }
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
    set moved 0
    foreach strap $straps_m8 {
        set layer [$strap getTechLayer]
        set x0 [$strap xMin]
        set x1 [$strap xMax]
        set y0 [$strap yMin]
        set y1 [$strap yMax]
        set half [expr {($y1 - $y0) / 2}]
        set centre [expr {($y0 + $y1) / 2}]

        # spans of the strap over the macros whose rails it blocks, each with the nearest rail of its own net
        set spans {}
        foreach macro $macros {
            lassign $macro box rails
            if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
            if {![blocks_rails $net_name $y0 $y1 $rails $pad $spacing]} continue
            set target ""
            foreach rail $rails {
                lassign $rail rail_net y
                if {$rail_net ne $net_name} continue
                if {$target eq "" || abs($y - $centre) < abs($target - $centre)} { set target $y }
            }
            lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] $target]
        }
        if {![llength $spans]} {
            lappend kept [list $x0 $y0 $x1 $y1]
            continue
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
                if {[lindex $span 2] != [lindex $merged end 2]} { error "macros side by side want the $net_name strap at [expr {$centre / double($dbu)}] at two heights" }
                lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
            } else {
                lappend merged $span
            }
        }

        # the strap runs along the rail over each span, with a square joint at each end in the halo
        incr moved
        odb::dbSBox_destroy $strap
        set from $x0
        foreach span $merged {
            lassign $span span_x0 span_x1 target
            if {$span_x0 > $from} {
                odb::dbSBox_create $wire $layer $from $y0 $span_x0 $y1 STRIPE
                lappend kept [list $from $y0 $span_x0 $y1]
            }
            odb::dbSBox_create $wire $layer $span_x0 [expr {$target - $half}] $span_x1 [expr {$target + $half}] STRIPE
            lappend kept [list $span_x0 [expr {$target - $half}] $span_x1 [expr {$target + $half}]]
            set joint_y0 [expr {min($y0, $target - $half)}]
            set joint_y1 [expr {max($y1, $target + $half)}]
            odb::dbSBox_create $wire $layer $span_x0 $joint_y0 [expr {$span_x0 + 2 * $half}] $joint_y1 STRIPE
            odb::dbSBox_create $wire $layer [expr {$span_x1 - 2 * $half}] $joint_y0 $span_x1 $joint_y1 STRIPE
            dict for {place via} $vias {
                lassign $place x y
                if {$y != $centre || $x <= $span_x0 || $x >= $span_x1} continue
                set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
                odb::dbSBox_destroy $via
                dict unset vias $place
                odb::dbSBox_create $wire $definition $x $target STRIPE
            }
            set from $span_x1
        }
        if {$from < $x1} {
            odb::dbSBox_create $wire $layer $from $y0 $x1 $y1 STRIPE
            lappend kept [list $from $y0 $x1 $y1]
        }
    }

    # The mesh's pins on M8 keep only their stubs at the die's west and east edges, where the next copy or the pair
    # joins them. A pin along the strap over the die would draw vias of the level above onto the moved pieces.
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set others {}
        set long 0
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M8" && [$box getDX] > [$box getDY]} {
                set long 1
            } else {
                lappend others [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {!$long} continue
        odb::dbBPin_destroy $bpin
        if {![llength $others]} continue
        set bpin [odb::dbBPin_create $bterm]
        foreach other $others { odb::dbBox_create $bpin {*}$other }
        $bpin setPlacementStatus FIRM
    }
    puts "pdn: $moved $net_name M8 straps moved onto macro rails of their net"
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
# pdngen leaves out the stack where a macro's M4 rail runs under an M8 strap of its own net, as it does on the cell
# rails. Each such crossing with an M9 strap gets a copy of a finished macro stack up to M8, where the strap's own
# vias carry on to M9.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stacks {}
    set patches {}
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
                M8 { if {[$box dx] > [$box dy]} { lappend straps_m8 [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] } }
                M9 { if {[$box dy] > [$box dx]} { lappend straps_m9 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box dx] / 2}]] } }
            }
        }
    }

    set template {}
    dict for {place vias} $stacks {
        set bottoms [lmap via $vias { via_bottom $via }]
        if {"M4" in $bottoms && "M7" in $bottoms && "M2" ni $bottoms} {
            set template [lmap via $vias { expr {[via_bottom $via] in {M4 M5 M6 M7} ? $via : [continue]} }]
            set template_place $place
            break
        }
    }
    if {![llength $template]} { error "no macro stack on $net_name to copy" }
    # the tie's pad on M8 must lie wholly on the strap, or it leaves a sliver under the deck's minimum length
    set pad 0
    foreach via $template {
        if {[via_bottom $via] eq "M7"} { set pad [expr {([$via yMax] - [$via yMin]) / 2}] }
    }
    set template_patches {}
    if {[dict exists $patches $template_place]} {
        foreach patch [dict get $patches $template_place] {
            if {[[$patch getTechLayer] getName] ne "M8"} { lappend template_patches $patch }
        }
    }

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
                set covers {}
                foreach strap $straps_m8 {
                    if {$y - $pad >= [lindex $strap 0] && $y + $pad <= [lindex $strap 1]} { lappend covers [lrange $strap 2 3] }
                }
                if {![llength $covers]} continue
                foreach strap $straps_m9 {
                    lassign $strap x half
                    if {$x - $half < [$rail xMin] || $x + $half > [$rail xMax]} continue
                    set under 0
                    foreach span $covers { if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set under 1 } }
                    if {!$under} continue
                    if {[dict exists $stacks [list $x $y]] && "M4" in [lmap via [dict get $stacks [list $x $y]] { via_bottom $via }]} continue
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
    puts "pdn: $ties ties from $net_name macro rails to the M8 straps above them"
}

# STACKS AT THE MACRO EDGES
# Where an M9 strap reaches only partly over a macro's rails, pdngen puts a narrow stack at the rail's end, whose M4
# pad breaks the deck's M4 width rules. Those stacks are taken out, since every rail keeps stacks under the straps
# that lie wholly over it.
set partial 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set rail_x0 [$box xMax]
    set rail_x1 [$box xMin]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rail [odb::Rect]
                $rail init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rail
                set rail_x0 [expr {min($rail_x0, [$rail xMin])}]
                set rail_x1 [expr {max($rail_x1, [$rail xMax])}]
            }
        }
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps_m9 {}
        set places {}
        foreach swire [$net getSWires] {
            foreach wire_box [$swire getWires] {
                if {[$wire_box isVia]} {
                    if {[via_bottom $wire_box] eq "M4"} {
                        lassign [$wire_box getViaXY] x y
                        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { dict set places [list $x $y] 1 }
                    }
                } elseif {[[$wire_box getTechLayer] getName] eq "M9" && [$wire_box getDY] > [$wire_box getDX]} {
                    lappend straps_m9 [list [$wire_box xMin] [$wire_box xMax]]
                }
            }
        }
        set doomed {}
        dict for {place unused} $places {
            lassign $place x y
            foreach strap $straps_m9 {
                lassign $strap x0 x1
                if {$x < $x0 || $x > $x1} continue
                if {$x0 < $rail_x0 || $x1 > $rail_x1} { dict set doomed $place 1 }
            }
        }
        foreach swire [$net getSWires] {
            foreach wire_box [$swire getWires] {
                if {[$wire_box isVia]} {
                    set place [$wire_box getViaXY]
                } else {
                    set place [list [expr {([$wire_box xMin] + [$wire_box xMax]) / 2}] [expr {([$wire_box yMin] + [$wire_box yMax]) / 2}]]
                    if {[$wire_box getWireShapeType] ne "DRCFILL"} continue
                }
                if {[dict exists $doomed $place]} { odb::dbSBox_destroy $wire_box }
            }
        }
        incr partial [dict size $doomed]
    }
}
puts "pdn: $partial stacks taken out where an M9 strap reaches partly over the macro rails"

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
