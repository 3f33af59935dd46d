# synth.tcl for an ECO: the same script and settings, built like an earlier run
# Words as for synth.tcl, and like FILE (the earlier run's choices, or none).
# Every run writes its own choices for a later one.
set eco_settings [dict create {*}$argv]
set eco_like [dict get $eco_settings like]

# The revision's operators and register polarities follow the base where the
# logic is the same, so that its netlist differs from the base's only where
# the RTL does.
if {$eco_like ne "none"} {
    rename synthesize synthesize_alone
    proc synthesize {args} {
        synthesize_alone {*}$args -like $::eco_like
    }
}

source [file join [file dirname [info script]] synth.tcl]

report_choices > [dict get $eco_settings out]/choices.txt
