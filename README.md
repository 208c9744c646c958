# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top by unit](doc/layout.png)

The picture is the routed layout of rev A from run signoff-12 at commit 9ebf2f0 (made by `make layout-image` from its final DEF). Standard cells are coloured by unit, macros are outlined and labelled by kind, and the clock tree is shown by its buffers, clock gates and trunk wiring; signal wiring is not drawn. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Revisions

Both revisions are built by `make signoff`. Rev A is the revision to instantiate. Rev B is the ECO that adds the acknowledgment rule behind `CTRL.ACK_RULE`, built by the same make on rev A's final database. **Neither revision is signed off at the current commit.** The run of record is signoff-12 (runs/signoff-12.rst): `make signoff` in a fresh clone of 9ebf2f0 with build/ linked to an empty folder, beside the locked limits. Rev A ran through every stage, the sign-off run and the own scripts, and the sign-off command ended in SIGNOFF FAIL on setup slack and slew. Rev B's patch ran, and the run was stopped by hand in rev B's route, since the ECO's decide cycle after global route was -438.5 ps; rev B has no routed figure and no sign-off run at this commit. Each miss stands in signoff/pending. The last run in which rev A passed sign-off is signoff-9 at commit bb33f81 (runs/signoff-9.rst), on the placement before the decide registers were held in the center column.

Rev A's RTL was frozen at commit 1a1666b and changed at ba4f1d0 and e32291c to mend two defects at the ports: `rc_port` counts a SYNC acknowledgment that arrives in the SYNC's own handshake cycle, and `cfg_sync` keeps the crossing loop's handshake across a core reset. Rev B carries both mends. Every ECO and closure script in flow/ runs in `make signoff`; no metal ECO was made.

The placement holds no cell to a region: it is timing- and routability-driven, with the decide cycle's registers held to 850 ps while it places (specification, section 7.2). The placement that held the decide stage's registers in the center column (commit 3e71c3b, runs/place-6.rst) was removed, since in signoff-12 it left rev A's decide cycle 19.7 ps of slack at SS, made global routing overflow along the column's edges and placed lane 1's hash east of lane 1's input registers (runs/signoff-12.rst).

## Targets and results

The targets of the requirements are listed against the figures of signoff-12 below. Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks. Rev B's figures are those of its ECO stage after global route, since the run was stopped in its route; the sign-off command did not run on rev B.

