# Lemongrass-TCON

Lemongrass-TCON is a Panel Replay timing controller for 320x240 RGB565 eDP panels, built as a complete IHP SG13G2 chip with a 73-pad ring, seal ring and ten 2048x64 SRAMs.
An eDP receiver PHY on the west side delivers three link symbols per 90 MHz LCLK cycle.
The chip writes the update rectangles it receives into its frame memory and refreshes the panel on the east side by itself at 30 to 100 Hz, so the source can put the link to sleep.
The core runs at 85 MHz, ten March C- engines test the memories, every flop is on one of six scan chains, and a 10 MHz register ring configures the chip.

<img src="runs/images/r06_routed.png" width="320" alt="Routed layout, run 6">

The design is **not signed off**.
The last whole sign-off run (run 6, on the final layout with seal ring and metal fill) leaves the open items in `signoff/pending` with their figures: setup on two endpoints, capacitance on 16 pins and 15 via markers at the supply-pad straps.
The RTL is frozen at commit f04e5e4; a change to it now needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Update write latency | at most 14 core cycles | 9 | bench workload, f04e5e4 |
| Scanout latency | exactly 7 core cycles | 7 | bench workload, f04e5e4 |
| MBIST, ten macros | within 42,000 cycles | 20,486 | bench mbist, f04e5e4 |
| Burst rate | at most 2.6 cycles per word | 2.542 | bench workload, f04e5e4 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 99.3% lines, 99.0% branches, mutants pass | run 6 sign-off, f04e5e4 |
| Gate-level bench | all runs on both netlists | all twelve runs pass on the synthesized and the final netlist, from three random starts and from all ones | run 6 sign-off |
| Setup at sign-off | no negative slack | -0.303 ns on 2 of 12,245 endpoints (func and mbist, slow) | run 6 |
| Hold, recovery, removal at sign-off | no negative slack | met in func, mbist and shift at all three corners | run 6 |
| Slew, capacitance, fanout | within the limits | no slew or fanout miss; 16 pins up to 345 fF against 300 fF (slow) | run 6 |
| Clock trees | clock-pin slew 150 ps, port registers within the skew bound | met | run 6 |
| Utilization | 52% | 50.6% placed, 51.8% final | run 6 |
| Die | near square, sized by utilization or the west pad row | 3980 x 3980 um, by utilization | run 6 |
| Cells | about 31,000 | 20,270 logic cells at synthesis | run 6 |
| Equivalence, RTL match, crossings, structure | pass | pass | run 6 |
| Routing, antenna | no overflow or violation; signals on Metal1 to Metal5 | no overflow, no violation, no port net above Metal5, no antenna violation | run 6 |
| DRC with fill | clean | 15 TopVia2 markers at three supply-pad straps, fixed in the flow after the run and not yet run through the deck; run 4's layout, which had no pad straps, passed with fill and density | runs 6 and 4 |
| LVS | clean | 24 of 24 items pass | run 6 |
| Power | measured | 25.5 mW in the workload, 140.9 mW with all BIST engines running | run 6 |
| Static IR drop | within 3% per rail | 0.19% in the workload, 0.66% with all BIST engines running | run 6 |
| Supply current | within the DC limits | every segment, via and supply pad within its limit | run 6 |
| Scan chains | six, within 5% | 834 to 835 flops, 12 lockup latches; shift simulation passes on the final netlist | run 6 |
| Four-state run after reset | no unknown control output | pass on the final netlist | run 6 |
| BIST-cell rule | no BIST cell at a macro's functional pins | pass for all ten macros | run 6 |

Flat timing is the level's own timing, because the chip is one flat level.

## Documents

The documents are in `doc/`: the plan (Lemongrass-TCON plan), the interface (Lemongrass-TCON interface), the design review, the frame memory protocol models and the generated pad list in bond order.
`runs/` holds the run table and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with docutils, and rumur for the protocol models.

## Use

The test command is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin), the floorplan check and the scan-chain check with their failing cases, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make route` | the flow to each stage, in `build/flow` (`FLOW_BUILD` names another folder) |
| `make eco`, `make gds` | the clock and repair rounds on the routed layout, then the seal ring and metal fill |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run, the power and drop run with all BIST engines running, the supply-current check on both, and the project's own checks |
| `make check-floorplan`, `make check-floorplan-final` | utilization, keep-outs, pin sides, macro orientation and routing layers, on the placed and on the final layout |
| `make scan-check`, `make scan-sim`, `make xcheck` | chain lengths, the shift simulation through all six chains, and the four-state run after reset |
| `make pad-list`, `make bist-cell-check`, `make supply-current` | the pad list, the BIST-cell rule, and supply current against the DC limits |
| `make clock-report` | skew, insertion delay and port-register spread per clock |
| `make model` | the Murphi models, outside CI |

Each check of the project's own has a `-bad` target that runs it on a bad input and passes only when the check fails.
`build/` holds every result; make it a link to a folder outside the checkout before building.
