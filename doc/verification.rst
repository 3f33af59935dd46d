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
                   broadcast write (R4, R5, R6, S2), and a frame right after it (two
                   seeds)
``run_change``     RUN set and cleared around crossings, and cleared right after a
                   full crossing (R2)
=================  ====================================================================

The twelve runs take about 6 s together in Verilator (r02).

Results
-------

In r03 and again in r05 every run passed on the RTL and on both netlists from
three random starts and from all ones. Coverage was 99.8% of lines and 98.8%
of branches. The mutant check caught 28 of 30 mutants over all modules and 19
of 20 in control logic (r02: 27 of 30 and 19 of 20).

Known weaknesses
----------------

These are listed because the bench does not yet show them:

* Four mutants survived r02: one stage of the request synchronizer lost, the
  core's ring-reset synchronizer bypassed, a station clock gate's test pin
  stuck at 1, and one bit of the bridge's core-reset hold counter. Short
  resets placed against a frame's send point (``test=core_reset``) and a ring
  reset pulse between two core edges (``test=ring_reset``) now catch the
  second and the fourth. Three survive r03 and r05:

  - the lost synchronizer stage only makes the core take an access one cycle
    sooner, which no sentence of the interface fixes, and a 200-placement
    sweep of resets against writes did not turn it into a difference at the
    ports;
  - the gate's test pin stuck at 1 only keeps a station clocked, which changes
    power and nothing at the ports;
  - the table loader's ``taking`` stuck at 1 changes only the lane field of
    the station bus on its way back to the control station, which reads no
    lane field there; one mutant run proved it harmless and another ran out
    of time on the proof, so it counts as a survivor.

* The refusal for a pipeline that has not drained, and the refusal of an
  access whose predecessor has no answer yet, cannot be reached from the
  ports, because the 32-cycle frame spacing keeps frames further apart than
  either window.
* Zero-delay simulation cannot show the mid-cycle hazards of findings S1 and
  S2. The reset structure check (``checks/reset_structure.py``) shows instead
  that no register but a reset synchronizer's first stage is cleared
  asynchronously.
