Register-file collision model
=============================

In release 2.0 each register file gates its macro's two clock pins apart.
``u_gate_read`` drives ``rclk`` and is enabled by ``read_enable``, and
``u_gate_write`` drives ``wclk`` and is enabled by ``write_enable``. A read of
an entry at the edge that writes it must return random data in simulation,
because the macro gives no defined value in that case.

The release 1.x model found the collision by testing ``wclk === 1'b1`` at the
``rclk`` edge. That holds only while both pins share one net. With two gated
nets the simulator may take the ``rclk`` event first within the time step, and
the read then returns the old word.

Fix
---

``rev2/macros.patch`` changes the model in the release 2.0 sources. Each port
records the time (``$realtime``) and address of its last edge with the enable
high. At either edge the model compares with the other port's record, so the
port whose event comes second finds the collision. When the write edge comes
second, its random word is scheduled after the read's word for the same time,
so it wins. The power-up contents, the X handling of unknown enables and
``READ_DELAY`` are unchanged.

Each edge also checks the other clock's level, as the 1.x model did. The
first version of the patch matched by time alone, and it missed the collision
in Verilator 5.046 when both gated clocks rose in one evaluation. Verilator
orders the two blocks statically, and in that build neither block's check saw
the other block's record. With the level check the model returns random data
in Verilator too, in both orders and with both clocks in one evaluation.

Test
----

``tests/regfile/collision_tb.sv`` drives one macro through two instances of
``rtl/sfe_clock_gate.sv`` from one clock. One gate's clock input follows the
clock through a ``#0`` step, so its edge comes second in the time step, and
``+order=write_first`` or ``+order=read_first`` picks that gate. The bench
confirms which edge came first at the collision. Its own
``ICGx1_ASAP7_75t_L`` follows the Liberty function, as the sign-off bench's
generated model does, because the kit's Verilog holds only the RVT cell.

.. list-table::
   :header-rows: 1

   * - cycle
     - read
     - write
     - expected read data
   * - 1, 2
     - none
     - entry 5, then entry 9
     - none
   * - 3
     - entry 5
     - none
     - ``0123456789abcdef``, the stored word
   * - 4
     - entry 5
     - entry 5 (``fedcba9876543210``)
     - neither the stored nor the written word, and no X
   * - 5
     - entry 9
     - entry 5 (``1111222233334444``)
     - ``5a5a0f0fc3c39696``, entry 9's word
   * - 6
     - entry 5
     - none
     - ``1111222233334444``

``scripts/regfile_collision.sh MODEL`` compiles the bench with Icarus Verilog
13 (``-g2012``) and runs both orders. It fails on a compile error, on a
simulator exit status other than 0, on a ``MISS`` line, or when a run does not
end with ``TEST PASS``. An empty model file stops it at the compile.

Results
-------

.. code-block:: sh

    scripts/regfile_collision.sh macros/fakeregfile_128x64.v
    rev2/sources.sh build/r2/src
    scripts/regfile_collision.sh build/r2/src/macros/fakeregfile_128x64.v

The 1.x model misses the collision when the ``rclk`` event comes first::

    collision_tb: rclk edge first at 6.500 ns
    collision_tb: MISS read of entry 5 written at the same edge: 0123456789abcdef, stored 0123456789abcdef, written fedcba9876543210
    ...
    regfile_collision: order read_first: FAIL
    regfile_collision: FAIL on macros/fakeregfile_128x64.v

The release 2.0 model returns random data in both orders::

    collision_tb: rclk edge first at 6.500 ns
    collision_tb: read of entry 5 written at the same edge: cdf3819bc93e4592, random, ok
    collision_tb: read of entry 9 while entry 5 is written: 5a5a0f0fc3c39696, ok
    collision_tb: read of entry 5 after the writes: 1111222233334444, ok
    TEST PASS
    regfile_collision: order read_first: pass
    regfile_collision: PASS on build/r2/src/macros/fakeregfile_128x64.v

.. list-table::
   :header-rows: 1

   * - model
     - ``wclk`` first
     - ``rclk`` first
     - exit status
   * - release 1.x
     - random, pass
     - stored word, miss
     - 1
   * - release 2.0
     - random, pass
     - random, pass
     - 0

Function sign-off of release 2.0
--------------------------------

``signoff run signoff/sfe_r2.toml --only lock,design,bench,coverage,mutants
-j 4`` was run with the release 2.0 model, at the default draw and at
``--seed 2``. Both end with ``SIGNOFF PARTIAL sfe_r2 (not signed off): 5
passed``, and every one of the 11 bench runs ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - ``bench_cells_per_cycle``, ``bench_slot_cycles``, ``bench_last_feature_cycles``
     - 3.889, 381, 166 (as in release 1.x)
   * - lines
     - 99.603 %, 502 of 504
   * - branches
     - 97.561 %, 160 of 164
   * - mutants, all (default draw)
     - 30 of 30, 1 equivalent
   * - mutants, control (default draw)
     - 20 of 20
   * - mutants, all (``--seed 2``)
     - 30 of 30, 2 equivalent
   * - mutants, control (``--seed 2``)
     - 17 of 20, 1 equivalent

The uncovered lines and arms are those of release 1.1. The three survivors of
the ``--seed 2`` draw are the skew and B1 clock-gate enables that survive in
release 1.x too (``sfe_slice.sv`` 89 twice, ``sfe_bank.sv`` 79), which no port
can see. Neither draw holds a survivor in ``sfe_regfile``. A gate enable of
the macro clocks held high would not show at the ports either, because the
model ignores a clock edge while its enable is low.

Not checked
-----------

The collision bench runs in Icarus Verilog only. Built with Verilator its
``#0`` clock feed did not give the intended order, so the Verilator results
above come from two scratch benches, one that drives the two clock pins
directly and one with both gates on the same clock.
Gate-level simulation with the new model was not run.
