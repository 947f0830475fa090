Hand-off views
==============

Run: ``make -f Makefile -f flow/views.mk views BUILD=build/views_dev
THREADS=4`` on copies of ``6_final.odb``, ``6_final.v``, ``6_final.spef``
and ``6_final.gds`` from ``build/sfe``, the final layout of the sign-off run
in runs/signoff_final.rst. The last run built every view and passed all 16
read-back checks in 21 min 10 s on a machine shared with other runs. The
ten OpenROAD sessions that build the views took 712 s and the checks 557 s.
An earlier run with the same scripts took 18 min 36 s and printed the same
figures. Every figure below comes from the last run unless it names
another.

Views
-----

All files are in ``$(BUILD)/views``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``sfe.gds``
     - layout as signed off
     - a copy of ``6_final.gds``
   * - ``sfe.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions then kept
       on M1 to M7 only
   * - ``sfe_slow.lib``, ``sfe_typical.lib``, ``sfe_fast.lib``
     - timing model in the functional mode at SS, TT and FF
     - ``write_timing_model``, one OpenROAD session per corner
   * - ``sfe_<corner>_early.lib``
     - the same model with early clock-to-output delays, for hold
     - the model's session, from the early and late arrival at each output
   * - ``sfe.v``
     - netlist without fill, decap and tap cells
     - ``write_verilog -remove_cells`` with the 30 masters of class
       ``CORE SPACER`` and ``CORE WELLTAP``
   * - ``sfe_physical.v``
     - netlist with every cell
     - ``write_verilog``
   * - ``sfe_slow.spef``, ``sfe_typical.spef``, ``sfe_fast.spef``
     - extracted wires
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
   * - ``sfe_func_<corner>.sdc``, ``sfe_shift_<corner>.sdc``
     - constraints of each mode at each corner, without the helper
     - ``write_sdc`` after reading the project SDC, one session per mode
       and corner, and in shift mode ``SE`` held at 0 on the clock gates

ASAP7 has one extraction rule set, so the three SPEF files are one
extraction written once and copied. They are identical, and they match
``6_final.spef`` apart from its date line, and ``sfe_physical.v`` is byte
for byte ``6_final.v`` (both compared by hand, with ``diff`` and ``cmp``).

Each SDC is written per corner because the project SDC picks its reference
register at the corner loaded, and the six sessions picked six different
registers. The port budgets are relative to that register's clock arrival,
so a chip team takes the file of the corner it times.

Read-back checks
----------------

``scripts/check_views.sh`` runs the checks one after another, each with its
log in ``$(BUILD)/logs``. A check passes only on a zero exit status and its
own PASS line, so a check that cannot read its input fails.

.. list-table::
   :header-rows: 1

   * - check
     - what it reads
     - result
   * - gds
     - ``sfe.gds`` against ``6_final.gds`` with ``cmp``
     - identical
   * - lef
     - the technology LEF and ``sfe.lef`` read into a fresh OpenROAD
       database, and ``6_final.odb`` in a second database
     - outline 240.192 x 150.120 um in both, 279 pins in both, every pin on
       the database's layer and edge (169 on M4 left, 73 on M4 right, 35 on
       M5 bottom), ``VDD`` and ``VSS`` with 7 M8 stripes each as in the
       database, obstructions on M1 to M7
   * - netlist
     - ``sfe.v`` and ``sfe_physical.v`` against ``6_final.v``, instance by
       instance, with the master and the nets of every pin
     - 107,458 instances and 362,898 pin connections equal, the 409,911
       fill and tap instances absent from ``sfe.v``, ``sfe_physical.v``
       equal in full
   * - spef
     - each SPEF read by OpenSTA onto ``sfe.v``, then
       ``report_parasitic_annotation -report_unannotated``
     - no net unannotated in any of the three
   * - sdc
     - each of the six SDC files read by OpenSTA onto ``sfe.v`` with the
       corner's libraries and SPEF, without the helper
     - no warning when read, ``check_setup`` as with the project SDC, worst
       slacks equal to the project SDC's (table below). The check now also
       fails on any unconstrained endpoint (see Shift mode and the clock
       gates)
   * - liberty
     - each model read by OpenSTA in a wrapper, against the flat netlist at
       the same corner
     - worst difference 0.49 ps at SS, 0.49 ps at TT, 0.45 ps at FF, within
       the 2 ps bound

The annotation report lists 739 driver pins at every corner. All of them
are outputs of the clock tree's dummy loads, which have no net, so the
check counts only listed pins that sit on a net.

