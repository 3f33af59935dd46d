# Scan flip-flops: each plain flip-flop becomes its scan twin

set results $::env(RESULTS)
read_db $results/2_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Tie for the scan inputs
# SCD and SCE hold a constant until the chains are stitched after global
# placement. The net is then kept from repairs, which would buffer all its loads.
set tie_master [$db findMaster $::env(TIE_CELL)]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm LO] connect $tie_net

# Scan twins
# dfxtp becomes sdfxtp, dfrtp sdfrtp, edfxtp sedfxtp and so on, same drive.
# Clock gates, latches and SRAMs have no twin and stay as they are. The twin
# takes the old instance's name, so names in constraints still match.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> library flop]} {
        continue
    }
    set twin [$db findMaster ${library}s$flop]
    if {$twin eq "NULL"} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCD] connect $tie_net
    [$scan findITerm SCE] connect $tie_net
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr twins [$twin getName]
    incr swapped
}

$tie_net setDoNotTouch 1

puts "scan_swap: $swapped flip-flops swapped"
dict for {name count} $twins {
    puts [format "  %-28s %6d" $name $count]
}

write_db $results/3_scan_swap.odb
write_def $results/3_scan_swap.def
