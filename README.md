# Ponderosa-DWM

Ponderosa-DWM is the inline deduplicating write-mirror engine of one controller of a dual-controller all-flash array. It takes host writes on two 256-bit ingest lanes, folds every 512-byte segment into a CRC-64 fingerprint, looks it up in a 4,096-entry fingerprint cache held in eight SRAMs, and mirrors the segment to the partner controller over a 256-bit link, in full as a 17-beat data frame or, on a hit, as a one-beat reference frame. Host completions are released in order once the partner and the metadata engine have acknowledged. The block is `dwm_top`, implemented flat in ASAP7 at 1.0 GHz with 18 SRAM macros.

![Routed layout of dwm_top by unit](doc/layout.png)

The picture is the routed layout of rev A from run signoff-8 (made by `make layout-image` from its final DEF). Standard cells are coloured by unit, macros are outlined and labelled by kind, and the clock tree is shown by its buffers, clock gates and trunk wiring; signal wiring is not drawn. The eight cache macros and the two completion macros sit in the north band, the eight segment-buffer macros of the two lanes in the south band above their own pins, and the south pins run lane 0, lane 1, link out, link in, reference count and completions from west to east.

## Revisions

Both revisions are built by `make signoff`. Rev A is signed off by the sign-off command, and it is the revision to instantiate. Its RTL, frozen at commit 1a1666b, was changed at ba4f1d0 and e32291c to mend two defects at the ports: `rc_port` now counts a SYNC acknowledgment that arrives in the SYNC's own handshake cycle, and `cfg_sync` keeps the crossing loop's handshake across a core reset, so the status snapshot is never loaded while the APB side may be capturing it (runs/signoff-8.rst, section 1). Rev B, the ECO that adds the acknowledgment rule behind `CTRL.ACK_RULE`, carries both mends. It is built, routed and checked, and every check of the sign-off command passes, but it is not signed off: the ECO adds 461 cells against the 300 allowed, which signoff/pending lists. `make signoff` therefore ends with a non-zero status, from rev B's ECO cell check and from the own outline check of both revisions.

- signoff-8 (runs/signoff-8.rst): both revisions from synthesis, in a clean checkout of commit e32291c with build/ linked to an empty folder and 8 threads, as `make signoff-reva` and then `make signoff-revb`, with rev B's synthesis and patch started beside rev A's sign-off run (14:53 to 18:37). Rev A ended in SIGNOFF PASS with 28 checks, the lock compared, setup +24.9 ps at SS. Its own outline check fails: the floorplan derives the core from the synthesized area, and the new RTL's smaller netlist gave a core one row (0.27 um) lower than the outline fixed at RTL freeze. Rev B ended in SIGNOFF OPEN with 28 checks passed and the cell goal open, setup +11.5 ps at SS after the threshold swap. Its first sign-off run failed the frozen check, whose exceptions still named the rev A cells that the ECO removed from the old rev A database; 47b3b56 names the eleven that it removes from the new one, and the sign-off run of rev B was repeated on the same databases.
- signoff-7 (runs/signoff-7.rst, commit 3e74f62) was the last run before the mends: rev A SIGNOFF PASS at +1.1 ps, rev B SIGNOFF FAIL through a fault of the threshold-swap stage, fixed at e0e626b.

## Targets and results

The targets of the requirements are listed against the measured figures of both revisions below. Timing is the sign-off command's, on its own extraction of the routed database, with 5% OCV and propagated clocks. Both revisions' figures are from signoff-8 (commit e32291c).

