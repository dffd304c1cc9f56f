# Top of revision C: the settings of the 1.0 top, in revision C's folder

source flow/predecoder/setup.tcl

set build build/predecoder_c

# A stage whose steps are those of the 1.0 top runs that top's script on the
# settings above, without its own setup line. Such a script must name no
# build folder of its own, or the stage would read or write the 1.0 top's.
proc run_stage {script} {
    set file [open $script]
    set text [read $file]
    close $file
    if {![regsub {source \[file join [^\n]*setup\.tcl\]\n} $text {} text]} { error "$script no longer reads its setup as expected" }
    if {[regexp {(^|[^$\w])build/} $text]} { error "$script names a build folder of its own" }
    regsub -all {\[file dirname \[info script\]\]} $text [file dirname $script] text
    uplevel #0 $text
}
