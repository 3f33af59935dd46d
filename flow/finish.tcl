# Fill cells and the final database and DEF of rmap

set results $::env(RESULTS)
read_db $results/9_droute.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which would drop the
# router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Counts
set block [ord::get_db_block]
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    switch [$master getType] {
        CORE_WELLTAP {}
        CORE_SPACER {incr fill}
        default {incr cells}
    }
}
puts "placed cells $cells, fill $fill"
report_design_area
