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
                   with an event in the clearing cycle (R5), and a three-byte status
                   read followed by a CONTROL write that completes, after which the
                   next status read must still return REFUSED (E1)
``core_reset``     a core reset in mid-traffic, between the request beats (R13), in
                   every phase of a ring write (R3) and of a table write with
                   read-back (R16, S1), a crossing in the first cycle after it, and
                   core resets of one, two and three edges, after which
                   ``CONTROL``, ``ETA_BASE`` and ``TABLE_ADDR`` must read their
                   reset values (two seeds)
``ring_reset``     a ring reset in mid-traffic, mid-frame and in every phase of a
                   broadcast write (R4, R5, R6, S2), a frame right after it, a ring
                   reset after each of the first five core edges that follow a
                   write's send edge, against the bound of the interface, and a
                   status read cut off by a ring reset after the core took it,
                   followed by a CONTROL write, after which the next status read
                   must still return REFUSED and FRAMING (E1), and a status read
                   whose status byte leaves marked done with a ring reset falling
                   up to 20 ns before or 30 ns after the ring edge that launches
                   it, after which the returned bits must be cleared (two seeds)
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

Both E1 sequences fail on the control station of the parent of d0ce000, which
lacks the fix. There the status read after the CONTROL write returned 0x1
instead of 0x3 in ``test=ring_errors +seed=6``, and 0x0 instead of 0x2 and 0x3
in ``test=ring_reset`` with seeds 8 and 18. On the RTL of d0ce000 all twelve
runs passed in Verilator, and ``test=ring_errors +seed=6`` and
``test=ring_reset +seed=8`` passed in the four-state simulator.

The short core resets and the ring resets next to a status byte's launch
came into the bench after release 1.3. All four of those runs failed on the
RTL of 9c0d199: ``TABLE_ADDR`` read 0x000501AB after core resets of one to
three edges, because the table reset then never came, and the second status
read returned REFUSED again, because the control station dropped a
confirmation that arrived in its ring reset window (run r29). With the table
reset taken one edge after the core reset, and the confirmation level kept
through a ring reset and cleared by a core reset, all twelve runs pass in
Verilator, and so does the bench of each revision in sign-off (run r29).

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
       pin of each clock gate (23 from release 1.2 on) to be ``scan_mode`` itself and no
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

Clock gates of the configuration registers
------------------------------------------

From release 1.2 on, each lane clocks its reach registers and its SRAM write
data registers behind gates of their own (specification, section Power).
Whether a reach register is right when an object uses it depends on the reach
gate opening in the cycle after each station access and after each reset, and
the testbench cannot show it: a variant whose gate lacks the station's output
valid passed all 16 bench runs, because every later access of the bench's
configuration sequences opens the gate again. ``make check-config-gate``
proves on one lane, by k-induction (12 steps, in about 2 s), that every reach
register equals the lane station's half-length plus its layer's bin width
from the second edge after any reset on, whenever no access is leaving the
station. Resets of one cycle are allowed, which is what a short pulse on
``core_rst_n`` gives. The proof fails on the variant without the output valid
(``tests/cases/config_gate_mutant.patch``, in ``make checks-bad``) and on one
without the edge after a reset (``tests/cases/config_gate_short_reset.patch``,
run by hand), which the first version of the gate was. The proof also holds
the gate closed, out of reset, while no access passes, so that a gate that
stays open in traffic fails it too. The sign-off's mutant check of run r20
found such a mutant (survivor 15, the reset term of lane 0's reach gate
inverted), which changes no port and no reach; the proof fails on it
(``tests/cases/config_gate_open.patch``, run by hand).

The SRAM address and mask pins are held to 1.5 ns by sign-off and to the
specification's 0.75 ns by ``make check-sram-slew``, which reads the 160 pins'
slew at ss on the extracted routed layout, and fails on the placed base
against a limit of 0.01 ns in ``make checks-bad``.

Known weaknesses
----------------

* The sign-off's mutant draw for ``rmap_layer_mask`` picked none of the
  revision's own lines. Nine deliberately wrong copies of its RTL (the mask on
  the other beat's layers, not cleared by a core reset, cleared by a ring
  reset, taking the new value late in the second beat, the write refused while
  ``RUN`` is 1, only the low address bits decoded, a read-back bit lost, a read
  that writes, one lane ignoring one bit) were each failed by one of its runs,
  by hand and outside the repository. A mask that takes effect one core edge
  early or late, inside the interface's free window, cannot be told apart at
  the ports, so no run can fail it; the bench prints where the mixed crossing
  fell (``c0`` on the RTL).

