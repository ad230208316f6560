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

**Not signed off.** The RTL was frozen a second time at commit `ab4a545`. Since then the RTL has
changed for each failing test or report. The changes up to `770ea3e` are listed in
`runs/history.md`, and every change has its row in `doc/design_review.rst` (CL-16 to CL-33). The
last round fixed port-level defects:

- coincidence keeps a survivor's partner until every survivor that needs it is decided, except a
  survivor decided by force once a plane has waited 12 cycles for a place (`partner_forced`), and
  holds at most 4 places a plane with undecided, unsent or uncounted entries, which ends a deadlock
  with the ring full (CL-24, CL-25);
- a plane's decision term follows its registered plane time, so a waiting hit no longer holds its
  horizon back (CL-26, `horizon_lag`);
- the closer's read-order assertion compares full times (CL-27);
- a channel-table sweep pass takes as reference the oldest hit still to write its entry, so no entry
  reaches 512 ticks unread (CL-28);
- the burst counter keeps the carry past 2^62 in its ends and reaches (CL-29);
- a core reset ends the link after the record on it, the disturbed record count reaches the link
  side after the drain, and the FIFO macro's write port moves only at clock edges (CL-30 to CL-32);
- bins close on horizons of one stream point: a hit behind a timestamp keeps its plane's decision
  term on, and a hit that could lower a horizon below a reachable bin end waits for the block to
  drain (CL-20, `carry_pair_early` and `bin_close_point` now pass).

Since then the closer steps its due tick over the empty ticks of its block of eight, so
`rate_one_tick` reaches 100.0% of the throughput rule (CL-33); ingress forms its two distances to
the open bin's end side by side (proven equal to the module before); and plane `v`'s channel-table
and accumulator rows are each split by a routing channel (240 and 192 um). A mend of the forced
decisions that keeps the interface's rule was built and not kept, for its cost in throughput (CL-26).

Run 56 is a clean build of `f0c824b` to GDS, with the first full sign-off of that RTL
(`runs/56_signoff.rst`). The sign-off passes lvs, routing, gatesim, equiv, crossings, power, ir,
coverage, bench and the other checks listed there, and leaves setup (-1.990 ns at the slow
corner, 957 of 44,029 endpoints), recovery (-0.096 ns, 16 endpoints), electrical and clock-slew items
open. Its worst path runs through one coincidence net routed round plane `v`'s accumulator macro.