| target | required | rev A (signoff-12) | rev B (signoff-12, stopped in its route) |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | **-5.3 ps WNS (func), 1 of 18,233 endpoints** (listed in signoff/pending); +154.1 ps at TT, +220.0 ps at FF | **decide cycle -438.5 ps after the ECO's global route** (listed in signoff/pending); not routed |
| hold at FF | slack >= 0 | +12.3 ps WNS (func and shift) | not run |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup +424.1 ps at SS, hold +12.3 ps at FF | not run |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | same constraints; not run |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes | not run |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; clocks check passes | not run |
| clock pin slew | 60 ps at TT | 40.5 ps | not run |
| slew, capacitance, fanout | library limits | **electrical check fails: 149 pins over 320 ps at SS, worst 642.4 ps** (listed in signoff/pending) | not run |
| outline | about 2:1, 52% at start, fixed at RTL freeze | die 292.46 x 147.42 um (43,115 um2), core 290.30 x 145.26 um, as fixed at RTL freeze; own outline check passes | same outline |
| size | about 48,000 placed cells, 18 macros | 66,804 cells in the sign-off count (54,516 synthesized), 18 macros | not counted |
| ECO | at most 300 cells added or moved near the decide logic; clock tree, pins, macros and placement frozen | | **525 added after global route (195 repair buffers), 0 moved, 13 removed** (listed in signoff/pending); own cell check not run |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes | same pins |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; 0 router markers; routing check passes | not routed |
| SLVT share | at most 25% of cells | 2.23% (1,488 of 66,804 cells, own check) | not run |
| static IR drop | at most 2% per rail | 1.50% at 153.8 mW (estimate: typical-only SRAM views) | not run |
| DRC and LVS | no error class beyond a stock block's | both pass | not run |
| equivalence | final netlist equal to the synthesized one, and to the RTL | equiv and rtl pass | not run |
| scan | full scan, 8 chains | 8 chains, 8,145 scan flops; `tests/scan_shift.sh` on the final database: 16 passed | not run |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | not run in signoff-12 (make ci runs rev B's bench) |
| coverage | 90% of lines and branches | coverage check passes | not run |
| mutants | 26 of 30, 14 of 20 in control | mutants check passes; survivors 10 and 109 | not run |
| decide-cycle slack (own) | at least 150 ps at SS | **19.7 ps; own check fails** (listed in signoff/pending) | **-438.5 ps after global route against 0 ps** |
| clock latency spread (own bar) | at most 100 ps | **119.8 ps at SS, 85.9 ps at FF; own check fails** (listed in signoff/pending) | not run |
| verdict | SIGNOFF PASS | SIGNOFF FAIL (26 passed; slack and electrical fail); own checks 5 of 7; not signed off | no sign-off run; not signed off |

After the polish stage, the swap stage gives the SL variant of their master to the slowest stage on each path within 5 ps of the setup limit and to the drivers of pins within 5 ps of the slew limit; flops keep their masters. In signoff-12 the closure reroute, which routed clean at its third attempt, took setup on the flow's own extraction from +25.1 ps to -246.4 ps, and the swap stage swapped 219 cells and took it to -5.3 ps. The slew misses sit on the loads of lane 1's input registers, which the swap stage cannot swap (runs/signoff-12.rst, section 3).

Rev B's rule comes from one unacknowledged flag per result-queue slot, formed from that slot's registers and selected by the read pointer, as the design review asked (doc/design_review.rst, RB-1 to RB-10), and rev A's decide logic is expanded on the flags up to a set point of rev A's required times. In signoff-12 the ECO stage proved its 282 patched endpoints equal to the patched netlist. On signoff-12's rev A database its decide cycle starts from 19.7 ps of rev A slack and ends at -438.5 ps after global route, with 525 cells added. On signoff-9's rev A placement the same ECO came to -60.1 ps at SS after routing and its threshold swap, with 409 cells added (signoff-11, runs/signoff-10.rst).

## Known weaknesses

- Neither revision is signed off at the current commit. Rev A fails setup at SS by 5.3 ps and the slew limit on 149 pins in signoff-12; rev B was not routed or signed off there.
- The decide-column placement (3e71c3b) has not met its purpose on the routed database: rev A's decide cycle fell from 174.3 ps to 19.7 ps, global routing overflowed by 3,002 along the column, lane 1's hash moved east of its input registers, and rev B's decide cycle after global route fell from -107.4 ps to -438.5 ps (runs/signoff-12.rst). The cause of the 271 ps that the closure reroute lost was not analyzed.
- The clock latency spread of rev A's registers is 119.8 ps at SS, over the own bar of 100 ps; not analyzed.
- `flow/closure_route.sh` takes only the first DRT-1231 pin of a stopped attempt into the next one, so a route that stops on two pins needs two more attempts (signoff-12: 74 minutes for three attempts).
- The crossing-loop bench (`tests/loop_cdc.sh`) runs one clock alignment (10:1 with a fixed phase, no drift), so it checks the loop at one phase between the clocks only.
- The rtl check is not a full proof: 272 compare points in the lane hashes (`crc_term_q`, `fp_term_q`) rest on the command's 20,000 random cycles (signoff-12, rev A). The equiv check proves the final netlist against the synthesized one in full.
- The closure reroute moves clock wires near its changes, and the polish stage repairs the hold paths that this moves. The incremental router can stop on DRT-1231 on an unchanged pin. `flow/closure_route.sh` then starts it again in a new session with the stuck pin's nets unrouted.
- The scan flush needs 1 ps of delay on flop outputs in its zero-delay simulation, since the leaf balance gives chain neighbours different numbers of tree buffers.
- The bench accepts a reference to an entry evicted up to nine decisions earlier, the largest distance that the pipeline allows. Its rule for taking CRC_ERROR counts only frames already sent, while the interface counts every decided frame, and the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame.
- Surviving mutants: in signoff-12, rev A's draw left 10 (bit 8 of `ack - frame` tied to 0 at the input of the completion unit's compare `16'(ack - frame) < 16'h8000`) and control mutant 109 (`access_any` of cache bank 2 stuck at 1). `tests/mutant_proofs.sh` proves 10 equivalent with a SAT run on that compare (it reads only bit 15), and its self-test sees the proof fail with bit 15 tied instead. 109 only loads an address register in idle cycles, which no output uses. Of earlier draws, 14 (the scan enable of the DROPPED counter's clock gate stuck at 1) and 94 (`record1_seq[0]` of a completion write) are equivalent by reasoning, not by proof: the extra clock edges load the same count, and `record1_seq[0]` is always the inverse of `record0_seq[0]` after reset. 16 (the top bit of CRC_ERRORS) can differ but needs 2^31 error reports, far beyond any bench run.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, and rumur for `make model` (Debian package, installed by hand or by `.ci/run`'s apt step).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): the CRC and four-state tests, the SAT proof of rev B's surviving mutant 10 with its self-test, the crossing-loop bench, signoff lock, design, bench, coverage and mutants, lock, design and bench of rev B, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make cts`, `make groute`, `make route` | clock tree with scan restitch, global routing, repair on global-route parasitics |
| `make balance` | clock balance on global-route parasitics |
| `make droute`, `make closure`, `make polish`, `make swap`, `make final` | detailed routing, repair on extracted parasitics with an incremental reroute in new sessions, a last hold repair, the threshold swap of setup-critical cells and slew drivers, fill and the final database |
| `make gds`, `make views` | the GDS stream, and the netlist, LEF, Liberty and SPEF for SS, TT and FF, and SDC for the functional and the shift mode |
| `make signoff` | both revisions: `make signoff-reva`, then `make signoff-revb` |
| `make signoff-reva` | rev A to GDS and views, then the whole `signoff run` with `--record`, the scan flush, the four-state test and the own target checks |
| `make signoff-revb` | the rev B ECO on rev A's final database (patch, repair, route, threshold swap after the route), its GDS and views under build/flow/eco, the whole `signoff run` of rev B, the scan flush, the four-state test on the patched RTL, the own target checks, the ECO's cell check and its timing report |
| `make own-checks`, `make own-checks-selftest` | SLVT share, outline, south pin order, decide and APB region density, clock latency spread, clock pin slew and decide-cycle slack on the final database, and the test that each of them fails on a bad input |
| `make eco-sources`, `make eco-bench` | the rev B copy of RTL and bench with the patches of eco/, and its sign-off checks |
| `make eco`, `make eco-check` | the rev B ECO on the routed rev A database, and the count of its added, moved and resized cells |
| `make mutant-proofs` | `tests/mutant_proofs.sh`: the SAT proof that rev B's surviving mutant 10 is equivalent, and its self-test |
| `make layout-image`, `make image`, `make eco-image` | the routed and the placed picture, and the region that the ECO changed |
| `make scan-shift` | the chain flush of `tests/scan_shift.sh` on the placed database |
| `make model` | the Murphi models of the link messages and the decide pipeline |
| `tests/crc_kat.sh` | CRC known answers and the lane's hash against a bytewise reference |
| `tests/four_state.sh` | four-state reset check of every control output (Icarus) |
| `make loop-cdc` | `tests/loop_cdc.sh`: the crossing loop alone with per-bit delays on the snapshot wires, under short and long core resets, APB resets and a power-up with the APB reset released first (Icarus) |

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. Make pins 8 threads for rev A's stages and for the ECO's. In signoff-12, with 12 threads for rev A, rev A's stages took 3 hours 34 minutes, its sign-off run 26 minutes and its own scripts 7, and rev B's patch 28 minutes; rev B's route had run 63 minutes when the run was stopped (runs/signoff-12.rst). The ECO's stages, like rev A's, rerun only when the content of their inputs changes. The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order, region density, clock latency spread and the decide-cycle slack are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
