Release 1.0: closure pass
=========================

The first full pass of release 1.0 (flow of commit d897069, RTL of commit
9a735a2) ended ``SIGNOFF FAIL`` with ``slack``, ``clocks`` and
``electrical`` failing, and the project's clock report failed on skew
(`Final layout of the first full pass <signoff_final.rst>`__). The closure
pass closed each class of those misses at its cause. No RTL change was
needed in the closure pass. The run table (`Runs <runs.rst>`__) lists every
run of the pass, each with its record.

Causes and fixes
----------------

- Setup on the lane handshake. The valid and type pins of all four lanes
  now sit beside ``lane_ready`` in the middle of the west edge, and hold
  delay stays off the port nets. Every stage reads the constraints after its
  parasitics, which was the whole 10.4 ps gap between the flow and sign-off
  (`Lane-ready path <lane_ready_path.rst>`__).
- Clock tree. Early clock-gate groups get delay buffers, and early or slow
  sinks move to a neighbouring leaf. The registers' spread after the tree
  fell from 94.5 to 44.0 ps in the trial on the first pass's placement
  (`Clock tree balance <clock_tree_balance.rst>`__) and was 64.6 ps in the
  closure run. No leaf exceeds the clock-pin slew limit on the final wires.
- Register-file lead. The window is derived per corner from hold at the
  macro inputs and the skew limit (Danville-SFE specification, Clocking).
- Hold buffers. The scan chains are ordered by clock leaf once the tree is
  built, which cut the scan links' hold buffers from 4,347 to 430
  (`Scan chains by clock leaf <scan_restitch.rst>`__).
- ECO routing. Extraction runs in sessions of its own, untouched cells stay
  locked, and only the changed nets get new global routes. The detailed
  route follows the kept guides for every net, because a detailed route of
  the changes alone stopped at DRT-1231 in every trial
  (`ECO routing <eco_routing.rst>`__).
- Clock balance on the routed wires. The tree stage delays early leaves and
  flops left on trunk nets. The first ECO round delays the leaves that
  routing left over 50 ps below the latest flop, and it chooses the driver
  of each register file by its hold lead at FF and the skew. Skew over every
  clock pin fell from 86.7 to 72.0 ps at SS, and the least hold lead at FF
  rose from -1.5 to 5.0 ps
  (`Clock balance on the routed wires <clock_balance_eco.rst>`__).
- Second ECO round. The repairs of the first round read 10 to 13 ps more
  slack than the extraction after routing, since the nets that its clock
  step and its repairs change are judged on placement estimates. The
  ``eco2`` stage repairs the re-extracted result without clock changes, and
  it repaired to within 0.2 ps (setup) and 1.7 ps (hold) of what it read
  (the same record, trial 3).

The closure layout
------------------

The closure layout came from a clean ``make signoff`` of commit d321875
through detailed routing and the ECO of commit 8cd6bbd in the same folder
(`Closure layout and its sign-off <signoff_closure.rst>`__). Its first
sign-off failed only on the rows of signoff/pending. After commit 85d6f85
removed them, ``signoff run signoff/sfe.toml --record`` on the same layout
gave ``SIGNOFF PASS`` with 28 checks passed. Frozen, antenna, levels,
faults and record were not applicable, and so was lock, since the clone had
no lock to compare. ``signoff run --only lock`` passed in the project's own
checkout.

The project's clock report still failed on that layout::

    corner     flop min   flop max  flop skew    all min    all max   all skew
    slow          255.1      336.9       81.9      250.2      336.9       86.7
    typical       195.3      264.3       69.0      190.9      264.3       73.4
    fast          165.6      226.3       60.7      160.0      226.3       66.2

    clock_report: gen_bank[4].u_bank.u_regfile_a.u_macro: hold lead -1.5 ps at fast, under 2.0
    clock_report: skew 86.7 ps at slow

An earlier record of release 1.0, at commit 0497c2e, came from this layout.
It was built in two passes in one folder and failed the project's clock
report (skew 86.7 ps at SS, bank 4 macro a's hold lead -1.5 ps at FF). The
release run of commit b4a9990 replaces it
(`Release run: one clean make signoff with both ECO rounds
<signoff_release.rst>`__), whose sign-off ended::

    SIGNOFF PASS sfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, final layout (d897069)
     - closure layout (8cd6bbd)
     - release run (b4a9990)
   * - sign-off verdict
     - ``SIGNOFF FAIL``, 26 checks pass
     - ``SIGNOFF PASS``, 28 checks, after 85d6f85
     - ``SIGNOFF PASS``, 29 checks
   * - setup, func SS
     - -7.4 ps (1 endpoint)
     - +19.0 ps
     - +10.4 ps
   * - hold, FF
     - -1.4 ps (5 endpoints)
     - +4.6 ps
     - +4.3 ps
   * - pins over the 320 ps slew limit at SS
     - 29
     - none
     - none
   * - clock-pin slew at TT
     - 81.8 ps
     - 56.2 ps
     - 53.3 ps
   * - port registers from the mean arrival
     - 39.5 ps
     - 22.1 ps
     - 12.0 ps
   * - clock skew over every clock pin, SS
     - 106.2 ps
     - 86.7 ps
     - 72.0 ps
   * - least register-file hold lead at FF
     - 4.7 ps
     - -1.5 ps (bank 4 macro a)
     - 5.0 ps (bank 7 macro a)
   * - hold buffers, of them on scan links
     - 5,471, 4,347
     - 2,323, 430
     - 2,094, 374
   * - SLVT share
     - 16.6%
     - 17.1%
     - 17.3%
   * - power at TT, workload run
     - 154.4 mW
     - 154.5 mW
     - 154.7 mW

The first pass's hold lead comes from the clock report with the per-corner
bounds on the same layout, as given in
`The project's own checks <own_checks.rst>`__.

What failed or went unchecked
-----------------------------

- The closure layout was never built in one go from one clean checkout, and
  ``signoff run --release`` was not run on it.
- The first pass's layout was built in two folders (``build/sfe_b`` and
  ``build/sfe_c``) and linked into ``build/sfe`` for its sign-off.
