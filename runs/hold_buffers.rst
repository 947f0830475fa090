Hold buffers of the final layout
================================

``scripts/hold_buffers.tcl`` read ``build/sfe/6_final.odb`` (flow of commit
d897069) with the slow and fast Liberty views, the functional constraints and
``build/sfe/6_final.spef``, and wrote ``build/hold_dev/hold_buffers.rpt``. The
run took 140 s::

    openroad -threads 3 -no_init -exit scripts/hold_buffers.tcl

repair_timing -hold names each buffer it inserts ``holdN``. The layout has
5,471 such instances, all ``HB4xp67_ASAP7_75t_R``, and no ``HB*`` cell under
another name. That is 5.1% of the 107,458 cells without fillers and taps. The
flow logs in ``build/sfe/logs`` report 5,025, 77 and 474 inserted hold buffers
at ``4_2_repair``, global route and the ECO, while the final sign-off record
quotes 4,313 and 455. The database at ``4_1_cts`` has none. On a sample of 12
buffers, 7 sit on a fast hold path whose slack would go negative without their
delay, 3 more would fall inside the repair's 5 ps margin, and 2 now have 6.8
and 24.6 ps to spare. The spare slack fits buffers placed on estimated wires
before routing.

Each buffer takes the first class that any of its end pins or its source
gives, in the order of the table. Nearly every buffer stands alone (5,469
trees for 5,471 buffers).

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - share
     - end pins
   * - scan path (ends at a flop's SI)
     - 4,347
     - 79.5%
     - 4,630
   * - register-file input
     - 0
     - 0%
     - 0
   * - port path
     - 178
     - 3.3%
     - 178
   * - functional
     - 946
     - 17.3%
     - 950

Scan paths
----------

The scan chains link flops on different clock leaves, and the buffers sit
exactly on those links whose capture clock is late. Every one of the 4,345
buffered scan inputs with a flop launch crosses from one leaf to another. Of
the 12,353 scan inputs without a buffer, 8,468 cross leaves too, but at a
smaller skew. Distance plays no part, since both groups average 2.7 um between
the flops. The skew below is the capture clock late minus the launch clock
early at the fast corner, as the hold check takes them, so it carries the 5%
derates of both clock paths.

.. list-table::
   :header-rows: 1

   * - skew (ps)
     - buffered, other leaf
     - buffered, same leaf
     - not buffered
   * - below 10
     - 17
     - 0
     - 454
   * - 10 to 20
     - 220
     - 0
     - 1,724
   * - 20 to 30
     - 2,003
     - 0
     - 9,816
   * - 30 to 40
     - 1,727
     - 0
     - 340
   * - 40 and up
     - 378
     - 0
     - 19

The mean skew is 30.4 ps on the buffered inputs and 23.0 ps on the others.
A direct QN to SI link has only the flop's clock to output (about 30 ps) to
cover the skew, 8 ps of hold uncertainty and the SI hold time (5.9 ps on the
path in the report). Of the links above 30 ps, 85% carry one ``HB4xp67``, and
of those below 20 ps, 10% do. Stitching the chains within each leaf would
avoid most of these links. That was not tried.

Register-file inputs
--------------------

No hold buffer feeds a register-file pin, directly or through other buffers.
The 1,280 timed inputs (``wmask_in`` is tied high) see a mean fast-corner skew
of -0.5 to +3.4 ps per pin group against the model's 50 ps hold. The census
does not judge their slack.

Failure checks
--------------

With ``SFE_DB=build/hold_dev/missing.odb`` the script stopped with ``cannot
read build/hold_dev/missing.odb``. With ``SFE_DB=build/sfe/4_1_cts.odb`` it
stopped with ``no hold buffers in build/sfe/4_1_cts.odb``. Both ended with
exit status 1.

The functional class was counted but not analysed further.

Closure layout
--------------

The same script ran in the clean ``make signoff`` of commit 8cd6bbd on its
final layout, after the scan chains were ordered by clock leaf
(runs/scan_restitch.rst). Excerpt of ``build/sfe/reports/6_final.hold_buffers.rpt``::

    2323 hold buffers (2323 HB4xp67_ASAP7_75t_R) among 104403 cells without fillers and taps, 2.2%, in 2323 trees

    class         buffers   share  end pins
    scan              430   18.5%       443
    regfile             0    0.0%         0
    port              169    7.3%       169
    functional       1724   74.2%      1746
    total            2323  100.0%      2358

.. list-table::
   :header-rows: 1

   * - class
     - first pass (commit d897069)
     - closure layout (commit 8cd6bbd)
   * - scan
     - 4,347
     - 430
   * - register-file inputs
     - 0
     - 0
   * - port
     - 178
     - 169
   * - functional
     - 946
     - 1,724
   * - total
     - 5,471 (5.1% of the cells)
     - 2,323 (2.2% of the cells)

The functional class grew by 778. A likely cause, not analysed path by
path, is the balancing buffers ahead of the early clock gates: they delay
those groups' clocks, so paths into those groups need more hold delay than
before and paths out of them less.

Layout B
--------

``scripts/hold_buffers.tcl`` in ``scripts/signoff.sh`` on layout B of
runs/signoff_balance.rst counted 2,094 hold buffers, 2.0% of 104,278 cells
without fillers and taps: 374 on scan links (383 end pins), none at a
register-file input, 170 on port paths and 1,550 on functional paths. Run A,
the clean run of commit aeeefd7, had 2,055 (355, 0, 170 and 1,530). Both
have fewer functional buffers than the closure layout's 1,724, which this
record does not analyse.

Release run
-----------

``scripts/hold_buffers.tcl`` in the release run (clean ``make signoff`` of
commit b4a9990, runs/signoff_release.rst), whose layout is layout B, gave
the same census::

    class         buffers   share  end pins
    scan              374   17.9%       383
    regfile             0    0.0%         0
    port              170    8.1%       170
    functional       1550   74.0%      1550
    total            2094  100.0%      2103
