# Danville-SFE

Danville-SFE is the longitudinal shower-feature extractor of one endcap sector
of a calorimeter trigger ASIC. It takes trigger cells on four 41-bit lanes,
accumulates energy, core energy and four energy-weighted moments per cluster
and layer in sixteen 128x64 register-file macros, and sends one 72-bit feature
word per cluster to the sorter after each event. It is one flat ASAP7 block
clocked at 1.06 GHz (0.943 ns), with 8 layer banks.

![Release 2.0 final layout, filled (register files dark)](runs/sfe_r2_final.png)

Status: release 1.0 and release 1.1 are **signed off**. Release 1.1 is
release 1.0 with change 1, a functional ECO on release 1.0's routed layout
(section Release 1.1 below). One `make signoff THREADS=8` from a clean
checkout of commit da6759f, with `build/` linked to an empty folder, built
release 1.0 from synthesis to GDS, then the change 1 ECO on that layout, and
signed off both in one go (runs/signoff_release_1_1.rst): `SIGNOFF PASS` for
`signoff/sfe.toml` (29 checks, runs/signoff.csv left unchanged) and for
`signoff/sfe_change1.toml` (30 checks, the frozen checks and the ECO's goals
among them); the project's checks passed 9 of 9 on each layout (the sign-off
run, the clock report, SLVT share, floorplan, scan shift, four-state reset,
update latency on the RTL and the final netlist and the hold-buffer census),
and the views of release 1.1 passed their 16 read-back checks with every
endpoint timed in both modes. `signoff run signoff/sfe_change1.toml
--release` on that build then gave `SIGNOFF PASS` (31 checks) under the
release bars. Release 1.0 stays as recorded from its own release run
(runs/signoff_release.rst), whose layout the clean run rebuilt byte for
byte.

Release 2.0 (gated register-file clocks and spare cells in release 1.0's
outline and pins, section Release 2.0 below) is **signed off** from one
clean run (runs/r2_release.rst): one `make signoff THREADS=8` in a clean
clone of commit 9f13b50, `build/` linked to an empty folder, built release
2.0 from synthesis to GDS in 3 h 25 min, and in the same run
`signoff run signoff/sfe_r2.toml --record` gave `SIGNOFF PASS` (30 checks,
the frozen check and the power goal among them; runs/signoff.csv left
unchanged), the project's checks passed 10 of 10 on its layout (the nine
above with the spare census), and the views passed their 16 read-back
checks. `signoff run signoff/sfe_r2.toml --release` on that build then gave
`SIGNOFF PASS` (31 checks). Setup +8.1 ps, hold +4.6 ps, and 120.5 mW in the
workload run at TT against release 1.1's 154.7 mW. The commits after 9f13b50
change records only. Releases 1.0 and 1.1 still rebuild with
`make signoff-1` (section Release 2.0, end).

## Targets and measured results

Release 1.0's figures come from its release run (runs/signoff_release.rst):
`make signoff THREADS=8` in a clean clone of commit b4a9990, whose sign-off
run `signoff run signoff/sfe.toml --record` wrote runs/signoff.csv, followed
by the project's checks of `scripts/signoff.sh` and `make views` in the same
run. Release 1.1's figures come from the release 1.1 run
(runs/signoff_release_1_1.rst): `make signoff THREADS=8` in a clean clone of
commit da6759f, whose `signoff run signoff/sfe_change1.toml --record`
wrote the `sfe_change1` rows of runs/signoff.csv (equal to those committed),
followed by the project's checks on the change 1 layout and `make views`.
Release 2.0's figures come from the release 2.0 run (runs/r2_release.rst):
`make signoff THREADS=8` in a clean clone of commit 9f13b50, whose
`signoff run signoff/sfe_r2.toml --record` wrote the `sfe_r2` rows of
runs/signoff.csv (equal to those committed), followed by the project's
checks on the 2.0 layout and `make views` in the same run. Where 1.0 and
1.1 agree the figure is written once.

