Danville-SFE integration notes
==============================

Danville-SFE is one flat ASAP7 block (top module ``sfe``) between the
clustering block and the sorter of one endcap sector, and the ASIC carries six
instances of it. Release 2.0 contains about 98,000 synthesized standard cells,
672 spare cells and sixteen ``fakeregfile_128x64`` register-file macros, and
it runs on one clock at 1.06 GHz. The port behaviour and the port budgets are
given in the Danville-SFE interface. These notes cover what you need to place,
clock, reset, test and power release 2.0 of the block in the chip.

Release 2.0 takes the place of release 1.1 in the chip. Its outline, pins and
pin order are release 1.0's, and its ports behave exactly as release 1.1's.
The block itself is laid out afresh, so every figure measured on its layout
comes from release 2.0's sign-off run.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - outline, pins, pin order
     - release 1.0's
     - release 1.0's, held by sign-off's frozen check
   * - port behaviour, feature words, port budgets
     - as in the Danville-SFE interface
     - the same
   * - register-file clocks
     - ``clk`` in every cycle
     - gated inside the block, running only in cycles in which the macro
       reads or writes
   * - spare cells
     - none
     - 56 clusters of 12 cells (Spare cells)
   * - layout
     - release 1.0's, with an ECO
     - laid out afresh
   * - power, IR drop, clock arrivals
     - release 1.0's figures below
     - release 2.0's figures below, from its release build

Clock
-----

The block has one clock, ``clk``, with a period of 0.943 ns in the ``func``
mode and 10 ns in the ``shift`` mode. The block's own tree starts at the
``clk`` pin on the south edge and runs north from there.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
   * - insertion from the ``clk`` pin to every flip-flop and macro clock pin
     - at most 350 ps, at every corner
   * - skew
     - within 80 ps, at every corner
   * - clock arrival at the port registers, from their mean
     - within 30 ps

The clustering block and the sorter balance their port registers to the same
insertion, so the lanes and the feature outputs are timed as paths between
registers on one balanced tree, with the budgets of the interface.

Inside the block, each register file's read and write clocks pass through
clock gates of their own, which stop them in idle cycles. Nothing changes at
the ports. ``clk`` is still the one clock input, and the targets above cover
the macro pins behind the gates and the spare flip-flops.

Port timing
^^^^^^^^^^^

The port budgets of the interface count from the mean clock arrival at the
block's registers, taken midway between the early and the late arrival at
each corner. The constraints refer every port delay to one register whose
arrival is nearest that mean, so the port timing holds wherever your tree
delivers the clock to the block's ``clk`` pin, as long as your own port
registers see the same arrival. On release 2.0's layout, from sign-off's
``--record`` run in release 2.0's release run (runs/r2_release.rst), it is

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival from ``clk`` (ps)
     - lane and feature registers from that mean
   * - SS
     - 287.1
     - within 16.1 ps (47.2 allowed)
   * - TT
     - 219.3
     - within 11.9 ps
   * - FF
     - 184.6
     - within 12.9 ps

The project's clock report on that layout gives the late arrivals with their
5% derate, 308.7 ps at SS over all registers and 302.8 ps over the 245 lane
and feature registers; the skew over every clock pin, the spare flip-flops
and the register-file pins behind their gates included, is 71.2 ps at SS,
62.3 ps at TT and 60.2 ps at FF, and the insertion at most 341.1 ps. The
register files' clock pins arrive at 269.8 to 292.8 ps at SS and 168.7 to
184.9 ps at FF, 19.9 to 31.9 ps ahead of the mean of the registers that feed
them at SS (runs/r2_clock_final.txt); these rest on the register files'
typical-only model and are estimates.

On release 1.0's final layout it is

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival from ``clk`` (ps)
     - lane and feature registers from that mean
   * - SS
     - 282.1
     - within 12.0 ps (47.2 allowed)
   * - TT
     - 215.9
     - within 9.6 ps
   * - FF
     - 182.2
     - within 9.3 ps

These are sign-off's figures in the release run, the clean ``make signoff``
of commit b4a9990 (runs/signoff_release.rst). The project's clock report
gives the late arrivals with their 5% derate, 303.5 ps at SS over all
registers and 299.5 ps over the 245 lane and feature registers; the skew over
every clock pin is 72.0 ps at SS, 64.3 ps at TT and 60.2 ps at FF.

The register files' clock pins arrive as follows on the same layout (late
arrivals, with the 5% derate, from runs/clock_final.txt, the table written by
``scripts/insertion_table.py`` from it). The figures rest on the register
files' typical-only model, so they are estimates. In release 2.0 each pin lies
behind its own gate, and the gate's driver is chosen for the same lead ahead
of the bank registers (Danville-SFE specification, Clocking).

