# Danville-SFE

Danville-SFE is the longitudinal shower-feature extractor of one endcap sector
of a calorimeter trigger ASIC. It takes trigger cells on four 41-bit lanes,
accumulates energy, core energy and four energy-weighted moments per cluster
and layer in sixteen 128x64 register-file macros, and sends one 72-bit feature
word per cluster to the sorter after each event. It is one flat ASAP7 block
clocked at 1.06 GHz (0.943 ns), with 8 layer banks.

![Placed layout, units highlighted](runs/sfe_place.png)

Status: trial netlist, placed at the real clock, with a first clock tree and
routing. The final views, the GDS and the full sign-off have not been run
yet, so the design is **not signed off**.

## Targets and measured results

| target | limit | measured | from |
|---|---|---|---|
| sustained cells per cycle, random layers | at least 3.0 | 3.889 | bench `test=workload,seed=1`, sign-off source checks at commit 9a735a2 |
| slot for a 900-cell event | at most 477 cycles | 381 | same run |
| end of event to last feature word, every run | at most 192 cycles | 179 (contention run) | same sign-off run, all ten bench runs |
| update latency, port to farthest bank write | at most 10 cycles | 8 for every bank | `scripts/update_latency.sh`, runs/update_latency.txt |
| same entry updated on consecutive cycles | every bank | passes | bench `test=forwarding` |
| setup at the slow corner, placed, ideal clocks | WNS no worse than -47 ps (trial bar) | +75.8 ps, TNS 0 | runs/place_abc_script.rst, commit 9a735a2 |
| starting utilization | 52% | 52.0% | floorplan stage, same run |
| outline | 1.6:1 | 240.2 x 150.1 um die, 230.3 x 143.6 um core | same run |
| SLVT share | at most 35% of cells | 15.6% (placed, before the tree) | same run |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off source checks at commit 9a735a2 |
| coverage | 90% lines and branches | 99.6% lines, 97.5% branches | same run |
| no control output unknown after reset | four-state simulation | passes | `scripts/reset_xcheck.sh` |
| clock insertion, every flop and macro clock pin | at most 350 ps | 323.2 ps at the slow corner, after repair, placement estimates | runs/cts_route_first.rst, `scripts/clock_report.tcl` |
| clock skew | within 80 ps | 59.2 ps slow, 47.1 typical, 45.7 fast (same estimates); 7 of 16 macros miss the planned 20 to 30 ps lead | same run |
| hold at the fast corner | no negative slack | -31.4 ps at global route; no post-route hold step yet | same run |
| hold uncertainty 8 ps, setup 30 ps, port budgets | in the SDC | in place; early sign-off passes | `signoff run --early` on the placed database |
| static IR drop per rail | within 3% | not run yet | |
| DRC, LVS, routing | clean | first detailed route reached 0 router violations, then stopped at filler placement; no GDS yet | same run |

The design has 98,289 synthesized cells against an estimate of about 50,000.
The bank count is at its smallest accepted value, and runs/cell_count.rst
gives the breakdown.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (used through synthesis),
OpenROAD, Yosys with `read_slang`, Verilator and Icarus Verilog. Only
`signoff` judges sign-off. The project's own scripts cover what it does not
measure: the update latency per bank, the four-state reset simulation, the
floorplan and scan targets, the scan shift through every chain, the clock
insertion and skew, and the SLVT share (runs/own_checks.rst).

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: the project's test command |
| `make function` | sign-off of the sources: lock, design, bench, coverage, mutants |
| `make latency` | update latency per bank from an RTL simulation |
| `make xcheck` | four-state reset simulation in Icarus |
| `make place` | synthesis, floorplan, power grid, taps, scan swap, global placement, scan chains, detailed placement and repair |
| `make cts`, `cts_repair`, `grt`, `drt`, `eco`, `final` | clock tree, repair after the tree, global and detailed routing, timing repair on the extracted routed layout, final views and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/sfe.toml --record` and the project's own checks on the final layout (`scripts/signoff.sh`) |
| `make feed-points` | the IR analysis's feed points at the chip's M9 pitch (`M9_PITCH`, default 21.6 um), written to signoff/sfe.feeds.toml |
| `make clock-report` | clock insertion, skew and macro lead per corner and per macro |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |

Each flow stage keeps its database in `build/sfe/` and is rerun only when the
contents of its inputs change. Before a long run, link `build/` to a folder
under `/var/cache`.

## Documents

- doc/specification.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, registers and their behaviour
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the design review and what covers each finding
- tb/README.rst: the bench runs
- runs/runs.rst: the run table and the run records beside it
