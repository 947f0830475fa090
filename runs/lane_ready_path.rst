Lane-ready path
===============

The only setup miss of the first full sign-off was the path from
``lane_valid[0]`` to the crossbar's ready register, -7.4 ps at SS in the
``func`` mode. The flow's own report of the same layout gave +2.9 ps. Three
causes added up, and each has its own fix.

Causes
------

Pin order. The ready register takes the end-of-event decode of all four
lanes (``lane_valid`` and type bits 38 to 40 of each lane word). The west pins
ran in lane order over 90% of the edge, so ``lane_valid[0]`` and its type bits
sat about 60 um north of ``lane_ready`` and lane 3's about 30 um south. The
signed-off path carried a ``BUFx2`` on a 15 fF wire (52.6 ps plus 17.3 ps of
wire) to cross that distance.

A delay cell on the port net. Hold repair put a ``HB4xp67`` (102.4 ps at SS)
between ``lane_valid[0]`` and its port buffer, for the lane input register on
the same buffer, so the ready path carried it too::

    660.2 v lane_valid[0] (in)
    762.6 v hold13319/Y (HB4xp67_ASAP7_75t_R)     102.4
    813.9 v input8178/Y (BUFx2_ASAP7_75t_R)        51.2

Reference arrival. The port delays count from the registers' mean clock
arrival, which the constraints compute when they are read. The flow's final
session read them before the extracted parasitics, and its reference register
arrived at 276.6 ps, where sign-off's arrived at 287.0 ps. The cell delays of
both reports agree to the tenth of a picosecond, so these 10.4 ps are the
whole gap between +2.9 and -7.4 ps.

Fixes
-----

* The valid and type pins of all four lanes sit beside ``lane_ready`` in the
  middle of the west edge, within 5.8 um of it, and the other lane bits keep
  lane order on either side (``flow/floorplan.tcl``; held by
  ``scripts/check_floorplan.tcl``, which failed on the old layout with
  ``lane_valid[0] is out of order``).
* The nets from the input ports to their buffers are marked do-not-touch
  after ``buffer_ports`` (``flow/cts_repair.tcl``), so hold delay goes behind
  the port buffer on the loads that need it.
* Every stage reads the constraints after its parasitics: the repair after the
  tree after the placement estimates, global routing after the global-route
  estimates, and the ECO and the final reports after the extracted wires
  (``flow/extract.tcl`` extracts in a session of its own).

Results
-------

Build ``x1`` ran the new floorplan and tree from synthesis to global routing
at 6 threads. With the new pins alone, the path was still the worst at global
route, -0.4 ps, and again carried a 106.6 ps ``HB4xp67`` on the
``lane_valid[2]`` port net. With the port nets held as well, it left the
ten worst paths.

.. list-table::
   :header-rows: 1

   * - layout
     - stage
     - worst lane-to-ready slack (ps)
     - setup WNS (ps)
   * - flow of commit d897069
     - global route
     - not in the worst ten
     - +8.6
   * - same, signed off
     - final, sign-off at SS
     - -7.4
     - -7.4
   * - ``x1``, new pins
     - global route
     - -0.4
     - -0.4
   * - ``x1``, new pins and held port nets
     - global route
     - over +12.5 (not in the worst ten)
     - +11.2

On the closure layout (runs/signoff_closure.rst) the worst setup slack of
any path is +19.0 ps at SS in sign-off, so the lane-ready path has at least
that, and the flow's final extraction read the same +19.0 ps.
