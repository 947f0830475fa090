Placement with the prefix adders: choice of the ABC script
==========================================================

Runs: ``make place`` at commit 9a735a2 (prefix adders in the banks) with the
two ABC scripts of the platform, 8 threads for the area script and 6 for the
speed script. Same corner, derates and uncertainty as the first placement.

Result
------

.. list-table::
   :header-rows: 1

   * - ABC script
     - synthesized cells
     - stage
     - WNS (ps)
     - TNS (ps)
     - utilization
     - SLVT share
     - overflow
   * - area (``ABC_AREA = 1``)
     - 98,289
     - ``3_1_gpl``
     - +75.2
     - 0
     - 57%
     - 15.8%
     - 0
   * - area (``ABC_AREA = 1``)
     - 98,289
     - ``3_3_place``
     - +75.8
     - 0
     - 57%
     - 15.6%
     - 0
   * - speed
     - 82,415
     - ``3_1_gpl``
     - -169.5
     - -56,077.9
     - 59%
     - 6.7%
     - 0

The speed run was stopped after global placement, because its worst paths
were again the accumulate loop, with the ripple chain back in place::

    239.8  gen_bank[5].u_bank.u_regfile_b.u_macro/rdata_out[18]
    356.4  _124452_/Y (MAJx2_ASAP7_75t_SL)
    ...
    966.8  _124482_/Y (MAJx2_ASAP7_75t_SL)
    -169.5 slack (VIOLATED)

With the area script the same path keeps the prefix tree (about ten
``AO21`` levels) and ends with the saturation select, which fans out to 16
bits::

    239.8  ^ gen_bank[0].u_bank.u_regfile_a.u_macro/rdata_out[0]
    391.1  v _148662_/Y (MAJx2_ASAP7_75t_R)
    635.0  v _148735_/Y (AO21x1_ASAP7_75t_SL)
    771.6  ^ _148750_/Y (NAND2x2_ASAP7_75t_SL)   fanout 16
    814.1  v gen_bank[0].u_bank.s_sum[14]$_SDFF_PP1_/D
            75.8   slack (MET)

Diagnosis and decision
----------------------

The speed script restructures the whole netlist (``&dch``, ``&synch2``,
``&if``), and with the macro outputs seen as arriving at the clock edge it
rebuilds the prefix carries as ripple chains. The area script (``strash``,
``dch``, ``map -B 0.9``) maps the structure that it is given and keeps the
prefix tree. It costs 19% more cells and 8% more cell area, and keeps the SLVT
share far below the 35% limit. The flow keeps ``ABC_AREA = 1``.

The placed design meets the trial bar (WNS no worse than -47 ps) with 75.8 ps
to spare. The worst hold slack before the clock tree is -4.3 ps, on a lane
input, and is left to the repair after the tree.

Layout
------

.. image:: sfe_place.png

The picture highlights each unit in its own colour. The centres of the
named registers of each unit, read from ``3_3_place.odb``, place them as
follows.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - centre (um)
     - x range (um)
   * - lanes
     - 1,076
     - (33, 74)
     - 5 to 91
   * - configuration
     - 501
     - (25, 74)
     - 5 to 44
   * - crossbar control
     - 84
     - (98, 76)
     - 78 to 124
   * - queue storage
     - 6,816
     - (102, 75)
     - 41 to 177
   * - banks
     - 6,072
     - (137, 75)
     - 51 to 204
   * - reduction slices
     - 997
     - (133, 73)
     - 56 to 214
   * - east end
     - 400
     - (181, 65)
     - 43 to 234
   * - feature pipeline
     - 1,908
     - (219, 83)
     - 175 to 234

The macro rows run from x 78.6 to 210.3 um. Three units sit away from their
planned regions: the queue storage leans to the west half of the middle band,
nearer the lanes that feed it, the crossbar control sits at the mouth of the
macro rows rather than beside the lanes, and the configuration registers sit
in the west beside the lanes that write them instead of in the east. Timing
and congestion do not call for fences yet, and the ready loop closes. Global
routing uses 21.6% of the resources (M2 37.8%, M3 36.9%, M4 22.5%, M5 9.8%,
M6 8.3%, M7 0.8%) with no overflow.

.. image:: sfe_place_congestion.png

The global-route congestion map of the same database (macros in red as
blocked) shows the densest routing over the queue storage in the west half of
the middle band, where the broadcast bus from the lanes meets the queues, and
no tile over capacity.