| target | limit | release 1.0 | release 1.1 | release 2.0 | from |
|---|---|---|---|---|---|
| sustained cells per cycle, random layers | at least 3.0 | 3.889 | 3.889 | 3.889 | bench `test=workload,seed=1`, sign-off runs |
| slot for a 900-cell event | at most 477 cycles | 381 | 381 | 381 | same runs |
| end of event to last feature word, every run | at most 192 cycles | 179 (contention run) | 179 (contention run) | 179 (contention run) | sign-off runs, all ten bench runs (1.0), all eleven (1.1, 2.0) |
| update latency, port to farthest bank write | at most 10 cycles | 8 for every bank, on the RTL and on the final netlist | 8 for every bank, on the patched RTL and on the ECO netlist | 8 for every bank, on the 2.0 RTL and on the final netlist | `scripts/update_latency.sh` in each run, runs/update_latency.txt (1.0) |
| same entry updated on consecutive cycles | every bank | passes | passes | passes | bench `test=forwarding` |
| shower maximum over the layers above `LENGTH_THRESHOLD` | change 1 (doc/specification.rst) | not in 1.0 | passes; `test=shower_max,seed=7` fails on the 1.0 RTL | passes | bench, runs/change1_bench.rst |
| setup, every mode and corner, extracted, 5% OCV | no negative slack | +10.4 ps (func SS); shift SS +40.6, TT +130.7, FF +173.3 | +9.1 ps (func SS); shift SS +40.8, TT +130.6, FF +174.0 | +8.1 ps (func SS); shift SS +33.5, TT +124.7, FF +171.5 | sign-off runs |
| hold, every mode and corner | no negative slack | +4.3 ps (FF, both modes); SS +11.0, TT +8.0 | +4.1 ps (FF, both modes); SS +10.7, TT +7.5 | +4.6 ps (FF, both modes); SS +17.2, TT +11.5 | same runs |
| clock-pin slew at the typical corner | at most 60 ps | 53.3 ps | 53.3 ps | 52.0 ps | same runs |
| slew and capacitance | Liberty and SDC limits | no pin over; worst slew 318.4 ps of 320 at SS, worst load 20.4 fF of 23.0 | no pin over; worst slew 317.8 ps of 320 at SS, worst load 20.4 fF of 23.0 | no pin over; worst slew 311.0 ps of 320 at SS, worst load 17.0 fF of 23.0 at SS (18.7 fF at FF) | same runs |
| port registers from the mean clock arrival | within 47.2 ps | 12.0 ps (SS) | 12.2 ps (SS) | 16.1 ps (SS) | same runs |
| starting utilization | 52% | 52.0% | 52.0% (outline of 1.0; the patched copy synthesizes to 52.3%) | 52.0% with 2.0's synthesized cells, 52.2% with the spares (outline of 1.0) | `scripts/check_floorplan.tcl` on each final layout |
| outline, frozen with the RTL | 1.6:1, 36,057.0 to 36,058.2 um2 | 240.192 x 150.120 um die (36,057.6 um2), 230.310 x 143.640 um core | the same, unchanged (sign-off's frozen check) | the same, unchanged; ports, pins and pin order also unchanged (sign-off's frozen check against release 1.0) | same check; sign-off goal `die_area_um2` |
| utilization after the flow | reported | 59.7% (104,262 placed cells, 15,093 um2 of cells and 4,494 um2 of macros over 33,082 um2 of core) | 59.7% (104,287 placed cells, 15,096 um2 of cells) | 59.8% (104,208 placed cells, 15,128 um2 of cells) | sign-off runs (placement) |
| SLVT share | at most 35% of cells | 17.3% (17,986 of 104,262) | 17.3% (18,004 of 104,287) | 17.9% (18,648 of 104,208) | `scripts/vt_share.tcl` on each final layout |
| clock insertion, every flop and macro clock pin | at most 350 ps | 335.6 ps (SS) | 338.5 ps (SS) | 341.1 ps (SS) | `scripts/clock_report.tcl` on each final layout, runs/clock_final.txt (1.0) |
| clock skew over every clock pin | within 80 ps | 72.0 ps SS, 64.3 TT, 60.2 FF (flops alone 54.6 at SS) | 75.5 ps SS, 67.6 TT, 63.4 FF (flops alone 56.8 at SS) | 71.2 ps SS, 62.3 TT, 60.2 FF (flops alone 54.6 at SS), spares included | same runs |
| register-file clock lead | hold lead at least -50, -17, +2 ps at SS, TT, FF (specification, Clocking) | least hold lead 5.0 ps at FF (bank 7 macro a); every figure met | least hold lead 5.0 ps at FF (bank 7 macro a); every figure met | lead 19.9 to 31.9 ps at SS; least hold lead 4.0 ps at FF against +2.5 (bank 7 macro b); every figure met | same runs |
| hold buffers | reported | 2,094 (2.0% of the cells), 374 on scan links, none at a register-file input, 170 on port paths, 1,550 functional | 2,080 (2.0%), 374 scan, none at a register file, 170 port, 1,536 functional | 1,655 (1.6%), 400 scan, none at a register file, 169 port, 1,086 functional | `scripts/hold_buffers.tcl` |
| static IR drop per rail, feed points at a 10.8 um M9 pitch | within 3% | VSS 2.80%, VDD 2.51% (estimate: the register files have a fake model) | VSS 2.80%, VDD 2.51% (estimate) | VSS 2.05%, VDD 1.84% (estimate) | sign-off runs |
| DRC, LVS, routing | clean | 0 router violations, no open or short, 641,923 um of wire; DRC deck clean on 80 of 400 windows (39,566 markers in 15 rules that stock blocks break too), and on at least 286 windows over twelve draws; LVS by tracing, register files as black boxes | 0 router violations, no open or short, 644,140 um of wire; DRC deck clean on 80 of 400 windows (40,333 markers in the 15 rules that stock blocks break too); LVS by tracing | 0 router violations, no open or short, 650,623 um of wire; DRC deck clean on 80 of 400 windows (39,946 markers in the 15 rules that stock blocks break too); LVS by tracing | sign-off runs; 1.0's other draws in runs/signoff_release.rst |
| scan chains | 16, every scan flop, shift passes | 16 chains, 16,714 of 16,714 flops, 1,044 to 1,045 long, shift passes | the same chains, shift passes | 16 chains, 16,714 of 16,714 flops, 1,044 to 1,045 long, spares off the chains, shift passes | `scripts/scan_shift.sh` on each final netlist |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off runs |
| coverage | 90% lines and branches | 99.6% lines, 97.5% branches | 99.6% lines, 97.6% branches | 99.6% lines, 97.6% branches | same runs (1.0's also in CI) |
| no control output unknown after reset | four-state simulation | passes | passes | passes | `scripts/reset_xcheck.sh` |
| gate-level simulation, equivalence | every bench run; proved | 20 of 20 runs; equal to the synthesized netlist and the RTL | 22 of 22 runs (11 on each netlist); the ECO netlist equal to the patched copy's synthesized netlist and to the patched RTL | 22 of 22 runs; the final netlist equal to the synthesized netlist and to the 2.0 RTL | sign-off runs |
| power, workload run | reported | 154.7 mW at TT (125.7 mW register files, 8.6 mW clock, 2.4 mW leakage) | 154.7 mW at TT | 120.5 mW at TT (91.1 mW register files, 8.8 mW clock, 2.4 mW leakage), goal at most 125.4 | same runs |
| hand-off views | each read back | 16 of 16 read-back checks pass; late and early Liberty models within 0.48 ps of flat timing at every port, setup and hold, at SS, TT and FF | 16 of 16, every endpoint timed in both modes; late and early Liberty models within 0.33 ps of flat timing at every port, setup and hold, at SS, TT and FF | 16 of 16, every endpoint timed in both modes; models within 0.46 ps of flat timing | `make views` in each run, runs/views.rst |
| spare cells (release 2.0) | every standard-cell point within about 20 um of a cluster | none | none | 56 clusters of 12, 672 cells, farthest row point 17.16 um; census 8 of 8 | `scripts/spare_census.tcl` on the final layout |

Update latency per bank, port to the write of macro a with no other
traffic, from `scripts/update_latency.sh` in the release run on the RTL and
on the final netlist (gate level, with the project's register-file model;
runs/update_latency.txt):

| bank | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| RTL (cycles) | 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| final netlist (cycles) | 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 |

The clock insertion at each register-file clock pin at SS, TT and FF, and
the mean insertion at the port registers, are tabled in doc/integration.rst
(Port timing) from the same run.

The RTL is frozen at commit 9a735a2. The outline that 52% starting
utilization gives is fixed with it: a 240.192 x 150.120 um die (1.6:1)
around a 230.310 x 143.640 um core, sized so that the 12,619 um2 of
synthesized cells and the 4,494 um2 of the sixteen register files fill 52%
of the core (doc/specification.rst, Floorplan). `scripts/check_floorplan.tcl`
fails on any other outline. No RTL change was needed in the closure pass.

The design has 98,289 synthesized cells against an estimate of about 50,000.
The bank count is at its smallest accepted value, and runs/cell_count.rst
gives the breakdown.

## Closure pass

Each class of the first pass's misses was closed at its cause (runs/runs.rst
lists the runs, each with its record):

