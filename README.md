# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top](doc/layout.png)

The picture is the routed layout of run closure-1 (doc/layout.png, made by `make layout-image` from the final DEF). Macros are tan, cell density is grey, and signal wiring is blue on M1 to M3, green on M4 and M5 and red on M6 and M7. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Targets and results

The targets of the requirements are listed against the measured figures below. Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | -7.1 ps WNS (2 of 18,235 endpoints, TNS -7.8 ps); +150 ps at TT, +215 ps at FF | closure-1 |
| hold at FF | slack >= 0 | -0.1 ps WNS (1 endpoint); +14.7 ps at SS; +12.7 ps at the macro inputs (flow extraction) | closure-1 |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup passes; hold -9.6 ps (scan_in[7] to its first scan flop) and -5.5 ps at SS (scan_en) | closure-1 |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | closure-1 |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes | closure-1 |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; port skew 52.2 ps at SS for 2 of 970 port registers (limit 50 ps) | closure-1 |
| outline | about 2:1, 52% at start, fixed at RTL freeze | die 292.46 x 147.42 um (43,115 um2, ratio 1.98), fixed at RTL freeze (commit 1a1666b); 55.8% of the core used after routing | closure-1 |
| size | about 48,000 placed cells, 18 macros | 60,604 placed cells (54,841 synthesized), 18 macros | closure-1 |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes on the final database | closure-1 |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; one router marker left (M4 spacing at a pin of the upper completion macro) | closure-1 |
| SLVT share | at most 25% of cells | 0% (own check) | closure-1 |
| static IR drop | at most 2% per rail | 1.50% (10.5 mV) at 151.5 mW (estimate: typical-only SRAM views) | closure-1 |
| DRC and LVS | no error class beyond a stock block's | both pass | closure-1 |
| scan | full scan, 8 chains | 8 chains, 8,146 scan flops; `tests/scan_shift.sh` on the final database: 16 passed, 0 failed | closure-1 |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100%, also on the final netlist (gatesim) | signoff-1 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | signoff-1 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 (one more proved equivalent, two set aside by the tool's rules), 19 of 20 | signoff-1 |

The design is not signed off: the last whole run ended in SIGNOFF FAIL, and signoff/pending lists every open item with its figure. The RTL is frozen at commit 1a1666b (runs/rtl_freeze.rst). Passing in the whole runs: equivalence, gate simulation of every bench run on the final netlist, coverage, mutants, placement, grid, macros, power, IR drop, DRC, LVS, structure, crossings and the SDC checks. Open, each with its cause in runs/: setup at SS on two lane 1 hash paths and hold at FF on one path, a few ps each; shift-mode hold on scan_in[7] and scan_en, about 10 ps; two lane 0 port registers 52 ps from the register mean against 50; clock pin slew at TT of up to 180 ps on 147 leaf pins against 60; 10 data slew violations at SS; and one router marker. A closure stage that repairs the first four with larger margins, buffers the slow leaf nets and delays the early port registers stopped twice in the incremental reroute on a pin without an access point (DRT-1231, runs closure-2 and closure-3), so the committed stage is that of closure-1 and the figures above are its own; the next attempt reroutes every signal net from the global-route guides. The marker needs a gap between the two completion macros in the floorplan.

Other weaknesses that are known: the register latency spread of `clk` is about 150 ps at SS on the routed database (the project's own bar is 100 ps), because the tree was balanced on the placement estimate and some leaf nets were routed on M2 and M3; the completion macros stand one above the other without a gap, and the router leaves one M4 spacing marker at a pin of the upper one; the scan ports of chain 7 are timed against `clk` in functional mode and are listed as a crossing; the bench accepts a reference to an entry evicted up to 32 decisions earlier; the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame; the control mutant 109 (`access_any` of cache bank 2 stuck at 1) survives, because it only loads an address register in idle cycles, which no output uses, and the tool's proof of that did not finish. Rev B (the ECO) is not built yet.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, and rumur for `make model` (Debian package, installed by hand or by `.ci/run`'s apt step).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): the CRC and four-state tests, signoff lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make cts`, `make groute`, `make route` | clock tree with scan restitch, global routing, repair on global-route parasitics |
| `make droute`, `make closure`, `make final` | detailed routing, repair on extracted parasitics with an incremental reroute, fill and the final database |
| `make gds`, `make views` | the GDS stream, and the netlist, LEF, Liberty (one per corner), SPEF and SDC |
| `make signoff` | everything to GDS, then the whole `signoff run` with `--record`, the scan flush, the four-state test and the own target checks |
| `make own-checks`, `make own-checks-selftest` | SLVT share, outline, south pin order, clock latency spread and clock pin slew on the final database, and the test that each of them fails on a bad input |
| `make layout-image`, `make image` | the routed and the placed picture |
| `make scan-shift` | the chain flush of `tests/scan_shift.sh` on the placed database |
| `make model` | the Murphi models of the link messages and the decide pipeline |
| `tests/crc_kat.sh` | CRC known answers and the lane's hash against a bytewise reference |
| `tests/four_state.sh` | four-state reset check of every control output (Icarus) |

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. `make signoff` should take about three and a half hours on 8 threads, by the stage times of the recorded runs; it has not yet run end to end in one go, and its parts ran separately in the runs of runs/. The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order and clock latency spread are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
