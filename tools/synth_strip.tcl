# SYNTHESIS OF THE STRIP DERIVATIVE
# The block's script unchanged but for two things. The strip's intrinsic memories are 256x64 macros, whose Liberty
# view is read in place of the 256x128 one. The strip's constraints stand in a folder of their own and read the
# block's shared files in constraints/, which the constraints' reader must be allowed to see. The block's script
# stays as released, so this script reads it and substitutes both, and fails where either is not there exactly once.
set file [open tools/synth.tcl]
set script [read $file]
close $file
if {[regsub -all {fakeram_256x128\.lib} $script {fakeram_256x64.lib} script] != 1} {
    error "tools/synth.tcl does not read the 256x128 memory's view exactly once"
}
if {[regsub -all {read_sdc -read_dir /opt/signoff } $script {read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] } script] != 1} {
    error "tools/synth.tcl does not read its constraints exactly once"
}
eval $script
