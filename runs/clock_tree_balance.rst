Clock tree balance
==================

Runs
----

All figures below are at the clock tree stage, from placement-estimated
parasitics, on the placed database of build ``sfe_b``.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - ``flow/cts.tcl``
   * - before
     - ``build/sfe_b/4_1_cts.odb``
     - as at commit d897069
   * - after
     - ``build/cts_dev/4_1_cts.odb``
     - with the balancing step of this change

The after run and the checks were made with::

    mkdir -p build/cts_dev && cp build/sfe_b/3_3_place.odb build/sfe_b/1_synth.v build/cts_dev/
    make -o place cts BUILD=build/cts_dev THREADS=6
    make clock-report BUILD=build/cts_dev CLOCK_LAYOUT=build/cts_dev/4_1_cts.odb THREADS=6
    SFE_BUILD=build/cts_dev openroad -threads 6 -no_init -exit scripts/clock_tree_analysis.tcl

The before figures come from the same two checks with
``CLOCK_LAYOUT=build/sfe_b/4_1_cts.odb``. ``scripts/clock_tree_analysis.tcl``
writes one line per leaf net with its driver, sink count, clock gate, arrival
at each corner and worst clock-pin slew at the typical corner.

Cause
-----

The spread is between clock-gate groups, not inside them. The builder gives
each of the 115 gated nets a tree of its own, and these trees arrive at their
registers at quite different times. In the before run the mean arrival of a
group at the slow corner ranges from 265.1 ps (``u_feature.gen_gate[13]``)
to 324.9 ps (``u_feature.gen_gate[9]``), while the median spread inside a
group is 5.2 ps. The free ``clk`` branch, 29 leaves with 372 flops, sits in
the middle at a mean of 298.2 ps. Leaf size, buffer depth below the gate and
distance from the clock port explain little. Leaves of 2 to 20 sinks all
average 297 to 309 ps, and the correlation of leaf arrival with distance is
-0.29.

Three one-sink leaves are the outliers. The earliest flop of the before run,
in ``u_feature.gen_gate[13]``, sits alone on ``clknet_1_1__leaf`` under a
BUFx16f, the second buffer below its gate, and arrives at 231.6 ps, 28.8 ps ahead of
the rest of its early group. Slew is a separate matter of a few wide
leaves. Leaf ``clknet_leaf_12_u_readout.total_clk`` reaches 92.7 ps at the
typical corner, and ten leaves exceed 50 ps. These leaves also have the
widest arrival range among their own sinks, up to 23.7 ps, which points to a
few sinks far from the leaf buffer.

Fix
---

``flow/cts.tcl`` now balances the tree after the builder and before the
register-file drivers are hung.

* Each group's mean arrival is taken at the slow corner, and every group more
  than half a buffer short of a target 15 ps under the latest group gets
  BUFx2 delay buffers (``clock_delay_*``) ahead of its clock gate. The first
  pass adds one buffer per group and learns its delay (18.7 ps), the later
  passes add the rest.
* Flops on one- and two-sink leaves more than 10 ps ahead of their group, and
  flops whose clock slew exceeds 60 ps at the slow corner, are moved to the
  nearest leaf of the same group within 40 um that has 3 to 19 sinks. Leaf
  buffers left without loads are removed.
* Detailed placement and placement parasitics are run again before the
  register-file drivers are built.

The register-file drivers no longer tap the nets behind the delay buffers.
In a first trial they could, and while the drivers were hung the latest flop
moved from 322.9 ps to 335.3 ps. With those nets closed the same step moves
it to 327.7 ps. The driver loop after
legalization now runs up to five passes instead of three. Every step is
deterministic, and the two runs of the balancing step printed the same
figures.

Log of the after run::

    cts: flops 232.0 to 322.1 ps, 116 groups, group target 300.7 ps
    cts: group pass 1 added 27 delay buffers to 27 groups, 18.7 ps each, flops 251.6 to 341.9 ps
    cts: group pass 2 added 7 delay buffers to 7 groups, 18.5 ps each, flops 266.0 to 341.9 ps
    cts: group pass 3 added 1 delay buffers to 1 groups, 20.4 ps each, flops 266.0 to 341.9 ps
    cts: moved 70 flops to other leaves, flops 283.8 to 322.9 ps

The 341.9 ps of the group passes is the far sink of the slow
``u_readout.total_clk`` leaf, which the move step then puts on a nearer
leaf.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flop spread, slow (ps)
     - 94.5 (231.6 to 326.1)
     - 44.0 (283.8 to 327.7)
   * - flop spread, typical (ps)
     - 76.4 (175.2 to 251.6)
     - 34.8 (214.7 to 249.5)
   * - flop spread, fast (ps)
     - 68.7 (146.0 to 214.7)
     - 31.9 (178.8 to 210.7)
   * - group mean arrival, slow (ps)
     - 265.1 to 324.9
     - 287.0 to 326.0
   * - one-sink leaves
     - 3
     - 0
   * - worst leaf slew, typical (ps)
     - 92.7
     - 38.6
   * - leaves over 50 ps slew, typical
     - 10
     - 0
   * - register-file lead, slow (ps)
     - 1.1 to 31.3
     - 24.2 to 34.9
   * - ``make clock-report``
     - 2 misses
     - 2 misses
   * - stage runtime
     - not measured
     - 389 s

The earliest flop after the change is
``u_readout.threshold_max_energy[6]`` at 283.8 ps on leaf
``clknet_4_3_0_u_readout.threshold_clk``, and the latest are the
``gen_bank[0].u_queue`` groups at 327.7 ps, within the 330 ps aimed for. The
flop spread at the slow corner was 39.1 ps after the balancing step, and the
register-file drivers widened it to 44.0 ps by loading the taps near the
banks. The worst leaf for slew is ``clknet_leaf_11_gen_pair[1].u_slice.row_clk``.

The two misses of the before run are the 94.5 ps skew at the slow corner and
the hold lead of ``gen_bank[3].u_regfile_a`` (-5.7 ps at the fast corner).
The two misses after are hold leads at the fast corner under the 2.0 ps
floor, ``gen_bank[1].u_regfile_b`` at 1.8 ps and ``gen_bank[2].u_regfile_a``
at 1.3 ps. Both drivers ended short of the 29.5 ps lead at the slow corner
(26.7 and 24.2 ps).

Open points
-----------

* The register-file driver loop still does not settle. Its last pass rebuilt
  7 of the 16 drivers, and their result is not checked again. Each driver
  loads the tap it hangs on and moves the registers that set the next
  target.
* Nothing was routed. The leaf slew and the spread on routed wires, and the
  hold repair after the tree, were not checked.
* The balancing step adds 35 delay buffers and empties 9 leaves, whose
  buffers it removes (1,424 leaves before, 1,415 after).
