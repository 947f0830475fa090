Release 2.0: register-file clock pulses against enabled cycles
==============================================================

The power goal of sign-off cannot see one bank whose read gates stay open:
that adds about 4.3 mW to a figure with 5.1 mW of margin. The locked bench
cannot see it either. The pulse count of the power estimate can, so it is
now a check of its own, which ``make signoff`` can run on each release's
design file.

What the check compares
-----------------------

``scripts/power_estimate.sh --pulses REPORT`` builds and runs the same
simulation as the power estimate: the bench of ``DESIGN_JSON`` in Verilator,
its first workload run (``+test=workload +seed=1`` at 0.943 ns), with
``tests/power/enable_count.sv`` bound into every ``sfe_regfile``. It then
stops before the power derivation. For each of the 32 clock pins (16 macros,
``rclk`` and ``wclk``), it compares two counts over the whole run, from time
0 to the bench's ``$finish``:

- pulses: the rising edges at the macro's own pin, ``u_macro.rclk`` or
  ``u_macro.wclk``;
- enabled cycles: the rising edges of ``clk`` at which the wrapper's
  ``read_enable`` or ``write_enable`` is high. That is the enable that the
  RTL gives both the clock gate and the macro's ``ren_in`` or ``wen_in``.

The two counts must be equal, with no tolerance. Both come from one
zero-delay simulation over the same window. The kit's clock-gate model lets
exactly one pulse through in each cycle whose enable it latched high, so any
difference is a fault. A gate held open adds one pulse for each idle cycle,
and a gate stuck closed loses one pulse for each enabled cycle.

The check also fails when it cannot run: a missing design file or source,
a build that stops, a simulation that exits with an error, a bench that
does not end ``BENCH PASS``, a count line it cannot read, fewer than 32 pins,
a pin with no pulses or no enabled cycles (the workload reads and writes
every macro), or macros that saw different windows. It prints one line per
pin, a summary line, and ends with ``power_estimate: PASS clock pulses`` or
``power_estimate: FAIL``, with a matching exit code. Without ``--pulses``,
the script behaves and prints as before.

The probe now takes the pulses at the macro's pins rather than at the gate's
output net, so that a pin moved off its gate is counted too. On release 2.0
its count lines are identical to those of the earlier probe. Release 1.0's
design file, whose macros take ``clk`` itself, now builds and fails on the
counts; with the earlier probe it stopped at the build.

Commands
--------

Here ``WORK`` is a work folder of your choice.

::

    rev2/sources.sh $WORK/r2
    DESIGN_JSON=$WORK/r2/design.json BUILD_DIR=$WORK/check_r2 \
        scripts/power_estimate.sh --pulses $WORK/check_r2/pulses.txt

    eco/change2/sources.sh $WORK/c2
    DESIGN_JSON=$WORK/c2/design.json BUILD_DIR=$WORK/check_c2 \
        scripts/power_estimate.sh --pulses $WORK/check_c2/pulses.txt

    rev2/sources.sh $WORK/open
    patch -d $WORK/open -p1 < tests/power/read_gate_open.patch
    DESIGN_JSON=$WORK/open/design.json BUILD_DIR=$WORK/check_open \
        scripts/power_estimate.sh --pulses $WORK/check_open/pulses.txt

The held-open copy is release 2.0's sources with
``tests/power/read_gate_open.patch`` applied to the copy alone. The patch
gives ``sfe_regfile`` and ``sfe_bank`` a ``READ_GATE_OPEN`` parameter,
which ORs ``1'b1`` into the read gate's enable, and sets it on bank 3 only.
The macro's ``ren_in`` keeps the real enable.