| target | required | rev A (signoff-8) | rev B (signoff-8) |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | +24.9 ps WNS (func), TNS 0; +149.8 ps at TT, +208.7 ps at FF | +11.5 ps WNS (func) at SS, TNS 0; +151.8 ps at TT, +210.3 ps at FF |
| hold at FF | slack >= 0 | +12.3 ps WNS (func and shift) | +11.4 ps WNS (func and shift) |
| scan shift mode | 100 MHz, setup and hold >= 0 | setup +425.9 ps at SS, hold +12.3 ps at FF | setup +425.0 ps at SS, hold +11.4 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in constraints/func.sdc and shift.sdc; sdc check passes | same constraints; sdc check passes |
| APB clock | 100 MHz, asynchronous | 10 ns; crossings bounded by set_max_delay; crossings check passes | crossings check passes, with the new CTRL bit among the qualified crossings |
| port budgets | ingest 400, link out 450, link in 450, rc 550, completions 500, APB 4,000 ps | in the SDC through at_mean_arrival; port skew 31.6 ps at SS in func mode (limit 50 ps) | port skew 31.6 ps at SS in func mode |
| clock pin slew | 60 ps at TT | 28.7 ps | 28.7 ps |
| slew, capacitance, fanout | library limits | electrical check passes | no pin over; worst 300.1 ps at SS (limit 320 ps) |
| outline | about 2:1, 52% at start, fixed at RTL freeze | **die 292.46 x 147.15 um (43,036 um2, goal at most 43,200), one row lower than the outline fixed at RTL freeze (292.46 x 147.42 um, commit 1a1666b); own outline check fails** | same outline as rev A (frozen check passes); own outline check fails as for rev A |
| size | about 48,000 placed cells, 18 macros | 64,707 cells in the sign-off count (54,516 synthesized), 18 macros | 65,157 cells, 18 macros |
| ECO | at most 300 cells added or moved near the decide logic; clock tree, pins, macros and placement frozen | | **461 added (306 logic, 3 flops, 150 repair buffers, 2 hold buffers), 0 moved, 11 removed, 21 rev A cells resized by the threshold swap (own check: 482 counted); goal and own check fail** (listed in signoff/pending); frozen check passes with the new flops and removed cells excepted |
| south pin order | lane 0, lane 1, link out, link in, rc, completions | own check passes | own check passes |
| routing layers | M1 to M7 | signals on M2 to M7, supplies up to M7; 0 router violations | 0 router markers; routing check passes |
| SLVT share | at most 25% of cells | 0.76% (491 cells, own check) | 1.27% (826 of 65,157 cells) |
| static IR drop | at most 2% per rail | 1.53% at 151.5 mW (estimate: typical-only SRAM views) | 1.53% at 152.7 mW |
| DRC and LVS | no error class beyond a stock block's | both pass | both pass |
| equivalence | final netlist equal to the synthesized one, and to the RTL | equiv and rtl pass | equiv passes against the ECO's patched netlist; rtl passes against the patched RTL |
| scan | full scan, 8 chains | 8 chains, 8,145 scan flops; `tests/scan_shift.sh` on the final database: 16 passed | 8 chains, 8,148 scan flops; 16 passed |
| sustained ingest at 60% hits | at least 99% (bench_ingest_pct) | 100% | 100%; short-reuse run: 25% of hits converted, ingest 83% |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30 (one more proved equivalent by the command), 20 of 20 |
| decide-cycle slack (own) | at least 150 ps at SS | 176.0 ps | +21.5 ps against 0 ps for rev B |
| clock latency spread (own bar) | at most 100 ps | 51.6 ps at SS, 38.8 ps at FF | 51.6 ps at SS, 38.9 ps at FF |
| verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed, lock compared) | SIGNOFF OPEN (28 passed; goals open on the cell count); not signed off |

Rev A is signed off by the sign-off command: the whole run ended in SIGNOFF PASS, with the scan flush (16 of 16) and the four-state test (55 of 55) passing. Of the own target checks, 6 of 7 pass, and the outline check fails by the one row above, because the floorplan derives the outline from the synthesized area instead of taking the frozen one (runs/signoff-8.rst, section 3). signoff-5, signoff-6 and signoff-7 repeated every figure of signoff-4 from clean checkouts, so the flow is repeatable at 8 threads; signoff-8 is the first run of the mended RTL.

Rev B is not signed off. The rule comes from one unacknowledged flag per result-queue slot, formed from that slot's registers and selected by the read pointer, as the design review asked (doc/design_review.rst, RB-1 to RB-10), and rev A's decide logic is expanded on the flags up to a set point of rev A's required times. The ECO is proved equal to the patched netlist and passes equiv, rtl, frozen, hold, the bench, coverage and mutants. Its timing is met: after the route, a threshold swap gives the SL variant of the same cell (same abstract, so no cell or wire moves) to the cells on the failing paths, 21 rev A cells in signoff-8, which took setup at SS from -50.8 ps to +11.5 ps (runs/eco-6.rst, runs/signoff-8.rst). One miss remains: the ECO adds 461 cells against 300, since the four slot compares and the buffers that bring `ack_seq_q` 100 um to the slots alone came to about 250 (runs/eco-5.rst). The own decide-cycle check holds rev B to the sign-off requirement of 0 ps, while rev A keeps its 150 ps bar.

