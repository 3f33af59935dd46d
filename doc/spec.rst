Tatoosh-RMAP specification
==========================

Tatoosh-RMAP maps accepted trigger objects to the tracker modules that must be
read out. In every bunch crossing the link hub sends up to ``2 x LANES`` objects
in two beats. The block projects each object onto all eight tracker layers at
once, turns each projection into a 64-bit module mask per layer, ORs the masks
of all objects of the crossing, and returns one 512-bit request in two 256-bit
beats. A new crossing can start every second cycle, and nothing ever stalls.

The block is one flat sky130hd macro, ``rmap``, with eight SRAMs for
``LANES`` = 4, timed at 80.16 MHz (12.475 ns) at ss_100C_1v60. Its ports and
registers are given in the Tatoosh-RMAP interface document, and this document
explains how it works, with the exact arithmetic that the reference model and
the testbench follow. The three later revisions, made on the routed base, are
described in section Revisions.

Function
--------

Objects
~~~~~~~

Slot ``i`` of ``obj_data`` always goes to lane ``i``. An object has four fields:

============  ========  ==============================================
field         bits      meaning
============  ========  ==============================================
eta           [31:24]   unsigned, 0 to 255
phi           [23:14]   unsigned, 1024 codes over the full circle
curvature     [13:6]    signed two's complement, -128 to 127
type          [5:0]     0 to 63
============  ========  ==============================================

An object is accepted when its slot is valid, the crossing is processed with
``RUN`` = 1, ``TYPE_MASK`` bit ``type`` is 1, and ``|curvature| <= CURV_MAX``.
The magnitude is taken on nine bits, so a curvature of -128 has magnitude 128
and passes only when ``CURV_MAX`` is 128 or more. A rejected object, an empty
slot and every object of a crossing processed with ``RUN`` = 0 contribute
nothing to the request.

Projection onto one layer
~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted object is projected onto each layer ``k`` (0 to 7) with the
tables and registers of its own lane. All values below are integers.

Eta table index::

    index = eta - ETA_BASE, clamped to 0 ... 127

Nominal z comes from the eta table. Entry ``index`` holds eight 8-bit values,
layers 0 to 3 in SRAM word ``2 x index`` and layers 4 to 7 in word
``2 x index + 1``; layer ``4h + j`` is byte ``j`` (bits ``[8j+7:8j]``) of word
``2 x index + h``. Both words are read in the same cycle, on port 0 and port 1.

Bend comes from the curvature table at word ``curvature & 255`` (the code read
as an unsigned byte). Nibble ``k`` (bits ``[4k+3:4k]``) is the signed bend
``b[k]`` of layer ``k``, -8 to 7, in units of 8 phi codes.

z window, with ``z[k]`` the nominal z::

    w[k]    = BEAM_HALF + BIN_WIDTH[k]                 (0 ... 510)
    z_lo[k] = max(0,   z[k] - w[k])
    z_hi[k] = min(255, z[k] + w[k])

phi window, modulo the full circle::

    centre[k] = (phi + 8 x b[k])       mod 1024
    phi_lo[k] = (centre[k] - PHI_TOL[k]) mod 1024
    phi_hi[k] = (centre[k] + PHI_TOL[k]) mod 1024

The window holds at most 511 codes, so it never covers the circle and its two
ends define it without ambiguity.

Rings. Layer ``k`` has eight ring boundaries ``B[0]`` to ``B[7]`` in
``RING_BOUND``. Ring ``r`` covers the z codes from ``B[r]`` up to, but not
including, ``B[r+1]``; ring 7 covers ``B[7]`` up to 255, the top of the z code
range. A ring whose boundaries are out of order (``B[r] >= B[r+1]``) is empty
and never selected. A ring is selected when the window overlaps it::

    ring[r] = (B[r] < B[r+1]) and (z_lo < B[r+1]) and (z_hi >= B[r])   r = 0 ... 6
    ring[7] = (z_hi >= B[7])

Sectors. Sector ``s`` (0 to 7) holds the phi codes ``128 s`` to
``128 s + 127``. With ``s_lo = phi_lo >> 7`` and ``s_hi = phi_hi >> 7``, the
selected sectors run from ``s_lo`` upwards to ``s_hi``, through 7 and on to 0
where ``s_hi < s_lo``::

    sector[s] = ((s - s_lo) mod 8) <= ((s_hi - s_lo) mod 8)

The layer's module mask is the outer product, bit ``8r + s`` being
``ring[r] and sector[s]``.

For example, with ``phi`` = 1000, ``b[k]`` = 5 and ``PHI_TOL[k]`` = 20, the
centre is 16, the window runs from 1020 to 36, and sectors 7 and 0 are
selected. With ``B`` = 0, 32, 64, ..., 224 and a window from z 230 to 250, only
ring 7 is selected.

Request
~~~~~~~

The request of a crossing ORs the masks of every accepted object of both beats.
The first request beat carries layers 0 to 3 (``req_data[64k+63:64k]`` is layer
``k``) and the second carries layers 4 to 7 (``req_data[64k+63:64k]`` is layer
``k + 4``). Every crossing gets exactly one request, also when it has no
accepted object, in which case ``req_data`` is zero in both beats.

Pipeline and latency
--------------------

Edges are counted from the ``core_clk`` rising edge that registers a
crossing's first beat (edge 0). The second beat follows one edge later through
the same stages.

=====  =====================================================  ==================================
edge   stage                                                  where
=====  =====================================================  ==================================
0      input register, then the cuts and the eta index         input stage, south centre
1      lane register with the SRAM addresses                  one copy beside each address pin group
2      SRAM address latch, data after the falling edge         SRAM
3      SRAM data register                                     within about 100 um of the data pins
4      widened z windows and phi sector ends, per layer       layer units
5      ring and sector selects, per layer                     layer units
6      lane accumulator takes the first beat's masks          lane, south side
7      first request beat                                     output stage, beside its pins
8      second request beat                                    output stage
=====  =====================================================  ==================================

The latency is therefore 8 cycles from the edge that registers the first beat
to the edge that launches the last request beat, against the hub's limit of
10. The two spare cycles stay unused.

Each lane ORs the two beats of its crossing before the union. Between edges 6
and 7 the lane drives layers 0 to 3 of the first beat's masks (accumulator)
ORed with the second beat's (selects at edge 5). At edge 7 the accumulator
keeps layers 4 to 7 of both beats, which the lane drives until edge 8. So each
lane drives 256 wires into the union, which is a running OR chain along the
south band: one 128-bit bus runs west to the pins of layers 0 and 1 (or 4 and
5) and one runs east to those of layers 2 and 3 (or 6 and 7).

A lane with no accepted object in a crossing drives zeros for it. The lane's
clock gate opens while any of its stages holds an object and stays open until
the last object has left the accumulator, so the lane never repeats an old mask
(finding R2).

Throughput is one crossing every two cycles with every slot full: ``2 x LANES``
objects and one request per two cycles, that is ``LANES`` objects per cycle.

SRAM read timing
~~~~~~~~~~~~~~~~

The SRAMs latch their inputs at the rising edge (edge 2) and present read data
after the falling edge. The data register stays at edge 3 because reads come in
every cycle, so a later capture would take the next read's data. The SRAMs have
only a typical 25 C timing model, so every figure on the path from the SRAM
clock to the data register is an estimate and is reported apart from the
signed-off slack.

Register ring
-------------

Frames on the ring
~~~~~~~~~~~~~~~~~~

The block is configured over a byte-wide ring on ``ring_clk`` (20 MHz) that
daisy-chains the 48 chips of the detector. Every byte on ``ring_in`` is
repeated on ``ring_out`` exactly D = 16 ring cycles later, whatever the core
does, so the chain's latency is 48 x 16 = 768 ring cycles (38.4 us).

A frame is a run of exactly eight bytes with ``ring_in_valid`` high, and frames
are separated by at least one idle cycle. The bytes are the chip address, the
command, the register address, four data bytes (least significant first) and a
status byte. A frame whose chip address matches ``ring_id`` is this chip's and
becomes one register access. Other frames pass unchanged.

A read places its data into the four data bytes as they are forwarded, and the
status byte leaves marked done, refused or late. The format and the outcome of
every case are tabled in the interface document.

Forwarding delay
~~~~~~~~~~~~~~~~

D comes from the longest round trip of an access. A read is sent to the core
when its register address (byte 2) has arrived, at ring edge 3 counted from the
first byte. Its answer must be back when byte 3 is forwarded, D cycles after it
arrived. The worst case is a table read, which takes:

