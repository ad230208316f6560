Run 19: burst counter and ingress compares (placement trial)
============================================================

After the coincidence change, run 15's next groups were the ingress unit's own paths
(``skid_count`` to the plane FIFOs' counts, -0.77 ns on the tree database) and the paths from the
ingress configuration into the burst counter (``configuration[25]`` to ``ahead_used``, -0.50 ns).
Two further changes, each proven equal to the frozen unit at its ports, were tried on top of run 18's
RTL (commit ``b8b6a84``):

* burst counter (``a0a6d23``): the close decision takes the width from its local ``width_seen`` and
  meets ``bin_width`` only in a last equality, the store count chooses between sums formed from
  registers, and the lowest free slot comes from a prefix tree (4,214 signals proven);
* ingress (``dd2adc7``): the queue-span check from three tick compares side by side, the
  timestamp step tested on upper-bit equalities, and each FIFO push formed from the pop (3,485
  signals proven).

Synthesized alone, ``bin_width`` to ``ahead_used`` went from 5.34 to 3.08 ns and ``skid_count`` to
the FIFO count from 5.59 to 5.08 ns, while ``count_time`` to ``ahead_tick`` went from 3.33 to
3.70 ns. Run 19 ran synthesis, floorplan, grid and placement with the flow of run 18.

::

                                 run 18           run 19
    logic cells                  162,577          161,730
    sizing-only repair           -0.865 ns        -1.082 ns, at u_burst.below_count_seen[6]
    violating endpoints          1,457            2,435
    endpoint TNS                 -163 ns          -303 ns

Failing endpoints by group at placement (ideal clocks, placement parasitics)::

    group                        run 18: count  worst    TNS     run 19: count  worst    TNS
    u_burst -> u_burst                    18   -0.34    -1.8           1169   -1.15  -213.5
    u_ingress -> u_ingress               274   -0.86  -148.6            231   -0.46   -54.0
    u_ingress -> u_burst                 453   -0.34   -37.9              0    --      --

The ingress change took its unit's paths from -0.86 to -0.46 ns and emptied the ingress-to-burst
group. The burst counter's own group grew to 1,169 endpoints, 1,002 of them from ``open_end`` to
``ahead_tick``, where one decision enables the store's flops. The same group had 1,709 failing
endpoints on run 18's global route without this change, so it is sensitive to placement either
way. The burst counter change is not kept. The ingress change is tried again in run 21 on its own.
The tree and the global route were not run on run 19.
