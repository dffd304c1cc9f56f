# Top of revision C of the 1.25 GHz grade: revision B's settings, spare
# plan and tiles, in a folder of its own

source flow/predecoder_1250_b/setup.tcl

set build build/predecoder_1250_c

# On revision B's settings the first layout of revision C left row groups of
# bands 1, 2 and 6 leading by up to 46.6 ps at SS after routing (45 ps
# allowed), 8.6 ps ahead of the 38 ps aimed at on placement estimates, while
# the least lead at FF was 5.8 ps (3 ps needed). The row taps aim 3 ps
# later. With the bands' gap comparisons registered, a group of band 5 then
# led by 45.2 ps at SS, and with taps aimed at 32 ps by 48.2 ps, while the
# least lead at FF fell from 11.2 to 7.0 ps: the group-by-group error of
# the placement estimates, 4 to 14 ps, is larger than the step. The taps
# aim at 35 ps, and groups that lead by too much after routing are trimmed
# (lead.tcl).
set row_clock_lead 35

# The layout times syndrome_valid as flat timing across both levels reads
# it (constraints/predecoder_1250_c/flow.sdc)
set sdc_flow constraints/predecoder_1250_c/flow.sdc

# A row group whose lead at SS on the routed extraction is over this aim
# (ps) gets slower flavours of its clock buffers (lead.tcl). The row-lead
# check allows 45 ps, and the hold and last rounds moved the lead by up to
# 3 ps after routing.
set lead_trim_aim 41

# A stage that starts from the routed top with its row groups trimmed, in
# place of the routed top, with the grade's steps otherwise as run_stage
# takes them
proc run_stage_after_lead {script} {
    set file [open $script]
    set text [read $file]
    close $file
    if {![regsub {read_db \$build/route/route\.odb\n} $text "read_db \$build/lead/lead.odb\n" text]} {
        error "$script no longer reads the routed top as expected"
    }
    if {![regsub {source \[file join [^\n]*setup\.tcl\]\n} $text {} text]} { error "$script no longer reads its setup as expected" }
    regsub -all {\[file dirname \[info script\]\]} $text [file dirname $script] text
    regsub -all {constraints/predecoder/} $text "$::constraints/" text
    uplevel #0 $text
}
