Tatoosh-RMAP interface
======================

This is what the hub, the ring and a test see of ``rmap``. Widths are given for
``LANES`` = 4; every ``LANES``-wide field scales with it. The arithmetic behind
the request is in the Tatoosh-RMAP specification, section Function.

Ports
-----

=====================  ====  ===========  =========  ====================================================
port                   dir   width        clock      meaning
=====================  ====  ===========  =========  ====================================================
``core_clk``           in    1                       80.16 MHz core clock
``core_rst_n``         in    1            core_clk   core reset, active low
``obj_start``          in    1            core_clk   first beat of a crossing
``obj_bx``             in    12           core_clk   crossing number, sampled with ``obj_start``
``obj_valid``          in    LANES        core_clk   slot ``i`` holds an object, in each beat
``obj_data``           in    32 x LANES   core_clk   slot ``i`` in bits ``[32i+31:32i]``
``req_valid``          out   1            core_clk   request beat
``req_first``          out   1            core_clk   first beat (layers 0 to 3)
``req_bx``             out   12           core_clk   crossing number, on both beats
``req_data``           out   256          core_clk   ``[64k+63:64k]`` is layer ``k`` or ``k + 4``
``ring_clk``           in    1                       20 MHz ring clock
``ring_rst_n``         in    1            ring_clk   ring reset, active low
``ring_in_valid``      in    1            ring_clk   byte from the previous chip
``ring_in_data``       in    8            ring_clk
``ring_out_valid``     out   1            ring_clk   byte to the next chip
``ring_out_data``      out   8            ring_clk
``ring_id``            in    6            static     chip address strap, 0 to 47
``scan_en``            in    1            static     scan shift enable
``scan_mode``          in    1            static     test mode
``scan_in``            in    CHAINS                  scan chain inputs
``scan_out``           out   CHAINS                  scan chain outputs
=====================  ====  ===========  =========  ====================================================

``CHAINS`` is ``2 x LANES + 3``: ``2 x LANES + 2`` chains on ``core_clk`` and the
last one on ``ring_clk``. In functional use ``scan_en``, ``scan_mode`` and
``scan_in`` are held at 0.

Hub side
--------

All hub ports are sampled and launched on the rising edge of ``core_clk``. A
crossing is two consecutive beats: the cycle with ``obj_start`` high and the
cycle after it, whatever ``obj_start`` is then. ``obj_valid[i]`` and slot ``i``
of ``obj_data`` are read in both beats, and ``obj_bx`` in the first only. In a
cycle that is neither a first nor a second beat the object ports are ignored.

A crossing whose first beat is sampled at edge ``n`` gets its first request
beat (``req_valid`` = 1, ``req_first`` = 1) launched at edge ``n + 7`` and its
second (``req_valid`` = 1, ``req_first`` = 0) at edge ``n + 8``, both with
``req_bx`` equal to the crossing's ``obj_bx``. ``req_valid`` is 0 in every other
cycle, and ``req_first``, ``req_data`` and ``req_bx`` are then 0 too. A crossing can follow in
the very next cycle after a second beat, so a request beat is launched at every
edge under a full load. There is no back-pressure.

Register ring
-------------

Frame format
~~~~~~~~~~~~

A frame is eight bytes with ``ring_in_valid`` high, followed by at least one
idle cycle.

====  ========  ===============================================================
byte  name      contents
====  ========  ===============================================================
0     CHIP      ``[5:0]`` chip address, ``[7:6]`` must be 0 for a match
1     COMMAND   ``[7]`` 1 for a write, ``[2:0]`` lane of a read; other bits ignored
2     REGISTER  register address
3     DATA0     data ``[7:0]``
4     DATA1     data ``[15:8]``
5     DATA2     data ``[23:16]``
6     DATA3     data ``[31:24]``
7     STATUS    ``[0]`` DONE, ``[1]`` REFUSED, ``[2]`` LATE, ``[7:3]`` passed on
====  ========  ===============================================================

The frame is this chip's when byte 0 equals ``{2'b00, ring_id}``. Every byte
appears on ``ring_out`` exactly 16 ring cycles after it arrived on ``ring_in``.
While ``ring_out_valid`` is 0, ``ring_out_data`` carries no meaning.
For this chip's frame the bridge changes only these bytes on the way:

