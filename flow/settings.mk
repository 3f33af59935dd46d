# Layout settings of rmap, by stage
# The stage scripts read these from the environment, and flow/settings.py reads
# this file for the Python steps and the floorplan check.

# Floorplan
# The die and every pin are the footprint's, which releases 1.0 and 1.1 gave
# the chip. The floorplan check still holds the die to the starting
# utilization and the aspect ratio of the specification. The margin is six
# rows, since rows start on whole row heights from the die's corner.
FOOTPRINT ?= doc/footprint.csv
CORE_UTILIZATION ?= 44
DIE_ASPECT ?= 2.5
CORE_MARGIN ?= 16.32
PLACE_SITE ?= unithd

# SRAM columns
# The top edges sit 0.8 um above a multiple of 6.9 um, where these SRAMs are
# known to route without overflow at their pins. Channels narrower than
# CHANNEL_MIN get a soft placement blockage, because the placer fills them and
# global routing then overflows at their mouths.
SRAM_MASTER ?= sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_EDGE_MIN ?= 30
SRAM_GAP ?= 80
SRAM_TOP_GRID ?= 6.9
SRAM_TOP_OFFSET ?= 0.8
MACRO_HALO ?= 4
CHANNEL_MIN ?= 60

# Taps
TAP_CELL ?= sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE ?= 14

# Pins
PIN_LAYER_HORIZONTAL_EDGES ?= met2

# Power grid
POWER_NET ?= VDD
GROUND_NET ?= VSS
RAIL_WIDTH ?= 0.48
MET4_STRAP_WIDTH ?= 1.6
MET4_STRAP_PITCH ?= 110.4
MET5_STRAP_WIDTH ?= 3.2
MET5_STRAP_PITCH ?= 40.8
SUPPLY_PIN_LENGTH ?= 3.2

# Placement
# Probe cells have shapes on every layer, and the low-power cells need other
# supplies.
DONT_USE_CELLS ?= sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
# A density of 0.55 drew the logic into the middle of the die, where global
# routing overflowed. At 0.30 the slew repair buffered most nets over 100 um,
# and 0.40 takes about 700 of those buffers out. Its global route before
# detailed routing overflows about as much (370 against 385 tracks, all on
# edges with free tracks), and its setup slack is better (runs r06).
# Global placement also sees the tracks that the router will use (the layer
# adjustments below) and swells cells where routes would be short of them, up
# to PLACE_MAX_DENSITY. That took the overflow of the global route before
# detailed routing from 535 to 82 tracks at equal power (run r19).
# The SRAM pin registers sit at most SRAM_REGISTER_DEPTH from the SRAM's halo.
PLACE_DENSITY ?= 0.40
PLACE_ROUTE_TARGET ?= 0.9
PLACE_MAX_DENSITY ?= 0.6
SRAM_REGISTER_DEPTH ?= 30
SRAM_REGISTER_MARGIN ?= 20
SRAM_REGISTER_RUN ?= 6
SRAM_REGISTER_DISTANCE ?= 100
TIE_CELL ?= sky130_fd_sc_hd__conb_1
SCAN_MAX_FLOPS ?= 1000
SCAN_BUFFER ?= sky130_fd_sc_hd__buf_2
# Each core_clk chain's strip of flip-flops reaches within SCAN_PORT_REACH um of
# its two scan ports, which the footprint fixes (the floorplan check allows 150).
SCAN_PORT_REACH ?= 100

# Spare cells
# SPARE_TILES tiles, one in each of the bins of SPARE_BIN um with most logic
# among those whose standard cells cover at least SPARE_MIN_COVER of them after
# global placement, clear of the boxes that overflowed at the base's global
# route (Tatoosh-RMAP specification, section Spare cells).
SPARE_BIN ?= 100
SPARE_MIN_COVER ?= 0.05
SPARE_TILES ?= 132
SPARE_KEEPOUT ?= flow/spare_keepout.csv
SPARE_TILE ?= sky130_fd_sc_hd__sdfxtp_1 1 sky130_fd_sc_hd__mux2_2 2 sky130_fd_sc_hd__conb_1 1 \
    sky130_fd_sc_hd__nand2_2 2 sky130_fd_sc_hd__nor2_2 2 sky130_fd_sc_hd__a21oi_2 2 sky130_fd_sc_hd__o21ai_2 2 \
    sky130_fd_sc_hd__xnor2_1 1 sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__buf_4 2 sky130_fd_sc_hd__dlygate4sd3_1 1

