# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top by unit](doc/layout.png)

The picture is the routed layout of rev A from run signoff-13 at commit 6100a3f (made by `make layout-image` from its final DEF). Standard cells are coloured by unit, macros are outlined and labelled by kind, and the clock tree is shown by its buffers, clock gates and trunk wiring; signal wiring is not drawn. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Revisions

Both revisions are built by `make signoff`. Rev A is the revision to instantiate. Rev B is the ECO that adds the acknowledgment rule behind `CTRL.ACK_RULE`, built by the same make on rev A's final database. The run of record is signoff-13 (runs/signoff-13.rst): one `make signoff` of both revisions in a fresh clone of 6100a3f with build/ linked to an empty folder, beside the locked limits, without a stop. **Rev A is signed off** (SIGNOFF PASS, own checks 7 of 7). **Rev B is not signed off**: it misses setup at SS and the ECO cell limit, and its own decide-cycle and cell checks fail. Each miss stands in signoff/pending. The commits after 6100a3f change documents and records only.

Rev A's RTL was frozen at commit 1a1666b and changed at ba4f1d0 and e32291c to mend two defects at the ports: `rc_port` counts a SYNC acknowledgment that arrives in the SYNC's own handshake cycle, and `cfg_sync` keeps the crossing loop's handshake across a core reset. Rev B carries both mends. Every ECO and closure script in flow/ runs in `make signoff`; no metal ECO was made.

The placement holds no cell to a region. It is timing- and routability-driven, with the decide cycle's registers held to 850 ps while it places (specification, section 7.2), and the floorplan check in CI holds each lane's hash in its own column.

## Targets and results

The targets of the requirements are listed against the figures of signoff-13 below. Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks.

| target | required | rev A (signoff-13) | rev B (signoff-13) |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | +8.1 ps WNS (func), TNS 0; +133.9 ps at TT, +203.1 ps at FF | **-52.8 ps WNS (func) at SS, 92 of 18,239 endpoints, TNS -2.57 ns** (listed in signoff/pending); +133.5 ps at TT, +202.7 ps at FF |
| hold at FF | slack >= 0 | +9.9 ps WNS (func and shift) | +6.7 ps WNS (func and shift) |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup +424.7 ps at SS, hold +9.9 ps at FF | setup +422.5 ps at SS, hold +6.7 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | same constraints; sdc check passes |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes | crossings check passes, with the new CTRL bit among the qualified crossings |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; port skew 38.1 ps at SS in func mode (limit 50 ps) | port skew 37.6 ps at SS in func mode |
| clock pin slew | 60 ps at TT | 27.1 ps | 27.1 ps |
| slew, capacitance, fanout | library limits | electrical check passes; worst slew 319.0 ps at SS (limit 320 ps) | electrical check passes; worst slew 319.0 ps at SS |
| outline | about 2:1, 52% at start, fixed at RTL freeze | die 292.46 x 147.42 um (43,115 um2), core 290.30 x 145.26 um, as fixed at RTL freeze; own outline check passes | same outline (frozen check passes); own outline check passes |
| size | about 48,000 placed cells, 18 macros | 66,416 cells in the sign-off count (54,516 synthesized), 18 macros | 66,810 cells, 18 macros |
| ECO | at most 300 cells added or moved near the decide logic; clock tree, pins, macros and placement frozen | | **408 added (313 logic, 3 flops, 90 repair buffers, 2 hold buffers), 0 moved, 14 removed, 52 rev A cells resized by the threshold swap (own check: 460 counted); goal and own check fail** (listed in signoff/pending); frozen check passes with the new flops and removed cells excepted |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes | own check passes |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; 0 router markers; routing check passes | 0 router markers; routing check passes |
| SLVT share | at most 25% of cells | 1.26% (835 of 66,416 cells, own check) | 1.74% (1,160 of 66,810 cells) |
| static IR drop | at most 2% per rail | 1.50% at 153.0 mW (estimate: typical-only SRAM views) | 1.50% at 154.3 mW |
| DRC and LVS | no error class beyond a stock block's | both pass | both pass |
| equivalence | final netlist equal to the synthesized one, and to the RTL | equiv and rtl pass | equiv passes against the ECO's patched netlist; rtl passes against the patched RTL |
| scan | full scan, 8 chains | 8 chains, 8,145 scan flops; `tests/scan_shift.sh` on the final database: 16 passed | 8 chains, 8,148 scan flops; 16 passed |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | 100% |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| decide-cycle slack (own) | at least 150 ps at SS | 174.3 ps | **-50.1 ps against 0 ps for rev B; own check fails** (listed in signoff/pending) |
| clock latency spread (own bar) | at most 100 ps | 62.0 ps at SS, 50.9 ps at FF | 60.2 ps at SS, 50.0 ps at FF |
| verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed, lock compared); own checks 7 of 7 | SIGNOFF OPEN (27 passed; slack and goals open, both listed); own checks 6 of 7, ECO check fails; not signed off |

