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

![Layout](runs/layout.png)

The picture is the final database of run 10 (RTL `8d6f278`), routed and filled: the three plane
bands with their channel-table macros on the west and accumulator macros on the east, the label
tables in the wide gap between them, the TopMetal1 supply straps, the `tp_*` pins mid-west and the
output FIFO upright on the east edge.

## Status

**Not signed off.** The RTL is frozen at commit `8d6f278`. Run 10 has taken it to a clean detailed
route (no router violation after seven passes and three antenna rounds), fill and the GDS. The full
`signoff run` in both modes was started on it and had not ended at the commit that gives these
figures; its first verdicts are in the run record (design, bench, structure, coverage, placement,
equiv, grid and antenna pass; gatesim, power and ir stop on the split port vectors of run 10's
synthesis). Run 11 rebuilds the same RTL with the register-reset fix of synthesis (set flops) and is in
detailed routing. Figures below come from run 10 (RTL `8d6f278`, flow as its record says,
`runs/10_first_routed.rst`) unless another run is named; `runs/runs.rst` lists every run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, base | 7.518 ns | **fails**: setup WNS -15.99 ns, TNS -20,628 ns, slow corner, with the sign-off's SPEF of the routed database (the earlier +0.610 ns was timed without wire parasitics) | run 10 |
| Core clock, after ECO | 7.246 ns | not measured with parasitics yet | |
| ECO reach at 7.246 ns | 6% of standard cells (11,436) | not measured with parasitics yet | |
| Hold | 0 ns at slow and fast | **fails**: -0.46 ns (SRAM bit mask, reset removal), with the sign-off's SPEF | run 10 |
| Clock insertion delay (own target) | 3.0 ns | **fails** on the worst setup path: 3.14 ns at launch, 3.32 ns at capture, slow corner, sign-off's SPEF (the own check's 1.921 ns was taken without wire parasitics) | run 10 |
| Port-register clock spread (own target) | 0.15 ns | not measured with parasitics yet (the earlier 0.005 ns was taken without wire parasitics) | |
| Global routing | no overflow | 0 overflow, Metal2 62% and Metal3 67% used | run 10 |
| Detailed routing | no violation | 0 after 7 passes (145 min), 0 after each of 3 antenna rounds | run 10 |
| Antennas | none | 0 nets after three rounds (`check_antennas`) | run 10 |
| Size | about 32,000 cells; bar 96,000 logic cells | 157,231 logic cells, 190,607 standard cells after the tree; 156,644 in run 11 | run 10, run 11 |
| Outline | 1.6:1, 52% starting utilization | 1.602:1, 52.03%; die 3,293.76 x 2,056.32 um (6,773,025 um2) | run 08 floorplan, unchanged |
| Region density after placement | 65% or less | 44.2% to 52.4% over 11 regions | run 08, `8165c1c` |
| Throughput (`bench_throughput_pct`) | 99 or more | 99.0 | testbench workload run, `6f92652` |
| Testbench | all runs pass | 12 of 12 | `tb/run.sh all`, `195847f` |
| Coverage | 90% of lines and branches | 98.07% of lines, 96.03% of branches | `signoff run --only coverage`, `6f92652` |
| Mutants | 26 of 30, 14 of 20 in control | 20 of 30, 14 of 20 | `signoff run --only mutants`, `195847f` |
| Scan shift (own check) | all 8 chains | all 8 pass on the final netlist | run 10 |
| Four-state control outputs after reset (own check) | none unknown | none unknown | `tests/xcheck/run.sh`, `8d6f278` |
| RTL proof, gate simulation | pass | fail on run 10 (see below); pass on run 11's synthesized netlist | run 10 tree, run 11 synthesis, `--only` |
| Crossings, structure, equivalence | pass | pass on the tree database | run 10, `--only` |
| IR drop, DRC, LVS, power, parasitic timing by the sign-off | 3% per rail; clean | the full `signoff run` on run 10 had not ended | |

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the design-review table (`doc/design_review.rst`).
- Python reference model (`model/`) with its self-test, and the cases it writes (`tests/cases/`).
- The whole RTL at full size (`rtl/`, `LABELS` = 64), frozen at `8d6f278`.
- Self-checking testbench (`tb/`) with twelve runs, unit testbenches (`tests/unit/`), and coverage of
  98.07% of lines and 96.03% of branches (`signoff run --only coverage`).
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow from synthesis to GDS
  (`flow/`, `Makefile`): floorplan, power grid, placement with scan stitching, clock tree with the
  macros on the register leaves, repair at the slow and fast corners, global and detailed routing
  with antenna repair, decap before and fill after detailed routing, GDS, hand-off views.
