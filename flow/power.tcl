# Power grid of rmap: met1 rails, met4 and met5 straps, SRAM rings on met5

set results $::env(RESULTS)
read_db $results/3_scan_swap.odb

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)

# Supply connections
add_global_connection -net $power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# Core grid
# met5 runs east to west over the SRAMs and out to the die's edge, where the
# chip's grid joins it. met4 drops to the rails between the SRAM columns.
set met4_pitch $::env(MET4_STRAP_PITCH)
set met5_pitch $::env(MET5_STRAP_PITCH)
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(MET4_STRAP_WIDTH) \
    -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core_grid -layer met5 -width $::env(MET5_STRAP_WIDTH) \
    -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings
# Each SRAM's vccd1 and vssd1 rings have upright met4 sides, which take vias
# from every met5 strap that crosses them.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MASTER) -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins at the met5 strap ends
# Only the ends on the west and east edges are pins, so the drop analysis feeds
# the grid where the chip's grid does.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length [expr {round($::env(SUPPLY_PIN_LENGTH) * $units)}]
foreach name [list $power $ground] {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            foreach x [list [$wire xMin] [$wire xMax]] {
                if {$x == [$die xMin]} {
                    set box [list $x [$wire yMin] [expr {$x + $pin_length}] [$wire yMax]]
                } elseif {$x == [$die xMax]} {
                    set box [list [expr {$x - $pin_length}] [$wire yMin] $x [$wire yMax]]
                } else {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] {*}$box
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "power: $name enters at $ends met5 strap ends"
}

check_power_grid -net $power -floorplanning
check_power_grid -net $ground -floorplanning

write_db $results/4_power.odb
write_def $results/4_power.def