==========================================================  =============
step                                                        time
==========================================================  =============
request level out of the bridge                             1 ring cycle
synchronizer into the core, four stages                     4 core cycles
station chain to the loader, SRAM read, back to control     up to 14 core cycles
acknowledge synchronizer into the bridge, four stages       4 ring cycles
read data into the output bytes                             1 ring cycle
==========================================================  =============

That is 6 ring cycles plus 18 core cycles (225 ns, about 4.5 ring cycles), so
about 10 to 11 ring cycles at the worst phase, and the design review's estimate
of about nine agrees. The register path's own simulation measured 9 to 10 ring
cycles over about 300 reads at every clock phase. D = 16 leaves five cycles of
margin. A write is sent when its
status byte has arrived (ring edge 8), so that a frame that ends early writes
nothing, and its answer must be back when the status byte leaves at cycle 23.

Frame spacing
~~~~~~~~~~~~~

One access is in flight at a time. A frame to this chip must start at least 32
ring cycles after the first byte of the previous frame to this chip that was
accepted. The previous access, its status byte (cycle 23) and the clearing of
status bits that a read returned (at most 3 core cycles after that) are then
all complete, with 9 cycles to spare. The bridge counts this itself: a frame
that comes closer is refused and marked, deterministically, and changes
nothing.

Inside the core
~~~~~~~~~~~~~~~

The access crosses into ``core_clk`` as a held request (command, register
address, lane, data) with a two-phase request level, and returns as held read
data with a two-phase acknowledge level. The held fields have no reset, so a
reset drops only a level. Each level passes a four-stage synchronizer, one
stage longer than the synchronizer that tells the receiving side of the other
side's reset, so the reset is always seen before a level change that it
causes. The one level that a ring reset leaves alone is the bridge's
confirmation of a status byte that left marked done, which only a core reset
clears, so a confirmation next to a ring reset still clears the bits that the
read returned.

Inside the core the registers sit in a daisy-chained ring of stations on gated
clocks: the input stage's station, one station per lane, the table loader and
the control and status station, which starts and ends every access. Each lane
station holds its own copy of ``BEAM_HALF``, ``BIN_WIDTH``, ``PHI_TOL`` and the
64 ring boundaries, so these fan out only to that lane's eight layer units.
Writes to lane registers reach every lane whose bit is set in
``CONTROL.LANE_MASK`` (all lanes after reset), and reads address the one lane
named in the frame.

Table writes, table reads and configuration writes are accepted only while
``RUN`` is 0 and the pipeline has drained, because port 0 of both tables serves
lookups in every cycle. ``CONTROL`` is always writable. A refused access sets
``STATUS.REFUSED``, is marked in its frame and changes nothing. The pipeline has
drained 10 core cycles after the first beat of the last crossing processed with
``RUN`` = 1.

``RUN`` is sampled once for each crossing, with its first beat, so no crossing
is processed half under one setting. While ``RUN`` is 0 the input stage drops
every object and still sends an empty request for every crossing.

Table loader
~~~~~~~~~~~~

``TABLE_ADDR`` names the table, the word and the lanes that a write reaches.
A write of ``TABLE_DATA`` writes the word to port 0 of the chosen table in
every lane of the mask in the same cycle. A read of ``TABLE_DATA`` reads the
word from the lane named in the frame. Both then step the word by one, so a
table is loaded with one ``TABLE_ADDR`` write and 256 data writes.

Status bits
~~~~~~~~~~~

``STATUS`` holds sticky error bits whose set logic sits on an ungated
``core_clk`` leaf, so an event is caught while the ring and its stations are
idle (finding R14). A read of ``STATUS`` returns the bits as they are when the
read is taken. The returned bits are cleared when the frame's status byte
leaves this chip marked done, so a status read that is lost to a ring reset or
cut short clears nothing (finding R5). The control station keeps a copy of the
returned bits for that clear and empties it whenever it takes a new access, so
a later frame's confirmation never clears bits that a lost read returned
(finding E1). A bit that is set again after the read was taken is not
cleared, and a set in the same cycle as the clear wins.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously. Each enters its own domain through a reset synchronizer whose
first stage is cleared at once, so a pulse of any length is caught, and whose
output acts on the domain's registers as a synchronous reset. No register is
then cleared in the middle of a cycle, and so an SRAM input or an SRAM clock
enable can never change inside its setup window (findings R16 and S1 of the
design review).
The other domain learns of a reset through a synchronizer of the same kind and
uses it as synchronous control only (finding S2).

Timing of a reset in its own domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A domain is in reset from the third rising edge of its clock after its reset
input falls. It leaves reset so that the fourth rising edge after the reset
input rises is the first at which it works normally. For the core that edge
may register the first beat of a crossing, and for the ring bridge it may
sample the idle cycle that the bridge waits for. A reset pulse of any length,
even one that falls between two clock edges, is caught and acts as a reset of
its domain, and the other domain stays consistent with it. At power-up both
resets must be asserted with their clocks running, the core reset for at least
16 core cycles and the ring reset for at least 4 ring cycles.

The control station takes no access for 16 core cycles from the first edge of
a core reset, or while the reset lasts if that is longer, and no access for 20
core cycles after it has seen a ring reset end.
Both windows cover a handshake level that the other side's reset may still be
changing.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset ends every crossing in flight without sending its request. Beats
launched before the core is in reset still go out, so a first beat may stand
without its second, and the hub discards it (finding R13). The reset clears
every register to its reset value, so ``RUN`` is 0 afterwards, and the tables
keep their contents. A table write that the table loader has taken completes
on every lane it addresses, because the loader and the SRAM pin registers take
the reset one cycle later than the rest of the core, for as long as it lasts,
and the loader takes no new write once the reset is seen. They leave reset one
cycle after the rest of the core, so the first crossing after the reset finds
the SRAM pins ready.

Meanwhile the bridge keeps forwarding bytes. A frame to this chip whose access
would start while the bridge sees the core in reset is refused and marked, and
an access in flight when the reset comes is marked late. After the reset each
side takes the other side's present handshake level as its starting point and
acts only on a later change, so no access is replayed (finding R3).

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset stops the ring ports: ``ring_out_valid`` is low during the reset
and until the bridge has seen an idle input cycle after it, and bytes of a
frame that was passing are dropped, not forwarded. The bridge decodes no byte
before that idle cycle, so a payload byte is never taken for a chip address
(finding R6). An access that the core has not taken is ended. An access that
it has taken completes, a write on every lane it addresses, because the held
fields have no reset (finding R4). The core keeps running with its
configuration untouched, and the status bits of an unfinished status read stay
set.

Clocks, scan and power
----------------------

``core_clk`` (12.475 ns) drives about 9,000 registers and the SRAM clock pins.
Each lane's datapath and SRAM clocks, each station and the table loader sit
behind clock gates (sky130_fd_sc_hd__sdlclkp), and from release 1.2 on so do
each lane's reach registers and SRAM write data registers (section Power). A
lane's SRAM clocks are enabled in the cycles in which the lane looks up an
object or the loader reaches it.
The curvature SRAMs' unused port 1 has its clock tied low and its select high,
because the SRAM's Liberty charges 9.6 pJ for every clock edge whatever the
select (finding R15). ``ring_clk`` (50 ns) drives only the ring bridge. The two
clocks are asynchronous.

Clock gates, synchronizers, reset synchronizers and SRAMs are instantiated only
through their wrapper modules. Scan is full, with chains that never mix clock
domains and never end on a synchronizer's first stage. In mode ``shift`` both
clocks run at 40 ns, ``scan_en`` and ``scan_mode`` are 1, every clock gate is
open and the reset synchronizers are bypassed. In mode ``func`` both are 0.

The power grid has met1 rails and met4 and met5 straps, and signals stay on met1
to met4. The SRAMs' met4 rings join met5 straps that cross them. Power enters at
the ends of the met5 straps on the block edges. The static drop must stay within
3% of 1.8 V per rail, with 5 mW charged to each SRAM.

Floorplan
---------

The die is a 5:2 rectangle with its long edges north and south, and the core
lies inside it with an equal margin on every side. The outline was first found
from the frozen RTL's synthesis, with the core area set so that the
synthesized standard-cell area plus the SRAM area is 44% of it (table below).
Releases 1.0 and 1.1 gave the chip that footprint, so it is now a stated
value: the die and every signal and supply pin, with its layer, size and
place, stand in the footprint table ``doc/footprint.csv``, which
``flow/footprint.py`` wrote from the routed layout of release 1.1 rebuilt from
its tag (run r23). The floorplan takes the die from the table and the pin
stage places every pin where it says, and the floorplan check holds the placed
design to it. The netlist of release 1.3 fills 43.88% of that core at the
floorplan (run r23), within the check's half a point of 44%.

