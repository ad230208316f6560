Run 49: the RTL with the port-level fixes, to the global route
==============================================================

Run 49 is a clean build of RTL ``a7199cc`` (the port-level fixes of CL-20 and CL-24 to CL-32, before
the plane FIFO's hit count took a flop off ingress's pop path) with the flow of that commit, eight
threads. Figures are at the slow corner and 7.518 ns, hold at the fast corner.

Synthesis gives 170,998 logic cells (run 44, before the fixes: 171,138) and 2,659,237 um2.

Placement and tree
------------------

The placement's repair starts at -2.422 ns and ends at -0.768 ns, TNS -47.5 ns (run 44: -0.089 ns),
and the tree stage's at -0.831 ns. The worst endpoints of both are the new hit count of plane
``u``'s FIFO in ingress::

    u_ingress.port_data[4]_reg/Q  u_ingress.g_plane[0].u_fifo.stored_hits[1]_reg/D   (placement)

The path runs through ingress's pop decision, 40 gates, into the count's adder. Commit ``4d08aa5``
registers the push before the count, with the same waiting flag at every edge, and the bench and its
assertion on the count pass on it. No layout has been built from that commit. The tree's insertion
delay is 1.665 to 2.814 ns, and its hold repair put in 1,104 delay cells.

Global route
------------

The global route ends with no overflow, but only after 47 of its 50 extra congestion iterations and
39.3 minutes (run 42: under 10)::

    Metal2   66.06%   Metal3   75.40%   Metal4   36.02%   Metal5   52.09%
    [INFO GRT-0018] Total wirelength: 20985645 um

Before the stage's repair it reads::

    worst slack max -42.844
    worst slack min -5.434

The worst paths are plane ``v``'s (``fetch_entry[33]`` to ``lookup_match[2]`` at -42.84 ns, the
channel-table macro's address inputs at -24.6 ns), with the clock network delay at the capture
flop 3.0 ns and at the launch 3.9 ns. Run 42 read -14.78 ns at the same point. The cause is not
analysed further here. The congestion iterations spread plane ``v``'s nets round its macro rows,
which runs 44 to 47 found too close for plane ``v`` (``44_placement_fences.rst``).

Not run
-------

The stage's repairs had not ended when this record was written, and no detailed route, extraction
or sign-off has run on this RTL. The congestion map and the routes of the worst nets were not
drawn.
