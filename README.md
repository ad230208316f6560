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

![Units on the detailed route](runs/28_routed_units.png)

The picture is run 28's detailed route after its first antenna round (RTL `e4c4950`, flow `6c0156c`),
drawn by `flow/layout_map.tcl` and coloured by unit: plane `u`'s macros along the north edge, plane
`x`'s along the south, plane `v`'s channel tables atop and accumulators at the foot of the middle
band, ingress mid-west and the cuts, coincidence, burst counter and output path in the east region.
Plane `v`'s logic still splits round coincidence (CL-06).

## Status

**Not signed off.** The RTL was frozen a second time at commit `ab4a545` (LABELS 48, the label
handover, one next-bin burst counter with the `BIN_WIDTH` range, the ingress and coincidence timing
changes and the clock-gate enable flop). Five changes have been made since, each for a report or a
failing test: the closer compares both candidate due ticks with the floor before the step
(`e717542`), the plane's idle test leaves out the events that already mark the plane busy
(`e4c4950`), the closer's room test is a register (`8717586`), a handover may take a root due
against the hit in lookup (`250c79e`, which brings `labels_full` from 53.6% to 101.6%), and the
closer's search reads four kept copies of the due tick (`8e68c8f`, `36c534f`). All but the handover
change are proven equal. The outline is fixed: die 3,257.28 x 2,033.64 um (6,624,093 um2) at 52.02%
and 1.6:1. Run 28 (RTL `e4c4950`) is the first detailed route of this floorplan, clean after seven
passes and two antenna rounds, and it misses 7.518 ns by 2.132 ns. The handover change made the
closers' due-tick step slower again (runs 31 to 33), so the current RTL has not reached a better
global route than run 27's. The last full sign-off is run 12's on the RTL before the freeze. The
figures below name their run; this README is at the commit that carries it, and its newest figures
come from runs 27 (`c9abfad`), 28 (`6c0156c`, routed) and 32 (`36c534f`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, base, global route | 7.518 ns | **fails** on the global route's estimate: -1.994 ns on the current RTL after the stage's repairs, -1.732 ns after its setup repair (456 endpoints), worst plane `v`'s accumulator and the closers through the handover's tests (run 32); -1.070 ns (run 27) and -1.437 ns (run 28) before the handover change; no overflow | runs 32 (`36c534f`), 27 (`c9abfad`), 28 (`6c0156c`) |
| Core clock, base, after the tree | 7.518 ns | **fails**: -1.019 ns, 574 endpoints, plane `v`'s due-tick copies (run 32); -0.814 ns before the handover change (run 27) | runs 32, 27 |
| Core clock, base, placement | 7.518 ns | **fails**: -0.709 ns, 242 endpoints, closers' due ticks through the handover decision (run 32); -0.428 ns with the room register alone (run 30), -0.638 ns (run 27) | runs 32, 30, 27 |
| Core clock, base, routed | 7.518 ns | **fails**: -2.132 ns, TNS -547 ns, 842 endpoints, worst plane `u`'s horizon and plane `v`'s channel table (flow extraction, after the first antenna round) | run 28, `6c0156c` |
| Core clock, base, sign-off | 7.518 ns | **fails**: -5.430 ns at the slow corner (RTL before the freeze) | run 12, `ea1211f` |
| Core clock, after ECO | 7.246 ns | not reached; round 1 on run 25's global route (estimate, no detailed route): -2.977 to -2.423 ns, 0.251% of the standard cells touched, flops unchanged | run 25 |
| Failing cells at 7.246 ns | 6% of standard cells | 4.38% on run 28's detailed route (1,768 endpoints, 8,604 of 196,416 cells, WNS -2.396 ns; `check_eco_margin.py` passes); 3.72% at its global route | run 28 |
| Hold | 0 ns, slow and fast | **fails**: -0.110 ns at the fast corner on run 28's detailed route (TNS -0.95 ns), +0.027 ns slow; -0.139 ns fast in run 12's sign-off | runs 28, 12 |
| Clock insertion (own target) | 3.0 ns | 3.246 ns at plane `u`'s `plane_time[25]` on run 28's detailed route; 4.08 ns routed in run 12 | runs 28, 12 |
| Outline | 1.6:1, 52%, 6,773,100 um2 or less | 1.602:1, 52.26% starting utilization on the current RTL, 6,624,093 um2 (`check_floorplan.py` passes) | run 32 |
| Region density after placement | 65% or less | 51.3% to 56.7% over 5 regions | run 32 |
| Global routing | no overflow | 0 overflow (runs 28 and 32); run 28 routed in detail with 0 router violations | runs 28, 32 |
| Size | 320,000 cells (lock) | 156,154 logic cells (run 32), 196,416 standard cells on run 28's detailed route | runs 32, 28 |
| Throughput | 99% of the rule | workload 99.6%, isolated hits 101.6% on each plane and 100.0% on all three, 101.6% with all 48 labels held in open clusters (`labels_full`, 53.6% before the handover change) | `tb/run.sh all`, `36c534f` |
| Testbench | all runs pass | 12 of 12 sign-off runs, `labels_full` inside the labels run; self-test: every planted fault fails | `tb/run.sh all`, `tb/run.sh selftest`, `36c534f` |
| Mutants | 26 of 30, 14 of 20 in control | **fails**: 21 of 30 on the new draw; control 18 of 20 passes | function run of `8e68c8f` (`runs/30_closer.rst`) |
| Sign-off | SIGNOFF PASS | not run since run 12 (`SIGNOFF OPEN`, 24 checks pass, 5 open) | run 12, `f830a00` |

## Closed and open

Closed:

- Specification, interface, integration notes and the design-review table (`doc/`), with the
  closure findings CL-01 to CL-16.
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

- Setup. Run 28's detailed route misses by 2.132 ns, worst on plane `u`'s horizon (a 0.514 pF net and
  0.38 ns of clock skew) and plane `v`'s channel table, 0.70 ns more than its global route. On the
  current RTL the handover change slowed the closers' due-tick step by about 0.45 ns (runs 30 to 33),
  and run 32's global route reads -1.732 ns after its setup repair. Plane `v`'s logic still splits
  round coincidence (CL-06).
- Hold at the fast corner (-0.110 ns on run 28's detailed route); the core reset's recovery and the
  routed slew and capacitance limits are judged only by run 12's sign-off. The routed repair stage
  has not run on the new floorplan.
- Clock insertion above the own 3.0 ns (3.246 ns on run 28), and the designed trunk is later than the
  stock tree on this floorplan (CL-08).
- Mutants (21 of 30 on the current RTL's draw) and the size row await better tests or the next
  sign-off.
- Run 28's full sign-off (`signoff run signoff/lect.toml -j 3`) was started after its finish and had
  not ended at this commit; `make signoff` with its two jobs has not run on a full layout, nor from a
  clean checkout (CL-14).
- The ECO to 138 MHz has a routed base now (run 28), but its round has only run on a global-route
  copy (`runs/eco_dry_runs.rst`).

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
