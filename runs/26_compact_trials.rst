Compact outline trials
======================

Release 3.0 puts the same netlist in a square outline at 70% starting utilization. These
trials chose the macro arrangement, the regions and the placement limits. Each was built from
the head's 941 ps netlist (58,298 cells, 9,751.8 um2 with scan flops) through placement, then
global-routed by ``make congestion`` with the routing stage's layers (M2 to M7) and 25%
reserve, with ideal clocks, at SS with scan flops, clock gates, the 5% derate and the setup
uncertainty. Overflow is the number of gcell edges over the capacity left after the reserve.
All trials ran at eight threads.

Outline
-------

``side = sqrt((9,751.8 + 8,426.9) / 0.70) = 161.15 um`` rounds to 298 row pairs, a
160.92 um core in a 165.24 um die (27,304 um2), and 70.20% starting utilization.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 18 12

   * - Trial
     - Placed (ps)
     - Global routes (ps)
     - Wire (mm)
     - Overflow by layer
     - Die over 100%
   * - A: value pair, ring block, mask pair along the north edge; release 2.0's regions
       redrawn for their registers
     - +18.8
     - -7.4
     - 981
     - 4,569
     - 1.0%
   * - B: weight row north-west, ring block south-east, the same regions
     - +30.0
     - -877.6
     - 1,208
     - 47,229
     - 17.1%
   * - A2: A with the picker and sequencer regions moved off the mask channel
     - +19.6
     - -23.1
     - 1,009
     - 7,272
     - 2.3%
   * - A3: A without unit regions
     - +10.4
     - +7.0
     - 556
     - 435
     - 0.2%
   * - A4: A3 with the register file out of the control region
     - +12.5
     - +7.9
     - 538
     - 1
     - 0.0%
   * - B4: B's macros with A4's regions
     - +13.5
     - +12.1
     - 547
     - 146 (M6)
     - 0.0%
   * - C: value pair, mask pair, ring block from west to east, A4's regions, release 2.0's
       pin order
     - +10.0
     - +6.7
     - 541
     - 7 (M6)
     - not kept
   * - A4P: A4 with release 2.0's pin order
     - +12.5
     - +11.8
     - 537
     - 3 (M5 1, M6 2)
     - not kept
   * - A5: A4P, cells at most 50% of the ring channel in global placement
     - +12.9
     - +5.6
     - 538
     - 2 (M6)
     - 0.0%
   * - A6: A5 with routability-driven global placement
     - +12.9
     - +5.6
     - 538
     - 2 (M6)
     - 0.0%
   * - A7: A5, and cells at most 60% of the band under the ring block
     - +10.0
     - +0.3
     - 538
     - 0
     - 0.0%
   * - A8: A7 with one site of padding right of each cell in global placement
     - +12.4
     - +9.7
     - 536
     - 2
     - 0.0%

The split by layer of trials A to A4 and B was not kept, nor the share above 100% of C and
A4P. Their builds are gone, and the figures are those that their logs gave at the time.

Trials A, A2 and B
------------------

A's overflow stood at the edges of the sequencer region. The placer keeps every cell that is
not a member out of a region, and in the flat netlist only the registers and clock gates keep
their module's name, so a region held a unit's registers and pushed its logic out to its
edges. Moving the region (A2) moved the overflow with it. B sent every lane-bound signal past
the corner where the weight row meets the ring block; that gcell was at 147%.

Trials A3, A4 and B4
--------------------

Without unit regions (A3) the wire fell from 981 to 556 mm and the overflow from 4,569 to 435
edges, which showed the regions as the cause. The last hot spot was at the southwest corner,
where the control region held the register file; A4 took the register file out, which left
one edge. B's macros with the same regions (B4) gave 4 ps more slack on the global routes but
146 edges over on M6 and 9 mm more wire.

A4 went through the whole flow: +23.9 ps of setup and +14.6 ps of hold on the final database,
insertion 275 to 300 ps at the flops after the tree, and about 297 ps after routing. Its
sign-off failed ``structure`` on 146 undriven clock pins, the spare flops' tied clocks
(review row K1); size, placement, design, grid, crossings, lvs, parasitics, electrical,
slack and corners passed, and the rest of its report was not read. On its final database the
worst unit gate enable was the gate of pair 3 at +131 ps, from ``u_sequencer.issue_e2``
128 um away (review row K7).

Trials C, A4P and A5 to A8
--------------------------

Release 2.0's order of groups (C) fits the core with 6 um gaps (review row K6). With the
window buffer in the east corner its operand selects ran west to all eight lanes, and C gave
7 edges over on M6 and 5 ps less slack on the global routes than A4. Keeping release 2.0's pin
order (A4P, review row K2) left the tightest gcell in the ring channel, where the lower banks'
pins meet the window buffer's inputs, at 101% of what detailed routing can fill.

A partial blockage of 50% over the ring channel (A5) was refused by the legalizer at first:
``check_placement`` reported 728 fixed cells under a placement blockage, the tap
and spare cells in the channel, with or without ``-soft``. Placement now creates the
blockages before global placement and removes them after it. A5 moved the crowding south,
to x 76 um, y 64 to 75 um, just under the lower banks. Routability-driven placement (A6)
changed nothing: the placer's estimate put the worst 1% of the die at 0.895 of its target
(its log), and the result was the same to the last figure. The cells in a 16 x 8 um box
there filled 78% of it after the route stage's repair, mostly the window buffer's selects and
101 of its registers. A7 caps that band at 60% as well, and its global route had no edge over
the reserve, 538 mm of wire and +0.3 ps. Padding each cell by one site (A8) gave +9.7 ps but
two edges over again.

A5 and A7 went through the whole flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A5
     - A7
   * - Route stage, edges over the reserve
     - 7 (M2 1, M4 1, M6 5)
     - 1 (M4)
   * - Route stage, tightest area
     - not kept
     - 86% of what detailed routing can fill
   * - Detailed routing, violations left
     - 0
     - 0
   * - Final setup at SS, hold at FF (ps)
     - +28.1, +14.3
     - +14.2, +14.1
   * - Insertion at the flops, final (ps)
     - 257.3 to 295.2, skew 38.0
     - 271.1 to 305.5, skew 34.4

We take A7, the only trial whose global route at placement left no edge over the reserve.
Its route stage left one M4 edge one track over, in the sequencer's area, where 149
sequencer registers, 23 leaf clock buffers and 80 hold buffers fill 78% of a 15 x 8 um box,
and detailed routing cleared it. The global router does not stop on such edges: with
``-allow_congestion`` left out, A8's placement was routed with its two edges and the run went
on. A route stage that stopped on any edge over the reserve stopped on A7. The router ended its
extra rounds at the sixth of 50, both by default and with ``-congestion_iterations 50``, with
the same edge left, so that stop was not kept.

Not checked
-----------

- Trials A to B4 were judged on figures that their logs gave. Their databases are gone.
- Only A4, A5 and A7 were built past placement.
- The placement pictures and congestion grids of trials A to C were drawn and read at the
  time and are not kept. Trials A4P to A8 were judged on the congestion report's list of
  edges and the cells in the boxes around them, with no picture. A7's pictures are release
  3.0's, in ``doc/``.
