Danville-SFE design review
==========================

The plan of Danville-SFE was reviewed before design work by working concrete
cases through it. Rows R1 to R11 come from the review of the architecture,
rows S1 and S2 from a second pass over the reset, and rows C1 to C3 from the
review of change 1 (release 1.1), whose function held in every case tried and
whose faults lay in the ECO flow and the cone. Every row was fixed in the
plan, and the specification describes the fixed design. A covering item
marked in place is part of the project, and one marked planned comes later.
Bench runs are named by their test and seed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The sender holds the next event's words on the port while
       ``lane_ready`` is low. The pipeline still advances to drain, so L0
       loads those words in every cycle of the drain, the sweep and the
       post-reset clear, and counts them many times.
     - high
     - L0 loads a valid word only on a transfer (``lane_valid`` and
       ``lane_ready``). The advance enable moves only words already inside.
     - ``test=contention``, ``test=random,seed=2``,
       ``test=reset_traffic,seed=3``
     - in place
   * - R2
     - Every bank reads one row at the same edge, but each reduction slice adds
       one register. Slice k then adds rows k apart, which mixes rows and
       clusters.
     - high
     - The sweep address and clear are skewed by bank pair, so pair k reads
       and clears a row k cycles after pair 0, and the address travels east
       with the partial sums.
     - ``test=random,seed=2``, ``test=workload,seed=1``
     - in place
   * - R3
     - Moment scaling fails at its limits. A single small cell gives a negative
       variance that reads as a large sigma, nine full-scale cells on one entry
       wrap the first moment and flip the mean without a sign, a core fraction
       of 1.0 does not fit 7 bits, and two small cells read sigma 0 in place
       of 1.
     - high
     - Products are rounded to nearest. Their scales keep every moment sum
       from overflowing below energy saturation, which is the one overflow
       sign and shows in the feature word. The variance is clamped at zero, a
       fraction of 1.0 reads 127, and the specification states the resolution
       for small clusters.
     - ``test=limits``, ``test=forwarding``
     - in place
   * - R4
     - The clear after reset reads the random power-up contents of the macros
       into the readout, and 32 random feature words leave with
       ``feature_valid`` high after every reset.
     - high
     - The initialization pass only writes zeros. ``feature_valid`` stays low
       until the first event after the reset, and a reset discards every word
       in flight, feature words included.
     - ``test=reset_traffic,seed=3``, four-state reset simulation
       (``scripts/reset_xcheck.sh``)
     - in place
   * - R5
     - ``rst_n`` falls just after an edge. The synchronized reset asserts at
       once, but the ready flop clears only at the next edge, where the sender
       retires up to four words into logic that is in reset.
     - medium
     - ``lane_ready`` is gated by the synchronized reset after its flop, so it
       is low in every cycle of reset.
     - ``test=reset_traffic,seed=3``
     - in place
   * - R6
     - The configuration and readout registers sit behind clock gates that are
       off in reset, so the synchronous reset never reaches them and the
       thresholds or the sequencer keep random values.
     - medium
     - The enable of every clock gate is its functional enable or the internal
       reset. The test enable stays on ``scan_en``.
     - ``test=config``, four-state reset simulation
       (``scripts/reset_xcheck.sh``),
       ``signoff run signoff/sfe.toml --only gatesim``
     - in place: gate-level runs pass on the synthesized and final netlists
   * - R7
     - The west region with 32 queues of depth 2 (6,720 flip-flops) and the
       east end need about 83 um of width beside 131 um of macro rows, in a
       core about 191 um wide. Squeezed into the rest, they sit at 72% before
       scan and repair, and the crossbar sends 848 bits east.
     - high
     - The crossbar is split. Occupancy, arbiters, advance enable and
       ``lane_ready`` stay in the west, and the queue storage moves to the
       middle band under each bank pair, fed by one broadcast bus with push
       and pop commands delayed alike.
     - floorplan check (``scripts/check_floorplan.tcl``), update latency per
       bank (``scripts/update_latency.sh``), first placement run record in
       ``runs/``
     - in place
   * - R8
     - M6 and M8 both run horizontal and the grid has no M7 straps, so the M8
       supply pins never reach the M5 and M6 straps. The grid check fails and
       the feed points have no path.
     - high
     - Vertical M7 straps join M6 to M8, and their tracks are counted in the
       M7 signal budget.
     - ``signoff run signoff/sfe.toml`` (grid and ir) on the routed layout,
       with feed points at the M9 pitch of the integration notes
     - in place: grid passes, drop 2.80% at a 10.8 um pitch
   * - R9
     - A trunk and branches of about 220 um on M5, cluster and leaf buffers
       and an ``ICGx1`` driving 10 to 15 fF give 305 to 345 ps of insertion in
       LVT and about 400 ps in RVT at the slow corner, against 350 ps.
     - medium
     - Clock buffers and gates are LVT or SLVT, the gate cell is sized for its
       fanout behind its wrapper, and clock wires are estimated on M5.
     - clock insertion and skew script (``scripts/clock_report.tcl``), at
       every corner, first clock tree run record in ``runs/``
     - in place: at most 335.6 ps at SS in the release run (clean
       ``make signoff`` of commit b4a9990, runs/signoff_release.rst)
   * - R10
     - A tree with about 140 gated branches uses most of the 80 ps of skew,
       and the planned 30 ps macro lead comes on top. Port registers must also
       lie within 30 ps of the mean arrival.
     - medium
     - Clock gates are few and coarse, every gated net is given to the tree
       builder, and the skew is shared out as registers within 50 ps and macro
       clock pins ahead of their registers by a lead window derived per corner
       (specification, Clocking).
     - clock insertion and skew script,
       ``signoff run signoff/sfe.toml --only timing``
     - in place in the release run (clean ``make signoff`` of commit b4a9990,
       runs/signoff_release.rst): skew over every clock pin 72.0 ps at SS
       (64.3 TT, 60.2 FF), flops within 54.6 ps at SS, port registers within
       12.0 ps of the mean
   * - R11
     - A macro lead of 30 ps at the slow corner shrinks to about 17 ps at the
       fast one, so the 50 ps of hold at each of the 1,280 macro inputs misses
       by 1 to 15 ps.
     - medium
     - The lead holds at every corner, fast included. The hold left at the
       macro inputs is fixed by delay cells, about one per input, and the bank
       channels keep room for them.
     - ``signoff run signoff/sfe.toml --only timing`` (hold at the fast
       corner), first placement run record (bank channel density)
     - in place in the release run (clean ``make signoff`` of commit b4a9990,
       runs/signoff_release.rst): sign-off's hold passes at FF (+4.3 ps) with
       no delay cell at a macro input, and the least hold lead at FF is
       5.0 ps (bank 7 macro a) against the specification's +2 ps
   * - S1
     - The synchronizer asserts the internal reset asynchronously, so
       ``lane_ready`` and the ``feature_valid`` flop change at any time in the
       cycle, inside the setup window of the neighbours' synchronous inputs.
     - medium
     - Two plain flip-flops synchronize both edges of ``rst_n``, and their
       output drives the ``lane_ready`` gate and every register, as the
       Reset section of the specification states.
     - ``test=reset_traffic,seed=3``,
       ``signoff run signoff/sfe.toml --only crossings,timing``
     - in place: crossings and the reset's bound pass on the final layout
   * - S2
     - After a reset in mid-event the clustering block sends the rest of the
       event, which the block takes as a new event and reports as a complete
       one.
     - high
     - After a reset of this block alone, the clustering block drops the rest
       of the interrupted event and resumes with the first word of a new one,
       as the Reset section of the Danville-SFE integration notes requires.
     - ``test=reset_event,seed=4``, with a reset in mid-event
     - in place
   * - C1
     - The ECO destroys the changed nets' wires and runs ``detailed_route``
       with every other wire held. The router then stops at DRT-1231 on
       untouched scan flops' SE and SI pins, and a second route keeps 64 to
       427 violations (runs/eco_routing.rst). Falling back to a reroute of
       every signal net along the kept guides makes ``nets_rerouted`` about
       every net and moved hold by up to 16 ps.
     - high
     - The changed nets are routed in a scratch session read from the DEF,
       with every held net made special with its shapes, and the new wiring
       is spliced back. Nets whose M1 or M2 wires run over a new cell are
       routed with them. The held shapes are read by the router at their
       drawn size, and the nets of any spacing marker that the router's
       check finds and the start database lacks are routed again.
     - the change 1 ECO record (runs/change1_eco.rst), sign-off ``frozen``
       figure ``nets_rerouted`` against its goal, sign-off ``routing`` and
       ``drc``
     - in place: in the release 1.1 run (runs/signoff_release_1_1.rst),
       whose change 1 layout equals run 3's of runs/change1_eco.rst byte for
       byte, the router reached 0 violations in every round, the clean-up
       left no new marker, sign-off's routing and DRC checks pass and
       ``nets_rerouted`` is 689 against a goal of at most 1,000; on a second
       layout of release 1.0 the clean-up left 8 markers on M2
       (runs/rebuild_order.rst), a weakness listed in the README
   * - C2
     - Repairing as the release's ECO rounds do adds and removes clock delay
       buffers, splits leaves and swaps register-file clock drivers, which
       fails the frozen clock tree, and repairs the whole design to 6 ps of
       margin where the release signed off at +4.3 ps of hold at FF, so hold
       buffers land on endpoints that the patch never touched.
     - medium
     - Only the changed cone is repaired: no clock change, every net outside
       the cone dont_touch, and margins that the release already meets
       (setup and hold to 0 ps).
     - sign-off ``frozen`` (clock tree kept) and the goals on
       ``cells_added`` and ``cells_moved``, the cone's slack before and after
       in runs/change1_eco.rst
     - in place: the frozen clock tree passes, 177 cells added, 152
       removed, none of the release's resized or moved, and the cone's slack
       went from +56.1 to +46.6 ps of setup at SS and from +6.3 to +8.6 ps
       of hold at FF (runs/change1_eco.rst, run 3; the release 1.1 run,
       runs/signoff_release_1_1.rst, built the same layout and passed the
       same checks)
   * - C3
     - Selecting a row by a new ``threshold_max_energy > length_threshold``
       comparison puts an 18-bit comparator in series on the start row's
       data path and its select, adds 20 to 40 cells and loads each of the 15
       threshold nets, which then become changed nets.
     - low
     - A row is taken when the registered ``row_long_found`` (the OR of
       ``threshold_long``, the same strict comparison) is set.
     - the ECO's cone size in runs/change1_eco.rst, ``test=shower_max,seed=7``
       on the patched RTL and the ECO netlist
     - in place: the patch adds no comparator, and the cone's fan-in holds
       no threshold net

