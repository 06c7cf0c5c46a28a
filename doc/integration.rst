Coastline-NPU integration notes
===============================

``coastline_npu`` is one flat hard block on a square die of 189.00 um, with a
core of 184.68 um and a margin of 2.16 um on every side. Its signals stay on
M1 to M7, and its supply pins are straps on M9. The ports and the register map
are specified in the Coastline-NPU interface document.

These notes describe release 1.3, the standard grade at 941 ps, release 2.0,
the 1.2 GHz grade at 833 ps, which takes the same slot in the SoC, and
releases 3.0 and 3.1, the standard grade in a smaller slot. The three sections
below give what releases 2.0, 3.0 and 3.1 change. Every other section gives
release 1.3's figures, from run 22, the whole sign-off of release 1.3's
database, which ended in SIGNOFF PASS (run record "Release 1.3"). Each figure
stands in a table column headed with its run. Release 1.3 has the pins, die,
grid and constraints of releases 1.0 to 1.2.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 (run 25) runs ``clk`` at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C,
and was signed off there with SIGNOFF PASS. It drops into release 1.3's slot
with no change on the chip's side beyond the clock and the figures below.

These stay as in release 1.3:

- the pins, their order and edges, the die of 189.00 um and its core;
- the macro placement, the power grid, the supply pins on M9 and the signal
  layers M1 to M7;
- the register map and the behaviour at the ports, cycle for cycle in
  ``clk`` cycles;
- the port budgets in ps (weight stream 470 ps, features 375 ps, results
  420 ps, register port 4.5 ns), the uncertainties, the resets and their
  rules, and ``cfg_clk`` at 10 ns;
- the scan shift at 100 MHz on 8 chains of 1,578 or 1,579 flops;
- the throughput per ``clk`` cycle (3.988 weights per lane-cycle in the
  workload run, 3.936 at one value row per position).

These change:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Release 1.3, run 22
     - Release 2.0, run 25
   * - ``clk`` period at SS
     - 
     - 941 ps
     - 833 ps
   * - Bound of the resets and the register-port crossing inside the block
     - one ``clk`` period
     - 941 ps
     - 833 ps
   * - Setup slack at SS, hold slack at FF, by sign-off
     - 0 ps
     - +32.0 ps, +14.0 ps
     - +10.8 ps, +8.5 ps
   * - Insertion delay at SS, latest sink
     - 350 ps
     - 324.8 ps
     - 319.3 ps
   * - Skew at SS
     - 80 ps
     - 47.4 ps
     - 38.1 ps
   * - Port registers from the mean arrival, by sign-off
     - 5% of the period
     - 23.6 ps of 47.05
     - 14.2 ps of 41.65
   * - Standard-cell power at full load, by sign-off
     - 
     - 18.30 mW
     - 20.40 mW
   * - Full-load window of the workload run
     - 7,710 ns for 2.0
     - 8,696.6 ns
     - 7,699.5 ns
   * - Standard-cell energy in that window
     - 174,000 pJ for 2.0
     - 159,130 pJ
     - 157,100 pJ
   * - Leakage of the standard cells at TT
     - 
     - 0.13 mW
     - 0.20 mW
   * - Block power with the macros (estimate)
     - 
     - 58.36 mW
     - 63.47 mW
   * - SLVT share of cells
     - 28%
     - 10.85%
     - 18.80%
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.48%, 0.54%
     - 0.71%, 0.63%

The chip's tree balances the block with its measured insertion delay, so it
must take release 2.0's 319.3 ps in place of 324.8 ps. The budgets stay in
ps, so each interface leaves the block a shorter share of the cycle: 333 ps
behind the weight stream, 428 ps behind features and 383 ps behind results,
less the uncertainty of 30 ps. The power is at TT from the bench's workload,
as for release 1.3. The faster clock does the same switching in a shorter
window, so power rises by about the clock's ratio and the energy of a frame
stays, 1.3% lower. Release 2.0 draws these three standard-cell figures from
the workload's activity on its final netlist:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Release 1.3, run 22
     - Release 2.0, run 25
   * - Full load, power script
     - 
     - 18.52 mW
     - 20.64 mW
   * - Between frames
     - 15% of full load
     - 2.10% (0.39 mW)
     - 2.44% (0.50 mW)
   * - Two of eight lanes busy
     - 40% of full load
     - 37.20% (6.89 mW)
     - 37.90% (7.82 mW)

