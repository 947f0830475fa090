Danville-SFE specification
==========================

Danville-SFE is the longitudinal shower-feature extractor of one endcap sector.
It takes the trigger cells of an event from the clustering block on four lanes,
accumulates per cluster and per layer the energy, the core energy and four
energy-weighted moments of the cell offsets, and, after the end of the event,
sends one 72-bit feature word per cluster to the sorter. The ASIC carries six
instances, one per 60-degree sector, and each instance receives one event every
477 cycles (18 bunch crossings).

The block is one flat ASAP7 design clocked at 1.06 GHz (0.943 ns), with sixteen
``fakeregfile_128x64`` register-file macros and about 98,000 standard cells.
The top module is ``sfe``. This document describes release 2.1 and is the plan
that the RTL, the reference model, the testbench and the physical flow are
built from. Release 2.0 has the function and the ports of release 1.1, so
every port behaviour, feature word and cycle of timing described here is
release 1.1's. Inside the block, the register files' clocks are gated while
they are idle and spare cells are placed for metal-only fixes, in a layout made
afresh within release 1.0's outline and pins. Release 2.1 adds the
``ZERO_SUPPRESS`` register, made from those spare cells on release 2.0's
base layers (Changes from release 2.0). At its reset value the block equals
release 2.0 in every cycle. The port-level behaviour is repeated in the
interface description, which is the reference for verification.

Normal operation
----------------

An event is a stream of 41-bit lane words on four lanes. Each lane has its own
valid bit, and one ``lane_ready`` is shared by the four. A word is transferred
at a rising edge of ``clk`` when its ``lane_valid`` bit and ``lane_ready`` are
both high at that edge. Every lane can transfer in every cycle.

A cell word adds its energy to the entry of its cluster and layer, and adds its
four moments. An end-of-event word on any lane closes the event. Cells on the
other lanes in the same transfer cycle belong to the closing event. Several
end-of-event words in one transfer cycle close one event.
``lane_ready`` falls in the cycle after that transfer and stays low while the
words in flight drain into the banks, while the banks are read out and cleared,
and until the threshold stage has seen the last row of the event. It then rises
for the next event.

The readout forms one feature word for every one of the 32 clusters, in
cluster order 0 to 31, one word every 4 cycles, whether the cluster received
cells or not. ``feature_valid`` is high for exactly one cycle with each word,
unless ``ZERO_SUPPRESS`` applies to the event and the cluster is empty
(Configuration registers). The sorter has no back-pressure.

Configuration words carry a register address and a value. They are accepted
like any other word while ``lane_ready`` is high, which is only while an event
is open, so a configuration value never changes during a readout.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - die edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 0.943 ns in the ``func`` mode, 10 ns in the ``shift`` mode
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous
   * - ``lane_valid``
     - in
     - 4
     - west
     - one valid bit per lane
   * - ``lane_data``
     - in
     - 164
     - west
     - lane i in bits [41i+40:41i]
   * - ``lane_ready``
     - out
     - 1
     - west
     - shared ready of the four lanes
   * - ``feature_valid``
     - out
     - 1
     - east
     - a feature word is on ``feature_data``
   * - ``feature_data``
     - out
     - 72
     - east
     - feature word
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, held low in the ``func`` mode
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

Every lane and feature port is registered at its edge of the die. The port
budgets, drivers and loads are given in the interface description.

Lane word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [40:38]
     - type
     - 1 cell, 2 end of event, 3 configuration; 0 and 4 to 7 are accepted and dropped
   * - [37:33]
     - cluster
     - cluster index, 0 to 31
   * - [32:28]
     - layer
     - layer index, 0 to 31
   * - [27:13]
     - energy
     - unsigned, 0 to 32767
   * - [12]
     - core
     - the cell belongs to the cluster core
   * - [11:6]
     - dr
     - signed r/z offset from the seed, -32 to 31
   * - [5:0]
     - dphi
     - signed phi offset from the seed, -32 to 31

A configuration word uses bits [37:28] as the register address and bits [27:13]
as the value. Its other bits are ignored. Words of the reserved types are
counted nowhere and change no state.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - reset value
     - use
   * - 0 to 31
     - ``THRESHOLD[l]``
     - 15
     - 0
     - layer ``l`` counts towards the first layer when its energy is above this value
   * - 32
     - ``LENGTH_THRESHOLD``
     - 15
     - 0
     - a layer counts towards the shower length and the shower maximum when its energy is above this value
   * - 33
     - ``CORE_LAST_LAYER``
     - 5
     - 31
     - the last layer whose core energy enters the core fraction; value bits [4:0]
   * - 34
     - ``ZERO_SUPPRESS``
     - 1
     - 0
     - at 1, ``feature_valid`` stays low with the word of an empty cluster; value bit [0]

A write to any other address is dropped. Two configuration words to one register
in one transfer cycle write the value of the higher-numbered lane. Words to
different registers in one cycle all take effect. A configuration word applies
to every event whose end-of-event word is transferred in the same cycle or
later. The shower length and the shower maximum of an event are therefore
taken with one ``LENGTH_THRESHOLD``, the value written last in or before the
transfer cycle of its end-of-event word.

``ZERO_SUPPRESS`` follows the same rule. An empty cluster is one whose word
reads 0 in every field but the cluster index (Readout). While the register
applies to an event, the word of each empty cluster is still loaded into
``feature_data`` at its cycle, but ``feature_valid`` stays low with it. Every
other word and every other port behaviour are unchanged. Because the last
words of an event leave after ``lane_ready`` has risen for the next event, a
write for the next event can be transferred while those words are still in
the feature pipeline. It never changes them.

