# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top by unit](doc/layout.png)

The picture is the routed layout of rev A from release run signoff-9 at commit bb33f81 (made by `make layout-image` from its final DEF). Standard cells are coloured by unit, macros are outlined and labelled by kind, and the clock tree is shown by its buffers, clock gates and trunk wiring; signal wiring is not drawn. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Revisions

Both revisions are built by `make signoff`. Rev A is the revision to instantiate, and it was signed off at commit bb33f81: in release run signoff-9 (runs/signoff-9.rst) the sign-off command ended in SIGNOFF PASS, and the scan flush, the four-state test and all seven of the project's own target checks passed. Rev B is the ECO that adds the acknowledgment rule behind `CTRL.ACK_RULE`. It is built, routed and checked by the same make, on rev A's database of signoff-9, but it is not signed off, as given below and listed in signoff/pending. `make signoff` therefore ends with a non-zero status.

Rev A's RTL was frozen at commit 1a1666b and changed at ba4f1d0 and e32291c to mend two defects at the ports: `rc_port` counts a SYNC acknowledgment that arrives in the SYNC's own handshake cycle, and `cfg_sync` keeps the crossing loop's handshake across a core reset. Rev B carries both mends. Every ECO and closure script in flow/ runs in `make signoff`. The present layout left none of them unused, and no metal ECO was made.

Since commit 3e71c3b the placement holds the decide stage's registers in the center column, so that rev B's rule paths stay short (runs/place-6.rst). The rev A database that make builds now differs from signoff-9's, and no `make signoff` has run at this commit yet. The figures below are those of the last sign-off runs, on the earlier placement, and they are not those of the current commit.

signoff-9 ran in a fresh clone with build/ linked to an empty folder and 8 threads, beside the locked limits. Rev A's stages up to the polish stage ran at 69682b2, and the swap stage and every later stage at bb33f81, which adds that stage. Make reran only the stages whose inputs changed between the two. Rev B's figures below are from signoff-11 (runs/signoff-10.rst): `make signoff-revb` at c2d3b5d in a fresh clone over a copy of signoff-9's build folder, which reran rev B's patch, route, threshold swap, views, sign-off run and own scripts on signoff-9's rev A database, unchanged by content.

## Targets and results

The targets of the requirements are listed against the measured figures of both revisions below. Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks. Rev A's figures are from signoff-9 and rev B's from signoff-11.

| target | required | rev A (signoff-9) | rev B (signoff-11) |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | +8.1 ps WNS (func), TNS 0; +133.9 ps at TT, +203.1 ps at FF | **-60.1 ps WNS (func) at SS, 103 endpoints, TNS -3.07 ns** (listed in signoff/pending); +133.5 ps at TT, +202.9 ps at FF |
| hold at FF | slack >= 0 | +9.9 ps WNS (func and shift) | +6.7 ps WNS (func and shift) |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup +424.7 ps at SS, hold +9.9 ps at FF | setup +423.0 ps at SS, hold +6.7 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | same constraints; sdc check passes |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes | crossings check passes, with the new CTRL bit among the qualified crossings |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; port skew 38.1 ps at SS in func mode (limit 50 ps) | port skew 37.6 ps at SS in func mode |
| clock pin slew | 60 ps at TT | 27.1 ps | 27.1 ps |
| slew, capacitance, fanout | library limits | electrical check passes; worst slew 319.0 ps at SS (limit 320 ps) | electrical check passes; worst slew 319.0 ps at SS |
| outline | about 2:1, 52% at start, fixed at RTL freeze | die 292.46 x 147.42 um (43,115 um2), core 290.30 x 145.26 um, as fixed at RTL freeze; own outline check passes | same outline (frozen check passes); own outline check passes |
| size | about 48,000 placed cells, 18 macros | 66,416 cells in the sign-off count (54,516 synthesized), 18 macros | 66,811 cells, 18 macros |
| ECO | at most 300 cells added or moved near the decide logic; clock tree, pins, macros and placement frozen | | **409 added (313 logic, 3 flops, 91 repair buffers, 2 hold buffers), 0 moved, 14 removed, 51 rev A cells resized by the threshold swap (own check: 460 counted); goal and own check fail** (listed in signoff/pending); frozen check passes with the new flops and removed cells excepted |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes | own check passes |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; 0 router violations | 0 router markers; routing check passes |
| SLVT share | at most 25% of cells | 1.26% (835 of 66,416 cells, own check) | 1.74% (1,160 of 66,811 cells) |
| static IR drop | at most 2% per rail | 1.50% at 153.0 mW (estimate: typical-only SRAM views) | 1.50% at 154.3 mW |
| DRC and LVS | no error class beyond a stock block's | both pass | both pass |
| equivalence | final netlist equal to the synthesized one, and to the RTL | equiv and rtl pass | equiv passes against the ECO's patched netlist; rtl passes against the patched RTL |
| scan | full scan, 8 chains | 8 chains, 8,145 scan flops; `tests/scan_shift.sh` on the final database: 16 passed | 8 chains, 8,148 scan flops; 16 passed |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | 100% |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| decide-cycle slack (own) | at least 150 ps at SS | 174.3 ps | **-58.4 ps against 0 ps for rev B; own check fails** (listed in signoff/pending) |
| clock latency spread (own bar) | at most 100 ps | 62.0 ps at SS, 50.9 ps at FF | 60.2 ps at SS, 50.1 ps at FF |
| verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed, lock compared); own checks 7 of 7 | SIGNOFF OPEN (27 passed; slack and goals open, both listed); own checks 6 of 7, ECO check fails; not signed off |

