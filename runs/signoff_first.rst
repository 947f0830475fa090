First full sign-off
===================

Run: ``signoff run signoff/sfe.toml`` (8 cores, 20 minutes) on the first
complete layout, routed with the stages of commit 35bf091 except the clock
tree stage, which still hung each register file on the tree through one
buffer (the stage of commit 14416e8, with the constraints read again before
its reports). The layout had no ECO stage yet. Feed points at the 21.6 um
M9 pitch. The run was not recorded.

Verdict: ``SIGNOFF FAIL``, 25 checks passed, 5 failed (``ir``, ``slack``,
``clocks``, ``electrical``, ``record``), 4 not applicable.

Flow figures of that layout: at global route setup +2.8 ps and hold -7.9 ps
(61 hold misses before the global-route hold repair, the worst three on
scan-in pins behind one slow gated-clock branch); after detailed routing and extraction
setup -11.0 ps (TNS -96.6 ps) and hold -13.6 ps.

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix
   * - ``slack``
     - setup -11.0 ps at SS (19 endpoints); hold -15.6 ps at SS,
       -13.6 ps at FF (113 endpoints)
     - one crossbar control net to bank 6 (76 loads, 342 ps slew at its far
       end) routed slower than its global route; hold misses on scan-in
       pins and at ``scan_in[9]``
     - ECO stage on the extracted layout: slew, setup and hold repair
   * - ``electrical``
     - 52 pins over the 320 ps slew limit at SS; 41 ports that meet logic
       with no buffer
     - the same long net; the flow never buffered its ports, and hold
       buffers covered only some branches
     - ports buffered after the tree, setup repair removes no buffer; slew
       repaired in the ECO stage
   * - ``clocks``
     - clock-pin slew 81.6 ps at TT (limit 60) on 13 flip-flops of
       ``u_readout``
     - one leaf cluster of 13 sinks spread wide, 26.8 ps of wire behind a
       ``BUFx12f``
     - leaf clusters held to 30 um and 16 sinks
   * - ``ir``
     - ``VSS`` 3.09% (``VDD`` 2.79%) at the 21.6 um pitch
     - 126 of 155 mW in the register files, fed through M5 straps
     - M9 pitch 10.8 um per rail: 2.80% and 2.51% (doc/integration.rst)
   * - ``record``
     - no row in runs/signoff.csv
     - first run
     - the next run is recorded

Passed, with the figures the run gave: ``lock``, ``rebuilt``, ``design``,
``bench``, ``coverage``, ``mutants``, ``gatesim`` (20 of 20 on the
synthesized and final netlists), ``size`` (98,273 cells), ``equiv`` and
``rtl`` (with ``scan_en`` at 0), ``structure``, ``crossings``,
``placement``, ``macros``, ``grid``, ``routing`` (631,000 um of wire),
``lvs`` (metal and vias traced to the cells' pins, the register files as
black boxes), ``drc`` (80 of 400 windows, 39,069 markers in 15 rules that
stock blocks break too), ``power`` (155.4 mW), ``parasitics``, ``corners``,
``sdc``, ``constrained``, ``exceptions`` and ``goals``.

The ECO stage was first tried on this layout. Its repair session (setup
-11.0 to +20.5 ps, hold -13.6 to +4.0 ps, estimated with the new nets'
wires) and the router together ran out of memory at 17 GB, so the routing of
the changed nets now runs in a session of its own.
