# Held nets of the metal-only stage's routing sessions

# Marking a wire fixed does not keep the router off it, so every signal net
# that is not released becomes a special net with its own shapes, which the
# router treats as obstacles.
proc hold_nets {block released} {
    set held 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $released [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        error "hold_nets: [$net getName] has a generated via"
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    return $held
}
