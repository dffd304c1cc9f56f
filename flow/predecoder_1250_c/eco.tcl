# Top eco of revision C: the grade top's steps on revision C's settings,
# from the top whose tile inputs were held to their budgets (budget.tcl)
# in place of the hold round's

source [file join [file dirname [info script]] setup.tcl]

set script flow/predecoder_1250/eco.tcl
set file [open $script]
set text [read $file]
close $file
foreach {from to} {{read_db $build/hold/hold.odb} {read_db $build/budget/budget.odb}
                   {read_spef $build/hold/hold.spef} {read_spef $build/budget/budget.spef}} {
    if {[string first $from $text] < 0} { error "$script no longer has: $from" }
    set text [string map [list $from $to] $text]
}
if {![regsub {source \[file join [^\n]*setup\.tcl\]\n} $text {} text]} { error "$script no longer reads its setup as expected" }
regsub -all {constraints/predecoder/} $text "$::constraints/" text
uplevel #0 $text