Review of release 2.0
---------------------

Rows D1 to D5 come from the review of release 2.0, which covered the gated
register-file clocks, the spare cells, the frozen start and the register-file
model. The status of each row gives what the flow does, and the results come
with release 2.0's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - One clock gate per bank drives the same clock pin of both macros
       across the 16 um channel, two 25 fF pins and the wire (53 fF). The
       tree stage sizes gates by sink count and gives it an ``ICGx1``, with
       about 307 ps of slew at TT against the 60 ps limit, so the
       capacitance, slew and insertion checks fail.
     - high
     - One gate for each macro clock pin, 32 in all, each sized for its own
       load. The tree stage makes every one an ``ICGx8DC_ASAP7_75t_SL``
       (about 25 ps at TT into 27 fF) and sets it in the bank channel beside
       its pin, just outside the halo.
     - ``signoff run signoff/sfe_r2.toml --only timing`` (slew, capacitance
       and clock-pin slew), clock insertion and skew script
       (``scripts/clock_report.tcl``), at every corner
     - in place in the clock-tree stage of release 2.0. On the first full
       run's final layout sign-off's electrical and clock checks pass, with
       the worst clock-pin slew at TT 52.2 ps, and the clock report passes
       at every corner (runs/r2_first_run.rst). On release 2.0's
       layout sign-off's electrical and clock checks pass (clock-pin slew at
       TT 52.0 ps) and the clock report passes at every corner
       (runs/r2_release.rst); the clean run of commit 4c95628 had failed
       sign-off's slew limit on one data net, which the slew stage fixed
       (runs/r2_slew_stage.rst)
   * - D2
     - The gated register-file branches are given to the tree builder, which
       balances them to the registers, so the register files lose their
       lead. The hold lead at FF falls to about -4 ps against the +2 ps
       bound, and each of the 1,280 macro inputs needs a second hold cell.
       Treating the gate's CLK as a leaf instead puts the macro pins near
       345 ps, a lead of about -40 ps, because the gate's own 45 ps at SS
       exceeds the 29.5 ps lead.
     - high
     - The 32 gates' CLK pins are taken off ``clk`` before the tree is
       built, so the builder and its group balancing never see them. Each
       macro's two gates are then fed by a driver of their own, hung on a
       tap chosen for the lead less the gate's delay, and the first ECO
       round retunes each driver on the routed wires within the lead bounds
       (specification, Clocking).
     - clock insertion, skew and register-file lead script at every corner,
       ``signoff run signoff/sfe_r2.toml --only timing`` (hold at FF),
       hold-buffer census (``scripts/hold_buffers.tcl``)
     - in place in the clock-tree stage and the first ECO round of
       release 2.0. On the first full run's final layout the lead at SS is
       20.0 to 31.9 ps, the least hold lead at FF 4.8 ps against +2.5, and
       no hold buffer sits at a register-file input (runs/r2_first_run.rst);
       on release 2.0's layout the lead at SS is 19.9 to 31.9 ps,
       the least hold lead at FF 4.0 ps, and no hold buffer sits at a
       register-file input (runs/r2_release.rst)
   * - D3
     - Spare flip-flops with their clocks tied low are unclocked registers,
       so sign-off's constrained check, the clock report and the views
       fail. Added before the scan swap, the spares are swapped and stitched
       into the chains, about 7 dead flip-flops on each of the 16 chains.
     - high
     - The spare flip-flops' CLK is on ``clk`` before the tree is built, so
       they are ordinary sinks of the tree. The spares are added after the
       scan swap and before global placement, so they stay plain flip-flops
       off the chains. An early trial runs the spares through sign-off's
       structure, equiv and constrained checks, the scan shift and the clock
       report ahead of the full build.
     - spare census (``scripts/spare_census.tcl``), scan shift through
       every chain (``scripts/scan_shift.sh``), clock report,
       ``signoff run signoff/sfe_r2.toml`` (structure, equiv, constrained),
       the views' read-back
     - in place: the scan stage of release 2.0 adds the spares, and
       ``make signoff`` runs the census. In the early trial on the first
       placement, constrained, structure and equiv passed with no allowance
       for the spares, the scan shift passed once the project's scan check
       accepted the spare flip-flops by name, and the clock report counted
       them as sinks. On release 2.0's layout the census passes 8
       of 8, the scan shift passes through all 16 chains, and sign-off's
       structure, equiv and constrained checks pass (runs/r2_release.rst)
   * - D4
     - A frozen start taken from release 1.0's final database makes a clean
       build of release 2.0 rebuild release 1.0 first, 7.5 to 8 hours in
       all.
     - medium
     - The frozen start is a small committed DEF
       (``signoff/sfe_r2.frozen_start.def``) with release 1.0's die, core
       edge rows, macros and pins, written by ``scripts/frozen_start.tcl``
       from release 1.0's final database. The floorplan stage and sign-off's
       frozen check read it.
     - sign-off ``frozen`` (ports, pins, pin order and outline against the
       frozen start), floorplan check (``scripts/check_floorplan.tcl``)
     - in place in the floorplan stage of release 2.0. Sign-off's frozen
       check passed on the first full run's layout, on the clean run's,
       whose synthesis to GDS took 2 h 42 min from an empty folder
       (runs/r2_clean_run.rst), and on release 2.0's, 0 changes
       to ports, pins, pin order and outline (runs/r2_release.rst)
   * - D5
     - The register-file model flags a same-edge read and write of one entry
       by testing ``wclk`` at the ``rclk`` edge. With two gated clock nets,
       whose events come in either order within a time step, it misses the
       collision whenever the read clock's event comes first.
     - medium
     - The release 2.0 model records the time and address of each enabled
       edge of either clock and flags the collision when the two edges share
       a time, whatever their order, or when the other clock is already
       high with its enable on. A directed test forces the collision on
       both event orders.
     - ``scripts/regfile_collision.sh`` with the test in ``tests/regfile/``
       on both orders, and
       ``signoff run signoff/sfe_r2.toml --only gatesim`` with the
       release 2.0 model
     - in place: the test misses the read-first collision on the 1.x
       model and passes both orders on the release 2.0 model, which also
       checks the other clock's level, because Verilator may evaluate one
       clock's block before the other's edge is recorded

