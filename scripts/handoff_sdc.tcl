set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIB_FILES) { read_liberty $lib }

# WRITE
# The port delays count from the register nearest the mean clock arrival, which the constraints pick as they are
# read, so the sign-off's parasitics are read before them. The written file has every command resolved and sources
# nothing, so the integrator reads it alone.
if {$::env(HANDOFF_STEP) eq "write"} {
    read_db $::env(HANDOFF_DB)
    source $::env(SET_RC_TCL)
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_MODE_SDC)
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
    exit
}

# READ BACK
# The written file is read on the hand-off netlist alone, as the integrator reads it.
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
tee -variable read_log [list read_sdc $::env(HANDOFF_SDC)]
foreach line [split $read_log \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} { error "handoff: $::env(HANDOFF_SDC) did not take a line: $line" }
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne [lsort $::env(CLOCK_REPORT_CLOCKS)]} { error "handoff: $::env(HANDOFF_SDC) defines the clocks {$clocks}" }
puts "handoff: $::env(HANDOFF_SDC) read back on [file tail $::env(HANDOFF_NETLIST)], clocks $clocks"
