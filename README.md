# Lemongrass-TCON

Lemongrass-TCON is a Panel Replay timing controller for 320x240 RGB565 eDP panels, built as a complete IHP SG13G2 chip with a 73-pad ring, seal ring and ten 2048x64 SRAMs.
An eDP receiver PHY on the west side delivers three link symbols per 90 MHz LCLK cycle.
The chip writes the update rectangles it receives into its frame memory and refreshes the panel on the east side by itself at 30 to 100 Hz, so the source can put the link to sleep.
The core runs at 85 MHz, ten March C- engines test the memories, every flop is on one of six scan chains, and a 10 MHz register ring configures the chip.

<img src="runs/images/r02_placed.png" width="320" alt="Placed layout, run 2">

The design is **not signed off**.
The last sign-off run (run 3) was made on the current RTL without the DRC and LVS decks, and its open items stand in `signoff/pending` with their figures.
The RTL is not frozen yet.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Update write latency | at most 14 core cycles | 9 | bench workload, f04e5e4 |
| Scanout latency | exactly 7 core cycles | 7 | bench workload, f04e5e4 |
| MBIST, ten macros | within 42,000 cycles | 20,486 | bench mbist, f04e5e4 |
| Burst rate | at most 2.6 cycles per word | 2.542 | bench workload, f04e5e4 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 99.3% lines, 99.0% branches, mutants pass | sign-off checks, f04e5e4 |
| Placed setup slack, func and mbist, slow corner | no worse than -0.59 ns | -0.009 ns after the clock tree and repair, placement parasitics; -5.03 ns before the first timing repair | run 3, f04e5e4 |
| Routed setup slack at sign-off | no negative slack | -0.989 ns on 20 endpoints | run 3, f04e5e4 |
| Hold at sign-off | no negative slack | -0.800 ns (func, slow), -3.469 ns removal (shift) | run 3, f04e5e4 |
| Utilization | 52% | 51.4% placed, 52.5% routed | runs 2 and 3 |
| Die | near square | 3930 x 3930 um | run 2 |
| Cells | about 31,000 | 20,272 logic cells at synthesis; about 31,400 routed besides fill and antenna diodes | runs 3 and 2 |
| Equivalence, RTL match, crossings, structure | pass | pass | run 3, f04e5e4 |
| Gate-level bench | all runs on both netlists | synthesized netlist passes; final netlist stops on a zero-delay loop | run 3, f04e5e4 |
| Global route overflow, routing violations | none | 0, 0 | run 2 |
| LVS | clean | 24 of 24 items pass, on the layout of the older RTL | run 2 |
| DRC with fill | clean | not judged: metal fill not finished | run 2 |
| Static IR drop | within 3% per rail | not measured | runs 2 and 3 |
| Scan chains | six, within 5% | 834 to 835 flops, 12 lockup latches; shift simulation passes on the final netlist | run 3, f04e5e4 |
| Four-state run after reset | no unknown control output | pass on the final netlist | run 3, f04e5e4 |
| BIST-cell rule | no BIST cell at a macro's functional pins | pass for all ten macros | run 3, f04e5e4 |

Flat timing is the level's own timing, because the chip is one flat level.

## Documents

The documents are in `doc/`: the plan (Lemongrass-TCON plan), the interface (Lemongrass-TCON interface), the design review, the frame memory protocol models and the generated pad list in bond order.
`runs/` holds the run table and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with docutils, and rumur for the protocol models.

## Use

The test command is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin), the floorplan check and its failing case, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make route`, `make gds` | the flow to each stage, in `build/flow` |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation and routing layers |
| `make scan-check`, `make scan-sim`, `make xcheck` | chain lengths, the shift simulation through all six chains, and the four-state run after reset |
| `make pad-list`, `make bist-cell-check`, `make supply-current` | the pad list, the BIST-cell rule, and supply current against the DC limits |
| `make clock-report` | skew, insertion delay and port-register spread per clock |
| `make model` | the Murphi models, outside CI |

Each check of the project's own has a `-bad` target that runs it on a bad input and passes only when the check fails.
`build/` holds every result; make it a link to a folder outside the checkout before building.
