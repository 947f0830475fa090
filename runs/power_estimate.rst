Release 2.0 power estimate: gated register-file clocks
======================================================

The register file's Liberty view charges 1.345 pJ on every rise and fall of
``rclk`` and ``wclk`` whatever ``ren_in`` and ``wen_in`` do. In release 1.1
both pins took ``clk``, so 91.3 mW of the 154.7 mW workload figure was clock
power of the sixteen macros, most of it in cycles with nothing to read or
write. Release 2.0 puts ``u_gate_read`` on ``rclk`` and ``u_gate_write`` on
``wclk`` in ``sfe_regfile``, enabled by ``read_enable`` and ``write_enable``.
This run counts the enabled cycles of every macro on the workload run of the
2.0 RTL and scales the clock part of the 1.1 figure by them.

Run
---

``scripts/power_estimate.sh build/r2_power/power_estimate.txt`` builds the
bench of ``build/r2/src/design.json`` with Verilator 5.046, the 2.0
register-file model and the kit's ``ICGx1`` model under the LVT name, and binds
``tests/power/enable_count.sv`` into every ``sfe_regfile``. It runs
``+test=workload +seed=1 +period_ns=0.943``, the run that the power check
simulates, and counts over the whole run, which is the check's window because
the 2.0 configuration sets no ``power.from_ns`` or ``power.to_ns``. The
derivation (``tests/power/power_estimate.py``) reads the macro's and the SLVT
sequential cells' Liberty at TT and the sign-off report and instance table in
``build/signoff/sfe_change1``, whose figures are those of the release 1.1 run.
The build takes about 6 minutes, and the run and derivation 2 s.

::

    workload: 6 events checked, 1 resets, 2427 cycles, 0 errors
    BENCH PASS
    window: 2428 rising edges of clk in 2289.133 ns at 0.943 ns (the power check's workload_ns: 2289.133 ns)
    power_estimate: EXPECTED 120.3 mW

The window ends at the edge at which the bench finishes, so it holds one
edge more than the bench's own cycle count. Every gated clock pulsed exactly
once in each enabled cycle. Both macros of a bank share their enables and
gave the same counts.

.. list-table::
   :header-rows: 1

   * - bank (macros a and b)
     - read cycles
     - read duty
     - write cycles
     - write duty
   * - 0
     - 1,460
     - 60.1%
     - 1,588
     - 65.4%
   * - 1
     - 1,444
     - 59.5%
     - 1,572
     - 64.7%
   * - 2
     - 1,460
     - 60.1%
     - 1,588
     - 65.4%
   * - 3
     - 1,407
     - 57.9%
     - 1,535
     - 63.2%
   * - 4
     - 1,418
     - 58.4%
     - 1,546
     - 63.7%
   * - 5
     - 1,469
     - 60.5%
     - 1,597
     - 65.8%
   * - 6
     - 1,482
     - 61.0%
     - 1,610
     - 66.3%
   * - 7
     - 1,404
     - 57.8%
     - 1,532
     - 63.1%
   * - mean
     - 1,443
     - 59.4%
     - 1,571
     - 64.7%

The reads of the eight banks add up to 5,400 cells (six events of 900) plus
six sweeps of 128 addresses in each bank. Every bank writes exactly 128 times
more than it reads, because the initialization pass after the power-up reset
clears all 128 addresses without a read.

Derivation
----------

A pin that runs every cycle costs 2 x 1.345 pJ / 0.943 ns = 2.853 mW, and the
32 pins 91.3 mW. The register-file figure of 1.1 (``macro_power_mw``, 125.7 mW)
is the Liberty power of the 16 instances (93.7 mW, of which 91.4 mW is
internal, 0.3 mW switching and 2.1 mW leakage) plus the 2.0 mW per macro of
``power.macro_mw`` (32.0 mW), which the power check adds to ``power_mw`` as
well. Everything but the clock pins stays, and so do the other cells and the
clock tree (the check's clock, sequential and combinational groups, 29.0 mW).
The 32 gates are bounded from the TT Liberty of ``ICGx2`` and ``ICGx3`` SLVT.
The bound charges the larger case of the CLK pin, of GCLK and of an ENA toggle
in every cycle, with the VDD and VSS tables added, at 80 ps of clock slew and
the macro pin's 25 fF. The 115 gates of 1.1 averaged 1.40 uW each, which for 32
gates would be 0.05 mW.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (mW)
     - release 2.0 expected (mW)
   * - register-file clock pins
     - 91.3
     - 56.7 (27.1 ``rclk``, 29.5 ``wclk``)
   * - rest of the register files
     - 34.4
     - 34.4
   * - register-file clock gates
     - none
     - 0.2 (bound)
   * - other cells and the clock tree
     - 29.0
     - 29.0
   * - ``power_mw``
     - 154.7
     - 120.3

Result
------

The expected 2.0 figure is 120.3 mW at TT, 34.4 mW below release 1.1. This
agrees with the estimate of about 120 mW at 61% bank activity. The duty is
not one figure, though. Reads run at 59.4% and writes at 64.7%, with a mean
of 62.1% over the 32 pins, and a flat 61% would give 119.3 mW. The proposed
sign-off goal is ``power_mw`` at most 125.4 mW, which adds 5.1 mW for the
rebuilt clock tree (a quarter of its 8.6 mW), a fresh synthesis of the other
cells (a tenth of their 20.4 mW) and the spread between layouts of one RTL
(1.0 mW, 154.4 to 155.4 mW over four sign-off runs of the 1.0 RTL).

The script fails on bad inputs, each seen once:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - a design file with no RTL
     - ``FAIL ... lists no RTL``
   * - the release 1.0 design file, whose ``sfe_regfile`` has no gated clocks
     - ``FAIL the build stopped`` (``read_clk`` not found)
   * - ``NUM_BANKS=9``
     - ``FAIL no count for gen_bank[8].u_bank.u_regfile_a``
   * - a bench run ``+test=nosuch``
     - ``FAIL the bench failed``

A gate held open, which the locked bench cannot see, fails the count. In a
copy of the 2.0 sources whose ``u_gate_read`` takes ``1'b1`` for its enable
(every macro's read gate open on every cycle), the workload run still ended
``BENCH PASS`` with the figures above, and the script then stopped with
``FAIL gen_bank[0].u_bank.u_regfile_a: the gated clocks pulsed 2428 and 1588
times for 1460 and 1588 enabled cycles``. That run named the release 1.1 run's sign-off
folder as its reference; the counts are checked before the reference is
read. The script runs on the RTL only and is not part of CI or of
``make signoff``.

Before the probe disabled implicit nets, the release 1.0 design built and
failed later, on ``the gated clocks pulsed 0 and 0 times for 1460 and 1588
enabled cycles``. Its enable counts matched those of 2.0 in bank 0.

Not checked
-----------

The figure is an estimate. The register-file model is typical-only, and the
sign-off check on a 2.0 layout has not run. The gate power is a bound from
table lookups, not an OpenSTA figure. The gated nets from the new gates to the
macro pins switch only in enabled cycles, and the tree now drives the gates'
CLK pins (2.4 fF for ``ICGx2``) instead of the 25 fF macro pins. That saves a
few tenths of a milliwatt, which the estimate leaves in the 1.1 figure. Only
the workload run with seed 1 was counted.