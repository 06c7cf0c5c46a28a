# Coastline-NPU

Coastline-NPU is the sparse INT8 neural inference engine of a hearable audio SoC. It runs
dilated temporal convolutions and gated recurrent cells on INT8 activations with ternary
or INT4 weights, in eight lockstep lanes that each multiply up to four nonzero weights per
cycle. It is one flat ASAP7 block, `coastline_npu`, with about 59,000 standard cells and
eight SRAM macros, closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 100 MHz
register port on its own clock. Release 2.0 (commit a020f24) is its 1.2 GHz speed
grade, closed at 833 ps in the same slot of the SoC: release 1.3's pins, die, macros, grid,
register map and port behaviour, with synthesis mapped for the shorter period, the recurrent
combine's product alone in its stage, and the feature and result ports taking their late
input in the last gate. Release 1.3 (commit 63dbee0) stays the standard grade at 941 ps.
Release 3.0 is the compact derivative for a cost-reduced SoC: release 2.0's RTL, register
map, pins and pin order at 941 ps, laid out anew in a 165.24 um square die (23.6% less area)
at 70% starting utilization, with spare cells for metal-only changes. Release 3.1 is the
same outline laid out anew from the current RTL, which sizes a slot of 15 ring groups
correctly and keeps STATUS busy until done is set.

<img src="doc/layout_release_3_1.png" width="300" alt="Final layout of release 3.1 with the routing hidden: the eight SRAM macros in blue along the north edge (value pair west, ring banks in the middle, mask pair east) with their halos, die and core outlines in grey, leaf clock gates in yellow, and the 19 unit clock gates in orange in their rows beside the clock pin at the southwest corner"> <img src="doc/placement_units_release_3_1.png" width="300" alt="Placement of release 3.1 coloured by unit, registers and macros only: weight decoder in the value channel, lanes in the west and middle of the south band, ring controller and window buffer at the mouth of the ring channel, mask picker in the mask channel, recurrent unit in the east half of the south band, register port and file at the southwest corner, with arrows for weights, masks, values, features, window, results and the hidden state">

The first picture shows release 3.1's final layout (run 28) with the routing hidden: the
eight SRAM macros in blue, the 805 leaf clock gates in yellow, and the 19 unit clock gates in
orange in their rows beside the clock pin at the southwest corner. The second shows where
each unit's registers were placed and how the data flows between them (`make unit-image`).
Release 3.0's two pictures are `doc/layout_release_3_0.png` and
`doc/placement_units_release_3_0.png`, release 2.0's `doc/layout_release_2_0.png` and
`doc/placement_units_release_2_0.png`.

## Targets and results

