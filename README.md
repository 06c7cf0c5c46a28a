# Coastline-NPU

Coastline-NPU is the sparse INT8 neural inference engine of a hearable audio SoC. It runs
dilated temporal convolutions and gated recurrent cells on INT8 activations with ternary
or INT4 weights, in eight lockstep lanes that each multiply up to four nonzero weights per
cycle. It is one flat ASAP7 block, `coastline_npu`, with about 60,000 standard cells and
eight SRAM macros, closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 100 MHz
register port on its own clock. Release 1.1 adds an interrupt enable register, so that a
rejected weight packet or a dropped table write can raise `cfg_irq`, and is made as a change
of release 1.0's routed layout.

<img src="doc/layout.png" width="300" alt="Final layout with the routing hidden: the eight SRAM macros in blue (weight buffers on the north edge, ring banks on the east edge) with their halos, die and core outlines in grey, leaf clock gates in yellow, and the 19 unit clock gates in orange in their rows beside the clock pin at the southwest corner">

The picture shows the final layout of runs 14 and 15 with the routing hidden: the eight SRAM macros
in blue, the leaf clock gates in yellow, and the 19 unit clock gates in orange in their rows
beside the clock pin at the southwest corner.

## Targets and results

Release 1.0 was measured by its release run (run 15) and again by run 17, both from clean
checkouts: `make signoff`, the sign-off command, and the project's own checks on the same
database. Release 1.1 is release 1.0's layout with the change applied by `make irq_enable`,
measured by run 17 with its own sign-off configuration. Power is taken at TT from the
testbench's workload run on the final netlist with extracted parasitics. Figures that
include the SRAMs rest on the kit's typical-only SRAM model and are estimates.

| target | limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 941 ps, setup uncertainty 30 ps | setup slack +36.0 ps | +36.0 ps | sign-off `slack` |
| hold at FF and SS, both modes | uncertainty 8 ps | +13.4 ps at FF | +13.4 ps at FF | sign-off `slack` |
| register-port clock | 10 ns, asynchronous | met; crossings bounded at 0.941 ns | met; the interrupt level crosses from its own flop | sign-off `slack`, `crossings` |
| port budgets (wt 470, feat 375, res 420 ps, cfg 4.5 ns) | from the mean clock arrival | met | met | sign-off `sdc`, `clocks` |
| scan shift mode | 100 MHz, 8 balanced chains | 8 chains of 1,553 to 1,554 flops, all shift clean | 8 chains of 1,554 to 1,555, all shift clean | `scan_chains`, sign-off `slack` |
| skew | 80 ps | 43.6 ps | 43.5 ps | `clock_skew` |
| insertion delay | 350 ps | 321.6 ps | 321.6 ps | `insertion_delay` |
| frozen outline | die 35,700 to 35,750 um2; 54% starting utilization | die 189.00 um square (35,721 um2); 54.25% | same die; 54.34% for the patched RTL's netlist | sign-off `goals`, `utilization` |
| layout kept by the change | pins, pin order, outline, placement, clock tree | | 0 changes beyond the 37 removed gates and 3 new clock sinks; 124 cells added, 0 moved, 338 nets routed again | sign-off `frozen`, `goals` |
| pin edges, macro placement, layers | plan | all rules pass | all rules pass | `floorplan_rules` |
| signal and power layers | M1-M7, M8-M9 | signals on M2-M7, straps on M9 with stacks through M8 | same | sign-off `routing` |
| static IR drop per rail | 2% | 1.13% on VDD, 0.51% on VSS | 1.13%, 0.51% | sign-off `ir` |
| SLVT share | 28% of cells | 9.23% | 9.23% | `slvt_share` |
| flops behind clock gates | 90% | 99.57% | 99.56% | `clock_gated_flops` |
| standard-cell power at full load | none | 21.04 mW | 21.05 mW | `power_ratios` |
| standard-cell power between frames | 15% of full load | 1.68% | 1.70% | `idle_power_ratio` |
| standard-cell power, two of eight lanes busy | 40% of full load | 36.48% | 36.49% | `narrow_power_ratio` |
| block power with the macros | none | 60.86 mW (estimate) | 60.87 mW (estimate) | sign-off `power` |
| throughput, held layer at 50% density | 3.8 weights per lane-cycle | 3.989 | 3.989 | sign-off `goals`, bench `+test=workload` |
| size | about 50,000 cells | 59,930 cells at 8 lanes | 87 more in the layout | synthesis; see the specification, Number of lanes |
| DRC | kit deck, no rule beyond a stock block's | 0 violations beyond stock markers, in the 73 of the die's 361 windows of 10 um that the check draws (listed in the run 17 record) | 0 in the same 73 windows, which hold 81 of the 124 added cells; 0 with seed 8, whose windows hold 100 | sign-off `drc` |
| LVS | connectivity (the kit has no LVS deck) | clean | clean | sign-off `lvs` |
| routing | no marker | 0 router markers | 0 | sign-off `routing` |