- Setup on the lane handshake: the valid and type pins of all four lanes sit
  beside `lane_ready` in the middle of the west edge, hold delay stays off the
  port nets, and every stage reads the constraints after its parasitics, which
  was the whole 10.4 ps gap between the flow and sign-off
  (runs/lane_ready_path.rst).
- Clock tree: early clock-gate groups get delay buffers and early or slow
  sinks move to a neighbouring leaf. The registers' spread after the tree
  fell from 94.5 to 44.0 ps in the trial on the first pass's placement
  (runs/clock_tree_balance.rst) and was 64.6 ps in the closure run; no
  leaf exceeds the clock-pin slew limit on the final wires.
- Register-file lead: the window is derived per corner from hold at the macro
  inputs and the skew limit (doc/specification.rst, Clocking).
- Hold buffers: the scan chains are ordered by clock leaf once the tree is
  built, which cut the scan links' hold buffers from 4,347 to 430
  (runs/scan_restitch.rst).
- ECO: extraction runs in its own sessions, untouched cells stay locked, and
  only the changed nets get new global routes; the detailed route follows the
  kept guides for every net, because a detailed route of the changes alone
  stopped at DRT-1231 in every trial (runs/eco_routing.rst).
- Clock balance on the routed wires: the tree stage delays early leaves and
  flops left on trunk nets, and the first ECO round delays the leaves that
  routing left over 50 ps below the latest flop and chooses each register
  file's driver by its hold lead at FF and the skew. Skew over every clock
  pin fell from 86.7 to 72.0 ps at SS and the least hold lead at FF rose from
  -1.5 to 5.0 ps (runs/clock_balance_eco.rst).
- Second ECO round: the first round's repairs read 10 to 13 ps more slack than
  the extraction after routing, since the nets that its clock step and its
  repairs change are judged on placement estimates; the `eco2` stage repairs
  the re-extracted result
  without clock changes, and repaired to within 0.2 ps (setup) and 1.7 ps
  (hold) of what it read (runs/clock_balance_eco.rst, trial 3).

## Release 1.0

Release 1.0 is commit b4a9990, signed off by the release run
(runs/signoff_release.rst).

![Release 1.0 final layout, filled (register files dark)](runs/sfe_final.png)

How it was run: a clean clone of commit b4a9990 beside the project's
checkout, `build/` linked to an empty folder under /var/cache, and
`make signoff THREADS=8`, which built every stage from synthesis to GDS with
both ECO rounds, ran `signoff run signoff/sfe.toml --record`, the project's
checks and `make views`, from 16:27 to 20:16 UTC on 2026-12-26. The sign-off
run gave `SIGNOFF PASS` (29 checks passed), `scripts/signoff.sh` 9 of 9 and
the views 16 of 16. Then `signoff run signoff/sfe.toml --release` in the
same clone gave `SIGNOFF PASS` with 30 checks passed under the release
bars, its record check included.

Contents: the RTL and testbench, constraints of the `func` and `shift`
modes, the flow from synthesis to GDS with both ECO rounds, signoff/, the
hand-off views built by `make views` (GDS, LEF, late and early Liberty
models at SS, TT and FF, netlists, SPEF, SDC per mode and corner; not kept
in the repository), the specification, interface and integration notes, and
the run records.

Open items: none. signoff/pending is empty, and every project check passed.

Weaknesses and what was not run:

- The first ECO round judges the nets that its clock step and its repairs
  change on placement estimates, which read 32 ps more setup slack and 16 ps
  more hold slack than the routed wires on the worst paths of the closure
  layout (runs/clock_balance_eco.rst, probe). The second round repairs what
  the first leaves.
- The first round predicted 12.5 ps of hold lead for bank 7 macro a, whose
  tree-stage `BUFx2` it removed, against 5.0 ps measured. The tree stage's
  passes over the register-file drivers do not converge.
