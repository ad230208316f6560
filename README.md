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

The picture is the final database of run 12 (RTL `8d6f278`), routed and filled: the three plane
bands with their channel-table macros on the west and accumulator macros on the east, the label
tables in the wide gap between them, the TopMetal1 supply straps, the `tp_*` pins mid-west and the
output FIFO upright on the east edge.

## Status

**Not signed off.** The RTL is frozen at commit `8d6f278`. Run 12 rebuilds it with wire estimates
that match extraction (the flow before it used the tech LEF's layer values, half the routed wire
capacitance, so run 10's routed setup read -15.99 ns with the sign-off's SPEF). With the correlated
estimates the base misses 7.518 ns by about 1.7 ns after placement, 2.9 ns after the tree and 2.5 ns
on the global route's own estimate, on the plane engines' root-table decision (`decision_loser`) and
the coincidence stage. Run 12 was in detailed routing at the commit that gives these figures.
Figures come from the run named in each row; `runs/runs.rst` lists every run, and
`runs/12_wire_estimates.rst` and `runs/10_first_routed.rst` hold the records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, base | 7.518 ns | **fails**: setup WNS -2.530 ns, TNS -3,579 ns on the global route's estimate after its repair (placement -1.718 ns, tree -2.918 ns) | run 12, `ea1211f` |
| Core clock, after ECO | 7.246 ns | not measured on run 12 (placed: 4,112 failing endpoints, 17,725 cells on their paths, 9.07% against the 6% cap) | run 12 placed |
| Hold | 0 ns at slow and fast | +0.045 ns on the global route's estimate after its repair; run 10 read -0.46 ns with the sign-off's SPEF | run 12, run 10 |
| Clock insertion delay (own target) | 3.0 ns | **fails**: 2.79 to 4.08 ns after the tree, slow corner, estimated wires | run 12 |
| Port-register clock spread (own target) | 0.15 ns | not measured on run 12 | |
| Global routing | no overflow | 0 overflow, Metal2 63% and Metal3 68% used | run 12 |
| Detailed routing | no violation | run 12 in progress; run 10: 0 after 7 passes and 3 antenna rounds | run 10 |
| Antennas | none | 0 after the global-route diodes (run 12); run 10: 0 nets after three rounds | run 12, run 10 |
| Size | about 32,000 cells; bar 96,000 logic cells | 156,644 logic cells, 195,337 standard cells after placement | run 12 |
| Outline | 1.6:1, 52% starting utilization | frozen at 3,293.76 x 2,056.32 um (6,773,025 um2, run 10); run 12's derived die is one site narrower (3,293.28 um), see below | run 10, run 12 |
| Region density after placement | 65% or less | 44.2% to 52.4% over 11 regions | run 08, `8165c1c` |
| Throughput (`bench_throughput_pct`) | 99 or more | 99.0 | testbench workload run, `6f92652` |
| Testbench | all runs pass | 12 of 12 | `tb/run.sh all`, `195847f` |
| Coverage | 90% of lines and branches | 98.07% of lines, 96.03% of branches | `signoff run --only coverage`, `6f92652` |
| Mutants | 26 of 30, 14 of 20 in control | 20 of 30, 14 of 20 | `signoff run --only mutants`, `195847f` |
| Scan shift (own check) | all 8 chains | all 8 pass on run 10's final netlist | run 10 |
| Four-state control outputs after reset (own check) | none unknown | none unknown | `tests/xcheck/run.sh`, `8d6f278` |
| RTL proof, gate simulation, equivalence | pass | pass on run 11's synthesized netlist; run 12 repeats that synthesis with the same RTL and scripts (156,644 logic cells in both) | run 11 synthesis, `--only` |
| Crossings, structure | pass | pass on run 10's tree database | run 10, `--only` |
| IR drop, DRC, LVS, power, timing by the sign-off | 3% per rail; clean | no full `signoff run` has ended on a routed design | |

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

- No full `signoff run signoff/lect.toml` has ended on a routed design. Run 10's was stopped with
  the machine before its long checks ended, and run 10's build was lost. Run 12 is the routed
  design that the next full run judges.
- Setup fails at 7.518 ns by about 2.5 ns on the global route's estimate (run 12). The worst paths
  are the plane engines' root-table decision, from the channel table's `forward_index` to
  `decision_loser` through about 40 cells, and the coincidence stage's probe and pending times. The
  specification names the root-table lookup, winner choice and relabel as the block's first timing
  risk. Setup repair strung chains of up to 75 `rebuffer` cells on such paths; the global-route
  stage now removes them (`flow/rebuffer_chains.tcl`), and the placement and tree stages do so
  from run 13 on.
- Wire estimates: until run 11 every repair before routing used the tech LEF's layer values, half
  the extracted capacitance, so run 10's routed setup read -15.99 ns with the sign-off's SPEF and
  its hold -0.46 ns. `flow/estimates.tcl` now takes the platform's correlated values, and
  `flow/parasitics.tcl` reads the extracted SPEF back and stops on a net that has none
  (`runs/12_wire_estimates.rst`).
- Clock insertion reaches 4.08 ns after run 12's tree against the own 3.0 ns target. The leaves
  themselves arrive within 3.23 to 3.47 ns (tenth to ninetieth percentile 3.27 to 3.40); the
  extremes are three leaves beside the `tp_*` pins and 22 flops that the tree builder left on upper
  levels. A trial tree with buffers every 400 um cut 0.65 ns of insertion; run 13 uses it.
- Outline: the floorplan derived the die from the synthesized area, so run 12's die came out one
  site narrower (3,293.28 x 2,056.32 um) than the frozen 3,293.76 x 2,056.32 um after the set-flop
  synthesis. From run 13 the floorplan takes the frozen outline as given.
- The SRAMs' BIST inputs, tied low, read 0.46 to 0.60 ns of slew against their 0.38 ns limit on run
  12's global route, because tie cells were grouped by the macro's origin rather than by pin. Run 13
  groups them by pin position.
- The routed repair round (`make route-repair`) stopped in its incremental global route (GRT-0703)
  on run 10's detailed route, so the base is finished from the detailed route (`FINISH_FROM`), and
  the ECO stage for 138 MHz is not written yet.
- Each antenna round after detailed routing reruns the router over the whole block, so run 10 spent
  three rounds on 32, 7 and 1 nets. The global-route diodes now go in at twice the margin.
- Mutants: 20 of 30 and 14 of 20 in control logic against 26 and 14. The other survivors are
  equivalent at the ports, change only cycle timing, or are visible only inside the design, where
  the sign-off does not let the bench reach (`runs/07_mutants.rst`).
- Size: 156,644 logic cells in runs 11 and 12 (157,231 in run 10) against the bar of 96,000 and the
  plan's 32,000 (see the specification, "Size as built"). The causes are 62-bit stream times in several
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
