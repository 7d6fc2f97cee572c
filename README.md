# Lemongrass-TCON

Lemongrass-TCON is a Panel Replay timing controller for 320x240 RGB565 eDP panels, built as a complete IHP SG13G2 chip with a 73-pad ring, seal ring and ten 2048x64 SRAMs.
An eDP receiver PHY on the west side delivers three link symbols per 90 MHz LCLK cycle.
The chip writes the update rectangles it receives into its frame memory and refreshes the panel on the east side by itself at 30 to 100 Hz, so the source can put the link to sleep.
The core runs at 85 MHz, ten March C- engines test the memories, every flop is on one of six scan chains, and a 10 MHz register ring configures the chip.

<img src="runs/images/r16_routed.png" width="320" alt="Final layout, run 16">

Run 16, one `make signoff` from a clean clone with an empty `build/` at commit 8cea7cb, gives **SIGNOFF PASS** at the level `lemongrass_tcon` in both sign-off configurations (29 checks passed in each): in the func, mbist and shift modes at the slow, typical and fast corners, on the GDS with seal ring and metal fill, and with every BIST engine running in the power and drop workload of the mbist configuration.
Every one of the project's own checks passes on the same layout once the chain table is generated again for its chains (record `runs/r16_clean_signoff.rst`).
Its last lines are `SIGNOFF PASS lemongrass_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` and `SIGNOFF PASS lemongrass_tcon-mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`.

The RTL was changed after release 1.0 for three defects found against the interface (several packet headers cut short in one LCLK cycle counted once, the CRCs of an update whose START entry was dropped in a core reset lost, and soft resets asserted between the clock edges of registers in other domains), and its synthesis keeps the link parser's state register binary (commits ea57f6a and 8cea7cb).
The RTL is frozen again at 8cea7cb; a change to it needs a reason from a report, a review or a failing test.
The changed design was laid out by a new run of the whole flow (runs 15 and 16), not by an ECO on release 1.0's database, and no earlier ECO script or patch exists outside the flow.

## Targets and results

Figures are from run 16 (commit 8cea7cb), whose record is `runs/r16_clean_signoff.rst`.

