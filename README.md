# Coastline-NPU

Coastline-NPU is the sparse INT8 neural inference engine of a hearable audio SoC. It runs
dilated temporal convolutions and gated recurrent cells on INT8 activations with ternary
or INT4 weights, in eight lockstep lanes that each multiply up to four nonzero weights per
cycle. It is one flat ASAP7 block, `coastline_npu`, with about 60,000 standard cells and
eight SRAM macros, closed at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 100 MHz
register port on its own clock.

<img src="doc/layout.png" width="300" alt="Final layout with the routing hidden: the eight SRAM macros in blue (weight buffers on the north edge, ring banks on the east edge) with their halos, die and core outlines in grey, leaf clock gates in yellow, and the 19 unit clock gates in orange in their rows beside the clock pin at the southwest corner">

The picture shows the final layout of runs 14 and 15 with the routing hidden: the eight SRAM macros
in blue, the leaf clock gates in yellow, and the 19 unit clock gates in orange in their rows
beside the clock pin at the southwest corner.

## Targets and results

Measured on the routed design of release 1.0 by the release run of commit d320a53 (run 15:
`make signoff` from a clean checkout, then the sign-off command with its release bars), and
by the project's own checks on the same database, except where a row names another source.
Run 14, the whole sign-off of commit 5cf2861, built the same layout and gave the same figures.
Power is taken at TT from the testbench's workload run on the final netlist with extracted
parasitics. Figures that include the SRAMs rest on the kit's typical-only SRAM model and are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| compute clock at SS, 0.63 V, 100 C | 941 ps, setup uncertainty 30 ps | setup slack +36.0 ps | sign-off `slack` |
| hold at FF and SS, both modes | uncertainty 8 ps | +13.4 ps at FF | sign-off `slack` |
| register-port clock | 10 ns, asynchronous | met; crossings bounded at 0.941 ns | sign-off `slack`, `crossings` |
| port budgets (wt 470, feat 375, res 420 ps, cfg 4.5 ns) | from the mean clock arrival | met; port registers within 14.0 ps of the mean at SS | sign-off `sdc`, `clocks` |
| scan shift mode | 100 MHz, 8 balanced chains | 8 chains of 1,553 to 1,554 flops, all shift clean | `scan_chains`, sign-off `slack` |
| skew | 80 ps | 43.6 ps | `clock_skew` |
| insertion delay | 350 ps | 321.6 ps | `insertion_delay` |
| frozen outline | die 35,700 to 35,750 um2; 54% starting utilization | die 189.00 um square (35,721 um2), core 184.68 um; 54.25% | sign-off `goals`, `utilization` |
| pin edges, macro placement | plan | all rules pass | `floorplan_rules` (CI, placed design) |
| signal and power layers | M1-M7, M8-M9 | signals on M2-M7, straps on M9 with stacks through M8 | sign-off `routing` |
| static IR drop per rail | 2% | 1.13% on VDD, 0.51% on VSS | sign-off `ir` |
| SLVT share | 28% of cells | 9.23% | `slvt_share` |
| flops behind clock gates | 90% | 99.57% | `clock_gated_flops` |
| standard-cell power at full load | none | 21.04 mW | `power_ratios` |
| standard-cell power between frames | 15% of full load | 1.68% | `idle_power_ratio` |
| standard-cell power, two of eight lanes busy | 40% of full load | 36.48% | `narrow_power_ratio` |
| block power with the macros | none | 60.86 mW (estimate) | sign-off `power` |
| throughput, held layer at 50% density | 3.8 weights per lane-cycle | 3.989 | sign-off `goals`, bench `+test=workload` |
| size | about 50,000 cells | 59,930 cells at 8 lanes | synthesis; see the specification, Number of lanes |
| DRC, LVS | kit decks | 0 violations beyond stock markers; connectivity clean (the kit has no LVS deck) | sign-off `drc`, `lvs` |
| routing | no marker | 0 router markers | sign-off `routing` |

## Status

**Release 1.0** is commit d320a53, and the table above gives its figures. From a clean
checkout of that commit (run 15), `make signoff` built every stage and every own check
passed. Its own call of the sign-off command had been given `--record` and `--release`
together, which the command refuses, so the command then ran on the same database once with
the release bars and once without. Both ended in SIGNOFF PASS with 29 checks passed and five
not applicable, and both found every figure recorded by run 14 again. `make handoff` wrote
the GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners and SDC of both modes, and
its check passed. The
block is signed off at the frozen outline, with the three power figures within target.
`signoff/pending` is empty. Later commits change only documents and run records.

Still open:

- Three control mutants survive the sign-off mutation check, which simulates the RTL without
  its assertions. Two of them fail the design's own assertions in the bench, and the third
  removes a term that another already covers (run 14 record).
- Every figure that includes the SRAM macros rests on the kit's typical-only SRAM model and
  is an estimate.
- The integration notes list what was not checked, such as dynamic drop and scan capture.

The cell count lies above the planned 50,000, for the reasons that the specification gives
under Number of lanes. Synthesis and layout run at eight threads whatever `THREADS` says,
and a rebuild repeats a run exactly. Synthesis of the RTL of run 14 gave the same netlist at
four threads. The differing cell counts of one RTL in earlier runs came from `scan_en` being
left free in some builds and not in others, and synthesis and placement now always time the
functional mode with `scan_en` held low, whichever goal make is given (run 14).

## Using the repository

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks beside the
flow through placement, the equivalence check of the placed netlist against the RTL, the
sign-off command's early checks on the placed design and the floorplan rules script, and
ends with a line `N passed, M failed`. `make signoff` rebuilds every stage from synthesis to
GDS, runs the whole sign-off and then the project's own checks (`make checks`).
`make handoff` writes the views for chip integration to `build/handoff/`.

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
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, GDS and hand-off stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | everything specific to the four tools of the flow |
