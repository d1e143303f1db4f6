# SCAN REPLACEMENT
# Every rising-edge flop becomes its scan twin, but for the first stages of the synchronizers, which must see only
# the foreign signal. The twin has the same drive and threshold; SE goes to scan_en and SI is left for stitching.
proc scan_swap_flops {block} {
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        if {[regexp {(^|[./])first_stage([$\[.]|$)} $name]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops replaced by their scan twins"
}

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to, through clock gates and buffers.
proc scan_clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

# CHAIN STITCHING
# Core flops are cut into equal chains by x, so each chain takes a strip of the die, and each strip is walked in
# columns that go up and down in turn. The fabric flops form one chain walked the same way. Chains invert at every
# flop, because the scan flop has only QN.
proc scan_walk {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The scan outputs are tied low in the netlist. Once a port is taken off, the tie cell and any buffers that now drive
# nothing go with their nets.
proc scan_drop_constant {net} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return } }
    if {[llength [$net getBTerms]]} { return }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} { error "scan output is driven by $master [$inst getName]" }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach input $inputs { if {$input ne "NULL"} { scan_drop_constant $input } }
    }
    odb::dbNet_destroy $net
}

proc scan_stitch_chains {block core_chains report} {
    set dbu [$block getDbUnitsPerMicron]
    set column_width [expr {$::env(SCAN_COLUMN_WIDTH) * $dbu}]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ni {core_clk fab_clk}} { error "scan flop [$inst getName] is clocked from '$clock'" }
        dict lappend domains $clock $inst
    }

    set core [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} \
        [dict get $domains core_clk]]
    set chains {}
    set count [llength $core]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [scan_walk [lrange $core $first $last] $column_width]
    }
    lappend chains [scan_walk [dict get $domains fab_clk] $column_width]

    set out [open $report w]
    set index 0
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set net [$scan_in getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_qn_[$inst getId]"]
                [$inst findITerm QN] connect $net
            }
            puts $out "$index [$inst getName]"
        }

        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL"} { scan_drop_constant $old }
        $scan_out connect $net
        puts "scan: chain $index has [llength $chain] flops"
        incr index
    }
    close $out
}
