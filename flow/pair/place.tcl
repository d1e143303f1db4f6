set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib [concat $::env(LIB_FILES) $::env(PAIR_BLOCK_LIB)] { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(PAIR_HALO) -halo_width_y $::env(PAIR_HALO)
global_connect

# PORT BUFFERS
# Every port but the clocks gets a buffer in the band, between its pin and the copy's pin.
buffer_ports -buffer_cell $::env(PAIR_PORT_BUFFER)

# PLACEMENT
global_placement -density $::env(PAIR_PLACE_DENSITY)
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement

# CHECKS
# The stage fails on an endpoint that no constraint reaches.
set reports $::env(RESULTS_DIR)
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings [lsearch -all -inline -not [lmap line [split [read $file] \n] { string trim $line }] {}]
close $file
if {[llength $findings]} { error "constraints leave gaps: [join $findings {; }]" }

# Every port but the clocks and the outputs that the copies tie off must reach its copy through exactly one buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk fab_clk}} continue
    if {[$bterm getName] in $::env(PAIR_CONSTANT_OUTPUTS)} continue
    set cells [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    if {[llength $cells] != 1 || [[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
        error "port [$bterm getName] has no buffer of its own"
    }
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_design_area > $reports/area.rpt

# SAVE
write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