.. list-table:: Register-file clock insertion on the final wires (ps)
   :header-rows: 1

   * - register file
     - ``rclk`` SS
     - ``wclk`` SS
     - ``rclk`` TT
     - ``wclk`` TT
     - ``rclk`` FF
     - ``wclk`` FF
   * - bank 0 macro a
     - 265.8
     - 266.7
     - 204.8
     - 205.7
     - 172.9
     - 173.8
   * - bank 0 macro b
     - 275.6
     - 274.7
     - 210.5
     - 209.6
     - 176.9
     - 176.0
   * - bank 1 macro a
     - 267.3
     - 266.4
     - 203.6
     - 202.7
     - 170.4
     - 169.6
   * - bank 1 macro b
     - 265.0
     - 266.0
     - 201.7
     - 202.6
     - 168.6
     - 169.5
   * - bank 2 macro a
     - 265.1
     - 264.4
     - 202.9
     - 202.3
     - 170.8
     - 170.3
   * - bank 2 macro b
     - 269.4
     - 270.4
     - 203.8
     - 204.8
     - 169.5
     - 170.4
   * - bank 3 macro a
     - 266.6
     - 267.6
     - 202.2
     - 203.0
     - 168.5
     - 169.3
   * - bank 3 macro b
     - 268.8
     - 269.5
     - 206.6
     - 207.2
     - 174.1
     - 174.7
   * - bank 4 macro a
     - 270.1
     - 270.0
     - 207.7
     - 207.5
     - 175.1
     - 174.9
   * - bank 4 macro b
     - 263.7
     - 263.6
     - 198.9
     - 198.8
     - 165.0
     - 164.9
   * - bank 5 macro a
     - 269.9
     - 269.0
     - 205.8
     - 204.9
     - 172.6
     - 171.7
   * - bank 5 macro b
     - 267.8
     - 267.7
     - 204.1
     - 204.0
     - 170.9
     - 170.8
   * - bank 6 macro a
     - 278.2
     - 277.5
     - 212.7
     - 212.2
     - 179.3
     - 178.8
   * - bank 6 macro b
     - 268.1
     - 267.4
     - 205.3
     - 204.6
     - 172.9
     - 172.3
   * - bank 7 macro a
     - 284.5
     - 284.3
     - 216.0
     - 215.9
     - 180.1
     - 180.0
   * - bank 7 macro b
     - 268.8
     - 268.1
     - 205.4
     - 204.8
     - 172.1
     - 171.6

