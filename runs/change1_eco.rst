Change 1 ECO
============

Change 1 rewrites the next-state logic of ``u_readout``'s ``max_energy``
(18 bits) and ``max_layer`` (5 bits) registers, so that the shower maximum
counts only the layers above ``LENGTH_THRESHOLD``. ``make change1`` makes it
on the routed database of release 1.0 as make rebuilds it
(``build/sfe/6_final.odb``) and leaves release 1.0 as it is. This record
comes from development runs of ``make change1`` at 8 threads on the release
run's build folder (the layout of commit b4a9990). The figures are from the
last run, run 2, whose scripts are those of the commit that adds this
record. Run 1 differed in two points found by its sign-off, described below.
Neither is yet the clean run that signs off release 1.1.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - time (s)
   * - ``change1_cone``
     - walks back from the 23 registers' data pins in the patched netlist
       (``eco/change1/cone.tcl``) to registers and ports
     - 5
   * - ``change1_patch``
     - copies the cones into the database, reconnects the data pins, removes
       the gates left without loads, places the new cells at the mean of
       their drivers and loads, and legalizes them with every other cell
       locked (``eco/change1/patch.tcl``)
     - 199
   * - ``change1_patch_route``
     - routes the changed nets in a scratch session read from the DEF, with
       every other net made special with its shapes, and splices the new
       wiring into the DEF (``route.tcl``, ``splice.py``, ``finish.tcl``)
     - 782
   * - ``change1_extract``
     - extracts the patched layout (``flow/extract.tcl``)
     - 283
   * - ``change1_repair``
     - repairs the cone alone on the extracted wires (``repair.tcl``)
     - 236
   * - ``change1_repair_route``
     - routes the repair's nets as the patch's were
     - 480
   * - ``change1``
     - writes the final views and GDS, extracts, and reports the cone's
       slack before and after and the pictures
     - 563

The cone
--------

The cones of the 23 registers hold 159 gates in the patched netlist and
reach 54 boundary nets, all of them outputs of ``u_readout`` registers
(``max_energy``, ``max_layer``, ``threshold_address``, ``threshold_long``,
``threshold_max_bank`` and ``threshold_max_energy``). No configuration
register is in the cone, so the patch adds no load to the 15 threshold nets
(design review C3). The old cones in the release database hold 166 cells, of
which 152 were left without loads and removed. The registers' names, the
clock gates and the scan chains are those of the release.

The ``max_energy`` registers lie at x = 45 to 54 um in the middle band, and
the ``max_layer`` registers at x = 186 to 188 um, as the release placed
them, so the cone spans about 140 um.

Routing beside held wiring
--------------------------

In the release's own session the detailed router stops at DRT-1231 whenever
only the changed nets are routed (runs/eco_routing.rst). The route therefore
runs in a scratch session read from the DEF, in which every untouched net
becomes a special net with its wire, via and patch shapes, so the router
keeps it as it is. In the patch round of run 2 that was 104,276 nets with
2,015,323 shapes.

Three findings shaped this step.

- Held wires over new cells. The first trial held every untouched net. The
  new cells stand where fill had been, under M2 wires of other nets, and the
  router could not reach their pins. It kept 73 to 134 violations through 31
  iterations and was stopped. A two-iteration probe showed 174 violations
  (81 shorts, 57 end-of-line keep-outs, the rest spacing), all on M2 within
  x = 51 to 55 um and y = 61 to 63 um, between changed and held nets. Every
  net with an M1 or M2 wire or patch, or a V1 or V2 via, over a new cell
  (widened by 0.1 um) is now routed with the changed nets.
- Patches. The wire iterator that gives the held shapes leaves out the
  routing patches (``RECT``) that the release's router added for minimum
  area and end-of-line rules. Held without them in run 1, the router met
  spacing to the wires' outlines alone, and sign-off's routing check found
  166 corner-spacing and end-of-line markers on M2 to M5, each between a
  routed and a held net::

      fail rules/Corner_Spacing/M3: 103 ... _000235_ and net5179 at 78.039 68.299 um ...
      fail rules/Corner_Spacing/M2: 31 ... _007154_ and net6825 at 58.169 61.389 um ...
      fail rules/Lef58EolKeepOut/M4: 12 ... _010145_ and net5175 at 126.121 92.352 um ...

  The DRC deck found the same places (M2.S.6 9, M3.S.6 41, M5.S.2 2). The
  DEF's patches are now listed by ``eco/change1/patches.py`` (165,007 in the
  patch round) and held as special shapes too.