Review of change 2 (release 2.1)
--------------------------------

Rows E1 and E2 come from the review of change 2, the zero suppression built
from release 2.0's spare cells as a metal-only ECO. The status of each row
gives what the flow does, with the figures of the ECO's run on release 2.0's
layout (runs/change2_eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The spares' outputs were open through release 2.0's route, so other
       nets' M1 and M2 wiring may lie over their pins, and the clock leaf
       wires of each cluster's two flip-flops run beside the gates. A route
       with every other net held then cannot reach the pins (change 1's
       first held-wire route stopped at 73 to 134 violations for this
       reason), and freeing the covering nets would route clock nets again.
     - high
     - Before the goals are stated, the nets whose M1 or M2 wiring or V1 or
       V2 vias lie within 0.1 um of each spare are listed from release 2.0's
       layout (``eco/change2/spares.tcl``). A gate with a clock wire over it
       is never used, and a flip-flop only with its own clock net. The
       covering nets of the used spares are routed again with the changed
       nets, every other net, clock nets included, is held, and
       ``nets_rerouted`` is stated from that pin-access trial.
     - the trial route's violations, nets routed and clock nets among them
       (runs/change2_eco.rst); sign-off ``frozen`` with ``clock_tree`` and
       ``nets_rerouted`` against the stated goal; the clock report on the
       2.1 layout
     - in place: the trial routed 184 nets, none of them a clock net, and
       ended with 0 violations (1,083 after the router's first pass), and
       ``nets_rerouted`` is bounded at 220
   * - E2
     - The requirements say that each cluster yields one feature word to the
       sorter every 4 cycles, and the interface that exactly 32 words are
       sent, each with ``feature_valid`` high. With ``ZERO_SUPPRESS`` at 1 an
       empty cluster's word is not qualified, so the sorter takes no word for
       it.
     - low
     - The register's default keeps the requirement as in release 2.0, and
       every sign-off figure is taken at the default. The interface and the
       integration notes say what the sorter sees with the register at 1.
     - the bench's runs at the default against the locked goals, the run
       ``test=zero_suppress,seed=8`` with the register at 1, the interface's
       Feature output section
     - in place: every bench run but ``test=zero_suppress,seed=8`` keeps the
       register at 0, and that run fails on release 2.0's RTL and passes on
       release 2.1's
