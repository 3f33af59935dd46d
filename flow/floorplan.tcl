# Floorplan of rmap: die, rows, tracks, SRAM columns, blockages and taps

set results $::env(RESULTS)

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_RUN)
read_verilog $::env(NETLIST)
link_design rmap

# Areas and lanes from the netlist
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_master $::env(SRAM_MASTER)
set sram_pattern {g_lane\W*(\d+)\W*[./_]u_lane[./_]u_(eta|curv)(?:ature)?_table[./_]u_macro$}
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        if {![regexp $sram_pattern [$inst getName] -> lane table]} {
            error "floorplan: SRAM [$inst getName] is neither an eta nor a curvature table"
        }
        dict set srams $table$lane $inst
        set sram_width [expr {double([$master getWidth]) / $units}]
        set sram_height [expr {double([$master getHeight]) / $units}]
    } elseif {[$master isBlock]} {
        error "floorplan: unexpected macro [$inst getName] ([$master getName])"
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
set lanes [expr {[dict size $srams] / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach table {eta curv} {
        if {![dict exists $srams $table$lane]} {
            error "floorplan: lane $lane has no $table table"
        }
    }
}

# Die, core and SRAM positions
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set plan [exec python3 flow/floorplan.py --cell-area $cell_area --lanes $lanes \
    --macro-width $sram_width --macro-height $sram_height \
    --row-height [expr {double([$site getHeight]) / $units}] \
    --site-width [expr {double([$site getWidth]) / $units}] --footprint $::env(FOOTPRINT)]
set plan_file [open $results/1_floorplan_plan.tcl w]
puts $plan_file $plan
close $plan_file
puts $plan
source $results/1_floorplan_plan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# SRAM columns
# Both tables of lane i go R0 into slice i, the curvature table on top, at the
# places that floorplan.py worked out. They are fixed from here on.
dict for {key inst} $srams {
    place_macro -macro_name [$inst getName] -location [dict get $sram_location $key] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Legal SRAM places
# Each SRAM must lie inside the core, on the manufacturing grid, and clear of
# the others, or the flow stops here rather than at detailed placement.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed [dict values $srams]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: SRAM [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: SRAM [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "floorplan: SRAMs [$inst getName] and [$other getName] overlap"
        }
    }
}

# Channel blockages
foreach box $channel_blockages {
    create_blockage -region $box -soft
}

# Rows and taps
# The halo cuts the rows around each SRAM. Every row piece left beside an SRAM
# is over 14 um long or high, so it still gets its taps.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
