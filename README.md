# Danville-SFE

Danville-SFE is the longitudinal shower-feature extractor of one endcap sector
of a calorimeter trigger ASIC. It takes trigger cells on four 41-bit lanes,
accumulates energy, core energy and four energy-weighted moments per cluster
and layer in sixteen 128x64 register-file macros, and sends one 72-bit feature
word per cluster to the sorter after each event. It is one flat ASAP7 block
clocked at 1.06 GHz (0.943 ns), with 8 layer banks.

![Final layout, filled (register files dark)](runs/sfe_final.png)

Status: first full pass. The RTL is frozen at commit 9a735a2, and the block
has been taken through every stage to GDS and through the whole sign-off in
both modes and at every corner (runs/signoff_final.rst). The verdict is
`SIGNOFF FAIL` (26 checks pass; `slack`, `clocks` and `electrical` fail,
all by small margins), so the design is **not signed off**. Every miss now
stands in signoff/pending with its figure, and a rerun of those three checks
with the list reads them as open.

## Targets and measured results

Figures of the final layout come from the sign-off run recorded in
runs/signoff.csv and the project's own checks on the same layout, both
described in runs/signoff_final.rst (flow of commit d897069).

| target | limit | measured | from |
|---|---|---|---|
| sustained cells per cycle, random layers | at least 3.0 | 3.889 | bench `test=workload,seed=1`, final sign-off run |
| slot for a 900-cell event | at most 477 cycles | 381 | same run |
| end of event to last feature word, every run | at most 192 cycles | 179 (contention run) | final sign-off run, all ten bench runs |
| update latency, port to farthest bank write | at most 10 cycles | 8 for every bank (RTL; not run on the netlist) | `scripts/update_latency.sh`, runs/update_latency.txt |
| same entry updated on consecutive cycles | every bank | passes | bench `test=forwarding` |
| setup, every mode and corner, extracted, 5% OCV | no negative slack | -7.4 ps at SS on one endpoint (`lane_valid[0]` to the ready register); all other modes and corners met (shift SS +56.1 ps, func TT +143.8 ps) | final sign-off run |
| hold, every mode and corner | no negative slack | -1.4 ps at FF on 5 scan-in endpoints (both modes); SS +13.6 ps, TT +6.3 ps | same run |
| clock-pin slew at the typical corner | at most 60 ps | 81.8 ps on 13 flip-flops of one leaf: **missed** | same run |
| slew and capacitance | Liberty and SDC limits | 29 pins over the 320 ps slew limit at SS (341.8 ps worst): **missed**; capacitance met | same run |
| starting utilization | 52% | 52.0% | `scripts/check_floorplan.tcl` on the final layout |
| outline, frozen with the RTL | 1.6:1 | 240.192 x 150.120 um die, 230.310 x 143.640 um core | same check |
| utilization after the flow | reported | 60.6% (107,442 placed cells, 15,413 um2 of cells and 4,494 um2 of macros over 33,082 um2 of core) | final sign-off run (placement) |
| SLVT share | at most 35% of cells | 16.6% (17,868 of 107,442) | `scripts/vt_share.tcl` on the final layout |
| clock insertion, every flop and macro clock pin | at most 350 ps | 319.5 ps (slow corner) | `scripts/clock_report.tcl` on the final layout |
| clock skew | within 80 ps | 106.2 ps slow, 82.6 typical, 73.2 fast: **missed** | same run |
| macro clock lead over the bank registers | 20 to 30 ps at every corner | 10.1 to 42.0 ps; 21 of 48 figures outside | same run, runs/clock_final.txt |
| static IR drop per rail, feed points at a 10.8 um M9 pitch | within 3% | VSS 2.80%, VDD 2.51% (estimate: the register files have a fake model) | final sign-off run |
| DRC, LVS, routing | clean | 0 router violations, no open or short, 630,758 um of wire; DRC deck clean on 80 of 400 windows (38,896 markers in 15 rules that stock blocks break too); LVS by tracing, register files as black boxes | same run |
| scan chains | 16, every scan flop, shift passes | 16 chains, 16,714 of 16,714 flops, 1,044 to 1,045 long, shift passes | `scripts/scan_shift.sh` on the final netlist |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | final sign-off run |
| coverage | 90% lines and branches | 99.6% lines, 97.5% branches | same run (also in CI) |
| no control output unknown after reset | four-state simulation | passes | `scripts/reset_xcheck.sh` |
| gate-level simulation, equivalence | every bench run; proved | 20 of 20 runs; equal to the synthesized netlist and the RTL | final sign-off run |
| power, workload run | reported | 154.4 mW at TT (125.7 mW register files, 8.3 mW clock, 2.4 mW leakage) | same run |

The RTL is frozen at commit 9a735a2. The outline that 52% starting
utilization gives is fixed with it: a 240.192 x 150.120 um die (1.6:1)
around a 230.310 x 143.640 um core, sized so that the 12,619 um2 of
synthesized cells and the 4,494 um2 of the sixteen register files fill 52%
of the core (doc/specification.rst, Floorplan). `scripts/check_floorplan.tcl`
fails on any other outline. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test.

The final layout was built by `make` with the flow of commit d897069, stage
by stage, with the routing and the ECO in build folders of their own so
that runs could go side by side; `make signoff` has not yet been run from a
clean checkout in one go. The update latency is checked on the RTL only.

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
insertion, skew and macro lead, and the SLVT share (runs/own_checks.rst).
`make signoff` runs all of them on the final layout after the sign-off run
(`scripts/signoff.sh`). The IR analysis's feed points follow the chip's M9
pitch stated in doc/integration.rst.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: the project's test command |
| `make function` | sign-off of the sources: lock, design, bench, coverage, mutants |
| `make latency` | update latency per bank from an RTL simulation |
| `make xcheck` | four-state reset simulation in Icarus |
| `make place` | synthesis, floorplan, power grid, taps, scan swap, global placement, scan chains, detailed placement and repair |
| `make cts`, `cts_repair`, `grt`, `drt`, `eco`, `final` | clock tree, repair after the tree, global and detailed routing, timing repair on the extracted routed layout, final views and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/sfe.toml --record`, the project's own checks on the final layout (`scripts/signoff.sh`) and the hand-off views |
| `make views` | the hand-off views of the final layout (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode and corner) into `build/sfe/views`, each read back and checked |
| `make pin-table` | the pin table of the integration notes (doc/pins.rst) from the final layout |
| `make feed-points` | the IR analysis's feed points at the chip's M9 pitch (`M9_PITCH`, default 10.8 um), written to signoff/sfe.feeds.toml |
| `make clock-report` | clock insertion, skew and register-file lead per corner and per macro, and the mean insertion at the registers |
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