Per-cell products
-----------------

The lane pipeline forms four products of each cell, rounded to nearest with
ties rounded up (towards plus infinity):

.. list-table::
   :header-rows: 1

   * - product
     - formula
     - range
   * - ``p_dr``
     - floor((E * dr + 1) / 2)
     - signed, 21 bits
   * - ``p_dphi``
     - floor((E * dphi + 1) / 2)
     - signed, 21 bits
   * - ``p_dr2``
     - floor((E * dr * dr + 16) / 32)
     - unsigned, 21 bits
   * - ``p_dphi2``
     - floor((E * dphi * dphi + 16) / 32)
     - unsigned, 21 bits

Bank entry
----------

Layer ``l`` is held in bank ``l mod NUM_BANKS`` at row ``l div NUM_BANKS``. The
entry address within a bank is ``cluster * 4 + row`` (7 bits). ``NUM_BANKS``
may be 8 or 10. The readout pairs bank k with bank k + NUM_BANKS/2, so an odd
count is not supported, and 9 banks would be built as 10. Each entry is 128 bits over the two macros of the
bank.

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - field
     - accumulation
   * - A
     - [17:0]
     - energy
     - + E, saturating at 262143
   * - A
     - [40:18]
     - sum of ``p_dr``
     - two's complement, wrapping at 23 bits
   * - A
     - [63:41]
     - sum of ``p_dphi``
     - two's complement, wrapping at 23 bits
   * - B
     - [17:0]
     - core energy
     - + E for a core cell, saturating at 262143
   * - B
     - [40:18]
     - sum of ``p_dr2``
     - saturating at 8388607
   * - B
     - [63:41]
     - sum of ``p_dphi2``
     - saturating at 8388607

Saturating sums of non-negative values and wrapping sums do not depend on the
order of the additions, so the order in which the crossbar serves the lanes
never changes a result.

An entry whose energy equals 262143 is saturated. This is the only overflow
sign. The moment scales guarantee that no moment sum overflows while the energy
is below saturation: with total energy ``S_E`` at most 262142,

- ``|sum p_dr|`` is at most 16 * S_E, below 2^22, so the 23-bit signed sum
  never wraps;
- ``sum p_dr2`` is at most 32 * S_E, below 2^23, so the saturating sum never
  saturates;
- the core energy never exceeds the energy of its entry.

Resolution for small clusters
-----------------------------

``p_dr`` carries half a unit of energy times offset, and ``p_dr2`` carries 32
units of energy times squared offset. Each cell's ``p_dr2`` is off by at most
16/32 of its LSB, so the variance of a cluster of total energy E is known to
within about 16 * n / E squared-offset units for n cells. For example, one
cell with E = 100 and dr = 3 gives ``p_dr2`` = 28 (896 in place of 900), and a
variance of -0.04 before the clamp, and two cells of E = 20 at dr = +1 and -1
read a sigma of 1.25 in place of 1. Clusters above about 2,000 energy units
have sigma resolved to better than the 0.25 LSB of the feature word.

Readout
-------

After the end of event, the words in flight drain into the banks. Once every
lane stage, every crossbar queue and every bank pipeline is empty, the sweep
reads the 128 entry addresses in order, cluster 0 row 0 first. For each address
it reads that row in every bank (8 layers for 8 banks) and writes zero to it
in the following cycle. Bank pair k (banks k and k + NUM_BANKS/2) reads a
given address k cycles after pair 0.

``lane_ready`` rises once the threshold stage has taken the last row, so the
next event may start while the last feature words are still leaving
(Danville-SFE interface, Events, gives the edge).

For each row, the readout sums the six fields over the banks and keeps the
per-layer energies. Over the four rows of a cluster it forms:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - ``E``
     - sum of the 32 layer energies (23 bits)
   * - ``C``
     - sum of the core energies of layers 0 to ``CORE_LAST_LAYER`` (23 bits)
   * - ``S1r``, ``S1p``
     - sums of the 32 first-moment fields, each sign-extended (28 bits signed)
   * - ``S2r``, ``S2p``
     - sums of the 32 second-moment fields (28 bits)
   * - ``sat``
     - some layer energy of the cluster equals 262143
   * - first layer
     - lowest layer l whose energy is above ``THRESHOLD[l]``; 0 if none
   * - shower maximum
     - layer with the largest energy among the layers whose energy is above ``LENGTH_THRESHOLD``, the lowest such layer on a tie; 0 if none
   * - shower length
     - last minus first layer whose energy is above ``LENGTH_THRESHOLD``, plus 1; 0 if none

The shower maximum is taken from the layers that the shower length counts, so
that the two fields describe the same shower. A cluster with a non-zero length
has its maximum between its first and last counted layers, both included, and
a cluster with length 0 has maximum 0.

Feature arithmetic
------------------

The feature pipeline computes the word from the quantities above by the
following integer steps. The reference model follows them exactly, so the
feature word is defined to the bit.

1. If E = 0 the cluster is empty: every field but the cluster index is 0.
2. ``sh`` is the number of leading zeros of E in 23 bits, and
   ``En = E << sh``, so that 2^22 <= En < 2^23.
