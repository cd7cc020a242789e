# revision A's script with the revision B settings, read as text so that the script itself and revision A's
# stamps stay unchanged
set file [open tools/synth.tcl]
set script [read $file]
close $file
eval [string map [list flow/settings/synthesis.tcl $::env(SYNTH_SETTINGS)] $script]
