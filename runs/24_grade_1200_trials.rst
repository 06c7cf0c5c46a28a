Remedy trials at 833 ps
=======================

Each trial took release 1.3's RTL with the constraints at 833 ps (as in run 23), changed
what its row names in a scratch clone, and ran synthesis, floorplan, power grid and
placement, and for three of them the clock tree. Nothing of these clones was committed as
it stood. The taken changes were then committed one by one (commits 7d38f48, 62e4bf7,
0547814, 9fd02a9) and built again in run 25.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 10 10 8

   * - Trial
     - Placement
     - After the tree
     - Recurrent class at placement
     - Cells
     - Utilization
     - Flops
   * - Run 23, synthesis for 833 ps alone
     - +15.2
     - +17.2
     - +15.2
     - 61,024
     - 54.08%
     - 12,629
   * - A. R8 in carry-save form
     - +10.5
     - not run
     - +10.5
     - 61,285
     - 54.48%
     - 12,765
   * - B. -64 z in the R7 difference, feature ready
     - +25.0
     - +17.0
     - +25.4
     - 59,017
     - 53.57%
     - 12,629
   * - C. B with the result ready
     - -129.1
     - +11.8
     - -100.3
     - 58,876
     - 53.57%
     - 12,629
   * - D. C with cells joined to their region
     - +18.3
     - run 25
     - +20.5
     - 58,876
     - 53.57%
     - 12,629

Slacks are in ps at SS, with ideal clocks at placement.

A. Carry-save R8
----------------

The combine's 17 rows (14 partial products of ``difference_r7`` and ``update_r7``, -64 z,
16384 n + 8192 and 2^20) were written as an explicit tree of 3:2 adders in six levels, and
R8 held bits 29:14 of the sum and carry words with the carry out of bits 13:0, so that the
state write at R9 did a 16-bit add. The class ``difference_r7`` to ``sum_high_r8`` stayed
the worst at +10.5 ps. Synthesis maps its own multiplier faster than the written tree, and
the 17 extra flops a lane took utilization to 54.48%, at the band's edge. Not carried.

B. Product alone in R8, and the feature ready
---------------------------------------------

``state`` holds h16 + 64, so z (state - n) - 64 z = z (state - n - 64). The R7 difference
takes the 64 away and the R8 sum loses one row that depends on z. Synthesis wrote 2,007
fewer cells, and the recurrent classes rose to +25.4 ps. The reading of the plan checked the
new RTL against the old and the specification's formula over every reachable gate, tanh and
h16 value (review section "1.2 GHz grade").

The feature ready is formed for a valid high from the ready alone (with the valid high a
beat is taken exactly when the ready is), and ``feat_valid`` enters the last gate. A
sequential equivalence check of the two versions of the module (an open equivalence tool,
five cycles of induction) proved all 229 points, and failed on a copy whose ready ignored
the valid.

After the tree the worst path was the result port's::

  res_ready (in)                                   716.46  input external delay
  hold16516/Y (BUFx2_ASAP7_75t_R)          38.27   764.40
  _102150_/CON (FAx1_ASAP7_75t_L)          40.40   864.53
  _102151_/SN (FAx1_ASAP7_75t_L)           80.27   944.80
  hold14859/Y (BUFx2_ASAP7_75t_R)          31.00   995.89
  u_result_output.buffer_count[1]$_SDFF_PP0_/D      1012.92 required, 17.00 slack

C. Result ready
---------------

The result port forms its next count, valid and free slots for a free and a held output
register, and ``res_ready`` picks one in the last gate. The same equivalence check proved
all 338 points. The first legalization then left lane 7's ``result`` and ``sum_e5`` at
-434.7 ps, against -88.3 ps in trial B, and the second repair ended at -129.1 ps. The tree's
repair brought it to +11.8 ps, with lane 7's ``sum_e5`` worst.

Repair puts its new buffers and rebuilt gates where their nets are, and none of them joins a
group. Inside a region the legalizer then pushes them out. Cells moved up to 38.8 um
(``rebuffer2119``, 34.0, 30.0 to 12.6, 12.6 um), many inverters of the control region about
25 um.

D. Cells joined to their region
-------------------------------

Before each legalization of the placement stage, every movable core cell without a group
that stands inside a region joins it (1,850 cells at the first legalization). The first
legalization then left -101.1 ps, and the second repair ended at +18.3 ps, with the tanh
class worst and the recurrent combine at +20.5 ps. A first try also let taps and end caps
join (5,381 cells), which failed the legalizer's region check (DPL-0033 on four of them),
so only movable core cells join.

Not checked
-----------

- Trials A to C never reached routing, and A never reached the clock tree.
- Placement varies by tens of picoseconds with small changes of the netlist, so a
  difference of a few picoseconds between trials is not a measure of the change alone.
- The carry-save tree was not tried with a Booth recoding of z.