3. The reciprocal is ``R = floor(2^39 / En)``, with 2^16 < R <= 2^17.
4. The sums are normalized by the same shift: ``S1rn = S1r << sh``,
   ``S1pn = S1p << sh``, ``S2rn = S2r << sh``, ``S2pn = S2p << sh``,
   ``Cn = C << sh``. The bounds above keep S1rn and S1pn within 28 bits
   signed, S2rn and S2pn within 28 bits and Cn within 23 bits.
5. Products: ``Br = S1rn * R``, ``Bp = S1pn * R``, ``Ar = S2rn * R``,
   ``Ap = S2pn * R``, ``F = Cn * R``.
6. Mean: ``mean_rz = clamp((Br + 2^36) >>> 37, -64, 63)`` and likewise
   ``mean_phi`` from Bp.
7. Core fraction: ``core_fraction = min((F + 2^31) >> 32, 127)``.
8. Variance: ``m8 = (Br + 2^27) >>> 28`` (8 * S1r / E with 8 fraction bits),
   ``a = Ar >> 14`` (512 * S2r / E with 16 fraction bits),
   ``v = max(a - m8 * m8, 0)``.
9. Sigma: ``sigma_rz = min((isqrt(v) + 128) >> 8, 127)``, where ``isqrt`` is
   the floor of the square root; likewise ``sigma_phi`` from Bp and Ap.
10. Energy: ``min((E + 15) >> 4, 65534)``.
11. If ``sat`` is set, the energy field reads 65535 and the core fraction, the
    means and the sigmas read 0. First layer, shower maximum and shower length
    are given as usual. A saturated layer is above every ``LENGTH_THRESHOLD``
    value, so a saturated cluster has a non-zero length, and its shower
    maximum is its lowest saturated layer.

``>>>`` is an arithmetic shift (floor division by a power of two).

Feature word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - scale
   * - [71:67]
     - cluster
     - 0 to 31
   * - [66:62]
     - first layer
     - layer index
   * - [61:57]
     - shower maximum
     - layer index
   * - [56:51]
     - shower length
     - layers, 0 to 32
   * - [50:35]
     - energy
     - 16 energy units, rounded up; 65535 marks a saturated cluster
   * - [34:28]
     - core fraction
     - 1/128; a fraction of 1.0 reads 127
   * - [27:21]
     - mean r/z
     - signed, 1/2 offset unit
   * - [20:14]
     - mean phi
     - signed, 1/2 offset unit
   * - [13:7]
     - sigma r/z
     - 1/4 offset unit, at most 127
   * - [6:0]
     - sigma phi
     - 1/4 offset unit, at most 127

The mean fields hold 4 * S1 / E, and S1 carries half of E * dr, so one LSB is
half an offset unit.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It enters
``sfe_reset_sync``, two flip-flops in series that synchronize both its
assertion and its release. The internal reset ``reset`` is the inverted output
of the second flip-flop, and every other register takes it synchronously. The
block is therefore in reset from the second rising edge after ``rst_n`` falls
until the second rising edge after it rises. Outputs change only after clock
edges, including when a reset starts, so the neighbours never see a port change
inside their setup window.

``lane_ready`` is the ready register and-ed with the inverted ``reset``. Both
are register outputs, so ``lane_ready`` is low in every cycle in which the
block is in reset, and no transfer is accepted at an edge at which the logic
behind the port is in reset. A word transferred at the edge at which the reset
starts is discarded with the other words in flight.

A reset discards every word in flight, the partial sums of the open event and
every feature word not yet sent. ``feature_valid`` is the feature valid
register and-ed with the inverted ``reset``, like ``lane_ready``, so it is low
in every cycle in which the block is in reset. A readout cut by a reset
therefore sends fewer than 32 words. The configuration registers return to
their reset values.

After the reset ends, the initialization pass writes zero to every row of
every macro (128 addresses, skewed by bank pair as in the sweep), because the
macros power up with random contents. It reads nothing into the readout and
sends no feature word. ``lane_ready`` rises when it ends (Danville-SFE
interface, Reset, gives the edge). ``feature_valid`` stays low until the first
feature word of the first event transferred after the reset.

The minimum reset is ``rst_n`` held low for 4 rising edges of ``clk``. That
gives the internal reset at least 3 edges, which clears every pipeline valid
bit, every queue pointer and the sequencer.

After a reset of this block alone, the clustering block must drop the rest of
an interrupted event and resume with the first word of a new event, because
this block cannot tell the remainder of an old event from a new one. The
integration notes state this rule, and the testbench follows it.

Latency and throughput
----------------------

Latencies count cycles from the cycle in which a word is on the port, so that
the edge that samples it is cycle 1. The end-of-event latency ends with the
edge that loads the last feature word into ``feature_data``.

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - cycles
     - target
   * - port to bank write, no contention
     - L0, L1, L2, queue, B0, B1 (read), B2 (sum), B3 (write)
     - 8
     - at most 10
   * - end of event to last feature word
     - lanes 3, worst drain and last write 22, drain detection 2, sweep 128 and pair skew 3, read register and slices 4, threshold and totals 2, feature pipeline at most 24, output 1
     - at most 189
     - at most 192
   * - slot for 900 random cells
     - about 231 at 3.9 cells a cycle, drain about 12, sweep 131, tail 6
     - about 380
     - 477

The crossbar accepts four cells a cycle while its queues have room, and
sustains more than three cells a cycle on random layers.

Units
-----

