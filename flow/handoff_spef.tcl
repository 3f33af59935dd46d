# Parasitics of the routed block at the maximum and minimum RC

read_db $::env(RESULTS)/final.odb
set design $::env(DESIGN)

foreach {corner rules} [list max $::env(RC_RULES_MAX) min $::env(RC_RULES_MIN)] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::env(VIEWS)/${design}_$corner.spef
}