## Status

**Release 1.0** is commit d320a53. It is signed off at the frozen outline with the three
power figures within target (runs 14 and 15). Run 17 rebuilt it from a clean checkout of
commit 76cf627 with `make signoff-release`, the first half of `make signoff`: every stage,
SIGNOFF PASS with 29 checks, all 23 recorded figures found again, and every own check
passing. No later commit touches the release's RTL, constraints or layout scripts.

**Release 1.1** is release 1.0 with `IRQ_ENABLE` (0x006) and the error interrupt, and with
one acknowledge for each register request across a compute reset. The release 1.1 testbench
found that release 1.0 can acknowledge a request served just before a compute reset a second
time (design review, finding D1). Its RTL, model, bench and documents are
[eco/irq_enable.patch](eco/irq_enable.patch) on the release files; `make irq_enable` applies
it to a copy in `build/irq_enable/source/`, where the changed specification, interface,
integration notes and review table can be read. The layout is release 1.0's final database
changed by script (`flow/eco_change.tcl`, `flow/eco_change_repair.tcl`), with its own
sign-off configuration, `signoff/coastline_npu_irq_enable.toml`, which includes the locked
limits unchanged and adds a `[frozen]` table and goals for the change. Release 1.1 is the
change made by commit 63dda55. In the same clone, `make signoff-irq_enable` (the second half
of `make signoff`) built it and gave SIGNOFF PASS with 29 checks while recording its
figures, a second run on that database compared them (SIGNOFF PASS, 30 checks), and every
own check passed; `make change-handoff` wrote and checked its views (364 pins, 71,850
instances). Later commits change only documents, run records and the picture script. Release
1.0's own bench
passes on release 1.1's RTL except its probe of 0x006 as an unused address (run 17 record).

Still open:

- Release 1.0 keeps the fault of finding D1: a request served just before a compute reset can
  be acknowledged twice, and the port then takes the second acknowledge as the answer to the
  next request. Release 1.1 removes it.
- Three control mutants survive the sign-off mutation check in both releases, which simulates
  the RTL without its assertions. Two of them fail the design's own assertions in the bench,
  and the third removes a term that another already covers (run 14 record).
- Every figure that includes the SRAM macros rests on the kit's typical-only SRAM model and
  is an estimate.
- Release 1.1: a level shorter than one `cfg_clk` period may not reach `cfg_irq` (stated in the
  interface, not simulated); no bound is stated from a rejected packet's beats to
  `stream_error`; both resets together are not specified; the reset sweep does not cover a
  port reset in a request (design review, findings B3, C3, C4, C8).
- The DRC deck runs on a fifth of the die's windows in every run; the windows are listed in
  the run 17 record.
- The integration notes list what was not checked, such as dynamic drop and scan capture.

The cell count lies above the planned 50,000, for the reasons that the specification gives
under Number of lanes. Synthesis and layout run at eight threads whatever `THREADS` says,
and a rebuild repeats a run exactly.

## Using the repository

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks beside the
flow through placement, the equivalence check of the placed netlist against the RTL, the
sign-off command's early checks on the placed design, the floorplan rules script, and the
release 1.1 patch with its model self-test and every bench run in two and four states, and
ends with a line `N passed, M failed`. `make signoff` first rebuilds release 1.0 from
synthesis to GDS and runs its whole sign-off and the project's own checks
(`make signoff-release`), then builds release 1.1 on that database and does the same for it
(`make signoff-irq_enable`). `make handoff` and `make change-handoff` write the views for
chip integration to `build/handoff/` and `build/irq_enable/handoff/`.

The project needs the installed sign-off command `signoff` (configured in `signoff/`; only
its SIGNOFF PASS signs the block off), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD, KLayout,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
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
| `signoff/` | sign-off configurations, locked limits and open items |
| `eco/` | the release 1.1 patch and the list of registers whose next state it changes |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools of the flow |
