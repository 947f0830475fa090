Change 1 ECO
============

Change 1 rewrites the next-state logic of ``u_readout``'s ``max_energy`` (18
bits) and ``max_layer`` (5 bits) registers, so that the shower maximum
counts only the layers above ``LENGTH_THRESHOLD``. ``make change1`` makes it
on the routed database of release 1.0 as make rebuilds it
(``build/sfe/6_final.odb``) and leaves release 1.0 as it is. This record
comes from development runs of ``make change1`` at 8 threads on the release
run's build folder (the layout of commit b4a9990). The figures are from the
last run, run 3, whose scripts are those of commit ec90fdb. Runs 1 and 2
differed in the points that their sign-off found, described below. The
release 1.1 run (runs/signoff_release_1_1.rst) rebuilt run 3's layout byte
for byte from a clean checkout and signed it off.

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
     - 199 (kept from run 2, same inputs)
   * - ``change1_patch_route``
     - routes the changed nets in a scratch session read from the DEF, with
       every other net made special with its shapes, and splices the new
       wiring into the DEF (``route.tcl``, ``splice.py``, ``finish.tcl``)
     - 713
   * - ``change1_extract``
     - extracts the patched layout (``flow/extract.tcl``)
     - 234
   * - ``change1_repair``
     - repairs the cone alone on the extracted wires, then the slew of the
       release nets that the patch round routed again (``repair.tcl``)
     - 253
   * - ``change1_repair_route``
     - routes the repair's nets as the patch's were
     - 599
   * - ``change1_start_check``
     - runs the router's rule check on the start database, as the reference
       of the clean-up (``clean.tcl``)
     - 157
   * - ``change1_clean1_check``, ``change1_clean1_route``
     - runs the router's rule check on the repaired layout and routes again
       the nets of every marker that the start database does not have
     - 160, 326
   * - ``change1_clean2_check``, ``change1_clean2_route``
     - the same on the first round's result
     - 172, 62
   * - ``change1_clean_check``
     - lists the markers that the start database does not have in
       ``build/change1/clean_markers.txt``
     - 198
   * - ``change1``
     - writes the final views and GDS, extracts, and reports the cone's
       slack before and after and the pictures
     - 612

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
keeps it as it is. In the patch round of run 3 that was 104,276 nets with
2,015,323 shapes.

Four findings shaped this step.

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
- Line ends of held shapes. Run 2, with the patches held, still failed
  sign-off's routing check on 140 corner-spacing and end-of-line markers,
  and the DRC deck on 48 at the same places (M2.S.6, M3.S.6, M4.S.2), each
  between a net that the ECO routed again and a held net. The router reads a
  special shape of wire type ``NONE`` as a path with extended ends, and
  lengthens it by half its width at both ends. Every held wire therefore
  stood 9 nm (on M2 and M3) past its real end in the scratch session. New
  line ends that the router took as running beside a held wire then faced
  its real end corner to corner, 18 nm apart where the rule asks for 20. A
  typical marker from sign-off::

      Corner Spacing/M3: gen_bank[0].u_queue.lane_word[109] and gen_bank[0].u_queue.lane_word[57] at 56.727 66.701 um

  Here ``lane_word[109]``, routed again, starts a patch at y = 66.701 um,
  and the held ``lane_word[57]`` ends its via cover at the same y on the
  next track, 18 nm away. The router saw the held M3 wire reach 66.702 um
  and took the two as side by side. The cause was found by reading the
  router's code that loads special wiring, and run 3 bears it out. The
  held shapes now have type ``COREWIRE``, which the router reads at their
  drawn size.

In run 3 the patch round routed 447 nets (221 changed, 226 over new cells)
and reached 0 violations in its eighth pass (2,393, 362, 195, 43, 19, 13,
13, 0). The splice replaced the entries of those nets in the placed DEF. The
database read back from it has no signal net without wires, and
``check_antennas`` found no violation.

Spacing clean-up
----------------

With the shapes at their real size the router still left a few markers that
it does not report. The clean-up stages run the router's own rule check
(``drt::check_drc``) over the die and compare its markers with those of the
same check on the start database, on which sign-off's routing check passed
(378 markers, by type, layer and box). Each marker that the start database
does not have is a place that the ECO made. On run 2's layout this
comparison found 163 such markers, which covered all 138 places of
sign-off's 140. A clean-up round routes again the nets of those markers that
earlier rounds had routed, in the same scratch session, with a keep-out on
the marker's layer over its box widened by 10 nm, so that the new route
avoids the place. For markers on M2 both signal nets are routed again and
no keep-out is set, because in a trial keep-outs on M2, where the cells'
pins are reached, left 19 violations (6 shorts, 11 end-of-line keep-outs)
that the router had not cleared after 13 passes, when it was stopped.

