set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]

# M9 STRAPS
# Every strap keeps its centre and height and takes the new width. Released 1.0 um wide on a 1.35 um step, the
# straps of the two nets stood 0.35 um apart, where the technology LEF asks 1.0 um beside a strap of that width.
set width [expr {round($::env(REV_M9_WIDTH) * $dbu)}]
if {$width % 2} { error "REV_M9_WIDTH must be an even number of database units" }
set half [expr {$width / 2}]
set straps {}
foreach net_name {VDD VSS} {
    set old_boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend old_boxes [list $swire $box]
        }
    }
    foreach pair $old_boxes {
        lassign $pair swire box
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {[$box getDY] <= [$box getDX] || ($x0 + $x1) % 2 || $x1 - $x0 <= $width} {
            error "the $net_name M9 shape at [expr {$x0 / double($dbu)}] um is no upright strap wider than the new width"
        }
        set centre [expr {($x0 + $x1) / 2}]
        odb::dbSBox_create $swire $m9 [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] [$box yMax] \
            [$box getWireShapeType]
        lappend straps [list $net_name $x0 $x1 [expr {$centre - $half}] [expr {$centre + $half}] [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
    }
}

# M9 SUPPLY PINS
# The long pins along the straps and their stubs at the north and south edges narrow with the straps, so that the
# abstract and the level above see the drawn width. The M8 stubs at the west and east edges stay.
set pin_boxes 0
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set boxes {}
        set touched 0
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$layer getName] eq "M9"} {
                set match ""
                foreach strap $straps {
                    lassign $strap strap_net x0 x1 new_x0 new_x1
                    if {$strap_net eq $net_name && [$box xMin] == $x0 && [$box xMax] == $x1} { set match $strap }
                }
                if {$match eq ""} { error "the $net_name M9 pin at [expr {[$box xMin] / double($dbu)}] um lies on no strap" }
                lset shape 1 [lindex $match 3]
                lset shape 3 [lindex $match 4]
                set touched 1
                incr pin_boxes
            }
            lappend boxes $shape
        }
        if {!$touched} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $boxes { odb::dbBox_create $bpin {*}$shape }
        $bpin setPlacementStatus $status
    }
}

# V8 ARRAYS
# An array whose M9 enclosure reaches past the narrow strap is drawn again from its own parameters, centred where it
# was, with the cut columns that fit inside the strap. An array that sat at a strap's edge keeps its centre, so some
# rail stacks there drop to one cut. The M9 margin on each side is the larger of the two enclosures of the kit's M9_M8
# rule, so that the array holds in either reading of the rule. The cut pitch stays at pdn.tcl's 0.114 um, which the DRC
# deck asks, wider than the LEF's V8 spacing of 0.057 um.
set rule [$tech findViaGenerateRule M9_M8]
set margin 0
for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    if {[[$layer_rule getLayer] getName] eq "M9"} { set margin [tcl::mathfunc::max {*}[$layer_rule getEnclosure]] }
}
if {!$margin} { error "the kit's M9_M8 rule gives no M9 enclosure" }

set buckets {}
foreach strap $straps {
    lassign $strap net_name x0 x1
    for {set bucket [expr {$x0 / $dbu}]} {$bucket <= $x1 / $dbu} {incr bucket} { dict lappend buckets $bucket $strap }
}

set redrawn {}
set created {}
foreach net_name {VDD VSS} {
    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getTopLayer] getName] eq "M9"} { lappend arrays [list $swire $box $via] }
        }
    }
    foreach array $arrays {
        lassign $array swire box via
        lassign [$box getViaXY] x y
        set strap ""
        foreach candidate [expr {[dict exists $buckets [expr {$x / $dbu}]] ? [dict get $buckets [expr {$x / $dbu}]] : {}}] {
            lassign $candidate strap_net x0 x1 new_x0 new_x1 y0 y1
            if {$strap_net eq $net_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set strap $candidate }
        }
        if {$strap eq ""} { error "the $net_name V8 array at [$box getViaXY] lies on no M9 strap" }
        lassign $strap strap_net x0 x1 new_x0 new_x1
        foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $m9} { set top $via_box }
        }
        if {$x + [$top xMin] >= $new_x0 && $x + [$top xMax] <= $new_x1} continue
        if {![$via hasParams] || [$top xMin] != -[$top xMax]} { error "the $net_name V8 array [$via getName] at [$box getViaXY] cannot be drawn again" }

        set params [$via getViaParams]
        set cut [$params getXCutSize]
        set spacing [$params getXCutSpacing]
        set reach [expr {min([$top xMax], $x - $new_x0, $new_x1 - $x)}]
        set columns [expr {min([$params getNumCutCols], (2 * ($reach - $margin) + $spacing) / ($cut + $spacing))}]
        if {$columns < 1} { error "no V8 cut fits the $net_name strap at [$box getViaXY]" }
        set span [expr {$columns * $cut + ($columns - 1) * $spacing}]
        set enclosure [expr {(2 * $reach - $span) / 2}]
        set top_width [expr {$span + 2 * $enclosure}]
        set name [$via getName]
        if {![regsub {^(via8_9)_\d+_(\d+)_(\d+)_\d+_} $name "\\1_${top_width}_\\2_\\3_${columns}_" name]} {
            set name "[$via getName]_${top_width}_$columns"
        }
        if {![dict exists $created $name]} {
            if {[$block findVia $name] ne "NULL"} { error "the block has a via $name already" }
            $params setNumCutCols $columns
            $params setXTopEnclosure $enclosure
            set narrow [odb::dbVia_create $block $name]
            $narrow setViaGenerateRule [$via getViaGenerateRule]
            $narrow setViaParams $params
            dict set created $name $narrow
        }
        odb::dbSBox_create $swire [dict get $created $name] $x $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
        dict incr redrawn "[$via getName] to $name"
    }
}
set arrays_redrawn 0
dict for {change count} $redrawn {
    puts "grid: $count V8 arrays $change"
    incr arrays_redrawn $count
}
puts "grid: $pin_boxes M9 pin shapes narrowed"
puts "grid: [llength $straps] M9 straps narrowed to [expr {$width / double($dbu)}] um, $arrays_redrawn via arrays redrawn"

# RULE CHECK
# The router's check runs over the whole die and replaces the markers that routing stored. Any marker on M8, V8 or
# M9 fails the stage. Markers on other layers are printed and left to the stage that drew them.
set report $::env(RESULTS_DIR)/grid_drc.rpt
set start [clock milliseconds]
drt::check_drc -output_file $report
puts "grid: rule check of the whole die took [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

set counts {}
set type ""
set violations 0
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
        incr violations
    } elseif {[regexp {^\s+bbox = \(.*\) - \(.*\) on Layer (\S+)$} $line -> layer]} {
        if {$type eq ""} { error "a marker of $report has no type" }
        dict incr counts "$layer $type"
        set type ""
    } elseif {![regexp {^\s+srcs: } $line]} {
        error "unparsed line in $report: $line"
    }
}
close $handle
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set listed [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$listed != $violations || $listed != $markers} {
    error "$report lists $violations violations with $listed layers, the database holds $markers markers"
}
set grid_markers 0
dict for {key count} $counts {
    puts "grid: $count markers $key"
    if {[lindex $key 0] in {M8 V8 M9}} { incr grid_markers $count }
}
puts "grid: $markers markers in all, $grid_markers on M8, V8 and M9"
if {$grid_markers} { error "$grid_markers markers remain on M8, V8 and M9" }

# SAVE
write_db $::env(RESULTS_DIR)/grid.odb
write_def $::env(RESULTS_DIR)/grid.def
