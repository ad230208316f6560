# Jamalpur-LECT

Jamalpur-LECT is the low-energy cluster and supernova-burst trigger block of a liquid-argon TPC
data-selection ASIC. It reads the trigger primitives of one 1,536-wire readout unit (induction planes
`u` and `v`, collection plane `x`), labels each plane's hits into clusters as streaming connected
components over wire and tick, applies charge, size and hit-count cuts, keeps clusters seen on a
programmable number of planes within a tick window, and counts them in a ring of 256 stream-time bins
that raises a burst candidate when the running sum crosses a threshold. Cluster records, candidates
and register readback leave through an asynchronous FIFO to the DAQ link.

It is one flat block in IHP SG13G2 with 14 SRAM macros. The base revision targets 133 MHz
(7.518 ns); a second revision is to reach 138 MHz (7.246 ns) by timing ECO on the routed base.

![Units after placement](runs/67_units.png)

The picture is run 67's placement (RTL `2698058`, flow `d0d9a16`), drawn by `flow/layout_map.tcl`
and coloured by unit: plane `u`'s macros along the north edge, plane `x`'s along the south, plane
`v`'s channel tables atop and accumulators at the foot of the middle band, each of those two rows
split by a routing channel, ingress mid-west and the cuts, coincidence, burst counter and output path
in the east region. The placer puts coincidence in the middle of plane `v`'s band, plane `v`'s
channel-table logic north of its upper row and its accumulator logic south of its lower row, so
since run 67 those rows face north and south, toward their own units (CL-06,
`runs/64_macro_facing.rst`).

## Status

**Not signed off.** The RTL at this commit has not been laid out. It differs from `2698058`, the
RTL of the last finished layout, in coincidence alone (forced spans, CL-24). Every RTL change since
the second freeze (`ab4a545`) has its row in `doc/design_review.rst`; the changes up to `770ea3e`
are listed in `runs/history.md`.

Function. The testbench's 24 runs in `tb/run.sh tests` pass. Three record-level cases of the
interface were worked on for this commit:

- A survivor decided by force stays a partner of survivors of other planes decided later (CL-24).
  Its corner is kept in a forced span until every other horizon and every undecided entry lie beyond
  it plus W; before, a marking turn that started after a plane waited 12 cycles for a place released
  it, and `partner_forced` lost cluster A with a readback after each word. Cluster A is now kept at
  every pacing, and `tests/unit/run_coincidence.sh`, whose draw 7 dropped a survivor next to a forced
  one on `712a203`, passes. Six spans, two a plane, cost 119,000 um2 at the unit level. A forced
  corner that finds no span of its plane, which needs three live groups more than 2W + 1 apart, is
  given up and can be missed as a partner; the block's own forced decisions of CL-26 reach that case
  in `forced_backpressure` and `ring_admission`, and the sign-off mutants drawn in the span compares
  survive.
- Forced decisions are still taken on the block's own timing, not at the word that fills a buffer
  (CL-26, open). With twelve forced spans, before they were cut to two for area, `forced_backpressure`
  lost 260 of 1,306 records with N of 2 and 68 of 138 with N of 3 at the full input rate (470 and 60
  at `712a203`), and `partner_forced` read `FORCED` 5 against 36 at the full input rate with every
  record matching; the miss runs were not repeated on this commit before it landed. The miss runs
  now include stalls that hold ingress (counted while the output FIFO turns a word away, at least
  1,000 cycles a stalled pass), trains of the pacing and partner cases, and four more streams that
  the model never forces; on `712a203` they lose records in every full-rate and stalled pass, and
  the brief stalls of one stream (up to 2,652 link cycles) never held ingress at 48 labels, so that
  pass fails its own check. An exact mend needs a word log from ingress, each plane's root
  newest ticks kept in stream order for coincidence, and storage for every survivor of one word; a
  hold of ingress before every possible forcing word stops nearly every word of the workload with N
  of 2, which by the model leaves four undecided survivors on a plane after about half of its words
  (specification, "Coincidence and burst counter").