- Empty sites. Run 1 filled the sites beside its new cells with single-site
  fill of the removed fill's flavour and left the sites of the removed gates
  empty. Sign-off's LVS found 7 n-wells with no tap and the deck 65 well
  width markers (FIN.W.2, WELL.W.1) there. The empty sites of each round
  are now filled by the placer's filler placement in the session that reads
  the routed DEF, as the release's fill was.

In run 2 the patch round routed 447 nets (221 changed, 226 over new cells)
and reached 0 violations in its seventh pass (2,384, 366, 212, 33, 5, 5, 0).
The splice replaced the entries of those nets in the placed DEF. The
database read back from it has no signal net without wires, and
``check_antennas`` found no violation.

Repair of the cone
------------------

The copied cone carries none of the buffers that the release's repairs gave
the long nets between the two ends of the readout. Extracted after the patch
round, the layout of run 1 had 16 slew misses (15 in run 2), up to 374 ps against the 320 ps limit
of the cells, all on the cone and on the ``threshold_long[0]`` output that now
also drives it::

    u_readout.max_layer[4]$_DFFE_PP_/D    320.00  373.85  -53.85 (VIOLATED)
    change1_cell_23/Y                     320.00  359.79  -39.79 (VIOLATED)
    u_readout.threshold_long[0]$_DFF_P_/QN  320.00  345.06  -25.06 (VIOLATED)

A trial that repaired on placement estimates before routing found nothing to
repair: the estimates read 117.4 ps of setup slack at the cone and one slew
miss in the design, where extraction read 12.1 ps and 16 misses (run 1). The repair
therefore runs on the extracted wires after the patch's route, with every
net outside the cone dont_touch and margins of 20% on slew and capacitance
for the nets that it changes, which it can only estimate. Setup and hold are
repaired to 0 ps, which the release meets, and found nothing to repair::

    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 9 nets.
    change1: after repair_design, cone setup 66.6 ps at SS, cone hold 10.1 ps at FF, design setup 10.5 ps, hold 4.6 ps, 0 slew misses

The two resized cells are cells of the copied cone. The first trial of this
step set dont_touch on every cell outside the cone as well, and the repair
then stopped, because a buffer ahead of a register's data pin needs that pin
free::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_readout.max_layer\[2\]$_DFFE_PP_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net change1_net_103

The repair round's 30 changed nets and 77 nets over its new cells were
routed as in the patch round (894, 72, 45, 5, 1, 1, 0 violations).

Changes against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - patch round
     - repair round
     - total
   * - logic cells added
     - 159
     - 16
     - 175
   * - logic cells removed
     - 152
     - 0
     - 152
   * - logic cells resized
     - 0
     - 2 (cells of the patch)
     - 0 of the release's cells
   * - release cells moved
     - 0
     - 0
     - 0
   * - fill cells removed under new cells
     - 437
     - 70
     - 507
   * - nets routed again
     - 447 (221 changed, 226 over new cells)
     - 107 (30 changed, 77 over new cells)
     - 534 different nets
   * - router violations at the end
     - 0
     - 0
     - 0

Fill that no new cell overlaps was removed for legalization and put back with
its own name and place (15,896 cells in the patch round, 19,344 in the repair
round), so it counts neither as removed nor as added. The empty sites then
get new fill (``CHANGE1_PATCH_FILLER_*``, ``CHANGE1_REPAIR_FILLER_*``).
Sign-off's frozen check counts logic cells only.

Slack
-----

The cone's figures are the worst paths into the 23 data pins, from
``eco/change1/cone_timing.tcl`` on the extracted wires with the functional
constraints, at the corner named (the patch round's from the repair
session). The design's figures are the flow's own extraction report, which
leaves ``scan_en`` free; sign-off's figures are in the README. All are from
run 2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``build/sfe/6_final``)
     - after the patch round
     - change 1 (``build/change1/6_final``)
   * - cone setup at SS (ps)
     - +56.1
     - +11.7
     - +58.2
   * - cone hold at FF (ps)
     - +6.3
     - +10.1
     - +8.9
   * - cone setup at FF (ps)
     - +474.2
     - not reported
     - +457.2
   * - cone hold at SS (ps)
     - +51.0
     - not reported
     - +64.4
   * - design setup WNS (ps)
     - +10.4
     - +10.5
     - +9.2
   * - design hold WNS (ps)
     - +4.3
     - +4.6
     - +4.2
   * - slew misses
     - 0
     - 15
     - 0

