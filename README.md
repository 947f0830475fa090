# Danville-SFE

Danville-SFE is the longitudinal shower-feature extractor of one endcap sector
of a calorimeter trigger ASIC. It takes trigger cells on four 41-bit lanes,
accumulates energy, core energy and four energy-weighted moments per cluster
and layer in sixteen register-file macros, and sends one 72-bit feature word
per cluster to the sorter after each event. It is one flat ASAP7 block clocked
at 1.06 GHz (0.943 ns).

Status: trial netlist. The design is not signed off.

## Targets and measured results

| target | limit | measured | from |
|---|---|---|---|
| sustained cells per cycle, random layers | at least 3.0 | pending | |
| slot for a 900-cell event | at most 477 cycles | pending | |
| end of event to last feature word | at most 192 cycles | pending | |
| update latency, port to farthest bank write | at most 10 cycles | pending | |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator and Icarus Verilog.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them (the project's test command) |

Before a long run, link `build/` to a folder under `/var/cache`.