Since `f0c824b` the RTL has changed in two steps, neither of which changes a port or the function.
Each plane engine keeps its own registered copy of TICK_GAP (`7e6667f`), because the one register in
ingress drove a buffer tree across the die that led about 400 failing endpoints of run 56. Then the
paths that failed in run 58 were restructured so that late terms meet the last select of their cone
(plane engines, closer, ingress, burst counter, coincidence and cuts, specification "Revision and
freeze", thirteenth and fourteenth changes); every changed module is proven equal to the RTL before
it. The `labels` sign-off run now ends with the one-tick throughput case, which catches mutant 27, and
the `jump` run's new `far_bin_end` case catches mutants 96 and 108 (`runs/60_mutants.rst`). The
interface states the burst limit of its throughput rule (run 57). Two testbench runs,
`partner_forced` and `forced_backpressure`, reproduce the forced decisions' defects at the ports and
are listed misses.

Run 58 (`512cf24`, RTL `7e6667f`) was routed and repaired: -2.388 ns and 2,112 failing endpoints at
7.518 ns, 0.24 ns worse than run 56, with hold met (`runs/58_routed.rst`). Its routed repair inserted
no setup buffer, because the stage reads SPEFs without giving the resizer a parasitics source; a
mend tried on a copy makes the stage's closing global route stop, so it is not in the flow. Run 60
(`2698058`, the restructured RTL) gives the best placement and tree figures so far (-0.791 and
-0.926 ns, against -1.152 and -1.402 ns in run 58), but its global route ended with 133 overflows
after 50 iterations, near the west ends of planes `u` and `x`. With less derating of Metal3 (0.45
for 0.5) and of Metal4 and Metal5 (0.1 for 0.15), the same tree routes without overflow (trial 60b,
`a470497`), at -5.206 ns after the stage's repair against run 58's -3.176 ns (TNS -1,661 against
-2,167 ns), worst coincidence's `count_valid` into the burst counter's `open_count`
(`runs/60_timing_changes.rst`).

The flow now takes that derating and runs `repair_design` once more after the global-route stage's
last incremental route, which had left 288 pins over the slew limit. Run 61 (run 60's tree, flow
`123bcc1`) ends the stage at -3.017 ns, TNS -1,278 ns and hold -0.717 ns, and routes in detail with no
violations, at -3.505 ns, TNS -1,389 ns, 2,088 endpoints and hold -0.596 ns on the flow's extraction
(run 58: -3.431 ns). After the routed repair and finish, the sign-off's timing checks read -3.382 ns
at 924 of 44,107 endpoints (TNS -408.5 ns, against run 58's -2.237 ns at 1,715 endpoints), with one
macro data input alone below -2.3 ns, recovery -0.268 ns at 17 endpoints and hold -0.24 ns on one
scan input; the antenna check is clean (`runs/61_global_route.rst`). What limits it is the clock
tree: the global route detours the tree's nets to several times their span (a 295 um trunk net
routed with 3,262 um), clock arrival grows 1.3 to 1.75 ns from the tree stage's estimate, and the hold
repair against the skew that follows puts delay cells on 890 of the 2,093 failing setup paths, 589 of
which would pass without them. The same detours cause run 58's clock-slew and port-register misses.
Routing the detoured clock nets again on the settled usage (run 63) cuts the hold misses at the
first global route from 2,065 to 130 endpoints and halves the stage's TNS (-623.5 ns), though its
worst path ends 0.86 ns worse (-3.880 ns); the flow does this since `50d890e`. Run 64 routed run 63
in detail (0 violations) and finished it at -3.262 ns, TNS -655.5 ns, 1,135 endpoints and hold
+0.027 ns (run 61: -3.525 ns, 1,307 endpoints, +0.020 ns), and at 7.246 ns 4.25% of the cells lie on
failing paths (`runs/64_macro_facing.rst`).

Its worst path, like run 61's, runs from a gate north of plane `v`'s channel-table row round the
row's end to the macro's data input, because plane `v`'s rows faced the middle of the band while the
placer puts their units' cells on the other side (6,820 of 7,343 channel-table cells north of the
upper row, 5,621 of 6,338 accumulator cells south of the lower row). Since run 67 the flow turns both
rows toward their units. On the same synthesis the global-route stage then ends at -1.701 ns, TNS
-448.0 ns and hold +0.051 ns (run 63: -3.880 ns, -623.5 ns, -0.496 ns), with 5.3% less wire and no
pin over the slew or capacitance limit; the worst paths are now ingress's `stream_time` into its
`end_distance` and plane `v`'s FIFO counters. Run 67 routes in detail with no violation and reads
-1.693 ns, 774 endpoints and hold -0.023 ns on the flow's extraction (run 64: -4.151 ns), and its
routed repair's own figures are -1.086 ns, TNS -110.3 ns and 456 endpoints; that stage, finish and
sign-off had not ended at this commit.
Routability-driven placement (run 62, `runs/62_routability.patch` on
`248bc51`, not in the flow) gives the best placement and tree so far (-0.332 and -0.507 ns), but ends the global-route stage at -3.803 ns for the same reason
(`runs/61_global_route.rst`). The routed repair now clears decap beside a gate that breaks the antenna
rule before its diode goes in, and stops if a net is left over the limit; run 61's finished database
passes the antenna check.