Constraints
-----------

The reference figures come from the project SDC read in the build session
with the final database, propagated clocks and the same SPEF, and in shift
mode now also with the clock gate case of the written file. The written
files give the same worst slacks to within 0.01 ps. The shift rows below
predate that case.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - reference register
     - setup (ps)
     - hold (ps)
     - check_setup
   * - func
     - SS
     - ``gen_bank[7].u_bank.b0_word[86]$_DFF_P_``
     - -7.37
     - +13.61
     - clean
   * - func
     - TT
     - ``gen_bank[5].u_queue.older_word[356]$_DFF_P_``
     - +143.84
     - +6.26
     - clean
   * - func
     - FF
     - ``gen_bank[1].u_bank.read_data[82]$_DFF_P_``
     - +186.97
     - -1.36
     - clean
   * - shift
     - SS
     - ``gen_bank[0].u_queue.count[5]$_SDFF_PN0_``
     - +51.72
     - +32.80
     - 29,126 unconstrained endpoints
   * - shift
     - TT
     - ``u_crossbar.occupancy[33]$_SDFF_PN0_``
     - +138.07
     - +17.91
     - 29,126 unconstrained endpoints
   * - shift
     - FF
     - ``u_reset_sync.second_stage$_DFF_P_``
     - +182.34
     - +9.68
     - 29,126 unconstrained endpoints

The functional figures round to those of the sign-off run. The shift
figures do not (the sign-off has +56.1 ps setup at SS and -1.4 ps hold at
FF). They leave out the registers behind the clock gates, which OpenSTA did
not time with these files (next section) and sign-off's timing does.

Shift mode and the clock gates
------------------------------

In shift mode ``scan_en`` is held at 1, and so is the ``SE`` pin of each of
the 115 clock gates (18 ``ICGx1`` and 97 ``ICGx2``, SLVT). An ASAP7 ICG
cell has three ``CLK`` to ``GCLK`` arcs in the installed Liberty files:

.. list-table::
   :header-rows: 1

   * - arc
     - edges
     - condition
   * - enabled gate
     - fall
     - ``(ENA) + (!ENA * SE)``
   * - disabled gate
     - fall
     - ``(!ENA * !SE)``
   * - unconditional
     - rise and fall
     - none

With ``SE`` at 1 the first condition is true whatever ``ENA`` is. OpenSTA
then disables the unconditional arc, because it lets a true conditional arc
between the same pins replace the unconditional one, and that arc is the
only one with a rising edge. No rising edge reaches ``GCLK``, and the
registers behind the gates are neither launched nor captured. An earlier
version of this record put the untimed endpoints down to OpenSTA passing no
clock through any ICG whose ``SE`` is 1, with sign-off timing them all the
same. The cause is narrower. The installed ``signoff`` command times with
its own copy of the SEQ Liberty files, which differs from the installed
files only in leaving this condition out of the ten ICG cells' falling arcs
(compared with ``diff`` for the nine SS, TT and FF files of the three
threshold-voltage flavours, ten lines each). With the condition gone the
enabled-gate arc is unconditional, nothing disables the other one, and
every register is timed.

Confirmed in a stock OpenSTA session (``sta`` 3.1.0, 4 threads) on the
release run's ``sfe.v`` and SPEF (runs/signoff_release.rst), with the
installed cell libraries and then with a copy of the nine SEQ files edited
to leave the condition out, kept in the build folder only. The count is
that of ``check_setup -unconstrained_endpoints``, out of 35,668 endpoints.
"Release" is the release run's written SDC, "new" the one written now.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - release, installed
     - release, condition removed
     - new, installed
     - new, condition removed
   * - func
     - SS, TT, FF
     - 0
     - 0
     - 0
     - 0
   * - shift
     - SS
     - 29,126
     - 0
     - 0
     - 0
   * - shift
     - TT
     - 29,126
     - 0
     - 0
     - 0
   * - shift
     - FF
     - 29,126
     - 0
     - 0
     - 0