| Target | Specification | Result |
|---|---|---|
| Update write latency | at most 14 core cycles | 9 (bench workload) |
| Scanout latency | exactly 7 core cycles | 7 (bench workload) |
| MBIST, ten macros | within 42,000 cycles at 85 MHz | 20,486 on the RTL and on the final netlist |
| Burst rate | at most 2.6 cycles per word | 2.542 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs, 99.3% lines, 98.6% branches; 90% and 100% of mutants killed, 3 survivors, each equivalent at the ports |
| Gate-level bench | all runs on both netlists | 24 of 24 |
| Setup, every mode | no negative slack | +0.104 ns (slow corner, func and mbist), +21.98 ns (shift) |
| Hold, every mode | no negative slack | +0.222 ns slow, +0.152 ns typical, +0.097 ns fast (func, mbist and shift) |
| Slew, capacitance, fanout | within Liberty's limits | no miss at any corner |
| Clock trees | clock-pin slew within 150 ps, port registers near the mean | met, with the worst clock-pin slew 67 ps (sign-off's clock figure); mean insertion at the slow corner CLK 3.17 ns (spread 0.441 ns), LCLK 1.99 ns (0.255 ns), RCLK 1.72 ns (0.039 ns) |
| Utilization | 52% | 50.4% placed, 51.1% final |
| Die | near square, at most 3980 x 3980 um | 3980 x 3980 um, aspect 1.00, sized by utilization (3974 um) over the west pad row (3313 um) |
| Cells | about 31,000; synthesis at most 61,500 | 21,647 at synthesis, 29,297 standard cells in the final layout besides fill |
| Equivalence, RTL match, crossings, structure | pass | pass |
| Routing, antenna | no open, short or antenna violation; signals on Metal1 to Metal5 | met |
| DRC with seal ring and fill | no marker | no marker in the main and density decks (the kit's Pad.fR markers inside its own pads are noted by the command and not counted) |
| LVS | clean | 24 of 24 items pass |
| Power | measured | 21.8 mW in the update workload (clock 7.4 mW), 133.0 mW with all ten BIST engines running (typical corner; the SRAM power comes from its own typical Liberty, so both are estimates) |
| Static IR drop | within 3% per rail, in update bursts and with all BIST engines running | 0.16% (VDD) and 0.19% (VSS) in the workload, 0.62% and 0.61% with all BIST engines running |
| Supply current | within the DC limits | every strap, via and supply pad within its limit in both workloads; at most 33.5 mA in a supply pad of 1,040 or 1,200 mA |
| Scan chains | six, within 5% of each other | 833 to 835 flops, 12 lockup latches; the shift simulation passes through all six on the final netlist |
| Four-state run after reset | no unknown control output | pass on the final netlist |
| BIST-cell rule | no BIST cell at a macro's functional pins | pass for all ten macros |

Flat timing is the level's own timing, because the chip is one flat level.

## Closed and open

Closed in runs 15 and 16: the three RTL defects, each with a test in the bench that fails on the RTL of f04e5e4 (header cuts in the link_errors run, CRCs of an update started in core reset in the core_reset run, soft resets written between clock edges in the link_reset and core_reset runs, checked by assertions on the update FIFO's outputs); a driver left over its capacitance limit by the last round's routing (the new capacitance stage, `flow/eco_cap.tcl`); and the rtl check's pairing of the parser's state bits.
The reset scheme was reviewed again (Lemongrass-TCON design review, DR31 to DR42).

Open:

- Two findings of the reset review are older than the change and stay open: a core reset during March C- drops `A_BIST_EN` in the cycle after an access, which the macro forbids (DR35), and the 11.1 ns crossing bound leaves out the clock spreads at both ends of a Gray pointer path (DR37).
- A core reset reaches the link side through a synchronizer, so what the link writes into the update FIFO in the up to four LCLK cycles before the write side closes is emptied without a count (DR31, stated in the interface).
- While the update FIFO cannot take an entry (core reset, full), the link keeps at most 15 each of corrected headers, header errors and framing errors, and further ones are not counted (stated in the interface); words dropped meanwhile are counted only once LCLK runs again after the FIFO reopens.
- The Murphi frame-order model still clears held start requests at an MBIST start and blanks whole frames, where the chip keeps the requests and blanks pixel by pixel (Frame memory protocol models, What the models leave out).
- Design repair builds the high-fanout nets from `sg13g2_buf_1` trees (run 16, `make repair-breakdown`: 898 buffers for `scan_en`'s 5,017 loads, 366 for `core_rst_n`'s 2,059, 67 for the FIFO's `read_pointer[0]`), and 1,810 buffers (30,752 um2) drive long wires. The worst setup path (+0.104 ns) runs from `u_link_rx.update_start` to the clock gate of an update FIFO row.
- Three mutants survive the bench; each is equivalent at the ports, for the reasons in the run 9 record.
- The SRAM has only a typical power view, so the power and drop figures are estimates; IOVDD and IOVSS are not analysed for drop; the command leaves the kit's extra DRC rules out for a design of this size.
- Run 16 has not had a release run (`make release`); release 1.0 below is the last release.

## Release 1.0

Release 1.0 is commit 7352cfa, whose design, constraints and flow are those of run 11 (commit 6c73d98), built from an empty `build/` by `make signoff` as run 12.
It is rebuilt by checking out 7352cfa in a fresh clone, making `build/` a link to an empty folder outside the checkout, running `make signoff`, and then `signoff run signoff/lemongrass_tcon.toml --release -D flow=build/flow` on that build.
Run 12 gave SIGNOFF PASS with every recorded figure equal to run 11's, and on its build the release run, `signoff run signoff/lemongrass_tcon.toml --release -D flow=build/flow`, gave **SIGNOFF PASS lemongrass_tcon: 30 passed** (the release bars, with nothing open and the record check passing); its lines are in `runs/r12_release.rst`.
The whole mbist configuration gives SIGNOFF PASS on run 11's build (`runs/r11_clean_closure.rst`); in run 12 it was stopped to leave the machine to the release run, so it was not run on run 12's build.

The requirements' closing condition is met: the chip signs off in the func, mbist and shift modes at the slow, typical and fast corners, the BIST simulation of the mbist run passes on the final netlist (20,486 cycles at 85 MHz, in sign-off's gate-level bench), and the shift simulation passes through all six chains on the final netlist (run 12).

Open in release 1.0: the clock spread among ordinary registers above 0.5 ns at the slow corner, the three mutants that are equivalent at the ports, power and drop figures that rest on the SRAM's typical-only power view, IOVDD and IOVSS not analysed for drop, and the kit's extra DRC rules, which the command does not run at this size (see Closed and open).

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

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin), the floorplan check and the scan-chain check with their failing cases, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make route` | the flow to each stage, in `build/flow` (`FLOW_BUILD` names another folder) |
| `make eco`, `make gds` | the two repair rounds on the routed layout and the capacitance stage, then the seal ring and metal fill |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run, the whole sign-off run of the mbist configuration (all BIST engines running in the power and drop workload), the supply-current check on both, the project's own checks and the hand-off views |
| `make check-floorplan`, `make check-floorplan-final` | utilization, keep-outs, pin sides, macro orientation and routing layers, on the placed and on the final layout |
| `make scan-check`, `make scan-sim`, `make xcheck` | chain lengths, the shift simulation through all six chains, and the four-state run after reset |
| `make scan-table`, `make scan-table-check` | the chain table of the scan description, generated from the final layout, and its check against the layout |
| `make pad-list`, `make bist-cell-check`, `make supply-current` | the pad list, the BIST-cell rule, and supply current against the DC limits |
| `make clock-report`, `make area-growth`, `make repair-breakdown`, `make port-timing` | insertion delay, buffer levels and spread per clock, the growth of cell count and area from synthesis by class, the design-repair buffers by cause and source net, and the worst setup and hold slack at the data pins with sign-off's parasitics |
| `make release` | a clean rebuild to GDS, the release run (`signoff run --release` on it: every check, the release bars, and the figures compared with `runs/signoff.csv`), the mbist configuration compared with its record, the supply-current check on both, the project's own checks and the hand-off views |
| `make views` | the hand-off views |
| `make model` | the Murphi models, outside CI |

`make signoff` and `make release` run the two sign-off configurations one after the other; with `SIGNOFF_AT_ONCE=2` they run side by side with the own checks (each sign-off run peaks near 25 GB, so this needs about 50 GB of memory and swap together). Both print a UTC time line as each step begins and ends.

Each check of the project's own has a `-bad` target that runs it on a bad input and passes only when the check fails.
`build/` holds every result; make it a link to a folder outside the checkout before building.
