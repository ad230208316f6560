# Status history

This is the README's status section as it stood at commit `63bbc25`, before runs 23 and 24. Its figures are those of the runs it names.

![Layout](layout.png)

The picture is the final database of run 12 (RTL `8d6f278`), routed and filled: the three plane
bands with their channel-table macros on the west and accumulator macros on the east, the label
tables in the wide gap between them, the TopMetal1 supply straps, the `tp_*` pins mid-west and the
output FIFO upright on the east edge.

## Status

**Not signed off.** The RTL was frozen at commit `8d6f278`. Four changes have been made since,
each for a setup report. Each plane engine registers a hit's neighbour entries in a fetch stage
before the root lookup, and the channel table has a copy of its clearing and force flags for each
bank (run 12's sign-off, merged at `e8d9110`). The coincidence unit, the closers, the plane horizon
and the ingress unit make their compares for every candidate at once and only select the one-bit
results (run 15's report, merged at `1782bbf` and `b0a202b`); these leave the function as it was and
each unit is proven equal to the one before. The burst counter's ahead store loads every free slot
in each cycle, so that the push decision only sets the valid flag (run 21's report, merged at
`bc9af2b`); its proof leaves the free-slot registers open (see the specification, "Revision and
freeze"). Runs 14 to 22 rebuild from the changed RTL and were taken to the global route, and run 18
also to a detailed route, since setup is still short of the target (`runs/22_store_free_slots.rst`);
every sign-off figure below is run 12's, from the frozen RTL, unless a row names a later run.

Run 12 is the first routed design with wire estimates that match extraction (the flow before it used the tech LEF's layer values, half the
routed wire capacitance, so run 10's routed setup read -15.99 ns with the sign-off's SPEF). It is
routed clean with a GDS, and the full `signoff run signoff/lect.toml` ran to its end on it at commit
`f830a00`: `SIGNOFF OPEN`, 24 checks pass (DRC, LVS, routing, IR drop, the RTL proof, equivalence and
gate simulation among them), and five are open, each with its row in `signoff/pending`: `slack`,
`electrical`, `clocks`, `mutants` and `size`. `runs/signoff.csv` holds that run's figures. The base
misses 7.518 ns by 5.4 ns at the slow corner, on the plane engines' root-table decision
(`decision_loser`), which the specification names as the block's first timing risk, and routed slew
and capacitance misses add to it. Figures come from the run named in each row, at the commit that
carries this README; `runs/runs.rst` lists every run, and `runs/12_wire_estimates.rst` holds run 12's
record with the sign-off's output.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, base | 7.518 ns | **fails**: setup WNS -5.430 ns at the slow corner, 5,772 endpoints, TNS -4,790 ns (sign-off); -4.685 ns with the flow's own extraction | run 12, `ea1211f` |
| Core clock, base, current RTL | 7.518 ns | **fails** on the global route's estimate: -1.008 ns after its repair, TNS -250 ns, 1,158 endpoints; hold +0.035 ns; one pin over its slew limit | run 22, `bc9af2b` |
| Core clock, base, routed after the coincidence change | 7.518 ns | **fails**: -2.795 ns, TNS -4,105 ns, hold -0.176 ns, with the sign-off's per-corner SPEFs, detailed route clean and no routed repair; 216 slew and capacitance misses, mostly on nets across the west macro rows | run 18, `1782bbf` |
| Core clock, after ECO | 7.246 ns | **fails** on the routed base: WNS -4.949 ns, 5,992 failing endpoints with 25,710 cells on their paths (12.71%, against the 6% cap of 12,138) | run 12 |
| Hold | 0 ns at slow and fast | **fails**: -0.139 ns at the fast corner (46 endpoints), -0.056 ns typical; recovery of the core reset -0.793 ns, caused by a bound in our constraints (sign-off) | run 12 |
| Clock insertion delay (own target) | 3.0 ns | **fails**: 2.874 to 4.083 ns, slow corner, extracted (`make check-clock`) | run 12 |
| Port-register clock spread (own target) | 0.15 ns | **fails** for `tp_*`: 0.633 ns over 66 registers; `link_*` 0.030 ns over 138; the sign-off's port skew reads 0.533 ns against its 0.5 ns | run 12 |
| Global routing | no overflow | 0 overflow, Metal2 63% and Metal3 68% used | run 12 |
| Detailed routing | no violation | 0 after 5 passes (46 min) and after each of 2 antenna rounds | run 12 |
| Antennas | none | 0 nets after two rounds (24 nets, then 1, over the limit after the first route) | run 12 |
| Size | about 32,000 cells; bar 96,000 logic cells | 156,644 logic cells, 202,308 standard cells routed | run 12 |
| Outline | 1.6:1, 52% starting utilization | frozen at 3,293.76 x 2,056.32 um (6,773,025 um2, run 10); run 12's derived die is one site narrower (3,293.28 um), see below; **misses** on the frozen outline after the RTL changes: 53.5% starting utilization (52.8% after the fetch stage) | run 10, run 12, run 14, run 22 |
| Region density after placement | 65% or less | 48.1% to 56.6% over 11 regions | run 14, `5bed293` |
| Throughput (`bench_throughput_pct`) | 99 or more | 99 | `make function`, `bc9af2b` |
| Testbench | all runs pass | 12 of 12 | `signoff run --only bench` in `make function`, `bc9af2b` |
| Coverage | 90% of lines and branches | 97.98% of lines, 96.14% of branches | `make function`, `bc9af2b` |
| Mutants | 26 of 30, 14 of 20 in control | **fails**: 18 of 30 on the current RTL (20 on the frozen RTL); control passes with 15 of 20 | `make function`, `bc9af2b` |
| Scan shift (own check) | all 8 chains | all 8 traced and shifted on the final netlist (run 12) and on the placed netlists with the scan-enable tree, every scan-enable pin within 6 cells of the port (run 17; run 22 on the current RTL) | run 12, run 17, run 22 |
| Four-state control outputs after reset (own check) | none unknown | none unknown | `make xcheck`, `bc9af2b` |
| RTL proof, gate simulation, equivalence | pass | pass on run 12's netlists (`rtl` 7 of 7, `gatesim` 24 of 24, `equiv` 6 of 6) | run 12, sign-off at `f830a00` |
| Crossings, structure | pass | pass | run 12, sign-off at `f830a00` |
| Sign-off layout and decks | clean; IR drop 3% per rail | DRC, LVS, routing, IR drop, grid, antenna, placement, macros, power and parasitics pass; slew and capacitance fail (`electrical`, 139 and 99 pins) | run 12, sign-off at `f830a00` |

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the design-review table (`doc/design_review.rst`).
- Python reference model (`model/`) with its self-test, and the cases it writes (`tests/cases/`).
- The whole RTL at full size (`rtl/`, `LABELS` = 64), frozen at `8d6f278`, with the fetch stage
  added after the freeze (merged at `e8d9110`).
- Self-checking testbench (`tb/`) with twelve runs, unit testbenches (`tests/unit/`), and coverage of
  98.07% of lines and 96.03% of branches (`signoff run --only coverage`).
- Constraints for the `func` and `shift` modes (`constraints/`) and the flow from synthesis to GDS
  (`flow/`, `Makefile`): floorplan, power grid, placement with scan stitching and a scan-enable tree, clock tree with the
  macros on the register leaves, repair at the slow and fast corners, global and detailed routing
  with antenna repair, decap before and fill after detailed routing, GDS, hand-off views.
- Own checks, each seen to fail on a bad input: floorplan and region density
  (`make check-floorplan`), clock insertion delay and port-register spread (`make check-clock`),
  scan shift through all 8 chains (`make scan-shift`), four-state Icarus simulation of the control
  outputs after reset (`make xcheck`), flow logs and constraint coverage (`make check-flow`).

Open (each stands in `signoff/pending` or below with its figure):

- Setup fails at 7.518 ns by 5.43 ns at the slow corner in the sign-off of run 12 (5,772 of 45,235
  endpoints, TNS -4,790 ns), by 0.27 ns at the typical corner, and hold by 0.139 ns at the fast corner
  (46 endpoints). Run 12's worst paths were the plane engines' root-table decision, which the
  specification names as the block's first timing risk; the fetch stage cut it from 35 to 20 gate
  levels at most per stage. Runs 14 and 15 then had their worst paths from the cuts units into the
  coincidence unit (-2.97 ns on run 15's global route), and the coincidence unit's candidate compares
  took those to -0.84 ns in run 18. The ingress, closer and horizon compares then took their groups
  to -0.48 and -0.42 ns in run 21, where the burst counter's ahead store held 85% of the total
  negative slack behind one decision (`ahead_push`) that enabled about 2,000 flops. With the
  store's free-slot loads, run 22's global route reads -1.008 ns and TNS -250 ns; its worst groups
  are the burst counter's count of maturing ticks (`below_count_seen`, 186 endpoints, -1.01 ns),
  the ingress unit (273, -0.66 ns) and the coincidence unit's own paths (142, -0.78 ns), and the
  tree's worst endpoint is plane 0's clock-gate enable (`runs/22_store_free_slots.rst`). Run 18's
  detailed route lost 1.3 ns against its global route (-2.795 ns routed), mostly on nets across the
  west macro rows and in the east region, so routing is expected to cost about as much on run 22. A
  register slice in front of the coincidence unit (run 16) and a burst-counter restructure (run 19)
  made placement worse and are not kept. Routing added a unit-size cell driving 0.275 pF on run 12's worst path, a 1.4 mm
  detour around the west macro rows (see the next item). Setup repair also strung chains of up to 75
  `rebuffer` cells on such paths; they are removed after every repair (`flow/rebuffer_chains.tcl`).
- Placement spread: the burst counter's ahead-store group had 18 failing endpoints at run 18's
  placement and 1,709 on its global route, and run 17's placement, which differs from run 15's only
  in the 4,057 buffers that global placement no longer keeps on the scan enable, doubled the total
  negative slack while the worst path improved by 0.87 ns (`runs/17_scan_enable_tree.rst`). Single
  runs move such groups by a few tenths of a nanosecond, so a change is judged by its group figures
  and not by one total.
- Macro rows as walls: the channel-table macro rows of neighbouring bands stand back to back across
  the west column, and with Metal5 running east-west no signal can cross them there. A net between
  two bands in that column detours past the end of the rows. Global placement puts plane 1's cells
  into plane 0's and plane 2's parts of the column (760 named cells in run 12's final database, none
  for planes 0 and 2). The placer's own regions could not hold them there: it counted 1.02 mm2 of
  fixed instances in each 0.40 mm2 region and set a target density of -0.21. Moving the cells back
  into their band after global placement made timing worse (`runs/14_fetch_stage.rst`). The
  floorplan is unchanged so far.
- Starting utilization: the fetch stage raised it to 52.8% on the frozen outline against the plan's
  52% (run 14), the coincidence unit's compares to 53.2% (run 18) and the closer, horizon and ingress
  compares to 53.5% (runs 21 and 22).
- The frozen outline holds the die, but `flow/floorplan.tcl` still derives the core's side margin
  from the synthesized area, so the core's width moves by a few sites between runs (3,255.36 um in
  run 18, 3,253.44 um in run 21) and the macros, which stand relative to the core, move with it.
- Clock-gate enables: each plane's clock gate sits about 1.7 ns earlier in the tree than the
  registers, so its enable has that much less time. It was the tree's worst endpoint in run 21
  (`u_plane_0.u_clock_gate.u_cell/GATE`, -0.665 ns before the global route). The outline stays frozen; `make check-floorplan` holds the die to it exactly and
  prints the utilization as a miss.
- The core reset's recovery to its synchronizer misses by 0.79 ns in the sign-off. The cause is our
  constraint: the reset pins' `set_max_delay 7.0` ignored clock latency, while their 50% budget
  starts at the mean clock arrival, which left the path 0.15 ns. The bound now counts latency and
  ends at the synchronizers' reset pins (1.82 ns of slack on run 14's tree database). Run 14's
  stages were built without any bound, which the sign-off's `constrained` check requires for an
  asynchronous input whose hold is cut.
- Routed slew and capacitance (`electrical`): 139 pins over the slew limit and 99 drivers over
  300 fF at the slow corner, loads that the detailed route and extraction made and that no repair
  saw. The routed repair round (`make route-repair`) is meant to take them. Tried on a copy of run
  12's detailed route, it routed clean after its repair (33 minutes on 6 threads), once the
  extraction ran in a session of its own (`flow/extract.tcl`; a database extracted in the routing
  session stopped the router on non-orthogonal wires, DRT-1010). Its `repair_design` did not take
  the worst slew pins, which are the detours above. Timed with the per-corner SPEFs, it mended hold
  (-0.171 to +0.006 ns) and the worst setup path (-5.559 to -5.376 ns), but the total negative slack
  grew from -5,821 to -6,268 ns. The base is still finished from the detailed route (`FINISH_FROM`),
  and the ECO stage for 138 MHz is not written yet.
- The sign-off times the slow corner with the extracted capacitance times 1.12 and the fast corner
  with 0.88; the flow's own routed reports used the nominal SPEF and read run 12's worst setup
  0.74 ns better. `flow/parasitics.tcl` now writes a SPEF for each corner with those factors.
- Wire estimates: until run 11 every repair before routing used the tech LEF's layer values, half
  the extracted capacitance, so run 10's routed setup read -15.99 ns with the sign-off's SPEF and
  its hold -0.46 ns. `flow/estimates.tcl` now takes the platform's correlated values, and
  `flow/parasitics.tcl` reads the extracted SPEF back and stops on a net that has none. On run 12
  the estimate matches the extraction up to 200 um of span, and longer nets carry 11 to 16% more
  (`flow/calibrate_wires.tcl`, `runs/12_wire_estimates.rst`).
- Clocks: insertion reaches 4.08 ns on run 12's routed tree against the own 3.0 ns target, the
  `tp_*` port registers spread over 0.633 ns against the own 0.15 ns, and the sign-off's port skew
  puts 8 of them more than 0.5 ns from the mean arrival (0.533 ns). On the estimated tree the leaves
  arrived within 3.23 to 3.47 ns; the extremes were three leaves beside the `tp_*` pins and 22 flops
  that the tree builder left on upper levels, one of which has a 250.6 ps clock slew at the typical
  corner. A trial tree with buffers every 400 um cut 0.65 ns of insertion; run 13 uses it.
- Outline: the floorplan derived the die from the synthesized area, so run 12's die came out one
  site narrower (3,293.28 x 2,056.32 um) than the frozen 3,293.76 x 2,056.32 um after the set-flop
  synthesis. From run 13 the floorplan takes the frozen outline as given.
- The SRAMs' BIST inputs, tied low, read up to 0.50 ns of slew at the fast corner against their
  0.38 ns limit on run 12, and 47 of them up to 1.11 ns on run 14's global route. Tie cells are
  grouped by pin position from run 13 on, but each was still placed at its loads' instance origins,
  which for a macro is its far corner. From commit `219724a` a tie cell starts at its loads' pins,
  just outside a macro's halo; on run 15's global route no pin is over its slew or capacitance
  limit (`runs/15_tie_cells.rst`).
- The full sign-off needs more memory than the machine has without swap: with `-j 10` its first run
  on run 12 was killed by the kernel's out-of-memory killer while the DRC decks held about 24 GB. With
  `-j 6` and a 24 GB swap file it ran to its end in 117 minutes. The swap file is not part of the
  repository and must be set up on the machine.
- Each antenna round after detailed routing reruns the router over the whole block (about 20
  minutes a round on run 12's machine). With the global-route diodes at twice the margin, run 12
  still needed two rounds, for 24 nets and then 1.
- Mutants: 18 of 30 against 26 on the current RTL (20 of 30 on the frozen RTL); the control-logic
  bar passes with 15 of 20. The draw follows the RTL's text, so the rewritten compares brought
  survivors on single bits of 62-bit compares; bench cases with times across 2^22, 2^43 and 2^48
  catch four of them, and four are not reachable from the ports (`runs/07_mutants.rst`). The other
  survivors are equivalent at the ports, change only cycle timing, or are visible only inside the
  design, where the sign-off does not let the bench reach.
- Size: 156,644 logic cells in runs 11 and 12 (157,231 in run 10, 163,936 in run 22 after the RTL
  changes) against the bar of 96,000 and the plan's 32,000 (see the specification, "Size as built"). The causes are 62-bit stream times in several
  datapaths, three flop label tables and enabled scan flops that map to three cells each.
- The macro clock pins hang on register leaves up to 379 um from their drivers, because most leaves
  are full. The macros' read paths are not among the worst, but the wire adds clock slew there.
- CI took 68 minutes serially against the aim of 20; it now runs the function checks beside the
  flow.
- `flow/checks/check_floorplan.py` reads settings with a one-word pattern and would misread a list
  such as `scan_flops`, which it does not use today.
- `LABELS` stays at the planned 64: the design is far above 32,000 cells at every value from 48 to
  128 (counts in `runs/`).


## RTL changes after the second freeze, up to `770ea3e`

The README's list as it stood at commit `94517a9`.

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