The functional files are unchanged, byte for byte. The shift setup slack
stays at +48.94 ps (SS), +136.77 ps (TT) and +178.01 ps (FF) in every case,
since its worst path is the reset bound. Hold in shift mode with the
registers behind the gates included is +7.77 ps (SS), +5.33 ps (TT) and
+2.56 ps (FF), against +29.97, +18.50 and +10.49 ps with them left out. The
worst is the ``SI`` pin of ``gen_lane[1].u_lane.l0_word[38]`` at FF. Every
timed case also leaves 773 endpoints without a required time (774 for
hold), the same in both modes and with either Liberty set. They are the
outputs of the clock tree's 757 dummy loads, which have no net, the 16
register file ``wclk`` pins, and for hold the reset synchronizer's first
stage, whose hold is a false path. The untimed shift case left 33,775
without one.

The fix is in ``flow/views_sdc.tcl``. In the shift session it finds every
``ICG*`` instance whose ``SE`` is at 1 and appends to the written file a
block named ``Clock gates`` that gives the reason and holds ``SE`` at 0 on
those 115 pins with ``set_case_analysis``. The session applies the same
case before it records the check's reference figures. ``ENA`` stays
unknown, so OpenSTA disables none of the three arcs. In silicon ``SE`` at 1
sets the gate's latch while ``CLK`` is low, so ``GCLK`` follows ``CLK``.
The rising edge, which clocks every register behind the gates, takes the
unconditional arc with ``SE`` at 0 just as it does with ``SE`` at 1 in the
Liberty without the condition. The ``ENA`` setup and hold checks take their
``!SE`` tables instead of the unconditional ones, and the two are equal in
every ICG cell of the kit. Only the falling ``GCLK`` edge differs, since it
may also take the disabled-gate arc. In the ``ICGx1`` and ``ICGx2`` SLVT
tables that arc is up to 10.5 ps faster and 0.6 ps slower than the enabled
one, which equals the unconditional arc's fall. Every register behind the
gates captures on the rising edge, and the setup and hold slack of all
35,668 endpoints was identical at every corner between the installed files
with ``SE`` at 0 and the edited copy with ``SE`` at 1. Apart from the
appended block the written shift files are byte for byte the release's.

OpenSTA warns once per pin that the case value differs from the 1 that
``scan_en`` propagates (warning 1521), 115 times in all. The read-back
check expects exactly the warnings of the build session.
``scripts/views_shift_gates.tcl`` reads the written shift files, counts the
unconstrained endpoints, then removes the case so that ``SE`` takes the 1
from ``scan_en`` and counts again. It gave 0 and 29,126 at SS and at FF,
so this OpenSTA still needs the case.

The read-back check now counts the unconstrained endpoints of each written
SDC with the installed cell libraries, in both modes at every corner, and
fails when there is any. It parses every line of ``check_setup
-verbose -unconstrained_endpoints``, which must be the count or one of the
endpoints it lists. It then compares the full ``check_setup`` report with
the build session's, after writing OpenROAD's warning prefix as OpenSTA's.
Run once with the release run's views and build session reports, the
inputs on which the old check passed::

    check_views sdc: func at slow, 0 of 35668 endpoints unconstrained
    check_views sdc: shift at slow, 29126 of 35668 endpoints unconstrained
    check_views sdc: FAIL: 29126 endpoints unconstrained in shift mode at slow
    check_views: FAIL, 3 passed, failed: sdc_shift_slow sdc_shift_typical sdc_shift_fast

With the new files every SDC check passed (Release layout with the clock
gate case below).

Timing model against the flat netlist
-------------------------------------

Both sides are timed in OpenSTA with the same constraints, taken from the
written functional SDC of the corner. OpenSTA sets port delays and derates
aside while it writes a model, so the comparison drops them too, along with
the driving cells, keeps the 4 fF output loads, and puts every port at zero
delay from ``clk``. The flat side is ``sfe.v`` with the corner's cell
libraries and SPEF. The model side is one instance of ``sfe`` in a wrapper
with the same ports. The check compares the slack of each port, which is
setup and hold at the 184 lane and scan inputs and setup at the 90 outputs.

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, setup and hold (ps)
     - outputs, setup (ps)
     - worst output
     - output hold not modelled (ps)
   * - SS
     - 0.00
     - 0.49
     - ``feature_data[37]``
     - up to 136.2
   * - TT
     - 0.00
     - 0.49
     - ``feature_data[37]``
     - up to 106.3
   * - FF
     - 0.00
     - 0.45
     - ``feature_data[37]``
     - up to 90.1

Lines from the SS check::

   check_views liberty: lane_valid             setup      668.93     668.93       0.00  lane_valid[0]
   check_views liberty: lane_data              hold      -131.72    -131.72      -0.00  lane_data[96]
   check_views liberty: feature_data           setup      560.91     561.40       0.49  feature_data[37]
   check_views liberty: worst difference 0.49 ps at slow, limit 2.0 ps

