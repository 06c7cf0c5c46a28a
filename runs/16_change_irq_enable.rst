Release 1.1 change: first sign-off of the changed layout
========================================================

Release 1.1 adds ``IRQ_ENABLE`` and the error interrupt, and keeps the register handshake's
acknowledge across a compute reset. It is made as a change of release 1.0's final database
(``make irq_enable``): ``eco/irq_enable.patch`` on a copy of the release source, synthesis of
the patched RTL with the release's settings, the fan-in cones of the seven registers in
``eco/irq_enable.registers`` copied into the routed database, the gates left without a load
removed, the added flops scanned and clocked, the new cells legalized around locked start
cells, only the touched nets routed again, and hold repaired only at the changed pins.

This run is the first whole sign-off of that layout, on the working build, with the scripts of
commit 63feec9 and the start database rebuilt from the release scripts. It failed on four
checks, each from one cause in the change's scripts, and all four were fixed before run 17.

Change
------

From the change stage's log::

    CHANGE 118 cells created, 3 of them added registers
    CHANGE 37 start cells removed as dead
    CHANGE 16 cone inputs moved to a nearer branch of their buffer tree
    CHANGE scan chain lengths at the start: 1554 1554 1554 1554 1554 1554 1553 1553
    CHANGE scan: u_register_file.irq_enable[0]$_SDFFE_PP1P_ joins chain 6 ..., 117.9 um away
    CHANGE scan: u_register_file.irq_enable[1]$_SDFFE_PP0P_ joins chain 7 ..., 130.9 um away
    CHANGE scan chain lengths after the change: 1554 1554 1554 1554 1554 1554 1555 1554
    CHANGE legalization moved the new cells by 1.7 um at most, 0.4 um on average

The 115 copied cone gates are mostly the read multiplexer of ``ack_rdata`` bits 0 and 1, which
gains address 0x006. The 37 removed cells are the old multiplexer's gates and the old
next-state gate of ``ack_level``. The balance rule sends two of the three added flops to the two
short chains, whose nearest members lie in the recurrent unit, 118 and 131 um away.

A first layout tapped those long chain hops straight off the neighbour's output, and its
setup slack at SS fell from +27.2 to +7.6 ps: ``u_recurrent_unit.state[5][71]`` drove 28 fF
with a 443 ps slew into a recurrent-unit path. The change now puts a buffer beside a far
neighbour and beside the added flop on each hop longer than 20 um (four scan buffers), and
setup stays at +27.2 ps.

Bench
-----

The patched bench's 12 runs pass in two and four states. Its new checks were run on copies of
the patched RTL with one fault each, outside the repository. ``IRQ_ENABLE`` resetting to 0
failed ``errors,irq``, ``stopped,waiting`` and ``reset_compute``; the level without
``table_error`` failed ``errors,irq``, ``reset_compute`` and ``reset_config``; the missing
read of ``IRQ_ENABLE`` failed five runs; and release 1.0's acknowledge (cleared in reset)
failed ``reset_compute`` with "2 cfg_ack seen, expected exactly one" and "cfg_ack without a
request". A copy of the sweep that writes ``FRAME_STEPS`` instead gave the same second
acknowledge on release 1.0's own RTL, which is finding D1 of the design review.

Sign-off
--------

::

    SIGNOFF FAIL coastline_npu_irq_enable (not signed off): 25 passed;
      failed: power, ir, parasitics, electrical, record
    FAIL  parasitics  SS: 9 of 77951 loaded nets have no or partial parasitics:
                      clknet_leaf_6__013199_, eco_irq_enable_0_qn, eco_irq_enable_1_qn, ...
    FAIL  electrical  slew/func/SS: worst u_register_file.irq_level$_SDFF_PP0_/SE 0.3295 ns (at most 0.32)
    ERROR power, ir   the parasitics do not fit the layout
                      (net u_register_file.irq_enable\[1\]$_SDFFE_PP0P_ not found)
    ERROR record      runs/signoff.csv has no row for coastline_npu_irq_enable
    PASS  frozen      pins, pin order, outline, placement, clock tree: 0 changes beyond the list
    PASS  goals       cells_added 124 (at most 130), cells_moved 0 (at most 0),
                      nets_rerouted 335 (at most 360)
    PASS  slack       setup/func/SS 0.036001 ns; hold/func/FF 0.013359 ns
    PASS  mutants     all 30 of 30; control 17 of 20 (survivors 96, 106, 108)
    PASS  coverage    lines 100 %, 1158 of 1158; branches 99.571 %, 464 of 466
    PASS  drc         0 violations beyond stock markers, on 73 of the die's 361 windows

Equivalence with the resynthesized netlist, the comparison with the patched RTL, crossings,
bench (the 12 runs of the patched bench), gatesim, LVS and routing passed.

Causes and fixes
----------------

- **parasitics**: the change stage wrote its database after extracting, and extraction drops
  the router's patches of the nets routed in that session. The nine nets are the nets that
  had patches. The stage now writes the database and DEF before it extracts, as the release's
  ECO stage does, and the last repairs became a stage of their own
  (``flow/eco_change_repair.tcl``) that reads the written database.
- **electrical**: ``irq_level`` took the scan enable net of its chain neighbour, a leaf of the
  scan enable tree 118 um away. An added flop now takes the leaf that serves its nearest start
  flop.
- **power, ir**: the added flops were created with plain brackets in their names, while the
  netlist reader had stored every start flop's name with escaped brackets. The extracted
  parasitics then named instances that the power analysis could not find. Added flops are now
  named the way the start flops are.
- **record**: a new configuration has no row in ``runs/signoff.csv``. Run 17 records it.

The three surviving control mutants are the release's three (a term that ``busy`` covers, the
lane's requantize-on-last and the hidden-copy timing), numbered 96, 106 and 108 here because
the patched RTL adds mutation points.

Before and after
----------------

Flow figures at the flow's own extraction; sign-off figures from this run and from run 15.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 15)
     - change, this run
   * - setup at SS, hold at FF (sign-off)
     - +36.0 ps, +13.4 ps
     - +36.0 ps, +13.4 ps
   * - setup at SS, hold at FF (flow)
     - +27.2 ps, +13.9 ps
     - +27.2 ps, +13.9 ps
   * - hold at the changed pins before the last repairs
     -
     - +6.4 ps (``irq_enable[0]`` scan input), +5.5 ps (done synchronizer), two delay buffers
   * - clock tree at SS (flow)
     - 12,367 sinks, 278.1 to 321.5 ps, skew 43.5 ps
     - 12,370 sinks, 278.1 to 321.5 ps, skew 43.4 ps
   * - scan chains
     - 6 x 1,554 and 2 x 1,553
     - 7 x 1,554 and 1 x 1,555

Not checked in this run: the project's own checks on the changed database, and the hand-off
views; both ran in run 17.
