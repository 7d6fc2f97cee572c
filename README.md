# Lemongrass-TCON

Lemongrass-TCON is a Panel Replay timing controller for 320x240 RGB565 eDP panels, built as a complete IHP SG13G2 chip with a 73-pad ring, seal ring and ten 2048x64 SRAMs.
An eDP receiver PHY on the west side delivers three link symbols per 90 MHz LCLK cycle.
The chip writes the update rectangles it receives into its frame memory and refreshes the panel on the east side by itself at 30 to 100 Hz, so the source can put the link to sleep.
The core runs at 85 MHz, ten March C- engines test the memories, every flop is on one of six scan chains, and a 10 MHz register ring configures the chip.

<img src="runs/images/r19_routed.png" width="320" alt="Final layout, run 19">

Run 19, one `make signoff` from a clean clone with an empty `build/` at commit 52c535b, gives **SIGNOFF PASS** at the level `lemongrass_tcon` in both sign-off configurations (29 checks passed in each): in the func, mbist and shift modes at the slow, typical and fast corners, on the GDS with seal ring and metal fill, and with every BIST engine running in the power and drop workload of the mbist configuration.
Every one of the project's own checks passes in the same run (record `runs/r19_ring_spacing.rst`), among them the check of the kit's recommended rule TM2.bR on the final GDS, which the sign-off DRC does not report.
Its last lines are `SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` and `SIGNOFF PASS lemongrass_tcon-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.

The RTL was changed after release 1.0 twice.
The first change mended three defects found against the interface (several packet headers cut short in one LCLK cycle counted once, the CRCs of an update whose START entry was dropped in a core reset lost, and soft resets asserted between the clock edges of registers in other domains) and kept the link parser's state register binary (commits ea57f6a and 8cea7cb).
The second makes a core reset during MBIST stop the engines before `A_BIST_EN` falls, and moves the checks on the update FIFO's outputs to the FIFO, where they take the FIFO's own resets (commits 8c6ce8c and c55643f).
The same change bounds the update FIFO's Gray pointer paths at 8.0 ns, derived in the plan from the LCLK period and the clock spreads.
The RTL is frozen again at c55643f; a change to it needs a reason from a report, a review or a failing test.
Each change was laid out by a new run of the whole flow (runs 15 and 16, then 17 and 18), not by an ECO on an earlier database, and no earlier ECO script or patch exists outside the flow.
Run 19 changes only the flow: the two TopMetal2 core rings along the south and north sides are 5 um apart instead of 2 um, and the inner one lies 1.5 um from the core instead of 4.5 um (Lemongrass-TCON plan, Power grid). Every figure that run 19 recorded is the same as run 18's.

## Targets and results

Figures are from run 19 (commit 52c535b), whose record is `runs/r19_ring_spacing.rst`.

| Target | Specification | Result |
|---|---|---|
| Update write latency | at most 14 core cycles | 9 (bench workload) |
| Scanout latency | exactly 7 core cycles | 7 (bench workload) |
| MBIST, ten macros | within 42,000 cycles at 85 MHz | 20,486 on the RTL and on the final netlist |
| Burst rate | at most 2.6 cycles per word | 2.542 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs, 99.3% lines, 98.4% branches; 93% and 100% of mutants killed, 2 survivors, each equivalent at the ports |
| Gate-level bench | all runs on both netlists | 24 of 24 |
| Setup, every mode | no negative slack | +1.127 ns (slow corner, func and mbist), +21.74 ns (shift) |
| Hold, every mode | no negative slack | +0.189 ns slow, +0.101 ns typical, +0.065 ns fast (func, mbist and shift) |
| Slew, capacitance, fanout | within Liberty's limits | no miss at any corner |
| Clock trees | clock-pin slew within 150 ps, port registers near the mean | met, with the worst clock-pin slew 79 ps (sign-off's clock figure); mean insertion at the slow corner CLK 3.16 ns (spread 0.443 ns), LCLK 1.98 ns (0.323 ns), RCLK 1.72 ns (0.042 ns) |
| Crossings | bounded; Gray pointer bits within one LCLK period | 11.1 ns on every crossing and 8.0 ns on the Gray pointer paths, met with at least 5.80 ns to spare (read from run 18's database; not read again on run 19's) |
| Utilization | 52% | 50.4% placed, 51.2% final |
| Die | near square, at most 3980 x 3980 um | 3980 x 3980 um, aspect 1.00, sized by utilization (3974 um) over the west pad row (3313 um) |
| Cells | about 31,000; synthesis at most 61,500 | 21,994 at synthesis, 29,597 standard cells in the final layout besides fill |
| Equivalence, RTL match, crossings, structure | pass | pass |
| Routing, antenna | no open, short or antenna violation; signals on Metal1 to Metal5 | met |
| DRC with seal ring and fill | no marker | no marker in the main and density decks (the kit's Pad.fR markers inside its own pads are noted by the command and not counted), and none from the project's TM2.bR check |
| LVS | clean | 24 of 24 items pass |
| Power | measured | 21.9 mW in the update workload (clock 7.5 mW), 132.8 mW with all ten BIST engines running (typical corner; the SRAM power comes from its own typical Liberty, so both are estimates) |
| Static IR drop | within 3% per rail, in update bursts and with all BIST engines running | 0.15% (VDD) and 0.17% (VSS) in the workload, 0.62% and 0.59% with all BIST engines running |
| Supply current | within the DC limits | every strap, via and supply pad within its limit in both workloads; at most 33.7 mA in a supply pad of 1,040 or 1,200 mA |
| Scan chains | six, within 5% of each other | 833 to 835 flops, 12 lockup latches; the shift simulation passes through all six on the final netlist |
| Four-state run after reset | no unknown control output | pass on the final netlist |
| BIST-cell rule | no BIST cell at a macro's functional pins | pass for all ten macros |

Flat timing is the level's own timing, because the chip is one flat level.

## Closed and open

Closed in run 19:

- `lemongrass_tcon:drc:rule/TM2.bR`: the VDD and VSS core rings along the south and north sides, 10 um wide on TopMetal2, were 2 um apart over 3311.72 um, where the kit's recommended rule TM2.bR asks 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um. They are now 5 um apart. The sign-off DRC did not report the two markers, because the kit's deck finds a narrow line beside a wide one but not two wide lines; `make topmetal2-space-check` checks the rule as written on the final GDS, finds both markers on a GDS of 618b66a's floorplan and none on run 19's final GDS.

Closed in runs 17 and 18:

- A core reset during March C- lowered `A_BIST_EN` in the cycle after a macro access (design review DR35). The engines' operation registers and `A_BIST_EN` now take only the chip reset and stop synchronously, so no macro is accessed at the edge before or after the change. The core_reset run's four core resets during March C- fail the macro model's guard check on 8cea7cb and pass now, and MBIST passes when started again.
- The assertion on the update FIFO's outputs into the frame memory fired at a chip reset whose RST_N fell between CLK edges, although the chip was right. Both output checks now sit in the FIFO under its own resets. The chip_reset run's 15 chip resets in a full-rate burst stop on that assertion in five trials on 8cea7cb and pass now.
- The 11.1 ns crossing bound left out the clock spreads on the Gray pointer paths (DR37). Those paths now carry 8.0 ns, met at sign-off at every corner.
- A register that an input pad drives missed hold in run 17, because the resizer does not buffer a pad's net. The final stage on the routed layout now gives it a delay cell.
- The changed plan was reviewed again (Lemongrass-TCON design review, DR43 to DR49).

Open:

- A core reset reaches the link side through a synchronizer, so what the link writes into the update FIFO in the up to four LCLK cycles before the write side closes is emptied without a count (DR31, stated in the interface).
- While the update FIFO cannot take an entry (core reset, full), the link keeps at most 15 each of corrected headers, header errors and framing errors, and further ones are not counted (stated in the interface); words dropped meanwhile are counted only once LCLK runs again after the FIFO reopens.
- A chip reset during MBIST can corrupt the words being accessed (DR46, stated in the plan), and neither it nor a core reset after a finished MBIST with no new start (DR44) is run by the testbench. No check counts the pins that the 8.0 ns bound names (DR48).
- The chip_reset run's new trials find the old fault only through the RTL assertion; on a netlist, or with assertions off, nothing at the pins shows it.
- The Murphi frame-order model still clears held start requests at an MBIST start and blanks whole frames, where the chip keeps the requests and blanks pixel by pixel (Frame memory protocol models, What the models leave out).
- Design repair builds the high-fanout nets from `sg13g2_buf_1` trees (run 18, `make repair-breakdown`: 896 buffers for `scan_en`'s 5,013 loads, 341 for `core_rst_n`'s 1,896, 64 for the FIFO's `read_pointer[0]`), and 1,860 buffers (41,764 um2) drive long wires. The worst setup path (+1.127 ns) runs from `u_link_rx.update_start` to the clock gate of an update FIFO row.
- Two mutants survive the bench; each is equivalent at the ports, for the reasons in the run 9 record. The engines' band change has two branches that one macro per engine never takes, so they stay uncovered.
- The SRAM has only a typical power view, so the power and drop figures are estimates; IOVDD and IOVSS are not analysed for drop; the command leaves the kit's extra DRC rules out for a design of this size.
- Run 19 has not had a release run (`make release`); release 1.0 below is the last release.

## Release 1.0

Release 1.0 is commit 7352cfa, whose design, constraints and flow are those of run 11 (commit 6c73d98), built from an empty `build/` by `make signoff` as run 12.
It is rebuilt by checking out 7352cfa in a fresh clone, making `build/` a link to an empty folder outside the checkout, running `make signoff`, and then `signoff run signoff/lemongrass_tcon.toml --release -D flow=build/flow` on that build.
Run 12 gave SIGNOFF PASS with every recorded figure equal to run 11's, and on its build the release run, `signoff run signoff/lemongrass_tcon.toml --release -D flow=build/flow`, gave **SIGNOFF PASS lemongrass_tcon: 30 passed** (the release bars, with nothing open and the record check passing); its lines are in `runs/r12_release.rst`.
The whole mbist configuration gives SIGNOFF PASS on run 11's build (`runs/r11_clean_closure.rst`); in run 12 it was stopped to leave the machine to the release run, so it was not run on run 12's build.

The requirements' closing condition is met: the chip signs off in the func, mbist and shift modes at the slow, typical and fast corners, the BIST simulation of the mbist run passes on the final netlist (20,486 cycles at 85 MHz, in sign-off's gate-level bench), and the shift simulation passes through all six chains on the final netlist (run 12).

Open in release 1.0: the clock spread among ordinary registers above 0.5 ns at the slow corner, the three mutants that are equivalent at the ports, power and drop figures that rest on the SRAM's typical-only power view, IOVDD and IOVSS not analysed for drop, and the kit's extra DRC rules, which the command does not run at this size (see Closed and open).
Known issue of release 1.0: `lemongrass_tcon:drc:rule/TM2.bR`. Its flow draws the same TopMetal2 core rings, 10 um wide and 2 um apart along the south and north sides, which break the kit's recommended rule TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um) on both sides; this follows from its flow's ring settings, and the project's check was not run on a rebuild of release 1.0.

## Hand-off views

`make views` writes these into `build/flow/views` from the final layout and the sign-off run that read it, and stops when an input is not the file that the sign-off run recorded; `make signoff` ends with it.

| View | File | Make target |
|---|---|---|
| Layout with seal ring and fill | `lemongrass_tcon.gds` | `make views-gds` |
| LEF abstract | `lemongrass_tcon.lef` | `make views-lef` |
| Liberty, slow, typical and fast, each written with only its corner loaded | `lemongrass_tcon_<corner>.lib` | `make views-liberty` |
| Netlist, and netlist with supply pins | `lemongrass_tcon.v`, `lemongrass_tcon.pg.v` | `make views-netlist` |
| SPEF, three corners, as sign-off extracted it | `lemongrass_tcon_<corner>.spef` | `make views-spef` |
| SDC of each mode | `lemongrass_tcon_func.sdc`, `lemongrass_tcon_mbist.sdc`, `lemongrass_tcon_shift.sdc` | `make views-sdc` |
| Pad list in bond order | `pad_list.rst` | `make views-pads` |
| Scan chain order | `scan_chains.txt` | `make views-scan` |

## Documents

The documents are in `doc/`: the plan (Lemongrass-TCON plan), the interface (Lemongrass-TCON interface), the scan and BIST description (Lemongrass-TCON scan and memory BIST), the integration notes, the design review, the frame memory protocol models and the generated pad list in bond order.
`runs/` holds the run table, a record of each run that decided something and `runs/signoff.csv`, the figures that the sign-off run recorded.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with docutils, and rumur for the protocol models.

## Use

The test command is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin), the floorplan check and the scan-chain check with their failing cases, the failing case of the TopMetal2 spacing check, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make route` | the flow to each stage, in `build/flow` (`FLOW_BUILD` names another folder) |
| `make eco`, `make gds` | the two repair rounds on the routed layout and the final stage (capacitance buffers and pad-net delay cells), then the seal ring and metal fill |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run, the whole sign-off run of the mbist configuration (all BIST engines running in the power and drop workload), the supply-current check on both, the project's own checks and the hand-off views |
| `make check-floorplan`, `make check-floorplan-final` | utilization, keep-outs, pin sides, macro orientation and routing layers, on the placed and on the final layout |
| `make scan-check`, `make scan-sim`, `make xcheck` | chain lengths, the shift simulation through all six chains, and the four-state run after reset |
| `make scan-table`, `make scan-table-check` | the chain table of the scan description, generated from the final layout, and its check against the layout |
| `make pad-list`, `make bist-cell-check`, `make supply-current` | the pad list, the BIST-cell rule, and supply current against the DC limits |
| `make topmetal2-space-check` | the kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50.0 um) on the final GDS with seal ring and fill |
| `make clock-report`, `make area-growth`, `make repair-breakdown`, `make port-timing` | insertion delay, buffer levels and spread per clock, the growth of cell count and area from synthesis by class, the design-repair buffers by cause and source net, and the worst setup and hold slack at the data pins with sign-off's parasitics |
| `make release` | a clean rebuild to GDS, the release run (`signoff run --release` on it: every check, the release bars, and the figures compared with `runs/signoff.csv`), the mbist configuration compared with its record, the supply-current check on both, the project's own checks and the hand-off views |
| `make views` | the hand-off views |
| `make model` | the Murphi models, outside CI |

`make signoff` and `make release` run the two sign-off configurations one after the other; with `SIGNOFF_AT_ONCE=2` they run side by side with the own checks (each sign-off run peaks near 25 GB, so this needs about 50 GB of memory and swap together). Both print a UTC time line as each step begins and ends.

Each check of the project's own has a `-bad` target that runs it on a bad input and passes only when the check fails.
`build/` holds every result; make it a link to a folder outside the checkout before building.
