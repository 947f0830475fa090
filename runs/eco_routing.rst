ECO routing
===========

The ECO of the first full pass repaired setup, hold and slew on the extracted
routed wires, then destroyed every wire and routed globally and in detail
afresh. That reroute moved hold by up to 16 ps and reopened the misses that
sign-off then found (hold -1.4 ps at FF, 29 slew misses, one clock leaf at
81.8 ps). This record follows the work to make what the ECO repairs what
sign-off sees.

Causes found
------------

Extraction drops the router's patches. The ECO extracted its parasitics in
the repair session, and every wire that it later wrote or routed around
lacked them. A routing trial from such a database found 15,000 untouched
nets with pins outside their guides. Extraction now runs in sessions of its
own that write no database (``flow/extract.tcl``), and the ECO reads their
SPEF.

Legalization moved untouched cells. ``detailed_placement`` after the repair
legalized every cell, so cells that the repair never touched left their
routed pins. Every untouched cell is now locked during legalization and
placed again afterwards. In the trials only the new and resized cells moved
(462 and 1,369 cells, against 106,977 and 107,845 locked).

The constraints were read before the parasitics. The ECO and the final
report computed the port delays' reference arrival from unannotated wires,
10.4 ps away from sign-off's on the first pass (runs/lane_ready_path.rst).
They now read the constraints after the SPEF.

The detailed router cannot route the changes alone. With an incremental
global route around the edits and only the changed nets' wires destroyed,
``detailed_route`` recomputed the access patterns of all 63,613 cell groups
and then stopped at a pin of an untouched scan flop that had no access point,
in every trial::

    [ERROR DRT-1231] Pin gen_bank\[0\].u_queue.newer_word\[35\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin gen_bank\[4\].u_queue.older_word\[141\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin gen_bank\[0\].u_queue.older_word\[103\]$_DFF_P_/SE does not have access point

A second ``detailed_route`` in the same session, after destroying the wire
of the stopped pin's net or every signal wire, kept the violations of the
first attempt to the end of 64 iterations (427, 64 and 370 violations, most
of them shorts on M2 to M4).

Fix
---

The ECO notes every cell and net, starts an incremental global route before
its edits, repairs, legalizes the new and resized cells with the rest locked,
destroys the wires of the changed nets and ends the incremental global route,
so that only the changed nets get new guides. It then destroys every signal
wire and routes once in detail along the kept guides. The untouched nets keep
their global routes, which is what holds the timing: the repair keeps 6 ps
of setup and hold margin for the difference.

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - before the ECO (extracted)
     - ECO's own figures after repair
     - after routing, extracted again
     - router
   * - first pass routed layout (``sfe_b``), incremental route
     - setup +29.9 ps, hold -12.4 ps (129), 18 slew misses
     - setup +19.3 ps, hold +4.0 ps
     - not reached
     - stopped at DRT-1231 twice
   * - ``x1`` (new pins and tree), same-session fallback
     - setup -0.6 ps, hold -21.1 ps (147), 20 slew misses
     - setup +7.6 ps, hold +6.0 ps
     - setup +5.7 ps, hold +3.3 ps, no slew miss
     - 64 violations left
   * - clean run of commit d321875, same-session fallback
     - setup -16.5 ps, hold -12.6 ps (54), 71 slew misses
     - setup +17.9 ps, hold +6.0 ps
     - setup +18.9 ps, hold +4.6 ps, no slew miss
     - 370 violations left
   * - same layout, ECO of commit 8cd6bbd (committed)
     - as above
     - setup +17.9 ps, hold +6.0 ps; 404 cells new, moved or resized,
       406 changed nets and 400 new nets given new guides
     - setup +19.0 ps, hold +4.6 ps, no slew miss, no net without wires;
       sign-off: setup +19.0 ps, hold +4.6 ps, 0 opens
     - 0 violations after 104,035 more wires were routed again (27 min)

On every layout whose route finished, the timing after extraction stayed
within 3 ps of the ECO's own figures, against the 9 to 16 ps that the first
pass's fresh reroute moved, and sign-off read the same setup and hold slack
as the flow's final extraction to the tenth of a picosecond
(runs/signoff_closure.rst).