* DATA0 to DATA3 carry the read data of a read that is done, and are passed
  unchanged in every other case.
* STATUS bits ``[2:0]`` are replaced by the outcome, and bits ``[7:3]`` are
  passed on.

Outcome of an access
~~~~~~~~~~~~~~~~~~~~

========  =====  ====================================================================
outcome   bits   when
========  =====  ====================================================================
done      001    the access was performed
refused   010    closer than 32 ring cycles to the previous accepted frame to this
                 chip, or the previous access has no answer yet, or the core is in
                 reset, or a configuration or table access while ``RUN`` is 1 or the
                 pipeline has not drained (in ``rmap_layer_mask``, a
                 ``LAYER_MASK`` write is no configuration write)
late      100    no answer from the core by the time the status byte leaves, because a
                 core reset came while the access was in flight; the access may or may
                 not have been performed, and a table write never in part
========  =====  ====================================================================

Reads are sent to the core when byte 2 arrives and writes when byte 7 arrives,
and the bridge decides its own refusals at that moment. A frame counts as
accepted, for the spacing of the next one, when its access is sent to the
core, whatever the core answers. A frame that the bridge refuses, and a short
write frame, which is never sent, do not count.

A refusal by the core sets ``STATUS.REFUSED``, and so does a refusal for spacing
or for an access without answer. A status read returns every such bit that an
earlier frame to this chip set, unless a reset lost it. A refusal or a framing
error while the core is in reset sets no status bit, since the core is being
reset. For a framing error near the end of the reset the order is free. A
frame that ends before its send point is a framing error only, so it sets
``STATUS.FRAMING`` and not ``STATUS.REFUSED`` even when it came too close.

Framing errors
~~~~~~~~~~~~~~

For this chip's frames only, a frame of fewer than eight bytes is a framing
error and sets ``STATUS.FRAMING``. A write in it is not performed. A read in it
is performed, and its data goes into the data bytes that exist. Since no status
byte leaves, a status read in a short frame clears nothing. A frame of more
than eight bytes is a framing error too. Its access stands, and bytes after the
eighth are passed unchanged. Frames of other chips pass unchanged whatever
their length.

Registers
---------

Registers are 32 bits wide. A narrower register reads its unused bits as 0 and
ignores them on a write. Addresses that are not listed read as 0, and writes to
them are configuration writes with no effect.

=======  ================  =========  ==================================================  ================
address  name              where      fields                                              reset
=======  ================  =========  ==================================================  ================
0x00     ``CONTROL``       control    ``[0]`` RUN, ``[8+LANES-1:8]`` LANE_MASK             LANE_MASK all 1
0x01     ``STATUS``        control    ``[0]`` FRAMING, ``[1]`` REFUSED, ``[2]`` reserved   0
0x02     ``ETA_BASE``      input      ``[7:0]``                                            0
0x03     ``CURV_MAX``      input      ``[7:0]``                                            0
0x04     ``TYPE_MASK_LO``  input      ``[31:0]`` types 0 to 31                             0
0x05     ``TYPE_MASK_HI``  input      ``[31:0]`` types 32 to 63                            0
0x06     ``TABLE_ADDR``    loader     ``[7:0]`` WORD, ``[8]`` TABLE (0 eta,                LANE_MASK all 1
                                      1 curvature), ``[16+LANES-1:16]`` LANE_MASK
0x07     ``TABLE_DATA``    loader     ``[31:0]`` the addressed word                        none (SRAM)
0x08     ``DV_CONTROL``    input      reserved for a later revision, reads as 0            0
0x10     ``BEAM_HALF``     each lane  ``[7:0]``                                            0
0x11     ``BIN_WIDTH_LO``  each lane  byte ``j`` is layer ``j``                            0
0x12     ``BIN_WIDTH_HI``  each lane  byte ``j`` is layer ``4 + j``                        0
0x13     ``BEAM_HALF_DV``  each lane  reserved for a later revision, reads as 0            0
0x14     ``PHI_TOL_LO``    each lane  byte ``j`` is layer ``j``                            0
0x15     ``PHI_TOL_HI``    each lane  byte ``j`` is layer ``4 + j``                        0
0x20+    ``RING_BOUND``    each lane  address ``0x20 + 2k + h``, byte ``j`` is ring         0
                                      ``4h + j`` of layer ``k``