- Throughput under label pressure stays open (CL-33): `rate_label_pressure` reaches 8.8% of the
  rule. An early close at the cost of a handover reaches 99.5% at 48 labels and 100.0% at 64, but
  it grows each plane engine by 13%, and with it the flow check on the frozen outline puts the
  ingress column and plane `x`'s band over their 65% cell area, so it is kept as a trial patch
  (`runs/69_early_close.patch`, `runs/69_early_close.rst`) and is not in the design.

Layout. The last finished layout is run 64 (RTL `2698058`, flow `c660ad2` with
`runs/63_clock_reroute.patch`): routed in detail with no violation, repaired and finished at
-3.262 ns, TNS -655.5 ns, 1,135 endpoints and hold +0.027 ns on the flow's extraction; the
sign-off's timing checks read -3.124 ns at 817 of 44,107 endpoints with recovery and hold met
(`runs/64_macro_facing.rst`). Run 67 (flow `d0d9a16`, plane `v`'s macro rows turned toward their
own units) routed the same RTL in detail with no violation at -1.693 ns, 774 endpoints and hold
-0.023 ns on the flow's extraction; its database was not kept, so its routed repair, finish and
sign-off were never run. The last full sign-off is run 56's, of `f0c824b` (`runs/56_signoff.rst`),
which left setup, recovery, electrical and clock-slew items open. No ECO database exists.

What limits the timing is described in the run records: the clock-net detours of the global route
(mended in the flow since `50d890e`, run 63), plane `v`'s macro rows facing away from their units
(turned since run 67, `runs/64_macro_facing.rst`), a routed repair that inserts no setup buffer
(`runs/58_routed.rst`, trial patch `runs/64_routed_buffering.patch`), and logic depth in ingress's
`end_distance` and plane `v`'s decision into its channel-table macro.

