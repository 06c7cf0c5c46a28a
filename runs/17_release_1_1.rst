Release 1.0 again, and release 1.1
===================================

Database: a fresh clone with ``build/`` linked outside it. ``make signoff-release`` (the
first half of ``make signoff``) ran at commit 76cf627 and built every release stage from
synthesis; once its sign-off command had finished, the clone was moved to commit 63dda55,
which changes only the change's scripts, and ``make signoff-irq_enable
SIGNOFF_ARGS=--record`` (the second half) built release 1.1 on that database and signed it
off, writing its figures to ``runs/signoff.csv``. ``make change-handoff`` then wrote and
checked release 1.1's views. The release and change stages wrote the same final DEFs as the
working build, byte for byte.

Release 1.0
-----------

::

    SIGNOFF PASS coastline_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record   23 of 23 items passed
    PASS  slack    setup/func/SS 0.036001 ns; hold/func/FF 0.013359 ns
    PASS  drc      0 violations beyond stock markers; the deck ran on 73 of the die's 361 windows
    PASS  mutants  survivors 95, 104, 106 (control), as in runs 14 and 15

Every recorded figure of run 14 was found again, and every own check passed with the figures
of run 15 (SLVT 9.23% of 71,755 cells, 99.57% of flops gated, utilization 54.25%, 8 chains
of 1,553 to 1,554, skew 43.6 ps, insertion 321.6 ps, idle 1.68%, narrow 36.48%, reset
checks). ``make signoff-release`` took 71 minutes.

Release 1.1
-----------

::

    SIGNOFF PASS coastline_npu_irq_enable: 29 passed;
      not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen   pins, pin order, outline, placement, clock tree: 0 changes
                   beyond the 37 listed removals and 3 new clock sinks
    PASS  goals    cells_added 124 (at most 130), cells_moved 0 (at most 0),
                   nets_rerouted 338 (at most 360); die_area_um2 35721;
                   bench_weights_per_lane_cycle 3.989
    PASS  slack    setup/func/SS 0.036001 ns; hold/func/FF 0.013359 ns
    PASS  ir       drop/VDD 1.1267 % (at most 2); drop/VSS 0.51457 %
    PASS  power    60.87 mW on the run test=workload, mode func, corner TT
    PASS  mutants  all 30 of 30; control 17 of 20 (survivors 96, 106, 108)
    PASS  coverage lines 100 %, 1158 of 1158; branches 99.571 %, 464 of 466
    PASS  routing  0 of 78056 signal nets open, 0 violations, 0 shorts
    N/A   record   21 figures were written to runs/signoff.csv, not compared

Equivalence with the resynthesized netlist, the comparison with the patched RTL, crossings
(the interrupt level listed as a synchroniser source), structure, the 12 runs of the patched
bench, gatesim, DRC and LVS passed too. The run was given ``--record``, so its ``record``
check wrote the change's figures rather than comparing them; the release rows of
``runs/signoff.csv`` are unchanged. A second whole run on the same database in the same clone,
at commit 4589742 and without ``--record``, compared them: ``SIGNOFF PASS
coastline_npu_irq_enable: 30 passed``, ``record 23 of 23 items passed``. Every own check
passed on the changed database: SLVT 9.23% of 71,842 cells, 99.56% of 12,437 flops gated,
utilization 54.34%, 8 chains of 1,554 to 1,555 shifting clean, reset checks, skew 43.5 ps,
insertion 321.6 ps, idle 1.70% and narrow 36.49% of 21.05 mW at full load, and the floorplan
rules on the changed DEF. ``make signoff-irq_enable`` took 61 minutes. ``make change-handoff``
wrote the GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners and SDC of both modes,
and its check passed (364 pins, 71,850 instances, which are release 1.0's 71,763 with 124
added and 37 removed).

The utilization check measures the netlist of a full synthesis of the patched RTL (54.34%);
the changed layout itself holds release 1.0's cells with 87 more.

.. image:: ../doc/layout_irq_enable.png
   :width: 300
   :alt: Release 1.1 layout with the routing hidden: the SRAM macros in blue, leaf clock gates
         in yellow and the 124 cells of the change in green, beside the register port on the
         west edge

The picture (``make change-image``) shows where the change's cells went: the copied cones
and the three flops lie 6 to 49 um from the west edge and 34 to 75 um up, beside the
register file. Two of the four scan buffers sit beside the added flops, and the other two
beside their far chain neighbours in the recurrent unit, 139 and 154 um from the west edge.