The core is cut into ``LANES`` vertical slices, lane 0 in the west. In each
slice the curvature SRAM sits near the north edge and the eta SRAM below it,
both unrotated and centred, with about 80 um between them and at least 30 um to
the core edge. Each lane's edge-1 register has a copy beside each SRAM address
pin group, and the data registers sit within about 100 um of the data pins.

The south band holds the input stage at the centre and the union chain and
output registers beside their pin groups. The ring bridge, the control station
and the table loader sit at the north end of the strip between the lane 1 and
lane 2 SRAMs.

The south edge carries the hub's pins in the hub's own order, which is kept in
one data file and shown here:

.. csv-table:: South edge pins, west to east
   :file: hub_pin_order.csv
   :header-rows: 1

The north edge carries the clocks, the resets, the ring ports at the centre and
the scan ports near their chains. The scan ports keep the places of the
footprint, over the chains of release 1.1, and the chains of a later netlist
are stitched to them.

Main sizes and margins
----------------------

=======================  ==================================================  ===============
item                     derivation                                          value
=======================  ==================================================  ===============
lane configuration       4 lanes x (8 + 8 x 8 + 8 x 8 + 8 x 64) bits          2,592 registers
registers                synthesis at ``LANES`` = 4                           7,911
standard-cell area       synthesis at ``LANES`` = 4                           0.3276 mm2
SRAM area                8 x 479.78 um x 397.5 um                              1.5257 mm2
core area                (0.3276 + 1.5257) mm2 / 0.44                         4.219 mm2
core                     inside the die with a margin of about 16.3 um         3272.4 x 1289.3 um
die                      5:2, the footprint from release 1.1 on               3304.80 x 1321.92 um
ring forwarding          D                                                    16 ring cycles
frame spacing, one chip  previous frame start to next frame start            32 ring cycles
chain latency            48 x D                                               768 ring cycles
latency                  edge 0 to edge 8                                     8 core cycles
=======================  ==================================================  ===============

Size and ``LANES``
~~~~~~~~~~~~~~~~~~

The requirements estimate about 37,000 placed cells with four lanes, and allow
three to five after the first synthesis. That synthesis gave 25,140, 32,737 and
40,233 cells for three, four and five lanes, and the trial placement of four
lanes came to 39,383 cells, so ``LANES`` is 4. The routed block holds more than
the trial placement, because the clock tree and the timing, slew and hold
repairs add their buffers: 44,784 cells in r05 (SRAMs, taps, fill and antenna
diodes not counted), and 42,084 in r06, where the clock structure below needed
1,100 fewer hold buffers and a placement density of 0.40 took out about 700
slew buffers. Release 1.2 gives the nets outside the SRAM pins and the clock
the cells' own slew limit (section Power), which takes out about 3,700 slew
buffers, so its base held about 38,100 placed cells. The RTL that mends the
two reset faults of release 1.3 synthesizes to 34,290 cells against 32,497,
although it differs from release 1.3 only in the table reset and the
confirmation level: synthesis mapped the whole design differently (1,478
more inverters), and each of the two mends alone gave 33,062 and 32,553
cells. Its base holds 39,838 placed cells (run r30). The planned size is
therefore corrected again for ``LANES`` = 4, and the project's size check
holds the routed count to it:

:Planned size: 39,800 placed cells
:Size tolerance: 5%

The tolerance is for what changes from run to run while the logic stays the
same. The clock tree, the hold buffers and the slew repair after the tree come
to about 3,600 cells in r06 and follow every change of the tree and of the
timing that it leaves: they came to about 4,900 in r05. A tolerance of 5%
(1,900 cells) lets these cells change by half, while one lane more
or less (about 7,500 synthesized cells) stays far outside it. The design is
neither padded nor cut to meet the requirements' estimate, which stays in the
requirements as theirs. Three lanes would come to about 33,000 cells, but
would also cut the hub's four slots to three.

The table splits the placed cells of the base of run r30 by where they come
from, beside those of release 1.2 (run r20) and release 1.1 (run r17, the
layout of r12).
``make cell-origins`` writes it for any layout. It reads the DEF of every
stage and credits each cell to the stage whose DEF first holds it, and a cell
of the synthesized netlist stays synthesized logic even where layout resized
it or made it a scan flip-flop. The spare cells and their ties are counted
apart.

=========================  ==================================  ======  ======  ======
origin                     stages                              r30     r20     r17
=========================  ==================================  ======  ======  ======
synthesized logic          synthesis                           34,290  32,497  32,644
slew and load repair       detailed placement to global route   2,985   3,503   7,214
clock tree                 clock tree, leaf balance               932     831     867
hold repair                clock tree, global route             1,002     583     779
port buffers               detailed placement                     463     463     463
tie cells                  detailed placement, global route       109     106     113
antenna repeaters          global and detailed route               46      92      56
setup repair               clock tree                               0      32       0
scan output buffers        scan stitching                          11      11      11
total                                                          39,838  38,118  42,147
spare cells, apart         spare stage                          2,376   2,376   2,376
=========================  ==================================  ======  ======  ======

In r06 the clock tree counts the 18 buffers of the trunk and taps, 32 gate
copies, the 6 buffers of the ungated registers, 40 delay cells of the leaf
balance and 719 buffers that the tree builder placed below the leaves. The
fix stage on the routed database adds 104 cells (79 hold buffers and 25 slew
repairs). The 87 antenna diodes are left out of the count like taps and fill.
The synthesized count fell by 72 cells with the control station's fix for
finding E1, and no setup repair was needed in r06.

The largest added group, the slew and load repair of detailed placement, comes
from wire length rather than fanout. Synthesis sees no wires and leaves 97% of
its cells at the smallest drive strengths, and the core is sized for the SRAMs,
so the standard cells cover only a small part of the free core and many nets
run far. In r05, at a density of 0.30, the repair buffered about half of the
nets of 100 to 200 um and 95% of the 1,920 nets over 300 um, and half of the
buffered nets have one or two loads. They lie in every part of the lane, and
the one net with most buffers is ``scan_en`` (616). The slew limit that they
met in releases 1.0 and 1.1, 0.75 ns on the whole design, was set for the
SRAM address and mask pins, whose view asks for 0.04 ns. Release 1.2 keeps
0.75 ns at those pins and on the clock paths and gives every other net the
cells' own 1.5 ns, which took out about 3,700 of these buffers (section
Power). A denser placement removes
part: at 0.40 the placement needs 5,372 of them against 6,438 at 0.30 (r06
against r05). The global route before detailed routing overflows about as
much (370 against 385 tracks in the trials of r06, all on gcell edges with
free tracks) and the setup slack is better, while the congestion check after
placement rises from 132 to 216 tracks. A trial placement at 0.50 gave 297. Most of the length is set by the
floorplan, in which each lane's logic lies around two SRAMs that take more than
a third of the core, so the rest belong in the planned size.

Clock tree targets
~~~~~~~~~~~~~~~~~~

