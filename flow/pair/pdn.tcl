set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# RAILS
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen

# STRAPS
# The band's straps are drawn by hand and pdngen only adds the vias, because each copy's straps must be continued
# where they are, whatever the block's width. A rail that runs under an M8 strap of the other net gets no stack
# there, so no M8 strap runs the whole length of a row.
proc strap {net layer x1 y1 x2 y2} {
    set wire [lindex [$net getSWires] 0]
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
    dict set ::straps [list $net $layer $x1 $y1 $x2 $y2] 1
}
set straps {}
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set halo [expr {round($::env(PAIR_HALO) * $dbu)}]
set width [expr {round($::env(PAIR_M9_WIDTH) * $dbu)}]
set step [expr {round($::env(PAIR_M9_STEP) * $dbu)}]
set west_edge [[[$block findInst u_west] getBBox] xMin]
set east_edge [[[$block findInst u_east] getBBox] xMax]

# The end bands get two pairs of M9 straps over their full height: the inner pair, next to the copy's keep-out,
# takes the bridges from the copy's M8 straps, and the outer pair, clear of the bridges, feeds the rails.
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set inner [dict create $vdd [expr {$halo + $width / 2}] $vss [expr {$halo + $width / 2 + $step}]]
set outer [dict create $vss [expr {$margin + $width / 2}] $vdd [expr {$margin + $width / 2 + $step}]]
dict for {net offset} $inner {
    foreach x [list [expr {$west_edge - $offset}] [expr {$east_edge + $offset}]] {
        strap $net $m9 [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax]
    }
}
dict for {net offset} $outer {
    foreach x [list [expr {[$die xMin] + $offset}] [expr {[$die xMax] - $offset}]] {
        strap $net $m9 [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax]
    }
}

# STRAPS OVER AND BESIDE THE COPIES
# Each M9 strap of a copy is drawn again over the die's whole height, so that the bumps above the copies land on
# the pair's own straps and the bands' rails are fed from them. The copies' M8 straps on the pair's west and east
# ends are carried on to the inner M9 strap of their net; where the copies abut, their M8 straps meet end to end.
set bridges 0
set upright 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set outline [$inst getBBox]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set reach [expr {[dict get $inner $net] + $width / 2}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} continue
                set box [odb::Rect]
                $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $box
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                if {$layer eq $m8 && $x1 == $west_edge} {
                    set bridge [list [expr {$west_edge - $reach}] $y1 $x1 $y2]
                } elseif {$layer eq $m8 && $x2 == $east_edge} {
                    set bridge [list $x2 $y1 [expr {$east_edge + $reach}] $y2]
                } elseif {$layer eq $m9 && $y1 == [$outline yMin] && $y2 == [$outline yMax]} {
                    set bridge [list $x1 [$die yMin] $x2 [$die yMax]]
                    incr upright
                } else continue
                if {![dict exists $straps [list $net $layer {*}$bridge]]} {
                    strap $net $layer {*}$bridge
                    incr bridges
                }
            }
        }
    }
}
puts "pdn: $bridges straps of the copies continued over the die or across the end bands"
if {!$upright} { error "pdn: the copies' abstract has no M9 supply strap across its height for the bumps to land on" }

# SUPPLY PINS
# Every M9 strap that reaches the die's edge is a pin, where the next level feeds the pair.
foreach net [list $vdd $vss] {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    dict for {key _} $straps {
        lassign $key strap_net layer x1 y1 x2 y2
        if {$strap_net eq $net && $layer eq $m9} { odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2 }
    }
}

# VIAS
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
add_pdn_connect -grid existing -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid existing -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
