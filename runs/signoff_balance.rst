Clean run with the clock balanced on the routed wires
=====================================================

Run A: ``make signoff THREADS=8`` in a clean clone of commit aeeefd7 (RTL
frozen at 9a735a2), with ``build/`` linked to an empty folder under
/var/cache, from synthesis to the views in one go. Started 12:07, ended
15:03 (UTC, 2026-12-26). The flow is that of the closure layout
(runs/signoff_closure.rst) with the changes of runs/clock_balance_eco.rst:
early leaves delayed at the tree stage and on the routed wires, and the
register-file drivers chosen by the hold lead at FF and the skew.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synth
     - 95
   * - floorplan, pdn, taps, scan
     - 69
   * - gpl
     - 698
   * - chains, place
     - 78
   * - cts
     - 331
   * - cts_repair
     - 197
   * - grt
     - 250
   * - drt
     - 1966
   * - eco (extraction included)
     - 2497
   * - final
     - 236

Result
------

``signoff run signoff/sfe.toml --record``: **SIGNOFF FAIL**, 27 checks pass;
``slack`` and ``electrical`` fail; frozen, antenna, levels, faults and record
not applicable. Lock passes (the clone sits beside the project's checkout).

- Setup: -2.1 ps at func SS on one endpoint,
  ``gen_pair[3].u_slice.out_row_layer_energy[139]`` to
  ``u_readout.threshold_max_energy[12]``; shift SS +40.7 ps; TT +130.8 ps;
  FF +173.4 ps.
- Hold: -0.15 ps at FF in both modes on one scan-in endpoint
  (``u_feature.stage_valid[17]`` to
  ``u_feature.gen_moment[0].u_square_root.gen_stage[0].gen_pass.remainder_register[6]``
  ``SI``); SS +12.8 ps, TT +7.7 ps.
- Slew: 23 pins of one data net over 320 ps at FF in both modes (worst
  ``_111598_/A1``, 333.7 ps); 319.6 ps at SS, under the limit. Capacitance
  passes (worst 20.7 fF of 23.0).
- Clocks: clock-pin slew 53.5 ps at TT (60 allowed), port registers within
  12.3 ps of the mean arrival (47.2 allowed); mean arrival 281.6 ps at SS,
  215.5 ps at TT, 181.8 ps at FF.
- Routing: 0 router violations, no opens or shorts, 641,854 um of wire.
  IR drop VDD 2.51%, VSS 2.80%. Power 154.7 mW at TT. 104,222 placed cells,
  59.7% utilization. DRC deck clean on its 80 sampled windows.

These are the figures of trial 2 of runs/clock_balance_eco.rst on the flow's
own extraction, to the picosecond and to the pin, as its stages up to
routing had the same inputs.

Project's own checks (``scripts/signoff.sh``):

- Clock report: **passed**. Skew over every clock pin 71.3 ps at SS, 63.6 ps
  at TT, 59.6 ps at FF (80 allowed); the flops alone span 54.1, 47.3 and
  42.6 ps; the largest insertion 334.9 ps (350 allowed). The least hold lead
  at FF is 4.6 ps (bank 7 macro a, +2 allowed); that macro's mean lead is
  11.7 ps at SS, since the ECO removed the ``BUFx2`` ahead of its driver and
  predicted 12.5 ps of hold lead, not the 4.6 ps measured.
- SLVT share 17.3% (17,987 of 104,222 cells); floorplan 14 of 14; scan shift
  through 16 chains of 1,044 to 1,045 flops; four-state reset passes; update
  latency 8 cycles to every bank on the RTL.
- Update latency on the final netlist (gate level, with the project's
  register-file model): 8 cycles to every bank, as on the RTL (709 s).
- Hold buffers: 2,055 (2.0% of 104,238 cells without fillers and taps):
  355 on scan links, none at a register-file input, 170 on port paths,
  1,530 on functional paths.

``scripts/signoff.sh`` therefore ended with 8 of its 9 checks passed, the
sign-off run failed.

Cause of the misses: the ECO's repairs read +7.5 ps of setup and +6.0 ps of
hold where the extraction after routing found -2.1 and -0.15 ps, and they
did not see the slow net, because the nets that the clock step had changed,
and those that the repairs changed, carried placement estimates, which on
these layouts read far more slack than the routed wires give (probe of
runs/clock_balance_eco.rst: 32.1 ps of setup and 16.3 ps of hold on the
worst paths of the routed closure layout). The
flow of commit e93baec adds a second ECO round (``eco2``) that repairs the
re-extracted result without clock changes.

Layout B: the second ECO round
------------------------------

Layout B is the layout of trial 3 of runs/clock_balance_eco.rst: the routed
database and first ECO round of trial 2 (commit aeeefd7, whose final figures
equal run A's above to the picosecond and to the pin), then the Makefile's
``eco2`` and ``final`` stages of commit e93baec run by hand at 6 threads in a
folder under /var/cache. It was **not** built in one go: the sign-off and
the project's checks ran on it in a clean clone of commit e93baec whose
``build/sfe`` held run A's ``1_synth.v`` and trial 3's final files, with the
commands of the Makefile's ``signoff`` target (``scripts/feed_points.tcl``,
``scripts/signoff.sh``, ``make views``) at 8 threads; the picture was drawn
there by ``flow/picture.tcl``.

``signoff run signoff/sfe.toml --record``: **SIGNOFF PASS**, 29 checks pass
(lock included); frozen, antenna, levels, faults and record not applicable.
runs/signoff.csv holds its record.

- Setup: +10.4 ps at func SS (``gen_bank[0].u_bank.b1_select_read`` to
  ``gen_bank[0].u_bank.s_sum[63]``); shift SS +40.6 ps; TT +130.7 ps; FF
  +173.3 ps.
- Hold: +4.3 ps at FF in both modes; SS +11.0 ps, TT +8.0 ps.
- Slew: no pin over the limits; worst 318.4 ps at SS of 320. Capacitance
  worst 20.4 fF of 23.0.
- Clocks: clock-pin slew 53.3 ps at TT; port registers within 12.0 ps of the
  mean arrival at SS (47.2 allowed); mean arrival 282.1 ps at SS, 215.9 ps
  at TT, 182.2 ps at FF.
- Routing: 0 router violations, no opens or shorts, 641,923 um of wire. IR
  drop VDD 2.51%, VSS 2.80%. Power 154.7 mW at TT. 104,262 placed cells,
  59.7% utilization. DRC deck clean on its 80 sampled windows.

Project's own checks:

- Clock report: **passed**. Skew over every clock pin 72.0 ps at SS, 64.3 ps
  at TT, 60.2 ps at FF; the flops alone span 54.6, 47.8 and 43.1 ps; the
  largest insertion 335.6 ps; the least hold lead at FF 5.0 ps (bank 7
  macro a). runs/clock_final.txt holds the report.
- SLVT share, floorplan: see the figures added below.
- SLVT share 17.3% (17,986 of 104,262 cells); floorplan 14 of 14; scan
  shift through 16 chains of 1,044 to 1,045 flops (16,714 of 16,714 scan
  flops); four-state reset passes; update latency 8 cycles to every bank on
  the RTL.
- Update latency on the final netlist: 8 cycles to every bank (792 s).
- Hold buffers: 2,094 (2.0% of 104,278 cells without fillers and taps): 374
  on scan links, none at a register-file input, 170 on port paths, 1,550 on
  functional paths. All 5 sampled buffers sit on a fast hold path that
  misses without their delay.

``scripts/signoff.sh`` ended with 9 of 9 checks passed.

``make views`` on layout B passed all 16 read-back checks (runs/views.rst).
Run A's views passed all 16 too.
