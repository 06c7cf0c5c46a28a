# Coastline-NPU

Coastline-NPU is the sparse INT8 neural inference engine of a hearable audio SoC. It runs
dilated temporal convolutions and gated recurrent cells on INT8 activations with ternary
or INT4 weights, in eight lockstep lanes that each multiply up to four nonzero weights per
cycle. It is one flat ASAP7 block, `coastline_npu`, with about 59,000 standard cells and
eight SRAM macros, closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 100 MHz
register port on its own clock. Release 1.2 (commit 596d684) carries release 1.1's
interrupt enable register and draws 12.4% less standard-cell power at full load than release
1.0. The head is ahead of release 1.2 by one RTL fix, and its testbench passes at 941 ps and at
the 833 ps of the planned 1.2 GHz grade.

<img src="doc/layout.png" width="300" alt="Final layout of release 1.2 with the routing hidden: the eight SRAM macros in blue (weight buffers on the north edge, ring banks on the east edge) with their halos, die and core outlines in grey, leaf clock gates in yellow, and the 19 unit clock gates in orange in their rows beside the clock pin at the southwest corner">

The picture shows release 1.2's final layout (run 20) with the routing hidden: the eight SRAM
macros in blue, the 805 leaf clock gates in yellow, and the 19 unit clock gates in orange in
their rows beside the clock pin at the southwest corner.

## Targets and results

Each release was built from synthesis to GDS in a clean checkout and measured with the
sign-off command and the project's own checks on the same database: release 1.0 by runs 15
and 17, release 1.1 (a change of release 1.0's layout) by run 17, release 1.2 by run 20, and
the head (commit f89d846, with the fix of finding G2) by run 21.
Power is taken at TT from the testbench's workload run on the final netlist with extracted
parasitics. Figures that include the SRAMs rest on the kit's typical-only SRAM model and are
estimates.

| target | limit | release 1.0 | release 1.1 | release 1.2 | head | source |
|---|---|---|---|---|---|---|
| standard-cell power at full load, by sign-off | 18.70 mW in release 1.2 | 20.78 mW | 20.79 mW | 18.21 mW | 17.84 mW | sign-off `goals` |
| full-load window | 8,696.6 ns in release 1.2 | 8,696.6 ns | 8,696.6 ns | 8,696.6 ns | 8,696.6 ns | sign-off `goals` |
| compute clock at SS, 0.63 V, 100 C | 941 ps, setup uncertainty 30 ps | setup slack +36.0 ps | +36.0 ps | +37.9 ps | +26.2 ps | sign-off `slack` |
| hold at FF and SS, both modes | uncertainty 8 ps | +13.4 ps at FF | +13.4 ps at FF | +13.7 ps at FF | +12.5 ps at FF | sign-off `slack` |
| register-port clock | 10 ns, asynchronous | met; crossings bounded at 0.941 ns | met; the interrupt level crosses from its own flop | as release 1.1 | as release 1.1 | sign-off `slack`, `crossings` |
| port budgets (wt 470, feat 375, res 420 ps, cfg 4.5 ns) | from the mean clock arrival | met | met | met; port registers within 16.5 ps of the mean | met; within 21.6 ps of the mean | sign-off `sdc`, `clocks` |
| scan shift mode | 100 MHz, 8 balanced chains | 8 chains of 1,553 to 1,554 flops, all shift clean | 8 chains of 1,554 to 1,555, all shift clean | 8 chains of 1,578 to 1,579, all shift clean | 8 chains of 1,578 to 1,579, all shift clean | `scan_chains`, sign-off `slack` |
| skew | 80 ps | 43.6 ps | 43.5 ps | 41.3 ps | 40.8 ps | `clock_skew` |
| insertion delay | 350 ps | 321.6 ps | 321.6 ps | 317.8 ps | 321.5 ps | `insertion_delay` |
| clock slew at register pins, TT | 60 ps | not on record | not on record | 27.4 ps | 27.0 ps | sign-off `clocks` |
| frozen outline | die 35,700 to 35,750 um2; 54% starting utilization | die 189.00 um square (35,721 um2); 54.25% | same die; 54.34% for the patched RTL's netlist | same die; 53.52% | same die; 53.54% | sign-off `goals`, `utilization` |
| layout kept by the change | pins, pin order, outline, placement, clock tree | | 0 changes beyond the 37 removed gates and 3 new clock sinks; 124 cells added, 0 moved, 338 nets routed again | new layout | new layout | sign-off `frozen`, `goals` |
| pin edges, macro placement, layers | plan | all rules pass | all rules pass | all 35 items pass on run 20's database | all 35 items pass | `floorplan_rules` |
| signal and power layers | M1-M7, M8-M9 | signals on M2-M7, straps on M9 with stacks through M8 | same | same | same | sign-off `routing` |
| static IR drop per rail | 2% | 1.13% on VDD, 0.51% on VSS | 1.13%, 0.51% | 0.55%, 0.78% | 0.51%, 0.76% | sign-off `ir` |
| SLVT share | 28% of cells | 9.23% | 9.23% | 10.11% | 10.05% | `slvt_share` |
| flops behind clock gates | 90% | 99.57% | 99.56% | 99.56% | 99.56% | `clock_gated_flops` |
| standard-cell power at full load, power script | none | 21.04 mW | 21.05 mW | 18.45 mW | 18.08 mW | `power_ratios` |
| standard-cell power between frames | 15% of full load | 1.68% | 1.70% | 2.16% | 2.25% | `idle_power_ratio` |
| standard-cell power, two of eight lanes busy | 40% of full load | 36.48% | 36.49% | 37.68% | 37.21% | `narrow_power_ratio` |
| block power with the macros | none | 60.86 mW (estimate) | 60.87 mW (estimate) | 58.28 mW (estimate) | 57.91 mW (estimate) | sign-off `power` |
| throughput, held layer at 50% density | 3.8 weights per lane-cycle | 3.989 | 3.989 | 3.989 | 3.989 | sign-off `goals`, bench `+test=workload` |
| size | about 50,000 cells | 59,930 cells at 8 lanes | 87 more in the layout | 58,955 cells | 59,061 cells | synthesis; see the specification, Number of lanes |
| DRC | kit deck, no rule beyond a stock block's | 0 violations beyond stock markers, in the 73 of the die's 361 windows of 10 um that the check draws (listed in the run 17 record) | 0 in the same 73 windows, which hold 81 of the 124 added cells; 0 with seed 8, whose windows hold 100 | 0 in the 73 windows that the check draws | 0 in the 73 windows that the check draws | sign-off `drc` |
| LVS | connectivity (the kit has no LVS deck) | clean | clean | clean | clean | sign-off `lvs` |
| routing | no marker | 0 router markers | 0 | 0 | 0 | sign-off `routing` |

Release 1.1's standard-cell figure by sign-off is the sum of the standard cells in run 17's
per-instance power table of its sign-off.

## Status

**The head is ahead of release 1.2.** Its RTL differs by one fix and by assertions and
cover properties. A write of `ENTRY_CFG` 0 now opens the sequencer's clock gate for one
edge. Before, the sequencer kept the spare slot's ring row at entry 0's old width when the
host wrote `ENTRY_CFG` 0 after `ENTRY_RING` 0, or changed entry 0's ring groups between
frames, and the first step's features landed in the wrong row (design review, finding G2,
listed against release 1.2 as D1 is against release 1.0). Release 1.2's layout does not hold
the fix. Run 21 built the head's layout in a clean clone and signed it off at 0.941 ns with
`make signoff SIGNOFF_ARGS=--record` (commit f89d846): SIGNOFF PASS with 28 checks and the
release 1.2 goals, every own check and the floorplan rules passing, mutants 30 of 30 and 18
of 20 (run 20: 29 of 30 and 17 of 20), lines 100% and branches 99.57%. `runs/signoff.csv` now
holds the head's figures; release 1.2's are in run 20's record. The head's hand-off views
were not written, so release 1.2 stays the release for integration.