- Each ECO round routes every net again along the kept global routes; an
  incremental detailed route of the changes alone was not used.
- DRC ran on 80 of the 400 windows in the sign-off run and on at least 286
  over twelve draws; the rest were never checked.
- The Liberty models cover the functional mode and carry no derate. They
  agree with flat timing within 0.48 ps at the 4 fF output load of the
  constraints and within 1.82 ps at 20 fF, but read up to 6.6 ps more setup
  slack at 60 fF (probe in runs/views.rst). In the release 1.0 views'
  shift-mode constraints OpenSTA on the installed Liberty leaves 29,126
  endpoints untimed behind the clock gates; the views of release 1.1 hold SE
  at 0 on the 115 gates and leave none (runs/views.rst).
- Figures through the register files rest on their typical-only model and
  are estimates (doc/integration.rst, Estimates).
- Commit b4a9990 rebuilds release 1.0's layout only when its clock tree
  stage removes two emptied leaves in the release run's order, which
  followed memory addresses; a clean run of commit 6f890c0, whose flow is
  the same, built a second layout that also signs off (setup +8.9 ps, hold
  +3.6 ps). From commit 279f3f8 the order follows the database
  (runs/rebuild_order.rst).

## Release 1.1 (change 1)

Change 1 makes the shower maximum the layer with the largest energy among
the layers above `LENGTH_THRESHOLD` (the lowest on a tie, 0 if none), so that
a shower length of 0 always reads maximum 0 and a non-zero length has its
maximum between its first and last counted layers. Every other field, the
timing of every word and every port behaviour stay as in release 1.0, and at
`LENGTH_THRESHOLD` = 0 both releases give the same words (doc/specification.rst,
Changes from release 1.0; doc/integration.rst, Feature words).

It is made as an ECO on the signed-off layout. rtl/ stays release 1.0's and
is locked; the change is the patches in eco/change1/ (RTL, reference model,
bench and design file), which `make change1-sources` applies to a copy under
`build/change1/src`. `make change1` synthesizes that copy with the release's
settings, copies the fan-in cones of `u_readout`'s `max_energy` and
`max_layer` registers into the routed release database, places them with
every other cell locked, routes the changed nets beside the held wiring of
every other net in a scratch session and splices the wiring back, repairs the
cone and the release nets that it routed again on their extracted wires,
routes the repair the same way, routes again the nets of any spacing marker
that the router's own check finds and the start database lacks, and writes
the GDS (runs/change1_eco.rst). Its sign-off configuration is
`signoff/sfe_change1.toml`, with the same locked limits, a `[frozen]` table on
the release database (ports, pins, pin order, outline, clock tree) and goals
on the cells and nets that the ECO may change.

Release 1.1 is commit da6759f, at which the release 1.1 run was made
(runs/signoff_release_1_1.rst). That commit emptied signoff/pending, whose one
row had waited for this run; the commits after it add records only.