The RTL is in ``rtl/``, one module per file, and release 2.0 is built from a
patched copy of it (Changes from release 1.1). Every module name starts with
``sfe_``. The instance names below are used by the floorplan scripts.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - place
     - contents
   * - ``u_reset_sync``
     - ``sfe_reset_sync``
     - south-west
     - two-stage reset synchronizer
   * - ``gen_lane[i].u_lane``
     - ``sfe_lane``
     - west
     - stages L0, L1, L2 of lane i
   * - ``u_crossbar``
     - ``sfe_crossbar``
     - west
     - queue occupancy, arbiters, advance enable, ready register
   * - ``u_sweep``
     - ``sfe_sweep``
     - west
     - drain detection, initialization pass, sweep sequencer
   * - ``gen_bank[b].u_queue``
     - ``sfe_queue_group``
     - middle band, under bank b
     - the four depth-2 queues of bank b and the pop multiplexer
   * - ``gen_bank[b].u_bank``
     - ``sfe_bank``
     - bank channel b
     - B0 to B3, forwarding, read register, both macros and their clock gates
   * - ``gen_pair[k].u_slice``
     - ``sfe_slice``
     - middle band, under pair k
     - sweep address skew register and reduction of banks k and k + NUM_BANKS/2
   * - ``u_readout``
     - ``sfe_readout``
     - east
     - threshold stage and cluster totals
   * - ``u_config``
     - ``sfe_config``
     - east
     - configuration registers
   * - ``u_feature``
     - ``sfe_feature``
     - east
     - reciprocal, multipliers, square roots, feature output register

Macros are ``gen_bank[b].u_bank.u_regfile_a.u_macro`` and
``gen_bank[b].u_bank.u_regfile_b.u_macro``. Each ``sfe_regfile`` also holds
the macro's two clock gates, ``u_gate_read`` and ``u_gate_write``. Register
files are used only through ``sfe_regfile``, clock gates only through
``sfe_clock_gate`` and the reset synchronizer only through
``sfe_reset_sync``.

Update word
^^^^^^^^^^^

The update word (107 bits) leaves L2 and is held in the queues and in B0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [106:102]
     - cluster
   * - [101:100]
     - row
   * - [99:85]
     - energy
   * - [84]
     - core
   * - [83:63]
     - ``p_dr``
   * - [62:42]
     - ``p_dphi``
   * - [41:21]
     - ``p_dr2``
   * - [20:0]
     - ``p_dphi2``

Lane pipeline
^^^^^^^^^^^^^

L0 is the port register. Its valid bit loads ``lane_valid & lane_ready`` when
the pipeline advances, so a word held on the port while ``lane_ready`` is low
never enters. L1 forms the squared offsets and partial products of cell words,
L2 the four rounded products, and only cell words are valid in L1 and L2.
Configuration words leave L0 as a write request to ``sfe_config``. Every stage
moves on the registered ``advance`` enable from the crossbar.

Crossbar
^^^^^^^^

Each lane has one queue of depth 2 for each bank. The west control keeps the
occupancy of every queue, a round-robin arbiter for every bank (the lane after
the last one served has priority), and the ``advance`` register:

- a word in L2 is pushed into queue (lane, bank of its layer) when the pipeline
  advances;
- the arbiter of bank b pops one non-empty queue each cycle into B0;
- ``advance`` for the next cycle is set when, for every lane, the word that
  L2 will hold has room in its queue after this cycle's pushes and pops.

The ready register loads ``advance`` and-ed with "event open" for the next
cycle, where "event open" falls with a transferred end-of-event word, decoded
straight from the port. The queue storage lies in the middle band and follows
the push and pop commands of the control.

Bank pipeline
^^^^^^^^^^^^^

B0 is the bank input register and drives the read address. At B1 the macro
samples it, and the update moves to the B1 register. At B2 the sum register S
loads the read data, or a forwarded sum, plus the update. At B3 the macro
writes S, and S2 takes a copy of S. The forwarding multiplexer chooses S when
the update before this one had the same address, else S2 when the update two
before had the same address, else the read data. The two address matches are
computed while the update is in B0 and registered with it. Bubbles never match.
So one entry can be updated in every cycle. A read of the entry that is written
at the same edge returns unknown data from the macro, and the forward from S2
replaces it.

Sweep and slices
^^^^^^^^^^^^^^^^

``sfe_sweep`` holds the sequencer: initialization, open, drain, sweep and tail.
In the sweep and in the initialization pass it issues one address a cycle to
slice 0. Each slice registers the address and passes it east one cycle later,
so that pair k reads or clears k cycles after pair 0. Each bank registers its
128 read bits. Each slice adds the six fields of its two banks to the partial
sums from its west neighbour, inserts its two layer energies and passes the
result east through one register. The east end forms the totals of each
cluster over its four rows and compares each layer with its thresholds.

The threshold stage registers the maximum of each row (the lowest layer on a
tie) together with the OR of the row's length comparisons. The cluster stage
starts each cluster from energy 0 and layer 0, and takes a row's maximum only
when that OR is set and the maximum is larger than the one it holds. A row
with a layer above ``LENGTH_THRESHOLD`` has its maximum above it as well, so
the rule needs no comparator of its own.

Feature pipeline
^^^^^^^^^^^^^^^^

The feature pipeline takes one cluster every 4 cycles and runs the arithmetic
above in at most 24 stages: normalization, the reciprocal (2 quotient bits a
stage), the products, the rounding, the squares and the square roots (2 root
bits a stage). Its stage registers load only with a valid cluster and sit
behind clock gates. Its last register drives ``feature_valid`` and
``feature_data``.

