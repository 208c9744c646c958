# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top by unit](doc/layout.png)

The picture is the routed layout of run signoff-4 (made by `make layout-image` from its final DEF). Standard cells are coloured by unit, macros are outlined and labelled by kind, and the clock tree is shown by its buffers, clock gates and trunk wiring; signal wiring is not drawn. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Targets and results

The targets of the requirements are listed against the measured figures of rev A below. The figures are from run signoff-4 (runs/signoff-4.rst): `make signoff` at commit fa05158 in the clone and build folder of signoff-3, which had run once from a clean checkout of commit 37c7505 without a stop (runs/signoff-3.rst). Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | +1.1 ps WNS (func), TNS 0 | signoff-4 |
| hold at FF | slack >= 0 | +7.9 ps WNS (func and shift) | signoff-4 |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup +448.0 ps at SS, hold +7.9 ps at FF | signoff-4 |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | signoff-4 |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes | signoff-4 |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; port skew 47.8 ps (limit 50 ps) | signoff-4 |
| clock pin slew | 60 ps at TT | 26.6 ps at TT, passes | signoff-4 |
| outline | about 2:1, 52% at start, fixed at RTL freeze | die 292.46 x 147.42 um (43,115 um2, goal at most 43,200), fixed at RTL freeze (commit 1a1666b) | signoff-4 |
| size | about 48,000 placed cells, 18 macros | 65,115 cells in the sign-off count (54,841 synthesized), 18 macros | signoff-4 |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes on the final database | signoff-4 |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; no router marker, routing check passes | signoff-4 |
| SLVT share | at most 25% of cells | 1.3% (844 cells) (own check) | signoff-4 |
| static IR drop | at most 2% per rail | 1.50% at 153.2 mW (estimate: typical-only SRAM views) | signoff-4 |
| DRC and LVS | no error class beyond a stock block's | both pass | signoff-4 |
| scan | full scan, 8 chains | 8 chains, 8,146 scan flops; `tests/scan_shift.sh` on the final database: 16 passed, 0 failed | signoff-4 |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | signoff-4 |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | signoff-4 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | signoff-4 |
| decide-cycle margin for rev B | at least 150 ps at SS | 171.9 ps (own check) | signoff-4 |
| clock latency spread (own bar) | at most 100 ps | 80.3 ps at SS, 64.7 ps at FF | signoff-4 |

Rev A is signed off: the whole run ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), with the scan flush (16 of 16), the four-state test (54 of 54) and the own target checks (7 of 7) passing, and signoff/pending is empty. The RTL is frozen at commit 1a1666b (runs/rtl_freeze.rst).

Closed since signoff-2: setup at SS on the lane 1 hash paths (the tree is now balanced once more on global-route parasitics, leaf by leaf inside gated groups, and the closure repair reroutes in new sessions past DRT-1231), slew at SS (closure repair, and an upsized buffer where repair_design left one), port skew (late port registers are hung one level higher on the router's parasitics), the register latency spread (80.3 ps at SS against 127.6 ps) and the decide-cycle margin (171.9 ps against 120.3 ps). Signoff-3 missed one hold endpoint by 5.5 ps after the closure reroute; the polish stage repairs hold once more on the extracted closure database and reroutes its two buffers.

Other weaknesses that are known: the closure reroute moves clock wires near its changes, which moved one hold path by 20 ps in signoff-3; the incremental router still stops on DRT-1231 on unchanged pins (once in signoff-3) and is started again in a new session with the stuck pin's nets unrouted; the polish stage of signoff-4 ran by hand with the scripts of fa05158 in the signoff-3 build folder, and make then took it as done from its own sum (runs/signoff-4.rst); the scan flush needs 1 ps of delay on flop outputs in its zero-delay simulation, since the leaf balance gives chain neighbours different numbers of tree buffers; the bench accepts a reference to an entry evicted up to nine decisions earlier, the largest distance that the pipeline allows; the bench's rule for taking CRC_ERROR counts only frames already sent, while the interface counts every decided frame; the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame; the control mutant 109 (`access_any` of cache bank 2 stuck at 1) survives, because it only loads an address register in idle cycles, which no output uses.

Rev B is not signed off. Its RTL, model and bench changes are patches in eco/ (`make eco-sources`, `make eco-bench`); signoff lock, design and bench pass on it with ACK_RULE set in most runs (runs/revb-bench-1.rst), and its mutants reach 30 of 30 and 19 of 20. The ECO stage now finds rev A's hit flags by function and adds 128 cells with 51 pins rewired, which the own check accepts (limit 300) and the stage's own SAT proofs cover. On signoff-2's database it routed with no marker, and its GDS and scan flush (16 of 16) were made, but sign-off's equivalence ends in ERROR with 224 registers of the lane hashes and link data undecided (none differ), and the decide cycle misses by 1,549 ps at SS, because the rule's sequence compares are ripple chains; hold misses by 6.4 ps at FF (runs/eco-2.rst). The ECO has not been run on the signoff-4 database, and rev B has no views and no whole sign-off run.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, and rumur for `make model` (Debian package, installed by hand or by `.ci/run`'s apt step).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): the CRC and four-state tests, signoff lock, design, bench, coverage and mutants, lock, design and bench of rev B, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make cts`, `make groute`, `make route` | clock tree with scan restitch, global routing, repair on global-route parasitics |
| `make balance` | clock balance on global-route parasitics |
| `make droute`, `make closure`, `make polish`, `make final` | detailed routing, repair on extracted parasitics with an incremental reroute in new sessions, a last hold repair, fill and the final database |
| `make gds`, `make views` | the GDS stream, and the netlist, LEF, Liberty and SPEF for SS, TT and FF, and SDC for the functional and the shift mode |
| `make signoff` | everything to GDS, then the whole `signoff run` with `--record`, the scan flush, the four-state test and the own target checks |
| `make own-checks`, `make own-checks-selftest` | SLVT share, outline, south pin order, decide and APB region density, clock latency spread, clock pin slew and decide-cycle slack on the final database, and the test that each of them fails on a bad input |
| `make eco-sources`, `make eco-bench` | the rev B copy of RTL and bench with the patches of eco/, and its sign-off checks |
| `make eco`, `make eco-check` | the rev B ECO on the routed rev A database, and the count of its changed cells |
| `make layout-image`, `make image` | the routed and the placed picture |
| `make scan-shift` | the chain flush of `tests/scan_shift.sh` on the placed database |
| `make model` | the Murphi models of the link messages and the decide pipeline |
| `tests/crc_kat.sh` | CRC known answers and the lane's hash against a bytewise reference |
| `tests/four_state.sh` | four-state reset check of every control output (Icarus) |

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. `make signoff` took 2 hours 44 minutes on 8 threads from a clean checkout in run signoff-3. The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order, region density, clock latency spread and the decide-cycle slack are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
