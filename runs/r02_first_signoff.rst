r02: first routed layout and first whole sign-off
==================================================

The flow of commit a8e0270 took the netlist through the clock tree, timing
repair, routing, fill and the GDS in about 2.5 minutes of layout time, and a
whole sign-off run (``signoff run signoff/rmap.toml -j 8``) then took 40
minutes. The shift-mode SDC that it read was a working copy on its way to a
later commit, which is why the sdc check found the resets' shift budget that
the configuration did not yet list.

Placement first. In r01 seven eta address registers missed setup by up to
0.699 ns. A synthesis aim of 0.70 or 0.60 gave the same ripple subtraction,
and an unbounded setup repair after placement fixed them but resized 14,304
cells and added 5,489 buffers, mostly on paths that already met. The repair
is now held to the fan-in of the failing endpoints (every other instance is
untouchable for that one call):

===========================================  =========  =======  ===========================
placement, ss_100C_1v60                      WNS (ns)   TNS      cells changed
===========================================  =========  =======  ===========================
r01, no repair                               -0.699     -2.059
unbounded setup repair                       +2.920     0        14,304 resized, +5,489 buffers
repair held to the failing fan-in, r02       +0.547     0        37 resized, 65 buffers
===========================================  =========  =======  ===========================

Hold after placement is +0.296 ns, with 39,772 placed cells.

Sign-off verdict: SIGNOFF FAIL, with 26 checks passed and these failed::

    FAIL  electrical   slew/func/ss_100C_1v60: 17 pins over; worst _26423_/B2 0.9916 ns (at most 0.75)
    FAIL  slack        removal/shift/ss_100C_1v60: -0.30239 ns, core_rst_n to u_core_reset.u_sync.stage1/RESET_B
                       hold/shift/ff_n40C_1v95: -0.029723 ns, scan_in[7] to g_lane[3].u_lane.u_station.ring_bound[256]/SCD
    FAIL  sdc          input_delay/shift: core_rst_n, ring_rst_n: no [[timing.port]] gives input_ns
    ERROR record       runs/signoff.csv has no row for rmap

=====================================  ==========================================
figure                                 r02
=====================================  ==========================================
setup slack, func, ss / tt / ff        +0.522 / +4.950 / +5.150 ns
hold slack, func, ss / tt / ff         +0.171 / +0.184 / +0.087 ns
hold slack, shift, ss / tt / ff        -0.302 / -0.148 / -0.084 ns (removal)
core_clk insertion at ss               4.38 ns, skew 0.44 ns, port skew 0.137 ns
placed cells (sign-off's count)        44,528, of which 32,716 logic cells
router violations, DRC, LVS            0, 0, pass
power (workload, tt)                   53.6 mW, of which the SRAMs 41.3 mW
static IR drop                         0.23% on VDD, 0.21% on VSS
wire                                   3.79 m, 434,276 vias
coverage, mutants                      99.8% lines, 97.3% branches; 27 of 30, 19 of 20
=====================================  ==========================================

The slew misses are on the scan_mode fan-out and the scan_en tree, which
no repair after routing had reached. The shift removal miss comes from the
synchronizer bypass: in shift ``core_rst_n`` is data, and once the shift SDC
gave it an input delay with a minimum of 0, the removal check from the port to
the first stage's clear found 0.3 ns missing. The one shift hold miss was left
because the flow repaired hold in the functional mode only. The three are the
work of a fix stage on the routed database.

The placed cell count is 17.5% over the planned 37,000. The clock tree (969
buffers) and hold repair (972 buffers) account for most of the growth from the
trial placement's 39,383. The planned size is corrected in the specification.

Not run: the project's own checks on this layout were run on an earlier DEF of
the same flow, so their figures are not quoted here.
