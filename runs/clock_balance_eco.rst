Clock balance on the routed wires
=================================

The closure layout (runs/signoff_closure.rst) passed sign-off but missed two
targets of the project's clock report (runs/clock_final.txt): skew over every
clock pin was 86.7 ps at SS against 80, and bank 4 macro a's hold lead was
-1.5 ps at FF against the +2 ps that the specification derives (Clocking,
register-file clock lead). This record gives the causes, the changes to the
tree stage and the ECO, and the trials that judged them.

Causes
------

A probe of the final layout (late arrivals at SS on its extracted wires,
every flip-flop listed with its clock net and leaf driver) showed:

- The earliest flop, ``u_reset_sync.first_stage``, at 255.1 ps, hangs on the
  trunk net ``clknet_2_0_0_clk_regs`` beside four clock buffers. The tree
  stage's rehang found no leaf within 40 um of it ("no leaf near" in its
  log), and the group step cannot delay the free tree, which has no clock
  gate.
- The next earliest flops, 274.9 to 277 ps, sit on free-tree leaves
  (``clknet_leaf_2_clk_regs``, ``clknet_leaf_17_clk_regs``) among the bank 4
  to 7 queue counters and bank valid bits. Those registers feed the register
  files, so they set the earliest arrival that the hold lead is measured
  from: bank 4 macro a's earliest feeding register at FF lay 18 ps below the
  mean of its feeding registers.
- The latest flops, 335.0 to 336.9 ps, are the 18 sinks of
  ``clknet_leaf_0_u_readout.total_clk``, with bank 1's ``b1_clk`` group next
  at 332 to 334 ps.
- Bank 2 macro b arrived at 250.2 ps, 42.7 ps ahead of its registers, with
  the slowest driver of the tree stage's table. The ECO could only resize the
  last stage among four SLVT sizes, which moves the pins by about 5 ps, and
  judged the lead at the slow corner alone. The tree stage's driver passes
  also ended on a rebuild that no later pass checked: in the clean run of
  this change, bank 7 macro a left the tree with a lead of 9.3 ps at SS and a
  hold lead of 0.1 ps at FF.

Changes
-------

Tree stage (``flow/cts.tcl``): a leaf whose earliest flop lies over 48 ps
below the latest flop gets SLVT ``BUFx2`` delay buffers ahead of its leaf
buffer, and up to eight such flops on a net that also drives the tree get
buffers of their own. On the closure placement this step moved the flops'
range from 268.1 to 332.7 ps to 285.5 to 332.7 ps (the reset
synchronizer's first stage and six flops of ``clknet_leaf_20_clk_regs``).

ECO stage (``flow/eco.tcl``), on the extracted routed wires and before any
connection changes:

- Leaves whose earliest flop lies over 50 ps below the latest flop get
  ``BUFx2`` delay buffers ahead of their leaf buffer, aiming their mean 32 ps
  below the latest flop. Up to eight early flops on a mixed net get buffers
  of their own; more go to a copy of the net's leaf buffer behind the delay
  buffers.
- Each register file's driver is chosen among 12 last stages (``BUFx16f``,
  ``BUFx12f``, ``BUFx10``, ``BUFx8`` in SLVT, RVT and LVT), with a ``BUFx2``
  added ahead or the tree's ``BUFx2`` removed. A choice must give a hold lead
  of at least 8 ps at FF (the specification's 2 ps and 6 ps for the routing
  of the changes), pins at most 72 ps below the latest flop at SS (the 80 ps
  skew less 8) and a pin slew of at most 55 ps at SS; of those, the one with
  the mean lead at SS nearest 29.5 ps is taken.
- A net whose pins change loses its extracted wires in the session, so the
  choices are made on the arrivals as routed: added and removed ``BUFx2`` are
  counted by the mean delay of the tree's own ``BUFx2`` (21.7 ps at SS,
  12.8 ps at FF, from 66 buffers), and only swaps of a driver's master, which
  keep the wires, are timed in place. A trial of the first version timed its
  added buffers in place and read a tap net that had lost 40 um of wire
  12 ps early.
- After the clock changes, the leaf splits and the filler removal, every
  net is estimated from placement and written as SPEF, and
  ``flow/spef_merge.py`` puts the estimates of the changed nets into the
  extracted SPEF in place of their old sections. The repairs then read one
  SPEF at both corners, and they estimate the nets that they change
  themselves.

Trials
------

Both trials ran ``flow/eco.tcl`` on a copy of a routed database with its
extracted SPEF, then ``flow/final.tcl``, ``flow/extract.tcl`` on the final
database and ``scripts/clock_report.tcl`` with that extraction, at 4 or 6
threads in folders under /var/cache.

Trial 1 (commit a8dc1e0, changed nets without wires during the repairs), on
``5_2_route.odb`` of the closure run's clean checkout:

- ECO: 36 leaves and 362 flops delayed, 15 register-file drivers changed and
  2 ``BUFx2`` added ahead of them; the repairs read setup +11.8 ps and hold
  +6.0 ps; the router ended with 0 violations.
