r28: the ss view of the SRAM, and the block's SRAM paths on it
===============================================================

``make sram-views`` (``sram/characterize.py``, commits 33857ff and after it)
ran every job of the three corners side by side on the kit's netlist of the
macro with shared model cards. The ss_100C_1v60 view was written
(``sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib``, with its
figures file beside it). The tt_025C_1v80 and ff_n40C_1v95 runs all finished,
but their views were not written (below).

Jobs at ss (one thread each, beside 20 to 30 other transients): the read job,
18 cycles, 5,094 s; the constraint sweeps, 8 to 12 cycles, 2,086 to 3,486 s.
ff was the slowest corner: its constraint sweeps took 8,818 to 11,856 s.

The ss view (``python3 sram/figures.py sram/views/*.json``, clock slew 0.2 ns
and load 0.01 pF where a table applies):

==================================  ===============
figure                              ss_100C_1v60
==================================  ===============
read, a one, port 0 (ns)            3.077
read, a zero, port 0 (ns)           3.758
read data slew, port 0 (ns)         1.233 / 1.201
read, a one, port 1 (ns)            3.515
read, a zero, port 1 (ns)           3.638
read data slew, port 1 (ns)         1.285 / 1.192
word stands after next rise (ns)    2.770
addr0 setup / hold (ns)             -0.05 / +0.45
din0 setup / hold (ns)              -0.05 / +0.45
wmask0 setup / hold (ns)            -0.05 / +0.45
csb0 setup / hold (ns)              -0.05 / +0.45
web0 setup / hold (ns)              -0.05 / +0.45
addr1 setup / hold (ns)             -0.05 / +0.45
csb1 setup / hold (ns)              +0.40 / +0.45
read energy, port 0 / 1 (pJ)        6.7 / 11.2
write energy, port 0 (pJ)           10.6
deselected edge pair (pJ)           5.3
leakage (mW)                        0.0056
pin capacitance, addr0 / clk0 (pF)  0.0046 / 0.0018
==================================  ===============

* A read's ones come 3.1 to 3.5 ns after the falling edge, and ones fall back
  to zero 3.6 to 3.8 ns after the next rising edge (the kit's typical view:
  0.339 to 0.484 ns from the falling edge, both ways).
* The data outputs are weak: their slew is 0.64 to 0.73 ns at 2 fF, 1.2 ns at
  10 fF and 1.9 to 2.3 ns at 30 fF, so the 30 fF of the kit's
  ``max_capacitance`` breaks the cells' 1.5 ns slew limit at the data
  registers.
* Every setup sweep passed down to its last offset, -0.05 ns, except csb1.
  Every hold sweep passed at its last offset, 0.45 ns; an earlier sweep had
  found the address hold of port 0 above 0.4 ns. The holds are the internal
  clock's delay to the input flip-flops.
* The csb1 sweeps do not follow their offsets: at ss the setup sweep failed at
  0.1 ns and passed at -0.05 ns, and at tt and ff the csb1 sweeps alternate
  between pass and fail, one test reading 0xffffffff. The cause is the
  characterizer's port 1 sequence: every other csb1 test read word A in the
  very cycle in which port 0 wrote word A for its web0 test, which gives no
  defined read, and after a failed test the next test's expected word equals
  the stale one. So the csb1 figures of this view (+0.40 and +0.45 ns) are
  not signed off, and at tt and ff the characterizer refused to write a view
  ("no offset passed"). Commit ae7bfa2 lets port 1 read two words that port 0
  does not write; the web0 and csb1 jobs of all three corners run again.

The block's SRAM paths at ss on this view
-----------------------------------------

The release 1.3 layout (run r26, final.def 12a1347c...) with the sign-off's
ss parasitics of that run, timed by ``flow/sram_path.tcl`` (branch
``sram-views-flow``, commit f4df639) on the ss view with the constraints
without the SRAM's typical-only derate, against the same on the kit's view
with the 10% derate of release 1.3:

===============================  ====================  ==================
SRAM path at ss_100C_1v60        kit's view, 10%        ss view (r28)
===============================  ====================  ==================
read, setup at the data register +4.874 ns             +1.338 ns
read, hold at the data register  +6.187 ns             +3.325 ns
into the SRAM, setup             +10.524 ns            +10.344 ns
into the SRAM, hold              +0.340 ns             -0.168 ns
slew at a data register          -                     1.106 ns
===============================  ====================  ==================

The block reads its tables at 80.16 MHz at ss on the characterized view with
1.338 ns to spare at the worst data register (lane 2, ``eta_data1[29]``), so
the read path needs no design change. Hold into the SRAM misses by 0.168 ns
(lane 2, curvature table, ``addr0[4]``): the layout of release 1.3 was
repaired against the kit's -0.056 ns, and the view asks for +0.45 ns. That is
a layout repair, which the flow makes once it times the SRAM on the
characterized views (branch ``sram-views-flow``); no run has made it yet. The
ff figures, where hold binds hardest, wait for the ff view.

After the fix (ae7bfa2)
-----------------------

The web0 and csb1 jobs ran again at ss and tt; every sweep now passes down
from its first offset until it fails, if at all. The ss view was written
again (csb1 setup -0.05 ns, hold +0.45 ns; every other figure as above) and
the tt_025C_1v80 view was written (``python3 sram/figures.py``): a one 2.034
and 2.339 ns after the falling edge on ports 0 and 1, a zero 2.111 and 2.009
ns after the rising edge, setups -0.05 ns but +0.25 ns for addr1 and csb1,
holds +0.45 ns, read energy 9.2 and 16.4 pJ, write 14.8 pJ. Against it the
kit's typical view (``make sram-kit-compare``) is off by a median of 99% in
its delay and slew entries, against the 25% bar for a plain netlist: its
0.339 to 0.484 ns reads are about a fifth of the simulated ones. The ff jobs
of the fix had not finished when the session ended, so the ff view is still
missing.
