Tatoosh-RMAP design review
==========================

The plan was reviewed against the customer's requirements before design work
by reviewers who had no part in it, and a second review of the plan later
added two cases on resets. Each finding below has the case that fails, its
severity, what we changed (or why nothing), and the testbench run or flow
run that covers it. Run names are the testbench's plusargs (``test=...``) and
the runs recorded in the table of runs.

The rows E1 to E5 are findings on the two ECO revisions, from a review of the
specification's section Revisions and the interface's revision rows. For them
the fix column gives the change that the plan needs, since the revisions are
not built yet. Their figures come from a directed simulation of the base RTL
(frozen at d788134) and from the routed base of r05 (layout of commit
2ebbf3c), timed at the slow corner on the layout tool's extraction. The rows
from P1 on come from a review of the specification's section Spare cells,
made before any spare-cell script was written, with figures measured on the
routed base and the two revisions of release 1.0 (run r11, commit b7127c2).
The rows G1 to G4 are findings of a review of release 1.1. The rows Q1 to Q11
come from a review of the specification's section Power by a reviewer with no
part in it, made before the RTL of release 1.2 changed, with the figures of
run r18 and of the first trials of run r19. The rows H1 to H3 are findings of a review of release 1.2. The rows L1 to L6 come from a review of the
specification's section Layer mask and the interface's rows for it, by a
reviewer who had no part in them and was given only the requirements, the
change request and those sections, made before the RTL patch of
``rmap_layer_mask`` was written. Its figures are estimates from the
specification's geometry and the slow-corner Liberty, and the cases that hold
are kept in its working notes, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight boundaries bound only seven rings, so a window at z 230 to 250
       selects nothing and ring 7 is never requested.
     - serious
     - Ring 7 runs from its boundary to the top of the z range, and a ring
       whose boundaries are out of order is never selected.
     - ``test=corners`` (ring 7, top of z, out-of-order boundaries),
       ``test=random``, model self-test
   * - R2
     - A gated idle lane repeats an old mask: slot 0 used in crossing n and
       empty in n + 1 gets n's mask into n + 1.
     - serious
     - Empty slots load zero selects, each lane drives zeros for a crossing
       without objects, its gate stays open until the last object has left
       the accumulator, and reset clears valid bits, selects and
       accumulators.
     - ``test=sparse`` (a slot used, then empty), ``test=random``,
       ``test=run_change`` (RUN cleared after a full crossing)
   * - R3
     - A core reset right after the bridge raised a request replays the write
       on the cleared configuration once the reset ends.
     - serious
     - Each side learns of the other's reset through a synchronizer, frames
       during a core reset are refused, and after either reset each side acts
       only on a later change of the other's level.
     - ``test=core_reset`` (reset in every phase of a write, nothing written
       after release, and short resets placed against a frame's send point)
   * - R4
     - A ring reset during an access clears the held address inside the core's
       capture window, or cuts a broadcast write half way along the stations.
     - serious
     - Held fields and held read data have no reset, a reset drops only a
       level, and a write taken by the core completes on every lane.
     - ``test=ring_reset`` (reset in every phase of a broadcast write, all
       lanes agree, and a reset pulse between two core edges with nothing
       done twice)
   * - R5
     - A status read clears the sticky bits, then a ring reset ends the access
       before the data reaches the frame, and the error is never reported.
     - serious
     - Only the returned bits are cleared, only once the frame's status byte
       leaves marked done, and a set wins over a clear in the same cycle.
     - ``test=ring_reset`` (reset between read and delivery), ``test=ring_errors``
       (event in the clearing cycle)
   * - R6
     - After a ring reset ends mid-frame a payload byte is taken as a chip
       address, and back-to-back frames to one chip overrun the single held
       request.
     - serious
     - Frames are separated by an idle cycle, the bridge ignores bytes after
       its reset until an idle cycle, short and long frames are framing
       errors, and frames to one chip closer than 32 ring cycles are refused.
     - ``test=ring_reset`` (mid-frame), ``test=ring_errors`` (spacing, framing)
   * - R7
     - The SRAM address pins are on three faces and their 0.04 ns slew limit
       is met by no cell at the slow corner.
     - serious
     - The edge-1 register has a copy beside each pin group, unused pins are
       tied, the pins are listed as macro pins with a reason and the
       constraints set the limit that is met, and the data registers sit
       within about 100 um of the data pins.
     - electrical group of a sign-off run, the floorplan check in CI
   * - R8
     - A forwarding delay of a few ring cycles cannot cover a read of lane 3,
       which takes about nine ring cycles.
     - minor
     - D is derived from the worst round trip with margin (16 ring cycles) and
       the chain latency of 48 D is given to integration.
     - ``test=registers`` (lane-3 read, table read at the worst phase)
   * - R9
     - The SRAMs have only a typical 25 C model, and a hotter view would put
       read data past edge 3.
     - minor
     - No pipeline change, because a later capture would take the next read's
       data. The data registers sit at the pins. Measured in release 1.4 on
       a view characterized at ss_100C_1v60 from the kit's netlist (run r28):
       ones arrive 3.1 to 3.5 ns after the falling edge and return to zero
       3.6 to 3.8 ns after the next rising edge, and the read path of the
       release 1.3 layout has +1.338 ns at ss (+4.874 ns on the kit's view).
       Hold into the SRAM misses by 0.168 ns there (the view asks 0.45 ns),
       which the layout repairs on the new views; the tt and ff views and the
       bit line wiring (not in the kit's netlist) are still open.
     - runs r27 and r28; slack group of a sign-off run once the flow takes
       the views
   * - R10
     - The south band has half the counted met3 tracks, and an OR at the pins
       would put 384 to 512 wires across each lane boundary.
     - minor
     - The union is a running OR chain with one 128-bit bus each way, so each
       boundary carries 256 wires, and met1 and met2 are counted.
     - congestion map at global route of the first placed run
   * - R11
     - The die and the core cannot both be 5:2 with an equal margin.
     - minor
     - The die is 5:2 and the core is derived inside it.
     - the floorplan check in CI
   * - R12
     - Stacking the second ECO on the first ships an unapproved feature, and a
       type code that resets to 0 widens no type-0 object.
     - minor
     - Each ECO is made on the base's routed database, and the first has an
       enable bit that resets to 0.
     - each ECO's own sign-off run and its testbench run with the feature off
   * - R13
     - A core reset between the two request beats leaves a first beat without
       its second.
     - minor
     - Stated in the specification, and the hub discards an unpaired first
       beat.
     - ``test=core_reset`` (reset between the beats)
   * - R14
     - Sticky bits on a gated station clock miss events while the ring is idle.
     - minor
     - The sticky bits and their set logic sit on an ungated leaf, with room
       for one more bit.
     - ``test=ring_errors`` (event while the ring is idle, read afterwards)
   * - R15
     - SRAM clock pins draw 9.6 pJ an edge whatever the select, so the unused
       curvature port 1 clocks waste about 6 mW.
     - minor
     - Those clocks are tied low, and each lane's SRAM clocks sit behind its
       gate, whose enable includes the loader's writes.
     - power group of a sign-off run
   * - R16
     - An asynchronous core reset during a table write changes an SRAM input
       inside its setup window and leaves a corrupt word that survives.
     - serious
     - Every register takes a synchronous reset, and the SRAM pin registers
       take it four cycles after the rest.
     - ``test=core_reset`` (reset in the cycle of a table write, read-back),
       the reset structure check
   * - R17
     - Two slips in the plan's text: the lanes' configuration is 2,592
       registers, not 2,800, and the strip between the middle SRAMs held both
       logic and free space.
     - none
     - Corrected in the plan.
     - none needed
   * - S1
     - A core reset asserted just before an edge, with a broadcast table write
       about to load the SRAM pin registers, changes their inputs inside the
       setup window through asynchronously cleared registers, so one lane
       writes a wrong word and another nothing, and an SRAM clock-gate enable
       can fall at the edge.
     - serious
     - No register in the block is cleared asynchronously except the first
       stage of a reset synchronizer. The SRAM pin registers, the loader and
       the SRAM clock-gate enables take the reset four cycles after the rest,
       and the loader takes no new write once the reset is seen.
     - the reset structure check on the synthesized netlist,
       ``test=core_reset``
   * - S2
     - A ring reset asserted just before the core captures a held request
       clears the core's handshake registers mid-cycle, so the capture
       registers take part of a new address while the access still starts.
     - serious
     - The core learns of a ring reset through a synchronizer whose first
       stage catches short pulses and uses it only as synchronous control,
       and the request level passes more stages than that indicator, so the
       reset is always seen first.
     - the reset structure check, ``test=ring_reset`` (a ring reset pulse
       between two core edges)
   * - E1
     - ``rmap_eta_flag``: a ``STATUS`` read returns ``ETA_RANGE`` = 1 and is
       cut off by a ring reset, or comes in a three-byte frame. The next frame
       to this chip is a ``CONTROL`` write that leaves marked done, and its
       confirmation clears the bits that the lost read returned, so the event
       is never reported. The revision extends the base logic, which keeps the
       returned copy until the confirmation of any frame. The base RTL loses
       ``REFUSED`` in both cases, and keeps it when the next frame is itself a
       status read.
     - serious
     - Fixed in the base RTL, since the base fails the same way: the control
       station empties the returned copy whenever it takes an access, so only
       the confirmation of the status read's own frame clears. In
       ``rmap_eta_flag`` the same copy covers ``ETA_RANGE``.
     - ``test=eta_resets`` (status read cut by a ring reset, a completed
       ``CONTROL`` write, then a status read that must return the bit),
       ``test=eta_status`` (the same after a three-byte status frame), and
       both sequences for ``REFUSED`` in ``test=ring_reset`` and
       ``test=ring_errors``
   * - E2
     - ``rmap_displaced``: the count of about 215 instances holds only for an
       edit that keeps every base cell, and the plan does not ask for one.
       Copying the fan-in cones of every register whose function changes
       replaces 421 cells behind the 288 reach registers and 1,476 behind the
       lane stations' bus bits 7 to 0, which hold the whole read-back
       multiplexer. A local edit also fails if the patch reads back as the
       base does (``{24'd0, value}``), because bits 31 to 8 of each lane's bus
       register, and 25 bits of the input station's, then change for the new
       address, and equivalence needs about 121 more gates (about 340 in all).
     - serious
     - The plan prescribes the edit. The new registers and the compare come
       from the patched RTL, the select is inserted between each lane's
       ``BEAM_HALF`` register and its existing net, each read-back bit gets one
       gate ahead of its bus register, and no base cell is replaced. The patch
       passes the unused bus bits through, which is the same at the ports
       because a read enters the station chain with zero data.
     - the instance count of the ECO in its run record and the frozen check of
       its sign-off run, with equivalence against the patched RTL
   * - E3
     - Both revisions: the plan puts every new flop on an existing clock leaf
       but never says that it joins a scan chain, as the requirements ask. A
       patch synthesized from RTL brings plain flops, since scan cells are
       swapped in by the layout flow. The floorplan and scan check counts only
       cells with a scan input, and the scan shift simulation walks only the
       chain table, so 47 (``rmap_displaced``) or 3 (``rmap_eta_flag``) flops
       outside every chain pass both.
     - serious
     - Every new flop is a scan flop with its enable on ``scan_en``, inserted
       in the chain of its strip next to a neighbour on the same clock leaf
       (the longest base chain holds 763 of the 1,000 allowed). The chain table
       is written again, and the scan check of a revision counts every flop.
     - the floorplan and scan check on each revision's DEF, counting every
       flip-flop, and the scan shift simulation of each revision's netlist
   * - E4
     - ``rmap_eta_flag``: the ``STATUS`` read window is counted from port
       edges, but ``core_clk`` reaches the request synchronizer 4.75 ns after
       its port, while the request level leaves the bridge 1.34 ns after the
       ``ring_clk`` port and arrives 0.73 ns later. A ``core_clk`` edge up to
       about 2.2 ns before ``r`` then takes the request, the read is taken one
       edge early, and a bit set at ``c5`` reads 0 where the table gives 1. No
       event is lost, because the next read returns it.
     - minor
     - The table gives 1 for ``c4`` or earlier, either outcome for ``c5`` and
       ``c6``, and 0 for ``c7`` or later, and says that the request may be taken
       one edge early or one edge late.
     - ``test=eta_status`` against the new table. The early edge shows only
       with clock delays, in the slow-corner timing report of the request
       level path.
   * - E5
     - ``rmap_eta_flag``: the event is said to travel about 1 mm north to the
       control station, but its status registers sit 0.15 to 0.4 mm from the
       input registers, west of lane 1's eta SRAM, and not at the north end of
       the strip between the lane 1 and lane 2 SRAMs where the floorplan
       section puts them.
     - minor
     - The distance and the repeater count are corrected. The event register
       stays, because the window and the bench are defined with it.
     - none needed beyond the placed timing report of the revision
   * - P1
     - The project's equivalence check pairs registers one to one, in CI on
       the placed netlist and in ``make signoff`` on the routed one, and an
       unused spare flip-flop has no partner in the RTL. On a three-register
       netlist with one spare (data input tied low, output into the next scan
       input) the check stopped with "registers without partner: candidate
       spare_ff" (no answer, exit 2), and its option for registers that
       nothing reads is refused while registers are paired. The base would
       carry about 110 of them.
     - serious
     - The netlist copy made for the check drops the unused spare cells,
       those whose data inputs all sit on a spare tie net, as it drops taps
       and fill. That is sound because ``scan_en`` is held at 0 and their
       outputs reach only scan inputs. A spare that a change takes keeps its
       inputs off the tie and stays in the copy.
     - ``make equivalence EQ_NETLIST=build/rmap/final.v`` on the base with
       spares (run r12)
   * - P2
     - Step 1 of the metal-only method takes the patch "by the same script",
       which first matches every register of the routed netlist with one of
       the base synthesis. A spare flip-flop matches none. With one spare
       flip-flop and its tie cell added to the routed netlist of release 1.0,
       the script stopped with "spare_07_03_ff of the routed netlist has no
       counterpart in the base synthesis". ``rmap_displaced`` keeps the
       script, so it stops as well.
     - serious
     - The patch script takes the spare cells' names as a pattern and leaves
       them out of the routed netlist that it compares (``--spare-cells``).
     - ``make eco-patch`` for both revisions on the base with spares (run
       r12): ``rmap_eta_flag`` 32 cells, as in release 1.0
   * - P3
     - The range test of ``rmap_eta_flag`` starts on the worst path of the
       base, the ripple subtraction from ``ETA_BASE`` to lane 3's eta address
       (+0.428 ns at ss in r11). In release 1.0 the new path from it to the
       event register made +0.348 ns only with a nor2_8 driving 69 fF, a
       buf_6 driving 152 fF and an sdfxtp_4, after a first route at -1.133 ns
       with slews up to 3.77 ns. On the same loads the tile's nor2_2 rises in
       1.04 ns instead of 0.48 ns (slew 1.2 ns, over the 0.75 ns limit) and
       its buf_4 is 0.12 ns slower, so the path misses by about 0.3 ns before
       the longer wires to the tiles count. The reach rule's 0.2 ns also
       holds only for the NAND and the mux, since 25 fF of wire costs an
       a21oi_2 0.35 ns and an xnor2_1 0.62 ns at ss. Step 5 repairs before step 6 routes, and the
       routed result is never timed.
     - serious
     - The mapping is timed from the base's arrivals at the slow corner and
       leaves 2 ns of the cycle to the wires; the places are improved for
       wire length; new nets over 150 um get spare buffers; the stage times
       the routed result at both corners. It still misses (run r13), and the
       miss is listed with its figure and cause; the release falls back to
       the ECO of release 1.0 for this revision.
     - the timing report of the metal-only stage
       (``make eco-metal ECO=rmap_eta_flag``), run r13
   * - P4
     - A base net that gains a load keeps its driver. Release 1.0's repair of
       ``rmap_eta_flag`` had to resize two such drivers, _26256_ (a21oi_1 to
       a21oi_2, which also moved 32 um) and _26315_ (a21boi_0 to a21boi_1),
       and the path to lane 3's address still lost 0.043 ns. The wire to a
       spare up to 150 um away is about 28 fF at the routed base's
       0.19 fF per um, more than the 25.6 fF that an a21boi_0 may drive at ss,
       and step 5 repairs only the patch's own nets.
     - serious
     - The wire-length objective weighs the distance to the nearest pin of a
       base net twice, so a spare that reads a base net sits near it. Slew
       and load misses on base drivers that gained a load remain in run r13
       and are listed with the timing miss.
     - the electrical report of the metal-only stage, run r13
   * - P5
     - The sticky status bits lie in the centre strip, whose bins hold 643 to
       911 um2 of cells (under the 10% cover) and get no tile. At r11's
       global placement ``status[1]`` and its returned copy have one tile
       within 150 um, ``status[0]`` three. ``ETA_RANGE`` and its returned
       copy need two spare flip-flops there. At their 1.0 places the returned
       copy reaches only the tile of bin (15, 6), 98 um away, which is also
       the nearest to ``ETA_RANGE`` (122 um), so the stage stops if
       ``ETA_RANGE`` is placed first. By our count 111 bins qualify at r11's
       global placement, not 122.
     - serious
     - Bins with 5% cover get a tile (132 tiles, against 111 at 10%), and
       each tile holds two AND-OR gates of each kind. Flip-flops are placed
       after the gates whose pins fix their place.
     - the spare report of the metal-only stage: every spare within 150 um
       of the box of its pins (largest 19 um), run r13
   * - P6
     - Step 6 holds every other net, but release 1.0's route of the same
       patch changed 338 nets for 51 patch nets (sign-off's nets_rerouted),
       moving about 290 neighbours. 22 of its 102 nets span gcells that
       overflowed in r11's global route (up to 74 each), and 154 of the 251
       such gcells lie at the south end of the centre strip (x 1316 to
       1516 um, y under 416 um), which the wires from the input stage to the
       control station cross. The tile keep-out moves spares, not wires. Each
       base net that gains or loses a pin (about 40 in the 1.0 patch, up to
       627 um and 17 pins) is also routed again whole, losing the wires that
       it was signed off with.
     - serious
     - Base nets that gain or lose a pin are routed again whole, which the
       plan allows on met1 to met4. Where the router leaves violations, the
       held nets within a micron are released and routed too; in run r13 six
       were released, beside 120 to 150 touched nets.
     - the route log of the metal-only stage (released nets, router
       violations), run r13
   * - P7
     - The section says ``rmap_eta_flag`` lies in three places and uses a few
       tiles, leaving more than 110. The 1.0 patch spread over 17 bins from
       x 776 to 2,173 um, and its repair added 19 buffers (five buf_6, one
       buf_12) in 10 bins, six of them within 70 um of each other in bin
       (12, 2). With one buf_4 a tile, nearest-free placement leaves six
       buffers without a spare in reach, and even the best assignment leaves
       two. The revision takes over 20 of the 111 tiles.
     - minor
     - The tile holds two buffers, and the stage inserts spare buffers on
       long new nets (19 to 28 in run r13).
     - the spare report of the metal-only stage, run r13
   * - P8
     - The 1.0 route of ``rmap_eta_flag`` found 9 and then 5 antenna
       violations and mended them with jumpers. The metal-only stage has no
       antenna step, cannot add a diode, and a jumper over a met4 wire would
       need met5, which is held.
     - minor
     - The router cures antennas with metal bridges alone
       (``-bridge_antennas``), and the stage checks antennas on the result.
     - the stage's antenna check (0 violations in run r13) and the antenna
       check of the revision's sign-off run
   * - P9
     - The size check counts every placed cell but fill, decaps, taps, diodes
       and SRAMs, so it counts the spares, which the section says are counted
       apart. r11 has 42,084 such cells, so 1,665 to 1,830 spares leave 351
       to 186 cells below the ceiling of 44,100, while the tree, hold and
       slew cells changed by about 1,300 from r05 to r06.
     - minor
     - The size check leaves out the spare cells by name and reports their
       count on a line of its own.
     - ``make check-sizes`` on the base with spares (run r12)
   * - P10
     - The sign-off configuration of ``rmap_eta_flag`` excepts its three new
       registers from the frozen clock tree by name. In the metal-only
       revision they are spare flip-flops that keep their spare names and
       were sinks already, so the names match no change and the frozen
       check's item for unmatched names fails. The table keeps neither
       placement nor base_layers and lists no held layers, and the revision's
       folder gets no scan chain table for its own scan check.
     - minor
     - The metal-only form has a configuration of its own,
       ``rmap_eta_flag_metal``, whose frozen table keeps ports, clock_tree,
       placement, base_layers, pins, pin_order and outline, holds via4 and
       met5, and has no except. li1 was held at first and showed 117 changes,
       the li1 pads of new mcons on cell pins. ``rmap_eta_flag`` itself keeps
       the table of release 1.0, since the release makes it that way.
     - the frozen check of ``rmap_eta_flag_metal`` (run r13: base layers,
       placement and clock tree unchanged, no cell added, moved, resized or
       removed)
   * - P11
     - Spares take little room where ``rmap_displaced`` adds its cells (a
       tile is 129 um2, against about 5,000 um2 of fill in each of the bins
       that took most of the 1.0 patch), but the ECO's margin under the
       250-instance rule is 6 (237 added, 7 moved). The spare flip-flops are
       left free for the tree builder, so the ECO's repair may resize them,
       and 6 of the 9 cells resized in 1.0 were also moved.
     - minor
     - None in the plan: the ECO's repair may change only cells on the nets
       that the patch touched, and every other cell, spares included, is held.
     - the eco_instances goal of ``rmap_displaced`` on the base with spares,
       run r14
   * - P12
     - The requirements keep the frozen design's RTL and scripts as they are,
       so that make rebuilds the database on which the ECOs are made. The
       spares add a layout stage after the freeze at d788134 and after
       release 1.0, so the base of release 1.1 is a new layout, while the
       sections RTL freeze and Revisions still place the ECOs on the frozen
       design and quote 52 and 244 instances from the old base. The
       requirements also ask that every cell serve the function, and the
       section gives no reason for about 1,700 cells that serve none in the
       base.
     - minor
     - Release 1.1 lays the base out again from the same RTL with the spare
       stage, and the section Spare cells gives the spares' reason, the late
       changes that the requirements announce. The ECO counts of release 1.1
       are measured anew.
     - ``make signoff`` from a clean checkout of release 1.1 (run r17: all
       three designs SIGNOFF PASS with ``--release``; ECO counts 56 and 216)
   * - P13
     - The block holds no metal fill and leaves fill to the chip (integration
       notes, Fill and density). A metal-only stepping changes met1 to met4
       and their vias inside the block, so the chip's fill over the block
       must be made again on those layers and kept on li1 and poly. The
       integration notes do not say so, and the block's DRC, which skips
       density, cannot show it.
     - minor
     - The integration notes list the layers that a metal-only revision
       changes inside the block and ask the chip to fill them again over it.
     - none in the block; the chip's DRC with the revision in place
   * - G1
     - The equivalence checker's own verdict lines were quoted in three run
       records outside the folder that holds the tools' excerpts.
     - minor
     - The excerpts moved to ``tools/logs``, and the run records give the
       outcome in the project's words and point there.
     - review of the files outside ``tools/`` for the tools' names and
       messages
   * - G2
     - The README grew with each release.
     - minor
     - The README keeps the design, the picture, one table of the current
       release, what is open, and building and testing, with one line for
       each earlier release.
     - the README of release 1.2
   * - G3
     - The global route before detailed routing overflowed by 409 tracks
       (r12), and six spare cells lay in overflowing gcells.
     - major
     - Placement sees the router's tracks and met1 holds back fewer tracks
       (r19: 535 to 82 tracks in the trials). The spare keep-outs come from
       the new base's own global route. A route without overflow was not
       reached and stays open.
     - runs r19 and r20, ``signoff/pending``
   * - G4
     - Some scripts opened with a summary of their subcommands and options.
     - minor
     - Every script opens with one short line, and the usage moved into
       ``--help`` or beside the code it concerns.
     - review of the openings of the scripts
   * - Q1
     - ``rmap_displaced`` registers each object's own reach at edge 3, so a
       reach register behind a gate that opens only for configuration
       accesses breaks the revision, and the ECO can neither move 288 clock
       pins nor add 288 registers.
     - serious
     - The revision's patch adds ``beat_valid[2]`` to the reach gate's
       enable, a change of logic only. The revision then loses most of the
       reach registers' gain in traffic, which the section Power states.
     - ``rmap_displaced`` bench runs ``displaced`` and ``displaced_limits``
       on the rebased patch (16 of 16 pass), its ECO and sign-off in run r20
   * - Q2
     - The gain of 2.2 mW is an upper bound: the new gates, their copies,
       the balance cells of the new leaves and the leaves' shared wire are
       not subtracted.
     - moderate
     - The gain is measured instead: 1.3 mW between trials of r19 with and
       without the gate, within a spread of 1.5 mW between placements.
     - run r19 (trials ya and yg against x8 and x6)
   * - Q3
     - 107.6 mW is reached only if every measure lands at its best, and the
       revisions, which draw 0.1 to 0.2 mW more than the base, are held to
       the same goal.
     - serious
     - The section states what the trials reached. The goal stays on all
       three designs, and a miss stands in ``signoff/pending`` with its
       figure and what limits it.
     - run r20, ``signoff/pending``
   * - Q4
     - With the design's limit at 1.5 ns, sign-off holds the SRAM address
       and mask pins to 1.5 ns only, and nothing checks the 0.75 ns that the
       specification keeps there. The macro_pin reasons still named 0.75 ns.
     - serious
     - A project check (``make check-sram-slew``) holds the 160 pins to
       0.75 ns at ss on the routed layout, and is seen to fail on the placed
       base against 0.01 ns. The reasons in all four configurations are
       corrected.
     - ``make checks`` in run r20, ``make checks-bad``
   * - Q5
     - The setup cost of the slew limit is larger than stated: the first
       trial lost 0.31 ns against release 1.1.
     - moderate
     - Setup of every trial is recorded. The kept settings gave between
       +0.48 and +1.10 ns in the trials.
     - runs r19 and r20
   * - Q6
     - The new gate's leaves need delay cells and may cost skew and
       insertion at the 0.30 ns and 5.0 ns targets.
     - serious
     - One gate for both groups did cost it: 0.375 and 0.390 ns of skew. Two
       gates a lane, one for the reach registers and one for the write data
       registers, keep each leaf short, and the project's clock check gave
       0.270 ns at ss.
     - run r19 (trials ya, yg, yj), the clock check of run r20
   * - Q7
     - The cell target of 38,500 lies 8% under the planned 42,000 and fails
       the project's size check, whose tolerance is 5% either way.
     - moderate
     - The planned size is corrected to the new count (section Size and
       ``LANES``).
     - the size check of run r20
   * - Q8
     - The overflow target has no measure or figure behind it, and the spare
       keep-outs still came from r11.
     - moderate
     - Placement that sees the router's tracks and a lower met1 reserve are
       the measures, with their figures in r19. The keep-outs are made from
       the global route of the release 1.2 settings.
     - runs r19 and r20
   * - Q9
     - Repair buffers on nets that hold still draw almost no power, so they
       cannot explain the gain of the slew limit, and r18 and r19 had no
       record yet.
     - minor
     - The records say where the gain comes from: the removed buffers' own
       internal power and input pins. The records of r18 and r19 are in
       runs/.
     - runs r18 and r19
   * - Q10
     - The clock network had two figures, 14.53 mW as the sign-off's group
       and 15.2 mW as a unit.
     - minor
     - The section names the sign-off's groups, and the units are those of
       ``make power-units``, whose clock network also holds repair buffers
       of clock cells.
     - run r18
   * - Q11
     - The gate's enable must be stated exactly, and a write in mid-traffic
       cannot be tested, because the core refuses it.
     - minor
     - The section gives the enables as equations. A variant whose reach
       gate lacks ``station_out_valid`` passed the locked testbench, so a
       formal check proves that every reach register equals its sum once the
       station's output valid is low, and is seen to fail on that variant.
     - ``make check-config-gate`` and ``make check-config-gate-bad``
   * - L1
     - Each mask bit drives one gate in all four lanes, from the control
       station at the north end of the centre strip. The metal-only stage
       buffered a new net only towards its farthest load, so the branch to
       the other half of the core hangs on one buf_4: about 367 fF against
       its limit of 353 fF, and over the slew limit of 1.5 ns.
     - serious
     - The stage splits a buffer's far loads by the side they lie on, and
       each side gets its own chain of buffers at most 300 um apart
       (specification, section Metal-only method, step 4).
     - the metal-only stage's report and the electrical group of the
       ``rmap_layer_mask`` sign-off
   * - L2
     - The cost table gave 64 lane gates where its text gave 32, and about
       40 repeaters where a buffer every 300 um on every branch needs 56
       to 90. In metal alone the sign-off's count of added and moved
       instances reads 0, so the limit of 250 is not shown by it.
     - minor
     - The table gives 32 gates and 56 to 90 repeaters, and the run record
       counts the spares taken, by kind, against the limit.
     - the metal-only stage's spare report and the run record
   * - L3
     - The spare flip-flops of the bins around the ring bridge are on
       ``ring_clk``, and the stage picked a spare flip-flop by kind alone, so
       a mask bit could land on the ring clock.
     - minor
     - The stage takes for a new register only a spare flip-flop whose clock
       traces back to ``core_clk`` without a clock gate.
     - equivalence and crossings of the ``rmap_layer_mask`` sign-off, the own
       equivalence check
   * - L4
     - "After either reset no layer is masked" contradicted the section's own
       rule that a ring reset keeps the mask.
     - minor
     - Only a core reset clears the mask.
     - the revision's reset runs
   * - L5
     - The interface's outcome table and its rule for accesses while running
       still refused a ``LAYER_MASK`` write while ``RUN`` is 1, and the
       specification still spoke of two revisions.
     - minor
     - Both rules name the exception, and the specification's introduction
       and section Revisions name the third revision and its tests.
     - the revision's register and mid-traffic runs
   * - L6
     - After a core reset, software that sets ``RUN`` before writing the mask
       sends at least 64 crossings with the failed layer, because the frame
       spacing keeps the second write 32 ring cycles behind the first.
     - minor
     - The specification and the interface say that the mask is written
       again before ``RUN`` is set, while every request is empty.
     - the revision's core reset run, which restores the mask in that order
   * - H1
     - Release 1.2 derived the die from its own cell area, so the clock gates
       moved the outline from 3304.80 x 1321.92 um to 3298.0 x 1319.2 um and
       every pin by a few micrometres, after releases 1.0 and 1.1 had given
       the chip its footprint, while the documents still gave the old die.
     - serious
     - The die and every pin come from ``doc/footprint.csv``, written from
       release 1.1's layout rebuilt from its tag, and the floorplan check
       holds the placed design to it.
     - run r23, ``make check-floorplan`` and ``make check-floorplan-bad``
   * - H2
     - Release 1.2 built and read back the base's views alone; the revisions'
       views were not made.
     - minor
     - ``make signoff`` builds and reads back the views of every design that
       it signs off.
     - run r26
   * - H3
     - The integration notes mixed figures of runs r07, r12 and r20.
     - minor
     - The notes give one current set for every design from one run, and
       earlier figures stay in their run records.
     - run r26
