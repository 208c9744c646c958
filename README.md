# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top by unit](doc/layout.png)

The picture is the routed layout of rev A from run signoff-5 (made by `make layout-image` from its final DEF). signoff-6 rebuilt the same database from a clean checkout. Standard cells are coloured by unit, macros are outlined and labelled by kind, and the clock tree is shown by its buffers, clock gates and trunk wiring; signal wiring is not drawn. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Revisions

Both revisions are built by `make signoff`. Rev A is signed off, and it is the revision to instantiate. Rev B, the ECO that adds the acknowledgment rule behind `CTRL.ACK_RULE`, is built, routed and checked, but it is not signed off: the ECO adds more cells than the 300 allowed, which signoff/pending lists, and signoff-7's rev B database failed routing, DRC and LVS through a fault of a new flow stage, fixed since (see below). `make signoff` therefore ends with a non-zero status, from rev B's part.

- signoff-7 (runs/signoff-7.rst): one `make signoff` from a clean checkout of commit 3e74f62, with build/ linked to an empty folder and 8 threads, built both revisions in one go (5 hours 28 minutes, exit status 2). Rev A ended in SIGNOFF PASS with 28 checks, the lock compared, and repeated every figure of signoff-6 and signoff-5. Rev B met setup for the first time (+1.1 ps at SS, own decide-cycle check +25.2 ps) and the slew limit, but ended in SIGNOFF FAIL: the pending rows of signoff-6 for setup and slew had nothing left to list (a failure for the sign-off command), the threshold-swap stage wrote its database from the session that had extracted it, which lost the router's patches and 8 wires in the GDS (routing, DRC and LVS fail), and the cell goal stays open at 452.
- Commit e0e626b, after signoff-7, extracts in a session that writes only the SPEF (as rev A's flow does) and removes the two stale pending rows. It has not been through a whole `make signoff`. Re-run at e0e626b on signoff-7's own routed rev B database (extraction, swap, GDS, views and `signoff run`, in a scratch folder; runs/signoff-7.rst, section 5), rev B passed routing, DRC, LVS, slack and electrical, 28 checks in all; only the cell goal (open) and the record check (the scratch clone's runs/signoff.csv still held signoff-6's rev B rows, which the checkout now replaces) did not pass.
- signoff-6 (runs/signoff-6.rst, commit af3349b) was the previous clean run: rev A SIGNOFF PASS, rev B setup -127.9 ps at SS.

## Targets and results

The targets of the requirements are listed against the measured figures of both revisions below. Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks. Both revisions' figures are from signoff-7 (commit 3e74f62); rev A's equal signoff-6's and signoff-5's.

| target | required | rev A (signoff-7) | rev B (signoff-7) |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | +1.1 ps WNS (func), TNS 0 | +1.1 ps WNS (func) at SS, TNS 0; +150.7 ps at TT, +211.8 ps at FF |
| hold at FF | slack >= 0 | +7.9 ps WNS (func and shift) | +7.9 ps WNS (func and shift) |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup +448.0 ps at SS, hold +7.9 ps at FF | setup +444.3 ps at SS, hold +7.9 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | same constraints; sdc check passes |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes | crossings check passes, with the new CTRL bit among the qualified crossings |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; port skew 27.6 ps at SS in func mode (limit 50 ps) | port skew 27.3 ps at SS in func mode |
| clock pin slew | 60 ps at TT | 26.6 ps | 26.5 ps |
| slew, capacitance, fanout | library limits | electrical check passes | no pin over; worst 313.4 ps at SS (limit 320 ps) |
| outline | about 2:1, 52% at start, fixed at RTL freeze | die 292.46 x 147.42 um (43,115 um2, goal at most 43,200), fixed at RTL freeze (commit 1a1666b) | same outline (frozen check) |
| size | about 48,000 placed cells, 18 macros | 65,115 cells in the sign-off count (54,841 synthesized), 18 macros | 65,559 cells, 18 macros |
| ECO | at most 300 cells added or moved near the decide logic; clock tree, pins, macros and placement frozen | | **452 added (319 logic, 125 repair buffers, 5 hold buffers, 3 flops), 0 moved, 8 removed, 8 rev A cells resized by the threshold swap (own check: 460 counted); goal and own check fail** (listed in signoff/pending); frozen check passes with the new flops and removed cells excepted |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes | own check passes |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; 0 router violations | 0 router markers; **routing check fails on signoff-7's database** (patches lost by the swap stage's database write, fixed at e0e626b) |
| SLVT share | at most 25% of cells | 1.3% (844 cells, own check) | 1.64% (1,075 of 65,559 cells) |
| static IR drop | at most 2% per rail | 1.50% at 153.2 mW (estimate: typical-only SRAM views) | 1.50% at 154.5 mW |
| DRC and LVS | no error class beyond a stock block's | both pass | **both fail on signoff-7's database** (same cause: 8 M2 wires missing from the GDS, spacing and enclosure markers), fixed at e0e626b |
| equivalence | final netlist equal to the synthesized one, and to the RTL | equiv and rtl pass | equiv passes against the ECO's patched netlist; rtl passes against the patched RTL |
| scan | full scan, 8 chains | 8 chains, 8,146 scan flops; `tests/scan_shift.sh` on the final database: 16 passed | 8 chains, 8,149 scan flops; 16 passed |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | 100%; short-reuse run: 25% of hits converted, ingest 83% |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 29 of 30 (survivor 10 proved equivalent by tests/mutant_proofs.sh), 20 of 20 |
| decide-cycle slack (own) | at least 150 ps at SS | 171.9 ps | +25.2 ps against 0 ps for rev B |
| clock latency spread (own bar) | at most 100 ps | 80.3 ps at SS, 64.7 ps at FF | 80.3 ps at SS, 67.9 ps at FF |
| verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed, lock compared) | SIGNOFF FAIL (23 passed; routing, drc, lvs failed on the swap stage's database write, slack and electrical on stale pending rows; goals open); not signed off |

Rev A is signed off: the whole run ended in SIGNOFF PASS, with the scan flush (16 of 16), the four-state test (55 of 55) and the own target checks (7 of 7) passing. The RTL is frozen at commit 1a1666b (runs/rtl_freeze.rst), and signoff-5, signoff-6 and signoff-7 repeated every figure of signoff-4 from clean checkouts, so the flow is repeatable at 8 threads.

Rev B is not signed off. The rule comes from one unacknowledged flag per result-queue slot, formed from that slot's registers and selected by the read pointer, as the design review asked (doc/design_review.rst, RB-1 to RB-10), and rev A's decide logic is expanded on the flags up to a set point of rev A's required times. The ECO is proved equal to the patched netlist and passes equiv, rtl, frozen, hold, the bench, coverage and mutants. In signoff-7 its timing is met: after the route, a threshold swap gives the SL variant of the same cell (same abstract, so no cell or wire moves) to 4 new cells and 8 rev A cells on the rule's paths and to one driver near the slew limit, which took setup at SS from -22.9 ps to +1.1 ps (runs/eco-6.rst). Two misses remain. The ECO adds 452 cells against 300, since the four slot compares and the buffers that bring `ack_seq_q` 100 um to the slots alone come to about 250 (runs/eco-5.rst); it stays listed after six attempts. And signoff-7's rev B database failed routing, DRC and LVS because the swap stage wrote it from the session that had extracted it; e0e626b extracts in a session of its own, as rev A's flow does, but has not been through a whole `make signoff`. The own decide-cycle check holds rev B to the sign-off requirement of 0 ps, while rev A keeps its 150 ps bar.

## Known weaknesses

- Rev B's size: 452 cells added against the specification's 300 (460 in the own check, which counts the 8 rev A cells that the threshold swap resized). The per-slot rule needs about 250 cells for the compares and the buffering of `ack_seq_q` alone on this placement (runs/eco-5.rst).
- The checkout is ahead of signoff-7's commit 3e74f62: b4df0f1 adds the mutant proof to `make ci`, and e0e626b changes rev B's last stages (flow/eco_extract.tcl, flow/eco_vt.tcl, mk/eco_flow.mk) and removes two stale rows from signoff/pending. A `make signoff` at the checkout rebuilds rev A as signoff-7 did; rev B with e0e626b has not been through a whole `make signoff`.
- The rtl check of both revisions is not a full proof: about 260 compare points in the lane hashes (`crc_term_q`, `fp_term_q`) rest on the command's 20,000 random cycles. The equiv check proves the final netlists against the synthesized ones in full.
- The closure reroute moves clock wires near its changes, which moved one hold path by 20 ps in signoff-3; the polish stage repairs it. The incremental router stops on DRT-1231 on unchanged pins (in signoff-5 and signoff-6, on `u_decide.push1_crc[17]/D`) and is started again in a new session with the stuck pin's nets unrouted.
- The scan flush needs 1 ps of delay on flop outputs in its zero-delay simulation, since the leaf balance gives chain neighbours different numbers of tree buffers.
- The bench accepts a reference to an entry evicted up to nine decisions earlier, the largest distance that the pipeline allows. Its rule for taking CRC_ERROR counts only frames already sent, while the interface counts every decided frame, and the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame.
- Surviving mutants: control mutant 109 (`access_any` of cache bank 2 stuck at 1) only loads an address register in idle cycles, which no output uses. Of the second draw, 14 (the scan enable of the DROPPED counter's clock gate stuck at 1) and 94 (`record1_seq[0]` of a completion write) are equivalent by reasoning, not by proof: the extra clock edges load the same count, and `record1_seq[0]` is always the inverse of `record0_seq[0]` after reset. 16 (the top bit of CRC_ERRORS) can differ but needs 2^31 error reports, far beyond any bench run. 25, 26 and 100 are now killed by test=stalls and the link check in core reset. Rev B's draw in signoff-6 and signoff-7 left 10 (bit 8 of `ack - frame` tied to 0 at the input of the completion unit's compare `16'(ack - frame) < 16'h8000`), which `tests/mutant_proofs.sh` proves equivalent with a SAT run on that compare (it reads only bit 15), and whose self-test sees the proof fail with bit 15 tied instead.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, and rumur for `make model` (Debian package, installed by hand or by `.ci/run`'s apt step).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): the CRC and four-state tests, the SAT proof of rev B's surviving mutant 10 with its self-test, the crossing-loop bench, signoff lock, design, bench, coverage and mutants, lock, design and bench of rev B, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into build/flow |
| `make cts`, `make groute`, `make route` | clock tree with scan restitch, global routing, repair on global-route parasitics |
| `make balance` | clock balance on global-route parasitics |
| `make droute`, `make closure`, `make polish`, `make final` | detailed routing, repair on extracted parasitics with an incremental reroute in new sessions, a last hold repair, fill and the final database |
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

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. In signoff-6, rev A's part of `make signoff` took 2 hours 48 minutes on 8 threads from a clean checkout, and rev B's part 97 minutes; signoff-7 took longer (see runs/signoff-7.rst). The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order, region density, clock latency spread and the decide-cycle slack are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