The block is timed at the slow corner (SS, 0.63 V, 100 °C) with OCV, and hold
is also checked at the fast corner, with 30 ps of setup and 8 ps of hold
uncertainty. ``clk`` is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` of the
chip's tree, and every other port by a ``BUFx2_ASAP7_75t_R``, with a load of
4 fF on every output.

Update latency
--------------

A lane word is written into its bank's register files in the 8th cycle,
counting the edge that samples it at the port as the first, in every bank and
with no other traffic (10 allowed).
The testbench measured it at the write pins of each bank's macro a, on the
RTL and at gate level on the final netlist, both in the release run of
commit b4a9990 (runs/update_latency.txt). Under contention a word can wait
longer in its crossbar queue. Release 2.0 keeps this timing, because a
macro's write clock runs in every cycle in which it writes. Its sign-off run
measures the latency again on its RTL and final netlist.

.. list-table::
   :header-rows: 1

   * - bank
     - RTL (cycles)
     - final netlist (cycles)
   * - 0
     - 8
     - 8
   * - 1
     - 8
     - 8
   * - 2
     - 8
     - 8
   * - 3
     - 8
     - 8
   * - 4
     - 8
     - 8
   * - 5
     - 8
     - 8
   * - 6
     - 8
     - 8
   * - 7
     - 8
     - 8

Feature words
-------------

Release 2.0 sends the words of release 1.1. Release 1.1 changed only the
shower-maximum field, which is now taken from the layers above
``LENGTH_THRESHOLD`` alone (Danville-SFE specification, Readout).
The sorter receives every other field, and every word in the same cycle, as
from release 1.0.

Only the words of clusters that have energy but no layer above a non-zero
``LENGTH_THRESHOLD`` can change. They read a shower length of 0 in both
releases, and their shower maximum, the layer with the largest energy in
release 1.0, now reads 0. With ``LENGTH_THRESHOLD`` at its default of 0 both
releases send the same words.

In release 1.1 the sorter can rely on the shower length and the shower maximum
agreeing. A word with a non-zero length has its maximum between the first and
the last layer that the length counts, both included, and a word with length 0
has maximum 0.

Reset
-----

``rst_n`` is asynchronous and needs no timing from you in the ``func`` mode.
Two plain flip-flops in the south-west corner synchronize both its edges, and
every other register takes the synchronized reset. ``lane_ready`` and
``feature_valid`` therefore change only after rising edges of ``clk``, also
when a reset starts, and their budgets hold through a reset. Hold ``rst_n``
low for at least 4 rising edges of ``clk``.

A reset returns the configuration registers to their defaults. Send the
configuration again before the first event that needs other values.

After a reset of this block alone, the clustering block must drop the rest of
an interrupted event and resume with the first word of a new event. The block
cannot tell the remainder of an old event from a new one, so it would report
that remainder as a complete event. The clustering block cannot see the reset
in ``lane_ready``, which is also low under back-pressure and during readout,
so the chip's reset control must tell it.

A reset during a readout discards the feature words not yet sent. The sorter
then holds fewer than 32 words of that event, and the next word that it
receives belongs to the first event after the reset.

Scan
----

The flip-flops are replaced by ``SDFH`` scan flip-flops and stitched into 16
chains, from ``scan_in[i]`` to ``scan_out[i]``, each through one horizontal
band of the core. Once the clock tree is built, each chain is ordered again
within 40 um segments of its band from the latest clock leaf to the earliest,
so that few links need hold delay. ``SDFH`` has only an inverted output, so
every stage of a chain inverts. The length of each chain and its polarity from end to end
follow from the stitched netlist.

The ``shift`` mode runs ``clk`` at 100 MHz with ``scan_en`` high. Every clock
gate takes ``scan_en`` as its test enable, so every gated clock runs during
shift, the register files' clocks included. The shift-mode constraints leave
``scan_en`` free and time it from the port, with an input delay of up to 2 ns
(a fifth of the period), to the ``SE`` pins of the 16,714 scan flip-flops and
of the 147 clock gates, for setup, hold and the clock-gating checks. Hold ``scan_en`` low in the
``func`` mode. The two reset synchronizer flip-flops stay off the chains, so
the internal reset follows ``rst_n`` through them in test as well. The 112
spare flip-flops are plain flip-flops and stay off the chains too. Until
stitching, ``scan_out`` is tied low.

Spare cells
-----------

Release 2.0 carries 56 clusters of spare cells for metal-only fixes of the
block. 48 stand on a 9 by 6 grid over the core, less the grid points that fall
on a macro or its halo, and one stands in the middle of each of the 8 bank
channels. The project's spare census requires a spare within 20 um of every
point of the standard-cell rows on the final layout. Each cluster is one row
of 12 LVT cells named ``spare_c<k>_<cell>``:

- one ``TIELOx1`` (``tie``), which drives the cluster's tie net
  ``spare_c<k>_low``
- two ``INVx2``, one ``BUFx2`` and one ``BUFx4``
- one each of ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1`` and
  ``XOR2x1``
- two ``DFFHQNx1`` flip-flops

Every data input, the flip-flops' D included, is on the tie net, and every
other output is open. The flip-flops are clocked by ``clk`` through the
block's tree, so no view holds an unclocked register. The spares are placed
FIRM and appear in the netlists and the GDS like any other cell. The
Danville-SFE specification (Floorplan, Spare cells) gives the full list.

Release 2.1
-----------

Release 2.1 is release 2.0 with one more configuration register,
``ZERO_SUPPRESS`` at address 34 (value bit [0], default 0). At its default
the block behaves as release 2.0 in every cycle. At 1, the word of an empty
cluster is still driven on ``feature_data`` at its cycle, but ``feature_valid``
stays low with it, so an event can give the sorter fewer than 32 qualified
words, and none when every cluster is empty. The sorter must take the cluster
from the word's index field and must not count words to find the end of an
event. The interface description (Configuration registers, Feature output)
gives the rule, including the writes that land while the previous event's
last words leave.

The change is a metal-only ECO on release 2.0's routed layout. No cell is
added, removed, moved or resized, fill included, the clock tree and the M8
and M9 supply straps are unchanged, and so are the block's outline, pins and
abstract. The masks that change are those of M1 to M7 and of the vias V1 to
V6. The front-end layers, V0, V7, V8, M8 and M9 are identical to release
2.0's (XOR of the two GDS files per layer, ``make change2``, report
``build/change2/reports/masks.txt``).

The logic takes 39 of the 616 spare gates and flip-flops. The committed list
``eco/change2/assignment.txt`` gives each used spare, its function and its
nets. By region:

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - spares (without the tie cells)
     - used by release 2.1
     - left
   * - west, lanes and configuration (x below 50 um)
     - c0 to c11
     - 132
     - 24
     - 108
   * - middle band and bank channels
     - c12 to c35, c48 to c55
     - 352
     - 3
     - 349
   * - east, readout and feature pipeline (x above 190 um)
     - c36 to c47
     - 132
     - 12
     - 120

Of the 112 spare flip-flops, 110 are left. The three used in the middle band
are ``BUFx4`` repeaters on the wire from the configuration register to the
output stage.

Power
-----

The supply pins of the block are its horizontal ``VDD`` and ``VSS`` straps on
M8, 1.6 um wide at a 21.6 um pitch. Below them the grid has M1 and M2 rails and straps on M5 (vertical, also
over the macros' M4 supply pins), M6 (horizontal) and M7 (vertical), where the
M7 straps join M6 to M8. The chip's M9 straps cross the M8 straps, and every
crossing is a feed point.

The static IR drop of the block is limited to 3% per rail, measured from the
feed points, with the register files' Liberty power plus 2 mW for each (an
estimate) and the cell power of the testbench's workload run. The drop in the chip's grid above the feed points
adds to this, so the chip's own share must be budgeted separately.

Supply feed points
^^^^^^^^^^^^^^^^^^

Your M9 straps must cross the block's M8 straps at a pitch of 10.8 um or
closer for each rail, with the ``VDD`` and ``VSS`` straps offset by half a
pitch. The IR analysis feeds each rail only at those crossings: ``VDD`` at
x = 5.4 + 10.8 k um and ``VSS`` at x = 10.8 + 10.8 k um from the die's west
edge, on every M8 strap of the rail (154 points for ``VDD`` and 147 for
``VSS``). signoff/sfe.feeds.toml lists them and ``make feed-points``
writes it from the grid.

The pitch follows from the drop measured at two pitches on the first routed
layout of release 1.0. Its workload run draws 155 mW at the typical corner,
and 126 mW of it is in the sixteen register files (the power of their Liberty
view plus the 2 mW estimate for each, which the analysis adds to it). The
drop is therefore largest at the register files, whose M4 supply pins are fed
through the M5 straps alone.

.. list-table::
   :header-rows: 1

   * - M9 pitch per rail
     - ``VDD`` drop
     - ``VSS`` drop
   * - 21.6 um (one strap per M8 strap pitch)
     - 2.79%
     - 3.09%, over the 3% limit
   * - 10.8 um
     - 2.51%
     - 2.80%

Halving the pitch gains only 0.3% of the supply, because most of the drop
lies below M8 near the register files. At 10.8 um the worst rail keeps 0.2%
of margin, so a wider pitch is not allowed. Both figures are sign-off's IR
analysis (``signoff run`` with the ``power`` and ``ir`` checks) on the layout
routed before the timing ECO, and are estimates, because the register files
have only a fake model.

In release 1.0's workload run about 91 mW went into the register files'
clock pins, which took every clock edge, about 35 mW of it in cycles in
which a macro neither read nor wrote. Release 2.0 gates those clocks,
so its power figure and IR drop differ from release 1.0's. In release 2.0's
sign-off run, with the same feed points, the workload run draws 120.5 mW at
the typical corner, 91.1 mW of it in the register files (their Liberty power
and the 2 mW estimate for each), and the static drop is 1.84% on ``VDD`` and
2.05% on ``VSS`` (runs/r2_release.rst). Both are estimates for the reason
above. The grid, the feed points and the 10.8 um M9 pitch stay as stated
above.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - order
   * - west
     - ``lane_valid``, ``lane_data``, ``lane_ready``
     - from the north, bits 0 to 37 of lanes 0 and 1, then each lane's
       ``lane_valid`` and type bits (38 to 40) for lanes 0 and 1,
       ``lane_ready``, the same for lanes 2 and 3, and bits 0 to 37 of
       lanes 2 and 3
   * - east
     - ``feature_valid``, ``feature_data``
     - bit order
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` at the mouth of a middle bank channel, and ``rst_n`` and the
       scan ports in the west and east parts of the edge

