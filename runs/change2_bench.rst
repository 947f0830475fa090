Change 2 bench: zero suppression
================================

Change 2 adds ``ZERO_SUPPRESS`` (address 34, value bit [0], default 0). While
it applies to an event, the word of an empty cluster is still loaded into
``feature_data`` at its cycle, but ``feature_valid`` stays low with it. The
reference model and the bench follow the rule in ``eco/change2/model.patch``
and ``eco/change2/tb.patch``, and the new run ``+test=zero_suppress +seed=8``
is the twelfth entry of the bench (``eco/change2/design.patch``).

Model and scoreboard
--------------------

The model holds the register with the rule of every configuration register
(highest lane wins, applied before the event that the same transfer cycle
closes) and marks each word of an empty cluster (total energy 0) as
suppressed when the event's value is 1. The scoreboard then expects no
``feature_valid`` for that word. It takes the change of ``feature_data`` as
the word, checks it to the bit and 4 cycles after the word before it, and
applies the ``lane_ready`` rule of 103 edges to a suppressed first word. Every
check of release 2.0's bench stays. One case cannot be seen at the port:
after a reset ``feature_data`` already reads 0, which is an empty cluster 0's
word, so that word loads with no visible change, and the bench dates it 4
cycles before the next word.

``+test=config`` wrote 1 to address 34 as an unmapped address. The patched
bench writes address 36 there instead, so that every run but the new one
keeps the register at its default and the locked goals are measured as in
release 2.0.

The run
-------

``zero_suppress`` runs 2,378 cycles over eleven events and three resets and
ends ``zero_suppress: 10 events checked, 3 resets, 2378 cycles, 0 errors``.
68 words leave with ``feature_valid`` low. Its events mix empty, filled,
faint (one cell of energy 1) and zeroed (cells of energy 0 only) clusters,
and it covers:

- writes on several lanes in one cycle, the highest lane winning in both
  directions, and a value with more bits than bit [0];
- writes to the neighbouring addresses 35, 38, 42, 50, 98, 162, 290 and 546,
  which are dropped;
- a write in the end-of-event transfer cycle, on lanes above and below the
  end-of-event word;
- writes for the next event, 1 to 0 and 0 to 1, while six words of the
  previous event still leave, which keep the previous event's value;
- an empty cluster 0, a return to 0, and a reset in mid-readout after which
  the register reads 0;
- three events of random writes at the end.

The run fails itself if the register changed fewer than twice during a
readout or if no word went out with ``feature_valid`` low.

Results
-------

On a copy of change 2's sources with ``eco/change2/rtl.patch`` reversed (its
``rtl/`` equal to release 2.0's):

::

    fail run/test=zero_suppress,seed=8: BENCH FAIL at edge 405: event 1 word 0: feature_valid high for an empty cluster under ZERO_SUPPRESS
    SIGNOFF FAIL sfe_change2 (not signed off): 2 passed; failed: bench

The other eleven runs pass there. On the patched sources, ``signoff run
signoff/sfe_change2.toml --only lock,design,bench,coverage,mutants`` passed
all twelve runs, with the same bench figures as release 2.0 (3.889 cells a
cycle, a slot of 381 cycles, the last word at most 179 cycles after the end
of event):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - change 2
   * - lines covered
     - 99.6%
     - 99.6% (513 of 515)
   * - branches covered
     - 97.6%
     - 97.7% (167 of 171)
   * - mutants, all (default draw)
     - 30 of 30
     - 30 of 30
   * - mutants, control (default draw)
     - 20 of 20
     - 20 of 20

The default draw has no mutant in the new lines. The following were run
before ``+test=config`` moved its write from address 34 to 36, with the
directed run as it is now. A draw with ``--seed 2`` killed 30 of 30 and 17 of 20: its one mutant in the new logic
(``event_zero_suppress`` stuck at 0) was killed by the new run, and its three
survivors are those that the change 1 bench record shows have no effect at
the ports. Seven mutants made by hand in the new logic, in a private copy of
the RTL, were run against the bench: five were killed by the new run. The two
that survived, dropping the path from the live register to cluster 0's own
word and dropping the reset of the event's copy, make no difference at the
ports under the port protocol, because the copy already holds the register's
value when cluster 0's word is judged and no word leaves before the next
cluster 0 after a reset.

Update latency (8 cycles for every bank) and the four-state reset
simulation (539 cycles, 32 words, 0 unknown values) pass on the patched RTL.
Gate-level simulation and equivalence of the ECO netlist are covered by the
ECO's sign-off run (runs/change2_eco.rst).