After the polish stage, the swap stage gives the SL variant of their master to the slowest stage on each path within 5 ps of the setup limit and to the drivers of pins within 5 ps of the slew limit; flops keep their masters. In signoff-13 the polish stage left setup at -12.2 ps on three endpoints fed by `rc_req_ready`, and the swap stage swapped 3 cells and 3 slew drivers and took it to +8.1 ps at SS (runs/signoff-13.rst).

Rev B's rule comes from one unacknowledged flag per result-queue slot, formed from that slot's registers and selected by the read pointer, as the design review asked (doc/design_review.rst, RB-1 to RB-10), and rev A's decide logic is expanded on the flags up to a set point of rev A's required times. In signoff-13 the ECO stage proved its 282 patched endpoints equal to the patched netlist. Its decide cycle was -92.9 ps after global route, -94.3 ps after the route, and -50.1 ps after the threshold swap of 69 cells, 52 of them rev A cells, which the own count of 460 allows.

## Known weaknesses

- Rev B is not signed off. On this rev A placement its rule paths run from `u_decide.ack_seq_q` (x = 274 um) west to the slot compares, east to the credit logic near x = 265 um and back west to the window pointers near x = 80 um, so they cross the die about twice. In signoff-13 it misses setup at SS by 52.8 ps (runs/signoff-13.rst). A placement that holds the credit counter, `next_seq` and the window pointers in the center column and moves `ack_seq_q` to the result slots was judged only at global route, on an estimate that read 31 ps optimistic on this placement. There it took the ECO's decide cycle from -62.3 ps to +30.3 ps, but it doubled rev A's clock latency spread after the balance stage (126.8 ps) and left 155 global-route overflow. It was not routed and is not in the tree.
- The closure stage can leave slew misses. Its `repair_design` times the nets of its new buffers without wire, and its reroute can lengthen a net that `repair_timing` touched several times over where global routing is congested. No later stage checks slew on the rerouted extraction and can buffer a net, and flops keep their masters in the swap stage. On signoff-12's databases this left 149 pins over the limit (runs/signoff-13.rst, section 1). The current placement passes with 1 ps of slew margin.
- `flow/closure_route.sh` takes only the first DRT-1231 pin of a stopped attempt into the next one, so a route that stops on two pins needs two more attempts (74 minutes for three attempts in signoff-12).
- The crossing-loop bench (`tests/loop_cdc.sh`) runs one clock alignment (10:1 with a fixed phase, no drift), so it checks the loop at one phase between the clocks only.
- The rtl check is not a full proof: 267 registers' next states are undecided and rest on the command's 64 random runs of 20,000 cycles (signoff-13, rev A). They are 235 registers of the lane hashes (`crc_term_q`, `fp_term_q`, `fp_value`) and 32 of `u_link_tx.link_tx_data`. The equiv check proves the final netlist against the synthesized one in full.
- The closure reroute moves clock wires near its changes, and the polish stage repairs the hold paths that this moves. The incremental router can stop on DRT-1231 on an unchanged pin. `flow/closure_route.sh` then starts it again in a new session with the stuck pin's nets unrouted.
- The scan flush needs 1 ps of delay on flop outputs in its zero-delay simulation, since the leaf balance gives chain neighbours different numbers of tree buffers.
- The bench accepts a reference to an entry evicted up to nine decisions earlier, the largest distance that the pipeline allows. Its rule for taking CRC_ERROR counts only frames already sent, while the interface counts every decided frame, and the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame.
- Surviving mutants: in signoff-13, rev A's draw left 10 (bit 8 of `ack - frame` tied to 0 at the input of the completion unit's compare `16'(ack - frame) < 16'h8000`) and control mutant 109 (`access_any` of cache bank 2 stuck at 1). `tests/mutant_proofs.sh` proves 10 equivalent with a SAT run on that compare (it reads only bit 15), and its self-test sees the proof fail with bit 15 tied instead. 109 only loads an address register in idle cycles, which no output uses. Of earlier draws, 14 (the scan enable of the DROPPED counter's clock gate stuck at 1) and 94 (`record1_seq[0]` of a completion write) are equivalent by reasoning, not by proof: the extra clock edges load the same count, and `record1_seq[0]` is always the inverse of `record0_seq[0]` after reset. 16 (the top bit of CRC_ERRORS) can differ but needs 2^31 error reports, far beyond any bench run.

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

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. Make pins 8 threads for rev A's stages and for the ECO's. In signoff-13 one `make signoff` of both revisions took 4 hours 43 minutes: rev A's stages 2 hours 18 minutes, its sign-off run 25 minutes and its own scripts 10, and rev B's patch, route, threshold swap and views 61 minutes, its sign-off run 35 minutes and its own scripts 9 (runs/signoff-13.rst). The ECO's stages, like rev A's, rerun only when the content of their inputs changes. The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order, region density, clock latency spread and the decide-cycle slack are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