## Known weaknesses

- Rev B's size: 461 cells added against the specification's 300 (482 in the own check, which counts the 21 rev A cells that the threshold swap resized). The per-slot rule needed about 250 cells for the compares and the buffering of `ack_seq_q` alone on rev A's placement (runs/eco-5.rst).
- The checkout is ahead of signoff-8's commit e32291c by the crossing-loop bench and its `make ci` step (a5f7537), documents, this run's records and 47b3b56, which renames the frozen check's exceptions in rev B's sign-off configuration; rev B's sign-off run of signoff-8 was repeated with it. No stage of the flow and no constraint changed after e32291c.
- The outline is derived, not fixed: flow/floorplan.tcl computes the core from the synthesized cell area at 52% and rounds it to whole rows, so the mended RTL's netlist, 325 cells smaller, gave a die of 292.46 x 147.15 um instead of the 292.46 x 147.42 um fixed at RTL freeze, and the own outline check fails for both revisions. Taking the frozen outline as given needs a new run of both revisions.
- The crossing-loop bench (`tests/loop_cdc.sh`) runs one clock alignment (10:1 with a fixed phase, no drift), so it checks the loop at one phase between the clocks only. The longest release-to-capture time seen is 57.3 ns.
- The rtl check of both revisions is not a full proof: about 260 compare points in the lane hashes (`crc_term_q`, `fp_term_q`) rest on the command's 20,000 random cycles. The equiv check proves the final netlists against the synthesized ones in full.
- The closure reroute moves clock wires near its changes, which moved one hold path by 20 ps in signoff-3; the polish stage repairs it. The incremental router stops on DRT-1231 on unchanged pins (in signoff-5 to signoff-7 on `u_decide.push1_crc[17]/D`, in signoff-8 on `u_rc.g_entry[8].entry[21]/SE`) and is started again in a new session with the stuck pin's nets unrouted.
- The scan flush needs 1 ps of delay on flop outputs in its zero-delay simulation, since the leaf balance gives chain neighbours different numbers of tree buffers.
- The bench accepts a reference to an entry evicted up to nine decisions earlier, the largest distance that the pipeline allows. Its rule for taking CRC_ERROR counts only frames already sent, while the interface counts every decided frame, and the errored-range flag of the completion unit relies on CRC_ERROR being taken only for an outstanding frame.
- Surviving mutants: control mutant 109 (`access_any` of cache bank 2 stuck at 1) only loads an address register in idle cycles, which no output uses. Of the second draw, 14 (the scan enable of the DROPPED counter's clock gate stuck at 1) and 94 (`record1_seq[0]` of a completion write) are equivalent by reasoning, not by proof: the extra clock edges load the same count, and `record1_seq[0]` is always the inverse of `record0_seq[0]` after reset. 16 (the top bit of CRC_ERRORS) can differ but needs 2^31 error reports, far beyond any bench run. 25, 26 and 100 are now killed by test=stalls and the link check in core reset. Rev B's draw in signoff-8 left no survivor. Its draw in signoff-6 and signoff-7 left 10 (bit 8 of `ack - frame` tied to 0 at the input of the completion unit's compare `16'(ack - frame) < 16'h8000`), which `tests/mutant_proofs.sh` proves equivalent with a SAT run on that compare (it reads only bit 15), and whose self-test sees the proof fail with bit 15 tied instead.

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

build/ may be a link to a folder elsewhere; every result is rebuilt from the committed files. In signoff-8, rev A's part of `make signoff` took 2 hours 30 minutes on 8 threads from a clean checkout, and rev B's part, with its synthesis and patch started beside rev A's sign-off run, ended 75 minutes after rev A's (runs/signoff-8.rst). The block is one flat level, so no flat-timing script across levels is needed. SLVT share, outline, pin order, region density, clock latency spread and the decide-cycle slack are measured by the project's own script because the sign-off command does not measure them; the SDC sets no clock-path slew limit, so that part of the script only confirms it.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and cycle behaviour
- doc/design_review.rst: review of the plan and its fixes
- doc/protocol_models.rst: the Murphi models and their findings
- doc/integration.rst: notes for SoC integration
- runs/: one table of runs and a record of each run that decided something
