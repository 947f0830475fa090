Release 2.0: how the checks see the spare cells
===============================================

Release 2.0 adds 56 clusters of spare cells before global placement. Each
cluster holds 12 LVT cells, two of them ``DFFHQNx1`` flip-flops, with every
data input on the cluster's tie net and every other output open. The
flip-flops take ``clk`` before the tree is built, and the spares go in after
the scan swap, so they stay plain flip-flops off the chains (Danville-SFE
specification, Spare cells). Before the first full run, the checks that could
trip on them were run on the first placement of release 2.0 (``make
r2-place``, build/r2/3_3_place.odb) and on its first clock tree
(build/r2/4_1_cts.odb).

Sign-off checks
---------------

``signoff run signoff/sfe_r2.toml --early build/r2/3_3_place.odb`` judged the
constraints on the placed design::

    PASS  exceptions   3 of 3 items passed, 245 s
    PASS  constrained  19 of 19 items passed, 246 s
    PASS  sdc          20 of 20 items passed, 246 s
    figures: timed_endpoints=69854 exceptions=3 excepted_endpoints=4 max_delays_ns=0.4

Release 1.0's sign-off timed 69,790 endpoints. The 64 more were not broken
down by endpoint. No spare is reported unconstrained.

A scratch copy of the configuration with ``files.odb`` pointed at the placed
database ran the netlist checks::

    PASS  structure    6 of 6 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 67 s
            note: compared only with scan_en = 0

The structure check reports no constant output, unread input or undriven net
for the spares, so the configuration needs no ``[[allow]]`` entry for them.
Equivalence holds with the spares' open outputs and tied inputs in the layout
netlist.

Scan shift
----------

``scripts/scan_shift.sh build/r2/3_3_place.odb`` first failed::

    scan: 16714 of 16714 scan flops on 16 traced chains, 1044 to 1045 long
    scan: FAIL 112 flops without scan, e.g. spare_c0_dff0

The chains were right; the script took every plain flip-flop other than the
reset synchronizer as a miss. It now accepts flip-flops named
``spare_c<k>_dff<n>`` off the chains and still fails on any other plain
flip-flop. The same run then passed::

    scan: 16714 scan flops, 16714 on chains, off chains: u_reset_sync.first_stage$_DFF_P_, u_reset_sync.second_stage$_DFF_P_ and 112 spare flip-flops
    scan: PASS

Clock report
------------

``scripts/clock_report.tcl`` on the first tree counted the spares among the
sinks (16,828 flip-flops: 16,714 scan flip-flops, the two synchronizer stages
and 112 spares) and timed every one of them::

    corner     flop min   flop max  flop skew    all min    all max   all skew
    slow          288.9      341.9       53.0      270.3      341.9       71.5
    typical       217.3      259.9       42.6      205.0      259.9       54.9
    fast          180.5      217.7       37.2      171.0      217.7       46.7

Insertion and skew were within 350 ps and 80 ps. The report failed on the
register-file hold lead at the fast corner, which was under its 2 ps bound at
seven macros (down to -12.0 ps at bank 3's macro a). That is the tree's
register-file branches, not the spares; the record of the first full run
follows it up.

Result
------

The spares need no entry in the sign-off configuration. The project's scan
check needed one change, which names them. They count as ordinary sinks in
the clock report.
