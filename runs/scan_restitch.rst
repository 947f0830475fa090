Scan chains by clock leaf
=========================

Cause
-----

The hold-buffer census of the first full pass (runs/hold_buffers.rst) put
4,347 of 5,471 hold buffers (79.5%) on scan links, every one of them between
flip-flops on different clock leaves. The chains were stitched by location
after global placement, before the tree existed, so about three quarters of
the links crossed from one leaf to another, and wherever it went from an early leaf to a
late one the scan input needed delay at the fast corner. Buffered links had
30.4 ps of clock skew at FF on average, unbuffered ones 23.0 ps, and the
distance between the flops played no part.

Fix
---

``flow/restitch.tcl``, sourced by the repair stage after the tree, restitches
each chain. A chain keeps its flip-flops, its scan input and output and its
band, and runs through 40 um segments of the band from west to east. Inside
a segment it visits the leaves from the latest clock arrival to the earliest,
so each link launches from a leaf no earlier than the one it captures on,
and only the links between segments launch early. The port buffers at both
ends stay, and buffers left driving nothing are removed.

Trial
-----

The trial ran the repair stage with the restitch step on the tree of build
``x1`` (new pin order and balanced tree) at 4 threads, against the same stage
without it.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location
     - restitched by leaf
   * - scan links between different leaves
     - 12,594
     - 2,673
   * - hold buffers inserted after the tree
     - 5,678
     - 1,827
   * - cells after the repair
     - 107,721
     - 103,869
   * - setup WNS after the repair (ps)
     - +11.7
     - +11.7
   * - global-route overflow
     - 0
     - 0

``scripts/check_floorplan.tcl`` traced 16 chains of 1,044 to 1,045 flops with
the synchronizer off them, and ``scripts/scan_shift.sh`` shifted through all
16 chains of the repaired netlist and passed (324 s). The trial was not
routed. The final figures come from the clean sign-off run in runs/runs.rst.
