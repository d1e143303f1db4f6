# A wire as a list of steps {id step}, in the order of the wire's encoding. A junction names the id of the step that
# it branches from, so a list that is written again gives the same wire even though the database numbers it anew.
proc wire_steps {wire prefix} {
    set decoder [odb::dbWireDecoder]
    set steps {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set id $prefix[$decoder getJunctionId]
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                set step [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_JUNCTION {
                set step [list junction $prefix[$decoder getJunctionValue] [$decoder getWireType]]
            } $::odb::dbWireDecoder_SHORT {
                set step [list short $prefix[$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_VWIRE {
                set step [list vwire $prefix[$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_POINT {
                set step [concat point [$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                set step [concat point [$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_VIA {
                set step [list via [[$decoder getVia] getName]]
            } $::odb::dbWireDecoder_TECH_VIA {
                set step [list tech_via [[$decoder getTechVia] getName]]
            } $::odb::dbWireDecoder_RECT {
                set step [concat rect [$decoder getRect]]
            } $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                set step [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $::odb::dbWireDecoder_BTERM {
                set step [list bterm [[$decoder getBTerm] getName]]
            } $::odb::dbWireDecoder_RULE {
                set step [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
            } default {
                error "wire_steps: a wire step of unknown kind $opcode"
            }
        lappend steps [list $id $step]
    }
    return $steps
}

# Writes the steps into a new wire of the net, which must have none.
proc write_steps {net steps} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $steps $index] id step
        set arguments [lrange $step 1 end]
        set kind [lindex $step 0]
        set rule ""
        if {$kind in {path junction short vwire} && [lindex $steps [expr {$index + 1}] 1 0] eq "rule"} {
            set rule [$block findNonDefaultRule [lindex $steps [expr {$index + 1}] 1 1]]
            if {$rule eq "NULL"} { error "write_steps: no rule [lindex $steps [expr {$index + 1}] 1 1]" }
            if {$kind ne "path"} { error "write_steps: [$net getName] has a branch with a rule" }
            incr index
        }
        if {$kind in {path short vwire}} {
            set layer [$tech findLayer [lindex $step end-1]]
            if {$layer eq "NULL"} { error "write_steps: no layer [lindex $step end-1]" }
        }
        switch -- $kind {
            path {
                if {$rule ne ""} {
                    $encoder newPath $layer [lindex $arguments 1] [$rule getLayerRule $layer]
                } else {
                    $encoder newPath $layer [lindex $arguments 1]
                }
            }
            junction { $encoder newPath [dict get $ids [lindex $arguments 0]] [lindex $arguments 1] }
            short { $encoder newPathShort [dict get $ids [lindex $arguments 0]] $layer [lindex $arguments 2] }
            vwire { $encoder newPathVirtualWire [dict get $ids [lindex $arguments 0]] $layer [lindex $arguments 2] }
            point { dict set ids $id [$encoder addPoint {*}$arguments] }
            tech_via {
                set via [$tech findVia [lindex $arguments 0]]
                if {$via eq "NULL"} { error "write_steps: no tech via [lindex $arguments 0]" }
                dict set ids $id [$encoder addTechVia $via]
            }
            via {
                set via [$block findVia [lindex $arguments 0]]
                if {$via eq "NULL"} { error "write_steps: no via [lindex $arguments 0] in the block" }
                dict set ids $id [$encoder addVia $via]
            }
            rect { $encoder addRect {*}$arguments }
            iterm {
                set inst [$block findInst [lindex $arguments 0]]
                if {$inst eq "NULL"} { error "write_steps: no instance [lindex $arguments 0]" }
                $encoder addITerm [$inst findITerm [lindex $arguments 1]]
            }
            bterm { $encoder addBTerm [$block findBTerm [lindex $arguments 0]] }
            default { error "write_steps: [$net getName] has a step $kind out of place" }
        }
    }
    $encoder end
}

# The steps without their ids and junctions, to compare two writings of a wire.
proc step_bodies {steps} {
    lmap step $steps {
        if {[lindex $step 1 0] in {junction short vwire}} continue
        lindex $step 1
    }
}
