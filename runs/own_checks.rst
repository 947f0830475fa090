The project's own checks
========================

Sign-off is the installed ``signoff`` command. The scripts below cover only
targets that it does not measure. Each was run once on a bad input to see it
fail.

.. list-table::
   :header-rows: 1

   * - script
     - what it holds
     - good input
     - bad input and result
   * - ``scripts/update_latency.sh``
     - port to bank write latency of every bank, no contention, at most
       10 cycles (RTL simulation)
     - 8 cycles in every bank, ``LATENCY PASS``
     - ``+max_latency=7``: every bank marked FAIL, ``LATENCY FAIL: 8 of 8
       banks``, exit status 1
   * - ``scripts/reset_xcheck.sh``
     - no unknown ``lane_ready``, ``feature_valid`` or ``scan_out`` once the
       minimum reset has acted, and 32 known feature words for a short
       event (Icarus, four-state)
     - 539 cycles checked, 32 words, no unknown value, ``XCHECK PASS``
     - ``+no_reset``: 802 unknown values, ``lane_ready`` never rises,
       ``XCHECK FAIL``, exit status 1
   * - ``scripts/check_floorplan.tcl``
     - aspect ratio, the outline frozen with the RTL, starting utilization,
       macro rows, orientations, pin
       edges, back-to-back banks, halos free of cells, pin sides and orders,
       16 scan chains without synchronizer flops, routing layers
     - 14 of 14 checks pass on ``3_3_place.odb``
     - a copy of the placed database with macro b of bank 2 turned to R180:
       five checks fail (rows, orientation, pin edges, back to back, halos),
       exit status 1; a missing database also fails; a floorplan of an
       earlier netlist (233.280 x 145.800 um die) fails the frozen outline
       check; the first pass's final layout fails the west-pin order
       (``lane_valid[0] is out of order``)
   * - ``scripts/vt_share.tcl``
     - SLVT cells at most 35% of the logic cells (taps, fill and decap left
       out), read from a database
     - 15.6% on ``3_3_place.odb`` (15,461 of 99,168)
     - ``SLVT_LIMIT_PCT=10``: ``FAIL SLVT share 15.6% is above 10.0%``, exit
       status 1; a missing database also fails
   * - ``scripts/clock_report.tcl``
     - clock insertion of every flop and register-file clock pin at most
       350 ps and skew over all of them within 80 ps, at the slow, typical
       and fast corners with the layout's extracted parasitics, and each
       register file's hold lead (earliest feeding register over the later
       clock pin) at least -50, -17 and +2 ps at those corners
       (specification, Clocking); it also prints the mean insertion at all
       registers and at the lane and feature registers
     - on the first pass's final layout: every hold lead passes (4.7 ps
       worst at the fast corner), skew fails (106.2 ps), exit status 1
     - the same layout with ``LEAD_MIN=20``: 31 hold-lead misses besides
       the two skew misses, ``FAILED: 33 misses``, exit status 1
   * - ``scripts/feed_points.tcl``
     - writes the IR analysis's feed points at the M9 pitch on every M8
       supply pin; ``make signoff`` writes them from the final layout and
       sign-off's ``rebuilt`` check compares them with the committed file
     - 154 ``VDD`` and 147 ``VSS`` points on the final layout, equal to
       signoff/sfe.feeds.toml
     - a floorplan database with no supply nets: ``no VDD net``, exit
       status 1
   * - ``scripts/update_latency.sh`` with ``NETLIST``
     - the same latency bench at gate level on a routed netlist, with the
       kit's cell models and the register file's behavioural model
     - 8 cycles in every bank on the first pass's final netlist
       (runs/update_latency.txt)
     - that netlist with bank 5's macro a write enable tied low: bank 5
       ``no write``, exit status 1; a missing netlist stops before the build
   * - ``scripts/hold_buffers.tcl``
     - counts the hold repair's delay cells by class (scan, register-file
       input, port, functional) and, for scan links, the clock skew and
       leaves between the two flops (runs/hold_buffers.rst)
     - 5,471 on the first pass's final layout, 79.5% on scan links
     - the tree stage's database, which has none: ``no hold buffers``,
       exit status 1; a missing database: ``cannot read``, exit status 1
   * - ``scripts/pin_table.tcl``
     - writes the pin table of the integration notes from a layout
     - 277 signal pins from the placed database of the new pin order
     - a port off the die edge (the supply straps, before they were left
       out): ``is off the die edge``, exit status 1
   * - ``scripts/check_views.sh``
     - reads back every hand-off view (runs/views.rst)
     - 16 of 16 checks pass on the first pass's final layout, and on the
       release run's with the early timing models
     - a bad copy of each view: each check fails, exit status 1; the late
       model renamed in place of the early one: 90 output checks over the
       bound, exit status 1
   * - ``scripts/scan_shift.sh``
     - every scan flop on one of 16 chains traced from ``scan_in[i]`` to
       ``scan_out[i]``, and a shift in Icarus that shows each chain's pattern
       at its traced length and polarity
     - on ``3_3_place.odb`` of the placement run: FAIL, every ``scan_out``
       port has two drivers in the written netlist (see below); with the
       chain stage fixed, all 16 chains pass (1,044 or 1,045 stages,
       16,714 of 16,714 flops)
     - a netlist with one ``SI`` cut, one with the ``SI`` nets of two chains
       exchanged and one with a stage's ``SE`` tied low: each fails, exit
       status 1

All of them run in ``make signoff`` on the final layout after the sign-off
run (``scripts/signoff.sh``), which counts a check that fails or cannot run
as failed. runs/signoff_final.rst gives their results on the final layout.

The scan check found a fault of the chain stage. It moved each ``scan_out``
port from its tie-driven output buffer to the chain's last flop, but left the
buffer driving a net of the port's name, which ``write_verilog`` joins to the
port. The chain stage now removes a net that nothing reads together with the
cells that drive only it.

The floorplan check needs the legalized database: on ``3_2_chains.odb``, which
global placement leaves unlegalized, 116 cells overlap the macro halos and the
halo check fails. CI therefore runs it after ``make place``.