The output stage keeps the event's ``ZERO_SUPPRESS`` value. In every cycle in
which its sideband register holds cluster 0, it copies the configuration
register into a register of its own (``event_zero_suppress``), and it reads
that copy for clusters 1 to 31. Cluster 0's own word reads the configuration
register. This is exact because no configuration word is accepted between the
end-of-event transfer and cluster 0's word, and the next event's first word
is transferred no earlier than the 104th edge after the edge that loads
cluster 0's word. The valid
bit of the last stage is cleared with an empty cluster's word when the value
is 1, so ``feature_valid`` stays one register and one gate from its port.

Clocks and clock gates
----------------------

There is one clock, ``clk``. The ``func`` mode runs it at 0.943 ns with
``scan_en`` held low, and the ``shift`` mode at 10 ns. The ``shift`` mode
times ``scan_en`` from its port, with the tester's fifth of the period, to the
``SE`` pin of every scan flip-flop and the test enable of every clock gate
(setup, hold and the clock-gating checks), since the tester changes it between
shift and capture. The block has 147 clock gates, and every one takes
``scan_en`` as its test enable, so every gated clock runs during shift.

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - enable
     - gated clock
   * - one for each queue, bank stage and feature stage, for the read
       registers and for the configuration registers
     - 115
     - functional enable or the internal reset
     - the registers of the group
   * - ``u_gate_read`` of each register file
     - 16
     - ``read_enable``
     - the macro's ``rclk``
   * - ``u_gate_write`` of each register file
     - 16
     - ``write_enable``
     - the macro's ``wclk``

The register gates are coarse. Their enable includes the internal reset so
that the synchronous reset reaches every register behind them.

The register files' gates stop the macro clocks in idle cycles, because the
macro's Liberty view charges every clock edge whatever its enables. The
macro has no reset, so these enables carry no reset term. ``ren_in`` and
``wen_in`` are still driven by the same enables, so a macro behaves as in
release 1.1 in every cycle in which its clock runs. The enables come from
registers and settle early in the cycle. Their setup is checked at the gate,
whose clock arrives earlier than the macro pin (Clocking).

Scan
----

Flip-flops are replaced by scan flip-flops (``SDFH``) after the floorplan and
stitched by location into 16 chains after global placement, then ordered by
clock leaf within 40 um segments once the tree is built. ``SDFH`` has only an
inverted output, so each chain inverts at every stage. The reset synchronizer
stays off the chains, and so do the spare flip-flops, which are added after the
swap (Floorplan). ``scan_in`` and ``scan_out`` stand in the RTL, with
``scan_out`` tied low until stitching.

Floorplan
---------

The outline is release 1.0's, a 1.6:1 rectangle, wide along the data flow,
sized so that the synthesized cells and the macros fill 52% of the core.
Release 1.0's RTL was frozen at commit 9a735a2, and the figures below, which
come from its synthesized netlist, are the fixed outline of the block. After
the freeze an RTL change needs a reason from a report, a review finding or a
failing test, and the outline stays as it is.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard-cell area
     - synthesized netlist
     - 12,619 um2
   * - macro area
     - 16 x 8.36 um x 33.6 um
     - 4,494 um2
   * - core area
     - (12,619 + 4,494) / 0.52
     - 32,910 um2
   * - core
     - width = 1.6 x height, on the row and track grid
     - 230.3 um x 143.6 um
   * - die
     - core plus margins of 4.9 um east and west and 3.2 um north and south
     - 240.2 um x 150.1 um
   * - bank width
     - two macros and a 16.2 um bank channel
     - 32.9 um
   * - macro rows
     - four banks back to back
     - 131.7 um, x from 78.6 to 210.3 um
   * - middle band
     - core height less two macro rows
     - 76.4 um high
   * - east end
     - fixed
     - 25.0 um
   * - west region
     - the rest of the core width
     - 73.6 um

Release 2.0 is laid out afresh in this outline. The die, the core and every
pin with its layer and place are read from the frozen start
(``signoff/sfe_r2.frozen_start.def``), which ``scripts/frozen_start.tcl``
writes from release 1.0's final database. The file is small and committed, so
a clean build of release 2.0 does not rebuild release 1.0. The macro rows are
laid out by release 1.0's rule in the same core, so every macro stands at its
release 1.0 place. Sign-off's frozen check holds the ports, pins, pin order
and outline of the final layout to the frozen start. Release 2.0's own cells
fill the outline as follows.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard-cell area
     - release 2.0's synthesized netlist, 97,989 cells
     - 12,694.4 um2
   * - macro area
     - 16 macros
     - 4,494.3 um2
   * - core area
     - 230.310 um x 143.640 um
     - 33,081.7 um2
   * - starting utilization
     - (12,694.4 + 4,494.3) / 33,081.7
     - 52.0%
   * - spare cells
     - 56 clusters of 12 cells, each 5.78 um wide in one row
     - 672 cells, 87.4 um2, 0.26% of the core
   * - starting utilization with the spares
     - (12,694.4 + 87.4 + 4,494.3) / 33,081.7
     - 52.2%

Banks 0 to 3 form the north macro row and banks 4 to 7 the south row, each
row flush with its core edge, so that bank b lies above bank b + 4. Each
bank's two macros are mirrored so that their pin edges face the bank's own
channel, which holds the bank pipeline and its accumulate loop. Neighbouring
banks abut back to back. North-row macros keep their read data next to the
middle band, and south-row macros are flipped to match. The macros carry a
2 um halo.