The bound is 2 ps. The input arcs are the flat timing itself and agree to
the last digit. The output arcs are rebuilt from the driving cell's delay
table over load rather than from the routed wire, which moves them by less
than half a picosecond at 4 fF. Two picoseconds leaves room for that and is
small against the 30 ps setup uncertainty, while the SS model read as the
FF one is off by up to 229 ps.

The model carries one clock-to-output delay per arc, the late one, so it
overstates hold slack at the outputs by up to 136 ps. The chip must time
hold at these outputs from the flat netlist or the written SDC's output
budgets. ``rst_n`` and ``scan_en`` are left out of the comparison, since
``rst_n`` is asynchronous with a max-delay bound and ``scan_en`` is held at
0 in the functional mode.

Choices and traps
-----------------

The project SDC sets a driving cell on every input, ``BUFx4`` on ``clk``
and ``BUFx2`` on the rest. The model session reads the written functional
SDC with every ``set_driving_cell`` line removed, for the data inputs as
well as the clock, because the chip times its own drivers. A trial model
at SS written with the driving cells kept (not part of the views) had
clock-tree arcs 30 to 34 ps later, every clock-to-output arc 33.5 to 35.5
ps later, setup arcs moved by -27.3 to +6.8 ps and hold arcs by -2.5 to
+30.4 ps.

Each model is written in its own session with only its corner loaded. The
model carries no on-chip-variation derate, since OpenSTA sets the derates
aside while writing it. The zero difference at the inputs against a flat
analysis without derates confirms that, and the chip applies its own
derates to the block.

The abstract from ``write_abstract_lef`` also blocked M8 and the six
threshold-voltage implant layers. M8 holds only the ``VDD`` and ``VSS``
stripes, which are pins, so ``flow/views.tcl`` keeps the obstructions on M1
to M7 and drops the rest. The tool's blocked area ends at y = 147.107 um,
3.0 um below the top edge, which has no pins. The highest route point in
``6_final.def`` is at y = 147.084 um (read by hand from the DEF), so the
strip above holds no wire of the block.

Bad inputs
----------

Each check was run once on a bad copy of its input, by hand with
``VIEWS_DIR`` pointing at a folder of good views with one file replaced and
``VIEWS_ONLY`` naming the check.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - gds
     - ``sfe.gds`` cut to 1,000,000 bytes
     - FAIL, ``cmp`` reports the early end
   * - lef
     - pin ``lane_valid[0]`` removed
     - FAIL, 278 pins against 279, ``pin lane_valid[0] is missing from the
       LEF``
   * - netlist
     - pin ``A`` of ``input8014`` moved from ``net8328`` to ``net8329``
     - FAIL, one difference, naming the instance
   * - spef
     - the ``*D_NET`` of ``net8328`` removed from ``sfe_slow.spef``
     - FAIL, one net unannotated (driver ``hold8345/Y``)
   * - sdc
     - one reference pin renamed to ``b0_word[860]`` in
       ``sfe_func_slow.sdc``
     - FAIL, OpenSTA error 130, pin not found
   * - sdc
     - the project ``flow/sfe_func.sdc`` in place of the written file
     - FAIL, the file still sources another
   * - liberty
     - ``sfe_slow.lib`` in place of ``sfe_fast.lib``
     - FAIL, worst difference 228.92 ps, 456 port checks over the bound
   * - sdc
     - the release run's ``sfe_shift_<corner>.sdc``, without the clock gate
       case, with that run's build session reports
     - FAIL at every corner, 29,126 of 35,668 endpoints unconstrained (the
       functional files of the same run pass)
   * - make
     - a build folder without ``6_final.odb``
     - stops at once with ``6_final.odb is missing, build it with make
       final``

Not checked
-----------

The GDS is compared as a copy and not read back or run through DRC. The LEF
check compares each pin's layer and edge but not its exact shape, and the
obstructions by layer but not by extent. The netlist check compares
connectivity by name, and no formal equivalence was run. The shift-mode SDC
files time the falling edge of the gated clocks with the disabled-gate arc
as well, and the clock gates' minimum pulse width checks were not compared
between the two Liberty sets. The timing
model covers the functional mode at a 4 fF load only. Before commit
b4a9990 it carried no early clock-to-output delay, so output hold was not
modelled (see Early timing model below). The views were built from a copy of the final layout in
``build/views_dev``, not in ``build/sfe``.