.. list-table::
   :header-rows: 1

   * - round
     - markers
     - not on the start database
     - nets routed again
     - router violations by pass
   * - start database
     - 378
     - not applicable
     - not applicable
     - not applicable
   * - after the patch round (check by hand)
     - 406
     - 28
     - not applicable
     - not applicable
   * - clean1, on the repaired layout
     - 421
     - 43
     - 14 (28 keep-outs)
     - 185, 3, 1, 0
   * - clean2
     - 378
     - 0
     - none
     - not run
   * - last check
     - 378
     - 0
     - not applicable
     - not applicable

A trial of the clean-up on run 2's layout, whose held shapes were still
lengthened, left 63 markers after its first round (from 163), all at new
places beside the nets that it had routed again, and was stopped in its
second round.

Repair of the cone
------------------

The copied cone carries none of the buffers that the release's repairs gave
the long nets between the two ends of the readout. Extracted after the patch
round, the layout of run 1 had 16 slew misses (15 in run 2, 17 in run 3),
up to 374 ps against the 320 ps limit of the cells, all on the cone and on
the ``threshold_long[0]`` output that now also drives it::

    u_readout.max_layer[4]$_DFFE_PP_/D    320.00  373.85  -53.85 (VIOLATED)
    change1_cell_23/Y                     320.00  359.79  -39.79 (VIOLATED)
    u_readout.threshold_long[0]$_DFF_P_/QN  320.00  345.06  -25.06 (VIOLATED)

A trial that repaired on placement estimates before routing found nothing to
repair: the estimates read 117.4 ps of setup slack at the cone and one slew
miss in the design, where extraction read 12.1 ps and 16 misses (run 1). The repair
therefore runs on the extracted wires after the patch's route, with every
net outside the cone dont_touch and margins of 20% on slew and capacitance
for the nets that it changes, which it can only estimate. Setup and hold are
repaired to 0 ps, which the release meets, and found nothing to repair.
In run 3::

    change1: extracted, before repair, cone setup 8.1 ps at SS, cone hold 9.1 ps at FF, design setup 8.1 ps, hold 4.5 ps, 17 slew misses
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 9 nets.
    change1: after repair_design, cone setup 60.5 ps at SS, cone hold 9.1 ps at FF, design setup 10.4 ps, hold 4.5 ps, 1 slew misses
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    change1: after repair_design of 226 rerouted nets, cone setup 60.5 ps at SS, cone hold 9.1 ps at FF, design setup 10.4 ps, hold 4.5 ps, 0 slew misses

The one miss left after the cone's repair is on a release net, the
broadcast bus bit ``gen_bank[0].u_queue.lane_word[368]``, whose M2 wire
crossed a new cell, so the patch round routed it again. A first pass of
run 3 kept every net outside the cone dont_touch, and its final layout read
322.2 ps of slew against 320 at ``place5624/A``, the bit's far load at SS.
The repair now opens, after the cone, the 226 release nets that the patch
round routed again and repairs them without margin, since their wires are
extracted; it added two buffers on that net.

The two resized cells are cells of the copied cone. The first trial of this
step set dont_touch on every cell outside the cone as well, and the repair
then stopped, because a buffer ahead of a register's data pin needs that pin
free::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_readout.max_layer\[2\]$_DFFE_PP_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net change1_net_103

The repair round's 33 changed nets and 97 nets over its new cells were
routed as in the patch round (1,178, 61, 57, 2, 2, 0 violations).

Changes against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - patch round
     - repair round
     - clean-up rounds
     - total
   * - logic cells added
     - 159
     - 18
     - 0
     - 177
   * - logic cells removed
     - 152
     - 0
     - 0
     - 152
   * - logic cells resized
     - 0
     - 2 (cells of the patch)
     - 0
     - 0 of the release's cells
   * - release cells moved
     - 0
     - 0
     - 0
     - 0
   * - fill cells removed under new cells
     - 437
     - 84
     - 0
     - 521
   * - nets routed again
     - 447 (221 changed, 226 over new cells)
     - 130 (33 changed, 97 over new cells)
     - 14
     - 558 different nets
   * - router violations at the end
     - 0
     - 0
     - 0
     - 0

Fill that no new cell overlaps was removed for legalization and put back with
its own name and place (15,896 cells in the patch round, 47,962 in the repair
round, whose window of 140.7 x 29.6 um also spans the two buffers on the bus
net), so it counts neither as removed nor as added. The empty sites then
get new fill (``CHANGE1_PATCH_FILLER_*``, ``CHANGE1_REPAIR_FILLER_*``).
Sign-off's frozen check counts logic cells only.

Slack
-----

