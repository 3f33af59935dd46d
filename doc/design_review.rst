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
2ebbf3c), timed at the slow corner on the layout tool's extraction.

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
       data. The data registers sit at the pins and every figure on the path
       is reported as an estimate.
     - slack group of a sign-off run, SRAM path margin in the run records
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
