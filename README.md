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

![Units on the detailed route](runs/42_routed_units.png)

The picture is run 42's detailed route before its antenna round (RTL `c16ce2c`, flow `0c88083`),
drawn by `flow/layout_map.tcl` and coloured by unit: plane `u`'s macros along the north edge, plane
`x`'s along the south, plane `v`'s channel tables atop and accumulators at the foot of the middle
band, ingress mid-west and the cuts, coincidence, burst counter and output path in the east region.
Plane `v`'s logic lies in three parts: north-east of its channel-table row in plane `u`'s band,
round coincidence in its own band, and south of its accumulator row (CL-06).

## Status

**Not signed off.** The RTL was frozen a second time at commit `ab4a545` (LABELS 48, the label
handover, one next-bin burst counter with the `BIN_WIDTH` range, the ingress and coincidence timing
changes and the clock-gate enable flop). Eleven changes have been made since, each for a report or a
failing test:

- the closer compares both candidate due ticks with the floor before the step (`e717542`);
- the plane's idle test leaves out the events that already mark the plane busy (`e4c4950`);
- the closer's room test is a register (`8717586`);
- a handover may take a root due against the hit in lookup (`250c79e`, which brings `labels_full`
  from 53.6% to 101.6%);
- the closer's search reads four kept copies of the due tick (`8e68c8f`, `36c534f`);
- the accumulator's stage 1 selects its source last (`7fc5112`);
- the horizon compares are registered one edge ahead (`99e45f8`);
- the closer registers the ages for its due-tick step (`147dfbe`);
- each horizon check of the burst counter replaces its plane's pass (`9873e9e`, `c8af561`), which
  ends the `bin_hold` deadlock (CL-18);
- a hit waiting on its plane keeps the plane's decision term on, so that the plane's horizon never
  leads the interface's (`3178228`), which stops bins closing early behind a queued hit (CL-19);
- in the channel table a hit that reads its own dirty word serves as that word's sweep visit, clean
  groups of eight words pass in one step and a pass begun while time held starts again when time
  moves, and the burst counter's probe step sets the bin again on a count (`b601bd3`, `e99e465`).
  This brings `one_bank` from 87.7% to 100.4% and `double_step` from 93.2% to 99.1% of the
  throughput rule (CL-21, CL-22). It adds 390 flops and about 5,300 cells, and deepens the
  channel-table macros' data and enable inputs (6 to 13 and 12 to 16 logic levels in the unit
  alone).

No layout has been built from the last two changes. All but the handover change, the pass change,
the last two changes and the horizon's first-edge corner are proven equal. The outline is fixed: die
3,257.28 x 2,033.64 um (6,624,093 um2), now at 53.66% starting utilization against the planned 52%.
Since run 34 each macro clock pin has its own buffer above the register leaves, and since run 38
each clock-gate enable register is clocked through a delay cell.

One bench run outside `design.json` fails on the current RTL and stays in as a listed miss of
`tb/run.sh all`: in `carry_pair_early` one timestamp makes two bins closable across the 2^40 carry
and the block closes only the first, because the burst counter compares horizons taken at different
points of the stream (CL-20).

