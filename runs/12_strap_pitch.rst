Strap pitch and the drop on VDD
===============================

Database: ``build/final`` of one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 41172d6, which changed only the power grid against the run of commit e93a7e7 (run 11)
and the bench. It built every stage from synthesis at eight threads.

Cause
-----

The drop of run 11 (2.055% on VDD, 14.4 mV) was worst at a lane 5 operand flop at
(119.1, 159.6) um. The rows east of the weight buffer ``mask1`` start at x = 118.31 um, under
the VDD strap at 117.46 to 119.06 um, which overlaps them by 0.75 um. The power grid's report
of failed vias listed "Obstructed - core - M2 -> M9" for 107 rails there (y from 103.9 to
187.6 um), so those rails had no VDD stack at their west end. At a strap pitch of 10.8 um
they ran about 10 um to the next VDD strap at 128.26 um. The hot bins of the drop map (14 mV)
lay at x 110 to 130 um, y 110 to 119 and 150 to 159 um. The macros move with the synthesized
decoder area, which is why the run of commit b2224cf read 1.43% with the same grid.

Fix
---

The M9 straps now alternate between VDD and VSS every 2.7 um (1.6 um wide, pitch 5.4 um), so
no rail runs more than 5.4 um to a stack of its own net, wherever a stack fails. At that
pitch the macro grid's M8 straps reached the core straps beside the macro edges, and their V8
cuts clashed with the core's stacks (36 router markers: 16 Min Step on M8, 12 Cut Spacing and
8 Cut Short on V8, at x of about 16.3 and 85.3 um, in a trial route of the same netlist). The
macros' M4 stripes now reach M9 directly, and M8 carries no strap.

Result
------

::

    Worstcase IR drop: 5.25e-03 V
    Percentage drop  : 0.75 %
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row coastline_npu:ir: remove the row
    FAIL  design       13 of 14 items passed
            fail bench/runs: 15 runs (at most 12)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 14 pins over; worst _091845_/A2 0.4054 ns (at most 0.32)
    SIGNOFF FAIL coastline_npu (not signed off): 25 passed; failed: design, ir, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (commit e93a7e7)
     - this run (commit 41172d6)
   * - static drop on VDD
     - 2.055% (14.4 mV)
     - 0.75% (5.25 mV)
   * - cells after synthesis
     - 61,696
     - 59,576
   * - setup slack at SS, sign-off
     - +18.0 ps
     - +29.0 ps
   * - hold slack at FF, sign-off
     - +14.3 ps
     - +15.3 ps
   * - router markers
     - 0
     - 0
   * - narrow power ratio
     - 43.80%
     - 42.36%

The other three failures have their own fixes.

- The ``ir`` check's remaining failure is the open item, which the fix closed.
- The bench had grown to 15 runs with the cases of the second plan reading, and the sign-off
  bench takes at most 12. A run may now name several tests (commit c4dc620).
- The ECO stage's one round inserted hold buffers that moved 1,236 cells, 2,349 nets were
  routed again, and 17 of them came out longer than the repair assumed. The ECO now runs a
  second pass on the first one's database and extraction (commit ffb208c).

This run's synthesis gave 59,576 cells at eight threads, where four threads gave 61,119 from
the same RTL. Synthesis and layout are now pinned at eight threads (commit b21f2da).
