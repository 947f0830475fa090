Scan enable timing in sign-off
==============================

What was wrong
--------------

The constraints shared by both modes (``flow/sfe_common.sdc``) set
``set_case_analysis $scan_enable [get_ports scan_en]``: 0 in ``func`` and 1
in ``shift``. A port under case analysis starts no timing path, so the input
delays on ``scan_en`` constrained nothing in either mode, and no sign-off of
releases 1.0 to 2.0 timed ``scan_en``: not its setup, not its hold, and not
the clock-gating checks at the clock gates' test-enable pins. The flow's
repair read the functional constraints with the case removed and the setup
from ``scan_en`` cut, so the tree was built and its hold repaired at the
functional settings, but the shift-mode analysis never saw it.

The check
---------

``scripts/scan_en_timing.tcl`` (one corner a session) walks the ``scan_en``
tree from its port through buffers and inverters to its loads, reads the
shift-mode constraints on the extracted layout and fails unless every load
is timed for setup and for hold with no negative slack. It prints the worst
paths from the port. ``scripts/signoff.sh`` runs it at the slow and fast
corners, so every ``make signoff`` now runs it on release 2.0's and release
2.1's layouts.

On the unchanged constraints
----------------------------

With the shift constraints of commit c274ac4 (the case on ``scan_en``
still set), on release 2.0's final layout as the run below rebuilt it
(``build/r2/6_final.odb`` with its extracted ``6_final.spef``), the check
found no path from the port at either corner::

    scan_en_timing: slow, scan flip-flop SE: 16714 pins, 0 timed for setup
    scan_en_timing: slow, scan flip-flop SE: 16714 pins, 0 timed for hold
    scan_en_timing: slow, clock gate SE: 147 pins, 0 timed for setup
    scan_en_timing: slow, clock gate SE: 147 pins, 0 timed for hold
    No paths found.
    No paths found.
    scan_en_timing: slow: FAILED: 16714 scan flip-flop SE pins untimed for setup; ... (16861 loads behind 1350 tree cells)

and the same four counts and ``No paths found.`` at the fast corner. The
two ``No paths found.`` lines are ``report_checks -from [get_ports scan_en]``
for setup and for hold.

The check was also seen failing on a bad layout: on release 2.0's scan
stage (``2_4_scan.odb``, wires estimated from placement), before any buffer
tree, the current constraints time all 16,861 loads and give -58,654.7 ps of
setup slack on one net of 16,861 loads, and the check fails on it.

The change
----------

Commit bc9cc76: ``flow/sfe_shift.sdc`` removes the case on ``scan_en``
after reading the shared constraints (``unset_case_analysis``). The
functional mode keeps ``scan_en`` at 0. With the case gone, the shift mode
times ``scan_en`` with the tester's budget of the locked limits (input delay
0 to 2 ns, a fifth of the 10 ns period) to the ``SE`` pin of every scan
flip-flop and every clock gate. The scan muxes and clock gates take either
value, so the functional paths are timed at 10 ns in that mode too, and the
clock gates' rising clock edge takes their unconditional arc, as in the
``func`` mode. Commit e5dfb0c writes the hand-off views' shift constraints
without holding any clock gate's ``SE`` (``flow/views_sdc.tcl`` stops if the
shift mode holds one constant), which their former remedy for gates held at
1 needed. ``scripts/views_shift_gates.tcl``, the probe of that remedy,
stays in the tree for views written at commit c274ac4 and fails on the
current ones.

No layout stage reads ``flow/sfe_shift.sdc`` or ``flow/views_sdc.tcl``, and
the flow settings and the shared constraints changed in comments only.
``make release1-unchanged`` and ``make release2-unchanged`` now judge each
changed file with ``scripts/release_file_same.sh`` and list these four; the
script was seen failing on a code line added to ``flow/pdn.tcl``.

At global route
---------------

Before the clean run, the check ran on release 2.0's global-routed
database of that run (``5_1_grt.odb``, wires from placement): every load
timed, setup at least 4,585.6 ps (SS), hold at least +11.55 ps (FF, a lane
register's ``SE``) and +39.85 ps (SS); clock-gate hold at least +195.5 ps
(FF).

Slack per corner after the change
---------------------------------

From the clean ``make signoff THREADS=8`` of commit be61802 (below), the
logs ``build/signoff_logs/sfe_r2/scan_en_{slow,fast}.log`` and
``build/signoff_logs/sfe_change2/scan_en_{slow,fast}.log``. Every one of the
16,714 scan flip-flop ``SE`` pins and 147 clock-gate ``SE`` pins (the 32
register-file gates among them) is timed for setup and hold at both
corners, behind the 1,350 cells of the tree.

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - flip-flop SE setup (ps)
     - flip-flop SE hold (ps)
     - clock-gate SE setup (ps)
     - clock-gate SE hold (ps)
   * - release 2.0
     - slow
     - +4,406.3
     - +32.26
     - +4,729.4
     - +337.9
   * - release 2.0
     - fast
     - +5,910.3
     - +7.95
     - +6,080.7
     - +193.8
   * - release 2.1
     - slow
     - +4,406.0
     - +32.62
     - +4,729.1
     - +338.2
   * - release 2.1
     - fast
     - +5,910.0
     - +8.02
     - +6,080.4
     - +193.8

The least hold slack is at the fast corner on a lane register, two buffers
from the port (release 2.0, fast), as the check printed it::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: gen_lane[3].u_lane.l0_word[22]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          169.5  169.5   clock network delay (propagated)
                            0.0  169.5 v input external delay
         1    0.7    5.0    1.0  170.6 v scan_en (in)
         3    6.8   22.8   17.6  188.2 v input8269/Y (BUFx2_ASAP7_75t_R)
        13   16.1   12.6   24.8  212.9 v load_slew1399/Y (BUFx16f_ASAP7_75t_R)
                    13.0    1.2  214.2 v gen_lane[3].u_lane.l0_word[22]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                 214.2   data arrival time

                            0.0    0.0   clock clk (rise edge)
                          194.2  194.2   clock network delay (propagated)
                            8.0  202.2   clock uncertainty
                            0.0  202.2   clock reconvergence pessimism
                                 202.2 ^ gen_lane[3].u_lane.l0_word[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            4.0  206.2   library hold time
                                 206.2   data required time
    -------------------------------------------------------------------------
                                 206.2   data required time
                                -214.2   data arrival time
    -------------------------------------------------------------------------
                                   8.0   slack (MET)

No ECO was needed: no ``scan_en`` path misses at either corner.

Sign-off
--------

In the same run, ``signoff run --record`` gave ``SIGNOFF PASS`` for
``sfe_r2`` and ``sfe_change2`` (30 checks each) with the new shift
constraints. The shift mode's worst slacks did not move (release 2.1: setup
SS +34.0, TT +124.9, FF +171.9 ps; hold +4.6 ps at FF as in the ``func``
mode), and sign-off's ``timed_endpoints`` rose by the 16,861 ``scan_en``
loads on each layout (release 2.0 69,854 to 86,715; release 2.1 69,858 to
86,719). The hand-off views of release 2.1 write each
``sfe_shift_<corner>.sdc`` with no case analysis, and their read-back check
passes (16 of 16; every endpoint timed).

Weakness: the hand-off Liberty models are of the ``func`` mode, in which
``scan_en`` is held low, so the shift-mode timing of ``scan_en`` is handed
off in the shift SDC with the netlist and SPEF, not in the models.