At each corner the clock of one domain reaches its registers and SRAM clock pins
within 0.30 ns of each other, which is less than the setup uncertainty, and with
an insertion delay of at most 5.0 ns. With 5% derates on each side, the part of
a 5.0 ns tree that two registers do not share costs at most about 0.25 ns of
margin, which the slack at the slow corner must carry.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` enters at the north centre, above the strip between the lane 1
and lane 2 SRAMs, which holds no macro from top to bottom. Its 7,636 register
and SRAM clock pins lie in two rows (r05): about two thirds in the south band
under the eta SRAMs, and the rest in the channel between the two SRAM rows and
the strips between the SRAM columns. The SRAM clock pins sit on the south
faces of both SRAMs and the north face of the eta SRAM. Every lane's registers
reach over more than its own slice, because the accumulators lie along the
union chain towards both request pin groups.

The top of the tree is placed by ``flow/clock_structure.tcl``, which finds the
SRAMs, the core and the clock pin by query:

* a root buffer at the clock pin, and a trunk down the centre strip to the
  channel (462 um);
* an arm along the channel each way to the strip between lanes 0 and 1 and
  the one between lanes 2 and 3 (818 um);
* in each of these strips a buffer halfway between channel and band, which
  drives a riser up to the channel and one down to the band (313 um each);
* eight taps, one at each lane centre in the band and in the channel
  (409 um from the risers).

Every tap is six clkbuf_16 from the pin and about 2.3 mm of wire, and the two
sides mirror each other, so the taps differ only by their loads. Each clock
gate is copied at every tap whose area holds its registers or SRAM pins, with
the enable and test pins of the original, and the ungated registers get a
buffer at each tap. A register or SRAM pin belongs to the tap of its nearest
lane centre, in the channel row if it lies above the middle of the eta SRAMs
and in the band row otherwise. This gives 47 gates (15 and 32 copies) and 6
buffers as the tree's leaves, and no leaf shares a branch with another tap.
The tree builder builds only below the leaves.

A leaf with few pins, such as an SRAM gate copy, ends much sooner than one
with 400 registers, so the leaves are balanced twice. At the clock tree stage,
on estimated wires, a delay cell goes in front of each early leaf, the largest
that still fits its gap to the latest leaf, in rounds with the delays measured
after each. Once routed, a second balance on the extracted wires aims every
leaf's latest pin into a window of 0.08 ns below the latest pin of all, with a
further delay cell or with the size of a leaf's driver or delay cell, each
size tried in the timer. The builder's trees below the leaves spread by up to
0.13 ns, so the structure should give about 0.08 + 0.13 = 0.21 ns of skew at
the slow corner.

The expected delays follow from the stages. At ss a trunk stage costs 0.3 to
0.5 ns (the trunk buffer drives both arms), so the taps switch at 2.3 to
2.5 ns. A gate copy and the builder's two or three levels below it add 1.6 to
2.0 ns for the largest leaves, and the balance brings the others to them,
which puts the insertion at about 4.4 ns. At ff the cells are about 2.7 times
faster and the wires no faster, so the taps come at about 0.9 ns, the
insertion at about 1.7 ns and the skew at about 0.1 ns. At tt, about 1.8 times
faster than ss, the insertion is about 2.5 ns. The own clock check measures
ss and ff:

======================  ======================  ======================  ======================
figure                  expected                r05 (builder's tree)    r06 (this structure)
======================  ======================  ======================  ======================
core_clk skew, ss       0.21 ns                 0.389 ns                0.243 ns
core_clk insertion, ss  4.4 ns                  4.811 ns                4.435 ns
core_clk skew, ff       0.1 ns                  0.133 ns                0.093 ns
core_clk insertion, ff  1.7 ns                  not recorded            1.655 ns
======================  ======================  ======================  ======================

The r06 figures are of the trial layout of commit 788c94a. ``ring_clk`` drives
287 registers of the ring bridge at the north end of the centre strip and is
left to the tree builder: 0.062 ns of skew and 1.81 ns of insertion at ss in
r06.

Power
-----

The block's power is set by the sustained workload of the testbench, in which
every lane looks up an object in about 90% of the cycles. The sign-off charges
each SRAM 5 mW on top of its Liberty view and counts zero-delay activity over
the workload's traffic window at tt_025C_1v80. Release 1.1 came to 113.32 mW
(run r17), and run r18 breaks that figure down with ``make power-units``:

==========================  ========  =====
group (r17 layout)          mW        share
==========================  ========  =====
SRAMs, fixed charge         40.00     35%
SRAMs, Liberty view         17.18     15%
clock network               14.53     13%
registers                   19.94     18%
combinational logic         21.67     19%
==========================  ========  =====

The SRAM figures follow from the reads that the function needs: a lane's
SRAM clock runs only in the cycles in which it reads, and every edge costs
9.6 pJ a port whatever the select. The rest, 56 mW, is logic. Of it, the
layer units and range converters take 19.6 mW, the clock network 15.2 mW,
the beat accumulators 6.5 mW, the SRAM address and read paths 7.4 mW, the
output stage 2.6 mW and the input stage 2.5 mW. Switching is 27.0 mW, of
which about 18.4 mW charges wire and 8.4 mW pin capacitance, and leakage is
0.08 mW.

Three findings of r18 lead the measures of release 1.2:

* The slew and load repair holds 7,214 buffers (13.35 mW with the nets they
  drive, 2.23 mW of it their own). They meet the design-wide 0.75 ns limit
  that release 1.1 set for the SRAM pins' sake, and 3,746 of them sit on nets
  that hold still in the workload, mostly configuration and ``scan_en``.
* 544 registers are clocked at every datapath edge while their data holds
  still: the reach registers of the layer units (288, half-length plus bin
  width) and the SRAM write data registers of port 0 (256). Together they
  take 1.73 mW, and their clock leaves a further 0.5 mW or so.
* The clock nets carry 26.8 pF of wire against 20.5 pF of pins, so where the
  registers stand along their leaves counts as much as how many there are.

Measures
~~~~~~~~

Each measure was judged on whole layouts (run r19) before it was kept. Gains
are those of the trials, in which placements of the same logic spread by
about 1.5 mW, so they are given to that accuracy.

===============================================  ===============  ===============================
measure                                          gain (r19, r20)  cost
===============================================  ===============  ===============================
slew limit at the cells' own 1.5 ns, with the    2.7 mW before    setup at ss, within the trials'
SRAM pins kept within 0.5 ns and the clock       the clock tree   spread; about 3,700 fewer
paths at 0.75 ns                                 was held, 4,000  cells
                                                 cells
clock sinks' slew held to 0.25 ns at ss in the   -1.5 to -3 mW    needed for sign-off's 150 ps
tree builder                                                      at tt
two clock gates a lane, for the reach and for    1.3 mW           8 gates with their copies and
the SRAM write data registers                                     leaves, one register a lane
placement that sees the router's tracks, met1    within the       overflow 535 to about 100
holding back 0.3 of its tracks                   spread           tracks
spare pool held at 132 tiles, clear of the       none             none
overflow of the first build of the new base
===============================================  ===============  ===============================

The slew limit is set in both mode constraints. OpenSTA takes a limit on the
design, its ports or its clocks, never on a pin, and sign-off holds the SRAM
address and mask pins to the design's limit in place of their view's 0.04 ns.
The design therefore gets the cells' own 1.5 ns, the clock paths keep 0.75 ns
as the clock structure was planned, and layout keeps the SRAM pins within
0.5 ns through its copy of the SRAM view. Sign-off's electrical check then
holds those pins to 1.5 ns only, so the project's own check
(``make check-sram-slew``) holds the 160 address and mask pins to 0.75 ns at
ss_100C_1v60 on the routed layout.

Each lane's configuration registers get a clock gate of their own
(``u_config_gate``), whose enable is

    ``core_reset || station_in_valid || station_out_valid || table_request``

with the lane's own ``table_request`` bit. A write to the half-length or a bin
width lands in the station at one edge, and the reach registers take the new
sum at the next, because the station's output valid keeps the gate open for one
more cycle. In release 1.1 the reach registers took the new sum at that same
edge whenever the datapath clock ran, so an object's reach is the same as
before. The write data registers load with the address registers, at the edge
at which ``table_request`` is high, and the SRAM takes them one edge later. The
gate's test pin is ``scan_mode``, like every other gate's.

``rmap_displaced`` selects the half-length for each object at edge 2 and
registers its reach at edge 3 (section Displaced-vertex half-length). On the
new base its patch therefore also opens the gate for ``beat_valid[2]``, a
change of the enable's logic only, which leaves the clock tree as it is. The
revision keeps the gain of the write data registers and loses most of the
reach registers' share in traffic.

Measures that were tried and not taken are in the run records: power recovery
by downsizing after the clock tree changed no cell (r19), a denser placement
saved about 1 mW but doubled the overflow, and the router's own pricing of
power in placement and smaller clock sink drivers gave nothing beyond the
spread of the trials, the latter at 5.3 ns of insertion.

Targets
~~~~~~~

The base must come to at most 107.6 mW at tt over the sustained window, 5%
under release 1.1, compared like for like (same window, corner and SRAM
charge). The limit stands as a goal on ``power_mw`` in each design's sign-off
configuration, so that both revisions are held to it too. The placed cells,
spares apart, must stay at or under 38,500, and the global route before
detailed routing must not overflow. Every other target of the requirements and
of this specification holds, with setup and hold met at every corner in both
modes.

Of the 113.3 mW, 57.2 mW is the SRAMs' charge and view power, which the reads
set. The analysis puts the rest within reach of about 3 to 5 mW of savings,
of which the trials kept about 4 mW before the clock tree was held to
sign-off's clock slew and about 2 mW after it. The base of release 1.2 comes to
109.7 mW (run r20), 2.1 mW over the target, with 38,118 placed cells and an
overflow of 158 tracks. Both misses stand in ``signoff/pending``.

Spare cells
-----------

From release 1.1 on, the base carries a pool of spare cells, so that a late
change can be made in metal alone on the next stepping instead of with a new
set of base masks. ``rmap_eta_flag`` is made that way, and ``rmap_displaced``
stays an ECO that adds cells under the 250-instance rule. Spares are a layout
feature: the RTL stays frozen, and the spares are counted apart from the
logic.

Mix
~~~

The mix follows what late changes in this design have needed. The two
revisions' patches (release 1.0, runs r10 and r11) come to the cells below,
sorted by function. Repair cells are those that the ECO's timing, slew and
hold repair added on the new wires.

=============================  =================  ==================
function                       ``rmap_eta_flag``  ``rmap_displaced``
=============================  =================  ==================
flip-flops for new state       3                  47
2-input muxes                  1                  89
NAND, NOR, AND, OR (2 inputs)  9                  10
AND-OR and OR-AND gates        14                 39
exclusive OR and NOR           0                  12
inverters                      3                  5
other gates (3 and 4 inputs)   2                  6
repair buffers                 19                 29
total                          51                 237
=============================  =================  ==================

A new register with an enable is a flip-flop and a mux, the AND-OR gates
decompose into NAND and NOR pairs, and every long new wire wants a buffer.
One spare tile therefore holds the cells below, and the tile's own tie cell
holds every spare input low. The gates are at drive 2, and each tile has two
AND-OR gates of each kind and two buffers, because the first trial mapping of
``rmap_eta_flag`` used nine AND-OR-invert gates and its long nets wanted
buffers (findings P5 and P7).

=====================  =====================================  =====  =========
kind                   cell                                   count  area um2
=====================  =====================================  =====  =========
scan flip-flop         sky130_fd_sc_hd__sdfxtp_1              1      26.3
mux                    sky130_fd_sc_hd__mux2_2                2      22.5
NAND                   sky130_fd_sc_hd__nand2_2               2      12.5
NOR                    sky130_fd_sc_hd__nor2_2                2      12.5
AND-OR-invert          sky130_fd_sc_hd__a21oi_2               2      17.5
OR-AND-invert          sky130_fd_sc_hd__o21ai_2               2      17.5
exclusive NOR          sky130_fd_sc_hd__xnor2_1               1      8.8
inverter               sky130_fd_sc_hd__inv_2                 2      7.5
buffer                 sky130_fd_sc_hd__buf_4                 2      15.0
delay                  sky130_fd_sc_hd__dlygate4sd3_1         1      10.0
tie                    sky130_fd_sc_hd__conb_1                1      3.8
tile                                                          18     153.9
=====================  =====================================  =====  =========

Count and placement
~~~~~~~~~~~~~~~~~~~

The count follows from reach, not from volume. The core is divided into bins
of 100 um, and each bin whose standard cells cover at least 5% of it after
global placement gets one tile, at the centre of its cells. Any point of
logic then has a tile within about 100 um, also in the sparse centre strip
beside the status bits (finding P5). In the base of release 1.1 (run r12),
132 bins qualify: the south band, the strips between the SRAM columns, the
channel, and the areas of the input stage and the control station. That
gives 2,376 spare cells and 20,315 um2, 5.6% of the placed cells and 0.5%
of the core. The size check counts them on a line of their own, since they
carry no logic of the design; they are there for the late changes that the
requirements announce. From release 1.2 on the pool keeps its 132 tiles from
base to base: when more bins qualify, the 132 with most logic take a tile.

``rmap_eta_flag`` takes 60 of them (run r12), spread over the lanes' range
tests, the input stage and the control station. The rest is the reserve for a
further fix of that size anywhere in the logic, since every bin of logic
keeps most of its tile.

A tile's cells are placed together in two rows and then legalized with the
logic. A tile stays clear of the gcells that overflowed at global route in an
earlier build of the base, whose boxes are kept in ``flow/spare_keepout.csv``,
generated from that build's congestion report by ``flow/spare_keepout.py``:
run r11 for release 1.1, and the first build of the release 1.2 settings for
release 1.2. Its anchor moves to the nearest free point of its bin. The
overflow moves with the tiles themselves, so 27 spare cells of release 1.2
(run r20) lie in gcells that overflow in its own global route.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is a scan flip-flop with its data input tied low, so that
a change in metal touches neither the clock tree nor the scan chains. It is
placed before the scan chains are stitched and before the clock tree is
built, on the clock of most flip-flops in its bin (``core_clk``, or
``ring_clk`` at the ring bridge), and with no clock gate in front of it. The
clock structure then puts it on its tap's buffer for ungated registers, and
the stitch puts it in the chain of its strip, so it already has a clock leaf
and a place in a chain. Its output drives only the next scan input, and a
change that takes it reads that same net. A change that needs an enable
builds it with a spare mux. The gates are marked as not to be touched, so
that no repair sizes or removes them; the flip-flops are left free, since the
clock tree builder stops on a flip-flop that is marked.

Metal-only method
~~~~~~~~~~~~~~~~~

A metal-only change keeps every base layer exactly as it was: every cell,
spare and fill cell of the base in the same place with the same master and
orientation, and every layer below li1. It may change met1 to met4 and the
cuts between li1 and met4 (mcon, via, via2 and via3), and li1 only where a new
mcon puts its pad on a cell's li1 pin. Met5 and via4, which
hold only the power grid, stay as they are.

The change is a scripted stage on the routed base database:

1. The patch is the one of release 1.0, taken by the same script from the
   base's and the revision's syntheses. The script leaves the spare cells out
   of its comparison.
2. Its new gates are written as one logic network between the nets of the
   base that they read and drive. Synthesis maps that network onto the spare
   kinds alone, with every other cell not allowed, timed from the arrival of
   each input on the base's extracted wires at the slow corner, and with
   2 ns of the cycle left for the wires between the tiles. It proves its own
   mapping. New registers map one to one onto spare flip-flops.
3. Each mapped cell takes a free spare of its kind, nearest first (a new
   register only a spare flip-flop on an ungated ``core_clk`` leaf), and the
   places are then improved by moves and swaps that shorten the wires: for a
   net of the base the distance to its nearest pin, since the router joins a
   new pin to the nearest wire, and for a new net its half perimeter. A spare
   must lie within 150 um of the box of the pins that it joins. A spare is not
   free if the router cannot enter one of its pins with the base's wiring
   held. An unused spare's output has no net in the base, so the base's
   router kept no way onto it and may have covered it with met1. A probe
   session on the base finds these pins once per base: each spare gate's
   output joins its first input on a net of its own, the tiles' tie nets are
   released, every other net is held as in step 6, and the pins that the
   router cannot enter are listed. On the release 1.2 base, 22 of the 2,112
   spare outputs are shut in this way.
4. A new net with a load more than 150 um from its driver gets the free spare
   buffer nearest to the driver, and further buffers up to 300 um apart
   towards its farthest load. A buffer's far loads are split by the side of
   the buffer that they lie on, and each side gets a chain of its own, so a
   net that branches across the core is buffered on every branch (finding
   L1).
5. The spares' inputs are taken off their tie net and joined to the patch's
   nets, and the patched loads of existing cells move to the new nets. No
   cell is added, removed, moved or resized.
6. The touched nets are the new nets, every net that gained or lost a pin,
   and the tie nets of the spares taken. In a scratch session read from the
   patched DEF, every other signal net is held as a special net with its own
   wires, and the router routes only the touched nets on met1 to met4, curing
   antennas with metal bridges alone. Where it leaves violations, the held
   nets within a micron of them are released and routed too, in up to three
   tries. The routed nets' wiring then replaces theirs in the patched DEF,
   and every other line of that DEF is copied unchanged.
7. The result is read back, written as database and netlist, and timed on
   its extracted wires at both corners.

The stage fails if a count of added, removed, moved or resized cells is not
zero, or if a routed net's pins differ from the patched netlist's. The
sign-off's frozen check compares the result with the routed base, with the
base layers, the placement, the clock tree, the ports, pins, pin order and
outline kept, and via4 and met5 held. A first sign-off of the metal-only
form (run r13) also held li1 and counted 117 changes there, each the li1 pad of
a new mcon on a cell pin, so li1 is not held.

RTL freeze
----------

The RTL is frozen at commit d788134, the last change to ``rtl/``. The first
whole sign-off (r02) and the fix stage that followed called for no RTL change,
and the bench reaches 99.8% of lines and 98.8% of branches (r05), with
coverage checked in CI. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit, and the two
ECO revisions are made on the routed database of the frozen design.

Revisions
---------

Three changes arrive after the RTL freeze, and each is made on the routed
database of the base design. ``rmap_displaced`` gives displaced-vertex
candidates a second beam-spot half-length, ``rmap_eta_flag`` reports objects
whose eta falls outside the eta table, and ``rmap_layer_mask`` (release 1.3)
keeps chosen tracker layers out of the requests. Each revision is made on the
base alone, never on top of another, so it reads the others' registers and
status bit as 0, as the base does (finding R12). The RTL of a revision is a
patch to the frozen RTL, and whatever this section does not mention behaves as
in the base.

An ECO may add or move at most 250 instances, with the clock tree frozen, so
the changes are kept small and local. The first two are described here, and
the layer mask, planned for metal alone, in its own section below. They reuse the stations' write and read
paths, carry a 1-bit flag instead of a wider value, and put every new flop on a
clock leaf that already serves its neighbours. The counts below are estimates
taken from the logic, priced as in the base synthesis of the frozen RTL
(commit d788134), where a station register bit costs one flop, one gate for its
write and reset, and about 1.2 gates of read-back. The ECO's own count replaces
them.

The counts hold only for a local edit, and the ECO is made that way (finding
E2). The new registers, the type compare and the range test come from the
synthesized patch. The half-length select is inserted between each lane's
``BEAM_HALF`` register and the net that it drives today, each read-back bit
gets one gate ahead of its bus register, and no base cell is replaced or
removed. Copying the fan-in cones of the changed registers instead would
replace 421 cells behind the 288 reach registers and 1,476 behind the lane
stations' bus bits 7 to 0 (routed base of r05). The patch reads the new
registers back with ``station_in_data`` in their unused bus bits
(``{station_in_data[31:8], beam_half_dv}`` in a lane station), which is the
same at the ports because a read enters the station chain with zero data.
Written as the base's ``{24'd0, beam_half}`` it would change 121 more bus
bits, which the netlist would then have to change too.

Every new flop is also a scan flop, with its scan enable on ``scan_en``, and
joins the existing chain of its strip next to a neighbour on the same clock
leaf (finding E3). The longest base chain holds 763 flops against the 1,000
allowed. The chain table is written again, and the floorplan and scan check
of a revision counts every flop of the netlist, not only those with a scan
input. Stitching adds no instance, but at the base's rate (about 1,270 hold
buffers on the scan inputs of 7,911 scan flops) the 47 flops of
``rmap_displaced`` can need about 8 hold buffers, which the margin must carry.

Displaced-vertex half-length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger group will mark displaced-vertex candidates by one object type,
whose code it has not yet approved. Once it has, we load the code into
``DV_CONTROL.TYPE``, set ``DV_CONTROL.ENABLE`` and give each lane its
``BEAM_HALF_DV``. The revision ``rmap_displaced`` then widens the z window of
every such object by the second half-length. In the notation of section
Projection onto one layer::

    displaced = DV_CONTROL.ENABLE and (type == DV_CONTROL.TYPE)
    H         = BEAM_HALF_DV   if displaced
                BEAM_HALF      otherwise
    w[k]      = H + BIN_WIDTH[k]                       (0 ... 510)
    z_lo[k]   = max(0,   z[k] - w[k])
    z_hi[k]   = min(255, z[k] + w[k])

Both half-lengths are those of the object's own lane. The cuts come first, as
in the base, so a displaced object is projected only if ``TYPE_MASK`` accepts
its type and its curvature passes. The phi window, the rings and the request
do not change. For example, with ``BEAM_HALF`` = 10, ``BEAM_HALF_DV`` = 60 and
``BIN_WIDTH[k]`` = 5, an accepted object of the displaced type with ``z[k]`` =
100 gets the window 35 to 165 on layer ``k``, and any other object with the
same ``z[k]`` gets 85 to 115.

``DV_CONTROL`` resets to 0 with the enable off, so the revision behaves exactly
as the base until it is configured, and a type code of 0 after reset never
takes type-0 objects away from ``BEAM_HALF``.

The input stage compares each slot's type with ``DV_CONTROL.TYPE`` after the
input register (edge 0), beside the type cut, and sends one displaced flag per
lane along with the eta index, curvature and phi. The lane registers the flag
at edge 1 with its beat markers and moves it on at edge 2. Each layer unit
registers its reach (half-length plus bin width), and in the base that reach
depends on configuration alone, so from release 1.2 on its register sits
behind the lane's configuration gate (section Power). In the revision the lane
drives the layer units' half-length input from an 8-bit two-way select,
controlled by the flag of edge 2, and the gate also opens for ``beat_valid[2]``.
The reach registered at edge 3 then belongs to the object whose table data is
registered at edge 3, and the z window of edge 4 uses it. The second beat
follows one edge later. The layer unit itself does not change, and no bus gets
wider.

=====  ================================================================
edge   ``rmap_displaced``
=====  ================================================================
0      type compared with ``DV_CONTROL.TYPE``, after the input register
1      displaced flag registered in the lane
2      flag moved on, selects the half-length for the reach
3      reach registered with the selected half-length
4      z window widened, as in the base
=====  ================================================================

Two paths change. The compare adds a path from the input register to the lane
register at edge 1, beside the type cut's and shallower than it. The select
puts the flag register, its fanout to eight selects and their fanout to the
eight layer units on the one-cycle path into the reach register, which in the
base starts at the station's ``BEAM_HALF``.

``DV_CONTROL`` sits in the input stage's station beside ``TYPE_MASK``, and
``BEAM_HALF_DV`` in every lane station beside ``BEAM_HALF``, each on its
station's gated clock and reached over the existing station bus. The displaced
flags sit on the lane's datapath clock. A write of either register is a
configuration write. It is accepted only while ``RUN`` is 0 and the pipeline
has drained, and is otherwise refused, sets ``STATUS.REFUSED`` and changes
nothing. No object is in flight while either register changes, so no crossing
ever sees a half-applied setting. A broadcast write of ``BEAM_HALF_DV``
completes on every lane of ``CONTROL.LANE_MASK`` before the control station
takes its next access, which is the earliest that can set ``RUN``. Reads of
both are accepted at any time.

A core reset alone clears ``DV_CONTROL`` and ``BEAM_HALF_DV`` in every lane
with the rest of the configuration, so the block comes out of it as the base
block with ``RUN`` at 0. A ring reset alone leaves both untouched, and
crossings go on with the displaced widening. A write that the core has taken
before a ring reset completes on every lane that it addresses (finding R4). The
displaced flags carry no reset, like the phi that they travel with, because the
ring selects of a beat without an accepted object are cleared anyway.

=====================================================  =====  ======================
part                                                   flops  other cells
=====================================================  =====  ======================
``DV_CONTROL``, write and read-back                    7      about 17
type compare, four lanes                               0      about 36
displaced flag at edges 1 and 2, four lanes            8      about 8 repeaters
``BEAM_HALF_DV``, write and read-back, four lanes      32     about 76
half-length select, 8 bits, four lanes                 0      32
total                                                  47     about 170
=====================================================  =====  ======================

That is about 215 instances against the limit of 250, which leaves about 35 for
cells that placement must move and for repair buffers. The margin is small, so
the new cells should go into free sites near their neighbours rather than push
placed cells aside. On the routed base of r07 the ECO added 237 cells (the
patch's 208, with 47 flops, and repairs), moved 7, resized 9 and removed none:
244 against the limit (run r09). On the base with spares of release 1.1 the
same patch would have come to 258, because the spares take room beside the
new cells, so 29 of its new gates take a free spare of their kind within
40 um instead: 225 cells added, 12 moved, 7 resized and none removed, 237
against the limit (run r14). Since the ECO stage clears fill round the cells
that its repairs may change, sign-off counts 213 added, 3 moved, 5 resized and
none removed: 216 against the limit (runs r15 and r17).

Eta range flag
~~~~~~~~~~~~~~

The base clamps the eta index silently. The revision ``rmap_eta_flag`` adds
the sticky bit ``STATUS.ETA_RANGE`` (bit 2), which every accepted object whose
eta lies outside the eta table sets::

    out_of_table = (eta < ETA_BASE) or (eta > ETA_BASE + 127)

This is the case when ``eta - ETA_BASE``, taken on nine bits, is negative or
128 or more, the two cases that the base clamps to 0 and 127. The object is
still projected with the clamped index, so the request does not change.

Only accepted objects count (a valid slot in a crossing processed with ``RUN``
= 1, passing the type and curvature cuts), in either beat. Only they are
looked up and clamped, and only they shape a request, while the eta of a
rejected object never reaches the table.

With ``ETA_BASE`` = 40 the table covers eta 40 to 167, so eta 39 and 168 set
the bit and 40 and 167 do not. Because eta runs from 0 to 255, nothing lies
below the table when ``ETA_BASE`` is 0, and nothing lies above it when
``ETA_BASE`` is 128 or more. ``ETA_BASE`` = 1 leaves eta 0 as the only value
below, and ``ETA_BASE`` = 127 leaves eta 255 as the only value above.

The range test sits beside the cuts after the input register (edge 0), on the
same nine-bit difference that forms the index. The OR of the four lanes' tests
is registered at edge 1 in the input stage, on its ungated ``core_clk`` leaf,
and ``ETA_RANGE`` takes it at edge 2 in the control station. An object of the
first beat therefore sets the bit at edge 2, and an object of the second beat
at edge 3, both counted from the edge that registers the crossing's first beat.
We register the event beside the input stage and send it to the control
station in the next cycle, because the cut logic already drives lane registers
up to 2 mm away within its own cycle. In the routed base of r05 the status
registers lie 0.15 to 0.4 mm from the input registers, so the wire needs at
most one repeater. The range test needs each lane's accepted bit, which ends
the longest path of the routed base (the type cut into lane 2's clock gate,
0.31 ns of slack at the slow corner), so it must tap that bit without loading
the path (finding E5). The same timing at
the ports, with the window of a ``STATUS`` read, is in the interface document.

=====  ================================================================
edge   ``rmap_eta_flag``
=====  ================================================================
0      range test on each lane's eta, after the input register
1      OR of the lanes registered in the input stage
2      ``ETA_RANGE`` set by first-beat objects
3      ``ETA_RANGE`` set by second-beat objects
=====  ================================================================

``ETA_RANGE`` follows the rules of section Status bits. Its set logic
sits on the ungated leaf with the other two bits, a read returns it as it is
when the read is taken, and only a returned 1 is cleared, once the frame's
status byte has left marked done. Its copy for the clear is emptied with the
other two bits' whenever the control station takes an access (finding E1). A set in the clearing cycle wins (finding
R5). While objects keep falling outside the table, the bit is set again right
after every clearing read.

A core reset alone clears ``ETA_RANGE`` and the event register with the rest
of ``STATUS``. It also clears ``RUN``, so no object sets the bit again until
``RUN`` is set. The event register takes the reset because a stale 1 in it
would set the bit after the reset. A ring reset alone leaves the bit as it is,
objects keep setting it, and a status read that the reset cuts short clears
nothing.

=====================================================  =====  ======================
part                                                   flops  other cells
=====================================================  =====  ======================
range test, four lanes                                 0      8 to 80
OR of the lanes, event register with reset             1      about 3
wire to the control station                            0      about 3 repeaters
``ETA_RANGE``, its returned copy, read-back            2      about 7
total                                                  3      about 21 to 93
=====================================================  =====  ======================

The range test costs two gates a lane if the ECO can take the top two bits of
the index difference from the routed netlist, and up to about 20 a lane if it
must form them again. Either way the revision stays well below 250 instances.
On the routed base of r07 the ECO added 51 cells, removed none, resized 2 and
moved 1: 52 against the limit (run r10; the earlier scripts of r08 came to 66).
On the base with spares of release 1.1 a first try took 10 spares within
40 um, added 56 cells, moved 6 and resized 1 (62), and missed setup, because a
spare of fixed drive sat on the base's worst path (run r14); the revision
therefore takes no spare. Sign-off then counts 55 added, 1 moved, 2 resized
and none removed: 56 against the limit (runs r15 and r17). Made in metal
alone on the spare cells, it misses setup and the slew limit at the slow
corner (runs r13 and r16), so the release keeps this ECO.

Layer mask
~~~~~~~~~~

A tracker layer whose modules cannot be read out, because a power group or
an optical link has failed, must stay out of the requests until it is
repaired, or the hub waits for modules that cannot answer. The revision
``rmap_layer_mask`` adds the register ``LAYER_MASK`` (address 0x09), one bit
per layer. A set bit ``k`` removes layer ``k``'s 64 module bits from every
request::

    request[k] = 0                                 if LAYER_MASK[k] = 1
                 OR of the objects' masks of k     otherwise

For example, with ``LAYER_MASK`` = 0x24 every first request beat carries
zeros in ``req_data[191:128]`` (layer 2), every second beat carries zeros in
``req_data[127:64]`` (layer 5), and the other six layers are as in the base.
The mask touches only the module bits. Every crossing still gets its request
of two beats, with ``req_valid``, ``req_first`` and ``req_bx`` as in the
base, also when all eight bits are set and ``req_data`` is zero in both beats.
Throughput (one request every two cycles) and latency (8 cycles) do not
change. After a core reset no layer is masked, and a ring reset leaves the
mask as it is.

Address 0x09 is free in every design of the block. The stations decode the
whole register address, and no station of the base or of a revision decodes
0x09: the control station takes 0x00 and 0x01, the input stage 0x02 to 0x05
and, in ``rmap_displaced``, 0x08, the table loader 0x06 and 0x07, and the lane
stations 0x10 to 0x2F. In the base, 0x09 reads as 0 and a write to it is a
configuration write with no effect.

Where the mask acts
^^^^^^^^^^^^^^^^^^^

``LAYER_MASK`` sits in the control station beside ``CONTROL``. Each bit runs
to the layer unit of its layer in every lane, where it clears the window valid
ahead of the ring select registers of edge 5. Both beats pass the same gate
one edge apart. A masked layer then loads zero ring selects for both beats, so
its 64 bits of the lane's request are zero in the accumulator, and the union
and the output stage see an empty layer. That makes the mask cost one gate per
layer and lane, 32 in all, instead of one per request bit. The hub orders the request pins by layer, across the lanes (section
Request), and since every lane clears the same layer, the 64 pins of a masked
layer carry zeros in that layer's beat whatever lane an object took.

The register and its write enable sit on the ungated ``core_clk`` leaf, not
on the station's gated clock, so that a change in metal alone can make them
from spare flip-flops (section Spare flip-flops). A write is performed at the
edge at which the control station takes the access from the bridge, one edge
before a ``CONTROL`` write would be. The access then goes round the station
chain as a read of 0x09, which no station owns, so it is never refused for
``RUN``, the stations' write paths stay as they are, and its answer carries the
mask, which the bridge does not put into a write frame. Written at the
decision instead, the change reached the refusal logic and the enables of
every station output register, and the patch from the two syntheses replaced
66 cells of the control station (run r24).

=====================================================  =====  ======================
part                                                   flops  other cells
=====================================================  =====  ======================
``LAYER_MASK``, write enable, reset and read-back      8      about 30
address decode and the write rule                      0      about 6
window valid per layer, four lanes                     0      32
repeaters from the control station to the lanes        0      56 to 90
total                                                  8      124 to 158
=====================================================  =====  ======================

Each mask bit drives one gate in every lane, so its net spans the core, from
the control station at the north end of the centre strip to the south band of
lanes 0 and 3, about 2.5 mm of tree. With a buffer at most every 300 um on
every branch that takes 7 to 11 buffers a bit (finding L1). Made in metal
alone, the change adds and moves no cell, so the sign-off's count of added and
moved instances reads 0, and the limit of 250 is held by the count of spare
cells taken, which the metal-only stage reports by kind (finding L2).

Writes while running
^^^^^^^^^^^^^^^^^^^^

A layer can fail in the middle of a run, so ``LAYER_MASK`` follows the rule of
``CONTROL``: a write is accepted at any time, also while ``RUN`` is 1, and a
read is accepted at any time. The pipeline is not stopped, so a crossing can
be in flight when the mask changes. Let ``w`` be the core edge at which the
write is performed. The ring selects of a crossing whose first beat is
registered at edge ``n`` take the mask of the first beat at ``n + 5`` and of
the second beat at ``n + 6``, so the crossing is processed:

=====================  ========================================================
first beat at          mask used
=====================  ========================================================
``w - 6`` or before    the old mask for both beats
``w - 5``              the old mask for the first beat's objects and the new
                       mask for the second beat's
``w - 4`` or later     the new mask for both beats
=====================  ========================================================

So at most one crossing mixes the two values, and never the new value before
the old. In that crossing, a layer that only one of the two values masks
carries the masks of the objects of the beat that leaves it open. At the ports
the request of a crossing registered at ``w - 5`` leaves at ``w + 2`` and
``w + 3``.

Counted at the ports, the write is performed at the fifth ``core_clk`` rising
edge after the ``ring_clk`` edge that sends it (the edge after the one that
samples byte 7), where the core takes the access. Clock insertion and
a late synchronizer move that by about one core cycle either way (finding E4),
so the interface document states the window with that margin. Every crossing
whose first beat comes after the write's frame has left this chip marked done
is processed with the new mask, because the answer still has to pass the station
chain and cross back into the ring domain.

Resets
^^^^^^

A core reset alone clears ``LAYER_MASK`` with the rest of the configuration.
No crossing in flight gets a request after the reset, and the first crossing
processed after it is not masked. A ring reset alone leaves ``LAYER_MASK`` as
it is, and crossings go on with the mask. A write that the core has taken
before the ring reset is performed, and its answer is dropped, as for every
access (section Ring reset alone). A write that the core has not taken is not
performed. The first access after either reset follows the base rules: the
control station takes no access for 16 core cycles from the first edge of a
core reset, or while the reset lasts if that is longer, and 20 after a ring
reset, and the bridge refuses or delays frames as in the interface document.

After a core reset the mask must be written again before ``RUN`` is set,
since crossings processed with ``RUN`` = 1 and the mask still clear would
carry the failed layer. With ``RUN`` at 0 every request is empty, so nothing
leaks while the mask is restored (finding L6).

Metal alone, and the ECO
^^^^^^^^^^^^^^^^^^^^^^^^

The revision was planned for the metal-only stage (section Metal-only
method), with the base's cells, clock tree and base layers held, its eight
flip-flops on spare flip-flops of ungated ``core_clk`` leaves (the spare
flip-flops of the bins around the ring bridge sit on ``ring_clk``, finding L3)
and its gates and repeaters on spare cells. It misses there (run r24). The
patch from the two syntheses builds the window valid of each layer and beat
as a four-input gate, 63 of them, and each becomes three or four two-input
spares, so the 100 gates of the patch take 207 spare cells. With the 149
repeaters that a buffer every 300 um on every branch needs, that is 364 spare
cells against the limit of 250, and the centre of the south band runs out of
spare buffers. The miss stands in ``signoff/pending``.

``rmap_layer_mask`` is therefore made as an ECO on the routed base, like the
other two revisions: the same patch, its cells placed beside what they
connect to, the new flip-flops on the clock leaves and scan chains nearest
them, and repairs held to the change. It adds 108 cells of the patch and
removes 23, and the sign-off counts its added and moved cells against the 250.

Tests of the revisions
~~~~~~~~~~~~~~~~~~~~~~

The bench checks each revision against the reference model extended by the
arithmetic above, on the revision's RTL and netlists. The base runs also pass
on each revision, with two changes that the revisions make necessary: the
base ``registers`` run writes every address, ``DV_CONTROL`` among them, and
reads back its fields in ``rmap_displaced``, and the base runs expect
``ETA_RANGE`` in ``rmap_eta_flag`` wherever their traffic holds objects
outside the table, since the bit has no enable. In ``rmap_layer_mask`` the
``registers`` run reads back bits [7:0] of what it wrote to 0x09. The layer
mask changes no arithmetic of the model, so the bench clears the masked layers
from the model's masks itself, as it empties them while ``RUN`` is 0. Its
crossings are built from the single objects of ``layer_mask_objects``, so that
the mask of each beat is known for a crossing that mixes the two values.

=======================  ==========================================================
run                      what it checks in ``rmap_displaced``
=======================  ==========================================================
``displaced``            displaced objects in every lane and slot and in both
                         beats, alone and mixed with other types in one crossing,
                         with a different ``BEAM_HALF_DV`` in each lane
``displaced_limits``     ``BEAM_HALF_DV`` at 0 and 255 with ``BEAM_HALF`` at the
                         other end, and ``BIN_WIDTH`` at 0 and 255
``displaced_off``        the enable off with ``TYPE`` set to types in the
                         traffic, the enable on with a ``TYPE`` that
                         ``TYPE_MASK`` rejects or that no object carries, and
                         type-0 objects with ``DV_CONTROL`` at reset (R12)
``displaced_registers``  write and read-back of both registers in every lane,
                         unused bits, a lane number of ``LANES`` or more, writes
                         refused while ``RUN`` is 1 and before the pipeline has
                         drained, reads while running
``displaced_resets``     with both registers set, a core reset alone in
                         mid-traffic (both read 0 in the first frame after it, a
                         crossing in the first cycle after it) and a ring reset
                         alone in mid-traffic and in every phase of a broadcast
                         ``BEAM_HALF_DV`` write (values kept, all lanes agree,
                         requests still match the model, a frame right after it)
base runs                all twelve with ``DV_CONTROL`` at reset, the
                         ``registers`` run reading back ``DV_CONTROL``'s fields
=======================  ==========================================================

=======================  ==========================================================
run                      what it checks in ``rmap_eta_flag``
=======================  ==========================================================
``eta_range``            eta at ``ETA_BASE`` - 1, ``ETA_BASE``, ``ETA_BASE`` + 127
                         and ``ETA_BASE`` + 128 with ``ETA_BASE`` = 40, and both
                         ends with ``ETA_BASE`` = 0, 1, 127, 128 and 255, one
                         object at a time in every lane and both beats, with a
                         ``STATUS`` read after each and the requests unchanged
``eta_rejected``         eta outside the table in objects rejected by each cut, in
                         empty slots and in crossings with ``RUN`` = 0, which
                         leave the bit at 0
``eta_status``           the set edge swept from ``c3`` to ``c9`` around a
                         ``STATUS`` read (the interface document's window, each
                         read followed by a second), an event in the clearing
                         cycle (R5), an event while the ring and the hub are
                         idle then read (R14), a read while idle with the bit
                         clear, and sustained traffic outside the table in
                         which every read returns 1
``eta_resets``           with the bit set, a core reset alone in mid-traffic (the
                         bit reads 0 afterwards, a crossing in the first cycle
                         after it) and a ring reset alone in mid-traffic and
                         during a status read (the bit survives, traffic keeps
                         setting it, a frame right after it)
base runs                all twelve, with the expected ``STATUS`` extended by
                         bit 2 from the objects sent, since the bit has no enable
=======================  ==========================================================

=======================  ==========================================================
run                      what it checks in ``rmap_layer_mask``
=======================  ==========================================================
``layer_single``         each layer masked alone under traffic, in a random order,
                         the example 0x24 and other patterns, then every layer
                         masked with 64 back-to-back crossings (both beats sent
                         with zero data, one request every 2 cycles, latency 8)
``layer_change``         32 writes while ``RUN`` is 1 and crossings flow, each
                         done, with ``STATUS`` and ``CONTROL`` unchanged, and
                         every crossing sampled at ``c-1`` to ``c2`` judged old,
                         mixed or new in the order of the interface document,
                         later ones new, and every one after the frame has left
                         new
``layer_registers``      reset value, unused bits, every lane field, writes to
                         0x08, 0x0A, 0x49 and 0x89 that leave it, ``CONTROL``
                         apart from it, writes and reads while ``RUN`` is 1 done
                         without ``STATUS.REFUSED``, also beside refused writes
``layer_core_reset``     with the mask set, a core reset alone in mid-traffic,
                         a read (0) or a write of ``LAYER_MASK`` in the first
                         frame after it, crossings unmasked once ``RUN`` is set
                         without a new mask, and masked from the first crossing
                         with ``RUN`` = 1 when the mask is written first (L6)
``layer_ring_reset``     with the mask set, a ring reset alone in mid-traffic
                         (crossings stay masked, a read or a write in the first
                         frame after it) and a write cut by a ring reset after
                         core edge 1 to 5 of its send (not performed up to edge
                         2, performed from edge 3, requests as read back) (L4)
base runs                all twelve with ``LAYER_MASK`` at 0, the workload's
                         figures unchanged, and the ``registers`` run reading
                         back 0x09
=======================  ==========================================================