DRC windows
-----------

The sign-off command's DRC runs the kit's deck on 73 of the die's 361 windows of 10 um, drawn
from the seed and favouring windows with more wire. The windows below were read from the
window files that the check leaves in its DRC folder, as column and row counted from the die's
southwest corner (9.947 um each). Of the 124 added cells, 58 lie in window 2,5 and 21 each in
windows 3,6 and 3,7, beside the register port on the west edge.

- Release 1.0, seed 0 (this run)::

    0,4 1,2 1,6 1,12 1,18 2,0 2,4 2,5 3,5 3,6 3,8 3,12 4,0 4,1 4,7 4,8 4,9 4,16 5,4 6,0 7,6
    7,7 7,8 8,2 8,7 8,8 8,11 9,1 9,2 9,3 9,6 9,9 9,15 9,16 10,1 10,2 10,4 10,6 11,1 11,2
    11,3 11,10 11,13 12,1 12,2 12,4 12,5 12,10 12,12 12,13 12,14 13,3 13,4 13,8 13,10 13,16
    14,2 14,16 15,5 15,7 15,15 16,1 16,4 16,11 16,18 17,0 17,1 17,2 17,4 17,16 17,17 18,1
    18,15

- Release 1.1, seed 0 (this run): the same 73 windows as release 1.0. 81 of the 124 added
  cells have their origin in one of them, among them those of windows 2,5 and 3,6, but not
  the 21 of window 3,7.
- Release 1.1, seed 8 (``signoff run signoff/coastline_npu_irq_enable.toml --only drc
  --seed 8`` in the working build, on the same DEF): PASS, 0 violations beyond the stock
  markers (53,573 in 14 stock rules). 100 of the 124 added cells have their origin in its
  windows, which include 2,5, 3,6 and 3,7. Seeds 1 to 7 and 9 were drawn first (1 to 6 on an
  earlier layout of the change) and put 0 to 81 of them in their windows. Its windows::

    0,0 0,1 0,5 0,6 0,15 1,5 1,9 1,10 1,13 1,15 1,16 1,18 2,0 2,5 2,7 2,10 3,6 3,7 3,9 3,18
    4,2 4,3 4,4 4,5 4,7 5,4 6,1 6,6 6,7 7,1 7,5 7,6 7,8 8,1 8,2 8,7 8,8 9,1 9,3 9,5 9,6 9,9
    9,15 10,0 10,1 10,4 11,0 11,3 11,13 11,14 12,2 12,4 12,10 12,11 12,13 12,17 13,3 14,1
    14,2 14,5 14,14 14,18 15,4 15,11 15,18 16,1 17,0 17,1 17,2 17,16 17,18 18,15 18,18

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, hold at FF (sign-off)
     - +36.0 ps, +13.4 ps
     - +36.0 ps, +13.4 ps
   * - cells added, removed, moved; nets routed again
     -
     - 124, 37, 0; 338
   * - static drop, VDD and VSS
     - 1.13%, 0.51%
     - 1.13%, 0.51%
   * - standard cells at full load; idle and narrow ratios
     - 21.04 mW; 1.68%, 36.48%
     - 21.05 mW; 1.70%, 36.49%
   * - block power at TT with the macros (estimate)
     - 60.86 mW
     - 60.87 mW
   * - skew, insertion delay
     - 43.6 ps, 321.6 ps
     - 43.5 ps, 321.6 ps
   * - SLVT, gated flops
     - 9.23% of 71,755 cells, 99.57% of 12,434
     - 9.23% of 71,842, 99.56% of 12,437
   * - scan chains
     - 8 of 1,553 to 1,554
     - 8 of 1,554 to 1,555

Release 1.0's bench on release 1.1
----------------------------------

Release 1.0's own bench (its ``tb/`` and its 12 runs) was also run in two states on release
1.1's RTL, in the working build. Eleven runs pass. ``+test=errors`` fails on its probe of an
unmapped address at 0x006, which reads 0x3 after the probe's write of all ones, because 0x006
is now ``IRQ_ENABLE``. The release 1.1 bench moves that probe to 0x007.

Not checked
-----------

- The DRC deck ran on 73 of 361 windows in each sign-off run, and on 73 others with seed 8;
  the remaining windows of either release were not checked.
- The three surviving control mutants of each release (run 14 record).
- Release 1.0's bench on release 1.1 ran in the working build in two states only.