The bench's narrow case raises START before its last weight beat is taken, so
its window holds 90 ns of weight loading. Started after that beat, the same
window reads 8.17 mW, 39.56% of full load (run 25, ``make
power-ratios-narrow-late``), which is the figure to take for two lanes busy.

``make handoff`` wrote release 2.0's views at 833 ps from its final database,
and the check passed with 364 pins and 73,164 instances. The timing models'
sessions read +20.5 ps setup at SS and +14.6 ps hold at FF. The hand-off
constraints carry ``clk`` at 833 ps.

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 (run 27) is the standard grade at 941 ps in a square outline at
70% starting utilization, for a cost-reduced SoC. It is not signed off. Its
whole sign-off run gave SIGNOFF PASS from the sign-off command with one of the
project's own checks failing: with two of eight lanes busy the standard cells
draw 41.58% of full load, against 40%. It is a new layout of the same
netlist's function, with spare cells for metal-only changes.

These stay as in release 1.3:

- the register map and the behaviour at the ports, cycle for cycle in
  ``clk`` cycles, and the throughput (3.989 weights per lane-cycle in the
  workload run, 3.938 at one value row per position);
- the pins, their names, their order along each edge and their edges
  (weight stream and register port on the west, feature and result streams
  on the south, ``clk`` at the southwest corner), on the same layers (M4 on
  the west edge, M5 on the south edge);
- ``clk`` at 941 ps and ``cfg_clk`` at 10 ns, asynchronous, the port budgets
  in ps, the uncertainties, the resets and their rules;
- the supply pins on M9 straps of the same width, pitch and order, and the
  signal layers M1 to M7;
- the scan shift at 100 MHz on 8 chains of 1,578 or 1,579 flops.

The outline is 165.24 um square (27,304 um2, 23.6% less than 189.00 um), with
a core of 160.92 um and the same margin of 2.16 um on every side. The
``clk`` and ``rst_n`` pins and the scan pins keep their spans. The other pins
move along their edges with the shorter edges:

.. list-table::
   :header-rows: 1
   :widths: 40 12 8 20 20

   * - Pins
     - Edge
     - Layer
     - Release 3.0 (um)
     - Release 1.3 (um)
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2.16 to 4.16
     - 2.16 to 4.16
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - 5.16 to 14.16
     - 5.16 to 14.16
   * - ``feat_data``, ``feat_valid``, ``feat_ready``
     - south
     - M5
     - 30.0 to 56.0
     - 16.16 to 93.5
   * - ``res_data``, ``res_valid``, ``res_ready``
     - south
     - M5
     - 86.0 to 118.0
     - 95.5 to 175.0
   * - ``cfg_*``, with ``cfg_clk`` and ``cfg_rst_n``
     - west
     - M4
     - 6.0 to 40.0
     - 4.0 to 92.5
   * - ``wt_tdata``, ``wt_tvalid``, ``wt_tlast``, ``wt_tready``
     - west
     - M4
     - 44.0 to 77.0
     - 96.5 to 185.0

The M9 straps start where release 1.3's do, the first VSS strap centred
3.51 um and the first VDD strap 6.21 um from the die's west edge, and there
are 30 straps of each net. The block's LEF gives the exact shapes.