The bench runs every test at 0.941 ns and at 0.833 ns, in two and four states, and CI runs
both. The grade's design description `design_1200.json` is design.json with clk at 0.833 ns,
written by `scripts/design_variant.py`, which CI runs to check that the two agree. The 1.2 GHz grade's limits are `signoff/coastline_npu_1200.limits.toml`; its
configuration `signoff/coastline_npu_1200.toml` is used with `--only design,bench,coverage`
until its layout is built, and passes (run 21). At 0.833 ns the old bench failed
`+test=reset_compute`: it wrote entry 0's two words with features offered, and at the
shorter period the ring clear ended between them. The bench now writes `ENTRY_RING` 0 first,
which exposed the fault above. The review table's section on the bench at both clock periods
and run 21's record give each finding, test and outcome. Closed there: release 1.1's items
B2/C4 (a stated bound from a rejected packet to `stream_error`), B3/C6 (short interrupt
levels across `cfg_clk` phases), C3 (both resets, and power-on, now specified and tested)
and C8, release 1.2's E8 (an assertion that the requantizer's copy loads once a pass) and F8
(cover points shown reached by `make cover-points`), and mutants 16 and 108, which new tests
catch.

**Release 1.2** is commit 596d684, built and measured by run 20: SIGNOFF PASS with 28 checks
and the release 1.2 goals, figures recorded in `runs/signoff.csv` of that commit and found again, 25 of 25,
by a second sign-off of the same database (SIGNOFF PASS, 29 checks), every own check passing,
and the hand-off views written and checked (364 pins, 73,133 instances). The commits after it
up to 6de5f6a change only documents, run records and the picture. Full-load standard-cell power by sign-off fell
from 20.89 mW (run 18, the merged mainline through the unchanged flow) to 18.21 mW, 12.4%
below release 1.0's 20.78 mW, by three changes, each made at the cause that run 18's power
split shows:

- the lanes' requantizers read a copy of the pass's sum that loads once a pass, so their
  multipliers no longer follow the accumulator in every issue;
- each lane pair's window copy loads with the first issue of a position only;
- synthesis puts up to 16 registers of one enable behind a leaf clock gate (805 leaf gates
  against 2,040).

Run 19 keeps the trials, with a fourth (unit gates moved to their units) that was not
carried. The review table's release 1.2 section holds the two review rounds.

**Release 1.1** is commit 29c0d43 and **release 1.0** is commit d320a53. Each rebuilds from a
clean checkout of its commit:

| release | commit | commands | measured by |
|---|---|---|---|
| 1.0 | d320a53 | `make signoff`, then `make handoff` | runs 15 and 17 |
| 1.1 | 29c0d43 | `make signoff` (release 1.0, then the change by `make irq_enable`), then `make change-handoff` | run 17 |
| 1.2 | 596d684 | `make signoff SIGNOFF_ARGS=--record`, then `make handoff` | run 20 |

The sign-off lock now holds release 1.1's bench, which the mainline carries since release
1.2. At commits d320a53 and 29c0d43 the mainline bench is release 1.0's, so their sign-off
ends with the lock check failing on `tb/coastline_npu_tb.sv` (seen with `signoff lock` at
both commits). Their layouts do not depend on it.

Still open:

- Control mutants 96 (a term of the ring's clock request that `busy` covers) and 106 (a
  lane requantizing every issue) survive; no test over the ports can see them, and 106 fails
  the lane's RTL assertion.
- Positions of one value row issue in four of every six cycles, against the Throughput
  section of the specification (finding G6). The workload layer, with two value rows a
  position, is not affected.
- The bound from a rejected packet to `stream_error` rests on the decoder's cycle count, not
  a proof. A W1C within 10 ns after a set, `cfg_rst_n` asserted after `rst_n` rose at
  power-on, and reset offsets within 1 ns of a `cfg_clk` edge are not simulated.
- At power-on `rst_n` must stay low until the port reset has taken effect, a rule for the
  chip's reset controller (interface, Resets).
- Utilization stood at 53.52% against the floor of 53.5% in release 1.2 (53.54% for the
  head's netlist in run 21).
- Every figure that includes the SRAM macros rests on the kit's typical-only SRAM model and
  is an estimate. The integration notes split the macro figure and give the one that the
  chip's budget should take.
- The DRC deck runs on a fifth of the die's windows in every run.
- The integration notes list what was not checked, such as dynamic drop and scan capture.
- Release 1.0 keeps the double acknowledge of finding D1, which releases 1.1 and 1.2 remove.

The cell count lies above the planned 50,000, for the reasons that the specification gives
under Number of lanes. Synthesis and layout run at eight threads whatever `THREADS` says,
and a rebuild repeats a run exactly.

## Using the repository

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, and the
1.2 GHz grade's design, bench and coverage checks (`make signoff-function-1200`), beside the
flow through placement, the equivalence check of the placed netlist against the RTL, the
sign-off command's early checks on the placed design, the floorplan rules script, the
four-state runs at both periods and the cover points (`make cover-points`), and ends with a
line `N passed, M failed`. `make sim` runs every test at both periods in two and four
states. `make signoff` builds release 1.2 from synthesis to
GDS and runs its whole sign-off, the project's own checks and the power split by class and
unit (`make power-breakdown`). `make handoff` writes the views for chip integration to
`build/handoff/`. A change after release is a patch in `eco/` made on the newest release's
final database by the change flow (`flow/change.mk`); none is pending at this commit.
`make formal-stream-error` runs the SymbiYosys tasks of `formal/` on the weight decoder and
fails unless every task passes. Its lemmas, the link from the decoder's error to
`STATUS.stream_error` and the two-edge bound of a header with `wt_tlast` pass in about five
minutes, but the task of the 32-edge bound ends at its 20-minute limit without a result, so
the goal fails after about 20 minutes. It is not part of `make ci`.

The project needs the installed sign-off command `signoff` (configured in `signoff/`; only
its SIGNOFF PASS signs the block off), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and for
the formal tasks SymbiYosys with Yosys's `read_slang`, Yices and ABC.
`build/` may be a link to a larger disk; the flow writes every stage's database there.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of the macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the scan shift and power harnesses, cell models for gate-level runs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, GDS and hand-off stages, and the change of a released layout |
| `scripts/` | the project's own checks |
| `formal/` | SymbiYosys tasks for the bound from a rejected weight packet to `STATUS.stream_error`: stream monitor, lemmas on the decoder, models of the kit cells and weight macros |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools of the flow |