Run 42 is a clean build of RTL `c16ce2c` (with the pass change, before the waiting-hit change)
with flow `0c88083`. Its global route takes Metal5 at 2.5 times the platform's capacitance, fitted
on run 40, where the old estimate had read the 100 worst routed endpoints 1.47 ns better than the
extraction (CL-23, `make estimate-check`). Run 42's global route reads -3.515 ns after the stage's
repair and its detailed route -3.611 ns on the flow's extraction after one antenna round (-3.610
ns, TNS -356 ns, 681 endpoints before it; 0 router violations), so the global route now predicts the
routed slack within about 0.1 ns. The routed repair stage took it to -2.462 ns and hold to +0.035 ns on the flow's extraction
(0 router violations, 0 antenna nets after one antenna round; -2.535 ns on the stage's own timing
before its reroute). The worst path is plane
`v`'s channel-table logic split across its own macro row: it loops 1.8 mm round the row's end, and 5,764 of plane `v`'s cells lie in plane `u`'s band (CL-06,
`runs/42_metal5_estimate.rst`). Run 40 (RTL `ce9bdbd`) missed by 2.086 ns after its detailed route
and by 1.249 ns after its routed repair stage's sizing on its own estimate (`runs/40_routed.rst`).
Run 28 (RTL `e4c4950`) remains the only routed database that had a full sign-off: setup missed by
0.906 ns at the slow corner, hold and recovery passed at every corner, DRC, LVS, routing, gate-level
simulation and power passed, electrical and clock slew were open, and IR passed on regenerated feed
points (0.14% static drop on VDD). This README is at the commit that carries it; its figures name
their run, and the newest come from run 42 (`c16ce2c`, flow `0c88083`), run 40 (`ce9bdbd`, flow
`78637d1`) with ECO round 1 on its detailed route, the function checks at the commit that merges the
channel-table change (`770ea3e`), and run 28 with its ECO round 1 (`115fb1a`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, base, global route | 7.518 ns | **fails**: -3.515 ns after the stage's repair with the Metal5 estimate, TNS -560 ns, 1,224 endpoints (run 42); with the platform's Metal5 value -0.605 ns after the stage's repair, TNS -13 ns (runs 38 and 40 alike), -0.320 ns and TNS -7.6 ns with 77 failing capture registers clocked through delay cells (`make capture-trial` on run 40), worst plane `u`'s `decision_time` to `root_before_decision`, the clock-gate enable at -0.317 ns (run 38); -1.003 ns without the enable register's clock delay, 0.83 ns of skew on the enable (run 35); no overflow | runs 42 (`0c88083`), 40 (`78637d1`), 38 (`4bf16a8`), 35 (`ce9bdbd`) |
| Core clock, base, after the tree | 7.518 ns | **fails**: -0.075 ns, TNS -0.36 ns (run 35); -1.019 ns before the three RTL changes (run 32) | runs 35, 32 |
| Core clock, base, placement | 7.518 ns | **fails**: -0.021 ns, TNS -0.05 ns (run 35); -0.056 ns with ABC sizing without wire loads (run 36, not kept); -0.709 ns before the three RTL changes (run 32) | runs 35, 36, 32 |
| Core clock, base, routed | 7.518 ns | **fails**: run 42 -3.611 ns on the flow's extraction after its antenna round (-3.610 ns, TNS -356 ns, 681 endpoints before it), -2.462 ns after the routed repair stage (flow extraction, hold +0.035 ns, 0 router violations), worst plane `v`'s channel table across its macro row; run 40 -2.086 ns on the flow's extraction (TNS -419 ns, 835 endpoints), -1.249 ns after the routed repair stage's sizing on its own estimate; run 28 -1.091 ns, TNS -166 ns, 410 endpoints after the routed repair stage, worst plane `u`'s closer due tick and plane `v`'s channel table (-2.132 ns before the stage); flow extraction, RTL before the three changes | runs 42 (`0c88083`), 40 (`78637d1`), 28 (`87c69b6`) |
| Core clock, base, sign-off | 7.518 ns | **fails**: -0.906 ns at the slow corner, 261 of 42,487 endpoints, TNS -116 ns, worst plane `v`'s channel table (RTL `e4c4950`); hold and recovery pass at every corner | run 28, `115fb1a` |
| Core clock, after ECO | 7.246 ns | **fails**: round 1 on run 28's routed repair took -1.355 to -2.055 ns (TNS -382 to -367 ns, 1,301 to 1,024 endpoints), worst plane `v`'s channel table after the reroute, 0.171% of the standard cells touched, flops, macros and straps unchanged, 0 router violations | run 28 round 1, `115fb1a` |
| Failing cells at 7.246 ns | 6% of standard cells | 3.59% on run 28's repaired detailed route (1,301 endpoints, 7,055 of 196,690 cells, WNS -1.355 ns), 4.38% before its repair; 2.54% at run 38's global route (756 endpoints, 5,243 of 206,510 cells, WNS -0.869 ns) | runs 28, 38 |
| Hold | 0 ns, slow and fast | +0.035 ns after run 42's routed repair stage (flow extraction); -0.278 ns fast on run 42's detailed route before it (-0.276 ns, 59 endpoints before its antenna round); +0.050 ns fast after run 40's routed repair stage (-0.093 ns before it); +0.046 ns at the fast corner and +0.086 ns slow on run 28's repaired detailed route (-0.110 ns before the stage); -0.126 ns fast at run 38's global route, before its routed repair; -0.139 ns fast in run 12's sign-off | runs 42, 40, 28, 35, 12 |
| Clock insertion (own target) | 3.0 ns | 3.246 ns at plane `u`'s `plane_time[25]` on run 28's detailed route; 4.08 ns routed in run 12 | runs 28, 12 |
| Outline | 1.6:1, 52%, 6,773,100 um2 or less | 1.602:1, 6,624,093 um2; 53.66% starting utilization on the current RTL, a listed miss of `check_floorplan.py` (52.26% before the three RTL changes), which passes otherwise | runs 35, 32 |
| Region density after placement | 65% or less | 51.9% to 57.5% over 5 regions | run 35 |
| Global routing | no overflow | 0 overflow (runs 28, 32, 34, 35, 38, 40, 42); runs 28, 40 and 42 routed in detail with 0 router violations | runs 42, 40, 28 |
| Size | 320,000 cells (lock) | passes in run 28's sign-off (155,314 cells counted); 165,609 logic cells on the current RTL (run 35) | runs 28, 35 |
| Throughput | 99% of the rule | workload 99.6%, `one_bank` 100.4% (87.7% before the eleventh change), `double_step` 99.1% (93.2%), isolated hits 101.6% on each plane and 100.0% on all three, 101.6% with all 48 labels held in open clusters (`labels_full`), `time_steps` 101.0% | `tb/run.sh all`, `770ea3e` |
| Testbench | all runs pass | **fails**: 12 of 12 sign-off runs and the further runs `bin_hold`, `queued_hit`, `one_bank` and `double_step` pass; `carry_pair_early` fails as a listed miss (CL-20); self-test: every planted fault fails | `tb/run.sh all`, `770ea3e` |
| Mutants | 26 of 30, 14 of 20 in control | **fails**: 23 of 30 (5 caught by `carry_pair`, 27 by `full_buffer`); control 18 of 20 passes; coverage 98.81% of lines, 97.51% of branches | runs 43, 39; `770ea3e` |
| Sign-off | SIGNOFF PASS | run 28's full sign-off had not ended when these figures were taken: 21 checks pass (drc, lvs, routing, gatesim, power, equiv, bench among them); slack, electrical and clocks are open; ir could not run on the old feed points and passes on the new ones in a run of its own; size failed only on its old pending row; rtl and mutants had not reported; the last finished one is run 12's (`SIGNOFF OPEN`) | run 28, `115fb1a` |

## Closed and open

Closed:

- Specification, interface, integration notes and the design-review table (`doc/`), with the
  closure findings CL-01 to CL-23.
- Python reference model and its cases at 48 labels, the RTL at full size with the second freeze,
  the testbench with twelve sign-off runs (throughput with all 48 labels held at 101.6% since the
  handover change), unit testbenches with their mutants, and proofs of each timing change
  (`tests/equiv/`, `make proofs`).
- The flow from synthesis to GDS with settings split by stage (`flow/settings/`), the derived and
  fixed outline (`flow/outline.tcl`), unit and congestion pictures (`flow/layout_map.tcl`), long-net
  buffering before the global route, a repair slew limit of 0.75 ns before routing, the ECO stage
  and hand-off views of both revisions (`make eco`, `make handoff`).
- Own checks, each seen to fail on a bad input: floorplan and region density, clock insertion and
  port-register spread, scan shift through all 8 chains, four-state check, flow logs, ECO cells
  touched, frozen macros and the 7.246 ns margin count (`make eco-margin`).

Open, each with its row in `signoff/pending` or `doc/design_review.rst`:

- Setup. Run 42's detailed route misses by 3.611 ns on the flow's extraction, and its global route
  predicted -3.515 ns with the Metal5 estimate; after the routed repair stage it misses by 2.462 ns. The worst paths are plane `v`'s channel-table logic
  split across its own macro row (`coverage_gap`, `dirty`), plane `u`'s idle and enable logic from
  ingress's plane FIFO (`stable_cycles`, `quiet_passes`, `idle`, -2.17 ns), and plane `u`'s
  `decision_time` to `root_before_decision` (CL-05, CL-06, CL-17). Plane `v` lies in three parts
  across its two macro rows, and the floorplan has no channel for the nets between them (CL-06).
  Clocking failing capture registers later through delay cells gained 0.29 ns on run 40's global
  route in a trial that writes no database; inside the global-route stage it crashed the router.
- Hold is met after run 40's routed repair (+0.050 ns fast, own estimate) and on run 28's (+0.046
  ns), and passed at every corner in run 28's sign-off. Plane `v`'s accumulator macro inputs keep
  slews up to 1.63 ns against 0.60 ns after the routed repair on run 40 (CL-09).
- Clock insertion above the own 3.0 ns (3.246 ns on run 28), and the designed trunk is later than the
  stock tree on this floorplan (CL-08).
- The horizon's first-edge corner is simulated and checked by a bounded formal run for 25 cycles
  after the channel-table clear (`make proof-horizon`, outside CI), not proven (CL-17).
- Function: `carry_pair_early` (CL-20) fails on the current RTL and stays listed in `tb/run.sh`.
  `double_step` passes the throughput rule by 0.1 point (99.1%), and the burst counter's probe-step
  fix (CL-22) has no unit test of its own. The CL-19 fix keeps a waiting hit's plane on the previous hit's decision term, which lags the hit
  after a quiet plane or a jump (about 70 cycles on a hit that starts a jump); no run aims at that
  lag. The bench's lead probe runs only in `tb/run.sh` builds, not in the sign-off's bench. After
  the fix, `carry_pair` failed at 225 dropped words by the CL-20 miss and now runs at 231.
- Mutants: 23 of 30 against 26 (`carry_pair` catches mutant 5, at one narrow delay). Survivors 25
  and 29 were traced without finding a port value they change; 2, 7, 13, 19 and 28 as before
  (`runs/39_mutants.rst`, `runs/43_mutants.rst`).
- No finished full sign-off since run 12. Run 28's, at three jobs, had run about four hours without
  ending; `make signoff` with its two jobs has not run on a full layout, nor from a clean checkout
  (CL-14).
- ECO to 138 MHz: round 1 on run 28's routed repair made the worst slack at 7.246 ns 0.70 ns worse,
  because its `repair_design` split a 16-load net on plane `v`'s channel-table path with three
  `buf_1` in series (1.1 ns). The round now keeps nets on paths within 1.2 ns of failing from
  `repair_design` (tried on run 40's placement with the fanout limit lowered to 4, where none of the
  1,279 such nets was buffered). On run 40's detailed route it took 7.246 ns from -2.350 to -1.513
  ns on its own timing, 888 cells touched, no kept net buffered; its incremental detailed route was
  stopped unfinished (`runs/42_metal5_estimate.rst`). No routed database of the current RTL has
  finished the base flow.

The status before the second freeze, with every earlier finding, is kept in `runs/history.md`.

## Test command

    make ci

It runs the document check, the model's self-test and case check, the unit testbenches, the
testbench self-test, the four-state check and its self-test, the proof of the closer's due-tick
copies and its self-test (`make proofs`), `signoff run signoff/lect.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with its checks, the scan
shift simulation on the placed netlist and `signoff run --early` on the placed database (`make
ci-flow`). The function checks and the flow run side by side (`make -j2`), each writing its own
folder under `build/signoff/`. `.ci/run` calls it on a clean checkout. The last serial CI run took
68 minutes, against an aim of 20: the flow through placement about 50, the mutants about 20, the
scan shift simulation and its self-test about 13, so the side-by-side run is expected near 55.

`make signoff` builds the level from a clean checkout to GDS (clock tree, global and detailed
routing, fill, GDS, routed reports, hand-off views), runs every own check and
then `signoff run signoff/lect.toml`. It takes several hours; `runs/` records each run.

Other targets: `make synth floorplan power place cts route route-repair final gds` (one checkpoint
database per stage under `build/lect/`), `make reports routed-reports handoff`, `make bench` (all
twelve testbench runs), `python3 model/make_cases.py` (rewrites `tests/cases/`), `make power-feed`
(rewrites the IR feed points in `signoff/lect.feed.toml` from the grid).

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
