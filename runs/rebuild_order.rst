Rebuilding release 1.0: the order of removed clock leaves
=========================================================

``make signoff THREADS=8`` in a clean clone of commit 6f890c0 (the design
and flow of release 1.0 and change 1), beside the project's checkout, with
``build/`` linked to an empty folder under /var/cache, started at 12:32 UTC
on 2026-12-27 as the run of release 1.1. It did not rebuild release 1.0's
layout, and was stopped after release 1.0's sign-off and checks. This record
gives what differed, the cause, the fix of commit 279f3f8, and what the run
showed of a second layout of the same design.

What differed
-------------

Each stage's output was compared byte for byte with the release 1.0 run's
(runs/signoff_release.rst):

.. list-table::
   :header-rows: 1

   * - stage output
     - clean run of 6f890c0
   * - ``1_synth.v``
     - differs only in the source paths of its attributes (the clone's
       folder)
   * - ``2_1_floorplan.odb`` to ``3_3_place.odb``
     - equal
   * - ``4_1_cts.odb``
     - differs in 99 bytes, all in pairs of values that trade places; the
       DEF written from it equals the release's, and so does the stage's log
   * - ``4_2_repair.odb``, ``5_1_grt.odb``
     - differ; the global route's log equals the release's but for its run
       time
   * - ``5_2_route.odb`` and later
     - differ: the detailed router's track assignment read 50,895 vertical
       and 93,343 horizontal wires against the release's 50,813 and 93,215,
       and the routes followed apart from there

The final layout's own report read setup +8.9 ps and hold +3.6 ps, against
+10.4 and +4.3 ps for release 1.0. In the final netlist the nets
``clock_delay_leaf_1_1_clk`` and ``clock_delay_leaf_2_1_clk`` trade places,
which points at the order in which the clock tree stage gave out database
ids.

Cause
-----

The clock tree stage (``flow/cts.tcl``) moves the flops of early one- and
two-sink leaves and of slow leaves to other leaves, then removes each leaf
buffer left without loads. It took the emptied nets in the order of
``lsort -unique`` over their Tcl handles. A handle's text is the hex of the
object's address, byte by byte from the lowest, so the sort follows where
the objects happen to lie in memory. A probe printed the handles in two
runs of the stage on the same input: the order of the five emptied nets
changed between them. Two of the five lose every load and are removed,
``clknet_4_7_0_u_readout.threshold_clk`` and
``clknet_leaf_12_u_readout.total_clk``. The database gives their freed ids
to the next new nets, the delay buffers of the early leaves, so the two
orders of removal swap those nets' ids. Global and detailed routing take the
nets in id order, so the layouts differ from there on although every cell,
pin and connection is the same.

The stage had given release 1.0's order in the release 1.0 run (2026-12-26)
and in a clean clone of commit b0d3807 (2026-12-27, early morning, whose
``6_final.odb`` equalled the release's). On 2026-12-27 from 12:32 it gave
the other order three times: in the clean run, in a second clone at a path
of the same length as the release run's, and in the release run's own
clone. The order therefore depends on the run, not on the checkout.

``flow/restitch.tcl`` (the scan restitch after the tree) removed dead scan
buffers in the same kind of order; it removes one buffer in this design, so
its order had no effect here.

Fix
---

Commit 279f3f8 removes the emptied leaves, and the dead scan buffers, in
the order in which they were found, which follows the database and not
memory. Run on the clean run's ``3_3_place.odb``, the clock tree stage then
wrote a ``4_1_cts.odb`` equal byte for byte to release 1.0's.

A clean run of commit 279f3f8 from an empty folder (``make signoff
THREADS=8``, started 16:18; release 1.0's GDS written at 18:20, change 1's at 18:56)
gave, stage by stage, outputs equal byte for byte to release 1.0's and to
run 3's of runs/change1_eco.rst. Release 1.0's sign-off in that run
(``signoff run signoff/sfe.toml --record``) gave ``SIGNOFF PASS`` with 29
checks and left runs/signoff.csv unchanged, and ``scripts/signoff.sh`` passed
9 of 9 on that layout; change 1's (``signoff run signoff/sfe_change1.toml
--record``) gave ``SIGNOFF PASS`` with 30 checks, frozen and goals included,
runs/signoff.csv still unchanged. Change 1's project checks and views had not
ended when this was written:

.. list-table::
   :header-rows: 1

   * - stage output
     - clean run of 279f3f8 against the release 1.0 run
   * - ``2_1_floorplan.odb`` to ``3_3_place.odb``
     - equal
   * - ``4_1_cts.odb``, ``4_2_repair.odb``
     - equal
   * - ``5_1_grt.odb``, ``5_2_route.odb``
     - equal
   * - ``5_3_eco.odb``, ``5_4_eco2.odb``
     - equal
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - equal
   * - ``6_final.spef``
     - differs only in its ``*DATE`` line
   * - ``6_final.gds``
     - differs only in its date records (1 ``BGNLIB`` and 172 ``BGNSTR`` of
       16,962,359 records, compared record by record)
   * - change 1's ``patch_routed.odb`` to ``clean2_routed.odb``, against
       run 3's
     - equal (the first clean-up round again found 43 markers that the
       start database lacks, on 14 nets)
   * - change 1's ``6_final.odb``, ``6_final.def``, ``6_final.v``, against
       run 3's
     - equal
   * - change 1's ``6_final.spef``, ``6_final.gds``
     - differ only in the date line and in the date records (1 ``BGNLIB``
       and 173 ``BGNSTR`` of 17,054,215 records)

The second layout
-----------------

The clean run of 6f890c0 gave a second layout of release 1.0's design, and
its sign-off and checks ran before the run was stopped:
``signoff run signoff/sfe.toml --record`` gave ``SIGNOFF PASS`` with 29
checks (setup +8.9 ps on the same bank 0 path as release 1.0's, hold +3.6
ps at FF, worst slew 318.3 ps of 320, IR drop 2.51 and 2.80%, 0 router
violations, DRC clean on its 80 windows), and ``scripts/signoff.sh`` passed
9 of 9 (skew 73.8 ps and insertion 337.1 ps at SS, SLVT 17.3%, 2,090 hold
buffers, 8 cycles of update latency on the RTL and the netlist). Its
figures are not release 1.0's, so its runs/signoff.csv was not kept.

The change 1 ECO on that layout (``make change1`` in the same run) ended
with 8 markers of the router's check that its start database lacks, at two
places on M2 (``net1555`` at 51.179, 53.874 um and ``net5682`` at 54.815,
89.748 um, each an end-of-line keep-out and a spacing marker), left after
both clean-up rounds, the second of which routed the two nets again without
a keep-out. On release 1.0's layout the same stages leave none
(runs/change1_eco.rst). Sign-off of that ECO was not run. The clean-up
therefore does not converge on every start database: M2 markers against a
fixed shape are not removed by routing the net again with no keep-out.