How it was run: a clean clone of commit da6759f beside the project's
checkout, `build/` linked to an empty folder under /var/cache, and `make
signoff THREADS=8`, from 20:18 on 2026-12-27 to 00:25 on 2026-12-28 UTC. It
built release 1.0 from synthesis to GDS with both ECO rounds (its
`6_final.odb` equal byte for byte to the release 1.0 run's), then `make
change1` on that database (its `6_final.odb` equal byte for byte to run 3's
of runs/change1_eco.rst), ran `signoff run --record` for both
configurations, the project's checks on both layouts and `make views` of the
change 1 layout. Then, on the same build, `signoff run
signoff/sfe_change1.toml --release` gave `SIGNOFF PASS` with 31 checks
passed under the release bars, its record check included (00:25 to 00:46).

| figure | release 1.0 (release run) | release 1.1 (release 1.1 run) |
|---|---|---|
| sign-off verdict | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 30 checks; 31 with `--release` |
| setup, func SS (sign-off) | +10.4 ps | +9.1 ps |
| hold, FF (sign-off) | +4.3 ps | +4.1 ps |
| slew, capacitance, clock-pin slew, port skew | pass; 53.3 ps; 12.0 ps | pass, worst slew 317.8 ps of 320; 53.3 ps; 12.2 ps |
| frozen ports, pins, pin order, outline, clock tree | not applicable | 0 changes |
| cells added, removed, moved (goals) | not applicable | 177, 152, 0 (at most 400, 800, 100); 0 release cells resized |
| nets rerouted (goal) | not applicable | 689 (at most 1000) |
| cone setup at SS, hold at FF | +56.1 ps, +6.3 ps | +46.6 ps, +8.6 ps |
| routing and DRC | clean | clean: 0 router markers, no open or short; deck clean on 80 of 400 windows |
| LVS, IR drop, power | pass; 2.51 / 2.80%; 154.7 mW | pass; 2.51 / 2.80%; 154.7 mW |
| clock skew, insertion (project's report) | 72.0 ps, 335.6 ps | 75.5 ps, 338.5 ps |
| SLVT share, hold buffers | 17.3%, 2,094 | 17.3%, 2,080 |
| update latency, RTL and netlist | 8 cycles every bank | 8 cycles every bank |
| bench, coverage, mutants | 10 runs; 99.6% / 97.5%; 30/30, 20/20 | 11 runs; 99.6% / 97.6%; 30/30, 20/20 |
| views read back | 16 of 16 | 16 of 16, every endpoint timed in both modes |

The ECO's own figures (runs/change1_eco.rst, the same layout): the patch
round added 159 cells and removed 152, the cone's repair added 18 buffers
and resized 2 cells of the patch, no release cell moved or was resized; the
rounds routed 558 different nets again (447 in the patch round, 130 in the
repair round, 14 in the spacing clean-up), with 0 router violations at the
end of each; the cone's worst setup slack at SS went from +56.1 ps on release
1.0 to +8.1 ps after the patch round and +46.6 ps after the repair, and its
worst hold slack at FF from +6.3 to +8.6 ps.

Release notes:

- Shower maximum: taken only over the layers above `LENGTH_THRESHOLD`; 0
  when no layer is above it (doc/specification.rst, Changes from release
  1.0). At `LENGTH_THRESHOLD` = 0 the words equal release 1.0's.
- Ports, pins, pin order, outline and the clock tree's cells and
  connections are those of release 1.0 (sign-off's frozen check).
- The shift-mode constraints of the views hold SE at 0 on the 115 clock
  gates, so that a stock OpenSTA session on the installed files times every
  endpoint; the read-back check fails on an untimed endpoint in either mode
  (runs/views.rst).
- Timing: the worst setup slack is 1.3 ps and the worst hold slack 0.2 ps
  below release 1.0's, both positive; clock skew and insertion are 3.5 and
  2.9 ps above release 1.0's, within their limits.

Open items: none. signoff/pending is empty, and every project check passed
on both layouts.

Bench: the new run `test=shower_max,seed=7` fails on the 1.0 RTL against the
patched model and passes on the patched RTL (runs/change1_bench.rst); the
patched copy's 11 runs pass on the RTL, and sign-off's gate-level simulation
runs them on the synthesized and the ECO netlist. Coverage and mutants on the
patched RTL meet the same bars as 1.0 (99.6% lines, 97.6% branches, 30 of 30
and 20 of 20 mutants). A second mutant draw (`--seed 2`) left five survivors
on both releases; the bench now catches the two that the ports can show, and
the other three are argued to be unobservable at the ports
(runs/change1_bench.rst).

Weaknesses of release 1.1:

- The scratch route holds every other net as special shapes taken from the
  wire's path iterator and the DEF's patches; a shape that neither gives
  would not be held. Run 1 showed that the patches had been missing, and
  run 2 that the shapes' wire type changes their size in the router.
- The router's own check still finds a few spacing markers beside the new
  routes (43 in run 3), which the clean-up routes again. The clean-up
  judges only markers that the start database lacks, by type, layer and box.
- The repair of the cone estimates the nets that it changes with a 20% slew
  and capacitance margin, and only the route and extraction that follow show
  the result.
- The design's worst setup slack fell from +10.4 to +9.1 ps on a bank 0
  path outside the cone (`b1_select_read` to `s_sum[63]`), the worst path of
  both layouts. Compared stage by stage in the two sign-off reports, the
  1.3 ps come from the register's output net `_016220_`, which the ECO did
  not route again: its load rose from 13.619 to 13.768 fF, which cost 0.7 ps
  at the register and 0.5 ps at the inverter after it. The broadcast bus net
  `net5175`, routed again in the repair round because its M1 or M2 wire
  crossed a new buffer, now runs beside it on M6, 32 nm apart over 2.6 um and
  96 nm apart over 10.0 um; in release 1.0 no net that the ECO routed again
  ran within 100 nm of it (`scripts/near_wires.py`, runs/change1_eco.rst).
  The ECO does not judge the coupling that its new routes add to untouched
  nets before the extraction after the route.
- DRC ran on the sign-off's window draw only.
- On a second layout of release 1.0 (runs/rebuild_order.rst) the ECO's
  clean-up left 8 markers at two places on M2 after both rounds: a marker
  between a rerouted net and a fixed shape on M2 is not removed by routing
  the net again without a keep-out. The ECO is signed off only on release
  1.0's own layout.
- Skew and insertion read 3.5 and 2.9 ps above release 1.0's. The tree's
  cells and connections are frozen, but 31 clock nets whose M1 or M2 wires
  crossed new cells were routed again, among them
  `clknet_leaf_0_u_readout.total_clk`, which clocks the latest pin
  (`u_readout.max_energy[8]`, 335.6 to 338.5 ps at SS).
- The placer's mirroring in the repair stage after the clock tree
  (`optimize_mirroring`) varied between runs: in the release 1.1 run it
  mirrored 29,452 cells against 29,453 in the release 1.0 run, and one
  inverter (`_152720_`) stood R0 instead of MY in `4_2_repair.odb`. By the
  end of the global route stage the cell stood R0 in both runs and every
  later database was equal, so the layouts are the same, but an exact
  rebuild also rests on that (runs/signoff_release_1_1.rst).

An earlier record of release 1.0, at commit 0497c2e, came from a layout
built in two passes in one folder and failed the project's clock report
(skew 86.7 ps at SS, bank 4 macro a's hold lead -1.5 ps at FF); it is
replaced by the release above (runs/signoff_closure.rst).

## Release 2.0

Release 2.0 is the next base-layer revision of the block for the same place
in the chip: release 1.1's function and ports, the register files' clocks
gated while they are idle, and spare cells for metal-only fixes, laid out
afresh inside release 1.0's outline, pins and pin order
(doc/specification.rst, Changes from release 1.1; doc/integration.rst).

Why: in the workload run, 125.7 of release 1.x's 154.7 mW at TT are in the
register files, and 91.3 mW of that is the charge of their clock pins, which
took `clk` on every cycle although each bank reads on about 59% and writes on
about 65% of the cycles. Release 1.x has no spare cells, so any later fix
needs new base layers.

What changed:

- Each `sfe_regfile` drives its macro's `rclk` and `wclk` through a gate of
  its own (`u_gate_read`, `u_gate_write`, enabled by the read and write
  enables, `scan_en` as test enable), 32 gates in all. The patches are in
  rev2/, applied over release 1.1's sources into `build/r2/src`
  (`rev2/sources.sh`); rtl/ and eco/change1/ stay as released.
- The register-file simulation model of release 2.0 detects a same-edge read
  and write of one entry whatever the order of the two gated clocks' events;
  the directed test `scripts/regfile_collision.sh` misses the read-first
  collision on the 1.x model and passes both orders on the new one
  (runs/regfile_collision.rst).
- The gates become `ICGx8DC_ASAP7_75t_SL` beside their pins, are kept off
  the tree builder, and each macro's pair is fed by a driver on a tap chosen
  for the 29.5 ps lead at SS with the gate inside the branch; the first ECO
  round retunes the drivers on the routed wires (runs/r2_clock_tree.rst).
- 56 spare clusters of 12 LVT cells (inverters, buffers, NAND2, NOR2, AOI22,
  OAI22, XOR2, two flip-flops and a tie cell), named `spare_c<k>_<cell>`, go
  in after the scan swap and before global placement, placed FIRM, data
  inputs tied low, outputs open, flip-flops clocked by `clk` as ordinary tree
  sinks and off the scan chains. `scripts/spare_census.tcl` checks them on
  the final layout (runs/spare_census_test.rst, runs/r2_spares_trial.rst).
- The floorplan reads release 1.0's die, core, rows and pins from the
  committed frozen start `signoff/sfe_r2.frozen_start.def`
  (`scripts/frozen_start.tcl` wrote it from release 1.0's final database);
  the macros stand at release 1.0's places. The starting utilization is
  52.0% with 2.0's synthesized cells and 52.2% with the spares, against 52%.
- `signoff/sfe_r2.toml` includes the locked `signoff/sfe_r2.limits.toml`,
  keeps ports, pins, pin order and outline frozen against the frozen start,
  and bounds `power_mw` at 125.4 mW: 120.3 mW expected from the enable duty
  of the workload run on the RTL (`scripts/power_estimate.sh`,
  runs/power_estimate.rst; doc/specification.rst, Power), plus 5.1 mW.
- A slew stage after the second ECO round (`make r2-slew`) splits the nets
  whose loads come within 12 ps of the 320 ps slew limit on the routed
  wires and routes only those nets again (runs/r2_slew_stage.rst).

Function sign-off of the 2.0 RTL (`signoff run signoff/sfe_r2.toml --only
lock,design,bench,coverage,mutants`): the locked bench passes 11 of 11 runs
(3.889 cells a cycle, slot 381 cycles, last feature word 166 cycles, as in
1.1), coverage 99.6% of lines and 97.6% of branches, mutants 30 of 30 and 20
of 20 control (runs/regfile_collision.rst). Update latency is 8 cycles for
every bank and the four-state reset simulation passes on the 2.0 RTL.

### Release run

Release 2.0 is the build of one `make signoff THREADS=8` in a clean clone
of commit 9f13b50, `build/` linked to an empty folder, 18:51 to 22:16 UTC on
2026-12-28, signed off as recorded in runs/r2_release.rst: `SIGNOFF PASS`
with `--record` (30 checks) and with `--release` (31 checks, the record
check among them), the project's checks 10 of 10 and the views 16 of 16.
Its figures are the release 2.0 column of the targets table above. Every
stage database of the run is byte-identical to that of the earlier release
2.0 build, made in two runs in one folder (the clean run of commit 4c95628
through the second ECO round, then the slew stage onward at commit ff861d2),
on which release 2.0 was first signed off with the same figures.

The slew stage (`make r2-slew`, flow/r2/slew_fix.tcl,
runs/r2_slew_stage.rst) is new in commit ff861d2. The clean run's only
sign-off miss was 21 loads of `net4720` at up to 338.4 ps against 320 ps, a
slew made by the wire's resistance to loads 43 um from the driver, which no
larger driver cleared (323.1 ps with `BUFx24`). The stage reads the second
ECO round's extracted wires, and for each net with a pin within 12 ps of the
limit moves the farther half of its loads to a copy of the driver at their
centre, fed from the driver's input. It legalizes the copies with every
other cell locked, routes only the changed nets again (incremental global
and detailed route), and fails unless the extraction of its result, in a
session of its own, has no setup, hold or slew miss. In the release run it
split four nets and routed 12 (8 changed, 4 new); no other net's wires
changed (SPEF before and after compared in the trial, whose database is
byte-identical to the release run's).

Power of the workload run at TT (sign-off `power`; estimates, because the
register file's Liberty view is typical-only):

| part | release 1.1 (run of da6759f) | release 2.0 (run of 9f13b50) |
|---|---|---|
| register files (their clock pins, other pins, leakage, and 2 mW each for the IR analysis) | 125.7 mW | 91.1 mW |
| clock tree | 8.6 mW | 8.8 mW |
| sequential cells | 8.9 mW | 9.1 mW |
| combinational cells | 11.5 mW | 11.4 mW |
| total | 154.7 mW | 120.5 mW (goal at most 125.4) |
| of which leakage | 2.4 mW | 2.4 mW |

Spare cells: 56 clusters of 12 LVT cells, 672 in all (112 `INVx2`, 56 each
of `BUFx2`, `BUFx4`, `NAND2x1`, `NOR2x1`, `AOI22x1`, `OAI22x1`, `XOR2x1` and
`TIELOx1`, 112 `DFFHQNx1`), named `spare_c<k>_<cell>`, placed FIRM before
global placement; every standard-cell row point lies within 17.16 um of one.
Their data inputs are on the cluster's tie-low net, their outputs are open,
their supply pins are on VDD and VSS, and the flip-flops are clocked from
`clk` as tree sinks and stay off the scan chains (spare census 8 of 8 on
the release layout). doc/integration.rst lists where they are and what they
hold.

Release notes, for the chip team (doc/integration.rst):

- Same outline, pins and pin order as release 1.0 (sign-off's frozen check,
  0 changes); function and ports are release 1.1's.
- Power in the workload run at TT falls from 154.7 to 120.5 mW, nearly all
  of it in the register files' clocks, which are now gated per macro clock
  pin (`u_gate_read`, `u_gate_write`, `scan_en` as test enable).
- The register-file clock pins stay 19.9 to 31.9 ps behind the mean of the
  registers that feed them at SS, with the hold lead at FF at least 4.0 ps.
- Spare cells for metal-only fixes, as above.
- Port timing: the mean register arrival is 287.1 ps at SS, 219.3 ps at TT
  and 184.6 ps at FF, and every lane and feature register lies within
  16.1 ps of it (47.2 ps allowed); release 1.0's was 282.1 ps at SS
  (doc/integration.rst, Port timing).

### First full run

`make r2 THREADS=8` in the working folder, with the stages up to placement
kept from the trial runs, built the final layout; parts of sign-off and every
project check then ran on it side by side (runs/r2_first_run.rst). Every
stage's input digest equals the committed files.

| figure | limit or goal | release 1.1 | release 2.0, first run |
|---|---|---|---|
| setup, func SS | no negative slack | +9.1 ps | +9.1 ps |
| hold, FF | no negative slack | +4.1 ps | +4.4 ps |
| clock insertion, every flop and macro pin, SS | at most 350 ps | 338.5 ps | 341.9 ps |
| clock skew over every clock pin, SS / TT / FF | within 80 ps | 75.5 / 67.6 / 63.4 ps | 72.3 / 63.1 / 61.1 ps |
| register-file lead at SS; hold lead at FF | hold lead at least +2.5 ps at FF for 2.0 | least hold lead 5.0 ps | lead 20.0 to 31.9 ps; least hold lead 4.8 ps |
| clock-pin slew at TT | at most 60 ps | 53.3 ps | 52.2 ps |
| port registers from the mean arrival | within 47.2 ps | 12.2 ps | 16.7 ps |
| SLVT share | at most 35% | 17.3% | 17.9% |
| placed cells, cell area | reported | 104,287, 15,096 um2 | 104,205, 15,128 um2 |
| hold buffers | reported | 2,080 | 1,656, none at a register file |
| spare cells | every standard-cell point within 20 um | none | 56 clusters, 672 cells, farthest point 17.2 um |
| ports, pins, pin order, outline | frozen against release 1.0 | unchanged | unchanged (sign-off `frozen`) |
| routing, DRC, LVS | clean | 0 violations, DRC clean (sampled), LVS by tracing | 0 violations, no open or short, 650,326 um of wire, DRC clean on 80 of 400 windows, LVS by tracing |
| power grid, IR drop | every supply pin connected; within 3% | passes; VSS 2.80% | fails: 1,120 spare supply pins on no net (fixed in the spares stage, not rebuilt); IR not counted |
| gate-level simulation, equivalence | every bench run; proved | 22 of 22; proved | 22 of 22; equal to the synthesized netlist and to the RTL |
| hand-off views | each read back | 16 of 16 | 16 of 16, models within 0.46 ps of flat timing |

Power of the workload run at TT (sign-off `power`, estimates because the
register file's Liberty view is typical-only):

| part | release 1.1 | release 2.0, first run |
|---|---|---|
| register files (their clock pins, other pins, leakage, and 2 mW each for the IR analysis) | 125.7 mW | 91.1 mW |
| clock tree | 8.6 mW | 8.8 mW |
| sequential and combinational cells | 20.4 mW | 20.5 mW |
| total | 154.7 mW | 120.4 mW (goal at most 125.4) |

Leakage, 2.4 mW in both, is counted within these parts.

The register files' clock pins run on 59.4% (read) and 64.7% (write) of the
workload's cycles on average; the RTL estimate of 120.3 mW came within
0.2 mW of the layout's figure.

### Clean run of commit 4c95628

One `make signoff THREADS=8` in a clean clone of commit 4c95628, `build/`
linked to an empty folder, 08:26 to 11:49 UTC on 2026-12-28
(runs/r2_clean_run.rst): `SIGNOFF FAIL sfe_r2 (not signed off): 29 passed;
failed: electrical`. The spare cells' supply pins are connected in this
layout, and grid and IR drop pass (VDD 1.84%, VSS 2.05%). Setup +8.6 ps (func
SS), hold +4.9 ps (FF), power 120.4 mW at TT, frozen 0 changes, routing 0
violations, DRC deck clean on its windows, LVS, bench, gate-level simulation,
equivalence, coverage and mutants pass. The project's checks pass on the
layout (clock report: insertion 340.6 ps, skew 70.8 ps at SS, least hold
lead 4.0 ps at FF; SLVT 17.9%; floorplan 14 of 14; scan shift; spare census 8
of 8; 1,655 hold buffers, none at a register file; update latency 8 cycles),
and the views pass their 16 read-back checks. Its stages through the second
ECO round are byte-identical to those of the release 2.0 run (Release run
above).

### Open items and weaknesses of release 2.0

Nothing of release 2.0 is open: every check of its sign-off, project checks
and views passed in the release run, and signoff/pending is empty. Its
weaknesses:

- The worst slew of the release layout is 311.0 ps at SS on `place5604/A`
  (net `gen_bank[0].u_queue.lane_word[268]`), 9 ps inside the limit, on a
  net the slew stage did not touch: it read under the stage's 308 ps
  threshold on the second round's wires. The stage's closing check demands
  no slew miss, not the 12 ps margin, after its own route.
- The slew stage splits a net in two halves across the loads' wider spread
  and does not try other splits or buffer trees; a net driven by anything
  but a buffer or inverter, or by a port, stops it. Its incremental detailed
  route worked here (268, 5 and 0 violations over three iterations); the ECO
  rounds still route every net again, as a detailed route of their changes
  alone stopped at DRT-1231 in earlier trials.
- Bank 7's macro b ended at a lead of 20.0 ps at SS: the first ECO round
  predicted 28.4 ps after dropping the `BUFx2` ahead of its driver, and the
  route of the new connection took the rest. Its hold lead at FF (4.8 ps)
  meets the +2.5 ps bound.
- flow/r2/cts.tcl and flow/r2/eco.tcl are release 1.x's scripts with the
  changes for the gated branches, kept as copies so that release 1.x's
  stages read unchanged files.
- The power goal of 125.4 mW fails a design whose register-file clocks are
  not gated at all (about 155 mW), but one bank whose gates stay open adds
  only about 4.3 mW, which it does not catch. The locked bench cannot see a
  gate whose enable is stuck high; no such mutant was drawn in the two
  mutant runs (runs/regfile_collision.rst). `scripts/power_estimate.sh`,
  which compares each macro's clock pulses with its enabled cycles in the
  workload run on the RTL, fails on a copy whose read gates are held open
  while the bench passes (runs/power_estimate.rst); it is not part of CI or
  of `make signoff`.
- The register-file hold-lead bounds of release 2.0 add the gate's 5%
  variation from its Liberty delays (specification, Clocking), and like
  release 1.x's they rest on the register file's typical-only view.
- The two ECO rounds took 2,462 and 2,297 s in the release run (3,264 and
  3,135 s in the first full run, 2,913 and 2,628 s in the clean run of
  4c95628), longer than release 1.0's 2,020 and 1,930 s in the 279f3f8 run;
  the cause was not looked into.

Releases 1.0 and 1.1 rebuild as before with `make signoff-1`:
`make release1-unchanged` shows that every file their stages read, and the
Makefile's rules for them, equal the release 1.1 commit da6759f.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (used through synthesis),
OpenROAD, Yosys with `read_slang`, Verilator and Icarus Verilog. Only
`signoff` judges sign-off. The project's own scripts cover what it does not
measure: the update latency per bank on the RTL and the final netlist, the
four-state reset simulation, the floorplan and scan targets, the scan shift
through every chain, the clock insertion, skew and register-file lead, the
SLVT share, the hold-buffer census, and the read-back of the hand-off views
(runs/own_checks.rst), and for release 2.0 the spare-cell census. `make
signoff` runs them after the sign-off run (`scripts/signoff.sh`, beside
`make views`). CI runs release 2.0's register-file collision test
(`scripts/regfile_collision.sh`) and the cases of the slew stage's closing
check (`tests/extract_clean/run.sh`), and `scripts/power_estimate.sh` gives the
power estimate from the RTL. The IR
analysis's feed points follow the chip's M9 pitch stated in
doc/integration.rst.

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
| `make change1` | the change 1 ECO on the routed release 1.0 database: synthesis of the patched copy, the cone copied in and placed, the changed nets routed beside held wiring, the cone and the rerouted release nets repaired on extracted wires, two spacing clean-up rounds, final views and GDS in `build/change1/` (runs/change1_eco.rst) |
| `make signoff` | release 2.0 from synthesis to GDS in `build/r2/`, then `signoff run --record` for `signoff/sfe_r2.toml`, the project's own checks on its layout, the spare census among them, beside its hand-off views, each at `THREADS` threads (logs in `build/signoff_logs/`) |
| `make signoff-1` | releases 1.0 and 1.1, as `make signoff` did before release 2.0: the whole flow to GDS for release 1.0 and the change 1 ECO on it, then `signoff run --record` for `signoff/sfe.toml` and `signoff/sfe_change1.toml`, the project's own checks on both layouts and the hand-off views of release 1.1; release 1.0's sign-off and checks run beside the ECO and change 1's beside its views, each pair at `THREADS` threads |
| `make release1-unchanged` | compares everything that release 1.0's and 1.1's stages read (sources, patches, models, every flow file but flow/r2/, the Makefile's release 1.x rules) with commit da6759f, the release 1.1 commit |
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
when the contents of its inputs change. The RTL in rtl/ is release 1.0's and
is locked; change 1 exists only as the patches in eco/change1/, and release
2.0 as those and the patches in rev2/, applied to a copy under `build/`.
Release 2.0's stages run release 1.0's scripts but where flow/r2/ holds its
own (floorplan, spare cells, clock tree, ECO, slew stage); release 1.x's
scripts and settings are unchanged, so `make signoff-1` rebuilds releases
1.0 and 1.1. Before a long run, link `build/` to a folder under
`/var/cache`. From an empty folder, `make signoff-1 THREADS=8` took 4 h 07
min when it was `make signoff` (runs/signoff_release_1_1.rst); release
2.0's `make signoff THREADS=8` took 3 h 25 min (runs/r2_release.rst).

A release is signed off on that build with signoff/pending empty, under its
own output folder so that the recorded run's folder is kept:
`signoff run signoff/sfe_r2.toml --release -j 8 --out
build/signoff/sfe_r2_release` for release 2.0 (`signoff/sfe_change1.toml`
and `build/signoff/sfe_change1_release` for release 1.1).

## Documents

- doc/specification.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers and their behaviour
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the design review and what covers each finding
- tb/README.rst: the bench runs
- runs/runs.rst: the run table and the run records beside it