Closure layout
--------------

``make views`` ran inside the clean ``make signoff`` of commit 8cd6bbd on its
final layout (runs/signoff_closure.rst), at 8 threads, in ``build/sfe``. All
16 read-back checks passed. Excerpts of the check logs::

    check_views lef: outline 240.192 x 150.120 um in the LEF, 240.192 x 150.120 um in the database
    check_views lef: 279 pins in the LEF, 279 in the database
    check_views netlist: sfe.v: 104403 instances, 356770 pin connections, 0 differences
    check_views sdc: func at slow, setup 18.96 ps (project 18.96), hold 18.66 ps (project 18.66)
    check_views sdc: func at fast, setup 176.81 ps (project 176.81), hold 4.62 ps (project 4.62)
    check_views liberty: worst difference 0.46 ps at slow, limit 2.0 ps
    check_views liberty: worst difference 0.46 ps at typical, limit 2.0 ps
    check_views liberty: worst difference 0.44 ps at fast, limit 2.0 ps
    check_views liberty: output hold not modelled, the model's one clock-to-output delay is up to 89.10 ps later than the early arrival

The shift-mode constraints read back with the same untimed endpoints as the
project's own (the check required the same ``check_setup`` output). The
cause is given in Shift mode and the clock gates.

Run A and layout B
------------------

``make views`` ran at the end of run A, the clean ``make signoff`` of commit
aeeefd7 (runs/signoff_balance.rst), at 8 threads in ``build/sfe``. All 16
read-back checks passed. The Liberty models' port arcs agreed with flat
timing within 0.48 ps at SS and TT and 0.44 ps at FF; the written
constraints gave the project constraints' slacks exactly at every mode and
corner (func SS setup -2.14 ps, the layout's own miss). The model's one
clock-to-output delay lies up to 161.36 ps (SS), 121.21 ps (TT) and
96.21 ps (FF) after the early arrival, since output hold is not modelled.

``make views`` on layout B, in the clean clone of commit e93baec that signed
it off, at 8 threads: all 16 checks passed, with the Liberty models within
0.48 ps of flat timing at SS and TT and 0.44 ps at FF, and the written
constraints equal to the project's at every mode and corner (func SS setup
+10.43 ps, func FF hold +4.29 ps).

Release run
-----------

``make views`` ran at the end of the release run, the clean ``make signoff``
of commit b4a9990 (runs/signoff_release.rst), at 8 threads in ``build/sfe``,
with the early models of the section below. All 16 read-back checks passed
in 12 minutes with the views. The written constraints gave the project
constraints' slacks exactly at every mode and corner (func SS setup
+10.43 ps, func FF hold +4.29 ps), and the late and early Liberty models
agreed with flat timing within 0.48 ps at every port, setup and hold::

    views: wrote sfe_slow_early.lib, 180 output tables moved up to 185.45 ps earlier
    views: wrote sfe_typical_early.lib, 180 output tables moved up to 131.17 ps earlier
    views: wrote sfe_fast_early.lib, 180 output tables moved up to 101.80 ps earlier
    check_views liberty: lane_ready             hold       457.20     456.92      -0.28  lane_ready
    check_views liberty: feature_data           hold       406.46     406.01      -0.45  feature_data[66]
    check_views liberty: worst difference 0.48 ps at slow, limit 2.0 ps
    check_views liberty: worst difference 0.48 ps at typical, limit 2.0 ps
    check_views liberty: worst difference 0.48 ps at fast, limit 2.0 ps
    check_views: PASS, 16 checks

Early timing model
------------------

``write_timing_model`` writes one clock-to-output delay per arc, the late
one, so the model read alone overstated hold slack at the outputs by up to
96.21 ps at FF (run A). From commit b4a9990 the model's session also
measures, without derates as in the model, the late and the early arrival
of each output's rising and falling edge on the flat netlist, and writes
``sfe_<corner>_early.lib``: the same library with each output's
``cell_rise`` and ``cell_fall`` tables moved earlier by that difference.
The Liberty check reads the late file with ``read_liberty -max`` and the
early one with ``-min``, and now compares setup and hold at every port.