The cone's figures are the worst paths into the 23 data pins, from
``eco/change1/cone_timing.tcl`` on the extracted wires with the functional
constraints, at the corner named (the patch round's from the repair
session). The design's figures are the flow's own extraction report, which
leaves ``scan_en`` free; sign-off's figures are in the README. All are from
run 3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``build/sfe/6_final``)
     - after the patch round
     - change 1 (``build/change1/6_final``)
   * - cone setup at SS (ps)
     - +56.1
     - +8.1
     - +46.6
   * - cone hold at FF (ps)
     - +6.3
     - +9.1
     - +8.6
   * - cone setup at FF (ps)
     - +474.2
     - not reported
     - +456.3
   * - cone hold at SS (ps)
     - +51.0
     - not reported
     - +63.9
   * - design setup WNS (ps)
     - +10.4
     - +8.1
     - +9.1
   * - design hold WNS (ps)
     - +4.3
     - +4.5
     - +4.1
   * - slew misses
     - 0
     - 17
     - 0

Picture
-------

``runs/sfe_change1_area.png`` shows the changed area (about 139 x 28 um)
with the 177 cells that the change added marked. Most of them sit beside the
``max_energy`` registers in the west part of the middle band, the cone's
repair buffers stand along the nets towards the ``max_layer`` registers in
the east, and the two buffers of the bus bit stand in the lower part.

Sign-off
--------

``signoff run signoff/sfe_change1.toml --record -j 8`` on run 3's layout
gave ``SIGNOFF PASS``::

    PASS  frozen       5 of 5 items passed, 423 s
    PASS  slack        36 of 36 items passed, 530 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  routing      5 of 5 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1593 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS sfe_change1: 30 passed; not applicable: antenna, levels, faults, record

The run before it, on the same layout, had failed routing and DRC only on the
rows of signoff/pending that named their markers (``nothing fails under the
pending row``); with the rows removed the run above passed.

Run 2's sign-off had failed the same two checks on the markers that the
lengthened held shapes caused::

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