Rev A is signed off by the sign-off command: the whole run ended in SIGNOFF PASS with the lock compared, and the scan flush (16 of 16), the four-state test (55 of 55) and the own target checks (7 of 7) passed. The floorplan takes the core and die fixed at RTL freeze as given, so the outline does not follow the synthesized area. After the polish stage, the swap stage gives the SL variant of their master to the slowest stage on each path within 5 ps of the setup limit and to the drivers of pins within 5 ps of the slew limit. In signoff-9 it swapped 6 cells and took setup at SS from -12.2 ps to +8.3 ps on the flow's own extraction (runs/signoff-9.rst, section 3).

Rev B is not signed off. The rule comes from one unacknowledged flag per result-queue slot, formed from that slot's registers and selected by the read pointer, as the design review asked (doc/design_review.rst, RB-1 to RB-10), and rev A's decide logic is expanded on the flags up to a set point of rev A's required times. The ECO is proved equal to the patched netlist and passes equiv, rtl, frozen, hold, the bench, coverage and mutants. On signoff-9's rev A placement it misses setup, because rev A's decide logic spreads over 200 um there: `ack_seq_q` sits near the east edge, the result slots 90 to 170 um west of it, rev A's flag region beside `ack_seq_q` again, and the window pointers and insert state near x = 80 um, so the rule's paths cross the die about twice (runs/signoff-10.rst, section 1). With the selects at the set point placed at their rev A loads, the ECO judged its decide cycle at -107.4 ps after global route, the route left -164.1 ps at SS, and the threshold swap after the route took it to -60.1 ps with 51 rev A cells given their SL variant, where it stops so that the own count of added, moved and resized cells stays at 460. It adds 409 cells against the 300 allowed. On signoff-8's rev A placement the same approach met setup at +11.5 ps with 461 added cells (runs/signoff-8.rst). The own decide-cycle check holds rev B to the sign-off requirement of 0 ps, while rev A keeps its 150 ps bar.

## Known weaknesses

- No sign-off run has been made at the current commit, whose placement holds the decide registers in the center column (runs/place-6.rst). Rev A's routed timing and rev B's decide cycle on that placement are not known.
- Rev B misses setup at SS by 60.1 ps and the ECO limit (409 cells added, 460 in the own count with the 51 rev A cells that the threshold swap resized) on signoff-9's rev A placement, where rev A's decide logic is spread over 200 um. The per-slot rule needed about 250 cells for the compares and the buffering of `ack_seq_q` alone on the earlier placement (runs/eco-5.rst). Placing the compares at `ack_seq_q` shortened the path by 26 ps after global route but added 138 buffers (runs/signoff-10.rst).
- Rev A's setup and slew margins are small: +8.1 ps on the path from `rc_req_ready` to the rc unit's read gate, and 319.0 ps against the 320 ps slew limit on `net5745`, both after the swap stage. The closure stage's hold repair puts buffers on input paths with little setup slack, and the swap stage recovers what the reroute then takes (runs/signoff-9.rst, section 3).
- The crossing-loop bench (`tests/loop_cdc.sh`) runs one clock alignment (10:1 with a fixed phase, no drift), so it checks the loop at one phase between the clocks only.
- The rtl check of both revisions is not a full proof: about 267 compare points in the lane hashes (`crc_term_q`, `fp_term_q`) rest on the command's 20,000 random cycles. The equiv check proves the final netlists against the synthesized ones in full.
- The closure reroute moves clock wires near its changes, and the polish stage repairs the hold paths that this moves. The incremental router can stop on DRT-1231 on an unchanged pin. `flow/closure_route.sh` then starts it again in a new session with the stuck pin's nets unrouted.
- The scan flush needs 1 ps of delay on flop outputs in its zero-delay simulation, since the leaf balance gives chain neighbours different numbers of tree buffers.
- The bench accepts a reference to an entry evicted up to nine decisions earlier, the largest distance that the pipeline allows. Its rule for taking CRC_ERROR counts only frames already sent, while the interface counts every decided frame, and the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame.
- Surviving mutants: the first draw of both revisions in signoff-9 left 10 (bit 8 of `ack - frame` tied to 0 at the input of the completion unit's compare `16'(ack - frame) < 16'h8000`), which `tests/mutant_proofs.sh` proves equivalent with a SAT run on that compare (it reads only bit 15), and whose self-test sees the proof fail with bit 15 tied instead. Control mutant 109 (`access_any` of cache bank 2 stuck at 1) only loads an address register in idle cycles, which no output uses. Of earlier draws, 14 (the scan enable of the DROPPED counter's clock gate stuck at 1) and 94 (`record1_seq[0]` of a completion write) are equivalent by reasoning, not by proof: the extra clock edges load the same count, and `record1_seq[0]` is always the inverse of `record0_seq[0]` after reset. 16 (the top bit of CRC_ERRORS) can differ but needs 2^31 error reports, far beyond any bench run.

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

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. In signoff-9, rev A's stages took about 3 hours 15 minutes on 8 threads (runs/signoff-9.rst). Make now pins 12 threads for rev A's stages and 8 for the ECO's, and no full run has been timed at those counts. In signoff-11, rev B's patch took 26 minutes, its route 47 minutes and its threshold swap, views, sign-off run and own scripts about 1 hour (runs/signoff-10.rst). The ECO's stages, like rev A's, rerun only when the content of their inputs changes. The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order, region density, clock latency spread and the decide-cycle slack are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