Each release was built from synthesis to GDS in a clean checkout and measured with the
sign-off command and the project's own checks on the same database: release 1.0 by runs 15
and 17, release 1.1 (a change of release 1.0's layout) by run 17, release 1.2 by run 20,
release 1.3 by run 22 (layout built at commit 8b568b6, signed off at c4bf0aa), release
2.0 by run 25 (built and signed off at commit 5b5a0c3, against the 1.2 GHz grade's limits
and `signoff/coastline_npu_1200.toml`), release 3.0 by run 27 (built at commit e285960
and measured against the compact derivative's limits and
`signoff/coastline_npu_compact.toml`), and release 3.1 by run 28 (built at commit 8373bae,
against the same limits). Releases 3.0 and 3.1 are not signed off, because their
`narrow_power_ratio` of 41.58% and 41.34% is over the limit of 40%.
Power is taken at TT from the testbench's workload run on the final netlist with extracted
parasitics. Figures that include the SRAMs rest on the kit's typical-only SRAM model and are
estimates.

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 | release 2.0 (833 ps) | release 3.0 (compact) | release 3.1 (compact) | source |
|---|---|---|---|---|---|---|---|---|---|
| standard-cell power at full load, by sign-off | 18.70 mW from release 1.2, at 941 ps | 20.78 mW | 20.79 mW | 18.21 mW | 18.30 mW | 20.40 mW (the grade's goal is energy, below) | 15.02 mW | 14.91 mW | sign-off `goals` |
| full-load window | 8,696.6 ns from release 1.2, 7,710 ns for release 2.0 | 8,696.6 ns | 8,696.6 ns | 8,696.6 ns | 8,696.6 ns | 7,699.5 ns | 8,696.6 ns | 8,696.6 ns | sign-off `goals` |
| standard-cell energy in the full-load window | 174,000 pJ for release 2.0 | 180,715 pJ | 180,802 pJ | 158,365 pJ | 159,130 pJ | 157,097 pJ | 130,660 pJ (goal 160,000) | 129,640 pJ (goal 160,000) | sign-off `goals`; before 2.0 the power times the window |
| compute clock at SS, 0.63 V, 100 C | 941 ps (833 ps for release 2.0), setup uncertainty 30 ps | setup slack +36.0 ps | +36.0 ps | +37.9 ps | +32.0 ps | 833 ps: +10.8 ps (worst class of `clk` +33.4 ps) | +22.0 ps | +23.4 ps | sign-off `slack` |
| hold at FF and SS, both modes | uncertainty 8 ps | +13.4 ps at FF | +13.4 ps at FF | +13.7 ps at FF | +14.0 ps at FF | +8.5 ps at FF in shift | +13.3 ps at FF in shift | +14.25 ps at FF in both modes | sign-off `slack` |
| register-port clock | 10 ns, asynchronous | met; crossings bounded at 0.941 ns | met; the interrupt level crosses from its own flop | as release 1.1 | as release 1.1 | as release 1.1; crossings bounded at 0.833 ns | as release 1.1; crossings bounded at 0.941 ns | as release 1.1; crossings bounded at 0.941 ns | sign-off `slack`, `crossings` |
| port budgets (wt 470, feat 375, res 420 ps, cfg 4.5 ns) | from the mean clock arrival | met | met | met; port registers within 16.5 ps of the mean | met; within 23.6 ps of the mean | met; within 14.2 ps of the mean (limit 41.65 ps) | met; within 15.8 ps of the mean | met; within 13.1 ps of the mean | sign-off `sdc`, `clocks` |
| scan shift mode | 100 MHz, 8 balanced chains | 8 chains of 1,553 to 1,554 flops, all shift clean | 8 chains of 1,554 to 1,555, all shift clean | 8 chains of 1,578 to 1,579, all shift clean | 8 chains of 1,578 to 1,579, all shift clean | 8 chains of 1,578 to 1,579, all shift clean | 8 chains of 1,578 to 1,579, all shift clean | 8 chains of 1,578 to 1,579, all shift clean | `scan_chains`, sign-off `slack` |
| skew | 80 ps | 43.6 ps | 43.5 ps | 41.3 ps | 47.4 ps | 38.1 ps | 34.4 ps | 32.9 ps | `clock_skew` |
| insertion delay | 350 ps | 321.6 ps | 321.6 ps | 317.8 ps | 324.8 ps | 319.3 ps | 305.5 ps | 294.6 ps | `insertion_delay` |
| clock slew at register pins, TT | 60 ps | not on record | not on record | 27.4 ps | 23.8 ps | 24.4 ps | 24.0 ps | 24.4 ps | sign-off `clocks` |
| frozen outline | die 35,700 to 35,750 um2; 54% starting utilization | die 189.00 um square (35,721 um2); 54.25% | same die; 54.34% for the patched RTL's netlist | same die; 53.52% | same die; 53.36%, under the former floor of 53.5% (run 22) | same die; 53.57% | die 165.24 um square (27,304 um2; goal 26,700 to 27,700); 70.20% (limit 69.0% to 71.0%) | same die; 70.23% | sign-off `goals`, `utilization` |
| layout kept by the change | pins, pin order, outline, placement, clock tree | | 0 changes beyond the 37 removed gates and 3 new clock sinks; 124 cells added, 0 moved, 338 nets routed again | new layout | new layout | new layout | new layout | new layout | sign-off `frozen`, `goals` |
| pin edges, macro placement, layers | plan | all rules pass | all rules pass | all 35 items pass on run 20's database | all 35 items pass | all 35 items pass | all 54 items pass | all 54 items pass | `floorplan_rules` |
| signal and power layers | M1-M7, M8-M9 | signals on M2-M7, straps on M9 with stacks through M8 | same | same | same | same | same | same | sign-off `routing` |
| static IR drop per rail | 2% | 1.13% on VDD, 0.51% on VSS | 1.13%, 0.51% | 0.55%, 0.78% | 0.48%, 0.54% | 0.71%, 0.63% | 0.85%, 0.76% | 0.97%, 0.66% | sign-off `ir` |
| SLVT share | 28% of cells | 9.23% | 9.23% | 10.11% | 10.85% | 18.80% | 7.79% | 7.38% | `slvt_share` |
| flops behind clock gates | 90% | 99.57% | 99.56% | 99.56% | 99.56% | 99.56% | 99.56% | 99.56% | `clock_gated_flops` |
| standard-cell power at full load, power script | none | 21.04 mW | 21.05 mW | 18.45 mW | 18.52 mW | 20.64 mW | 15.15 mW | 15.03 mW | `power_ratios` |
| standard-cell power between frames | 15% of full load | 1.68% | 1.70% | 2.16% | 2.10% | 2.44% | 2.33% | 2.43% | `idle_power_ratio` |
| standard-cell power, two of eight lanes busy | 40% of full load | 36.48% | 36.49% | 37.68% | 37.20% | 37.90%; 39.56% with START after the last weight beat | 41.58%, over the limit; 43.18% with START after the last weight beat | 41.34%, over the limit; 43.04% with START after the last weight beat | `narrow_power_ratio` |
| block power with the macros | none | 60.86 mW (estimate) | 60.87 mW (estimate) | 58.28 mW (estimate) | 58.36 mW (estimate) | 63.47 mW (estimate) | 55.06 mW (estimate) | 54.94 mW (estimate) | sign-off `power` |
| throughput, held layer at 50% density | 3.8 weights per lane-cycle | 3.989 | 3.989 | 3.989 | 3.989 | 3.988 | 3.989 | 3.989 | sign-off `goals`, bench `+test=workload` |
| throughput, held layer at one value row per position | 3.8 weights per lane-cycle from release 1.3 | not measured | not measured | 2.657 on its RTL (run 22) | 3.938 | 3.936 | 3.938 | 3.938 | sign-off `goals`, bench `one_row` |
| size | about 50,000 cells | 59,930 cells at 8 lanes | 87 more in the layout | 58,955 cells | 58,141 cells | 58,876 cells | 58,298 cells | 58,333 cells | synthesis; see the specification, Number of lanes |
| spare cells for metal-only changes | 1% to 2% of the cell area, from release 3.0 | none | none | none | none | none | 73 groups, 1,241 cells, 1.45% | 73 groups, 1,241 cells, 1.45% | `floorplan_rules`, `utilization` |
| DRC | kit deck, no rule beyond a stock block's | 0 violations beyond stock markers, in the 73 of the die's 361 windows of 10 um that the check draws (listed in the run 17 record) | 0 in the same 73 windows, which hold 81 of the 124 added cells; 0 with seed 8, whose windows hold 100 | 0 in the 73 windows that the check draws | 0 in the 73 windows that the check draws | 0 in the 73 windows that the check draws | 0 in the 58 of the die's 289 windows that the check draws | 0 in the 58 of the die's 289 windows that the check draws | sign-off `drc` |
| LVS | connectivity (the kit has no LVS deck) | clean | clean | clean | clean | clean | clean | clean | sign-off `lvs` |
| routing | no marker | 0 router markers | 0 | 0 | 0 | 0 | 0 | 0 | sign-off `routing` |

Release 1.1's standard-cell figure by sign-off is the sum of the standard cells in run 17's
per-instance power table of its sign-off.

## Status

**Release 3.1** is the compact derivative at the current RTL, built at commit 8373bae. It
is not signed off. Run 28 built its layout from synthesis in a clean clone of 8373bae and ran
the whole sign-off there with `make signoff SIGNOFF_ARGS=--record`, which gave SIGNOFF PASS
from the sign-off command with one own check failing. The command passed 28 checks and every
goal at 941 ps (both throughput goals, the die of 27,304 um2, 129,640 pJ of standard-cell
energy against 160,000 and a full-load window of 8,696.6 ns against 8,700), with setup
+23.4 ps at SS, hold +14.25 ps at FF, mutants 29 of 30 and 18 of 20, lines 100% and
branches 99.58%. The floorplan rules passed (54 items), equivalence of the placed netlist
with the RTL passed, and the hand-off views were written by `make handoff` and checked (364
pins, 70,500 instances, the spare-cell list). `runs/signoff.csv` holds its figures under
`coastline_npu_compact`. The failing check is the narrow ratio: with two of eight lanes busy
the standard cells draw 41.34% of full load (43.04% with the narrow case started after its
weights), against 40%, and it stands in `signoff/pending`. Against release 3.0 it has:

- the slot width of an entry summed in 5 bits, so that an entry of 15 ring groups takes
  slots of 8 rows (in release 3.0 its slots all lay at the region's base, and its taps read
  wrong operands);
- the frame end's pulse counted in STATUS.busy, so that a read shows busy or done in every
  cycle (in release 3.0 one `clk` cycle read neither);
- bench runs for both: `+test=chain +case=ring_groups_15`, `+test=chain
  +case=ring_groups_15_pointwise` and the test `busy_done`, which fail on release 3.0's RTL;
- the same outline, pins, pin order, spare cells, constraints and limits, laid out anew.

Run 28 holds the record.

**Release 3.0** is the compact derivative, built at commit e285960. It is not signed off.
Run 27 built its layout from synthesis in a clean clone of e285960 and ran the whole
sign-off there with `make signoff SIGNOFF_ARGS=--record`, which gave SIGNOFF PASS from the
sign-off command with one own check failing. The command passed 28 checks and every goal at
941 ps (both throughput goals, the die of 27,304 um2, 130,660 pJ of standard-cell energy
against 160,000 and a full-load window of 8,696.6 ns against 8,700), with mutants 29 of 30
and 18 of 20, lines 100% and branches 99.58%. The floorplan rules passed (54 items), and the
hand-off views were written by `make handoff` and checked (364 pins, 71,213 instances, the
spare-cell list). A clean clone of ba8e03b built it again with the same final DEF, and its
whole sign-off gave the same figures, which run 27 records. The failing check is the narrow
ratio: with two of eight lanes busy the standard cells draw 41.58% of full load (43.18% with
the narrow case started after its weights), against 40%. Three attempts on the clock tree
did not bring it under the limit (run 27, section Narrow ratio). Against release 2.0 it has:

- clk at 941 ps again, with release 2.0's RTL and bench;
- the outline of `flow/outline_compact.tcl`: a 165.24 um die, the value pair, ring block and
  mask pair along the north edge, no unit regions but the control corner and the two stream
  ports, and partial blockages over the ring channel and the band under the ring block in
  global placement;
- release 2.0's pin order on each edge (`flow/pin_order_release_2_0.tcl`);
- 73 groups of spare cells (1,241 cells, 1.45% of the cell area), FIRM and tied, with the
  spare flops clocked by their nearest leaf gates;
- the project's checks reading the outline file and counting the spare cells by the rules of
  the specification's section "Compact outline".

The specification's section "Compact outline" holds the plan and the review table's section
of the same name its review (rows K1 to K8). Runs 26 (the placement trials) and 27 (the
release) hold the records.

**Release 2.0** is commit a020f24, the 1.2 GHz grade. Run 25 built its layout from
synthesis in a clean clone of commit 5b5a0c3 (the later commits change no stage's input) and
signed it off with `make signoff SIGNOFF_ARGS=--record` there and again at a020f24, with the
same figures: SIGNOFF PASS with 28 checks and every
goal at 833 ps (both throughput goals, the die, 157,097 pJ of standard-cell energy against
174,000 and a full-load window of 7,699.5 ns against 7,710), every own check and the floorplan
rules passing, mutants 29 of 30 and 18 of 20, lines 100% and branches 99.58%, and the hand-off
views written by `make handoff` and checked (364 pins, 73,164 instances). `runs/signoff.csv`
holds its figures under `coastline_npu_1200`. Against release 1.3 it has:

- the constraints at 833 ps in both modes, so that synthesis maps for the shorter period;
- the recurrent combine's -64 z term in the R7 difference, so that the R8 sum has the product
  as its only term in z;
- the feature and result ports' next ready, count and free slots formed for both values of
  their late input;
- repair buffers that stand in a placement region joined to it before each legalization.

The specification's section "1.2 GHz grade" holds the plan, with each path class's cause,
remedy, cost and latency, and the review table's section of the same name its review (rows J1
to J5). Runs 23 (the first build at 833 ps), 24 (the remedy trials) and 25 (the release) hold
the records. No change takes the spare edge of either fixed latency or adds a cycle.

**Release 1.3** is commit 63dbee0, the standard grade at 941 ps. Run 22 built its layout from synthesis in a clean clone of
commit 8b568b6 (the later commits change no stage's input) and signed it off with `make
signoff SIGNOFF_ARGS=--record` at commit c4bf0aa and again at 63dbee0, whose bench adds the
case `lone_lanes`: SIGNOFF PASS with 28 checks and every goal, the new one included, both
times with the same recorded figures, every own check and the floorplan rules passing,
mutants 29 of 30 and 18 of 20, lines 100% and branches 99.57%, and the hand-off views written
by `make handoff` and checked (364 pins, 72,231 instances). `runs/signoff.csv` holds release 1.3's
figures; release 1.2's are in run 20's record. The later commits change only documents and
run records. Against release 1.2 it has:

- the fix of finding G2: the words of the layer table may be written in any order;
- positions of one value row issued back to back (finding G6). The generator has five
  credits against the four slots of the position queue, M2 holds a position while the
  queue is full, a credit comes back in the cycle of the last issue, and window reads give
  way to a waiting feature beat once a step's positions are all started. The specification's
  Position queue section measures the loop and weighs the remedies; review rows H1 to H9
  hold the two rounds of review of the plans;
- bench tests for one, three and four value rows per position and a mix (`one_row`,
  `value_rows`), for a W1C right after a set (`irq_clear`), for `cfg_rst_n` asserted after
  `rst_n` at power-on (`reset_power_on`) and for reset edges within 1 ns of a `cfg_clk`
  edge (`reset_edges`), with the interface's rules for them.

The bench runs every test at 0.941 and 0.833 ns in two and four states, and CI runs both;
`design_1200.json` is design.json with clk at 0.833 ns, written by
`scripts/design_variant.py`.

**Release 1.2** is commit 596d684, built and measured by run 20: SIGNOFF PASS with 28 checks
and the release 1.2 goals, every own check passing, and the hand-off views written and
checked (364 pins, 73,133 instances). It cut full-load standard-cell power by 12.4% against
release 1.0 (run 19 keeps the trials, run 20 the release). **Release 1.1** is commit 29c0d43
and **release 1.0** is commit d320a53. Each rebuilds from a clean checkout of its commit:

| release | commit | commands | measured by |
|---|---|---|---|---|
| 1.0 | d320a53 | `make signoff`, then `make handoff` | runs 15 and 17 |
| 1.1 | 29c0d43 | `make signoff` (release 1.0, then the change by `make irq_enable`), then `make change-handoff` | run 17 |
| 1.2 | 596d684 | `make signoff SIGNOFF_ARGS=--record`, then `make handoff` | run 20 |
| 1.3 | 63dbee0 | `make signoff SIGNOFF_ARGS=--record`, then `make handoff` | run 22 |
| 2.0 | a020f24 | `make signoff SIGNOFF_ARGS=--record`, then `make handoff` | run 25 |
| 3.0 | e285960 | `make signoff SIGNOFF_ARGS=--record`, then `make handoff` | run 27 |
| 3.1 | 8373bae | `make signoff SIGNOFF_ARGS=--record`, then `make handoff` | run 28 |

At this commit `make signoff` builds release 3.1, the compact derivative, from synthesis to
GDS and runs its whole sign-off with `signoff/coastline_npu_compact.toml`. The numbers of the 189.00 um
outline of releases 1.0 to 2.0 stand in `flow/outline_standard.tcl` (`OUTLINE=standard`), and
the checks read either outline, but those releases are built from their own commits. The 1.2 GHz grade's configuration
`signoff/coastline_npu_1200.toml` keeps its design, bench and coverage checks in CI; its
layout is release 2.0's, built at a020f24. In run 27 a clean clone of a020f24 rebuilt release
2.0 with `make final` to the same final timing as run 25 (the comparison of the final DEF byte
for byte was made on the machine of run 25, whose database is gone). In run 25 a clean clone
of 63dbee0 gave LOCK PASS and `make final` rebuilt release 1.3's final DEF byte for byte and
its GDS with the same layout.

The sign-off lock now holds both grades' limits files with the goal
`bench_weights_per_lane_cycle_one_row`. At 596d684, 29c0d43 and d320a53 `signoff lock` fails
on both files (the first changed, the second missing), so the sign-off of an older release
ends with the lock check failing; their layouts do not depend on those files, and their
own limits do not hold the one-row goal, which their benches do not measure.

Still open:

- Release 3.1's standard cells draw 41.34% of full load with two of eight lanes busy (43.04%
  with the narrow case started after its weights), against 40% (run 28), so it is not signed
  off. The compact layout cut full-load power by 19% against release 1.3, mostly in the
  lanes' wires, while the narrow window is mostly the clock trees and registers of the units
  that run through the frame (sequencer, ring, window buffer, mask picker), which the layout
  changes little. On release 3.0's layout a relaxed skew target, larger sink clusters and
  double spacing on every clock net did not bring it under the limit (run 27).
- The route stage's global route of releases 3.0 and 3.1 left one edge one track over the
  reserved capacity, which detailed routing cleared (runs 27 and 28).
- Releases 1.0 to 3.0 carry the two faults that release 3.1 mends: an entry of 15 ring
  groups reads wrong operands, and STATUS can read neither busy nor done for one `clk` cycle
  at a frame end (integration notes, Release 3.1).
- Release 1.3's utilization of the frozen core is 53.36%, under the floor of 53.5% that held
  up to release 1.2. The ring controller's part of its change takes about 0.2 points off at
  every synthesis seed tried, the outline is frozen for integration, and nothing is added to
  reach a size, so the `utilization` check and the floorplan rule hold 53.0% to 54.5% (review
  row H2, run 22). Release 2.0 reads 53.57%.
- Mutant 25 (an odd lane's M1 and queue terms of the pair-clock request inverted) and control
  mutants 96 and 105 (run 21's 106) have no test over the ports; 105 fails the lane's RTL
  assertion. The case `lone_lanes` catches the same inversion on the even lanes (review
  table).
- A layer of one ring group at one value row per position loses about three issue cycles a
  step (3.791 weights per lane-cycle in `one_group`), and a pass of three or four issues can
  wait for the four-row result buffer (specification, Throughput).
- The locked bench's workload run raises the narrow case's START with 4 of its 19 weight
  beats taken (review row H9). The narrow ratio is judged on the locked bench, as the
  project's check measures it (37.90% in run 25). `make power-ratios-narrow-late` measures it
  again with a patched copy of the bench whose narrow case starts after its last weight beat
  (39.56% in run 25, against the same limit of 40%).
- Release 2.0's weight port keeps three hold buffers on `wt_tvalid` to `wt_tready` (about
  100 ps at SS), left to the stage repairs; its class has +39.8 ps. Its worst setup path at
  sign-off (+10.8 ps) and worst hold (+8.5 ps) are both on `scan_in[0]` into the first flop of
  chain 0, a `cfg_clk` flop, where the shift-mode hold repair put four buffers.
- At power-on `rst_n` must stay low until the port reset has taken effect, a rule for the
  chip's reset controller (interface, Resets). A W1C that meets a set in the same cycle loses
  to it, which no test over the ports can place.
- The 32-edge bound from a rejected packet to `stream_error` is not proven: `make
  formal-stream-error` proves the decoder's lemmas, the link to the STATUS bit and the
  two-edge bound of a header with `wt_tlast`, and its 32-edge task ends at its limit without a
  result, so the target fails (review row B2/C4).
- Every figure that includes the SRAM macros rests on the kit's typical-only SRAM model and
  is an estimate. The integration notes split the macro figure and give the one that the
  chip's budget should take.
- The DRC deck runs on a fifth of the die's windows in every run.
- The integration notes list what was not checked, such as dynamic drop and scan capture.
- Release 1.0 keeps the double acknowledge of finding D1, and release 1.2 the spare-row fault of
  G2 and the one-row rate of G6.

The cell count lies above the planned 50,000, for the reasons that the specification gives
under Number of lanes. Synthesis and layout run at eight threads whatever `THREADS` says,
and a rebuild repeats a run exactly.

## Using the repository

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on release
3.0's configuration, and the 1.2 GHz grade's design, bench and coverage checks (`make
signoff-function-1200`), beside the flow through placement of the compact outline, the equivalence check of the placed netlist against the RTL, the
sign-off command's early checks on the placed design, the floorplan rules script, the
four-state runs at both periods and the cover points (`make cover-points`), and ends with a
line `N passed, M failed`. `make sim` runs every test at both periods in two and four
states. `make signoff` builds the release from synthesis to
GDS and runs its whole sign-off, the project's own checks, the narrow ratio with the narrow
case started after its weights (`make power-ratios-narrow-late`) and the power split by class
and unit (`make power-breakdown`). `make handoff` writes the views for chip integration to
`build/handoff/`. `make layout-image` and `make unit-image` draw the two pictures above from
the final layout. `make path-classes` writes that report for the final layout, or for the DEF given as
`CLASS_LAYOUT`, to `build/checks/path_classes.txt`. Release 1.1's change of the released
layout (`flow/change.mk` and the scripts that it names) stays in the tree outside the build,
and runs at commit 29c0d43 (`make irq_enable`).
`make formal-stream-error` runs the SymbiYosys tasks of `formal/` on the weight decoder and
fails unless every task passes. Its lemmas, the link from the decoder's error to
`STATUS.stream_error` and the two-edge bound of a header with `wt_tlast` pass in about five
minutes, but the task of the 32-edge bound ends at its 20-minute limit without a result, so
the goal fails after about 20 minutes. It is not part of `make ci`.

The project needs the installed sign-off command `signoff` (configured in `signoff/`), the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and for
the formal tasks SymbiYosys with Yosys's `read_slang`, Yices and ABC. The block is signed
off only when the sign-off command gives SIGNOFF PASS and every own check passes.
`build/` may be a link to a larger disk; the flow writes every stage's database there.

| folder | contents |
|---|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of the macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the scan shift and power harnesses, cell models for gate-level runs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, GDS and hand-off stages, the two pictures, and release 1.1's change flow (outside the build) |
| `scripts/` | the project's own checks |
| `formal/` | SymbiYosys tasks for the bound from a rejected weight packet to `STATUS.stream_error`: stream monitor, lemmas on the decoder, models of the kit cells and weight macros |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools of the flow |
