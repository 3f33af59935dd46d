r18: where the power of release 1.1 goes
========================================

Run r18 breaks down the 113.32 mW that the sign-off gave the base in run r17
(commit 633f726, final.def 5d9a9905..., byte for byte r12's). It changes no
design file. make power-units POWER_SIGNOFF=<r17's sign-off folder of rmap>
wrote the tables below: checks/power_nets.tcl reads that run's routed
database and its tt_025C_1v80 parasitics and lists every net with its driver,
loads and capacitance, and checks/power_units.py joins that list with the
sign-off's per-instance power (power/instances.tsv) and workload activity.

How the units are formed
------------------------

Cells that keep their RTL name go to their unit by name. A buffer goes to the
unit of the driver at the root of its net, so the repair buffers on a
configuration register's net count to the lane stations. Every other cell goes
to the unit whose registers it feeds, found by following its loads forward, so
the OR chain and the lanes' last AND-OR in front of the output register count
as the union chain only where they feed req_data alone. Clock buffers,
clock gates and their copies are the clock network. The group figures are the
sign-off's own (its clock, sequential, combinational and macro groups), with
the macro group split into the fixed charge of 5 mW a SRAM and what the SRAM's
Liberty view charges.

Tables
------

The output of make power-units on r17, unedited::

    power at the sign-off's corner over its window: 113.32 mW

    group                         mW      share
    SRAM fixed charge              40.00   35.3%
    SRAM view (Liberty) power      17.18   15.2%
    clock network                  14.53   12.8%
    registers                      19.94   17.6%
    combinational logic            21.67   19.1%

    internal 46.21 mW, switching 27.04 mW, leakage 0.076 mW, SRAM charge 40.00 mW

    unit                                        cells  internal  switching   total mW
    input stage                                  1975      1.03       1.43       2.46
    lane 0 SRAM address and read path             443      0.91       0.96       1.87
    lane 1 SRAM address and read path             458      0.92       0.99       1.91
    lane 2 SRAM address and read path             430      0.89       0.86       1.75
    lane 3 SRAM address and read path             465      0.92       0.96       1.88
    lane 0 layer units and range converters      3779      2.59       2.51       5.10
    lane 1 layer units and range converters      3553      2.51       2.14       4.64
    lane 2 layer units and range converters      4042      2.65       2.69       5.35
    lane 3 layer units and range converters      3362      2.47       2.03       4.50
    lane 0 beat accumulator                      1809      1.34       0.64       1.97
    lane 1 beat accumulator                      1055      1.17       0.27       1.45
    lane 2 beat accumulator                      1053      1.18       0.29       1.47
    lane 3 beat accumulator                      1077      1.19       0.43       1.62
    union chain                                    32      0.00       0.01       0.01
    output stage                                  752      1.59       1.01       2.60
    lane stations                               12870      0.36       0.73       1.10
    control station                               502      0.16       0.01       0.17
    table loader                                  891      0.06       0.23       0.29
    ring bridge                                   683      0.27       0.06       0.33
    resets                                          9      0.02       0.00       0.02
    scan controls                                1074      0.01       0.02       0.03
    spare cells                                  2381      0.41       0.00       0.41
    clock network                                1827      6.75       8.45      15.21
    SRAMs (view power)                              8     16.79       0.31      17.18
    SRAMs (fixed charge)                            0      0.00       0.00      40.00
    unattributed                                    1      0.00       0.00       0.00
    fill, taps and diodes                      318574      0.00       0.00       0.00
    sum                                                                        113.32

    repair and port buffers      cells  still  internal mW  total mW
    antbuf                           50     23         0.03      0.03
    antload                           6      3         0.00      0.00
    hold                            779    425         0.11      0.17
    input                           173     20         0.09      0.41
    load_slew                      7214   3746         2.23     13.35
    output                          290      8         0.10      0.53
    still repair buffers by unit: lane stations 1683, scan controls 942, clock network 422, table loader 375, input stage 353, lane 3 SRAM address and read path 79

    switching from the driven nets, estimated as C V^2 / 2 per transition: wire 18.42 mW, pins 8.35 mW
    wire switching by the unit of the driver: clock network 4.99, lane 2 layer units and range converters 1.80, lane 0 layer units and range converters 1.69, lane 1 layer units and range converters 1.33, input stage 1.31, lane 3 layer units and range converters 1.25, lane 1 SRAM address and read path 0.87, lane 3 SRAM address and read path 0.85, lane 0 SRAM address and read path 0.84, lane 2 SRAM address and read path 0.75, output stage 0.64, lane stations 0.48

    data nets by switching power
    net                                               mW   transitions/ns  wire fF  pins fF  loads  driver
    _21444_                                          0.039      0.072     273.8     54.3     22  inv_16
    _14784_                                          0.037      0.073     260.4     51.9     21  inv_16
    _21584_                                          0.028      0.074     180.0     54.3     22  inv_12
    net101727                                        0.028      0.073     193.4     44.4     18  buf_12
    net101056                                        0.026      0.073     171.7     49.3     19  buf_12
    net101747                                        0.026      0.073     181.5     37.0     15  buf_12
    _21577_                                          0.024      0.074     122.3     78.9     32  inv_8
    _18115_                                          0.024      0.073     143.0     56.7     22  inv_12
    _21378_                                          0.023      0.072     117.3     78.9     32  inv_8
    _15187_                                          0.023      0.073     151.0     41.9     16  inv_8
    net101800                                        0.020      0.074     100.8     64.1     24  buf_12
    net101060                                        0.020      0.072     132.9     34.5     14  buf_8
    net101062                                        0.018      0.072     150.3      6.7      3  buf_6
    net104617                                        0.018      0.080     138.8      1.8      1  buf_6
    net101051                                        0.017      0.073     144.4      2.5      1  buf_6

Reading
-------

The SRAMs take half the power. Their fixed charge (40 mW) is the
requirements', and their view power (17.2 mW) follows from the reads: a lane's
SRAM clock runs only when it reads, in about 90% of the cycles of the
workload, and the view charges 9.6 pJ a port for each clock edge. Release 1.2
therefore works on the other 56 mW.

* Slew and load repair: 7,214 buffers (13.35 mW with their nets, 2.23 mW of
  their own). 3,746 of them sit on nets that hold still in the workload, most
  on the lane stations' configuration nets and on scan_en. The limit that
  they meet, 0.75 ns on the whole design, was set for the SRAM address pins.
* Registers whose data holds still: the 288 reach registers of the layer
  units and the 256 SRAM write data registers of port 0 load at every datapath
  edge. They take 1.73 mW, all of it internal power at their clock pins.
* Clock nets: they carry 26.8 pF of wire against 20.5 pF of pins (the sum
  over the nets that clock buffers and gates drive), so where the registers
  stand along their leaves counts as much as how many there are.
* Wire switching, 18.4 mW, lies mostly in the layer units and range
  converters (6.1 mW over four lanes), the clock network (5.0 mW), the SRAM
  read paths (3.3 mW) and the input stage (1.3 mW). No single data net takes
  more than 0.04 mW.

The estimate of switching from the nets' capacitance (26.77 mW) lies within
1% of the sign-off's switching figure (27.04 mW).

Not checked
-----------

The unit split of unnamed logic follows the loads, and a cell that feeds two
units counts to the one with more registers. The table gives no glitch power,
because the sign-off's activity comes from a zero-delay run.