# Clock tree
# The skew bound keeps the registers on port paths well inside sign-off's
# window around the mean arrival, and stops the tree builder from spending
# skew on timing.
CTS_BUFFERS ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CTS_LEAF_BUFFER ?= sky130_fd_sc_hd__clkbuf_4
CTS_SINK_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
# Sign-off holds the registers' clock slew to 150 ps at tt. The tree is built
# at ss and aims at 4/5 of this limit there. Without it the tree followed the
# constraints' clock-path limit of 0.75 ns and left 796 clock pins over 150 ps
# at tt. A limit of 0.2 ns gave 106 ps at tt for 3 mW more than 0.25 ns, which
# gave 127 ps (run r20).
CTS_SINK_SLEW ?= 0.25
# A sink cluster spans at most this many um. Without a bound the builder put a
# lone register 530 um away from the one other register of its leaf, whose
# wire gave 170 ps of clock slew at tt. A bound of 150 um gave 129 ps but 269
# more clock buffers and 3.7 mW; 300 um gave 129 ps for 0.5 mW (run r30).
CTS_CLUSTER_DIAMETER ?= 300
# A ring_clk register further than this from its leaf's driver, in um, moves
# to a nearer leaf (flow/clock_tree.tcl).
CLOCK_SINK_REACH ?= 150
CTS_MAX_SKEW ?= 0.25

# Clock structure
# The trunk and taps use the strongest clock buffer, and a link of 1,000 um
# costs less than one more buffer would, so each arm of the trunk is one link.
# The gate copies and the buffers of the ungated registers stand at their taps.
CLOCK_TRUNK_CELL ?= sky130_fd_sc_hd__clkbuf_16
CLOCK_TRUNK_LINK ?= 1000
CLOCK_GATE_CELL ?= sky130_fd_sc_hd__sdlclkp_4
CLOCK_DIRECT_CELL ?= sky130_fd_sc_hd__clkbuf_16
# Delay cells for the leaf balance, largest first, each with its delay at the
# slow corner as measured in a first trial; later rounds use the delays that
# they measure.
CLOCK_DELAY_CELLS ?= sky130_fd_sc_hd__clkdlybuf4s50_1 0.87 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 \
    sky130_fd_sc_hd__clkbuf_2 0.20
CLOCK_DELAY_ROUNDS ?= 6
CLOCK_DELAY_TOLERANCE ?= 0.08
HOLD_MARGIN ?= 0.15
SLEW_MARGIN ?= 20

# Global route
# The adjustments hold back part of each layer's tracks for detailed routing.
# Most of the overflow lay on met1 in the south band, on edges that detailed
# routing always found free tracks on, so met1 holds back 0.3 (run r19).
SIGNAL_LAYERS ?= met1-met4
CLOCK_LAYERS ?= met3-met4
LAYER_ADJUSTMENTS ?= met1 0.3 met2 0.35 met3 0.1 met4 0.1

# Antennas
# The margin keeps each net well under the rule, since the SRAM pins carry
# only the gate area that the run-time LEF gives them.
ANTENNA_DIODE ?= sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN ?= 30

# Fill
FILL_CELLS ?= sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# Leaf balance on the routed wires
# Each leaf's latest register is aimed into a window of CLOCK_BALANCE_WINDOW
# below the latest register of all. The leaves' own trees spread by up to
# 0.13 ns on the routed wires, so the window leaves that much of the
# specification's 0.30 ns to them. A leaf tuned by size may use these cells.
CLOCK_BALANCE_WINDOW ?= 0.08
CLOCK_BALANCE_ROUNDS ?= 6
# The rounds stop once the core_clk spread at the slow corner is within
# CLOCK_BALANCE_TARGET, which leaves the own skew check, whose timer reads a
# few picoseconds more, a margin under the specification's 0.30 ns.
CLOCK_BALANCE_TARGET ?= 0.27
CLOCK_BALANCE_DELAY_SIZES ?= sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 \
    sky130_fd_sc_hd__clkdlybuf4s50_1
CLOCK_BALANCE_GATE_SIZES ?= sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
CLOCK_BALANCE_BUFFER_SIZES ?= sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# Repair on extracted wires
# The routed wires are extracted with the rules that sign-off uses, so the
# margins are small.
ECO_SLEW_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0.03
ECO_ROUNDS ?= 3