This README is at the commit that carries it. Its figures name their run: run 67 (`d0d9a16`), run 65
(`3b215aa`), run 66 (`3b215aa` with `runs/62_routability.patch`), run 64 (`c660ad2` with `runs/63_clock_reroute.patch`), run 61
(`2698058`, `123bcc1`, routed repair `1921a6f`),
run 62 (`runs/62_routability.patch`), run 63 (`runs/63_clock_reroute.patch`), run 60 (`2698058`, `dc81923`)
with trial 60b (`a470497`), run 58 (`512cf24`) with trial 58c (`ce29ba8`), run 57
(`2bb8aed`), run 56 (`f0c824b`) with its sign-off and run 56b (flow `95e3158` on run 56's route), runs 50
to 54 (`cb1f7cb`, `88ff592`), run 49 (`a7199cc`), run 42 (`c16ce2c`), run 40 (`ce9bdbd`) with ECO round
1 on its detailed route, the function checks of `2698058` (`tb/run.sh all`) and `c9ac8b3` (CI's
function run: `tb/run.sh tests`, coverage and mutants), and run 28 with its ECO round 1 (`115fb1a`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, base, this RTL (`f0c824b`) | 7.518 ns | **fails**: -0.803 ns after placement, -1.005 ns after the tree (worst ingress's `end_distance`); global route with no overflow after 22 congestion iterations, -10.110 ns and hold -0.288 ns before its repair, -2.078 ns, TNS -909 ns and hold +0.008 ns after it, worst coincidence's `probe_time`; routed and signed off below | run 56 |
| Core clock, base, RTL `7e6667f` | 7.518 ns | **fails**: -1.152 ns after placement, -1.402 ns after the tree, -3.176 ns, TNS -2,167 ns and hold -0.769 ns after the global route's repair (worst plane `v`'s `lookup_valid` fanout), -3.431 ns on the detailed route; -2.388 ns, TNS -1,580 ns, 2,112 endpoints and hold +0.033 ns after the routed repair, worst the cuts' held survivor into coincidence's `pending_time` | run 58 (`512cf24`) |
| Core clock, base, RTL `2698058` | 7.518 ns | **fails**: -0.791 ns, TNS -47.5 ns, 292 endpoints after placement; -0.926 ns, TNS -64.7 ns after the tree (worst ingress's `end_distance`); global route stopped with 133 overflows after 50 iterations; with less derating of the horizontal layers it routes without overflow, -11.259 ns and hold -1.450 ns before the stage's repair, -5.206 ns, TNS -1,661 ns and hold -0.717 ns after it (trial 60b), and -3.017 ns, TNS -1,278 ns and hold -0.717 ns with the stage's last `repair_design` (run 61, worst plane `v`'s FIFO into its reach registers); detailed route with 0 violations, -3.505 ns, TNS -1,389 ns, 2,088 endpoints and hold -0.596 ns on the flow's extraction (worst `u_plane_1.decided` into its channel-table macro); -3.525 ns, TNS -598 ns, 1,307 endpoints and hold +0.020 ns after the routed repair, -3.789 ns at 7.246 ns with 4.99% of the cells on failing paths; routability-driven placement -0.332 ns, tree -0.507 ns, global-route stage -3.803 ns (run 62); with the detoured clock nets routed again, -3.880 ns, TNS -624 ns and hold -0.496 ns at the end of the global-route stage (run 63), -3.262 ns, TNS -655.5 ns, 1,135 endpoints and hold +0.027 ns after the routed repair (run 64) | runs 60 (`2698058`, `dc81923`), 61 (`123bcc1`), 62 (`runs/62_routability.patch`), 63, 64, trial 60b (`a470497`) |
| Core clock, base, RTL `2698058`, this floorplan | 7.518 ns | **fails**: -0.903 ns, TNS -58.8 ns, 297 endpoints after placement; -1.099 ns after the tree; global route with no overflow, -5.734 ns and hold -0.071 ns before the stage's repair, -1.701 ns, TNS -448.0 ns and hold +0.051 ns after it, worst ingress's `stream_time` into `end_distance`; detailed route with 0 violations, -1.693 ns, 774 endpoints and hold -0.023 ns on the flow's extraction; routed repair unfinished (own figures -1.086 ns, 456 endpoints); plane `v`'s channel tables alone turned: -1.610 ns, TNS -570.5 ns (run 65) | run 67 (`d0d9a16`), run 65 (`3b215aa`) |
| Core clock, base, global route | 7.518 ns | **fails**: -3.515 ns after the stage's repair with the Metal5 estimate, TNS -560 ns, 1,224 endpoints; no overflow | run 42 (`c16ce2c`, flow `0c88083`) |
| Core clock, base, routed | 7.518 ns | **fails**: run 56 (`f0c824b`) -2.305 ns and hold -0.099 ns on the flow's extraction after two antenna rounds; -2.146 ns, TNS -919 ns, 1,370 endpoints, hold +0.041 ns after the routed repair; run 56b, the same route with the repair over half of the endpoints, -2.132 ns, TNS -677 ns, 1,139 endpoints; run 42 -3.611 ns on the flow's extraction after the antenna round, -2.462 ns after the routed repair stage (hold +0.035 ns, 0 router violations), worst plane `v`'s channel table across its macro row; run 28 -1.091 ns after its routed repair | runs 56, 56b, 42, 28 |
| Core clock, base, sign-off, this RTL | 7.518 ns | **fails**: run 64 (clock nets rerouted) -3.124 ns at the slow corner, 817 of 44,107 endpoints, TNS -505 ns, worst `u_plane_1.decided` into plane `v`'s channel-table macro (next -2.030 ns); recovery +0.535 ns and hold met; timing, placement, grid, macro and antenna checks only. Run 61 -3.382 ns at the slow corner, 924 of 44,107 endpoints, TNS -408.5 ns, worst `u_plane_1.decided` into plane `v`'s channel-table macro (next -2.2 ns); recovery -0.268 ns (17 endpoints); hold -0.24 ns at one scan input (`scan_in[4]`); timing, placement, grid, macro and antenna checks only | runs 64 (`2698058`, `c660ad2` with `runs/63_clock_reroute.patch`), 61 (flow `1921a6f`) |
| Core clock, base, sign-off, earlier RTL | 7.518 ns | **fails**: run 56 -1.990 ns at the slow corner, 957 of 44,029 endpoints, TNS -741 ns, worst `probe_time` through a 0.52 pF net routed round plane `v`'s accumulator macro; recovery -0.096 ns (16 endpoints, core reset into plane `v`'s label table); hold passes at every corner. Run 28 (RTL `e4c4950`): -0.906 ns | runs 56, 28 |
| Core clock, after ECO | 7.246 ns | **fails**: round 1 on run 56's finished base stopped in its setup repair (RSZ-0074, `runs/58_routed.rst`), the base at -2.410 ns; round 1 on run 28's routed repair -1.355 to -2.055 ns, 0.171% of the standard cells touched; round 1 on run 40's detailed route -1.513 ns on its own timing, 888 cells touched, reroute unfinished | runs 56, 28, 40 |
| Failing cells at 7.246 ns | 6% of standard cells | 4.25% on run 64's routed repair (9,456 of 222,474 cells, 1,833 endpoints); 6.52% on run 58's routed repair (14,475 of 221,885 cells, 3,061 endpoints, over the cap); 4.96% on run 56's routed repair (10,868 of 219,308 cells, 2,234 endpoints); 3.59% on run 28's repaired detailed route (7,055 of 196,690 cells); 3.32% at run 42's global route at 7.518 ns (6,854 of 206,754) | runs 58, 56, 28, 42 |
| Hold | 0 ns, slow and fast | +0.027 ns (fast) after run 64's routed repair (flow extraction); passes at every corner in run 56's sign-off; +0.041 ns (fast) after run 56's routed repair (flow extraction); +0.035 ns after run 42's routed repair stage (flow extraction); +0.046 ns fast on run 28's | runs 56, 42, 28 |
| Slew, capacitance | sign-off limits | **fails**: run 64's timing checks, 10 slew and 10 capacitance pins over at the slow corner, worst a coincidence net with an antenna diode (2.825 ns) and plane `v`'s channel-table `A_DOUT` pins (80.63 fF against 64 fF); clock slew 224.54 ps at four pins; run 56's sign-off, 10 pins over the slew limit and 11 over the capacitance limit at the slow corner, worst the coincidence net above (522 fF against 300 fF); one clock pin at 156.69 ps against 150 ps at the typical corner | run 56 |
| Clock insertion (own target) | 3.0 ns | 3.246 ns on run 28's detailed route | run 28 |
| Outline | 1.6:1, 52%, 6,773,100 um2 or less | 1.602:1, 6,624,093 um2; 55.26% starting utilization in run 56, a listed miss of `check_floorplan.py` | run 56 |
| Global routing | no overflow | 0 overflow in runs 64 and 67; 0 overflow in run 61 (33 congestion iterations), routed in detail with 0 router violations; 0 overflow in run 56, routed in detail with 0 router violations after two antenna rounds; runs 28, 40 and 42 likewise | runs 61, 56, 42, 40, 28 |
| Size | about 32,000 cells (requirements) | **fails**: 177,422 cells at synthesis (run 60, `2698058`), 174,190 in run 58 (`7e6667f`), 174,229 in run 56; 174,230 cells counted in run 56's sign-off against its bar of 48,000 | runs 60, 58, 56 |
| Throughput | 99% of the rule | **fails**: `rate_label_pressure` 8.8% (CL-33); `rate_one_tick` 100.0% (one tick a word); workload 99.6%, `one_bank` 100.4%, `double_step` 99.1%, isolated hits 100.0% to 101.6%, `labels_full` 101.6%, `time_steps` 101.0%; 58 probe streams within the interface's burst limit of 16 cycles 99.5% to 100.0% (run 57) | `tb/run.sh all`, `f0c824b`; run 57 on `2bb8aed` |
| Testbench | all runs pass | **fails**: the 12 sign-off runs and 12 further runs pass (`tb/run.sh tests`, in CI); `partner_kept`, `partner_forced`, `ring_admission`, `forced_pacing`, `forced_backpressure` and `rate_label_pressure` fail as listed misses (CL-24 to CL-26, CL-33); self-test: every planted fault fails | `tb/run.sh all`, `2698058`; CI, `c9ac8b3` |
| Mutants | 26 of 30, 14 of 20 in control | **fails**: 24 of 30 on `c9ac8b3` (survivors 6, 8, 13, 19, 21 and 26, studied in `runs/55_mutants.rst`; 27 is now caught by the `labels` run); control 18 of 20 passes (survivors 99 and 101; 96 and 108, new draws in coincidence's restructured compares, are caught by the `jump` run's new `far_bin_end` case, `runs/60_mutants.rst`); coverage passes | CI's function run on `c9ac8b3` |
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
  limit of 16 cycles on one plane over the stream's own pace, within which 58 probe streams reach 99.5% to 100.0% of the rule
  (run 57).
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

- Layout and sign-off of the current RTL at both revisions. Run 64 (`2698058`, the clock-net
  reroute) is routed, repaired and finished at -3.262 ns; run 67 (the flow's floorplan, plane `v`'s
  rows turned toward their units) is routed in detail at -1.693 ns on the flow's extraction, and its
  routed repair, finish and sign-off had not ended at this commit. No full sign-off of the current RTL has run. The flow from a clean checkout
  to the routed repair takes about five hours. ECO round 1 on run 56's finished base stopped
  in its setup repair with RSZ-0074, so the ECO level has no database.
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
- Forced survivors as partners (CL-24, `partner_forced`): a survivor decided by force is released
  once a plane has waited 12 cycles for a place, and a survivor decided later within W misses it.
  The interface can need about 30 forced corners of one plane at once, more than the ring holds. A
  map of forced corners by tick mends it, but the one built (2,048 ticks a plane, 6,144 flops) adds
  about 670,000 um2 and is not part of the design (`runs/59_partner_map.rst`); one of 1,024 ticks
  adds about 359,000 um2 and still fails a unit case.
- Forced decisions are taken on the block's own timing, not at the word that filled a buffer, so
  forced flags differ from the interface's rule and records are lost: `forced_backpressure`, which
  the interface never forces, loses 470 of 1,306 records at the full input rate (N 2), and seeded
  stall streams lose 28 to 99 of about 1,300. Three mends were tried: the horizon change (kept), the
  close-key order (not built) and holding the word after a possible forcing word until the block is
  idle (`013d751`, not kept: dense streams with N of 2 fall to 1.7% of the throughput rule). An
  exact mend needs stream positions on survivors, each plane's horizon at every position and a merge
  in stream order in coincidence (specification, "Coincidence and burst counter"; CL-24 to CL-26).
  `forced_backpressure`'s stalled passes do not yet hold ingress back, so the run does not test
  backpressure itself. The coincidence
  run's `late_partner` case passes only while 20 or fewer dropped clusters stand ahead of the
  partner; at 24 it meets the same limit.
- Throughput under label pressure (`rate_label_pressure`, 8.8%, CL-33): a forced close waits for a
  scan pass and the sweep over its wires before its labels are free.
- Mutants below the bar (24 of 30); the control-logic bar passes with 18 of 20. The `jump` run's
  `far_bin_end` case catches mutant 96 only in rounds where the lower survivor lands at the ring's
  first place (4 of 24 rounds), so a timing change can lose it (`runs/60_mutants.rst`).
- Size: 177,422 cells at synthesis (run 60) against about 32,000.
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
