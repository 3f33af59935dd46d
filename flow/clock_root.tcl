# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set hop 0} {$hop < 32} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock_root: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock_root: clock of [$inst getName] passes $master"
        }
    }
    error "clock_root: clock net [$net getName] is too deep"
}
