Release 2.0: first placement
============================

Release 2.0's first placement (``make r2-place``, build/r2/3_3_place.odb) was
judged before the clock tree against release 1.0's placement of the release
1.1 run, which stands in the same outline with the same macro places and pins.
The 2.0 netlist has 32 more clock gates, and 56 spare clusters of 12 cells
stand fixed on a grid before global placement (Danville-SFE specification,
Spare cells).

Density per region
------------------

``scripts/region_density.tcl`` adds up the cell area inside the rows of each
floorplan region (macro halos excluded):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - release 1.0
     - release 2.0
     - spare cells in it
   * - west region
     - 10,281.2
     - 47.6%
     - 47.8%
     - 240
   * - middle band
     - 9,532.3
     - 63.9%
     - 63.8%
     - 240
   * - east end
     - 3,306.0
     - 56.2%
     - 56.8%
     - 72
   * - bank channels 0 to 7
     - 408.2 each
     - 31.1% to 42.6%
     - 32.7% to 43.4%
     - 12 each, 24 in channels 3 and 7

Channels 3 and 7 hold a grid cluster as well as their own, since a grid
column falls inside them. The spares and the new gates add at most 1.7 points
of density in a bank channel. The picture shows the spare clusters on the
floorplan (runs/r2_place_spares.png, drawn by ``scripts/spares_picture.tcl``).

.. image:: r2_place_spares.png

Congestion and timing
---------------------

The global route of the stage report uses 21.8% of the routing resources
(M2 38.4%, M3 37.1%, M4 23.1%, M5 9.7%, M6 8.5%, M7 0.6%) with no overflow,
against 21.5% for release 1.0. At the slow corner, with ideal clocks, the scan
flip-flops in, the clock gates in and 5% derates, the worst setup slack is
+25.0 ps, on ``u_feature.product_sum[14]`` to ``u_feature.core_fraction[5]``
in the feature pipeline, and no endpoint misses (release 1.0: +64.5 ps). The
register-file gates' enable pins appear in no worst path. The placement went
on to the clock tree unchanged.
