# Both modes at the slow and fast corners

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_RUN)
read_liberty $::env(FAST_LIB)

# Modes and scenes
# The shift mode is timed beside the functional one, so that hold repair pads
# its own paths too (scan_in and the raw resets, whose minimum input delay is 0).
# The scenes come before the constraints, which ask for clock arrivals once
# the tree is built. The SRAMs have a typical view only, which both corners
# share. Commands that name no scene work on the functional mode.
set slow_views [list $::env(SLOW_LIB) $::env(SRAM_LIB_RUN)]
set fast_views [list $::env(FAST_LIB) $::env(SRAM_LIB_RUN)]
set_mode shift
set_mode func
define_scene slow -mode func -liberty $slow_views
define_scene fast -mode func -liberty $fast_views
define_scene shift_slow -mode shift -liberty $slow_views
define_scene shift_fast -mode shift -liberty $fast_views

# Called again once the clock tree is built.
proc read_modes {} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}
read_modes

# Limits on the scan control trees
# Case analysis holds scan_en and scan_mode constant in both modes, so their
# nets carry no slew and design repair passes them by, while sign-off still
# reads their slew. For the repair the two ports are freed in the functional
# mode, and the constraints are read again behind it.
proc repair_limits {args} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -case_ports {*}$args
    read_modes
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Wire estimates follow the rules that sign-off extracts with, the maximum ones
# for setup and the minimum ones for hold.
set_extraction_rules_file $::env(RC_RULES_MAX)

# Setup at slow with the maximum rules, hold at both corners of both modes
# with the minimum ones. ESTIMATE is placement or global_routing. The session
# ends on the maximum rules.
proc report_corners {estimate} {
    set_extraction_rules_file $::env(RC_RULES_MAX)
    estimate_parasitics -$estimate
    foreach scene {slow shift_slow} {
        puts "setup $scene"
        report_checks -path_delay max -scenes $scene -format slack_only -digits 3
    }
    report_tns -max -digits 3

    set_extraction_rules_file $::env(RC_RULES_MIN)
    estimate_parasitics -$estimate
    foreach scene {fast slow shift_fast shift_slow} {
        puts "hold $scene"
        report_checks -path_delay min -scenes $scene -format slack_only -digits 3
    }
    report_tns -min -digits 3

    set_extraction_rules_file $::env(RC_RULES_MAX)
    estimate_parasitics -$estimate
}
