r24: rmap_layer_mask in metal alone (a miss), and made as an ECO
================================================================

The layer mask was first to be made in metal alone on the base of run r23
(specification, section Layer mask). Three different RTL patches were taken
through the metal-only stage on that base. Each is the patch that
``flow/eco_patch.py`` takes from the base's and the revision's syntheses, and
its gates are then mapped onto the spare kinds.

========================================  =============  ============  ===================================
attempt                                   patch, added   removed       outcome in metal alone
========================================  =============  ============  ===================================
1. written at the decision, the write     168            66            stopped: the stage had no metal
   rule in ``needs_stop``                                              form for a removed cell
2. written at the decision, the write     162            66            as 1; the control station's
   rule as one term of the refusal                                     output enables are rebuilt
3. written as the access is taken, and    108            24            364 spares: 207 mapped gates,
   sent on as a read of 0x09                                           149 repeaters, 8 flip-flops
========================================  =============  ============  ===================================

In attempts 1 and 2 the new rule reaches the refusal, which the base's
synthesis folds into the enables of every station output register, so the
patch rebuilds 45 to 54 register inputs of the control station from the new
synthesis. Attempt 3 leaves the refusal alone: 100 gates and 8 flip-flops,
of which 63 are four-input gates that clear the window valid of one layer and
beat in one lane. For attempt 3 the stage gained a metal form for a removed
cell (it stays in place with its outputs taken off their nets), and its
refinement was made fast enough for a patch of this size (4 s, where the first
run was stopped after 17 minutes).

Mapped onto the spare kinds, the 100 gates became 207 cells, because each
four-input gate takes three or four two-input spares. The mask nets and the
per-layer valid nets cross the south band, and with a buffer at most 300 um
apart on every branch (finding L1) they took 149 spare buffers. That is 364
spare cells against the limit of 250, and 90 nets were still left without a
buffer in reach, because the centre of the south band ran out of spare
buffers. Three gates lay 154 to 209 um outside the box of their pins, against
150 um. The metal-only form therefore misses, with its best figure 364 spare
cells, and stands in ``signoff/pending``. What limits it is the number of
spare gates that one four-input gate needs and the spare buffers near the
centre; a patch that reused the base's per-lane valid nets would need one
two-input gate per layer and lane, which the patch script does not find.

As the change request allows, ``rmap_layer_mask`` is then made as an ECO on
the routed base, like the other two revisions, with the patch of attempt 3.
Two faults of the ECO stage came out on the way and were fixed:

* The patch's sweep removed a repair buffer whose last functional load the
  patch had taken away, while it still drove a spare flip-flop's scan input,
  because the spare cells are left out of the patch's netlist. The spares'
  nets now count as loads, so the buffer stays.
* A net that a repair took the wires off can miss the incremental global
  route. The stage now routes any net left without wires before its antenna
  check (none on the other two revisions).

The ECO's figures are those of the release run.
