Change 1 bench: shower maximum above the length threshold
==========================================================

Change 1 takes the shower maximum only over the layers whose energy is above
``LENGTH_THRESHOLD``, the lowest such layer on a tie, and reads 0 when no layer
is above it. The RTL patch (``eco/change1/rtl.patch``) changes the cluster
totals of ``sfe_readout``. The reference model and the bench follow the rule in
``eco/change1/model.patch`` and ``eco/change1/tb.patch``, and the new run
``+test=shower_max +seed=7`` is the eleventh entry of the bench.

When some layer is above ``LENGTH_THRESHOLD``, the layer with the largest
energy is one of them (Danville-SFE specification, Changes from release 1.0).
Releases 1.0 and 1.1 therefore differ only in a cluster with energy but no
layer above the threshold, whose largest layer is not layer 0. 1.0 gives that
layer, and 1.1 gives 0. A cluster whose largest layer lies below the threshold
while smaller layers lie above it cannot occur, so the run has no such case.

Model and run
-------------

The model's readout loop takes a layer as the new maximum only when its energy
is above ``LENGTH_THRESHOLD`` and above the largest one so far. The model
already applies every configuration word of a transfer cycle before it closes
the event, so a ``LENGTH_THRESHOLD`` written on any lane in the cycle of the
end-of-event word applies to the closing event, as the Events section of the
Danville-SFE interface requires.

The ``shower_max`` run sends six events and checks their 192 feature words
against the model.

.. list-table::
   :header-rows: 1

   * - event
     - ``LENGTH_THRESHOLD``
     - clusters
   * - 0
     - 1000, written in the first beat
     - every layer at or below 1000 (one layer exactly at 1000), largest layer
       in row 0 and in row 2, a layer above it in row 3 only, a tie above it
       within row 1, ties across rows 0 and 2 and across layers 7 and 8 (bank
       7 of row 0 against bank 0 of row 1), a row 0 below it with a layer
       just above it in row 2, two saturated layers, a cell of energy 0 beside
       a layer above it
   * - 1
     - 1000, then 20000 on lane 0 and 3000 on lane 3 of the end-of-event
       cycle (end on lane 2, a cell on lane 1)
     - clusters whose maximum is different under 1000, 3000 and 20000, and a
       layer that the cell of the closing cycle lifts above 3000
   * - 2
     - 3000, kept from the event before
     - layers at 3000 and 3001, random clusters around 3000
   * - 3
     - 32767
     - single cells of 32767 (never above), ties of 40000 and 50000 within a
       row and across rows, 32768 in row 3 only, a saturated layer, random
       clusters around 32767
   * - 4
     - 0
     - a single layer of energy 1 in row 1, ties of energy 1 across rows with
       a cell of energy 0 in layer 0, a cluster of energy-0 cells only, 32
       distinct layer energies, random clusters
   * - 5
     - random (18190 with seed 7), written on the three lanes beside the
       end-of-event word
     - random clusters around the new value

Results on the 1.0 RTL
----------------------