These figures change:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Release 1.3, run 22
     - Release 3.0, run 27
   * - Setup slack at SS, hold slack at FF, by sign-off
     - 0 ps
     - +32.0 ps, +14.0 ps
     - +22.0 ps, +13.3 ps
   * - Insertion delay at SS, latest sink
     - 350 ps
     - 324.8 ps
     - 305.5 ps
   * - Skew at SS
     - 80 ps
     - 47.4 ps
     - 34.4 ps
   * - Port registers from the mean arrival, by sign-off
     - 5% of the period
     - 23.6 ps of 47.05
     - 15.8 ps of 47.05
   * - Clock slew at register pins, TT
     - 60 ps
     - 23.8 ps
     - 24.0 ps
   * - Standard-cell power at full load, by sign-off
     - 
     - 18.30 mW
     - 15.02 mW
   * - Standard-cell energy in the full-load window of 8,696.6 ns
     - 160,000 pJ for 3.0
     - 159,130 pJ
     - 130,660 pJ
   * - Leakage of the standard cells at TT
     - 
     - 0.13 mW
     - 0.11 mW
   * - Block power with the macros (estimate)
     - 
     - 58.36 mW
     - 55.06 mW
   * - SLVT share of cells
     - 28%
     - 10.85%
     - 7.79%
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.48%, 0.54%
     - 0.85%, 0.76%

The chip's tree balances the block with its measured insertion delay, so it
must take release 3.0's 305.5 ps in place of 324.8 ps. The static drop rises
with the current density of the smaller core, and stays the block's own share
as before. The standard-cell power falls by 18%, mostly in the wires: the
routed wire is 429 mm against 833 mm in release 1.3. Release 3.0 has no unit
regions, which in the trials of run 26 cut the wire on the global routes from
981 to 556 mm. Release 3.0 draws these
three standard-cell figures from the workload's activity on its final
netlist:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Release 1.3, run 22
     - Release 3.0, run 27
   * - Full load, power script
     - 
     - 18.52 mW
     - 15.15 mW
   * - Between frames
     - 15% of full load
     - 2.10% (0.39 mW)
     - 2.33% (0.35 mW)
   * - Two of eight lanes busy
     - 40% of full load
     - 37.20% (6.89 mW)
     - 41.58% (6.30 mW), over the limit

With the narrow case's START after its last weight beat (``make
power-ratios-narrow-late``), two lanes busy read 43.18% (6.54 mW), also over the limit.
The ratio misses because full load fell by 3.4 mW with the shorter wires of the lanes, while
the narrow window fell by only 0.59 mW, to 6.30 mW against release 1.3's 6.89 mW (both
measured the first way). The chip's budget for narrow layers should take 6.54 mW of standard
cells, the larger of the two figures.

