# MACRO GRID
# The block's script names its macro masters for the grid over their pins. The strip's intrinsic macros are the
# 256x64 ones, so the script is read with that name substituted, and fails where the list is not there exactly once.
set file [open $::env(FLOW_DIR)/pdn.tcl]
set script [read $file]
close $file
if {[regsub -all {\-cells \{fakeram_256x128 fakeregfile_64x64\}} $script {-cells {fakeram_256x64 fakeregfile_64x64}} script] != 1} {
    error "the block's grid script does not name its macro masters exactly once"
}
eval $script

# STACKS BESIDE THE JOINTS
# A moved M8 strap's joint reaches up to a rail pitch beyond the strap, and the side it shows there is 60 to 120 nm
# long, which the deck holds 60 or 80 nm from any other M8. At a macro's pin side the joint stands 52 nm from the
# column of stacks under the next M9 strap, so a stack of the other net whose M8 pad comes within 80 nm of a joint is
# taken out. Its rail keeps the stacks under the other straps.
set block [ord::get_db_block]
set reach 80
set joints {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDY] <= [$box getDX]} continue
            dict lappend joints $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc near_joint {joints x0 y0 x1 y1 reach} {
    foreach joint $joints {
        lassign $joint jx0 jy0 jx1 jy1
        if {$x0 < $jx1 + $reach && $x1 > $jx0 - $reach && $y0 < $jy1 + $reach && $y1 > $jy0 - $reach} { return 1 }
    }
    return 0
}
set beside 0
foreach {net_name other} {VDD VSS VSS VDD} {
    if {![dict exists $joints $other]} continue
    set net [$block findNet $net_name]
    set doomed {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M8"} continue
                    if {[near_joint [dict get $joints $other] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $reach]} {
                        dict set doomed [$box getViaXY] 1
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "DRCFILL"} {
                if {[near_joint [dict get $joints $other] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $reach]} {
                    dict set doomed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set place [$box getViaXY]
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                continue
            }
            if {[dict exists $doomed $place]} { odb::dbSBox_destroy $box }
        }
    }
    incr beside [dict size $doomed]
}
puts "pdn: $beside stacks taken out beside the joints of the other net"
check_power_grid -net VDD
check_power_grid -net VSS

# M8 NOTCHES
# Where an M8 strap over a north macro that faces east ends in the halo, its via up to M9 overhangs the strap's end
# and comes 38 nm above the M8 pad of the next stack from the rails, under the 40 nm spacing. The two are of one net, so the gap
# is filled, and so is any other gap under the spacing between two M8 shapes of one net.
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M8]
set spacing [$layer getSpacing]
set step [$layer getMinStep]
set filled 0

# The fill spans the two shapes' common stretch. Where their ends lie closer than a minimum step, it runs to the
# outer one and covers the nearer shape to its far side, so that no short step is left.
proc notch_span {a0 a1 b0 b1 step} {
    set low [expr {max($a0, $b0)}]
    set high [expr {min($a1, $b1)}]
    set widened 0
    if {abs($a0 - $b0) < $step && $a0 != $b0} { set low [expr {min($a0, $b0)}]; set widened 1 }
    if {abs($a1 - $b1) < $step && $a1 != $b1} { set high [expr {max($a1, $b1)}]; set widened 1 }
    return [list $low $high $widened]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                continue
            }
            foreach shape [$box getViaBoxes] {
                if {[$shape getTechLayer] eq $layer} { lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
            }
        }
    }
    set fill [odb::dbSWire_create $net ROUTED]
    foreach a $boxes {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $boxes {
            lassign $b bx0 by0 bx1 by1

            # b above a, overlapping in x and closer than the spacing
            if {$by0 > $ay1 && $by0 - $ay1 < $spacing && min($ax1, $bx1) > max($ax0, $bx0)} {
                lassign [notch_span $ax0 $ax1 $bx0 $bx1 $step] x0 x1 widened
                odb::dbSBox_create $fill $layer $x0 [expr {$widened ? $ay0 : $ay1}] $x1 $by0 DRCFILL
                incr filled
            }

            # b east of a, overlapping in y and closer than the spacing
            if {$bx0 > $ax1 && $bx0 - $ax1 < $spacing && min($ay1, $by1) > max($ay0, $by0)} {
                lassign [notch_span $ay0 $ay1 $by0 $by1 $step] y0 y1 widened
                odb::dbSBox_create $fill $layer [expr {$widened ? $ax0 : $ax1}] $y0 $bx0 $y1 DRCFILL
                incr filled
            }
        }
    }
}
puts "pdn: $filled M8 notches filled"

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