The lanes and the crossbar control are placed in the west region, the queue
storage and the reduction slices in the middle band, and the east end, the
configuration and the feature pipeline in the east. Lane pins are on the west
edge with ``lane_ready`` in the centre and the valid and type pins of all four
lanes beside it, feature pins on the east
edge in bit order, and ``clk`` on the south edge at the mouth of the bank
channel nearest the centre of the die. ``rst_n`` and the scan inputs are on the
west part of the south edge and the scan outputs on its east part.

Signals route on M2 to M7, and over the macros on M5 to M7. The power grid
has M1 and M2 rails, straps on M5 (vertical, 5.4 um pitch, also over the
macros' M4 supply pins), M6 (horizontal, 5.4 um), M7 (vertical, 10.8 um) and
M8 (horizontal, 21.6 um). The M7 straps join M6 to M8, because both run
horizontally. The M8 straps are the block's supply pins.

Spare cells
^^^^^^^^^^^

The block carries 56 clusters of spare cells for metal-only fixes. 48 of them
stand on a 9 by 6 grid over the core, less the grid points that fall on a
macro or its halo, and one stands in the middle of each of the 8 bank
channels. The grid's pitch of about 26 um by 24 um leaves every point of the
standard-cell area within about 18 um of a cluster. The final layout must
have a spare within 20 um of every point of the rows.

Each cluster is 12 LVT cells side by side in one row, 5.78 um wide. Cluster k
is named ``spare_c<k>_<cell>``:

.. list-table::
   :header-rows: 1

   * - cell
     - master
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_L``
   * - ``buf0``
     - ``BUFx2_ASAP7_75t_L``
   * - ``buf1``
     - ``BUFx4_ASAP7_75t_L``
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
   * - ``dff0``, ``dff1``
     - ``DFFHQNx1_ASAP7_75t_L``

Every data input of a cluster, the flip-flops' D included, is on the
cluster's tie net ``spare_c<k>_low``, which the ``TIELOx1`` holds low, and
every other output is left open.

The spare flip-flops' CLK is connected to ``clk`` before the tree is built,
so the tree builder treats them as ordinary sinks and they count in the
insertion and skew limits of the Clocking section. A flip-flop with a tied
clock would be an unclocked register to the timing checks, the clock report
and the hand-off views.

The spares are added after the scan swap and before global placement. They
stay plain flip-flops off the scan chains, and global placement places the
rest of the design around them. Every spare is placed FIRM. The cells other
than the flip-flops, and the tie nets, are marked dont_touch, so repair leaves
them alone. The flip-flops are not, so that the tree builder can connect
their clocks.

``scripts/spare_census.tcl`` checks the spares on the final layout: the count
of each cell, the distance from every row point to the nearest spare, that no
spare flip-flop is on a scan chain, and that no spare output drives a load.

Clocking
--------

The clock tree starts at the ``clk`` pin on the south edge, runs north through
the bank channel to the centre of the middle band and branches from there.
Clock buffers and gates are LVT or SLVT, and clock wires are estimated on M5.
Insertion is at most 350 ps to every flip-flop and macro clock pin, with skew
within 80 ps over every clock pin, macro pins and spare flip-flops included,
at every corner. The registers are built to lie within 50 ps of each other
after the tree, so that routing cannot push the skew over 80 ps. On the routed
wires, the ECO stage delays each leaf whose earliest register lies over 50 ps
below the latest register, and chooses each register file's clock driver so
that its pins lie at most 72 ps below the latest register, within the lead
bounds below. Registers on port paths lie within 30 ps of the mean arrival.

Register-file clock gates
^^^^^^^^^^^^^^^^^^^^^^^^^

The clock-tree stage makes every register-file gate an
``ICGx8DC_ASAP7_75t_SL`` and sets it in the bank channel beside the macro pin
that it drives, just outside the 2 um halo. Each gate drives one 25 fF pin and
a short wire, about 27 fF, with an output slew of about 25 ps at the typical
corner against the 60 ps clock-pin limit and a delay of about 28 ps at the
slow corner. An ``ICGx5`` also meets the slew limit with about 40 ps, but its
42 ps of delay at the slow corner leaves no tap near the bank channels early
enough for the lead, and an ``ICGx3`` would give about 63 ps of slew.

The gates are kept out of the tree builder. Before the tree is built, the 32
gates' CLK pins are taken off ``clk``, so neither the builder nor its group
balancing sees them. The builder would otherwise balance each gated branch to
the registers, and the register files would lose their lead.

Register-file clock lead
^^^^^^^^^^^^^^^^^^^^^^^^

Once the tree is built, each register file's two gates are fed by a driver of
their own (one SLVT, LVT or RVT buffer, or an SLVT ``BUFx2`` ahead of one),
hung on a tree net within 30 um of the pins, or 45 um where none serves. The
tap and the driver are chosen so that the macro's clock pins arrive about
29.5 ps ahead of the mean of the bank registers that feed it at the slow
corner. The gate's own delay, about 28 ps at the slow corner, lies inside that
branch, so the gates' clock inputs are reached about 30 ps before the macro
pins. Each pass of the choice keeps each branch's own difference from the
drivers' mean delay, and a driver is changed in place, by its master, its
input's tap and the ``BUFx2`` ahead of it, so that it keeps its place. The lead is made of cell delays, the gate's
among them, so it shrinks to about 0.7 of that at the fast corner, and routing
moves it by up to 20 ps. A fixed window of 20 to 30 ps at every corner cannot
hold under that scaling, so the window is derived per corner from what the
lead is for.

Hold at the register-file inputs binds the lower end. The model requires
50 ps of hold at every input at every corner, the hold uncertainty is 8 ps,
and the clock paths after their common point (the register file's driver and
the registers' leaf) carry 5% of on-chip variation each way, about 4 ps at
the slow corner and 3 ps at the fast one. The data leaves a bank register
(``SDFHx1``, LVT) and reaches the input through at most one ``HB4xp67`` delay
cell, the budget that the bank channels hold room for, with the data cells
derated by 0.95. The least lead of the later clock pin over the earliest
register that feeds the input is then

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output (ps)
     - ``HB4xp67`` delay (ps)
     - least lead (ps)
   * - slow
     - 53.1
     - 67.1
     - 58 + 4.3 - 0.95 x 120.2 = -51.9, held as -50
   * - typical
     - 37.9
     - 45.7
     - 58 + 3.6 - 0.95 x 83.6 = -17.8, held as -17
   * - fast
     - 28.8
     - 33.8
     - 58 + 3.0 - 0.95 x 62.6 = +1.5, held as +2

The delays are the Liberty values at the smallest slew and load, which
understate the delay cell's real delay, so the bounds are safe. The fast
corner binds. A larger lead only saves delay cells.

In release 2.0 the register file's gate also lies after the common point.
``ICGx8DC`` drives its pin in about 28 ps at the slow corner, 20 ps at the
typical one and 15 ps at the fast one, whose 5% adds 1.4, 1.0 and 0.8 ps of
variation. The least leads of release 2.0 are therefore -50.5 ps, held as
-50, -16.8 ps, held as -16.5, and +2.3 ps, held as +2.5. The project's clock
report takes these bounds for release 2.0 (``R2_LEAD_MIN`` in the Makefile).

The skew limit binds the upper end. A register file's pins must lie inside the
80 ps window of every clock pin, so the lead can grow only as far as the
registers that feed it lie above the earliest register of the block. Setup
into the register files (50 ps setup time at the slow corner) and out of them
(218 ps clock to output, derated to 240 ps) leaves over 600 ps either way at
the slow corner and bounds neither end. The register-file model is
typical-only, so every figure that rests on it is an estimate.

The first ECO round retunes each driver on the routed wires. It keeps 6 ps
of margin on the fast corner's bound (a hold lead of at least 8 ps) and 8 ps
on the skew (pins no earlier than the latest register less 72 ps), and holds
the pins' slew to 55 ps at the slow corner. A driver that meets these bounds
with a mean lead of 26 to 33 ps at the slow corner is kept. Otherwise the
round takes, of the choices that meet them, the one whose lead is nearest
29.5 ps. The project's clock report measures the lead on the final
wires, holds the hold lead to the bounds above and every clock pin to the
80 ps skew.

Power
-----

Power is judged at the typical corner on the workload run of the testbench
(``+test=workload +seed=1``), over the whole run. At 0.943 ns the run takes
2,428 rising edges of ``clk`` in 2,289.1 ns. The register files dominate the
figure. Their Liberty view charges 1.345 pJ on every rise and every fall of
``rclk`` and of ``wclk``, whether ``ren_in`` and ``wen_in`` are high or not,
so a clock pin that runs in every cycle costs 2.853 mW and the 32 pins of
the sixteen macros cost 91.3 mW. In release 1.1 both pins of every macro took
``clk`` directly, and the workload run drew 154.7 mW, of which 125.7 mW was in
the register files.

Release 2.0 gates each clock pin. In ``sfe_regfile``, ``u_gate_read`` passes
``clk`` to ``rclk`` only in the cycles in which ``read_enable`` is high, and
``u_gate_write`` passes it to ``wclk`` only when ``write_enable`` is high.
Both gates take ``scan_en`` as their test enable, so the macros clock in every
cycle of scan shift. The enables stay on ``ren_in`` and ``wen_in`` as well.

The register-file model is typical-only and has no power data of its own
beyond these clock charges, a leakage of 128.9 uW and 0.013 pJ on each edge
of an input pin. Every figure below that rests on it, the total included, is
therefore an estimate.

Enable duty
^^^^^^^^^^^

Both macros of a bank share their enables. A bank reads once for each cell
that it receives and once for each of the 128 addresses of the sweep, and it
writes once for each cell and clears each address after the sweep. The
initialization pass after reset clears all 128 addresses without reading,
so in the workload run (one reset, six events of 900 cells) every bank writes
exactly 128 times more often than it reads.

.. list-table::
   :header-rows: 1

   * - bank
     - read cycles
     - read duty
     - write cycles
     - write duty
   * - 0
     - 1,460
     - 60.1%
     - 1,588
     - 65.4%
   * - 1
     - 1,444
     - 59.5%
     - 1,572
     - 64.7%
   * - 2
     - 1,460
     - 60.1%
     - 1,588
     - 65.4%
   * - 3
     - 1,407
     - 57.9%
     - 1,535
     - 63.2%
   * - 4
     - 1,418
     - 58.4%
     - 1,546
     - 63.7%
   * - 5
     - 1,469
     - 60.5%
     - 1,597
     - 65.8%
   * - 6
     - 1,482
     - 61.0%
     - 1,610
     - 66.3%
   * - 7
     - 1,404
     - 57.8%
     - 1,532
     - 63.1%
   * - mean
     - 1,443
     - 59.4%
     - 1,571
     - 64.7%

The duty is the number of cycles with the enable high over the 2,428 edges.
You can repeat the counts with ``scripts/power_estimate.sh``, which runs the
workload on the RTL with a counter bound into every ``sfe_regfile`` and
checks that each gated clock pulses exactly once in each enabled cycle.

Expected power
^^^^^^^^^^^^^^

The gated clock pins cost 2.853 mW times their duty. The rest of the
register-file figure does not depend on the clocks. It holds the 2.0 mW that
the sign-off power check adds to each macro for the IR analysis (32.0 mW in
all), the macros' leakage (2.1 mW) and the power of their other pins
(0.4 mW). The 32 new gates are bounded from the Liberty of ``ICGx2`` and
``ICGx3`` (SLVT, typical), with the larger case of the clock pin, of the
output and of an enable toggle charged in every cycle, at 80 ps of clock slew
and a 25 fF load (the macro's clock pin). The other cells and the clock tree are taken as in release 1.1.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (mW)
     - release 2.0 (mW)
   * - register-file clock pins (estimate)
     - 91.3
     - 56.7 (27.1 ``rclk``, 29.5 ``wclk``)
   * - rest of the register files (estimate)
     - 34.4
     - 34.4
   * - clock gates of the register files
     - none
     - at most 0.2
   * - other cells and the clock tree
     - 29.0
     - 29.0
   * - total (estimate)
     - 154.7
     - 120.3

Sign-off goal
^^^^^^^^^^^^^

The goal ``power_mw`` is at most 125.4 mW, which is the expected 120.3 mW plus
a margin of 5.1 mW. The clock tree is rebuilt around the 32 new gates, and
release 2.0 is synthesized and placed afresh where release 1.1 was an ECO on
the release 1.0 layout, so the margin is made of these parts.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - margin (mW)
   * - clock tree
     - a quarter of the 8.6 mW of release 1.1
     - 2.1
   * - other cells
     - a tenth of the 20.4 mW of release 1.1
     - 2.0
   * - layout to layout
     - four sign-off runs of the release 1.0 RTL gave 154.4 to 155.4 mW
     - 1.0
   * - total
     -
     - 5.1

The margin needs no allowance for the register-file model, because the
sign-off check reads the same Liberty view. A design whose register-file
clocks were not gated at all would draw about 155 mW and fail the goal. Note
that a single bank whose gates stay open adds only about 4.3 mW, which the goal
does not catch.

Changes from release 2.0
------------------------

Release 2.1 adds ``ZERO_SUPPRESS`` (Configuration registers). Most clusters of
a sector are empty in a crossing of low occupancy, and the sorter otherwise
spends its input slots on their words. At the reset value the block meets the
requirement of one feature word per cluster every 4 cycles as release 2.0
does, and every figure of this document is taken there. With the register at
1 an empty cluster's word is still on ``feature_data`` at its cycle but is not
qualified.

The change is a metal-only ECO. Release 2.0's base layers stay as they are,
and the new logic is built from its spare cells alone: the address-34 decode
of the four lanes, taken from nets of the existing address decode, the
register ``zero_suppress`` on a spare flip-flop, and the output stage's copy
``event_zero_suppress`` on another. Both flip-flops were clock sinks of
release 2.0's tree, so the tree is unchanged. In the RTL, ``zero_suppress``
sits behind the configuration registers' clock gate, which the spare
flip-flop replaces by a recirculating multiplexer on ``clk``. The function is
the same. ``eco/change2/sources.sh`` copies release 2.0's sources under
``build/change2/src`` and applies the patches of ``eco/change2/``.

Changes from release 1.1
------------------------

Release 2.0 is a base-layer revision of the block for the same place in the
chip. Its testbench, reference model and run list are release 1.1's.

The register files' clocks are gated. In release 1.0's workload run, 125.7 of
the block's 154.7 mW at the typical corner go into the register files, about
91 mW of it the charge of their clock pins, because ``rclk`` and ``wclk``
took ``clk`` in every cycle and the macro's Liberty view charges each clock
edge whatever the enables. About 35 mW of that falls in cycles in which a
macro neither reads nor writes. Each macro clock pin now has a gate of its own
(Clocks and clock gates), 32 gates in all, and ``sfe_regfile`` takes
``scan_en`` for their test enable. No functional register is added or
removed.

Release 2.0's register-file model detects a read and a write of one entry at
the same edge by the time of the two edges, because the two gated clocks'
events may come in either order within a time step.

Spare cells are added for metal-only fixes (Floorplan, Spare cells). Release
1.x has none.

The layout is made afresh in release 1.0's outline, with its rows, macro
places, pins and pin order (Floorplan). Release 1.0's ``rtl/`` stays as it
is. ``rev2/sources.sh`` copies it under ``build/r2/src`` with the model and
the testbench, and applies release 1.1's patches and then release 2.0's.

Changes from release 1.0
------------------------

Release 1.1 changes the shower maximum alone. Release 1.0 took it from every
layer of the cluster, so a cluster with no layer above ``LENGTH_THRESHOLD``
read a shower length of 0 and yet a shower maximum at a layer that the length
did not count. Release 1.1 takes it only from the layers above
``LENGTH_THRESHOLD`` and reads 0 when there is none, as given in the Readout
section. When some layer is above the threshold, the layer with the largest
energy is one of them, and both releases give the same maximum. At the reset
value of ``LENGTH_THRESHOLD`` (0) every layer that has energy is above it, so
both releases give the same words.

Every other field, the timing of every word and the behaviour of every port
are as in release 1.0. Release 1.1 is built as an ECO on the signed-off layout
of release 1.0 and adds, removes or renames no register.