=======  ================  =========  ==================================================  ================

``STATUS`` is read-only. Writes to it are configuration writes with no effect.
The rows that the two revisions change are given in section Revisions.

Reads of a lane register (0x10 to 0x2F) return the lane named in COMMAND
``[2:0]``, or 0 for a lane number of ``LANES`` or more. Writes of a lane
register reach every lane whose bit is set in ``CONTROL.LANE_MASK``. Reads and
writes of the other registers ignore the lane field.

A write of ``TABLE_DATA`` writes the word ``TABLE_ADDR.WORD`` of table
``TABLE_ADDR.TABLE`` in every lane whose bit is set in ``TABLE_ADDR.LANE_MASK``,
with all byte enables. A read of ``TABLE_DATA`` returns that word of the lane
named in COMMAND ``[2:0]`` (0 for a lane number of ``LANES`` or more). After
either, ``TABLE_ADDR.WORD`` steps by one, from 255 to 0. A ``TABLE_DATA``
frame that leaves without a status byte, or marked late, may or may not have
stepped it, so ``TABLE_ADDR`` must be written again before the access is sent
again. Eta entry ``e`` is held in words ``2e`` (layers 0 to 3) and ``2e + 1``
(layers 4 to 7). The tables have no reset, and a core reset leaves them
unchanged.