Run 1 had failed them with 166 routing markers, and LVS with 7 n-wells
without a tap.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - change 1, run 2
     - change 1, run 3
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` (routing, DRC)
     - ``SIGNOFF PASS``
   * - setup, func SS
     - +10.4 ps
     - +9.2 ps
     - +9.1 ps
   * - hold, FF
     - +4.3 ps
     - +4.2 ps
     - +4.1 ps
   * - worst slew at SS
     - 318.4 ps
     - not noted
     - 317.8 ps (``place5292/A``)
   * - frozen ports, pins, pin order, outline, clock tree
     - not applicable
     - 0 changes
     - 0 changes
   * - cells added, removed, moved
     - not applicable
     - 175, 152, 0
     - 177, 152, 0 (goals at most 400, 800, 100)
   * - nets rerouted
     - not applicable
     - 666
     - 689 (goal at most 1000)
   * - static IR drop, VDD and VSS
     - 2.51%, 2.80%
     - 2.51%, 2.80%
     - 2.51%, 2.80%
   * - power, workload at TT
     - 154.7 mW
     - 154.7 mW
     - 154.7 mW
   * - wire length
     - 641,923 um
     - 644,092 um
     - 644,140 um
   * - router markers in sign-off's routing check
     - 0
     - 140
     - 0

Sign-off counts 689 nets rerouted. A comparison of the NETS sections of
the start and final DEFs that sign-off's frozen check writes finds 362
release nets whose wiring changed, 177 new nets and 152 removed nets, 691 in
all; the rounds routed 558 different nets, of which 19 came out as before.
The difference of two from sign-off's count was not identified.

Worst setup path
----------------

The worst setup path is the same in both layouts, from bank 0's
``b1_select_read`` register to ``s_sum[63]``, at +10.4 ps in release 1.0 and
+9.1 ps in change 1 (func, SS). Set side by side, stage by stage, the two
sign-off reports of the path (``timing/func/SS/setup.rpt`` of each run)
differ in three places:

.. list-table::
   :header-rows: 1

   * - stage
     - load (fF), 1.0 to change 1
     - delay (ps), 1.0 to change 1
   * - ``b1_select_read$_DFF_P_/QN`` (net ``_016220_``)
     - 13.619 to 13.768
     - 137.1 to 137.8
   * - ``_126832_/Y`` (inverter after it, slower input slew)
     - 17.731 to 17.731
     - 108.4 to 108.9
   * - ``place5819/Y``
     - 31.422 to 31.557
     - 85.2 to 85.4

The clock port's net reads 0.18 fF less, which makes both the launch and the
capture clock 0.6 ps earlier; the two cancel. The data path is 1.3 ps
longer. Net ``_016220_`` is not among the nets that the ECO routed again, so
its wires are those of the release; its load rose through a neighbour.
``scripts/near_wires.py`` lists the nets of the rounds' lists whose wires
run on the same layer within 100 nm of a net's wires. On the change 1
layout it finds one, ``net5175``, a broadcast bus net into the
``newer_word[50]`` registers of four banks' queues, which the repair round
routed again because a wire of it crossed a new buffer::

    near_wires: _016220_ has 13 wire shapes; 558 nets listed
    net5175: M6 32 nm apart over 2576 nm; M6 96 nm apart over 9968 nm
    near_wires: 1 listed nets within 100 nm of _016220_

On the release 1.0 layout, with the same lists, it finds none. The repair
round's own routes come after its repair, so the coupling that they add to
untouched nets is first read by the final extraction, and nothing repairs
it; here it cost 1.3 ps of the design's slack, which stays positive.

The project's checks (``scripts/signoff.sh`` without its sign-off step, on
the change 1 layout and the patched design file) passed 8 of 8: the clock
report (skew 75.5 ps at SS, 67.6 TT, 63.4 FF over every clock pin, flops
within 56.8 ps, insertion at most 338.5 ps), SLVT 17.3% (18,004 of 104,287
cells), floorplan 14 of 14, scan shift over 16 chains, the four-state reset,
update latency 8 cycles to every bank on the patched RTL and on the ECO
netlist, and 2,080 hold buffers. Skew and insertion read 3.5 and 2.9 ps
above release 1.0's (72.0 and 335.6 ps). The tree's cells and connections
are frozen, but 31 clock nets are among the nets routed again because their
M1 or M2 wires crossed new cells. ``report_clock_latency`` at SS on both
layouts puts the latest clock pin at ``u_readout.max_energy[8]`` (335.6 and
338.5 ps), whose leaf net ``clknet_leaf_0_u_readout.total_clk`` is one of
them.
``make views VIEWS_BUILD=build/change1`` on the same layout passed its 16
read-back checks, with no unconstrained endpoint in either mode at any
corner (runs/views.rst).

Not run or not checked
----------------------

- The ECO was not run from a clean checkout in one make signoff with the
  release's flow; its base database is the release run's. In a clean clone
  of commit b0d3807, ``make signoff THREADS=8`` rebuilt release 1.0's stages
  with a ``6_final.odb`` equal byte for byte to the release run's and was
  stopped before the ECO; updated to commit ec90fdb, ``make change1
  THREADS=8`` in that clone kept those stages and wrote a change 1
  ``6_final.odb`` equal byte for byte to run 3's. No sign-off ran in that
  clone.
- The run of ``scripts/signoff.sh`` was split: the sign-off run and the
  project's checks ran side by side as two commands, with the same
  settings.
- No DRC or LVS other than sign-off's own was run on the ECO layout, and the
  clean-up's check is the router's rule check, not the DRC deck.

Sign-off in a clean clone
-------------------------

A clean clone beside the project's checkout, with ``build/`` linked to an
empty folder under /var/cache, built the layouts in three invocations, each
stage once from committed files:

- ``make signoff THREADS=8`` at commit b0d3807 built release 1.0 from
  synthesis to GDS; its ``6_final.odb`` equals the release 1.0 run's byte
  for byte. It was stopped before the ECO.
- ``make change1 THREADS=8`` at commit ec90fdb built the ECO on it; its
  ``6_final.odb`` equals run 3's byte for byte.
- ``make signoff THREADS=8`` at commit 6f890c0 (12:32 to 14:48 UTC,
  2026-12-27) kept every stage, since no input's content had changed, and
  ran both sign-offs, the project's checks on both layouts and the views.

Results of the last invocation: ``signoff run signoff/sfe.toml --record``
gave ``SIGNOFF PASS`` with 29 checks and ``signoff run
signoff/sfe_change1.toml --record`` ``SIGNOFF PASS`` with 30 checks, each
with the figures of the release run and of run 3, so runs/signoff.csv was
left unchanged; ``scripts/signoff.sh`` passed 9 of 9 on each layout; the
views passed their 16 read-back checks, with 0 of 35,668 endpoints
unconstrained in either mode at SS, TT and FF and the Liberty models within
0.33 ps of flat timing. A trial of the release bars on the same build,
``signoff run signoff/sfe_change1.toml --release -j 8`` (14:49 to 15:07),
with signoff/pending emptied in the clone and not in the repository, gave::

    PASS  frozen       5 of 5 items passed, 356 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfe_change1: 31 passed; not applicable: antenna, levels, faults

These are not the one clean run that releases 1.1. The one clean run of
commit 6f890c0 did not rebuild release 1.0's layout, for the cause given in
runs/rebuild_order.rst, fixed by commit 279f3f8.