``scripts/signoff.sh`` runs the check as ``clock_pulses`` when
``CLOCK_PULSES`` is set, with its build in ``$CHECK_WORK/clock_pulses``.
Those lines were run alone on both design files, outside ``make signoff``,
and passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - sources
     - bench
     - pins equal
     - pulses
     - enabled cycles
     - verdict
     - time
   * - release 2.0
     - ``BENCH PASS``
     - 32 of 32
     - 48,224
     - 48,224
     - PASS
     - 250 s
   * - change 2
     - ``BENCH PASS``
     - 32 of 32
     - 48,224
     - 48,224
     - PASS
     - 248 s
   * - release 2.0, bank 3's read gates held open
     - ``BENCH PASS``
     - 30 of 32
     - 50,266
     - 48,224
     - FAIL
     - 271 s
   * - release 1.0, no gates
     - ``BENCH PASS``
     - 0 of 32
     - 77,696
     - 48,224
     - FAIL
     - 234 s

Each run is almost all Verilator's build with two jobs (235 to 256 s). The
workload run itself takes 0.1 s, over 2,428 cycles of ``clk``. The
held-open copy built beside another build. Through the ``scripts/signoff.sh``
lines, release 2.0 took 253 s and change 2 258 s. Change 2 gives the same
counts as release 2.0 on every pin, because the workload never turns on
zero suppression.

Release 2.0::

    gen_bank[3].u_bank.u_regfile_a.u_macro/rclk     1407     1407          0
    gen_bank[3].u_bank.u_regfile_a.u_macro/wclk     1535     1535          0
    clock_pulses: 32 pins, 32 equal, 0 differ; 48224 pulses for 48224 enabled cycles in 2428 cycles of clk
    power_estimate: PASS clock pulses, table in .../check_r2/pulses.txt, 250 s

Change 2::

    gen_bank[7].u_bank.u_regfile_b.u_macro/rclk     1404     1404          0
    gen_bank[7].u_bank.u_regfile_b.u_macro/wclk     1532     1532          0
    clock_pulses: 32 pins, 32 equal, 0 differ; 48224 pulses for 48224 enabled cycles in 2428 cycles of clk
    power_estimate: PASS clock pulses, table in .../check_c2/pulses.txt, 248 s

Bank 3's read gates held open::

      BENCH PASS
    gen_bank[3].u_bank.u_regfile_a.u_macro/rclk     1407     2428 +1021  DIFFERS
    gen_bank[3].u_bank.u_regfile_b.u_macro/rclk     1407     2428 +1021  DIFFERS
    clock_pulses: 32 pins, 30 equal, 2 differ; 50266 pulses for 48224 enabled cycles in 2428 cycles of clk
    clock_pulses: FAIL pulses differ from enabled cycles on gen_bank[3].u_bank.u_regfile_a.u_macro/rclk, gen_bank[3].u_bank.u_regfile_b.u_macro/rclk
    power_estimate: FAIL clock pulses, see the messages above

Failing inputs
--------------

The held-open demonstration needs its own build of about 4.5 minutes, so it
is not a CI test. ``tests/power/clock_pulses_cases.sh`` instead runs the
pulse judgement on nine edited count logs in 1.4 s, and passes only when each
case ends with its expected status and message. The cases are a clean log,
one bank's read gates open, one pulse too many on one pin, 28 pins, a pin
with no pulses, different windows, an unreadable count line, no count lines
and no log. These failures of the whole script were each seen once:

.. list-table::
   :header-rows: 1

   * - input
     - last line
   * - a design file that does not exist
     - ``FAIL design file ... is missing or empty``
   * - a syntax error in a copy of ``sfe_regfile``
     - ``FAIL the build stopped``
   * - a bench run ``+test=nosuch``
     - ``FAIL the bench failed``
   * - a simulator that exits with status 3
     - ``FAIL the simulation exited with 3``

Not checked
-----------

The check runs on the RTL only, not on the synthesized netlist or the
layout, so it cannot see a gate that synthesis or an ECO gets wrong. Only
the workload run with seed 1 is counted, and the gates' ``test_enable``
stays low throughout it, so their scan path is not exercised. A write gate
held open and a gate stuck closed were not simulated; the cases above cover
unequal counts on any pin. The check has not yet run inside ``make
signoff``, whose rule still has to set ``CLOCK_PULSES``.

The power mode ran only up to its derivation, because the sign-off folder
of release 1.1 that the derivation reads was not present. Up to that point
its output matched the earlier script's line for line.