Accesses while running
~~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` can be written at any time, and so can ``LAYER_MASK`` in
``rmap_layer_mask``. Reads of every register but ``TABLE_DATA`` are accepted
at any time. Every other write, and a read of ``TABLE_DATA``, is accepted only
while ``RUN`` is 0 and the pipeline has drained, and is refused otherwise.

When requests meet
------------------

A lookup and a table access on port 0
   They never meet. Table accesses are accepted only while ``RUN`` is 0 and the
   pipeline has drained, and while ``RUN`` is 0 no object reaches a lane.

A ``RUN`` change and a crossing
   ``RUN`` is sampled with each crossing's first beat and holds for the
   crossing. A crossing whose first beat comes while the write of ``RUN`` is
   being performed may be processed under the old or the new value; the order
   is free. Every crossing whose first beat comes after the write's frame has
   left this chip marked done is processed under the new value.

A ``STATUS`` read and a sticky event in the same cycle
   An event in the cycle in which the read is taken may or may not be in the
   returned value; the order is free. It is never lost: a bit that was not
   returned as 1, or that was set again after the read was taken, is not
   cleared. A set in the same cycle as the clear wins.

A ring access and a core reset
   A frame whose access would be sent (byte 2 of a read, byte 7 of a write)
   while the bridge sees the core in reset is refused. The bridge sees the reset within 4 ring cycles of
   ``core_rst_n`` falling and holds it for at least 7 ring cycles from then,
   and it sees the core out of reset within 4 ring cycles of the core leaving
   reset, or at the end of those 7 cycles, whichever is later. Frames near
   either edge may be accepted or refused; the order is free.
   An access in flight when the reset comes is marked late. One whose answer
   came just before the reset may leave marked done or late; the order is
   free. A table write completes on every lane it addresses once the table
   loader has taken it, at the twelfth ``core_clk`` rising edge after the ring
   edge that sends it, counted as in the next section. A core reset that comes
   after the write was sent and is in force at that edge or earlier drops it in
   every lane, and its frame leaves marked late. Near that edge the order is
   free. Register writes are cleared by the reset either way.

A ring access and a ring reset
   A frame not yet taken by the core is ended with nothing written and no status
   byte sent. A write that the core has taken completes on every lane. Counted
   without clock or reset delays, as a simulation of the RTL counts them, the
   core takes an access at the fifth ``core_clk`` rising edge after the ring
   edge that sends it (an edge at the same instant does not count). The sending
   edge is the one after the edge that samples byte 2 of a read or byte 7 of a
   write. A ring reset that falls before the third of those core edges ends the
   access, and one that falls after the third finds it taken. In the routed
   block the clock insertion delay and the reset's own path move each bound by
   up to about one core cycle at the ports (finding E4 gives the clock's part),
   and a synchronizer that resolves late takes the access one edge late, so
   near a bound the order is free. After the bridge leaves reset, the first
   frame it handles is the first one that starts after an idle input cycle. A
   status read cut off by the reset clears nothing. A framing error or a
   refusal by the bridge in the last few ring cycles before a ring reset may be
   lost from ``STATUS``.

Frames to this chip closer than the minimum spacing
   A frame whose first byte comes fewer than 32 ring cycles after the first byte
   of the previous accepted frame to this chip is refused and marked, and sets
   ``STATUS.REFUSED``. Frames to other chips are not counted. A ring reset
   restarts this count, so the first frame after it is not refused for
   spacing.

``obj_start`` in a second beat
   It is ignored. That cycle is the second beat of the crossing that started in
   the cycle before, and the next crossing can start in the cycle after it.

Objects during a core reset
   No crossing is taken while the core is in reset, and none of the crossings in
   flight gets a request afterwards. The first crossing processed after the
   reset is the one whose first beat is sampled at the fourth rising edge after
   ``core_rst_n`` rises, or later.

Revisions
---------

Three revisions of ``rmap`` follow the base, each made on the base alone.
``rmap_displaced`` decodes ``DV_CONTROL`` and ``BEAM_HALF_DV``,
``rmap_eta_flag`` adds ``STATUS.ETA_RANGE``, and ``rmap_layer_mask`` adds
``LAYER_MASK``. Each revision reads the others' fields as 0, as the base does,
and the ports and every other register are as in the base. Their arithmetic and pipeline are in the specification, section
Revisions.

Revision registers
~~~~~~~~~~~~~~~~~~

In the revision named in the last column, each row replaces the base row of
the same address.

=======  ================  =========  ===============================  =====  ===========  ==================
address  name              where      fields                           reset  access       revision
=======  ================  =========  ===============================  =====  ===========  ==================
0x01     ``STATUS``        control    ``[0]`` FRAMING, ``[1]``         0      read         ``rmap_eta_flag``
                                      REFUSED, ``[2]`` ETA_RANGE
0x08     ``DV_CONTROL``    input      ``[0]`` ENABLE, ``[13:8]`` TYPE  0      read, write  ``rmap_displaced``
0x13     ``BEAM_HALF_DV``  each lane  ``[7:0]``                        0      read, write  ``rmap_displaced``
0x09     ``LAYER_MASK``    control    ``[7:0]`` bit ``k`` masks layer  0      read, write  ``rmap_layer_mask``
                                      ``k``
=======  ================  =========  ===============================  =====  ===========  ==================

``DV_CONTROL`` and ``BEAM_HALF_DV`` follow the base rules. A write is a
configuration write, accepted only while ``RUN`` is 0 and the pipeline has
drained, and a read is accepted at any time. ``BEAM_HALF_DV`` is a lane
register, so a write reaches every lane whose bit is set in
``CONTROL.LANE_MASK``, and a read returns the lane named in COMMAND ``[2:0]``,
or 0 for a lane number of ``LANES`` or more. ``STATUS`` stays read-only.

``LAYER_MASK`` is in the ``core_clk`` domain and follows the rule of
``CONTROL``: reads and writes are accepted at any time, also while ``RUN`` is
1. While bit ``k`` is 1, every request carries zeros in layer ``k``'s 64
bits (``req_data[64k+63:64k]`` of the first beat for ``k`` below 4, and
``req_data[64(k-4)+63:64(k-4)]`` of the second beat otherwise). Every crossing
still gets both request beats with ``req_valid``, ``req_first`` and
``req_bx`` as in the base, also with all eight bits set, so the latency and
the rate of requests do not change.

An object is displaced when ``DV_CONTROL.ENABLE`` is 1 and its type equals
``DV_CONTROL.TYPE``, and its z window then uses ``BEAM_HALF_DV`` of its lane in
place of ``BEAM_HALF``. ``ETA_RANGE`` is set by every accepted object whose eta
is below ``ETA_BASE`` or above ``ETA_BASE`` + 127, and a ``STATUS`` read clears
it like the other sticky bits.

ETA_RANGE at the ports
~~~~~~~~~~~~~~~~~~~~~~

An accepted object outside the table, in a beat sampled at ``core_clk`` edge
``n``, sets ``ETA_RANGE`` at edge ``n + 2``. For a crossing whose first beat is
sampled at edge ``n``, first-beat objects set the bit at ``n + 2`` and
second-beat objects at ``n + 3``.

For a ``STATUS`` read to this chip, let ``r`` be the ``ring_clk`` rising edge
that samples its DATA0 byte on ``ring_in_data``. Let ``c1`` be the first
``core_clk`` rising edge after ``r`` (an edge at the same instant does not
count), ``c2`` the next, and so on. For a bit that is 0 until an object sets
it, the read returns:

=================  ==============================================================
bit set at         outcome
=================  ==============================================================
``c4`` or earlier  1, and the bit is cleared once the status byte has left
                   marked done
``c5`` or ``c6``   either 1, with the bit cleared, or 0, with the bit kept (the
                   order is free)
``c7`` or later    0, and the bit stays set for the next read
=================  ==============================================================

A returned bit that another object sets after the read was taken stays set. An
object at ``c7`` or later always counts as after the read, and at ``c5`` and
``c6`` the order is free. An event is therefore never lost, and with no
further event exactly one of two successive reads returns it. Two edges are
free because the edges are counted at the ports (finding E4). ``core_clk``
reaches the request synchronizer about 4.7 ns after its port, later than the
request level arrives there (about 2.1 ns after the ``ring_clk`` port, slow
corner of the routed base of r05). A ``core_clk`` edge up to about 2 ns before
``r`` can therefore take the request one edge early, and a synchronizer that
resolves late takes it one edge late. The table holds for a read
that the bridge accepts outside the windows after a reset in which the control
station takes no access (specification, section Timing of a reset in its own
domain).

When requests meet in the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``DV_CONTROL`` or ``BEAM_HALF_DV`` write and a crossing
   They never meet. The write is refused unless ``RUN`` is 0 and the pipeline
   has drained, so every crossing is processed under one value of both
   registers in every lane.

An ``ETA_RANGE`` event and the clearing of a ``STATUS`` read
   The set wins, and the bit stays 1 for the next read.

A ``LAYER_MASK`` write and a crossing
   Let ``s`` be the ``ring_clk`` rising edge that sends the write (the edge
   after the one that samples byte 7), ``c0`` the last ``core_clk`` rising
   edge at or before ``s``, ``c1`` the next one, ``c-1`` the one before
   ``c0``, and so on. A crossing whose first beat is sampled at ``c3`` or later
   is processed with the new mask. One sampled before ``c-1`` is processed with
   the old mask. A crossing sampled at ``c-1`` to ``c2`` is processed with the
   old mask, with the new mask, or
   with the old mask for its first beat's objects and the new mask for its
   second beat's; the order is free, but at most one crossing is processed
   with both values, and never with the new value before the old. Counted
   without clock delays, as a simulation of the RTL counts them, the crossing
   sampled at ``c0`` is the mixed one, and the window allows about one core
   cycle either way for the clock insertion delay and a late synchronizer
   (finding E4). Every crossing whose first beat comes after the write's frame
   has left this chip marked done is processed with the new mask.

Revision registers and a core reset
   A core reset clears ``DV_CONTROL``, ``BEAM_HALF_DV`` in every lane,
   ``LAYER_MASK`` and ``ETA_RANGE``. The first crossing processed after the
   reset has no layer masked, so ``LAYER_MASK`` must be written again before
   ``RUN`` is set. A ``STATUS`` read after the reset returns ``ETA_RANGE`` as
   0, whatever objects came just before it, and the bit stays 0 until ``RUN``
   is set again.

Revision registers and a ring reset
   A ring reset leaves ``DV_CONTROL``, ``BEAM_HALF_DV``, ``LAYER_MASK`` and
   ``ETA_RANGE`` as they are, crossings keep the layer mask, and objects keep
   setting ``ETA_RANGE`` during it. A ``LAYER_MASK`` write that the core has
   taken before the reset is performed, and one that it has not taken is not
   (section A ring access and a ring reset). A status read
   that the reset cuts short clears nothing.
