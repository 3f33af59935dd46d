# Synthesis of an ECO revision, built like an earlier run

# Words as for synth.tcl, and like FILE (the earlier run's choices, or none)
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

# Choices of this run, for a later one
report_choices > [dict get $eco_settings out]/choices.txt