The pins and their order are release 1.0's. Release 2.0's floorplan reads
them from a frozen start written from release 1.0's final layout, and
sign-off's frozen check holds the final layout to it. The table below gives
the place of every signal pin, and the LEF view its shape. The west edge faces
the clustering block and the east edge faces the sorter. The valid and type
pins of all four lanes sit within 6 um of ``lane_ready`` in the middle of the
west edge, because they decode the end-of-event word that decides ``lane_ready``
in the next cycle. The path to the crossbar's ready register then runs
straight in from the middle of the edge.

.. include:: pins.rst

Signals are routed on M2 to M7. The routing limit of the block allows M1 to
M7, but M1 carries only cell pins and rails. Wires cross the macros on M5 to
M7, and M8 carries only the supply straps.

Hand-off views
--------------

The views are built from the final layout by ``make views``, which
``make signoff`` also runs beside the sign-off, into ``build/r2/views``. None
of them is kept in the repository. To rebuild them, check out the release
commit, link ``build`` to an empty folder, and run ``make signoff THREADS=8``,
or ``make r2`` and then ``make views VIEWS_BUILD=build/r2``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``sfe.gds``
     - layout of the block as signed off, with the register files as empty
       cells
     - compared with the final GDS
   * - ``sfe.lef``
     - outline, every signal pin on its edge and layer, the ``VDD`` and
       ``VSS`` straps on M8 as supply pins, obstructions on M1 to M7
     - OpenROAD, against the final database
   * - ``sfe_slow.lib``, ``sfe_typical.lib``, ``sfe_fast.lib``
     - timing model of the ``func`` mode at SS, TT and FF, each written in a
       session with only its corner loaded and without driving cells on the
       ports, with the late clock-to-output delays
     - OpenSTA, port arcs against the flat netlist at the same corner
   * - ``sfe_slow_early.lib``, ``sfe_typical_early.lib``,
       ``sfe_fast_early.lib``
     - the same model with each output's clock-to-output delays moved to
       the early arrival, for hold analysis
     - OpenSTA, read with ``-min``, output hold against the flat netlist
   * - ``sfe.v``, ``sfe_physical.v``
     - netlist of the routed block without and with the fill and tap cells
     - instance by instance against the final netlist
   * - ``sfe_slow.spef``, ``sfe_typical.spef``, ``sfe_fast.spef``
     - extracted wires (the kit has one rule set, so the three are equal)
     - OpenSTA, every net annotated
   * - ``sfe_func_<corner>.sdc``, ``sfe_shift_<corner>.sdc``
     - constraints of each mode as the block was timed, self-contained
     - OpenSTA, worst slack against the project's constraints

