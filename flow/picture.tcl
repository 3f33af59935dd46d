# Picture of the placed or routed rmap in OpenROAD's viewer

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_def $::env(DEF)

# Cells, SRAMs, blockages and pins; no wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Signal wires of the routed design, without the power grid
if {[info exists ::env(ROUTED)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}

# Congestion markers
# The router's congestion report is read as markers, one for each gcell edge
# over its capacity.
if {[info exists ::env(CONGESTION)]} {
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION)
    gui::select_marker_category congestion
}

# The viewer needs the area in a batch run, or it draws nothing.
save_image -area [ord::get_die_area] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
