Runs
====

Every run of the flow that decided something. Synthesis through global placement and repair at
7.518 ns, slow corner 1.08 V 125 C with 5% derate and 3% setup uncertainty; hold at the fast corner
with ideal clocks up to run 08, and with the built tree and hold repair from run 09. From run 09 the
timing columns are the tree database's with placement parasitics, and the overflow is the global
route's. The DRC column waits for a finished detailed route.

=== ======================== ============ ========= ========== ========== =========== ========== ===== ============== ==============
Run RTL, flow                Stage        WNS (ns)  TNS (ns)   WNS 7.246  Hold (ns)   Overflow   DRC   Logic cells    Cell area um2
=== ======================== ============ ========= ========== ========== =========== ========== ===== ============== ==============
01  tree of 17:06, 2b62b79   placement    -5.597    -9,775     -5.861     -0.657      not run    no    148,909        2,396,003
02  ad26b41 (tree), tree     placement    -5.753    -4,172     -6.017     -0.274      not run    no    159,035        2,655,204
03  tree of 19:21, 0f9f205   placement    -1.756    -273       -2.020     -0.284      not run    no    142,937        not recorded
04  5750b1c, 53c93cd         placement    -1.106    -331       -1.370     -0.669      not run    no    134,576        2,277,169
05  16664ee, 53c93cd         synthesis    --        --         --         --          --         --    125,517 (48)   2,132,823
06  e09399b, 0f9f205         placement    -1.524    -545       -1.788     -0.273      not run    no    152,679        2,491,678
08  8165c1c, 0f9f205         placement    +0.034    0          -0.230     -0.276      not run    no    157,213        2,557,689
09  8165c1c, 577d396         clock tree   +0.003    0          -0.261     +0.049      242 probe  no    157,213        2,557,689
10  8d6f278, a9f69ec         routed       -15.992   -20,628    --         -0.464      0          0     157,231        2,557,499
11  8d6f278, 4f3abf6         global route --        --         --         --          0          --    156,644        2,556,195
12  8d6f278, ea1211f         routed       -4.685    -3,491     -4.949     -0.206      0          0     156,644        2,556,195
13  8d6f278, 82d6ebd         global route -2.885    -2,736     --         +0.047      0          --    156,644        2,556,195
14  1787597, 5bed293         global route -3.355    -1,883     --         +0.051      0          --    159,269        2,610,298
15  1787597, 219724a         global route -2.973    -1,829     --         +0.050      0          --    159,269        2,610,298
16  376a87e, 376a87e         placement    -2.924    -553       --         --          --         --    162,764        2,646,325
17  1787597, b6590de         global route -2.105    -3,670     --         +0.051      0          --    159,269        2,610,298
18  1782bbf, b6590de         global route -1.462    -1,298     --         +0.049      0          --    162,577        2,634,418
19  b8b6a84, b6590de         placement    -1.082    -303       --         --          --         --    161,730        2,632,594
20  ce38bbb, b6590de         placement    -2.001    -425       --         --          --         --    164,894        2,659,342
21  b0ee32b, b6590de         global route -1.069    -1,316     --         +0.050      0          --    164,569        2,654,835
22  f337ab6, b6590de         global route -1.008    -250       --         +0.035      0          --    163,936        2,653,339
23  ab4a545, 63bbc25         global route -1.865    -147       --         -0.143      0          --    155,497        2,478,997
24  e717542, e717542         placement    -1.184    -21        --         --          not run    --    155,497        --
25  e717542, d67be3e         global route -2.612    -307       -2.874     -0.073      0          --    155,497        2,478,997
26  e717542, tree            placement    -7.293    -8,880     --         --          not run    --    155,497        2,478,997
27  e4c4950, c9abfad         global route -1.070    -92        --         -0.100      0          --    155,314        2,478,256
28  e4c4950, 6c0156c         global route -1.437    -69        --         -0.025      0          --    155,314        2,478,256
28  e4c4950, 6c0156c         routed       -2.132    -547       -2.396     -0.110      0          0 drt 155,314        2,478,256
28  e4c4950, 87c69b6         repaired     -1.091    -166       -1.355     +0.046      0          0 drt 155,314        2,478,256
30  8717586, 8717586         placement    -0.428    -10        --         --          not run    --    156,072        2,482,253
31  8e68c8f, 8e68c8f         placement    -0.896    -145       --         --          not run    --    156,198        2,496,955
32  36c534f, 36c534f         global route -1.994    -325       --         -0.221      0          --    156,154        2,494,425
33  250c79e, b04edc5         placement    -0.885    -23        --         --          not run    --    155,456        2,481,232
34  36c534f, dc567e2         global route -1.526    -283       -1.790     -0.141      0          --    156,154        2,494,425
35  ce9bdbd, ce9bdbd         global route -1.003    -7         -1.261     -0.163      0          --    165,609        2,584,324
36  ce9bdbd, 0b4306a         placement    -0.056    -0.09      --         --          not run    --    165,609        2,580,860
37  ce9bdbd, ccc4166         global route -1.364    -18.8      -1.623     +0.037      0          --    165,609        2,584,324
38  ce9bdbd, 4bf16a8         global route -0.605    -13.3      -0.869     -0.126      0          --    165,609        2,584,324
40  ce9bdbd, 78637d1         global route -0.605    -13.3      --         -0.126      0          --    165,609        2,584,324
40  ce9bdbd, 78637d1         routed       -2.086    -419       --         -0.093      0          0 drt 165,609        2,584,324
41  ce9bdbd, trial           global route -0.320    -7.6       --         -0.126      0          --    165,609        2,584,324
42  c16ce2c, 0c88083         global route -3.515    -560       --         -0.264      0          --    165,646        2,586,214
42  c16ce2c, 0c88083         routed       -3.611    -356       --         -0.278      0          0 drt 165,646        2,586,214
42  c16ce2c, 0c88083         route repair -2.462    --         --         +0.035      0          0 drt 165,646        2,586,214
44  94517a9, 3a46531         placement    -0.089    -3.8       --         --          --         --    171,138        2,651,510
45  94517a9, fence trial     placement    -1.675    -457       --         --          --         --    171,138        2,651,510
46  94517a9, fence trial     placement    -0.364    -27.0      --         --          --         --    171,138        2,651,510
47  94517a9, fence trial     placement    -0.018    -3.8       --         --          --         --    171,138        2,651,510
49  a7199cc, a7199cc         placement    -0.768    -47.5      --         --          --         --    170,998        2,659,237
49  a7199cc, a7199cc         clock tree   -0.831    -57.7      --         +0.006      --         --    170,998        2,659,237
49  a7199cc, a7199cc         global route -42.844   --         --         -5.434      0          --    170,998        2,659,237
50  cb1f7cb, trial           placement    -3.303    -150.6     --         --          --         --    171,001        --
52  cb1f7cb, trial           placement    -2.665    -109.0     --         --          --         --    171,001        --
54  88ff592, 88ff592         placement    -0.263    -14.7      --         --          --         --    171,557        --
56  f0c824b, f0c824b         placement    -0.803    -56.9      --         --          --         --    174,229        2,687,334
56  f0c824b, f0c824b         clock tree   -1.005    -91.4      --         +0.018      --         --    174,229        2,687,334
56  f0c824b, f0c824b         global route -2.078    -909       --         +0.008      0          --    174,229        2,687,334
56  f0c824b, f0c824b         routed       -2.305    --         --         -0.099      0          0 drt 174,229        2,687,334
56  f0c824b, f0c824b         routed rep.  -2.146    -919       -2.410     +0.041      0          --    174,229        2,687,334
56  f0c824b, f0c824b         sign-off     -1.990    -741       --         pass        0          --    174,230        --
56b f0c824b, 95e3158         routed rep.  -2.132    -677       --         +0.041      0          --    174,229        --
58  512cf24, 512cf24         placement    -1.152    -95.2      --         --          --         --    174,190        --
58  512cf24, 512cf24         clock tree   -1.402    -131.7     --         --          --         --    174,190        --
58  512cf24, 512cf24         global route -3.176    -2,167     --         -0.769      0          --    174,190        --
58  512cf24, 512cf24         routed       -3.431    --         --         -0.476      0          0 drt 174,190        --
58  512cf24, 512cf24         routed rep.  -2.388    -1,580     -2.652     +0.033      0          --    174,190        --
58c 512cf24, ce29ba8         global route -3.125    -2,108     --         -0.634      0          --    174,190        --
60  2698058, 2698058         placement    -0.791    -47.5      --         --          --         --    177,422        2,718,680
60  2698058, 2698058         clock tree   -0.926    -64.7      --         --          --         --    177,422        2,718,680
60  2698058, dc81923         global route --        --         --         --          133        --    177,422        2,718,680
60b 2698058, a470497         global route -5.206    -1,661     --         -0.717      0          --    177,422        2,718,680
61  2698058, 123bcc1         global route -3.017    -1,278     --         -0.717      0          --    177,422        2,718,680
61  2698058, 123bcc1         routed       -3.505    -1,389     --         -0.596      0          0 drt 177,422        2,718,680
61  2698058, 1921a6f         routed rep.  -3.525    -598       -3.789     +0.020      0          0 drt 177,422        2,718,680
61  2698058, 1921a6f         sign-off     -3.382    -409       --         -0.240      0          --    177,422        --
62  2698058, trial           placement    -0.332    -13.6      --         --          --         --    177,422        2,718,680
62  2698058, trial           clock tree   -0.507    -31.5      --         --          --         --    177,422        2,718,680
62  2698058, trial           global route -3.803    -1,750     --         -0.470      0          --    177,422        2,718,680
63  2698058, trial           global route -3.880    -624       --         -0.496      0          --    177,422        2,718,680
64  2698058, trial           routed       -4.151    --         --         -0.285      0          0 drt 177,422        2,718,680
64  2698058, trial           routed rep.  -3.262    -655       -3.526     +0.027      0          0 drt 177,422        2,718,680
64  2698058, trial           sign-off     -3.124    -505       --         +0.058      0          --    177,422        --
65  2698058, 3b215aa         placement    -0.474    -29.3      --         --          --         --    177,422        2,718,680
65  2698058, 3b215aa         clock tree   -0.771    -65.9      --         --          --         --    177,422        2,718,680
65  2698058, 3b215aa         global route -1.610    -570       --         +0.031      0          --    177,422        2,718,680
66  2698058, trial           placement    -0.344    -16.8      --         --          --         --    177,422        2,718,680
66  2698058, trial           clock tree   -0.428    -27.5      --         --          --         --    177,422        2,718,680
67  2698058, d0d9a16         placement    -0.903    -58.8      --         --          --         --    177,422        2,718,680
67  2698058, d0d9a16         clock tree   -1.099    -83.5      --         --          --         --    177,422        2,718,680
67  2698058, d0d9a16         global route -1.701    -448       --         +0.051      0          --    177,422        2,718,680
67  2698058, d0d9a16         routed       -1.693    --         --         -0.023      0          0 drt 177,422        2,718,680
=== ======================== ============ ========= ========== ========== =========== ========== ===== ============== ==============