Each ``sfe_shift_<corner>.sdc`` sets no case analysis: ``scan_en`` is an
input with the tester's budget, timed to the ``SE`` pin of each scan
flip-flop and of each of the 147 clock gates (``ICGx1``, ``ICGx2`` and the
register files' ``ICGx8DC``). With ``SE`` and ``ENA`` unknown, the gates'
rising clock edge takes the unconditional CLK to GCLK arc, as in the ``func``
mode, so every endpoint is timed with the installed ASAP7 Liberty files. Do
not hold ``scan_en`` at 1 by case analysis in your own shift-mode timing:
that starts no path from the port, and OpenSTA then drops the gates'
unconditional arc (its condition ``(ENA) + (!ENA * SE)`` is true), so the
registers behind the gates lose their clock (runs/views.rst).

The port delays of the written constraints are referred to one register
whose clock arrival is nearest the mean at that corner, so take the file of
the corner that you time. A Liberty model holds one clock-to-output delay per
arc, so each corner comes as two files. Read the late one for setup and the
early one for hold, for example at FF::

    read_liberty -max sfe_fast.lib
    read_liberty -min sfe_fast_early.lib

The early file differs only in the clock-to-output tables of the outputs,
which lie up to about 100 ps earlier (``lane_ready`` at FF). Read alone, the
late file overstates hold slack at the outputs by that much. Both files are
checked port by port against flat timing of the netlist at their corner, at
the 4 fF output load. In release 1.x they agreed within 0.5 ps. At 20 fF on
every output they stayed within 2 ps, and at 60 fF the model read up to
6.6 ps more setup slack than the netlist, so time heavier loads from the
netlist and SPEF (runs/views.rst).

Estimates
---------

The ``fakeregfile_128x64`` macros have no GDS and a typical Liberty view
only. They stay black boxes in the block's GDS and in DRC and LVS, and your
chip flow must treat them the same way. Every figure that depends on them is
an estimate: timing through a macro (taken with a 10% derate), the power of
the block and its IR drop, the register-file clock lead, and the gate-level
update latency, which runs on the project's own behavioural model of the
register file.