The design's worst setup path moved from +10.4 to +9.2 ps. It is a path of
bank 0's accumulate loop (``gen_bank[0].u_bank.b1_select_read`` to
``s_sum[63]``), outside the cone. Bank 0 lies at the west end of the north
row, beside the cone's west part, and some of its nets with M2 wires over the
new cells were routed again. That explanation was not checked path by path.

Picture
-------

``runs/sfe_change1_area.png`` shows the changed area (111 x 15 um) with the
cells that the change added marked. Most of them sit beside the
``max_energy`` registers in the west part of the middle band, and the repair
buffers stand along the nets towards the ``max_layer`` registers in the east.

Sign-off
--------

``signoff run signoff/sfe_change1.toml --record -j 8`` on run 2's layout
gave ``SIGNOFF FAIL`` with 28 checks passed and two failed, routing and
DRC::

    FAIL  routing      4 of 9 items passed, 1450 s
            fail rules/Corner_Spacing/M2: 26 ... _000595_ and net4999 at 190.404 59.805 um ...
            fail rules/Corner_Spacing/M3: 99 ... _000235_ and net5179 at 78.039 68.299 um ...
            fail rules/Corner_Spacing/M4: 4 ...
            fail rules/Lef58EolKeepOut/M4: 9 ...
            fail rules/Lef58SpacingEndOfLine/M4: 3 ...
    FAIL  drc          3 of 6 items passed, 1790 s
            fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 38 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
    PASS  frozen       5 of 5 items passed, 473 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL sfe_change1 (not signed off): 28 passed; failed: routing, drc; ...

Run 1 had failed the same two checks with 166 routing markers, and LVS with
7 n-wells without a tap; LVS passes on run 2. In run 1 every marker pair
that was looked up (16 nets) held one net that the ECO routed again and one
held net. The router reports 0 violations in the scratch session, where the
held nets are special, so it did not apply these corner-spacing and
end-of-line rules against special shapes, or held shapes that differ from
the wires. Which of the two it is was not settled. The misses stand in
signoff/pending. Ways that remain: route the changed nets with their
neighbours as regular nets in a window around each marker, or check the
spliced layout in a session in which every net is regular and route again
the nets of each marker.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - change 1, run 2
   * - setup, func SS
     - +10.4 ps
     - +9.2 ps
   * - hold, FF
     - +4.3 ps
     - +4.2 ps
   * - frozen ports, pins, pin order, outline, clock tree
     - not applicable
     - 0 changes
   * - cells added, removed, resized, moved
     - not applicable
     - 175, 152, 0, 0 (goals at most 400, 800, none, 100)
   * - nets rerouted
     - not applicable
     - 666 (goal at most 1000)
   * - static IR drop, VDD and VSS
     - 2.51%, 2.80%
     - 2.51%, 2.80%
   * - power, workload at TT
     - 154.7 mW
     - 154.7 mW
   * - wire length
     - 641,923 um
     - 644,092 um
   * - router markers in sign-off's routing check
     - 0
     - 140

Sign-off counts 666 nets rerouted where the two rounds routed 534 different
nets; the other 132 were not identified.

The project's checks (``scripts/signoff.sh`` without its sign-off step, on
the change 1 layout and the patched design file) passed 8 of 8: the clock
report (skew 75.9 ps at SS, 67.9 TT, 63.7 FF over every clock pin, flops
within 57.2 ps, insertion at most 338.8 ps), SLVT 17.3%, floorplan 14 of 14,
scan shift over 16 chains, the four-state reset, update latency 8 cycles to
every bank on the patched RTL and on the ECO netlist, and 2,080 hold buffers.
The clock tree is frozen, yet skew and insertion read 3.9 and 3.2 ps above
release 1.0's (72.0 and 335.6 ps); the cause was not looked into.
``make views`` on the change 1 layout passed its 16 read-back checks, with
no unconstrained endpoint in either mode at any corner.

Not run or not checked
----------------------

- The ECO was not run from a clean checkout in one go with the release's
  flow; its base database is the release run's.
- The run of ``scripts/signoff.sh`` was split: the sign-off run and the
  project's checks ran side by side as two commands, with the same
  settings.
- No DRC or LVS other than sign-off's own was run on the ECO layout.
