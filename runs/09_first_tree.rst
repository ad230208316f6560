Run 09: first clock tree, on run 08's placement
===============================================

Placed database of run 08 (RTL ``8165c1c``). Clock tree and timing repair by ``flow/cts.tcl`` of
commit ``577d396``, report by ``flow/report.tcl`` of ``7362c68``, 8 threads. This was a trial of the
tree and routing stages, and it found two faults that the next run fixes.

Tree
----

The first tree used ``sg13g2_buf_2`` to ``sg13g2_buf_8`` with a buffer every 100 um. It came out 19
to 20 levels deep on the ungated branch and 16 to 17 below each plane gate, with up to 3.18 ns of
insertion delay. With only ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and 200 um between buffers it is 13
to 14 levels deep. At the slow corner on the placed database (``reports/cts_latency.txt``,
``reports/clock_5_cts.txt``)::

    core_clk  insertion 2.327 to 2.583 ns over 21,767 sinks, skew 0.532 ns
    link_clk  insertion 0.622 to 0.651 ns over 242 sinks
    tp_* port registers  66, spread 0.043 ns
    link_* port registers  138, spread 0.007 ns

The 15 macro clock pins went on register leaves between 29 and 338 um from their drivers. The
output FIFO's ``B_CLK`` is the far one, and it is also the latest ``link_clk`` sink.

Repair
------

Before repair the worst setup endpoints were the three clock gates' enables (-1.270 ns). Their paths
started at ``u_ingress.stream_time``, ran through three ``sg13g2_buf_1`` of placement buffering at
0.65 to 0.92 ns slew and ended in the 62-bit time comparison. Sizing alone repaired them::

    setup   -1.270 ns, 1,705 endpoints below the 0.25 ns margin  ->  +0.003 ns, 46 below margin (15.9 min)
    hold    -0.691 ns at u_plane_0.u_accumulator.u_bank_low.u_macro/A_DIN[17], 1,108 endpoints
            ->  +0.050 ns, 987 hold buffers (1.0 min)

=============================== =========== ===========
Figure                          Run 08      Run 09
=============================== =========== ===========
clocks                          ideal       propagated
WNS 7.518 ns                    +0.034      +0.003
WNS 7.246 ns                    -0.230      -0.261
TNS 7.246 ns                    -65         -3.4
failing endpoints at 7.246 ns   --          96
cells on their paths            --          1,269 (0.68%, cap 6% = 11,204)
hold, fast corner               -0.276      +0.049
all standard cells              181,108     186,737
=============================== =========== ===========

Faults found
------------

* ``scan_en`` reached 21,998 scan enables from a single buffer (``GRT-0281``), because the flow read
  the SDC's case analysis on it and so never repaired the net. Global routing then ran over 20 minutes
  in its overflow iterations and was stopped. The flow now leaves ``scan_en`` and ``test_mode`` free
  and puts them on a false path, since sign-off holds them constant in both modes.
* The ECO count in ``flow/report.tcl`` read a property that path ends lack. Fixed in ``639bc0d``.

A probe of global routing that skipped nets over 2,000 pins finished in 2.5 minutes with 5 overflow
iterations and 242 overflowed edges, mostly beside the plane 1 accumulator and the burst counter::

    Metal2  usage 56.14%   Metal3  62.45%   Metal4  26.10%   Metal5  31.77%   overflow 242

``signoff run --only crossings,structure`` on this tree database: structure passed (6 of 6), and
crossings passed once the FIFO pointers and the reset synchronizers had their entries.

Not run: detailed routing and everything after it, which run 10 takes on.
