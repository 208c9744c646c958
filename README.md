# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Placed floorplan of dwm_top](doc/floorplan.png)

The picture is the placed database of run place-5 at commit 1a1666b (doc/floorplan.png, made by `make image`): the eight cache macros and two completion macros in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins in the order lane 0, lane 1, link out, link in, reference count, completions.

## Targets and results

The targets of the requirements are listed against the measured figures below. Placement figures are at SS (0.63 V, 100 C) in functional mode with the placement parasitics estimate and ideal clocks, so they are not sign-off values.

| target | required | measured | run and commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | +18.8 ps WNS, 0 TNS at placement | place-5, 1a1666b |
| hold at FF | slack >= 0 | +4.4 ps after the clock tree (placement estimate); -136.0 ps after global route, before any repair | cts-1 and route-1, c955035 |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; `signoff --early` sdc passes | place-5, 1a1666b |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay | place-5, 1a1666b |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; `signoff --early` sdc passes | place-5, 1a1666b |
| outline | about 2:1, 52% at start | die 292.46 x 147.42 um, 52% at start, 54.1% placed | place-5, 1a1666b |
| size | about 48,000 placed cells, 18 macros | 55,042 placed cells (54,859 synthesized), 18 macros | place-5, 1a1666b |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | floorplan check passes | place-5, 1a1666b |
| routing layers | M1 to M7 | global route on M2 to M7, overflow 51; no detailed route | route-1, c955035 |
| SLVT share | at most 25% of cells | 0% | place-5, 1a1666b |
| static IR drop | at most 2% per rail | not measured | none |
| scan | full scan, 8 chains | 8 chains, 8,146 scan flops; `tests/scan_shift.sh`: 16 passed, 0 failed | place-5, 1a1666b |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | signoff bench, 1a1666b |
| coverage | 90% of lines and branches | passes | signoff coverage, 1a1666b |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff mutants, 1a1666b |

The design is not signed off. Closed so far: the specification and its review, the Murphi models (`make model`), the RTL at full size with the decide loop at F+4, the bench with its reference model (lock, design, bench, coverage and mutants pass), the constraints of both modes, and a placed floorplan that meets setup at SS with ideal clocks. A first clock tree meets setup and hold at both corners on the placement estimate (cts-1), and a first global route gives -285.7 ps of setup at SS and -136.0 ps of hold at FF before any repair (route-1). Open: repair after global routing, detailed routing, GDS, IR drop, DRC, LVS and a whole `signoff run`; signoff/pending lists each check with its reason. One mutant survives (the retirement barrier of window entry 1 in fp_insert); no test reaches it yet. The runs that restructured the decide loop and the cache read cycle are recorded in runs/rtl_restructuring.rst.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, and rumur for `make model` (Debian package, installed by hand or by `.ci/run`'s apt step).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): the CRC and four-state tests, signoff lock, design, bench and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan check; about 26 minutes in a clean clone |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make cts`, `make route` | clock tree, and global routing with no repair yet |
| `make scan-shift` | the chain flush of `tests/scan_shift.sh` on the placed database |
| `make model` | the Murphi models of the link messages and the decide pipeline |
| `tests/crc_kat.sh` | CRC known answers and the lane's hash against a bytewise reference |
| `tests/four_state.sh` | four-state reset check of every control output (Icarus) |

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. The block is one flat level, so no flat-timing script across levels is needed.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
