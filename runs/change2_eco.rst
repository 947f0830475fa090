Change 2 ECO
============

Change 2 adds the ``ZERO_SUPPRESS`` register to release 2.0 as a metal-only
ECO (specification, Changes from release 2.0). ``make change2`` builds it on
release 2.0's routed database as make rebuilds it (``build/r2/6_final.odb``)
and leaves release 2.0 as it is. This record comes from development runs of
the ECO's scripts at 8 threads on a copy of the clean build of release 2.0
(commit 9f13b50, byte-identical to the release run's layout). It is not a
release run: release 2.1 is recorded from one clean ``make signoff``.

The logic
---------

The gate list ``eco/change2/patch.txt`` is mapped by hand onto the spare
cell types. It takes the address-34 decode of each lane from three nets of
the existing address decode, found by evaluating the cones of the lane's
``config_valid`` and ``config_address`` registers (``eco/change2/assign.py``),
so that each lane needs only a NAND2, a NOR2 and two inverters. A chain of
four inverting multiplexers (AOI22 or OAI22) gives the highest lane's value,
a NOR2 with the internal reset feeds the spare flip-flop that holds
``zero_suppress``, and three ``BUFx4`` spares carry it 190 um east. There,
five gates detect cluster 0 in the output stage's sideband register, an
inverting multiplexer picks the register or the event's copy
(``event_zero_suppress``, a second spare flip-flop), and two NOR2 gates clear
the last valid stage's next state for an empty cluster. The D pin of
``u_feature.stage_valid[20]`` moves to the new gate, and nothing else of
release 2.0 changes connection. The script checks the list against the
change's next-state functions on 4,000 random states before it assigns
anything.

.. list-table::
   :header-rows: 1

   * - spare master
     - used
     - as
   * - ``INVx2``
     - 11
     - inverters
   * - ``NAND2x1``
     - 6
     - NAND2, and one inverter with its inputs joined
   * - ``NOR2x1``
     - 10
     - NOR2, and one inverter with its inputs joined
   * - ``AOI22x1``
     - 5
     - three inverting multiplexers, two NAND2 with the B inputs left tied
   * - ``OAI22x1``
     - 2
     - inverting multiplexers
   * - ``BUFx4``
     - 3
     - repeaters
   * - ``DFFHQNx1``
     - 2
     - ``zero_suppress`` and ``event_zero_suppress``

That is 39 spares in 15 clusters (c2, c3, c4, c7, c9, c10, c14, c24, c33,
c37, c39, c42, c43, c44, c45), within the 25 to 45 gates that the plan
expected. ``eco/change2/assignment.txt`` lists each with its nets.

Pin access (E1)
---------------

``eco/change2/spares.tcl`` lists, for every spare of release 2.0's layout,
the nets whose M1 or M2 wiring or V1 or V2 vias lie within 0.1 um of its
outline. 263 of the 616 spare gates and flip-flops have a clock wire over
them and are never used (a flip-flop may carry its own clock net only). The assignment takes the
nearest free spare of a fitting type to the mean of each gate's fan-in and
fan-out, adds 2 um to a spare's cost for each net over it, and routes those
nets again with the changed ones.

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed
     - clock nets among them
     - router violations
     - setup WNS, SS
   * - 1: spares by distance alone
     - 189
     - 0
     - 0
     - -28.4 ps, 47 misses
   * - 2: decode taps by slack, critical taps first
     - 184
     - 0
     - 1,083 after the first pass, 0 at the end
     - +8.3 ps

Trial 1 tapped the lanes' decode nets wherever they were and placed the
first gates up to 55 um from them. Three of those nets lie on the decode
paths into the ``THRESHOLD`` registers, which had 43.7 to 82.2 ps of setup
slack in release 2.0, and the added wire took lane 2's net ``_073143_`` from
+55.1 to -28.4 ps. Trial 2 reads release 2.0's slack on every net first
(``eco/change2/timing.tcl``), taps the decode net with the most slack where
several carry the same function, and gives each gate on a tap with less than
150 ps of slack the spare nearest to the tap's driver before any other gate.
The worst such net then lost 42.5 ps (55.1 to 12.6 ps). The 184 nets of
trial 2 are the 39 new nets, 25 tapped nets, the 15 used clusters' tie nets
and 105 nets over the used spares. ``nets_rerouted`` was bounded at 220 from
it before sign-off ran.

Spacing clean-up
----------------

Sign-off's routing check on trial 2's layout found 4 markers on M3 (end of
line keep-out and spacing) between the held clock net
``clknet_leaf_4_gen_bank[0].u_queue.gen_queue[1].u_gate.gated_clk`` and the
rerouted net ``gen_bank[0].u_queue.lane_word[175]`` at (50.2, 111.4) um,
which the scratch router had not reported. Change 1's clean-up round
(``eco/change1/clean.tcl``) runs the router's rule check, routes again the
nets of the markers that release 2.0's layout does not have, and keeps their
new routes off the marked places:

::

    change1: 390 markers on the start database, listed in build/change2/start_drc.rpt
    change1: clean1 check, 394 markers, 13 of them not on the start database
    change1: clean1 round, 3 nets to route again, 9 keep-outs
    change1: last check, 381 markers, 0 of them not on the start database

The three nets rerouted were among trial 2's 184.

Timing
------

Extracted and timed by the flow (``flow/extract.tcl``) on the final layout,
against release 2.0's final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - change 2
   * - setup WNS, SS
     - +8.1 ps
     - +8.2 ps
   * - hold WNS, FF
     - +4.6 ps
     - +4.6 ps
   * - slew misses
     - 0
     - 0
   * - ``zero_suppress`` D (decode path), setup and hold
     - unused spare
     - +81.1 ps, +80.7 ps
   * - ``event_zero_suppress`` D, setup and hold
     - unused spare
     - +258.9 ps, +93.7 ps
   * - ``u_feature.stage_valid[20]`` D, setup and hold
     - +450.7 ps, +28.2 ps
     - +211.2 ps, +54.6 ps

The two long paths that the plan priced at about 860 and 785 ps close in one
cycle without the register stage that it allows. ``eco/change2/slack_moves.py``
lists every untouched net whose worst setup or hold slack moved by more than
1 ps in ``build/change2/reports/slack_moves.txt``: 5,771 nets, of which 4,100
share a combinational path with a changed net (the tapped decode and reset
nets above all), 67 are clock nets that carry the slack of the paths they
clock, and 1,604 have no path through a changed net and moved by coupling to
the new or rerouted wires, their own or their registers' clock wires. 22 of
those moved by more than 5 ps, the most 11.8 ps of hold (``net7035``, +70.9
to +82.7 ps). The least setup slack among all moved nets is 12.6 ps. No
clock net was routed again.

Masks
-----

``eco/change2/masks.py`` compares release 2.0's and change 2's GDS layer by
layer. M1 to M7 and V1 to V6 changed. Every front-end layer, V0, V7, V8, M8
and M9 are identical. Of the 40 layers in the two files, 13 differ.

Sign-off
--------

``signoff run signoff/sfe_change2.toml`` on trial 2's layout, before the
clean-up, passed 29 checks and failed two: routing (the 4 markers above) and
record (no row of ``sfe_change2`` in runs/signoff.csv yet). Equiv passed with
the spare flip-flops standing for the patched netlist's
``u_config.zero_suppress`` and ``u_feature.event_zero_suppress``.

On the final layout, after the clean-up, ``signoff run
signoff/sfe_change2.toml --record -j 8`` wrote the ``sfe_change2`` rows of
runs/signoff.csv:

::

    SIGNOFF PASS sfe_change2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 (release run)
     - change 2 (development build)
   * - frozen: ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9, V7, V8
     - (ports, pins, pin order, outline against release 1.0)
     - 0 changes each
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - no goal
     - 0, 0, 0, 0 (goal 0)
   * - ``nets_rerouted``
     - no goal
     - 181 (goal at most 220)
   * - setup, func SS
     - +8.1 ps
     - +8.2 ps
   * - hold, FF
     - +4.6 ps
     - +4.6 ps
   * - worst slew, SS
     - 311.0 ps (``place5604/A``)
     - 308.8 ps (``place5604/A``)
   * - clock-pin slew, TT
     - 52.0 ps
     - 58.8 ps (``spare_c43_dff0/CLK``)
   * - workload power, TT
     - 120.45 mW
     - 120.46 mW (goal at most 125.4)
   * - static IR drop, VDD and VSS
     - 1.84%, 2.05%
     - 1.835%, 2.054%

The worst slew on the pins of the 184 changed nets is 289.9 ps
(``place5484/A``), inside the 308 ps that keeps 12 ps below the limit;
``eco/change2/timing.tcl`` fails the stage above that. The unused spare
flip-flop ``spare_c43_dff0`` has the block's slowest clock pin at TT, 58.8 ps
of the 60 ps limit: its cluster gave six gates to the change, and their new
wires run beside the held clock wire of the cluster's two flip-flops.

The project's checks on the final layout, run one by one as
``scripts/signoff.sh`` runs them: clock report (insertion 341.1 ps, skew
71.2 ps at SS, as in release 2.0; least register-file hold lead 1.9 ps at
SS and 4.0 ps at FF, as in release 2.0), SLVT share 17.9%, floorplan 14 of
14, scan shift through 16 chains, four-state reset, update latency (8 cycles
for every bank) on the patched RTL and the final netlist, hold-buffer
census, spare census 9 of 9 with the used spares taken from
``eco/change2/assignment.txt``, and the clock-pulse count (32 pins, 48,224
pulses for 48,224 enabled cycles): all passed. ``make views
VIEWS_BUILD=build/change2``: ``check_views: PASS, 16 checks``.

Checks seen failing
-------------------

The checks that change 2 adds were each run once on a bad input:

- ``eco/change2/assign.py`` on a gate list whose last gate is a NAND2 in
  place of a NOR2, and on one whose lane 2 decode cube reads ``~a1`` for
  ``a1``: both stop with mismatches of the next-state functions.
- The spare census with one net of the assignment renamed: ``FAIL used: 2
  misses``. Without ``SPARE_USED`` on the change 2 layout, its tie and
  output checks fail on the used spares.
- ``eco/change2/timing.tcl`` with ``CHANGED_SLEW_MAX=250``: ``a changed
  net's slew is over 250 ps``.

.. image:: change2_area.png
   :width: 800

The picture (``make change2``'s ``build/change2/reports/change2_area.png``,
reduced to 800 pixels and 64 colours) shows the final layout with the new
nets highlighted, from the lanes and the configuration decode in the west to
the output stage in the east.

Not done here
-------------

The ECO was not yet built by one clean ``make signoff``, so the figures
above stand for development runs only. Make rebuilt the assignment, the
rewiring and trial 2's route byte for byte in a second build folder at 4
threads, and a later ``make change2 THREADS=4`` in a third empty folder,
clean-up stages included, gave a final database, DEF and netlist
byte-identical to the development build's, with the same timing, slew,
slack-move and mask reports. Its stages took 2,641 s beside a CI run: 155 s
for release 2.0's slack, 55 s for the spare list, the assignment and the
rewiring, 826 s for the route, 662 s for the clean-up, 107 s for the
synthesis of the patched copy and 836 s for the final views, extraction,
timing, masks and pictures. The hand mapping was checked by the script's random states and by
sign-off's equiv, not by a restricted synthesis of the cones.
