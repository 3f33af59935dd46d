# Nets of a routed layout with driver, loads and capacitance at the power corner

read_liberty $::env(POWER_LIB)
foreach lib $::env(POWER_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
}

set scene [sta::cmd_scene]
set table [open $::env(POWER_NETS) w]
puts $table "net\tdriver\tdriver_cell\twire_f\tpin_f\tloads"
foreach net [get_nets *] {
    if {[get_full_name $net] in {VDD VSS}} {
        continue
    }
    set driver ""
    set driver_cell ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[get_property $pin direction] eq "output"} {
            set driver $name
            set driver_cell [dict get $masters [string range $name 0 [expr {[string last / $name] - 1}]]]
        } else {
            lappend loads $name
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set driver [get_full_name $port]
            set driver_cell port
        } else {
            lappend loads [get_full_name $port]
        }
    }
    set wire [sta::Net_wire_capacitance $net $scene max]
    set pins [sta::Net_pin_capacitance $net $scene max]
    puts $table [join [list [string map {\\ {}} [get_full_name $net]] $driver $driver_cell $wire $pins [join $loads " "]] \t]
}
close $table
puts "nets written"