* In run r20 two mutants survive the sign-off mutant check: survivor 12, a
  station clock gate's test pin stuck at 1, in all three designs (and in
  ``rmap_layer_mask`` since release 1.3), which the
  clock gate check catches, and survivor 15, the reset term of a lane's reach
  gate inverted, in the base and ``rmap_eta_flag``, which the config gate
  proof catches (above). Neither changes a
  port. Before release 1.2, two mutants counted as survivors, because
  neither changes a port. The bench cannot watch a gated clock, since it stays
  at the ports and the mutant runs use a flat netlist, so the clock gate
  mutant is caught only by the clock gate check. The mutant check's own proof
  of the loader mutant stops at its limit of 8 frames, so it does not count
  the proof above. In the release run r17 that proof did decide: the mutant
  check listed the loader mutant (number 100) as proved equivalent and caught
  20 of 20 control mutants in the base, so only the clock gate mutant
  survived there; in r12 both counted as survivors.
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

Revisions
---------

Each ECO revision is checked by this bench with a patch of its own,
``eco/rmap_displaced/bench.patch`` and ``eco/rmap_eta_flag/bench.patch``,
which ``make eco-rtl`` applies with the revision's RTL patch to copies under
``build/eco/``. A patch changes a few lines of ``tb/rmap_tb.sv`` and adds the
revision's runs in a file that the bench includes (``tb/rmap_tb_displaced.svh``
or ``tb/rmap_tb_eta_flag.svh``), so it keeps applying while the base bench
grows. The reference model takes the revision
as an argument (``Rmap("displaced")``), and ``model/make_cases.py`` writes the
cases of both revisions beside the base's, under names that start with the
revision. A base case whose expected values differ under a revision's model is
written again as ``<revision>_base_<name>.hex``. Only ``registers`` differs, in
``rmap_displaced``, because it writes all ones to ``DV_CONTROL`` and
``BEAM_HALF_DV`` and reads them back. The case writer also requires that at
least 75% of the displaced objects in its traffic get a different mask from
the second half-length, so that these runs cannot pass on RTL without it.

Sign-off takes at most twelve runs, so each revision keeps the base's twelve
and starts its own runs after some of them, in the same simulation, when
``+then=NAME`` is given. The bench waits until the base run's traffic has
ended, resets the core and plays the revision run. ``eco/<revision>/bench.json``
holds the list of runs, which replaces the base's, and the include path of the
revision's file:

================================  =========================  ==================
base run                          ``rmap_displaced``         ``rmap_eta_flag``
================================  =========================  ==================
``+test=random +seed=1``          ``displaced``
``+test=random +seed=2``          ``displaced_limits``
``+test=corners +seed=3``         ``displaced_off``          ``eta_range``
``+test=sparse +seed=4``                                     ``eta_rejected``
``+test=registers +seed=5``       ``displaced_registers``
``+test=ring_errors +seed=6``                                ``eta_status``
``+test=core_reset +seed=7``      ``displaced_resets``       ``eta_resets``
``+test=ring_reset +seed=18``     ``displaced_resets``       ``eta_resets``
``+test=run_change +seed=9``                                 ``eta_status``
================================  =========================  ==================

``rmap_layer_mask`` chains its runs the same way: ``layer_single`` after
``random`` with seed 1 and after ``sparse``, ``layer_change`` after ``random``
with seed 2 and after ``run_change``, ``layer_registers`` after
``registers``, ``layer_core_reset`` after ``core_reset`` with seed 7 and
``layer_ring_reset`` after ``ring_reset`` with seed 18. Its bench clears the
masked layers from the model's masks itself, as it applies ``RUN``, and plays
the model case ``layer_mask_objects.hex`` of single objects, so that each
beat's mask is known. Its base ``registers`` run reads back bits 7 to 0 of
0x09 through the revision's hook.

The workload, ``core_reset`` with seed 17 and ``ring_reset`` with seed 8 run
alone, and the workload still prints its figures. What each revision run
covers is tabled in the specification, section Tests of the revisions. A few
points of how they do it:

* ``displaced``, ``displaced_limits``, ``displaced_off``, ``eta_range`` and
  ``eta_rejected`` play model cases. ``displaced_registers`` plays one, then
  writes both registers while the directed runs' traffic flows: refused while
  ``RUN`` is 1, and taken at the minimum frame spacing after ``RUN`` is
  cleared.
