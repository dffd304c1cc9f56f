# Views of the ECO'd top: the 1.0 views script, run on the ECO's folder

source flow/predecoder/setup.tcl
set build build/predecoder_eco

set file [open flow/predecoder/views.tcl]
set script [read $file]
close $file
if {![regsub {source \[file join [^\n]*setup\.tcl\]\n} $script {} script]} { error "the views script no longer reads its setup as expected" }
eval $script
