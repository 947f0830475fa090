Release 2.0: slew stage after the second ECO round
==================================================

Why
---

The clean run of commit 4c95628 (runs/r2_clean_run.rst) failed sign-off on
one check only: 21 loads of ``net4720`` (driver ``place4720``, BUFx6f, 53
OA211x2 ``B`` pins) at up to 334.3 ps at SS and 338.4 ps at FF against the
libraries' 320 ps. The second ECO round routes every signal net again along
its guides, and that run's wiring of the net came out otherwise than in the
first full run, which had no slew miss.

What the net showed
-------------------

Read on the extracted wires of the clean run's ``5_4_eco2.odb`` (the same
figures as sign-off): the driver's output slew is 12.6 ps at FF, and the
farthest loads, about 43 um east of the driver at x = 164 to 175 um, see
334.6 ps after 111.5 ps of wire delay. The net has 29.5 fF of wire. The slew
comes from the wire's resistance to the far loads, not from the driver: a
probe that swapped the driver, timed on the same parasitics, gave 332.8 ps
for BUFx8, 324.9 ps for BUFx16f and 323.1 ps for BUFx24. A larger driver
therefore cannot clear it; the far loads need a driver of their own.

The stage
---------

``make r2-slew`` (Makefile, release 2.0 section) writes
``build/r2/5_5_slew.odb`` between the second ECO round and ``r2-final``:

1. ``flow/extract.tcl`` extracts ``5_4_eco2.odb`` in a session of its own
   (``5_5_slew.before.spef``).
2. ``flow/r2/slew_fix.tcl`` reads it at the slow and fast corners with the
   flow's constraints, lowers the slew limit by ``SLEW_MARGIN`` (12 ps) and
   parses the slew check's list of pins over it; an unparsed line or a count
   that differs from the check's stops the stage. For each net with such a
   pin, the half of its loads farther from the driver, across the loads'
   wider spread, moves to a copy of the driver (``slew_split_<n>``) placed at
   their centre and fed from the driver's own input, so both halves keep the
   driver's arrival. A net driven by anything but a buffer or inverter, or by
   a port, stops the stage. The split nets are timed on estimated wires from
   placement, every other net on its extracted wires (``flow/spef_merge.py``,
   as in the ECO rounds); the stage stops unless every pin of the changed
   nets is within the margin and setup, hold and slew are met. The copies
   are legalized with every other cell locked (the stage stops if a locked
   cell moved), the wires of the changed nets alone are destroyed and routed
   again, globally in incremental mode and then in detail, and the fillers
   go back.
3. ``flow/extract.tcl`` extracts ``5_5_slew.odb`` in a session of its own,
   and ``scripts/extract_clean.sh`` fails the stage unless that extraction
   has no setup, hold or slew miss and no signal net without wires.

Two faults found in trials on a copy of the clean run's database, and fixed
before the stage was committed: without a rebuild of the timing graph the
copies read 0 ps of delay and their loads kept the old slews
(``sta::network_changed_non_sdc`` now follows the edits), and a rebuild that
also cleared the constraints read no constrained path (the stage now stops
when the worst slack is not finite). A report file opened after the detailed
route ended one trial with a closed-channel error after the database was
written; the report is now written before the route.

``scripts/extract_clean.sh`` is seen to fail on bad inputs:
``tests/extract_clean/run.sh`` (a CI step) runs it on eight summaries, the
clean one passing and seven failing: the clean run's final layout (21 slew
misses), the second round's input (setup and slew misses), a hold miss, an
unrouted net, a truncated line, an empty file and no file.

Result in the release build
---------------------------

``make signoff THREADS=8`` in the clean clone at commit ff861d2, with every
stage up to the second ECO round kept by content from the clean run of
4c95628 (their inputs are unchanged; the stage runner compares the inputs'
contents). The stage took 1,404 s and wrote a ``5_5_slew.odb``
byte-identical to the trial's on a copy of the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - pins within 12 ps of the limit
     - 26, on four nets
   * - nets split (driver, loads moved of all, worst load before)
     - ``net4720`` (``place4720`` BUFx6f, 27 of 53, 338.4 ps);
       ``gen_bank[0].u_queue.lane_word[28]`` (``_133173_`` INVx2, 3 of 5,
       314.2 ps); ``net5518`` (``place5518`` BUFx2, 3 of 5, 312.4 ps);
       ``gen_bank[0].u_queue.lane_word[390]`` (``_132617_`` INVx2, 3 of 5,
       309.0 ps)
   * - worst load on estimated wires after the split
     - ``net4720`` 75.8 ps, ``slew_split_net_1`` 47.3 ps; the other changed
       nets at most 272.9 ps (``_014308_``, an input net)
   * - timing on estimated wires after the split
     - setup +8.6 ps, hold +4.9 ps, 0 slew misses
   * - cells locked during legalization
     - 103,532
   * - nets routed again
     - 12 (8 changed, 4 new)
   * - detailed route
     - 268, 5, then 0 violations in three iterations; 650,623 um of wire
       (650,339 um before)
   * - extraction of ``5_5_slew.odb``
     - setup +8.1 ps (slow), hold +4.6 ps (fast), 0 setup, hold or slew
       misses, every signal net wired; ``extract_clean`` PASS

In the trial, a comparison of the SPEF before and after the stage found a
changed resistance network on exactly the eight changed nets (the four new
nets aside). 5,409 nets, those eight among them, read a different
capacitance, from the new wires and fillers beside them; no wire of any
other net changed.
