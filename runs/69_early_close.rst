Early close under label pressure (trial, not in the design)
===========================================================

``rate_label_pressure`` (G 255, about 85 open clusters wanted a plane against 48 labels) reached
8.8% of the throughput rule, because each forced close waited for a clean scan pass and then for the
sweep over the truncated cluster's wires before its labels were free (CL-33). The trial patch
``runs/69_early_close.patch`` (against the RTL of ``712a203``) closes at the cost of a handover:

* the closer keeps its due tick on the oldest root and offers it for a handover whenever no join or
  merge is still landing, and the new cluster's slot reads the truncated record with its flag;
* each label has an 11-bit allocation floor, and a hit never joins an entry older than its label's
  floor, so a label can be given out again before the sweep has cleared its old entries; a tie of
  every open cluster at the hit's own tick keeps the slow forced close;
* the sweep moves its coverage up at the middle of each pass, queues four write-backs a bank and
  steps straight to the next word that needs a read.

Figures on the top testbench and the unit tests:

=========================== ================= =================
Item                        ``712a203``       with the patch
=========================== ================= =================
``rate_label_pressure``, 48 8.8%              99.5%
``rate_label_pressure``, 64 9.3%              100.0%
``plane_engine`` cells, 48  44,638            50,398
``plane_engine`` um2, 48    659,000           747,000
=========================== ================= =================

With the patch and twelve forced spans in coincidence, synthesis gave 203,428 logic cells and the
flow check on the frozen outline (``make ci-flow``, placement) reported::

    region ingress column: 326030 of 484035 um2, 67.4%
    region x band: 829291 of 1253785 um2, 66.1%
    region east region: 779408 of 1149919 um2, 67.8%
    FAIL region ingress column holds 67.4% cell area, over 65%

so ``make check-floorplan`` fails, and the patch was left out. A unit timing check of the plane
engine alone (no wires, ideal clock) also put the new floor-test register 2.7 ns behind the lookup's
match register. Not run with the patch: the flow past placement, timing on a layout, the sign-off's
mutants. It needs room in the plane bands before it can go in.