Release 3.0 holds 73 groups of spare cells, 1,241 cells in all (specification,
Spare cells): in each group two ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` and
``AO22x1``, two ``DFFHQNx1``, a ``TIELOx1`` and a ``TIEHIx1``, on a 15 um
grid over the open rows. Their inputs are tied low through the group's
``TIELOx1`` and their outputs are open. Each spare flop is clocked by its
nearest leaf clock gate, with D tied low. ``make handoff`` writes their names,
masters, places and orientations to ``coastline_npu_spare_cells.txt`` beside
the other views. A metal-only change can use them without touching the base
layers. The spare cells are in the layout, the netlist and every power figure
above.

``make handoff`` wrote release 3.0's views at 941 ps from its final database,
and the check passed with 364 pins and 71,213 instances, the 1,241 spare cells among them, each listed where the layout has it. The timing models' sessions read +14.2 ps setup at SS and +8.9 ps hold at FF. The hand-off constraints carry ``clk`` at 941 ps.

Release 3.1
-----------

Release 3.1 (run 28) is release 3.0's outline laid out anew from the current
RTL. It is not signed off. Its whole sign-off run gave SIGNOFF PASS from the
sign-off command with one of the project's own checks failing: with two of
eight lanes busy the standard cells draw 41.34% of full load, against 40%.
The pins, their order and layers, the outline, the supply straps, the spare
cell groups, the constraints and the register map are those of release 3.0.

Host firmware sees two differences, both mends of faults that releases 1.0
to 3.0 carry:

- An entry of 15 ring groups (240 input channels) takes slots of 8 rows. In
  the earlier releases its slots all lie at the region's base and its taps
  read wrong operands, so firmware for those releases keeps every entry at
  14 ring groups or fewer.
- STATUS shows ``busy`` until ``done`` is set. In the earlier releases a read
  at a frame end can show neither for one ``clk`` cycle, so firmware for
  those releases that polls until ``busy`` falls reads STATUS again before
  it tests ``done``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Release 3.0, run 27
     - Release 3.1, run 28
   * - Setup slack at SS, hold slack at FF, by sign-off
     - 0 ps
     - +22.0 ps, +13.3 ps
     - +23.4 ps, +14.25 ps
   * - Insertion delay at SS, latest sink
     - 350 ps
     - 305.5 ps
     - 294.6 ps
   * - Skew at SS
     - 80 ps
     - 34.4 ps
     - 32.9 ps
   * - Port registers from the mean arrival, by sign-off
     - 5% of the period
     - 15.8 ps of 47.05
     - 13.1 ps of 47.05
   * - Standard-cell energy in the full-load window of 8,696.6 ns
     - 160,000 pJ
     - 130,660 pJ
     - 129,640 pJ
   * - Block power with the macros (estimate)
     - 
     - 55.06 mW
     - 54.94 mW
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.85%, 0.76%
     - 0.97%, 0.66%
   * - Standard cells, two of eight lanes busy (START after the weights)
     - 40% of full load
     - 41.58% (43.18%)
     - 41.34% (43.04%)

The chip's tree takes release 3.1's insertion delay of 294.6 ps, and the
chip's budget for narrow layers 6.47 mW of standard cells. ``make handoff``
wrote release 3.1's views at 941 ps from its final database, and the check
passed with 364 pins and 70,500 instances, the 1,241 spare cells among them.
The timing models' sessions read +15.5 ps setup at SS and +13.9 ps hold at
FF.

Changes since release 1.2
-------------------------

Release 1.3 keeps the pins, die, grid, constraints and register map of release
1.2. Host firmware sees these differences.

- The words of the layer table may be written in any order. In release 1.2 a
  write of ``ENTRY_CFG`` 0 after ``ENTRY_RING`` 0, or a change of entry 0's ring
  groups between frames, left the next step's features in the row of the old
  slot width (review finding G2). Firmware for release 1.2 that writes
  ``ENTRY_RING`` 0 after ``ENTRY_CFG`` 0 runs unchanged.
- A held layer with exactly four nonzeros in every group, one value row per
  position, now issues back to back. Such a layer of 64 inputs measured 3.938
  weights per lane-cycle in the bench of run 22, against 2.657 on release
  1.2's RTL, so its frames are about a third shorter (4,681 against 6,936
  ``clk`` cycles for 48 steps). Layers of two or more value rows per position
  run as before. A layer of one ring group loses about three issue cycles per
  step (finding G6 and the specification's Throughput section).
- Once a step's last position has been started, a waiting feature beat goes
  ahead of the window reads, so ``feat_ready`` can rise a few cycles earlier
  than in release 1.2. The interface states the rule.
- The interface now states when a W1C takes effect against a hardware set,
  that the port's outputs are undefined until the port reset has first taken
  effect at power-on, and how a reset edge near a ``cfg_clk`` edge counts. The
  hardware behind these is that of release 1.2.

Pins
----

The floorplan script places the pins along two edges, on M5 on the south edge
and on M4 on the west edge. The spans below are measured along the edge from
the die's southwest corner. The north and east edges have no pins, and the
block's LEF gives the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 45 15 10 30

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2.16 to 4.16
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - 5.16 to 14.16
   * - ``feat_data``, ``feat_valid``, ``feat_ready``
     - south
     - M5
     - 16.16 to 93.5
   * - ``res_data``, ``res_valid``, ``res_ready``
     - south
     - M5
     - 95.5 to 175.0
   * - ``cfg_*``, with ``cfg_clk`` and ``cfg_rst_n``
     - west
     - M4
     - 4.0 to 92.5
   * - ``wt_tdata``, ``wt_tvalid``, ``wt_tlast``, ``wt_tready``
     - west
     - M4
     - 96.5 to 185.0

Power grid
----------

The block's supply pins are its M9 straps. They run north to south over the
full height of the core, 1.6 um wide, with VSS and VDD in turn every 2.7 um,
so each net has a strap every 5.4 um. The first VSS strap is centred 3.51 um
from the die's west edge and the first VDD strap 6.21 um from it, and there
are 34 straps of each net.

- The chip grid must land on the straps from above, through V9 from straps on
  the Pad layer. The straps end at the core's edge, and the abstract
  obstructs every layer that the block uses, M1 to M9, over the whole
  outline, so no chip wiring or supply can reach them on M9 or cross the
  block below Pad.
- Inside the block, every crossing of an M9 strap with an M2 rail of its own
  net carries a via stack through M3 to M8. The macros' M4 supply stripes
  reach the M9 straps through stacks as well. There are no straps on M3 to M8.

The specification's limit on static drop is 2% per rail, which is 12.6 mV at
0.63 V. This is the block's own share. Sign-off measures it with an ideal
supply on every M9 strap, so the drop in the chip grid up to the straps adds
to it and needs a budget of its own at chip level. The cell currents come
from the sign-off power of the full-load window (see Power below). The
sign-off configuration gives each macro a fixed power in this analysis, and
the chip analysis should use the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Power (mW)
     - Current at 0.63 V (mA)
   * - ``fakeram_256x64`` (ring bank)
     - 4
     - 1.5
     - 2.4
   * - ``fakeram_256x128`` (weight buffer)
     - 4
     - 2.5
     - 4.0
   * - All macros
     - 8
     - 16.0
     - 25.4

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Static drop
     - Limit
     - Run 22
   * - VSS
     - 2% (12.6 mV)
     - 0.54% (3.78 mV), at a clock buffer at (48.9, 139.9) um
   * - VDD
     - 2% (12.6 mV)
     - 0.48% (3.35 mV), at a root clock buffer beside the clock pin

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - Pin at the southwest corner, beside the audio PLL. Gated inside the
       block between frames.
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - Always on and asynchronous to ``clk``. Pin on the west edge with the
       register port.

The specification caps the insertion delay at SS at 350 ps from the ``clk``
pin to every register and macro clock pin, so that the block matches the
audio DSP, and the skew at 80 ps. The chip tree balances the block against the
DSP with the block's measured delay and adds the difference ahead of the
``clk`` pin. We measure on the final layout with extracted parasitics, the
constraints' 5% late derate and the ``clk`` pin driven as by
``BUFx4_ASAP7_75t_R``. The 19 unit clock gates stand in two rows beside the
``clk`` pin, so every gated trunk stops with its unit. The port registers of
each interface share one balanced branch, and sign-off holds them within
5% of the period (47 ps) of the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure at SS
     - Limit
     - Run 22
   * - Insertion delay, latest sink
     - 350 ps
     - 324.8 ps
   * - Skew, latest less earliest sink
     - 80 ps
     - 47.4 ps
   * - Skew of the port registers, by sign-off
     - 47 ps from the mean
     - 23.6 ps

Sign-off also holds the clock slew at every register clock pin to 60 ps at
TT. Run 22 reads 23.8 ps at worst.

Port budgets
------------

A budget is the share of the cycle that the chip takes outside the block. It
counts from the mean clock arrival over the block's registers of that clock,
with macros and clock gates left out, so the chip sees the block's clock at
its registers and not at its pin. The hand-off constraints write this point
as the clock pin of the register whose arrival lies nearest the mean
(``-reference_pin``). Each stream's budget holds in both directions, so a
ready signal gets the same budget as its data. Minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Ports
     - Mode
     - Budget each way
   * - Weight stream (driven from across the die)
     - ``wt_*``
     - ``func``
     - 470 ps
   * - Features
     - ``feat_*``
     - ``func``
     - 375 ps
   * - Results
     - ``res_*``
     - ``func``
     - 420 ps
   * - Register port, against ``cfg_clk``
     - ``cfg_*``
     - ``func``
     - 4.5 ns
   * - Scan ports, against ``clk``
     - ``scan_in``, ``scan_out``
     - ``func``
     - 375 ps in, 420 ps out
   * - Every data port, against the tester clock
     - all but the resets
     - ``shift``
     - 2.0 ns

Every port is registered at the boundary, as the interface document states.
Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded by
4 fF, so a weaker driver or a larger load at chip level must be buffered
outside the block. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the block their paths to
the reset synchronizers are bounded to 941 ps, and they have no hold
requirement. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.

Resets
------

Both resets are active low and can be asserted at any time, with or without
clocks. Each is released synchronously inside the block, so its domain's clock
must run for the reset to take effect and to end. Each domain can be reset
alone, and the two can be released in either order. At power-on, however,
``rst_n`` must stay low until the third ``cfg_clk`` edge after ``cfg_rst_n``
falls, so ``cfg_clk`` must run before the compute reset ends. The port's
request flop has no asynchronous reset, and the compute domain would otherwise
take its power-up state as a register access. The chip's reset controller
should therefore release ``rst_n`` last, or assert it again once the port reset
has taken effect. ``clk`` must also run three edges with ``rst_n`` low before
the first register request, because until then the compute domain holds its
power-up state and can perform a waiting request, which the reset then undoes
after its ``cfg_ack``. The full outcome is specified in the Coastline-NPU
interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Compute reset (``rst_n``)
     - Register-port reset (``cfg_rst_n``)
   * - Takes effect
     - At the third ``clk`` edge after ``rst_n`` falls. A transfer at either
       of the two edges before it is taken and then lost in the reset.
     - At the third ``cfg_clk`` edge after ``cfg_rst_n`` falls.
   * - During the reset
     - ``wt_tready``, ``feat_ready`` and ``res_valid`` are low and no stream
       transfer is accepted. A register request waits. ``cfg_irq`` falls,
       because the status bits are cleared and ``IRQ_ENABLE`` returns to
       0x1.
     - ``cfg_ack``, ``cfg_rdata`` and ``cfg_irq`` are low and ``cfg_req`` is
       ignored. The compute domain carries on.
   * - Ends
     - About seven ``clk`` edges after ``rst_n`` rises, four in the
       synchronizers and three of stretch.
     - About four ``cfg_clk`` edges after ``cfg_rst_n`` rises.
   * - After the reset
     - ``wt_tready`` can rise at once. The ring is cleared for 256 cycles
       with ``feat_ready`` low and ``STATUS.clearing`` high. A waiting
       register request completes, and an access in the first cycle is
       served.
     - ``cfg_irq`` follows the interrupt level again, and a request in the
       first cycle completes.

The reset synchronizers assert asynchronously, so a pulse needs no minimum
length beyond the reset pulse width of their flops.

Power
-----

The power figures come from the testbench's workload run on the final
netlist with extracted parasitics, at TT (0.70 V, 25 C), in three windows
that the run marks with FIGURE lines. Standard-cell power is the total less
the macros' power, and the two ratios are taken against the full-load
figure. The window times below were printed by the workload run in the
sign-off of run 22. The power script takes its own from its own run of the
same workload on the netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - Figure
     - Window (run 22, ns)
     - Limit
     - Run 22
   * - Standard-cell power at full load, by sign-off
     - From the START request of a frame of a held layer (INT4 weights at
       50% density) to its last result, 1,283.22 to 9,979.78
     - 18.70 mW
     - 18.30 mW
   * - Standard-cell power at full load, power script
     - The same
     -
     - 18.52 mW
   * - Standard-cell power between frames
     - 2,000 ``clk`` cycles with the engine stopped, 10,657.3 to 12,539.3
     - 15% of full load
     - 2.10% (0.39 mW)
   * - Standard-cell power with two of eight lanes busy
     - From the START request of a frame of narrow layers to its last
       result, 13,203.2 to 14,415.6
     - 40% of full load
     - 37.20% (6.89 mW)
   * - Block power with the macros (estimate)
     - Full-load window, by sign-off
     -
     - 58.36 mW

Sign-off reads 18.30 mW for the standard cells (8.79 mW internal, 9.37 mW
switching and 0.13 mW leakage, from its table of instances) and 40.06 mW for
the macros. These notes gave 1.16 mW of leakage for release 1.2, which run
20's table of instances does not hold (0.13 mW). The power script reads about 0.25 mW
more for the standard cells than sign-off, from its own simulation of the
window. No power figure at SS or FF is on record.

Macro power
~~~~~~~~~~~

Sign-off's 40.06 mW for the macros has two parts.

- 24.07 mW from the kit's SRAM Liberty views. They charge 1.345 pJ on every
  rising and every falling clock edge, whether the macro is selected or not,
  and 0.129 mW of leakage. The macros' clocks run in every cycle of the
  full-load window, so each draws 2.86 mW of clock power, 22.87 mW for the
  eight, and 1.03 mW of leakage. Their other pins and outputs add 0.17 mW.
- 16.0 mW that the sign-off configuration adds on top, 1.5 mW for each ring
  bank and 2.5 mW for each weight buffer. This is the specification's power
  for each macro, the same figure that the drop analysis above takes.

The block figure of 58.36 mW therefore counts the macros twice. For the
chip's power budget we recommend the standard cells by sign-off plus the
specification's 16.0 mW for the macros, 34.3 mW at full load, because the
kit's SRAM views are placeholders whose power follows the clock and not the
accesses. The 16.0 mW is an allowance, not a measurement. The Liberty figure
of 24.07 mW is the model's, and only applies to a macro that draws its
energy on every edge.

For a real SRAM's energy per access, the full-load window has these rates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Clocked
     - Selected
     - Written
   * - Ring banks, each
     - every cycle
     - 25.9% of cycles
     - 4.1%
   * - Weight buffer in use, mask
     - every cycle
     - 49.9%
     - 0
   * - Weight buffer in use, values
     - every cycle
     - 99.7%
     - 0
   * - Weight buffer of the other half, mask and values
     - every cycle
     - 0
     - 0

A gate on each macro's own select would stop its clock in the cycles in which
it is neither read nor written. By the rates above that would take about
15.6 mW off the model's figure (8.5 mW in the ring banks, 5.7 mW in the
idle half of the weight buffers, 1.4 mW in the mask buffer in use), and
nothing off the standard cells. This estimate is the model's, since the
kit's views charge every edge alike. Release 1.3 does not have these gates.

The power script read 3.26 mW for the macros at placement in run 9. On a
placed netlist, without a clock tree, the script reads less for the macros
than on the final netlist (5.52 mW in run 18's placement), although the
simulation toggles their clock pins in every cycle in both. We did not find
the cause, so only the final netlist's figure is taken here.

Scan
----

- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, of equal length
  within one flop. In the final netlist of run 22 they hold 1,578 or 1,579
  flops each, and every bit shifts through in a gate-level simulation.
- ``scan_en`` high selects shift. Every clock gate takes ``scan_en`` on its
  test input, so all gated clocks run while it is high.
- Each flop's inverted output drives the next flop's scan input, and the last
  one's drives ``scan_out``, so a bit is inverted at every flop it passes.
- Chain 0 begins with the ``cfg_clk`` flops beside the register port. A
  lockup latch, open while ``cfg_clk`` is low, follows them, so the last
  ``cfg_clk`` bit waits half a cycle for the first ``clk`` flop whatever the
  skew between the two trees.
- The four reset-synchronizer flops have asynchronous resets and are not in
  the chains. No chain ends on the first stage of a synchronizer.
- The chains are stitched by location after the first global placement. The
  ``clk`` flops are dealt out from west to east, and each chain runs up its
  west half and down its east half, so it starts and ends near the south edge.
- In ``shift`` one 10 ns tester clock drives ``clk`` and ``cfg_clk`` at the
  same instant, and every data port has 2.0 ns each way. Neither mode times a
  change of ``scan_en``, which each holds constant, so the tester should
  switch it only while the clocks are stopped.

Hand-off views
--------------

``make handoff`` writes the views from the final database to
``build/handoff/``, building the layout first if it is missing, and then runs
a check of the views. Each session's log is kept in ``build/handoff/work/``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File
     - Contents
   * - GDS
     - ``coastline_npu.gds``
     - Layout of the final DEF with the kit's cell layouts and the port
       labels on drawn metal. The kit has no layout of the SRAM macros, so
       they stay black boxes with the pins of their LEF view.
   * - LEF
     - ``coastline_npu.lef``
     - Abstract with the outline, the signal pins, the M9 supply pins and
       every layer that the block uses blocked over the whole outline.
   * - Liberty
     - ``coastline_npu_ss.lib``, ``coastline_npu_ff.lib``
     - Timing models of the ``func`` mode, with ``scan_en`` at 0, at SS
       (0.63 V, 100 C) and FF (0.77 V, 0 C). Each is written in a session with only its own
       corner's libraries loaded, because with both loaded the FF model gets
       the SS clock-to-output delays. The constraints are the functional ones
       without the input driving cell, whose delay would otherwise be counted
       into every arc from an input.
   * - Netlist
     - ``coastline_npu.v``
     - Routed gate-level Verilog without supply pins, tap cells and filler
       cells.
   * - SPEF
     - ``coastline_npu_ss.spef``, ``coastline_npu_ff.spef``
     - Parasitics of the final layout. The SS file is the final stage's
       extraction. The FF file is the final stage's own FF extraction where
       it writes one, and is otherwise extracted again in the FF model's
       session. The kit has one set of extraction rules, so both use the
       same rules.
   * - SDC
     - ``coastline_npu_func.sdc``, ``coastline_npu_shift.sdc``
     - One file per mode, written from the final database at SS once the
       port budgets are set against the block's tree, so neither reads
       another file.

The SRAM Liberty of the kit is typical-only, and both timing models take the
macros from it, so every timing figure that includes the macros is an
estimate.

The check passes only when:

- every view is present and not empty,
- neither constraint file sources another file,
- the LEF, the netlist and both timing models have the same pins with the
  same directions,
- both supply pins are on M9,
- the netlist holds every cell of the layout except taps and fillers,
- the LEF outline equals the die,
- the FF model is faster than the SS model.

In run 22, the release run of release 1.3, ``make handoff`` wrote every view
from the final database, and the check passed with a LEF of 189.0 um square,
364 pins and 72,231 instances. The timing models' sessions read +28.3 ps
setup at SS and +11.5 ps hold at FF. In run 15 a copy of the views
with one pin taken out of the LEF failed the check.

Not checked
-----------

- The timing models were checked for their pins and for the FF model being
  faster than the SS one. No comparison of their arcs with the block's own
  timing is on record, and there is no model of the ``shift`` mode.
- The SRAM macros have typical-only timing and power, and no layout, so the
  GDS lacks their contents.
- The kit has no LVS deck, so sign-off checked the layout's connectivity only.
- Insertion delay and skew are on record at SS only.
- The static drop was analysed with ideal supplies at the straps. Current
  density and dynamic drop were not analysed.
- Power is on record at TT only.
- Only the scan shift was simulated. Capture and fault coverage were not
  measured, and the skew between the ``clk`` and ``cfg_clk`` pins that the
  ``shift`` mode tolerates is not on record.
- The design's own assertions are off in the testbench for the first two
  ``clk`` edges after the power-on reset, so nothing checks them there.
- No metal-only change has been made with release 3.0's spare cells, so
  their reach (a group within about 15 um of any point of the open rows) is
  the plan's figure, not a measured one.
- Release 3.0's narrow figure is over the specification's limit of 40% (see
  Release 3.0 above).
