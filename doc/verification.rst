Tatoosh-RMAP verification
==========================

The testbench ``tb/rmap_tb.sv`` was written from the specification and the
interface document by an engineer who did not write the RTL. It drives the hub
and the ring, checks every forwarded byte and every outcome, and compares every
request beat with the reference model ``model/rmap_model.py``, whose cases
``model/make_cases.py`` writes into ``tests/cases/``. Sign-off runs the bench
in Verilator, on the RTL and on both netlists, and measures coverage and
mutants.

Runs
----

=================  ====================================================================
run                what it checks
=================  ====================================================================
``workload``       back-to-back crossings with every slot full, against the model;
                   prints cycles_per_request, objects_per_cycle, slots and
                   latency_cycles, and gives the activity for power
``random``         random configuration, tables and traffic against the model (two
                   seeds)
``corners``        eta clamping, ring 7 and the top of the z range, out-of-order
                   boundaries (R1), phi windows that wrap
``sparse``         a slot used and then empty, lanes idle between crossings (R2)
``registers``      register and table accesses with read-back, a lane-3 read and a
                   table read at the worst clock phase (R8), reserved registers
``ring_errors``    refused accesses, frames closer than 32 ring cycles, short and
                   long frames, an event while the ring is idle (R14), a status read
                   with an event in the clearing cycle (R5)
``core_reset``     a core reset in mid-traffic, between the request beats (R13), in
                   every phase of a ring write (R3) and of a table write with
                   read-back (R16, S1), and a crossing in the first cycle after it
                   (two seeds)
``ring_reset``     a ring reset in mid-traffic, mid-frame and in every phase of a
                   broadcast write (R4, R5, R6, S2), a frame right after it, and a
                   ring reset after each of the first five core edges that follow a
                   write's send edge, against the bound of the interface (two seeds)
``run_change``     RUN set and cleared around crossings, and cleared right after a
                   full crossing (R2)
=================  ====================================================================

The twelve runs take about 7 s together in Verilator (sign-off bench check on
the RTL of d0ce000, with the ring reset sweep).

Results
-------

In r03 and again in r05 every run passed on the RTL and on both netlists from
three random starts and from all ones. Coverage was 99.8% of lines and 98.8%
of branches. The mutant check caught 28 of 30 mutants over all modules and 19
of 20 in control logic (r02: 27 of 30 and 19 of 20).

With the ring reset sweep in ``test=ring_reset``, a sign-off run of the lock,
design, bench and mutant checks on the RTL of d0ce000, which holds the control
station fix of finding E1, passed every run. Its mutant check caught 29 of 30
mutants over all modules, with 2 more proved equivalent, and 19 of 20 in
control logic, with 1 more proved equivalent. A gate-level run of the sweep
was made only on a netlist of a build in progress, so the gate-level figures
of these runs come from the next whole sign-off run.

Mutants that need more than the bench
-------------------------------------

Four mutants survived r02. Short resets placed against a frame's send point
(``test=core_reset``) and a ring reset pulse between two core edges
(``test=ring_reset``) caught two of them from r03 on. The other two survived
r03 and r05, together with a loader mutant whose proof in the mutant check
ran out of time in some runs. Each of these three now has a test or a proof
of its own. The two checks below belong to ``make checks``, which ``make
signoff`` runs, and their bad cases to ``make checks-bad``, which CI runs.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - mutant
     - what it changes
     - what catches it
     - seen
   * - one stage of the request synchronizer lost
       (``u_control.u_request_sync``)
     - the core takes an access one core edge sooner
     - ``test=ring_reset``, in which a write must end when the ring reset
       falls after core edge 2 of its send edge, and complete when it falls
       after edge 3 (interface, A ring access and a ring reset)
     - caught by ``test=ring_reset +seed=8`` in the sign-off run above, where
       a reset after edge 2 left ``BEAM_HALF`` written
   * - the test pin of lane 2's station clock gate stuck at 1
     - the station is clocked in every cycle, which costs power and changes
       nothing at the ports
     - ``make -f checks/checks.mk check-clock-gates``, which requires the test
       pin of each of the 15 clock gates to be ``scan_mode`` itself and no
       enable to be constant
     - the check fails on the mutant itself (``tests/cases/clock_gate_bad.ys``)
   * - the table loader's ``taking`` stuck at 1 for the lane field of its
       station bus
     - the lane field follows the chain at every loader clock edge
     - ``make -f checks/checks.mk check-loader-lane``, a proof that this
       changes no output (below), in about 2.5 minutes
     - the proof fails on a loader that takes the lane at the end of a read
       (``tests/cases/loader_lane_late.patch``)

The loader proof has two parts, both run by the formal tool with
property-directed reachability. The lemma is proved on the whole design with
the ring bridge's outputs left free: while the loader reads a table, the lane
field on its input bus equals the lane that it took. The second part compares
the loader and the control station with a copy of the pair that has the
mutant loader, from a start of zeros. The station chain between them is free
except for the lemma, and every output of the pair must agree but the
loader's lane field, which goes only to the control station. Both parts
passed on the RTL of d0ce000 (lemma in 133 s, comparison in 55 s, side by
side), and the late-lane loader fails the lemma at step 81 and the comparison
at step 21.

Known weaknesses
----------------

* Two mutants still count as survivors of the sign-off mutant check, because
  neither changes a port. The bench cannot watch a gated clock, since it stays
  at the ports and the mutant runs use a flat netlist, so the clock gate
  mutant is caught only by the clock gate check. The mutant check's own proof
  of the loader mutant stops at its limit of 8 frames, so it does not count
  the proof above.
* The ring reset sweep holds the take to its edge without delays. In the
  routed block clock and reset delays move each bound by up to about a core
  cycle at the ports, which no simulation here shows.
* The refusal for a pipeline that has not drained, and the refusal of an
  access whose predecessor has no answer yet, cannot be reached from the
  ports, because the 32-cycle frame spacing keeps frames further apart than
  either window.
* Zero-delay simulation cannot show the mid-cycle hazards of findings S1 and
  S2. The reset structure check (``checks/reset_structure.py``) shows instead
  that no register but a reset synchronizer's first stage is cleared
  asynchronously.