This README is at the commit that carries it. Its figures name their run: run 67 (`d0d9a16`), run 65
(`3b215aa`), run 66 (`3b215aa` with `runs/62_routability.patch`), run 64 (`c660ad2` with `runs/63_clock_reroute.patch`), run 61
(`2698058`, `123bcc1`, routed repair `1921a6f`),
run 62 (`runs/62_routability.patch`), run 63 (`runs/63_clock_reroute.patch`), run 60 (`2698058`, `dc81923`)
with trial 60b (`a470497`), run 58 (`512cf24`) with trial 58c (`ce29ba8`), run 57
(`2bb8aed`), run 56 (`f0c824b`) with its sign-off and run 56b (flow `95e3158` on run 56's route), runs 50
to 54 (`cb1f7cb`, `88ff592`), run 49 (`a7199cc`), run 42 (`c16ce2c`), run 40 (`ce9bdbd`) with ECO round
1 on its detailed route, the function checks of this commit's RTL (`tb/run.sh tests`, the listed
misses, the unit tests and CI's function run: coverage and mutants), and run 28 with its ECO round 1
(`115fb1a`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, base, RTL of this commit | 7.518 ns | **not measured**: the RTL has not been synthesized in the flow or laid out | -- |
| Core clock, base, RTL `f0c824b` | 7.518 ns | **fails**: -0.803 ns after placement, -1.005 ns after the tree (worst ingress's `end_distance`); global route with no overflow after 22 congestion iterations, -10.110 ns and hold -0.288 ns before its repair, -2.078 ns, TNS -909 ns and hold +0.008 ns after it, worst coincidence's `probe_time`; routed and signed off below | run 56 |
| Core clock, base, RTL `7e6667f` | 7.518 ns | **fails**: -1.152 ns after placement, -1.402 ns after the tree, -3.176 ns, TNS -2,167 ns and hold -0.769 ns after the global route's repair (worst plane `v`'s `lookup_valid` fanout), -3.431 ns on the detailed route; -2.388 ns, TNS -1,580 ns, 2,112 endpoints and hold +0.033 ns after the routed repair, worst the cuts' held survivor into coincidence's `pending_time` | run 58 (`512cf24`) |
| Core clock, base, RTL `2698058` | 7.518 ns | **fails**: -0.791 ns, TNS -47.5 ns, 292 endpoints after placement; -0.926 ns, TNS -64.7 ns after the tree (worst ingress's `end_distance`); global route stopped with 133 overflows after 50 iterations; with less derating of the horizontal layers it routes without overflow, -11.259 ns and hold -1.450 ns before the stage's repair, -5.206 ns, TNS -1,661 ns and hold -0.717 ns after it (trial 60b), and -3.017 ns, TNS -1,278 ns and hold -0.717 ns with the stage's last `repair_design` (run 61, worst plane `v`'s FIFO into its reach registers); detailed route with 0 violations, -3.505 ns, TNS -1,389 ns, 2,088 endpoints and hold -0.596 ns on the flow's extraction (worst `u_plane_1.decided` into its channel-table macro); -3.525 ns, TNS -598 ns, 1,307 endpoints and hold +0.020 ns after the routed repair, -3.789 ns at 7.246 ns with 4.99% of the cells on failing paths; routability-driven placement -0.332 ns, tree -0.507 ns, global-route stage -3.803 ns (run 62); with the detoured clock nets routed again, -3.880 ns, TNS -624 ns and hold -0.496 ns at the end of the global-route stage (run 63), -3.262 ns, TNS -655.5 ns, 1,135 endpoints and hold +0.027 ns after the routed repair (run 64) | runs 60 (`2698058`, `dc81923`), 61 (`123bcc1`), 62 (`runs/62_routability.patch`), 63, 64, trial 60b (`a470497`) |
| Core clock, base, RTL `2698058`, this floorplan | 7.518 ns | **fails**: -0.903 ns, TNS -58.8 ns, 297 endpoints after placement; -1.099 ns after the tree; global route with no overflow, -5.734 ns and hold -0.071 ns before the stage's repair, -1.701 ns, TNS -448.0 ns and hold +0.051 ns after it, worst ingress's `stream_time` into `end_distance`; detailed route with 0 violations, -1.693 ns, 774 endpoints and hold -0.023 ns on the flow's extraction; routed repair unfinished (own figures -1.086 ns, 456 endpoints); plane `v`'s channel tables alone turned: -1.610 ns, TNS -570.5 ns (run 65) | run 67 (`d0d9a16`), run 65 (`3b215aa`) |
| Core clock, base, global route | 7.518 ns | **fails**: -3.515 ns after the stage's repair with the Metal5 estimate, TNS -560 ns, 1,224 endpoints; no overflow | run 42 (`c16ce2c`, flow `0c88083`) |
| Core clock, base, routed | 7.518 ns | **fails**: run 56 (`f0c824b`) -2.305 ns and hold -0.099 ns on the flow's extraction after two antenna rounds; -2.146 ns, TNS -919 ns, 1,370 endpoints, hold +0.041 ns after the routed repair; run 56b, the same route with the repair over half of the endpoints, -2.132 ns, TNS -677 ns, 1,139 endpoints; run 42 -3.611 ns on the flow's extraction after the antenna round, -2.462 ns after the routed repair stage (hold +0.035 ns, 0 router violations), worst plane `v`'s channel table across its macro row; run 28 -1.091 ns after its routed repair | runs 56, 56b, 42, 28 |
| Core clock, base, sign-off, RTL `2698058` | 7.518 ns | **fails**: run 64 (clock nets rerouted) -3.124 ns at the slow corner, 817 of 44,107 endpoints, TNS -505 ns, worst `u_plane_1.decided` into plane `v`'s channel-table macro (next -2.030 ns); recovery +0.535 ns and hold met; timing, placement, grid, macro and antenna checks only. Run 61 -3.382 ns at the slow corner, 924 of 44,107 endpoints, TNS -408.5 ns, worst `u_plane_1.decided` into plane `v`'s channel-table macro (next -2.2 ns); recovery -0.268 ns (17 endpoints); hold -0.24 ns at one scan input (`scan_in[4]`); timing, placement, grid, macro and antenna checks only | runs 64 (`2698058`, `c660ad2` with `runs/63_clock_reroute.patch`), 61 (flow `1921a6f`) |
| Core clock, base, sign-off, earlier RTL | 7.518 ns | **fails**: run 56 -1.990 ns at the slow corner, 957 of 44,029 endpoints, TNS -741 ns, worst `probe_time` through a 0.52 pF net routed round plane `v`'s accumulator macro; recovery -0.096 ns (16 endpoints, core reset into plane `v`'s label table); hold passes at every corner. Run 28 (RTL `e4c4950`): -0.906 ns | runs 56, 28 |
| Core clock, after ECO | 7.246 ns | **fails**: round 1 on run 56's finished base stopped in its setup repair (RSZ-0074, `runs/58_routed.rst`), the base at -2.410 ns; round 1 on run 28's routed repair -1.355 to -2.055 ns, 0.171% of the standard cells touched; round 1 on run 40's detailed route -1.513 ns on its own timing, 888 cells touched, reroute unfinished | runs 56, 28, 40 |
| Failing cells at 7.246 ns | 6% of standard cells | 4.25% on run 64's routed repair (9,456 of 222,474 cells, 1,833 endpoints); 6.52% on run 58's routed repair (14,475 of 221,885 cells, 3,061 endpoints, over the cap); 4.96% on run 56's routed repair (10,868 of 219,308 cells, 2,234 endpoints); 3.59% on run 28's repaired detailed route (7,055 of 196,690 cells); 3.32% at run 42's global route at 7.518 ns (6,854 of 206,754) | runs 58, 56, 28, 42 |
| Hold | 0 ns, slow and fast | +0.027 ns (fast) after run 64's routed repair (flow extraction); passes at every corner in run 56's sign-off; +0.041 ns (fast) after run 56's routed repair (flow extraction); +0.035 ns after run 42's routed repair stage (flow extraction); +0.046 ns fast on run 28's | runs 56, 42, 28 |
| Slew, capacitance | sign-off limits | **fails**: run 64's timing checks, 10 slew and 10 capacitance pins over at the slow corner, worst a coincidence net with an antenna diode (2.825 ns) and plane `v`'s channel-table `A_DOUT` pins (80.63 fF against 64 fF); clock slew 224.54 ps at four pins; run 56's sign-off, 10 pins over the slew limit and 11 over the capacitance limit at the slow corner, worst the coincidence net above (522 fF against 300 fF); one clock pin at 156.69 ps against 150 ps at the typical corner | run 56 |
| Clock insertion (own target) | 3.0 ns | 3.246 ns on run 28's detailed route | run 28 |
| Outline | 1.6:1, 52%, 6,773,100 um2 or less | 1.602:1, 6,624,093 um2; 55.26% starting utilization in run 56, a listed miss of `check_floorplan.py` | run 56 |
| Global routing | no overflow | 0 overflow in runs 64 and 67; 0 overflow in run 61 (33 congestion iterations), routed in detail with 0 router violations; 0 overflow in run 56, routed in detail with 0 router violations after two antenna rounds; runs 28, 40 and 42 likewise | runs 61, 56, 42, 40, 28 |
| Size | about 32,000 cells (requirements) | **fails**: 185,649 logic cells at synthesis of this commit's RTL, 57.6% utilization of the frozen outline (the flow check); 203,428 and 62.5% with the trial early close (`runs/69_early_close.rst`); 177,422 at synthesis of `2698058` (run 60), 174,190 in run 58 (`7e6667f`), 174,229 in run 56; 174,230 cells counted in run 56's sign-off against its bar of 48,000 | this commit (`make ci-flow`); runs 60, 58, 56 |
| Throughput | 99% of the rule | **fails**: `rate_label_pressure` 8.8% (CL-33; 99.5% with the trial patch `runs/69_early_close.patch`, not in the design); `rate_one_tick` 100.0% (one tick a word); workload 99.6%, `one_bank` 100.4%, `double_step` 99.1%, isolated hits 100.0% to 101.6%, `labels_full` 101.6%, `time_steps` 101.0%; 58 probe streams within the interface's burst limit of 16 cycles 99.5% to 100.0% (run 57); streams with N of 2 that force were not measured | `tb/run.sh` on this commit's RTL; run 57 on `2bb8aed` |
| Testbench | all runs pass | **fails**: the 12 sign-off runs and 12 further runs pass (`tb/run.sh tests`, in CI); `partner_kept`, `partner_forced`, `ring_admission`, `forced_pacing`, `forced_backpressure` and `forced_backpressure_n3` fail on the forced timing (CL-24 to CL-26) and `rate_label_pressure` on throughput (CL-33), as listed misses; self-test: every planted fault fails | `tb/run.sh` on this commit's RTL; CI |
| Mutants | 26 of 30, 14 of 20 in control | **fails**: 21 of 30 (24 of 30 on `c9ac8b3`; the draw moved with the new logic): survivors 2, 27 and 30 in upper-bit prefix nodes of the forced spans' compares, and 6, 8, 13, 19, 22 and 28 as studied in `runs/55_mutants.rst`; control 16 of 20 passes (survivors 93 and 99 in the span compares, 101 and 103); coverage passes | `make function` on this commit |
| Sign-off, base at 133 MHz | SIGNOFF PASS | **not signed off**: run 56 (`f0c824b`) passed 22 checks (lvs, routing, gatesim, equiv, crossings, power, ir, coverage, bench among them) and left slack, electrical, clocks, size and mutants open; its drc check had not ended after three hours, so the run gave no verdict (`runs/56_signoff.rst`). Run 58 (`7e6667f`) was judged by the timing, placement, grid, macro and antenna checks only: setup misses by 2.237 ns at 1,715 endpoints, hold and recovery pass, and antenna (one net), electrical and clocks fail (`runs/58_routed.rst`). Runs 61 and 64 (current RTL) were judged by the same checks: slack, electrical and clocks open, the others pass; on run 64 clocks fail only on four pins' slew (`runs/61_global_route.rst`, `runs/64_macro_facing.rst`); the other checks were not run on it, where CI runs lock, design, bench, coverage and mutants, and `signoff run --early` on the placed database | runs 56, 58, 61, 64; CI |
| Sign-off, ECO at 138 MHz | SIGNOFF PASS | never run: no ECO database of a routed base has been signed off; round 1 on run 56 stopped in its setup repair (RSZ-0074). `make signoff` now runs `signoff run signoff/lect_eco.toml` and the ECO cell, macro and self-test checks after the base | -- |

## Closed and open

Closed:

- Specification, interface, integration notes and the design-review table (`doc/`), with the
  closure findings CL-01 to CL-33.
- Python reference model and its cases at 48 labels, the RTL at full size, the testbench with
  twelve sign-off runs and further runs, unit testbenches with their mutants, and proofs of the
  timing changes up to the second freeze (`tests/equiv/`, `make proofs`).
- The port-level defects CL-20 and CL-27 to CL-32, each with a run or unit test that fails on the RTL
  before its fix.
- Throughput at one tick a word (`rate_one_tick`, 100.0%, CL-33 in part), and the interface's burst
  limit of 16 cycles on one plane over the stream's own pace, within which 58 probe streams reach
  99.5% to 100.0% of the rule (run 57).
- A full sign-off of run 56 (`f0c824b`): every check other than slack, electrical, clocks, size and
  mutants passes (`runs/56_signoff.rst`).
- The paths that failed in run 58, restructured in the plane engines, closer, ingress, burst counter,
  coincidence and cuts without changing a register's function; each changed module is proven equal
  to the RTL before it (`tests/equiv/run_rtl_equiv.sh`), and run 60's placement and tree are the best
  so far.
- Mutant 27 (the closer's next-block carry): the `labels` sign-off run ends with the one-tick
  throughput case, which falls to 67.6% of the rule with the mutant.
- `make proof-horizon` runs again on the current plane engine (25 cycles), after a proof by
  induction that the plane FIFO keeps every rule the horizon harness assumes.
- The flow from synthesis to GDS with settings split by stage, unit and congestion pictures, the ECO
  stage and hand-off views of both revisions, `make place-route-check` for judging placements, and
  optional placement fences (none in the flow).
- The clock-net reroute of the global-route stage (`50d890e`): on run 64 the sign-off's recovery,
  hold and port-register spread items pass, which the detoured clock nets had failed in run 61.
- Plane `v`'s macro rows facing their own units (run 67's floorplan), checked by
  `make check-floorplan` against the placed cells of each unit.
- Own checks, each seen to fail on a bad input: floorplan and region density, clock insertion and
  port-register spread, scan shift through all 8 chains, four-state check, document check, flow logs,
  ECO cells touched, frozen macros and the 7.246 ns margin count.

Open, each with its row in `signoff/pending` or `doc/design_review.rst`:

- Layout and sign-off of the current RTL at both revisions. The RTL of this commit has only been
  synthesized and placed by the flow check. The last finished layout is run 64 (RTL `2698058`, flow `c660ad2` with
  `runs/63_clock_reroute.patch`), routed, repaired and finished at -3.262 ns; run 67 (flow `d0d9a16`)
  was routed in detail at -1.693 ns on the flow's extraction, but its database was not kept, so it
  has no routed repair, finish or sign-off. No full sign-off of `2698058` or later RTL has run. The
  flow from a clean checkout to the routed repair takes about five hours. ECO round 1 on run 56's
  finished base stopped in its setup repair with RSZ-0074, so the ECO level has no database.
- Setup. Run 56's sign-off misses 7.518 ns by 1.990 ns at 957 endpoints, and recovery by 0.096 ns;
  run 58's routed repair reads -2.388 ns on the flow's extraction. The routed repair inserts no setup
  buffer, because it reads SPEFs without a parasitics source for the resizer (RSZ-0075 on every
  buffering try, EST-0027), and a mend tried on a copy makes its closing global route stop with
  GRT-0116 (`runs/58_routed.rst`). A second mend (`runs/64_routed_buffering.patch`, not in the
  flow) buffers on a placement estimate and routes the changed nets with a full global route; on run
  61's route its own figures go from -3.071 to -2.546 ns and from 1,012 to 691 endpoints, but it was
  stopped before the stage ended and has no extracted result (`runs/64_macro_facing.rst`).
  The worst path goes through a coincidence net that the router takes round plane `v`'s upper
  accumulator macro (0.52 pF for pins 220 um apart), which neither repair buffers, because
  coincidence spills into the middle band (runs 44 to 47). About 400 endpoints started at ingress's
  TICK_GAP register, now copied in each plane engine (not yet measured past placement). Plane `v`'s
  rows face their units since run 67, but 734 nets still cross them, and plane `u`'s closer spills
  south of plane `v`'s west channel table (CL-06).
- Forced survivors as partners (CL-24): forced corners are kept in twelve spans, four a plane; a
  corner that finds no span of its plane (five live groups more than 2W + 1 apart) is given up and
  can be missed as a partner. The block's own forced decisions reach that case in
  `forced_backpressure` and `ring_admission`.
- Forced decisions are taken on the block's own timing, not at the word that filled a buffer, so
  forced flags differ from the interface's rule and records are lost: `forced_backpressure`, which
  the interface never forces, lost 260 of 1,306 records at the full input rate (N 2) and 68 of 138
  (N 3) with twelve forced spans, and `partner_forced` read `FORCED` 5 against 36 at the full input
  rate (CL-26); not repeated on this commit. Holding
  ingress before every possible forcing word (`013d751`, not kept) cannot meet the throughput rule,
  since by the model the workload with N of 2 leaves four undecided survivors on a plane after
  about half of its words. An exact mend needs a word log from ingress, each plane's root newest
  ticks kept in stream order for coincidence and storage for every survivor of one word
  (specification, "Coincidence and burst counter"). `forced_backpressure`'s stalled passes do not
  hold ingress back, so the run does not test backpressure itself. The coincidence run's
  `late_partner` case passes only while 20 or fewer dropped clusters stand ahead of the partner; at
  24 it meets the same limit.
- Mutants below the bar: 21 of 30 on this commit, where the forced spans' upper-bit compare nodes
  (2, 27, 30) are new survivors; the control-logic bar passes with 16 of 20. The `jump` run's `far_bin_end` case catches mutant 96 only
  in rounds where the lower survivor lands at the ring's first place, so a timing change can lose it
  (`runs/60_mutants.rst`).
- Size: 185,649 logic cells at synthesis of this commit against about 32,000 (177,422 for
  `2698058`), and the frozen outline is now 57.6% utilized at the start against the plan's 52%.
- Throughput under label pressure (`rate_label_pressure`, 8.8%, CL-33). The early close of the trial
  patch reaches 99.5%, but does not fit the frozen outline's region densities with the forced spans
  (`runs/69_early_close.rst`), and in a unit timing check its floor-test register ends 2.7 ns behind
  the lookup's match register.
- Electrical and clock-slew items of run 56's sign-off (CL-08, CL-09); on run 64, 10 slew and 10
  capacitance pins (a coincidence net, plane `v`'s channel-table outputs) and clock slew up to
  224.54 ps at four pins, while the port registers' spread passes since the clock nets are routed
  again; and the horizon's
  first-edge corner, checked by a bounded run only (CL-17): `make proof-horizon` (outside CI) holds
  `horizon_exact` for 25 cycles, deeper runs time out, and one spoiled copy
  (`corner_present_time`) is not caught. The plane FIFO's comment gives its rebuilt time as exact
  within 2^14 ticks, the specification and the FIFO proof 2^15.
- The bin-close fix's one-plane-a-cycle check rests on a timing argument, not a proof (CL-20), and
  the output FIFO's reset margins assume both reset paths within one link period (CL-31).
- The global router reported an edge usage of 65,535 (GRT-0228, a counter that wraps) on run 56's
  placement with ideal clocks, so `make place-route-check` stopped there; the flow's own global
  route after the tree did not meet it.

The status before the second freeze, with every earlier finding, is kept in `runs/history.md`.

## Test command

    make ci

It runs the document check and its self-test, the model's self-test and case check, the unit
testbenches, the testbench self-test, the further bench runs that must pass (`tb/run.sh tests`), the
bin-close streams against the model, the four-state check and its self-test, the proof of the
closer's due-tick copies and its self-test (`make proofs`), `signoff run signoff/lect.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with its checks, the scan
shift simulation on the placed netlist and `signoff run --early` on the placed database (`make
ci-flow`). The function checks and the flow run side by side (`make -j2`). `.ci/run` calls it on a
clean checkout; the last CI runs took about 61 minutes, against an aim of 20.

`make signoff` builds both levels from a clean checkout to GDS (clock tree, global and detailed
routing, fill, GDS, routed reports, the ECO rounds and hand-off views), runs every own check with the
ECO cell, macro and self-test checks, then `signoff run signoff/lect.toml` and `signoff run
signoff/lect_eco.toml`, and fails when either level fails. It takes many hours; `runs/` records each
run.

Other targets: `make synth floorplan power place cts route route-repair final gds` (one checkpoint
database per stage under `build/lect/`), `make reports routed-reports handoff`, `make bench` (every
testbench run with the listed misses), `make place-route-check`, `python3 model/make_cases.py`
(rewrites `tests/cases/`), `make power-feed` (rewrites the IR feed points in
`signoff/lect.feed.toml` from the grid).

## Tools

- `signoff` (the machine's sign-off command; only SIGNOFF PASS is signed off).
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout's Python module, Verilator, Icarus Verilog,
  Python 3.11 (standard library, with docutils for the documents), the IHP SG13G2 kit in
  `$PDK_ROOT` and the platform files of the OpenROAD flow scripts for IHP SG13G2 in `$FLOW_HOME`
  (layer map and extraction rules, read where they lie).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `lect_top` at the top |
| `tb/` | top-level testbench and its run script |
| `tests/cases/` | streams and expected results written by `model/make_cases.py` |
| `tests/unit/` | unit testbenches and the unit area script |
| `tests/scan/` | scan shift simulation of a netlist |
| `tests/xcheck/` | four-state Icarus simulation of the control outputs |
| `tests/equiv/` | module equivalence of an RTL change |
| `model/` | reference model, case generator and model self-test |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow's own checks |
| `signoff/` | sign-off configuration, locked limits, IR feed points and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and a record of each run that decided something |