* The reset runs send a crossing at the fourth core edge after the core reset
  rises, place the first frame after a core reset where the bridge surely sees
  the core out of reset, and start the first frame after a ring reset at the
  fifth ring edge after the rise, which is the first that the bridge handles.
* ``eta_status`` predicts ``c1`` of a ``STATUS`` read from the measured edge
  times and places one object so that it sets the bit at each of ``c3`` to
  ``c9``, four times each, and it fails if an edge of the sweep is never hit.
  It and ``eta_resets`` also play the two sequences of finding E1 with
  ``ETA_RANGE`` set: a three-byte status read, and a status read cut off by a
  ring reset, each followed by a completed ``CONTROL`` write.

Since ``ETA_RANGE`` has no enable, every run of ``rmap_eta_flag`` expects it
from the objects sent. A scoreboard in the revision's file watches the hub
ports as the core samples them, and takes the cuts (``ETA_BASE``,
``CURV_MAX``, ``TYPE_MASK``) from the writes that left marked done. An
accepted object outside the table in a beat sampled at edge ``n`` sets the bit
at ``n + 2``. A ``STATUS`` read that leaves marked done must return the bit if
it was set at ``c4`` or earlier since the last read that returned it, may
return it if it was set at ``c5`` or ``c6``, and must not for ``c7`` or later.
In the windows after a reset in which the control station takes no access, a
read may be taken later, and the scoreboard then also accepts events up to six
edges after the window. An object in a crossing that may run under either
value of ``RUN``, because a write of ``RUN`` is under way, may or may not set
the bit, and so may every object after a write of a cut that a reset cut
short, until the next core reset. ``check_read`` leaves bit 2 to the
scoreboard, while the model cases of the revision expect it from the model.

Results of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs below used the copies that ``make eco-rtl`` made on top of
commit fe0c62c with the RTL patches of both revisions and the bench patches
above.

=============================  ==================  ==================
check                          ``rmap_displaced``  ``rmap_eta_flag``
=============================  ==================  ==================
lock, design, bench            pass, 12 runs       pass, 12 runs
lines, branches covered        99.8%, 98.9%        99.8%, 98.8%
mutants over all modules       29 of 30            29 of 30
mutants in control logic       20 of 20            20 of 20
=============================  ==================  ==================

The twelve runs take about 12 s (``rmap_displaced``) and 14 s
(``rmap_eta_flag``) together in Verilator. The workload gives 2.0 cycles per
request, 4.0 objects per cycle and 8 cycles of latency on both, as on the
base. The surviving mutant is the base's station clock gate test pin, which
section Mutants that need more than the bench covers. Four-state runs in the
simulator on the same copies passed for ``core_reset`` (seed 7) followed by
``displaced_resets``, ``ring_reset`` (seed 18) followed by ``eta_resets`` and
``ring_errors`` followed by ``eta_status``.

On the unpatched base RTL the same benches fail, as they must (sign-off runs
of the design and bench checks). With the bench of ``rmap_displaced`` the six
runs that carry a revision run fail, on reads of the new registers and on
requests without the second half-length, and the other six pass. With the
bench of ``rmap_eta_flag`` the five runs that carry a revision run fail, and
so does ``+test=ring_reset +seed=8``, whose status read under traffic misses
the bit. The RTL patch of ``rmap_eta_flag`` on the base before its fix of
finding E1 (the parent of commit d0ce000) fails ``eta_status`` and
``eta_resets`` on the two E1 sequences.

The whole sign-off runs of the revisions' ECO layouts (r08 and r09) then ran
the bench's twelve runs on each revision's synthesized and routed netlists
(gate-level check, 24 of 24 items passed in each), and
proved each routed netlist equal to the revision's patched RTL and to its
synthesis. The project's own equivalence check (``make equivalence``, see the
tools notes) proves the same, register by register with the clock gates'
copies allowed: r07's routed netlist against the base RTL (7,926 flip-flops
and clock gates paired), and the routed netlists of r09 and r10 against their
patched RTL (7,973 and 7,929), each in 25 s or less. The refusal for a pipeline that has not drained stays out of
reach from the ports, as in the base, so ``displaced_registers`` shows only
that a write at the minimum spacing after ``RUN`` is cleared is taken. The
early edge of finding E4 needs clock delays, which no run here has, so the
sweep shows only that ``c4`` and earlier return the bit and ``c7`` and later
do not.
