# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top by unit](doc/layout.png)

The picture is the routed layout of run signoff-2 (made by `make layout-image` from its final DEF). Standard cells are coloured by unit, macros are outlined and labelled by kind, and the clock tree is shown by its buffers, clock gates and trunk wiring; signal wiring is not drawn. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Targets and results

The targets of the requirements are listed against the measured figures below. The figures are from run signoff-2, `make signoff` in a clean checkout of commit ac75176 with build/ under /var/cache, resumed at dec4ebd and fc52e47 after two stops (runs/signoff-2.rst). Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks. That database is the detailed route before the closure stage, because the closure stage of the run left 2,780 router violations and was set aside.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | -34.2 ps WNS (31 of 18,235 endpoints, TNS -461 ps), on lane 1 hash paths | signoff-2 |
| hold at FF | slack >= 0 | -2.8 ps WNS (1 endpoint, the write enable of a cache macro) | signoff-2 |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup passes; hold -2.8 ps on the same macro input, scan_in[7] and scan_en pass | signoff-2 |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | signoff-2 |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes with no "other" row | signoff-2 |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; port skew 51.4 ps at SS for 1 of 970 port registers (limit 50 ps) | signoff-2 |
| clock pin slew | 60 ps at TT | passes (slowest pin 86.5 ps at SS in the flow's extraction) | signoff-2 |
| outline | about 2:1, 52% at start, fixed at RTL freeze | die 292.46 x 147.42 um (43,115 um2, goal at most 43,200), fixed at RTL freeze (commit 1a1666b) | signoff-2 |
| size | about 48,000 placed cells, 18 macros | 64,282 cells in the own count (54,841 synthesized), 18 macros | signoff-2 |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes on the final database | signoff-2 |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; no router marker, routing check passes | signoff-2 |
| SLVT share | at most 25% of cells | 1.2% (789 cells, own check) | signoff-2 |
| static IR drop | at most 2% per rail | 1.43% VDD, 1.50% VSS at 153.1 mW (estimate: typical-only SRAM views) | signoff-2 |
| DRC and LVS | no error class beyond a stock block's | both pass | signoff-2 |
| scan | full scan, 8 chains | 8 chains, 8,146 scan flops; `tests/scan_shift.sh` on the final database: 16 passed, 0 failed | signoff-2 |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | signoff-2 |
| coverage | 90% of lines and branches | passes | signoff-2 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 (two set aside by the tool's rules), 19 of 20 | signoff-2 |
| decide-cycle margin for rev B | at least 150 ps at SS | 120.3 ps (own check, from 6.1 ps in closure-1) | signoff-2 |

The design is not signed off: the whole run ended in SIGNOFF FAIL (24 checks passed; slack, clocks and electrical open; routing and record failed only because their pending rows had become stale and are now removed), and signoff/pending lists every open item with its figure. The RTL is frozen at commit 1a1666b (runs/rtl_freeze.rst).

Closed in this run against closure-1: the router marker between the completion macros (two halos between them now), clock pin slew at TT (the tree is estimated with the M2 and M3 wire that its leaves are routed on, and far leaves get their own buffer), shift-mode hold on scan_in[7] and scan_en (repair sees the shift delays, and scan_en is a tree of about 0.5 ns instead of a 6.5 ns chain), and the crossing row for the chain 7 scan ports (now timed against apb_clk). Open, each with its cause in runs/signoff-2.rst: setup at SS on lane 1 hash paths, where the port registers that launch them are clocked about 90 ps after the hash registers that capture them; one macro input 2.8 ps short of hold; one port register 1.4 ps over the port skew limit; slew violations at SS on data nets that the closure repair would have fixed; the register latency spread (own bar 100 ps); and the decide-cycle margin.

Other weaknesses that are known: the closure stage stops on a pin without an access point (DRT-1231) in its incremental reroute, repeatably on the signoff-2 database, and then keeps the detail-routed database without its repair, as signoff-2 did; the tree balance is made on the placement estimate and grows by about 45 ps on the router's parasitics; the bench accepts a reference to an entry evicted up to nine decisions earlier, the largest distance that the pipeline allows; the bench's rule for taking CRC_ERROR counts only frames already sent, while the interface counts every decided frame; the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame; the control mutant 109 (`access_any` of cache bank 2 stuck at 1) survives, because it only loads an address register in idle cycles, which no output uses.

Rev B is not built. Its RTL, model and bench changes are patches in eco/ (`make eco-sources`, `make eco-bench`), and signoff lock, design and bench pass on it. With CTRL.ACK_RULE set, test=stalls fails (its DR-2 step expects a reference) and the collisions runs are not judged, because the model cannot tell a converted hit on an entry being evicted from a miss; those runs use the bit cleared. The ECO stage (`make eco`, runs/eco-1.rst) reaches global routing but its patch is not equivalent (181 registers differ) and adds 463 cells against 300.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, and rumur for `make model` (Debian package, installed by hand or by `.ci/run`'s apt step).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): the CRC and four-state tests, signoff lock, design, bench, coverage and mutants, lock, design and bench of rev B, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make cts`, `make groute`, `make route` | clock tree with scan restitch, global routing, repair on global-route parasitics |
| `make droute`, `make closure`, `make final` | detailed routing, repair on extracted parasitics with an incremental reroute, fill and the final database |
| `make gds`, `make views` | the GDS stream, and the netlist, LEF, Liberty (one per corner), SPEF and SDC |
| `make signoff` | everything to GDS, then the whole `signoff run` with `--record`, the scan flush, the four-state test and the own target checks |
| `make own-checks`, `make own-checks-selftest` | SLVT share, outline, south pin order, decide and APB region density, clock latency spread, clock pin slew and decide-cycle slack on the final database, and the test that each of them fails on a bad input |
| `make eco-sources`, `make eco-bench` | the rev B copy of RTL and bench with the patches of eco/, and its sign-off checks |
| `make eco`, `make eco-check` | the rev B ECO on the routed rev A database, and the count of its changed cells |
| `make layout-image`, `make image` | the routed and the placed picture |
| `make scan-shift` | the chain flush of `tests/scan_shift.sh` on the placed database |
| `make model` | the Murphi models of the link messages and the decide pipeline |
| `tests/crc_kat.sh` | CRC known answers and the lane's hash against a bytewise reference |
| `tests/four_state.sh` | four-state reset check of every control output (Icarus) |

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. `make signoff` took about three hours on 8 threads in run signoff-2, which ran from a clean checkout but stopped twice and was resumed from the stage that changed (runs/signoff-2.rst). The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order, region density, clock latency spread and the decide-cycle slack are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
