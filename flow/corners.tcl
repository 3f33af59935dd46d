# Slow and fast timing views, with wires estimated by the PDK's extraction rules

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_RUN)
read_liberty $::env(FAST_LIB)

# Functional constraints
# The shift mode gives scan_in no minimum input delay, against 0.4 ns here.
# Hold repair takes the shift figure for those ports, so the first stage of
# each chain is padded for the shift mode too. Called again once the clock
# tree is built.
proc read_modes {} {
    read_sdc $::env(FUNC_SDC)
    set_input_delay {*}$::core_outside -min 0.0 $::core_scan_in
    set_input_delay {*}$::ring_outside -min 0.0 $::ring_scan_in
}
read_modes

# Limits on the scan control trees
# Case analysis holds scan_en and scan_mode constant, so their nets carry no
# slew and design repair passes them by, while sign-off still reads their
# slew. For the repair the two ports are freed, and the constraints are read
# again behind it.
proc repair_limits {args} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -case_ports {*}$args
    read_modes
}

# The SRAMs have a typical view only, which both corners share.
set slow_views [list $::env(SLOW_LIB) $::env(SRAM_LIB_RUN)]
set fast_views [list $::env(FAST_LIB) $::env(SRAM_LIB_RUN)]
define_scene slow -liberty $slow_views
define_scene fast -liberty $fast_views

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Wire estimates follow the rules that sign-off extracts with, the maximum ones
# for setup and the minimum ones for hold.
set_extraction_rules_file $::env(RC_RULES_MAX)

# Setup at slow with the maximum rules, hold at both corners with the minimum
# ones. ESTIMATE is placement or global_routing. The session ends on the
# maximum rules.
proc report_corners {estimate} {
    set_extraction_rules_file $::env(RC_RULES_MAX)
    estimate_parasitics -$estimate
    puts "setup slow"
    report_checks -path_delay max -scenes slow -format slack_only -digits 3
    report_tns -max -digits 3

    set_extraction_rules_file $::env(RC_RULES_MIN)
    estimate_parasitics -$estimate
    foreach scene {fast slow} {
        puts "hold $scene"
        report_checks -path_delay min -scenes $scene -format slack_only -digits 3
    }
    report_tns -min -digits 3

    set_extraction_rules_file $::env(RC_RULES_MAX)
    estimate_parasitics -$estimate
}
