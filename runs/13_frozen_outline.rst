Run 13: frozen outline and chain removal in every repair
========================================================

Frozen RTL of ``8d6f278`` with the flow of commit ``82d6ebd``, on top of run 12's: the floorplan
takes the frozen outline as given (``frozen_die`` in ``flow/settings.tcl``), tie cells are grouped by
the position of each pin rather than of its instance, placement and the tree stage take out
rebuffer chains after setup repair and then repair again without buffering moves, and the tree puts
``sg13g2_buf_8`` and ``sg13g2_buf_16`` every 400 um. It ran beside run 12's detailed route at a low
priority and was taken to the global route only.

::

    outline: die 3293.76 x 2056.32 um, core 3255.36 x 2018.52 um, instances 3417922 um2, utilization 52.0%
    placement  repair_timing final -1.971 ns; 170 chained rebuffers removed; sizing-only repair -1.934 ns
    tree       core_clk latency 2.047 to 3.532 ns (run 12: 2.788 to 4.083 ns)
               repair_setup final -2.012 ns; 84 chained rebuffers removed; sizing-only -1.942 ns
               repair_hold final -0.165 ns at u_ingress.port_data[57]_reg/D (RSZ left it)
    global route  -4.042 ns before repair, -2.885 ns after (TNS -2,736 ns), hold +0.047 ns
                  Metal2 63.29%, Metal3 68.03%, overflow 0, antenna violations 0 after the diodes

Against run 12 at the same points, the tree is 0.55 to 0.75 ns shorter and the total negative
slack on the global route is 23% smaller, but the worst slack on the global route is 0.36 ns worse.
Both runs miss 7.518 ns by about 2 ns before routing on the same paths (plane 1's root-table
decision), so neither the tree nor the chains decide the miss.

Not run: detailed routing, the final database and every check after the global route. The hold
miss that the tree stage left at the ``tp_*`` input registers was repaired on the global route.