- Clock report on the final extraction: passed. Skew over every clock pin
  72.1 ps at SS, 61.8 at TT, 58.6 at FF; flops alone 51.7, 46.4 and 42.7 ps;
  the least hold lead at FF 10.3 ps (bank 4 macro a), the largest insertion
  337.4 ps.
- Timing on the final extraction: setup -1.0 ps at SS (1 endpoint), hold
  -1.4 ps at FF (6 endpoints). The repairs had timed the trunk nets above
  the delayed leaves without wires; this led to the SPEF merge above.

Trial 2 (commit aeeefd7, with the merge), on ``5_2_route.odb`` of a clean
run of commit 38c1b3e, whose stages up to detailed routing have the same
inputs as those of the later clean runs:

- ECO: 38 leaves and 381 flops delayed, 14 drivers changed, 9 ``BUFx2``
  added ahead of them and 1 removed (bank 7 macro a, which the tree stage
  had left with a 9.3 ps lead at SS); 205 changed nets carried estimated
  wires; the repairs read setup +7.5 ps and hold +6.0 ps; 0 router
  violations.
- Clock report on the final extraction: passed. Skew over every clock pin
  71.3 ps at SS, 63.6 at TT, 59.6 at FF; flops alone 54.1, 47.3 and
  42.6 ps; the least hold lead at FF 4.6 ps; the largest insertion
  334.9 ps.
- Timing on the final extraction: setup -2.1 ps at SS (1 endpoint,
  ``u_readout.threshold_max_energy[12]``), hold -0.2 ps at FF (1 scan-in
  endpoint), and 23 pins of one data net over the 320 ps slew limit (up to
  333.7 ps), which trial 1 did not have. The probe below shows the cause: the nets
  that the clock step and the repairs change are judged on placement
  estimates, which read far more slack than the routed wires give.

Neither trial closed timing in one round, and in both the repairs read 10
to 13 ps more setup slack than the extraction after routing. The ECO
therefore runs in two rounds, each a stage of the Makefile: the first
(``eco``) balances the clock and repairs, the second (``eco2``) extracts the
first's result again and repairs without clock changes, so that every net
that it repairs has extracted wires.

Trial 3 (commit e93baec, second round): ``eco2`` on the ECO result of
trial 2, with the commands of the Makefile's ``eco2`` and ``final`` stages
run by hand in a folder under /var/cache at 6 threads (extraction of
``5_3_eco.odb``, ``flow/eco.tcl`` with ``ECO_CLOCK=0``, ``flow/final.tcl``,
extraction of ``6_final.odb``, clock report):

- ``eco2`` read setup -2.1 ps and hold -0.2 ps before repair, the same as
  the extraction of trial 2's final layout, and repaired to +10.2 ps and
  +6.0 ps with 42 new, moved or resized cells; the router ended with 0
  violations.
- Timing on the final extraction: setup +10.4 ps at SS, hold +4.3 ps at FF
  (+11.0 at SS, +8.0 at TT), no slew miss.
- Clock report: passed. Skew over every clock pin 72.0 ps at SS, 64.3 at TT,
  60.2 at FF; flops alone 54.6, 47.8 and 43.1 ps.

So the second round repaired to within 0.2 ps of what it read for setup and
1.7 ps for hold, where the first round's repairs had read 10 to 13 ps too
much. runs/signoff_balance.rst gives the full sign-off of this layout.

Probe of the parasitics source
------------------------------

An OpenROAD session at 4 threads read the routed database of the closure
layout (``5_2_route.odb`` of the clean run of commit 8cd6bbd, runs/signoff_closure.rst)
with its extracted SPEF at SS and FF and the flow's constraints, and
printed the worst slacks after each step::

    probe: extracted SPEF                     setup WNS -16.48 ps, TNS -146.4 ps, hold WNS -12.63 ps, 12 setup misses
    probe: after estimate_parasitics -placement setup WNS 15.59 ps, TNS 0.0 ps, hold WNS 3.62 ps, 0 setup misses
    probe: extracted SPEF read again          setup WNS -16.48 ps, TNS -146.4 ps, hold WNS -12.63 ps, 12 setup misses
    probe: after repair_design                setup WNS 4.82 ps, TNS 0.0 ps, hold WNS -12.63 ps, 0 setup misses

The SPEF read after the estimate puts the extracted wires back on every
net, and ``repair_design`` (10 buffers on 6 nets with slew misses) left the
hold WNS at the extracted figure, so the repairs do not estimate the nets
that they leave alone. The earlier explanation, that the estimate made
placement the source of every net's wires in the repairs, is therefore
wrong. What the probe does show is how far the placement estimate reads
from the routed wires on this layout: 32.1 ps more setup slack and 16.3 ps
more hold slack on the worst paths. The first round judges the 205 nets
that its clock step changed, and every net that its repairs change, on
that estimate, which is consistent with the 10 to 13 ps that it misjudged. The
second round changes no clock net and starts from extracted wires on every
net, which is why it repaired to within 0.2 ps. The probe did not single
out the nets of trial 2's failing paths.
