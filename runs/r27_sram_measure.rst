r27: the SRAM macro in ngspice, before the characterizer
=======================================================

What was measured before the views were characterized: which netlist of the
macro simulates, what one read, one write and one transient cost at
ss_100C_1v60, and how long a read's data stands into the next read. Commit
33857ff and the scripts of ``sram/`` after it; every simulation uses the
kit's combined device models of sky130A at the corner.

The kit's transistor subcircuits
--------------------------------

The kit defines each transistor as a subcircuit whose model cards take the
instance's size, so ngspice builds a copy of every card for each of the
macro's transistors before the first time step.

* A models sign-off of the kit's typical view on the macro, in a scratch
  configuration with the kit's subcircuits, stopped on its first simulation:
  "ngspice had not finished after 30 minutes", its log still at the netlist's
  parse.
* A transient of the kit's plain netlist with those subcircuits had not
  reached its first time step after 38 minutes at 1.4 GB.
* A chain of 1,000 and 4,000 inverters of the kit's transistors took 12 s
  and 78 s to parse and set up, about the square of the size.

``sram/models.py`` writes the same transistors against one set of cards per
device geometry (108 cards for the kit's netlist, 102 for the extraction), and
``make sram-models-check`` holds them to the kit's subcircuits at each corner:

==============  =========================  ======================  ========
corner          flip-flop, largest shift   bit line, both ways     verdict
==============  =========================  ======================  ========
ss_100C_1v60    0.624 ps                   3.3366 ns               PASS
tt_025C_1v80    0.000 ps                   3.2004 ns               PASS
ff_n40C_1v95    0.140 ps                   3.1483 ns               PASS
==============  =========================  ======================  ========

Without the threshold shift on the shared cards the flip-flop moves by
9.300 ps and the check fails (``make sram-models-check-bad``).

The netlists
------------

* The kit's layout extracted by Magic from its GDS cell by cell, with
  capacitance (scratch run, 85 s): each read gave 0x00000000 on both ports,
  and a read cycle drew 250 to 430 pC from the supply. The leaf cells' wells
  and some diffusions are not ports of their subcircuits, so they float.
* The same layout extracted flat (``make sram-extracted``, 4 min 50 s,
  0.74 GB): 127,368 transistors and 370,841 capacitors, against the kit
  netlist's 143,910 transistors. The bit cells' transistors come out with
  0.08 um channels where the kit draws 0.15 um, one of them with its gate on
  ground between ground and a bit line and 66.9 um2 of merged drain, and bit
  line ``bl_9`` of port 0 carries 6.7 pF. In a transient of two writes and
  eight reads at ss every data output stayed between 0 and 0.46 V.
* The kit's plain netlist reads and writes as it should (below). The views
  are characterized on it, and its lack of wiring stays open (README, Open).

One write and three reads at ss_100C_1v60
-----------------------------------------

``make sram-measure``: the kit's netlist on shared cards, 12.475 ns cycles,
clock and input slews 0.1 ns, every data output at 0.01 pF. Two writes, then
three reads on both ports.

====================  ===========================  ===========================
figure                port 0                       port 1
====================  ===========================  ===========================
read data, a one      3.036 to 3.048 ns after the  3.468 to 3.501 ns after the
                      falling edge                 falling edge
read data, a zero     3.752 to 3.757 ns after the  3.636 to 3.639 ns after the
                      rising edge                  rising edge
word stands until     3.164 ns after the next      3.050 ns after the next
                      rising edge                  rising edge
====================  ===========================  ===========================

* Every read gave the word that was written, on both ports. Every bit of a
  port switches at the same time to the picosecond: the netlist has no
  wiring, so the bits differ in nothing.
* A data output that holds a one returns to zero 3.6 to 3.8 ns after the next
  read's rising edge, before that read's falling edge, and a one of the next
  read comes back 3.0 to 3.5 ns after its falling edge. A word therefore
  stands from about 3.5 ns after the falling edge to about 3.1 ns after the
  next rising edge at ss. The kit's view times both directions from the
  falling edge (0.339 to 0.484 ns at tt), which can't state the early zero.
* A read cycle of both ports drew 26.6 to 27.1 pJ from the supply, a write
  cycle of port 0 alone 18.8 pJ (the first write, 22.9 pJ, still settles the
  power-up). The kit's view charges 9.59 pJ for each clock edge, 38.4 pJ for
  a cycle of both ports.

Cost of one transient: the five cycles (65.9 ns, one power-up ramp first)
took 564 s with four threads on an idle machine (about 230% of a core, 1.4 GB
at most) and 1,718 s with four threads beside 30 other transients (0.78 GB).
A 12.475 ns cycle at ss therefore costs about 4 minutes of one core, and a
characterization of three corners with read tables, constraint sweeps, energy
and capacitance (about 320 cycles) about 21 core-hours: the jobs run side by
side, one thread each, a corner at a time where memory allows.

What this decided
-----------------

* The characterization grid: three clock slews (0.04, 0.2 and 0.5 ns) and
  three loads (0.002, 0.01 and 0.03 pF) for the read tables, with the loads
  split between the bits of one transient, since the bits agree to the
  picosecond; two clock slews and two data slews (0.05 and 0.75 ns) for the
  constraints, swept at four offsets each (setup 0.45 to -0.05 ns; hold 1.0
  to 0.45 ns, after a first hold sweep from 0.4 ns found nothing passing on
  port 0).
* A second timing arc on the read data, from the rising edge, for the zeros.
* The models sign-off's own simulation of the macro: its first check alone
  (one 600 ns transient a corner, about 48 cycles) takes about three hours of
  a core a corner on the shared cards. A scratch run of its logic check at tt
  on the shared cards (beside 30 characterization jobs) ended "ngspice had not
  finished after 30 minutes", its log at the end of the DC operating point.
  The sign-off's models check of the whole macro therefore can't finish
  within a session; ``make sram-models`` runs it apart, and ``make
  sram-check`` is the own check meant to stand in. Neither has run on a
  complete set of views yet.
