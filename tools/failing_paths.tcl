# FAILING PATHS OF A LAYOUT AT A PERIOD
# laypnr's report_failing_paths lists the worst late path of each register that misses, with its time split into
# logic, buffers, wire and clock skew; it has no OpenROAD equivalent, so the script stands here. The layout is timed
# on the parasitics of its sign-off, at the slow corner, with the constraints given.
set_thread_count $::env(NUM_CORES)
read_db $::env(PATHS_DB)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
source $::env(SET_RC_TCL)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
puts [format "failing_paths: setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_failing_paths -format tsv -file $::env(PATHS_OUT)/registers.tsv
report_failing_paths -format tsv -bits -file $::env(PATHS_OUT)/ends.tsv
