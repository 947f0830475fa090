# Danville-SFE

Danville-SFE is the longitudinal shower-feature extractor of one endcap sector
of a calorimeter trigger ASIC. It takes trigger cells on four 41-bit lanes,
accumulates energy, core energy and four energy-weighted moments per cluster
and layer in sixteen 128x64 register-file macros, and sends one 72-bit feature
word per cluster to the sorter after each event. It is one flat ASAP7 block
clocked at 1.06 GHz (0.943 ns), with 8 layer banks.

![Release 2.1 final layout, filled (register files dark); written by make change2's final stage, scaled to 960 x 600](runs/sfe_r2_1_final.png)

The RTL is frozen at commit 9a735a2, and the outline is fixed with it. The
die is 240.192 x 150.120 um (1.6:1) around a 230.310 x 143.640 um core,
sized so that the 12,619 um2 of synthesized cells and the 4,494 um2 of the
sixteen register files fill 52% of the core (specification, Floorplan).
`scripts/check_floorplan.tcl` fails on any other outline. The design has
98,289 synthesized cells against an estimate of about 50,000, with the bank
count at its smallest accepted value
([Cell count and bank count](runs/cell_count.rst)).

Four releases are signed off; release 2.1 is the design as delivered. Each
was built from synthesis to GDS by `make signoff THREADS=8` in a clean clone
of its commit, with `build/` linked to an empty folder, and signed off on
that build with `signoff run --record` and then `signoff run --release`.

| release | content | commit | release run | `--record` | `--release` | project checks | views |
|---|---|---|---|---|---|---|---|
| 1.0 | the first release | b4a9990 | [Release run](runs/signoff_release.rst) | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 30 checks | 9 of 9 | 16 of 16 |
| 1.1 | release 1.0 with change 1, a functional ECO on its routed layout | da6759f | [Release 1.1 run](runs/signoff_release_1_1.rst) | `SIGNOFF PASS`, 29 checks for 1.0 and 30 for 1.1 | `SIGNOFF PASS`, 31 checks | 9 of 9 on each layout | 16 of 16, every endpoint timed in both modes |
| 2.0 | release 1.1's function with gated register-file clocks and spare cells, in release 1.0's outline and pins | 9f13b50 | [Release 2.0: release run](runs/r2_release.rst) | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 31 checks | 10 of 10 | 16 of 16 |
| 2.1 | release 2.0 with change 2 (`ZERO_SUPPRESS`), a metal-only ECO on its routed layout; `scan_en` timed in the shift mode | be61802 | [Release 2.1: release run](runs/r2_1_release.rst) | `SIGNOFF PASS`, 30 checks for 2.0 and 30 for 2.1 | `SIGNOFF PASS`, 31 checks | 13 of 13 on each layout | 16 of 16, `scan_en` timed in the shift files |

The release 1.1 run built release 1.0 first, then the change 1 ECO on that
layout, and signed off both in one go. Its release 1.0 layout equals the
release run's byte for byte, and release 1.0 stays as recorded from its own
release run. Release 2.0 took 3 h 25 min from an empty folder. The release
2.1 run rebuilt release 2.0, made the change 2 ECO on it and signed off both
(4 h 08 min of run time); release 2.0's figures in it equal its release record but for
the 16,861 `scan_en` loads that the shift mode now times. The commits after
9f13b50 leave every input of release 2.0's layout stages as released, but for
comments (`make release2-unchanged`), and releases 1.0 and 1.1 still
rebuild with `make signoff-1`.

## Targets and measured results

Each column comes from the release run of its release, named by its commit
in the heading. That run made `signoff run --record` (for
`signoff/sfe.toml`, `signoff/sfe_change1.toml`, `signoff/sfe_r2.toml` or
`signoff/sfe_change2.toml`), the project's checks of `scripts/signoff.sh`
and `make views` in one `make signoff THREADS=8`. Each run wrote the rows of
its configuration (`sfe`, `sfe_change1`, `sfe_r2`, `sfe_change2`) in
runs/signoff.csv, equal to those committed; the release 2.1 run rewrote the
`timed_endpoints` row of `sfe_r2` (69,854 to 86,715, the `scan_en` loads)
and left its other rows equal. The release 2.0 column is that of its own
release run, with `scan_en` untimed.

| target | limit | release 1.0 (b4a9990) | release 1.1 (da6759f) | release 2.0 (9f13b50) | release 2.1 (be61802) | from |
|---|---|---|---|---|---|---|
| sustained cells per cycle, random layers | at least 3.0 | 3.889 | 3.889 | 3.889 | 3.889 | bench `test=workload,seed=1`, sign-off runs |
| slot for a 900-cell event | at most 477 cycles | 381 | 381 | 381 | 381 | same runs |
| end of event to last feature word, every run | at most 192 cycles | 179 (contention run) | 179 (contention run) | 179 (contention run) | 179 (contention run) | sign-off runs, all ten bench runs (1.0), all eleven (1.1, 2.0) |
| update latency, port to farthest bank write | at most 10 cycles | 8 for every bank, on the RTL and on the final netlist | 8 for every bank, on the patched RTL and on the ECO netlist | 8 for every bank, on the 2.0 RTL and on the final netlist | 8 for every bank, on the 2.1 RTL and on the final netlist | `scripts/update_latency.sh` in each run, [update latency report](runs/update_latency.txt) (1.0) |
| same entry updated on consecutive cycles | every bank | passes | passes | passes | passes | bench `test=forwarding` |
| shower maximum over the layers above `LENGTH_THRESHOLD` | change 1 (specification, Changes from release 1.0) | not in 1.0 | passes; `test=shower_max,seed=7` fails on the 1.0 RTL | passes | passes | bench, [Change 1 bench](runs/change1_bench.rst) |
| setup, every mode and corner, extracted, 5% OCV | no negative slack | +10.4 ps (func SS); shift SS +40.6, TT +130.7, FF +173.3 | +9.1 ps (func SS); shift SS +40.8, TT +130.6, FF +174.0 | +8.1 ps (func SS); shift SS +33.5, TT +124.7, FF +171.5 | +8.2 ps (func SS); shift SS +34.0, TT +124.9, FF +171.9, `scan_en` timed | sign-off runs |
| hold, every mode and corner | no negative slack | +4.3 ps (FF, both modes); SS +11.0, TT +8.0 | +4.1 ps (FF, both modes); SS +10.7, TT +7.5 | +4.6 ps (FF, both modes); SS +17.2, TT +11.5 | +4.6 ps (FF, both modes); SS +17.6, TT +11.5 | same runs |
| clock-pin slew at the typical corner | at most 60 ps | 53.3 ps | 53.3 ps | 52.0 ps | 58.8 ps (unused spare flip-flop `spare_c43_dff0`) | same runs |
| slew and capacitance | Liberty and SDC limits | no pin over; worst slew 318.4 ps of 320 at SS, worst load 20.4 fF of 23.0 | no pin over; worst slew 317.8 ps of 320 at SS, worst load 20.4 fF of 23.0 | no pin over; worst slew 311.0 ps of 320 at SS, worst load 17.0 fF of 23.0 at SS (18.7 fF at FF) | no pin over; worst slew 308.8 ps of 320 at SS, worst load 17.0 fF of 23.0 at SS (18.75 fF at FF) | same runs |
| port registers from the mean clock arrival | within 47.2 ps | 12.0 ps (SS) | 12.2 ps (SS) | 16.1 ps (SS) | 16.1 ps (SS) | same runs |
| starting utilization | 52% | 52.0% | 52.0% (outline of 1.0; the patched copy synthesizes to 52.3%) | 52.0% with 2.0's synthesized cells, 52.2% with the spares (outline of 1.0) | release 2.0's floorplan (the patched copy synthesizes to 52.2%) | `scripts/check_floorplan.tcl` on each final layout |
| outline, frozen with the RTL | 1.6:1, 36,057.0 to 36,058.2 um2 | 240.192 x 150.120 um die (36,057.6 um2), 230.310 x 143.640 um core | the same, unchanged (sign-off's frozen check) | the same, unchanged; ports, pins and pin order also unchanged (sign-off's frozen check against release 1.0) | the same; ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9, V7 and V8 unchanged against release 2.0's final database (sign-off's frozen check, 0 changes) | same check; sign-off goal `die_area_um2` |
| utilization after the flow | reported | 59.7% (104,262 placed cells, 15,093 um2 of cells and 4,494 um2 of macros over 33,082 um2 of core) | 59.7% (104,287 placed cells, 15,096 um2 of cells) | 59.8% (104,208 placed cells, 15,128 um2 of cells) | 59.8% (104,208 placed cells, 15,128 um2 of cells) | sign-off runs (placement) |
| SLVT share | at most 35% of cells | 17.3% (17,986 of 104,262) | 17.3% (18,004 of 104,287) | 17.9% (18,648 of 104,208) | 17.9% (18,648 of 104,208) | `scripts/vt_share.tcl` on each final layout |
| clock insertion, every flop and macro clock pin | at most 350 ps | 335.6 ps (SS) | 338.5 ps (SS) | 341.1 ps (SS) | 341.1 ps (SS) | `scripts/clock_report.tcl` on each final layout, [clock report](runs/clock_final.txt) (1.0) |
| clock skew over every clock pin | within 80 ps | 72.0 ps SS, 64.3 TT, 60.2 FF (flops alone 54.6 at SS) | 75.5 ps SS, 67.6 TT, 63.4 FF (flops alone 56.8 at SS) | 71.2 ps SS, 62.3 TT, 60.2 FF (flops alone 54.6 at SS), spares included | 71.2 ps SS, 62.2 TT, 60.2 FF (flops alone 54.5 at SS), spares included | same runs |
| register-file clock lead | hold lead at least -50, -17, +2 ps at SS, TT, FF (specification, Clocking) | least hold lead 5.0 ps at FF (bank 7 macro a); every figure met | least hold lead 5.0 ps at FF (bank 7 macro a); every figure met | lead 19.9 to 31.9 ps at SS; least hold lead 4.0 ps at FF against +2.5 (bank 7 macro b); every figure met | lead 19.9 to 31.9 ps at SS; least hold lead 4.0 ps at FF against +2.5 (bank 7 macro b); every figure met | same runs |
| hold buffers | reported | 2,094 (2.0% of the cells), 374 on scan links, none at a register-file input, 170 on port paths, 1,550 functional | 2,080 (2.0%), 374 scan, none at a register file, 170 port, 1,536 functional | 1,655 (1.6%), 400 scan, none at a register file, 169 port, 1,086 functional | 1,655 (1.6%), 400 scan, none at a register file, 169 port, 1,086 functional | `scripts/hold_buffers.tcl` |
| static IR drop per rail, feed points at a 10.8 um M9 pitch | within 3% | VSS 2.80%, VDD 2.51% (estimate: the register files have a fake model) | VSS 2.80%, VDD 2.51% (estimate) | VSS 2.05%, VDD 1.84% (estimate) | VSS 2.05%, VDD 1.84% (estimate) | sign-off runs |
| DRC, LVS, routing | clean | 0 router violations, no open or short, 641,923 um of wire; DRC deck clean on 80 of 400 windows (39,566 markers in 15 rules that stock blocks break too), and on at least 286 windows over twelve draws; LVS by tracing, register files as black boxes | 0 router violations, no open or short, 644,140 um of wire; DRC deck clean on 80 of 400 windows (40,333 markers in the 15 rules that stock blocks break too); LVS by tracing | 0 router violations, no open or short, 650,623 um of wire; DRC deck clean on 80 of 400 windows (39,946 markers in the 15 rules that stock blocks break too); LVS by tracing | 0 router violations, no open or short, 652,682 um of wire; DRC deck clean on 80 of 400 windows (40,047 markers in the 15 rules that stock blocks break too); LVS by tracing | sign-off runs; 1.0's other draws in [Release run](runs/signoff_release.rst) (Sampled DRC) |
| scan chains | 16, every scan flop, shift passes | 16 chains, 16,714 of 16,714 flops, 1,044 to 1,045 long, shift passes | the same chains, shift passes | 16 chains, 16,714 of 16,714 flops, 1,044 to 1,045 long, spares off the chains, shift passes | the same chains, shift passes | `scripts/scan_shift.sh` on each final netlist |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off runs |
| coverage | 90% lines and branches | 99.6% lines, 97.5% branches | 99.6% lines, 97.6% branches | 99.6% lines, 97.6% branches | 99.6% lines, 97.7% branches | same runs (1.0's also in CI) |
| no control output unknown after reset | four-state simulation | passes | passes | passes | passes | `scripts/reset_xcheck.sh` |
| gate-level simulation, equivalence | every bench run; proved | 20 of 20 runs; equal to the synthesized netlist and the RTL | 22 of 22 runs (11 on each netlist); the ECO netlist equal to the patched copy's synthesized netlist and to the patched RTL | 22 of 22 runs; the final netlist equal to the synthesized netlist and to the 2.0 RTL | 24 of 24 runs (12 on each netlist, `test=zero_suppress` among them); the final netlist equal to the patched copy's synthesized netlist | sign-off runs |
| power, workload run | reported | 154.7 mW at TT (125.7 mW register files, 8.6 mW clock, 2.4 mW leakage) | 154.7 mW at TT | 120.5 mW at TT (91.1 mW register files, 8.8 mW clock, 2.4 mW leakage), goal at most 125.4 | 120.5 mW at TT (91.1 mW register files, 8.8 mW clock, 2.4 mW leakage), goal at most 125.4 | same runs |
| hand-off views | each read back | 16 of 16 read-back checks pass; late and early Liberty models within 0.48 ps of flat timing at every port, setup and hold, at SS, TT and FF | 16 of 16, every endpoint timed in both modes; late and early Liberty models within 0.33 ps of flat timing at every port, setup and hold, at SS, TT and FF | 16 of 16, every endpoint timed in both modes; models within 0.46 ps of flat timing | 16 of 16, every endpoint timed in both modes, `scan_en` free in the shift files; models within 0.36 ps of flat timing | `make views` in each run, [Hand-off views](runs/views.rst) |
| spare cells (release 2.0) | every standard-cell point within about 20 um of a cluster | none | none | 56 clusters of 12, 672 cells, farthest row point 17.16 um; census 8 of 8 | 39 used as assigned, the rest tied; farthest row point 17.16 um; census 9 of 9 | `scripts/spare_census.tcl` on the final layout |
| `scan_en` timed to every `SE` and clock-gate test-enable pin, shift mode | no negative slack, setup and hold, SS and FF | not timed (case analysis) | not timed | not timed | 16,861 of 16,861 loads timed; setup at least +4,406.0 ps (SS), hold at least +8.0 ps (FF) and +32.6 ps (SS); clock gates' hold at least +193.8 ps | `scripts/scan_en_timing.tcl` in the run, [Scan enable timing](runs/scan_en_timing.rst) |
| metal-only ECO (change 2) | 0 cells added, removed, moved or resized; at most 220 nets routed again | not applicable | change 1 (its own record) | not applicable | 0, 0, 0, 0; 181 nets routed again, no clock net; masks M1 to M7 and V1 to V6 change (13 of 40 layers) | sign-off's frozen check and goals, [Change 2 ECO](runs/change2_eco.rst) |

The [update latency report](runs/update_latency.txt) gives the per-bank
tables of release 1.0 on the RTL and on the final netlist. The clock
insertion at each register-file clock pin at SS, TT and FF, and the mean
insertion at the port registers, are tabled in the integration notes (Port
timing).

## Release notes

### Release 1.0

Release 1.0 is commit b4a9990, signed off by the release run. It holds the
RTL and testbench, constraints of the `func` and `shift` modes, the flow from
synthesis to GDS with both ECO rounds, signoff/, the specification,
interface and integration notes, and the run records. The hand-off views
built by `make views` (GDS, LEF, late and early Liberty models at SS, TT and
FF, netlists, SPEF, SDC per mode and corner) are not kept in the repository.
No item of release 1.0 is open, and signoff/pending is empty. Its final
layout is shown in the [release 1.0 picture](runs/sfe_final.png).

How release 1.0 was reached is recorded in
[Release 1.0: closure pass](runs/closure_pass.rst), which links the record
of each fix, and in
[Release run: one clean make signoff with both ECO rounds](runs/signoff_release.rst).

### Release 1.1 (change 1)

Change 1 makes the shower maximum the layer with the largest energy among
the layers above `LENGTH_THRESHOLD` (the lowest on a tie, 0 if none), so that
a shower length of 0 always reads maximum 0 and a non-zero length has its
maximum between its first and last counted layers. Every other field, the
timing of every word and every port behaviour stay as in release 1.0, and at
`LENGTH_THRESHOLD` = 0 both releases give the same words (specification,
Changes from release 1.0, and integration notes, Feature words).

Release 1.1 is commit da6759f, made as an ECO on the signed-off layout of
release 1.0. The change is the patches in eco/change1/ (RTL, reference
model, bench and design file), and `make change1` places and routes the
changed cones of `u_readout` with every other cell locked. The sign-off
configuration `signoff/sfe_change1.toml` keeps the locked limits, freezes
ports, pins, pin order, outline and clock tree against the release 1.0
database, and sets goals on the cells and nets that the ECO may change.

Release notes:

- Ports, pins, pin order, outline and the clock tree's cells and connections
  are those of release 1.0 (sign-off's frozen check, 0 changes). The ECO
  added 177 cells, removed 152, moved none and routed 689 nets again.
- The shift-mode constraints of the views hold SE at 0 on the 115 clock
  gates, so that a stock OpenSTA session on the installed files times every
  endpoint. The read-back check fails on an untimed endpoint in either mode.
- The worst setup slack is 1.3 ps and the worst hold slack 0.2 ps below
  those of release 1.0, both positive. Clock skew and insertion are 3.5 and
  2.9 ps above those of release 1.0, within their limits.
- The bench gains `test=shower_max,seed=7`, which fails on the 1.0 RTL and
  passes on the patched RTL. A second mutant draw left five survivors on both
  releases. The bench now catches the two that the ports can show, and the
  other three are argued to be unobservable at the ports.

No item of release 1.1 is open, and signoff/pending is empty. How it was
reached is recorded in [Change 1 ECO](runs/change1_eco.rst),
[Change 1 bench](runs/change1_bench.rst),
[Rebuilding release 1.0: the order of removed clock leaves](runs/rebuild_order.rst)
and [Release 1.1 run](runs/signoff_release_1_1.rst).

### Release 2.0

Release 2.0 is commit 9f13b50, the next base-layer revision of the block for
the same place in the chip (specification, Changes from release 1.1). It
keeps the function and ports of release 1.1, gates the register files'
clocks while they are idle, adds spare cells for metal-only fixes, and is
laid out afresh inside the outline, pins and pin order of release 1.0. In the
workload run of release 1.x, 125.7 of the 154.7 mW at TT are in the register
files. Of that, 91.3 mW is the charge of their clock pins, which took `clk`
on every cycle although each bank reads on about 59% and writes on about 65%
of the cycles. Release 1.x has no spare cells, so any later fix of it needs new
base layers.

The changes are the patches in rev2/, applied over the sources of release
1.1. The floorplan reads the die, core, rows and pins of release 1.0 from the
committed frozen start `signoff/sfe_r2.frozen_start.def`, and the macros
stand at their release 1.0 places. `signoff/sfe_r2.toml` includes the locked
`signoff/sfe_r2.limits.toml`, keeps ports, pins, pin order and outline frozen
against the frozen start, and bounds `power_mw` at 125.4 mW, which is the
120.3 mW expected from the enable duty of the workload run on the RTL plus
5.1 mW ([Release 2.0 power estimate](runs/power_estimate.rst)). A slew stage
after the second ECO round (`make r2-slew`) splits the nets whose loads come
within 12 ps of the 320 ps slew limit and routes only those nets again.

Release notes, for the chip team (integration notes):

- Same outline, pins and pin order as release 1.0 (sign-off's frozen check,
  0 changes). Function and ports are those of release 1.1.
- Power in the workload run at TT falls from 154.7 to 120.5 mW, nearly all
  of it in the register files' clocks. These are now gated per macro clock
  pin by 32 gates (`u_gate_read` and `u_gate_write`, enabled by the read and
  write enables, with `scan_en` as test enable).
- The register-file clock pins stay 19.9 to 31.9 ps ahead of the mean of the
  registers that feed them at SS, with the hold lead at FF at least 4.0 ps.
- The mean register arrival for port timing is 287.1 ps at SS, 219.3 ps at
  TT and 184.6 ps at FF, and every lane and feature register lies within
  16.1 ps of it (47.2 ps allowed). Release 1.0 had 282.1 ps at SS
  (integration notes, Port timing).
- Spare cells for metal-only fixes come in 56 clusters of 12 LVT cells, 672
  in all (112 `INVx2`, 56 each of `BUFx2`, `BUFx4`, `NAND2x1`, `NOR2x1`,
  `AOI22x1`, `OAI22x1`, `XOR2x1` and `TIELOx1`, 112 `DFFHQNx1`), named
  `spare_c<k>_<cell>` and placed FIRM before global placement. Every
  standard-cell row point lies within 17.16 um of one. Their data inputs are
  on the cluster's tie-low net, their outputs are open and their supply pins
  are on VDD and VSS. The flip-flops
  are clocked from `clk` as tree sinks and stay off the scan chains (spare
  census 8 of 8 on the release layout). The integration notes (Spare cells)
  list where they are and what they hold.
- The register-file simulation model of release 2.0 detects a same-edge read
  and write of one entry whatever the order of the two gated clocks' events
  ([Register-file collision model](runs/regfile_collision.rst)).

How release 2.0 was reached is recorded in these records:

- [Release 2.0: first placement](runs/r2_placement.rst),
  [Release 2.0: how the checks see the spare cells](runs/r2_spares_trial.rst),
  [Spare-cell census test](runs/spare_census_test.rst) and
  [Release 2.0 clock tree](runs/r2_clock_tree.rst)
- [Release 2.0: first full run](runs/r2_first_run.rst), whose spare cells
  had unconnected supply pins
- [Release 2.0: clean make signoff run of commit 4c95628](runs/r2_clean_run.rst),
  which failed sign-off on the slew of one net
- [Release 2.0: slew stage after the second ECO round](runs/r2_slew_stage.rst)
- [Release 2.0: release run](runs/r2_release.rst), with the earlier build at
  commit ff861d2 and the power against release 1.1 part by part

### Release 2.1 (change 2)

Release 2.1 is commit be61802, built and signed off in the run of
[Release 2.1: release run](runs/r2_1_release.rst). It is release 2.0's
layout with change 2, a metal-only ECO, and it is the design as delivered.

What changed and why:

- `ZERO_SUPPRESS` (address 34, value bit [0], default 0): most clusters of
  a sector are empty in a low-occupancy crossing, and the sorter spent its
  input slots on their words. At 1, the word of an empty cluster is still
  driven on `feature_data` at its cycle, with `feature_valid` low
  (specification, Changes from release 2.0; interface, Feature output). At
  the default the block equals release 2.0 in every cycle. The bench run
  `test=zero_suppress,seed=8` fails on release 2.0's RTL and passes on
  release 2.1's ([Change 2 bench](runs/change2_bench.rst)).
- The ECO (`make change2`) maps a hand-made gate list onto 39 spare cells
  (11 `INVx2`, 6 `NAND2x1`, 10 `NOR2x1`, 5 `AOI22x1`, 2 `OAI22x1`, 3
  `BUFx4`, 2 `DFFHQNx1`, in 15 clusters; `eco/change2/assignment.txt`),
  rewires them on release 2.0's routed database and routes the changed nets
  beside held wiring: 0 cells added, removed, moved or resized, 181 nets
  routed again (goal at most 220), no clock net among them, and the masks
  of M1 to M7 and V1 to V6 change (13 of 40 layers;
  [Change 2 ECO](runs/change2_eco.rst)). The changed nets' worst slew is
  289.9 ps (the stage fails above 308 ps). Setup on the changed paths: the
  worst tapped lane-decode path is +12.6 ps at SS, and the block's worst
  path stays +8.2 ps. Spares left per region: west 108 of 132, middle 349
  of 352, east 120 of 132 (integration notes, Release 2.1).
- Sign-off times `scan_en`: the shared constraints held it by case
  analysis in both modes, so no sign-off up to release 2.0 timed its paths.
  The shift mode now leaves it free, and the project check
  `scripts/scan_en_timing.tcl` times all 16,861 loads at SS and FF: hold at
  least +8.0 ps (FF), setup at least +4,406.0 ps (SS). It needed no ECO
  ([Scan enable timing](runs/scan_en_timing.rst)). The hand-off views'
  shift files set no case analysis.

Release notes, for the chip team (integration notes, Release 2.1):

- Same outline, pins, pin order, placement, base layers and clock tree as
  release 2.0 (sign-off's frozen check, 0 changes); new masks for M1 to M7
  and V1 to V6 only.
- One new configuration register, `ZERO_SUPPRESS`. With it at 1 the sorter
  must take each word's cluster from its index field and find an event's
  end from the cycle and index of its words, not by counting words
  (interface, Feature output).
- The timing of every port and the power (120.5 mW at TT in the workload
  run) are those of release 2.0.
- In the shift mode, `scan_en` may change with an input delay of up to 2 ns
  after the clock; its setup and hold to every `SE` and clock-gate test
  enable are signed off. Do not hold it by case analysis in shift-mode
  timing (integration notes, Hand-off views).
- The documents of release 2.1 state the `lane_ready` edges after a reset
  (the 137th edge, the 138th with 10 banks) and after a readout (the 104th
  edge after cluster 0's word) as the first edges that can transfer a word.

## Open items and weaknesses

### Release 2.1

- The hand-off Liberty models are of the `func` mode, in which `scan_en` is
  held low, so they carry no arc from `scan_en`. Its shift-mode timing is
  handed off in the shift SDC with the netlist and SPEF
  ([Scan enable timing](runs/scan_en_timing.rst)).
- The lane decode nets that the ECO taps lie on the decode paths into the
  `THRESHOLD` registers. The worst of them lost 42.5 ps of setup slack
  (55.1 to 12.6 ps). It stays above release 2.0's
  worst path, but the margin of those paths is smaller than in release 2.0.
- 5,771 untouched nets moved by more than 1 ps of setup or hold slack, 1,604
  of them with no path through a changed net (coupling, up to 11.8 ps of
  hold slack). The list is a report of `make change2`
  (`build/change2/reports/slack_moves.txt`), and its causes are sorted by
  connectivity, not by tracing each net's worst path.
- The unused spare flip-flop `spare_c43_dff0` has the slowest clock pin at
  the typical corner, 58.8 ps of the 60 ps limit (release 2.0: 52.0 ps
  worst), because six gates of its cluster now carry wires beside the
  cluster's clock wire.
- The router of the held-wire session does not report end-of-line spacing
  against held clock wires; sign-off found 4 such markers on M3 after the
  first route, and change 1's clean-up round removed them.

### Release 2.0

Nothing of release 2.0 is open. Every check of its sign-off, project checks
and views passed in the release run, and signoff/pending is empty. Its
weaknesses are these:

- Its sign-off did not time `scan_en`: the shared constraints held the port
  by case analysis in both modes, so no path started from it. Release 2.0's
  layout, rebuilt in the release 2.1 run, passes the shift-mode check that
  now times it (hold +7.95 ps at FF, setup +4,406.3 ps at SS; [Scan enable
  timing](runs/scan_en_timing.rst)). Releases 1.0 and 1.1 were not timed
  again.

- The worst slew of the release layout is 311.0 ps at SS on `place5604/A`
  (net `gen_bank[0].u_queue.lane_word[268]`), 9 ps inside the limit, on a
  net that the slew stage did not touch. It read under the stage's 308 ps
  threshold on the wires of the second round. The closing check of the stage
  demands no slew miss after its own route, not the 12 ps margin.
- The slew stage splits a net in two halves across the wider spread of the
  loads and does not try other splits or buffer trees. A net driven by
  anything but a buffer or inverter, or by a port, stops it. Its incremental
  detailed route worked here (268, 5 and 0 violations over three
  iterations). The ECO rounds still route every net again, as a detailed
  route of their changes alone stopped at DRT-1231 in earlier trials.
- Bank 7's macro b has the least lead, 19.9 ps at SS in the release run,
  with a hold lead of 4.0 ps at FF against the +2.5 ps bound. In the first
  full run the first ECO round predicted 28.4 ps after dropping the `BUFx2`
  ahead of its driver, and the route of the new connection left 20.0 ps
  (hold lead 4.8 ps at FF).
- flow/r2/cts.tcl and flow/r2/eco.tcl are the scripts of release 1.x with
  the changes for the gated branches, kept as copies so that the stages of
  release 1.x read unchanged files.
- The power goal of 125.4 mW fails a design whose register-file clocks are
  not gated at all (about 155 mW), but it does not catch one bank whose
  gates stay open, which adds only about 4.3 mW. The locked bench cannot see
  a gate whose enable is stuck high, and no such mutant was drawn in the two
  mutant runs. The project check `clock_pulses` of `make signoff`, added
  after the release run, compares each macro clock pin's pulses with its
  enabled cycles in the workload run on the RTL and fails on a copy whose
  read gates are held open ([Register-file clock pulses](runs/clock_pulses.rst)).
  It has not run in a release run of release 2.0.
- The register-file hold-lead bounds of release 2.0 add the 5% variation of
  the gate from its Liberty delays (specification, Clocking). Like those of
  release 1.x, they rest on the register file's typical-only view.
- The two ECO rounds took 2,462 and 2,297 s in the release run (3,264 and
  3,135 s in the first full run, 2,913 and 2,628 s in the clean run of
  4c95628), longer than the 2,020 and 1,930 s of release 1.0 in the 279f3f8
  run. The cause was not looked into.

### Releases 1.0 and 1.1

- The first ECO round judges the nets that its clock step and its repairs
  change on placement estimates, which read 32 ps more setup slack and 16 ps
  more hold slack than the routed wires on the worst paths of the closure
  layout ([Clock balance on the routed wires](runs/clock_balance_eco.rst),
  probe). The second round repairs what the first leaves. The first round
  predicted 12.5 ps of hold lead for bank 7 macro a, whose tree-stage
  `BUFx2` it removed, against 5.0 ps measured. The passes of the tree stage
  over the register-file drivers do not converge.
- Each ECO round routes every net again along the kept global routes. An
  incremental detailed route of the changes alone was not used.
- DRC ran on 80 of the 400 windows in each sign-off run. For release 1.0 it
  ran on at least 286 windows over twelve draws, and the rest were never
  checked. The change 1 layout had the sign-off's draw only.
- The Liberty models cover the functional mode and carry no derate. They
  agree with flat timing within 0.48 ps at the 4 fF output load of the
  constraints and within 1.82 ps at 20 fF, but read up to 6.6 ps more setup
  slack at 60 fF (probe in [Hand-off views](runs/views.rst)). In the
  shift-mode constraints of the release 1.0 views, OpenSTA on the installed
  Liberty leaves 29,126 endpoints untimed behind the clock gates. The views
  of release 1.1 hold SE at 0 on the 115 gates and leave none. Views
  written from the current flow leave `scan_en` free instead, so no gate's
  SE is constant ([Scan enable timing](runs/scan_en_timing.rst)).
- Figures through the register files rest on their typical-only model and
  are estimates (integration notes, Estimates).
- Commit b4a9990 rebuilds the layout of release 1.0 only when its clock tree
  stage removes two emptied leaves in the order of the release run, which
  followed memory addresses. A clean run of commit 6f890c0, whose flow is the
  same, built a second layout that also signs off (setup +8.9 ps, hold
  +3.6 ps). From commit 279f3f8 the order follows the database
  ([Rebuilding release 1.0](runs/rebuild_order.rst)).
- The placer's mirroring in the repair stage after the clock tree
  (`optimize_mirroring`) varied between runs, by one inverter (`_152720_`)
  in `4_2_repair.odb`. By the end of the global route stage the layouts were
  equal again, but an exact rebuild also rests on that
  ([Release 1.1 run](runs/signoff_release_1_1.rst)).
- The change 1 ECO holds every other net in its scratch route as special
  shapes from the wire's path iterator and the DEF's patches, and a shape
  that neither gives would not be held. The router's own check still finds a
  few spacing markers beside the new routes (43 in run 3), and the clean-up
  judges only markers that the start database lacks. On a second layout of
  release 1.0 it left 8 markers at two places on M2, so the ECO is signed
  off only on the layout of release 1.0 itself. The repair of the cone
  estimates the nets that it changes with a 20% slew and capacitance margin.
- The worst setup slack of release 1.1 fell from +10.4 to +9.1 ps on a bank
  0 path outside the cone (`b1_select_read` to `s_sum[63]`). The 1.3 ps come
  from the coupling of the untouched net `_016220_` to the bus net
  `net5175`, which the repair round routed again beside it on M6
  ([Change 1 ECO](runs/change1_eco.rst), Worst setup path). The ECO does not
  judge the coupling that its new routes add to untouched nets before the
  extraction after the route.
- Skew and insertion of release 1.1 read 3.5 and 2.9 ps above those of
  release 1.0. The tree's cells and connections are frozen, but 31 clock
  nets whose M1 or M2 wires crossed new cells were routed again, among them
  `clknet_leaf_0_u_readout.total_clk`, which clocks the latest pin
  (`u_readout.max_energy[8]`, 335.6 to 338.5 ps at SS).

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: the project's test command |
| `make function` | sign-off of the sources: lock, design, bench, coverage, mutants |
| `make latency` | update latency per bank from an RTL simulation |
| `make xcheck` | four-state reset simulation in Icarus |
| `make place` | synthesis, floorplan, power grid, taps, scan swap, global placement, scan chains, detailed placement and repair |
| `make cts`, `cts_repair`, `grt`, `drt`, `eco`, `eco2`, `final` | clock tree, repair after the tree, global and detailed routing, clock balance and timing repair on the extracted routed layout, a second repair on its re-extracted result, final views and GDS |
| `make change1-sources` | the sources of release 1.1: a copy of the RTL, model, bench and design file in `build/change1/src` with the patches of eco/change1/ applied |
| `make change1` | the change 1 ECO on the routed release 1.0 database, with its final views and GDS in `build/change1/` ([Change 1 ECO](runs/change1_eco.rst)) |
| `make signoff` | release 2.0 from synthesis to GDS in `build/r2/`, then `signoff run --record` for `signoff/sfe_r2.toml` and the project's own checks on its layout beside `make change2`, then `signoff run --record` for `signoff/sfe_change2.toml` and the checks on the change 2 layout, the spare census with the used spares among them, beside its hand-off views, each at `THREADS` threads (logs in `build/signoff_logs/`) |
| `make change2-sources`, `change2-assign`, `change2-route`, `change2` | release 2.1's sources (release 2.0's with the patches of eco/change2/ in `build/change2/src`), the spare assignment, the rewiring and held-wire route, and the change 2 ECO to its final views, GDS, slack report and mask list in `build/change2/`, on release 2.0's layout from `make r2` ([Change 2 ECO](runs/change2_eco.rst)) |
| `make release2-unchanged` | compares everything that release 2.0's stages read, and the Makefile's rules for them, with commit 9f13b50; a script or constraints file may differ in whole-line comments, and the shift constraints and the views' constraint writer, which no layout stage reads, are listed (`scripts/release_file_same.sh`) |
| `make signoff-1` | releases 1.0 and 1.1, as `make signoff` did before release 2.0: the flow to GDS for release 1.0 and the change 1 ECO on it, `signoff run --record` for `signoff/sfe.toml` and `signoff/sfe_change1.toml`, the project's own checks on both layouts and the hand-off views of release 1.1 |
| `make release1-unchanged` | compares everything that release 1.0's and 1.1's stages read (sources, patches, models, every flow file but flow/r2/, the Makefile's release 1.x rules) with commit da6759f, the release 1.1 commit, judged as for release 2.0 |
| `make r2-sources`, `r2-place`, `r2-cts`, `r2-eco2`, `r2-slew`, `r2` | release 2.0's sources (release 1.1's with the patches of rev2/ in `build/r2/src`) and its flow stages in `build/r2/`, through the two ECO rounds, the slew stage and the final views and GDS (`make r2`) |
| `make views` | the hand-off views of the change 1 layout (GDS, LEF, late and early Liberty per corner, netlists, SPEF, SDC per mode and corner) into `build/change1/views`, each read back and checked; `VIEWS_BUILD=build/sfe` gives those of release 1.0, `VIEWS_BUILD=build/r2` those of release 2.0 |
| `make r2-views` | the hand-off views of release 2.0 in `build/r2/views`, as `make signoff` builds them (`make views VIEWS_BUILD=build/r2`) |
| `make pin-table` | the pin table of the integration notes (doc/pins.rst) from the final layout |
| `make feed-points` | the IR analysis's feed points at the chip's M9 pitch (`M9_PITCH`, default 10.8 um), written to signoff/sfe.feeds.toml |
| `make clock-report` | clock insertion, skew and register-file lead per corner and per macro, and the mean insertion at the registers |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |

Each flow stage keeps its database in `build/sfe/` (release 1.0),
`build/change1/` (change 1) or `build/r2/` (release 2.0) and is rerun only
when the contents of its inputs change. The RTL in rtl/ is that of release
1.0 and is locked. Change 1 exists only as the patches in eco/change1/, and
release 2.0 as those and the patches in rev2/, applied to a copy under
`build/`. The stages of release 2.0 run the scripts of release 1.0 except
where flow/r2/ holds its own (floorplan, spare cells, clock tree, ECO, slew
stage). `make release1-unchanged` shows that every file the stages of
release 1.x read, and the Makefile's rules for them, equal those of commit
da6759f but for comments, so `make signoff-1` rebuilds releases 1.0 and
1.1. The sign-off and views of every release now read the shift constraints
that time `scan_en`.

Before a long run, link `build/` to a folder under `/var/cache`. These are
the times of the release runs at 8 threads from an empty folder, and of the
change 2 ECO:

| command | time | run |
|---|---|---|
| `make signoff THREADS=8` (release 2.0 and 2.1) | 4 h 08 min of run time: `make r2-final` 2 h 36 min, then `make signoff` 1 h 32 min (release 2.0's sign-off and checks beside `make change2` 42 min, change 2's sign-off and checks beside its views 50 min) | [Release 2.1: release run](runs/r2_1_release.rst) |
| `make signoff THREADS=8` (release 2.0 only, at 9f13b50) | 3 h 25 min | [Release 2.0: release run](runs/r2_release.rst) |
| `make change2 THREADS=4` on release 2.0's layout (development build, beside a CI run) | 44 min: route 826 s, clean-up 662 s, final views, timing and masks 836 s | [Change 2 ECO](runs/change2_eco.rst) |
| `make signoff-1 THREADS=8` (releases 1.0 and 1.1, then named `make signoff`) | 4 h 07 min | [Release 1.1 run](runs/signoff_release_1_1.rst) |
| `make signoff THREADS=8` at commit b4a9990 (release 1.0 only) | flow to GDS 2 h 42 min, sign-off run 24 min, project checks 30 min, views 12 min | [Release run](runs/signoff_release.rst) |

A release is signed off on that build with signoff/pending empty, under an
output folder of its own so that the folder of the recorded run is kept.
For release 2.1 you run
`signoff run signoff/sfe_change2.toml --release -j 8 --out build/signoff/sfe_change2_release`,
and for release 2.0 `signoff/sfe_r2.toml` with `build/signoff/sfe_r2_release`.
For release 1.1 the configuration is `signoff/sfe_change1.toml` and the
folder `build/signoff/sfe_change1_release`.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (used through synthesis),
OpenROAD, Yosys with `read_slang`, Verilator and Icarus Verilog. Only
`signoff` judges sign-off, and only its `SIGNOFF PASS` verdict counts as
signed off. The project's own scripts cover what it does not measure: the
update latency per bank on the RTL and the final netlist, the four-state
reset simulation, the floorplan and scan targets, the scan shift through
every chain, the clock insertion, skew and register-file lead, the SLVT
share, the hold-buffer census, the read-back of the hand-off views
([The project's own checks](runs/own_checks.rst)), and for release 2.0 the
spare-cell census and the count of each register-file clock pin's pulses
against its enabled cycles ([Register-file clock pulses](runs/clock_pulses.rst)).
`make signoff` runs them after the sign-off run
(`scripts/signoff.sh`, beside `make views`). CI runs the register-file
collision test of release 2.0 (`scripts/regfile_collision.sh`) and the cases
of the closing check of the slew stage (`tests/extract_clean/run.sh`), and
`scripts/power_estimate.sh` gives the power estimate from the RTL. The feed
points of the IR analysis follow the M9 pitch of the chip stated in the
integration notes.

## Documents

- [Danville-SFE specification](doc/specification.rst), with the floorplan
  and clocking
- [Danville-SFE interface](doc/interface.rst), the ports, registers and
  their behaviour
- [Danville-SFE integration notes](doc/integration.rst), the notes for the
  chip team
- [Danville-SFE design review](doc/design_review.rst), with what covers each
  finding
- [Danville-SFE testbench](tb/README.rst), the bench runs
- [Runs](runs/runs.rst), the run table, with the record of each run beside it