Trial on layout B at FF, the model session and the check run by hand on a
copy of ``flow/`` and ``scripts/`` with the new steps::

    views: wrote sfe_fast_early.lib, 180 output tables moved up to 101.80 ps earlier
    check_views liberty: lane_ready             hold       267.54     267.24      -0.30  lane_ready
    check_views liberty: feature_valid          hold       259.54     259.13      -0.41  feature_valid
    check_views liberty: feature_data           hold       246.07     245.59      -0.48  feature_data[66]
    check_views liberty: scan_out               hold       289.69     289.31      -0.38  scan_out[15]
    check_views liberty: worst difference 0.48 ps at fast, limit 2.0 ps

The largest moves are at ``lane_ready`` (96.4 ps rising, 101.8 ps falling)
and ``feature_valid`` (68.8 and 75.2 ps), which several registers reach
through logic. The feature data and scan outputs, each driven by one
register, move by 8.4 to 13.7 ps, which comes from the smaller pin
capacitances of the early analysis along the clock tree and the data path.
The late file is byte for byte the one written before the change.

Seen to fail: the late file renamed in place of ``sfe_fast_early.lib`` gave
``worst difference 96.06 ps at fast`` and ``90 port checks differ by more
than 2.0 ps``, and the check failed.


Output load probe
-----------------

The check compares the models with flat timing at the 4 fF output load of
the constraints. A probe on the release run's views, with the check run by
hand from a copy of ``scripts/`` whose comparison constraints set a larger
load on every output, measured how the output arcs hold up beyond it:

.. list-table::
   :header-rows: 1

   * - load
     - corner
     - worst difference, outputs (ps)
     - result against the 2 ps bound
   * - 20 fF
     - SS
     - 1.82
     - within
   * - 20 fF
     - FF
     - 1.80 (setup), 1.55 (hold)
     - within
   * - 60 fF
     - FF
     - 6.60 (setup), 6.39 (hold)
     - over at 180 output checks

At every load the models' clock-to-output delays are a little shorter than
flat timing's, late and early alike, so the chip reads slightly more setup
slack (optimistic) and slightly less hold slack (safe) at its receiving
registers. Up to 20 fF the error stays under 2 ps. Time heavier
output loads from the netlist and SPEF. The input arcs did not move with the
output load.


Release layout with the clock gate case
---------------------------------------

``make views BUILD=<folder> THREADS=4`` ran on copies of the release run's
``6_final.odb``, ``6_final.gds``, ``6_final.def``, ``6_final.v`` and
``6_final.spef`` in a separate build folder, with the new shift constraints
and read-back check. All 16 checks passed in 22 min 35 s, of which the ten
OpenROAD sessions took 806 s. Every view is byte for byte the release run's
except the shift SDC files, which gain the ``Clock gates`` block, and the
SPEF date line. Lines from the run::

    views: wrote sfe_shift_slow.sdc, SE held at 0 on 115 clock gates
    check_views sdc: shift at slow, 0 of 35668 endpoints unconstrained
    check_views sdc: check_setup gives 115 lines, 115 of them case value warnings (1521), the build session 115
    check_views sdc: shift at slow, setup 48.94 ps (build session 48.94), hold 7.77 ps (build session 7.77)
    check_views sdc: shift at fast, setup 178.01 ps (build session 178.01), hold 2.56 ps (build session 2.56)
    check_views liberty: worst difference 0.48 ps at slow, limit 2.0 ps
    check_views: PASS, 16 checks

The functional checks gave 0 unconstrained endpoints and the release run's
slacks at every corner (SS setup +10.43 ps, FF hold +4.29 ps).

Change 1 layout
---------------

``make views VIEWS_BUILD=build/change1 THREADS=8`` on run 3 of the change 1
ECO (runs/change1_eco.rst) passed all 16 read-back checks. Every SDC check
found 0 of 35,668 endpoints unconstrained in both modes at SS, TT and FF, and
the Liberty models agreed with flat timing within 0.33 ps at every corner.
Lines from the run::

    views: sfe_func_slow.sdc gives setup 13.14 ps, hold 11.26 ps
    views: sfe_func_fast.sdc gives setup 183.56 ps, hold 3.80 ps
    check_views sdc: shift at fast, setup 185.32 ps (build session 185.32), hold 3.80 ps (build session 3.80)
    check_views liberty: worst difference 0.33 ps at fast, limit 2.0 ps
    check_views: PASS, 16 checks

The release 1.1 run (runs/signoff_release_1_1.rst) built the same layout and
its ``make views`` passed the same 16 checks with the same figures (within
0.33 ps at every corner, 0 of 35,668 endpoints unconstrained in both modes);
those are the views of release 1.1. Run 2's views had passed the same 16
checks.