- Own checks, each seen to fail on a bad input: floorplan and region density
  (`make check-floorplan`), clock insertion delay and port-register spread (`make check-clock`),
  scan shift through all 8 chains (`make scan-shift`), four-state Icarus simulation of the control
  outputs after reset (`make xcheck`), flow logs and constraint coverage (`make check-flow`).

Open (each stands in `signoff/pending` or below with its figure):

- The full `signoff run signoff/lect.toml` on run 10's GDS had not ended at this commit. Its
  results, with a pending row for each miss, go in `runs/10_first_routed.rst` and
  `runs/signoff.csv` once it ends.
- Gate simulation and the RTL proof fail on run 10's netlists, which come from a synthesis that
  split the port vectors and built the registers that reset to 1 as clear flops between inverters,
  so 481 flops lost their names. Both faults are fixed in synthesis (`54de3ff`, `4f3abf6`), and on
  run 11's synthesized netlist `rtl`, `equiv` and `gatesim` pass. Run 11 is the rebuild that carries
  the fixes to a layout.
- Routed timing fails badly. The flow's routed reports ran `extract_parasitics` without reading the
  SPEF back, so run 10's first figures (setup +0.610 ns, hold -0.644 ns) had no wire parasitics.
  With the sign-off's SPEF, run 10 reads setup -15.99 ns on plane 1's label tables (unit-size cells
  driving 0.35 to 0.60 pF) and hold -0.46 ns. Every repair before routing had estimated wires with
  the tech LEF's layer values, half the extracted capacitance. `flow/parasitics.tcl` now reads the
  SPEF back and checks the annotation; `flow/estimates.tcl` uses the platform's correlated values,
  and the global route gets a repair round (run 12).
- Each antenna round after detailed routing reruns the router over the whole block (about 45 to 60
  minutes at this size), so run 10 spent three rounds on 32, 7 and 1 nets. Run 11 inserts the
  global-route diodes at twice the margin to need fewer rounds.
- Mutants: 20 of 30 and 14 of 20 in control logic against 26 and 14. The other survivors are
  equivalent at the ports, change only cycle timing, or are visible only inside the design, where
  the sign-off does not let the bench reach (`runs/07_mutants.rst`).
- Size: 157,231 logic cells in run 10 and 156,644 in run 11 against the bar of 96,000 and the plan's
  32,000 (see the specification, "Size as built"). The causes are 62-bit stream times in several
  datapaths, three flop label tables and enabled scan flops that map to three cells each.
- The macro clock pins hang on register leaves up to 379 um from their drivers, because most leaves
  are full. The macros' read paths are not among the worst, but the wire adds clock slew there.
- CI took 68 minutes serially against the aim of 20; it now runs the function checks beside the
  flow.
- `flow/settings.tcl` is an input of every stage, so any change of a setting redoes the whole flow.
  `flow/checks/check_floorplan.py` reads settings with a one-word pattern and would misread a list
  such as `scan_flops`, which it does not use today.
- `LABELS` stays at the planned 64: the design is far above 32,000 cells at every value from 48 to
  128 (counts in `runs/`).

## Test command

    make ci

It runs the document check, the model's self-test and case check, the unit testbenches, the
testbench self-test, the four-state check and its self-test, `signoff run signoff/lect.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with its checks, the scan
shift simulation on the placed netlist and `signoff run --early` on the placed database (`make
ci-flow`). The function checks and the flow run side by side (`make -j2`), each writing its own
folder under `build/signoff/`. `.ci/run` calls it on a clean checkout. The last serial CI run took
68 minutes, against an aim of 20: the flow through placement about 50, the mutants about 20, the
scan shift simulation and its self-test about 13, so the side-by-side run is expected near 55.

`make signoff` builds the level from a clean checkout to GDS (clock tree, global and detailed
routing, the routed repair round, fill, GDS, routed reports, hand-off views), runs every own check and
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
