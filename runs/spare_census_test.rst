Spare-cell census test
======================

``scripts/spare_census.tcl`` checks release 2.0's spare clusters on a layout
and exits with status 1 on any miss. It runs seven checks:

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - census
     - every cluster has its 12 cells with the right masters, cluster numbers
       have no gap, and the count equals ``SPARE_CLUSTERS`` where that is set
   * - placement
     - every spare is FIRM, LOCKED or FIXED
   * - ties
     - every data input of a cluster is on ``spare_c<k>_low``, which holds
       nothing but the cluster's ``TIELOx1`` output and those inputs
   * - outputs
     - every other spare output is open or on a net without a sink
   * - scan
     - no spare flip-flop is an ``SDF*`` cell, has SI or SE connected, or has
       a pin on a scan-chain net (found by walking back from every scan input
       and ``scan_out`` port through buffers and inverters)
   * - clock
     - each spare flip-flop's CLK leads back to ``clk`` through buffers,
       inverters and clock gates only
   * - reach
     - every point sampled along the rows at about 1 um lies within
       ``SPARE_REACH_UM`` (20 um) of a spare cell's centre

The report (``SPARE_REPORT``) holds the same lines, followed by each cluster's
cell count and centre.

Test
----

The test is ``tests/spares/run.sh`` with ``SFE_DB`` set to release 1.0's final
database from its clean rebuild, which has no spares. For each case but the
first, ``tests/spares/make_spares.tcl`` adds 60 clusters on a 10 by 6 grid
over the core, clocked from the nearest clock leaf, and plants the case's
faults. The census then runs with ``SPARE_CLUSTERS=60``, and the case passes
when exactly the expected checks fail. Each case takes about 20 s, and the
whole test about 3 minutes.

.. list-table::
   :header-rows: 1

   * - case
     - layout
     - checks failed
     - result
   * - base
     - release 1.0 as built
     - all seven, ``no spare cell (spare_c<k>_<role>)``
     - as expected
   * - good
     - 60 complete clusters, cluster 0 clocked from the ``clk`` net itself
     - none, exit status 0
     - as expected
   * - incomplete
     - ``spare_c7_buf1`` and all of cluster 20 left out, ``spare_c12_nand2``
       made a ``NAND2x2``
     - census, reach
     - as expected
   * - status
     - cluster 3 PLACED, ``spare_c4_xor2`` UNPLACED
     - placement
     - as expected
   * - tie
     - ``spare_c5_aoi22/B2`` floating, a foreign buffer on ``spare_c6_low``
     - ties
     - as expected
   * - loaded
     - ``spare_c9_inv0/Y`` drives a foreign buffer
     - outputs
     - as expected
   * - scan
     - ``spare_c11_dff1`` an ``SDFHx1`` with D, SI and SE tied,
       ``spare_c13_dff0/D`` on the link after ``scan_in[2]``'s buffer
     - census, ties, scan
     - as expected
   * - clock
     - CLK of three spares on an undriven net, on the buffered
       ``lane_valid[0]`` and on a NAND2 output
     - clock
     - as expected
   * - reach
     - clusters 50 to 59, the top row of the grid, left out
     - census, reach
     - as expected

Some faults fail more than one check. A missing cluster leaves a hole of twice
the grid pitch, so reach fails along with the census, and a spare flip-flop
whose D is on a scan link is also off its tie net.

Lines from the run::

    good | PASS census: 60 clusters (c0 to c59), 60 complete, 720 cells
    good | PASS scan: 120 spare flip-flops off 17138 scan-chain nets
    good | PASS reach: farthest row point (4.968, 27.135) um is 16.61 um from spare_c0_inv0, limit 20.0 um, 102832 samples
    incomplete |   miss: spare_c12_nand2 is NAND2x2_ASAP7_75t_L, not NAND2x1_ASAP7_75t_L
    incomplete |   miss: cluster 7 lacks buf1
    incomplete |   miss: cluster 20 is missing
    incomplete |   miss: 59 clusters, not 60
    incomplete | FAIL reach: 1 misses; farthest row point (4.968, 63.045) um is 26.44 um from spare_c10_inv0, limit 20.0 um, 102832 samples
    status |   miss: spare_c4_xor2 is UNPLACED
    status |   miss: spare_c3_tie is PLACED
    tie |   miss: spare_c5_aoi22/B2 is on no net, not spare_c5_low
    tie |   miss: spare_c6_low reaches probe_tie/A, outside cluster 6
    loaded |   miss: spare_c9_inv0/Y drives probe_load/A
    scan |   miss: spare_c13_dff0/D is on scan net net8108
    scan |   miss: spare_c11_dff1 is a scan cell (SDFHx1_ASAP7_75t_L)
    scan |   miss: spare_c11_dff1/SI is on spare_c11_low
    clock |   miss: spare_c17_dff0/CLK on _030965_ reaches _087587_ (NAND2x1_ASAP7_75t_R), not a buffer, inverter or clock gate
    clock |   miss: spare_c16_dff1/CLK on net8096 reaches port lane_valid[0]
    clock |   miss: spare_c15_dff0/CLK on spare_c15_float reaches undriven net spare_c15_float
    reach | FAIL reach: 1 misses; farthest row point (4.968, 146.745) um is 37.48 um from spare_c40_inv0, limit 20.0 um, 102832 samples
    spares: 9 of 9 cases as expected

Not checked
-----------

The test clusters lie over release 1.0's placed cells, so their placement is
not legal. The census does not judge legality, which the sign-off placement
check covers. The census has not yet run on a release 2.0 layout, and it
does not check the dont_touch marks of the spare cells and tie nets.
