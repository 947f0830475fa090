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
       check
   * - ``scripts/vt_share.tcl``
     - SLVT cells at most 35% of the logic cells (taps, fill and decap left
       out), read from a database
     - 15.6% on ``3_3_place.odb`` (15,461 of 99,168)
     - ``SLVT_LIMIT_PCT=10``: ``FAIL SLVT share 15.6% is above 10.0%``, exit
       status 1; a missing database also fails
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

The scan check found a fault of the chain stage. It moved each ``scan_out``
port from its tie-driven output buffer to the chain's last flop, but left the
buffer driving a net of the port's name, which ``write_verilog`` joins to the
port. The chain stage now removes a net that nothing reads together with the
cells that drive only it.

The floorplan check needs the legalized database: on ``3_2_chains.odb``, which
global placement leaves unlegalized, 116 cells overlap the macro halos and the
halo check fails. CI therefore runs it after ``make place``.