A design file with the released ``rtl/*.sv`` and the patched model and bench
(``build/h_tb/design_rtl10.json``) fails the new run at its first word. The
bench stops after five errors::

    BENCH FAIL at edge 216: event 0 word 0
      seen     c0 first 3 max 20 len 0 E 157 cf 51 mean 21/-17 sigma 15/48
      expected c0 first 3 max 0 len 0 E 157 cf 51 mean 21/-17 sigma 15/48
    BENCH FAIL at edge 220: event 0 word 1
      seen     c1 first 6 max 6 len 0 E 88 cf 127 mean -34/-16 sigma 13/13
      expected c1 first 6 max 0 len 0 E 88 cf 127 mean -34/-16 sigma 13/13
    BENCH FAIL at edge 240: event 0 word 6
      seen     c6 first 5 max 5 len 0 E 188 cf 127 mean -7/8 sigma 79/34
      expected c6 first 5 max 0 len 0 E 188 cf 127 mean -7/8 sigma 79/34
    BENCH FAIL at edge 367: event 1 word 0
      seen     c0 first 4 max 13 len 0 E 282 cf 127 mean 0/-21 sigma 107/66
      expected c0 first 4 max 0 len 0 E 282 cf 127 mean 0/-21 sigma 107/66
    BENCH FAIL at edge 379: event 1 word 3
      seen     c3 first 3 max 3 len 0 E 375 cf 127 mean -4/-31 sigma 80/14
      expected c3 first 3 max 0 len 0 E 375 cf 127 mean -4/-31 sigma 80/14
    shower_max: 1 events checked, 1 resets, 379 cycles, 5 errors
    BENCH FAIL

Only the shower-maximum field differs. Three older runs fail on the 1.0 RTL as
well, because they write ``LENGTH_THRESHOLD`` above 0 and the patched model
now expects the new rule from them. The first failing line of each is given.

.. list-table::
   :header-rows: 1

   * - run
     - first failing word (seen, then expected)
   * - ``test=config``
     - event 1 word 0, ``c0 first 31 max 31 len 0``, then ``c0 first 31 max 0 len 0``
   * - ``test=random,seed=2``
     - event 2 word 11, ``c11 first 14 max 14 len 0``, then ``c11 first 14 max 0 len 0``
   * - ``test=random,seed=6``
     - event 0 word 6, ``c6 first 8 max 8 len 0``, then ``c6 first 8 max 0 len 0``
   * - ``test=shower_max,seed=7``
     - event 0 word 0, as above

The other seven runs pass on the 1.0 RTL. Verdict line::

    SIGNOFF FAIL sfe_change1_rtl10 (not signed off): 2 passed; failed: bench; ...

Results on the patched RTL
--------------------------

Every one of the 11 runs passes on the patched sources, and the new run
ends with::

    [edge 1206] event 5: 32 feature words checked, last one 165 cycles after the end of event
    FIGURE last_feature_cycles 167
    shower_max: 6 events checked, 1 resets, 1222 cycles, 0 errors
    BENCH PASS

The run takes 0.065 s of wall time. Coverage and mutants were run on the 1.0
sources with the same tool (signoff 1.6d), at the default draw and at
``--seed 2``, to compare.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``signoff/sfe.toml``)
     - 1.1 (patched copy)
   * - bench runs passed
     - 10 of 10
     - 11 of 11
   * - ``bench_cells_per_cycle`` (min, max)
     - 3.889 (3.889, 3.891)
     - 3.889 (3.889, 3.891)
   * - ``bench_slot_cycles`` (min, max)
     - 381 (377, 381)
     - 381 (377, 381)
   * - ``bench_last_feature_cycles`` (min, max)
     - 166 (164, 179)
     - 166 (164, 179)
   * - RTL simulation, all runs
     - 7.50 s
     - 6.76 s
   * - lines
     - 99.603 %, 502 of 504
     - 99.603 %, 502 of 504
   * - branches
     - 97.5 %, 156 of 160
     - 97.561 %, 160 of 164
   * - mutants, all (default draw)
     - 30 of 30, 1 equivalent
     - 30 of 30, 1 equivalent
   * - mutants, control (default draw)
     - 20 of 20
     - 20 of 20
   * - mutants, all (``--seed 2``)
     - 29 of 30, 2 equivalent
     - 29 of 30, 2 equivalent
   * - mutants, control (``--seed 2``)
     - 16 of 20, 1 equivalent
     - 16 of 20, 1 equivalent

The bars are 90 % of lines and branches, 85 % of all mutants and 70 % of
control mutants. The four new branch arms (the two conditions of
``sfe_readout.sv`` lines 236 and 237) are covered. The lines and arms left
uncovered are the same in both releases (``sfe_sweep.sv`` 101 and 102, and
the else arms of ``sfe_readout.sv`` 110 and ``sfe_slice.sv`` 114 and 115).

The default draw holds no mutant in the changed lines. The ``--seed 2`` draw
holds one, ``sfe_readout.sv:236: u_readout.row_long_found stuck at 0 as the
condition of 'row_long_found ? threshold_max_energy : 18'd0'``, and it is
caught. The five survivors of that draw (``sfe_reciprocal.sv`` 34,
``sfe_slice.sv`` 89 twice, ``sfe_crossbar.sv`` 80, ``sfe_bank.sv`` 79) lie
outside the change and survive on the 1.0 sources in the same draw.

Commands
--------

The sign-off configuration ``build/h_tb/sfe_change1_tb.toml`` is
``signoff/sfe_change1.toml`` with ``design = "build/h_tb/src/design.json"``.
Every command was run from the project root.

.. code-block:: sh

    eco/change1/sources.sh build/h_tb/src
    signoff run build/h_tb/sfe_change1_tb.toml --only lock,design,bench -j 4 --out build/signoff/h_tb_bench
    signoff run build/h_tb/sfe_change1_rtl10.toml --only lock,design,bench -j 4 --out build/signoff/h_tb_rtl10
    signoff run build/h_tb/sfe_change1_tb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/h_tb_function
    signoff run build/h_tb/sfe_change1_tb.toml --only lock,design,bench,coverage,mutants --seed 2 -j 4 --out build/signoff/h_tb_function_seed2
    signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/h_tb_base
    signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants --seed 2 -j 4 --out build/signoff/h_tb_base_seed2

``build/h_tb/sfe_change1_rtl10.toml`` differs only in its design file. The
patched runs end with ``SIGNOFF PARTIAL sfe_change1_tb (not signed off): 3
passed`` for the bench alone and ``5 passed`` with coverage and mutants.

Not run
-------

Gate-level simulation, equivalence, synthesis and the ECO netlist of change 1
were not run, and no layout check was made. Single faults in the changed lines
other than the one above were not simulated. The run table of
``tb/README.rst`` does not list ``shower_max``.

Mutants of a second draw
------------------------

The ``--seed 2`` draw left five survivors on both releases. A surviving mutant
gets a better test, and the RTL is never changed to remove one. Two of the
five change the feature words or ``lane_ready`` and are now caught. The other
three only clock a gated register group in more or fewer cycles, and no port
can see the difference.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - at the ports
     - caught by
   * - 13, ``sfe_reciprocal.sv:34``
     - bit 7 of the divisor inverted in the 2x trial subtraction of quotient
       stage 4
     - observable
     - ``test=limits``
   * - 102, ``sfe_crossbar.sv:80``
     - bank 1 arbiter stores bit 1 of the last lane served as 0
     - observable
     - ``test=reset_event,seed=4``
   * - 91, ``sfe_slice.sv:89``
     - ``in_read`` inverted in the skew clock-gate enable of pair 1
     - not observable
     - none
   * - 105, ``sfe_slice.sv:89``
     - ``in_read`` stuck at 1 in the skew clock-gate enable of pair 3
     - not observable
     - none
   * - 103, ``sfe_bank.sv:79``
     - ``reset`` removed from the B1 clock-gate enable of bank 6
     - not observable
     - none

Mutant 13 leaves the stage 4 partial remainder 256 units off whenever the
stage keeps its 2x trial. The reciprocal then loses or gains one LSB for about
0.27 % of the normalized energies, and a 7-bit field moves only when its
product lies close to a rounding step, so random clusters almost never show
it. The ``limits`` run now opens event 0 with eight two-cell clusters (16 to
23, offsets (-32, 31) and (31, -32)) whose energies were picked so that this
error moves the core fraction, a mean or a sigma by one LSB. They are sent as
full beats, which draw no random numbers, so the rest of the run sends the
same words as before.

Mutant 102 changes only the order in which bank 1 serves its queues. The sums
do not depend on that order, so every feature word is unchanged, but the
queue occupancies and therefore the ``advance`` enable and ``lane_ready``
follow a different pattern. The bench now steps the crossbar rules of the
specification (depth-2 queues, round-robin arbiters, the ``advance`` rule)
from the transferred words and checks ``lane_ready`` against them in every
run. ``lane_ready`` must never be high without the enable, and it must be high
with it from its first high cycle in an event up to the end-of-event transfer.

Mutants 91 and 105 hold the skew clock-gate enable of their slice at 1. The
sweep raises ``sweep_read`` only together with ``sweep_clear``, and the skew
registers pass both with the same clock and reset, so ``in_read`` implies
``in_clear`` at every slice and the inverted input of 91 is as good as a
constant 1. The skew registers then load in idle cycles as well. ``out_read``
and ``out_clear`` load the 0 they already hold. ``out_address`` and
``read_address`` follow ``in_address`` instead of holding, but every reader of
them samples only a value loaded in a cycle with a read or a clear, when the
gate is enabled in both designs:

- a bank uses ``sweep_address`` only while ``sweep_read`` or ``sweep_clear``
  is high, and its clear address one cycle later;
- the row record loads ``read_address`` with ``low_valid``, two cycles after
  the read, and in reset, when ``out_row_valid`` is cleared and the readout
  takes no row.

Mutant 103 stops the B1 register of bank 6 from loading during a reset. B1
has no reset value and is read only while ``b1_valid`` is high, which it can
be only after B1 has loaded a new update. The S register still loads in reset
from the stale B1, but S and S2 are read only after they have loaded a valid
sum, because the forwarding selects need a match with a valid update and the
macro write needs ``s_valid``. The reset term of that gate enable is there so
that the synchronous reset reaches every register behind the gate, which is a
structural rule and not a port behaviour.

Both draws were repeated on the 1.0 sources with the new bench. The "before"
column is ``build/signoff/h_tb_base_seed2`` and ``build/signoff/h_tb_base``,
the "after" column ``build/signoff/h_mut_base_seed2`` and
``build/signoff/h_mut_base``. Every other mutant of both draws keeps its
verdict, and the bench figures are unchanged (cells a cycle 3.889, slot 381
cycles, last feature word 166 cycles after the end of event).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants, all (``--seed 2``)
     - 29 of 30, 2 equivalent (96.667 %)
     - 30 of 30, 2 equivalent (100 %)
   * - mutants, control (``--seed 2``)
     - 16 of 20, 1 equivalent (80 %)
     - 17 of 20, 1 equivalent (85 %)
   * - mutants, all (default draw)
     - 30 of 30, 1 equivalent
     - 30 of 30, 1 equivalent
   * - mutants, control (default draw)
     - 20 of 20
     - 20 of 20
   * - bench runs passed
     - 10 of 10
     - 10 of 10
   * - lines, branches
     - 99.603 %, 97.5 %
     - 99.603 %, 97.5 %
   * - RTL simulation, all runs
     - 6.83 s
     - 7.56 s

The three survivors left in the ``--seed 2`` draw are 91, 103 and 105 above.
The change 1 copy was rebuilt with ``eco/change1/sources.sh build/h_mut/src``,
and its bench (``build/h_mut/sfe_change1.toml``, which names
``build/h_mut/src/design.json``) passes all 11 runs, ending with ``SIGNOFF PARTIAL sfe_change1 (not signed off): 3 passed``. ``eco/change1/tb.patch`` was
regenerated against the new bench and applies without offset. The commands
were:

.. code-block:: sh

    eco/change1/sources.sh build/h_mut/src
    signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants --seed 2 -j 4 --out build/signoff/h_mut_base_seed2
    signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/h_mut_base
    signoff run build/h_mut/sfe_change1.toml --only lock,design,bench -j 4 --out build/signoff/h_mut_c1