"Tree" means uncommitted working-tree files of that time, as the run records say. Cell area is the
synthesized netlist's, without the buffers that placement adds. Run 05 is synthesis at 48 labels for
the sizing of ``LABELS``. Hold of run 04 is the worst over both corners as reported then; the others
give the fast corner. Runs 44 to 47 place one power database, runs 45 to 47 with fences set
for the trial (their record gives the settings), and their global routes of the placement are in
their record. Run 49's global-route row is before the stage's repair. Runs 50 and 52 place RTL ``cb1f7cb`` with
routing channels in plane ``v``'s macro rows set for the trial, run 54 adds the ingress change and
was stopped in its tree stage, and run 56 is the clean build of the closer change with the channels;
its global-route row is after the stage's repairs, and its routed row is the detailed route after
two antenna rounds on the flow's extraction, TNS not taken (``50_macro_channels.rst``). The TNS of the
placement rows is the repair's start-point total. Run 10's row is the routed database timed with the sign-off's SPEF for both
corners (router violations 0 after the antenna rounds); hold there is the worst of both corners.
The first routed figures of run 10 (+0.610, +0.346 and -0.272 ns) were timed without wire
parasitics and are void (see its record). Its tree database read -0.184, -0.448 and +0.050 ns with
the tech LEF's layer values, which give half the routed wire capacitance. Run 11's tree and global-route timing was not reported
(``make reports`` not run); its global-route estimate is in its record, and its build folder was
lost with the machine during its detailed route. Run 12 rebuilds from synthesis with the platform's
correlated wire estimates. Run 12's row is the routed database timed with the flow's own
extraction and SPEF for both corners (router violations 0 after two antenna rounds). Run 13's row
is the global route's own estimate after its repair (frozen outline, chain removal in every repair,
tree buffers every 400 um). Run 14's row is the global route's own estimate after its repair (the
fetch stage in the RTL); its detailed route was stopped. Run 15's row is its global route's estimate
after repair (tie cells at their pins); run 16's is the placement repair's own last line (a register
slice into the coincidence unit, taken out again). Runs 17 and 18 give the global route's estimate
after its repair (the scan-enable tree; then the coincidence unit's candidate compares); run 18's
detailed route read -2.795 ns with the per-corner SPEFs (see its record), and run
19's and run 20's the placement repair's last line (burst counter and ingress compares, not kept;
closer and horizon compares, kept with the ingress change in run 21). Runs 21 and 22 give their global
route's estimate after repair (run 22 with the ahead store's free-slot loads). Run 23 is the second
freeze on the outline derived from its synthesis, at its global route's estimate after repair (hold
at the fast corner after the global route's repair); run 24 adds the closer change and gives the
placement repair's last line. Run 28's second row is its detailed route after the first antenna
round, timed by ``flow/report.tcl`` with its own extraction (0 router violations; the sign-off's DRC
has not read it). Run 32's row is its global-route stage's last report, after hold repair (-1.732 ns after the
setup repair alone). Runs 30, 31 and 33 give the placed database timed by ``flow/report.tcl``;
runs 30 and 31 were stopped in their clock tree step, and run 33 was built to placement only. Run 34 is run 32's placement with the macro clock buffers and the tree's hold margin, and runs 34 and 35 give the global-route stage's report after its repair, as run 32 does. Run 36 is run 35's RTL with ABC sizing without wire-load models, built to placement and not kept. Run 28's third row is its routed repair stage, finished and timed with its own extraction (``34_macro_clocks.rst``). Runs 37 and 38 are run 35's placement with a delay cell in front of each clock-gate enable register's clock, by two rules; run 38's is kept (``37_enable_clock.rst``). ECO round 1 on run 28's routed repair is in ``eco_rounds.rst``. Run 40 is a clean build of the current RTL, routed in detail and timed with the flow's extraction (0 router violations after two antenna rounds). Run 41's row is the clock delay trial on run 40's global route (``make capture-trial``, no database written); run 41 itself, with the step inside the global-route stage, crashed (``40_routed.rst``). Run 42 is a clean build of the RTL with the burst counter's pass change, whose global route is timed with Metal5 at 2.5 times the platform's capacitance (``42_metal5_estimate.rst``); its row is not comparable with the global-route rows before it, which took the platform's value. Run 42's second row is its detailed route after one antenna round on the flow's extraction; its TNS is that of the database before the antenna round (``make estimate-check``). Its third row is the routed repair stage's database on the flow's extraction, whose TNS was not taken. Run 56's fifth row is its routed repair stage finished and timed by ``flow/report.tcl`` at both periods, its sixth the sign-off's slow-corner setup with hold at every corner (``56_signoff.rst``). Run 56b repairs run 56's detailed route again with the wider setup repair. Run 58 is a clean build of the RTL with each plane's TICK_GAP copy; its rows are the placement and tree repairs' last lines, the global-route stage after its repair, the detailed route on the flow's extraction and the routed repair timed by ``flow/report.tcl`` at both periods. Run 58c is run 58's tree database with setup repair buffering in the global-route stage. Run 60 is a clean build of the restructured RTL through the tree; its global route stopped with overflow. Run 60b routes run 60's tree with less derating of the horizontal layers; its row is the global-route stage after its repair (``60_timing_changes.rst``). Run 61 is run 60's tree through the global-route stage with that derating and a last ``repair_design`` after the stage's incremental route, then routed in detail, repaired by the routed repair of ``1921a6f``, finished and judged by the sign-off's timing, placement, grid, macro and antenna checks; run 62 is run 60's synthesis placed again with routability-driven global placement, built to its global route; run 63 is run 61's tree through the global-route stage with the detoured clock nets routed again (``61_global_route.rst``). Run 64 is run 63's global-route database routed in detail, repaired by the routed repair of ``1921a6f`` and finished; its routed row is the flow's extraction before that repair, its second row the finished database timed by ``flow/report.tcl``, its third the sign-off's timing, placement, grid, macro and antenna checks (hold the worst over the corners). Runs 65 to 67 are run 60's synthesis built again from the floorplan with plane ``v``'s channel tables mirrored (65), that and routability-driven placement (66, ``3b215aa`` with ``62_routability.patch``, stopped after its first global route) and both of plane ``v``'s rows turned (67, the flow's floorplan since), each with the clock-net reroute (``64_macro_facing.rst``). Run 67's routed row is its detailed route on the flow's extraction, before the routed repair.

Records: ``01_first_full_size.rst``, ``02_after_area_rework.rst``, ``03_per_module_mapping.rst``,
``04_old_mapping_5750b1c.rst``, ``05_labels_sizing.rst``, ``07_mutants.rst`` (mutants, no flow),
``08_placement_met.rst``, ``09_first_tree.rst``, ``10_first_routed.rst``, ``11_set_flops.rst``,
``12_wire_estimates.rst``, ``13_frozen_outline.rst``, ``14_fetch_stage.rst``, ``15_tie_cells.rst``,
``16_coincidence_slice.rst``, ``17_scan_enable_tree.rst``, ``18_coincidence_compares.rst``,
``19_burst_ingress_trial.rst``, ``20_closer_compares.rst``, ``21_ingress_closer.rst``, ``22_store_free_slots.rst``, ``23_second_freeze.rst`` (runs 23 and 24),
``25_global_route.rst`` (runs 25 to 28), ``25_long_nets.rst`` (trials on run 25's databases),
``29_mutants.rst`` (mutants, no flow), ``30_closer.rst`` (runs 30 to 32 and run 28's detailed route), ``34_macro_clocks.rst`` (runs 34 to 36 and run 28's routed repair), ``37_enable_clock.rst`` (runs 37 and 38, ECO round 1 on run 28) ``39_mutants.rst`` (mutants, no flow), ``40_routed.rst`` (runs 40 and 41), ``43_mutants.rst`` (mutants, no flow), ``44_placement_fences.rst`` (runs 44 to 47), ``48_mutants.rst`` (mutants, no flow), ``49_port_fixes.rst``, ``50_macro_channels.rst`` (runs 50 to
54 and 56), ``55_mutants.rst`` (mutants, no flow), ``56_signoff.rst`` (run 56's routed repair and
sign-off, run 56b) ``57_burst_limit.rst`` (bench streams, no flow), ``58_routed.rst`` (run 58, trials 58c and the routed repair's buffering), ``59_partner_map.rst`` (an RTL trial, no flow), ``60_timing_changes.rst`` and ``60_mutants.rst`` (mutants, no flow), ``61_global_route.rst`` (runs 61 to 63), ``64_macro_facing.rst`` (runs 64 to 67). Run 06 has no record file.
