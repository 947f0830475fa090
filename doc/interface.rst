Danville-SFE interface
======================

Danville-SFE receives the trigger cells of an event from the clustering block
on four lanes and, once the event has ended, sends one 72-bit feature word per
cluster to the sorter. Every port is synchronous to ``clk`` except ``rst_n``.
The lane and feature ports are registered at the edge of the die, and
``lane_ready`` and ``feature_valid`` each come from a register through one
gate that holds them low in reset, so no output depends combinationally on an
input. This description is of release 2.1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - budget in the ``func`` mode
   * - ``clk``
     - in
     - 1
     - south
     - period 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
   * - ``lane_valid``
     - in
     - 4
     - west
     - input delay 380 ps
   * - ``lane_data``
     - in
     - 164
     - west
     - input delay 380 ps
   * - ``lane_ready``
     - out
     - 1
     - west
     - output delay 420 ps
   * - ``feature_valid``
     - out
     - 1
     - east
     - output delay 470 ps
   * - ``feature_data``
     - out
     - 72
     - east
     - output delay 470 ps
   * - ``scan_en``
     - in
     - 1
     - south
     - input delay 189 ps (20% of the period), held low
   * - ``scan_in``
     - in
     - 16
     - south
     - input delay 189 ps (20% of the period), ignored while ``scan_en`` is
       low
   * - ``scan_out``
     - out
     - 16
     - south
     - output delay 189 ps (20% of the period)

Lane i uses ``lane_valid[i]`` and ``lane_data[41i+40:41i]``. The valid and
type pins of the four lanes lie beside ``lane_ready`` in the middle of the west
edge, and the other lane bits on either side of them (see the integration
notes for the order). The budgets are
the largest delays outside the block, and the smallest is 0. In the ``shift``
mode ``clk`` runs at 10 ns with ``scan_en`` held high, and every other port has
an input or output delay of 2 ns (20% of the period).

Transfers
---------

A lane word is transferred at a rising edge of ``clk`` when its ``lane_valid``
bit and ``lane_ready`` are both high at that edge. The four lanes share
``lane_ready``, and every lane can transfer in every cycle. While
``lane_ready`` is low the block ignores the lanes, so you may hold, change or
withdraw a word in that time.

``lane_ready`` is low in a cycle when a crossbar queue has no room for the
next word of a lane, from the end of each event until the block is ready for
the next one, and from the start of a reset until the initialization pass
after it has ended. A low ``lane_ready`` can last any number of cycles within
an event.

Lane word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [40:38]
     - type
     - 1 cell, 2 end of event, 3 configuration
   * - [37:33]
     - cluster
     - 0 to 31
   * - [32:28]
     - layer
     - 0 to 31
   * - [27:13]
     - energy
     - unsigned, 0 to 32767
   * - [12]
     - core
     - set when the cell belongs to the cluster core
   * - [11:6]
     - dr
     - signed r/z offset from the seed, -32 to 31
   * - [5:0]
     - dphi
     - signed phi offset from the seed, -32 to 31

Words of types 0 and 4 to 7 are transferred like any other word and then
dropped. They change no state and are counted nowhere.

A configuration word holds the register address in bits [37:28] and the value
in bits [27:13]. Its other bits are ignored. An end-of-event word's bits
[37:0] are ignored.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - default
     - use
   * - 0 to 31
     - ``THRESHOLD[l]``
     - 15
     - 0
     - layer ``l`` counts towards the first layer when its energy is above
       this value
   * - 32
     - ``LENGTH_THRESHOLD``
     - 15
     - 0
     - a layer counts towards the shower length and the shower maximum when
       its energy is above this value
   * - 33
     - ``CORE_LAST_LAYER``
     - 5
     - 31
     - last layer whose core energy enters the core fraction, from value
       bits [4:0]
   * - 34
     - ``ZERO_SUPPRESS``
     - 1
     - 0
     - at 1, ``feature_valid`` stays low with the word of an empty cluster,
       from value bit [0] (release 2.1)

A write to any other address is dropped. The registers cannot be read back,
and you observe them only through the feature words.

Events
------

An event opens when ``lane_ready`` rises and closes with an end-of-event word
on any lane. Cell words may come on any lane, in any order and any number for
one cluster and layer, because each cell adds to its entry. Cells and
configuration words on the other lanes in the transfer cycle of the end-of-event
word belong to the closing event.

``lane_ready`` falls in the cycle after the end-of-event word is transferred,
so no later word enters. It stays low while the words in flight drain into the
banks, while the banks are read out and cleared, and until the threshold stage
has seen the last row of the event. It then rises for the next event. The
104th rising edge after the edge that puts the event's first feature word on
``feature_data`` is the first that can transfer a word of the next event,
with 8 or 10 banks.

Configuration words are accepted only while ``lane_ready`` is high, which is
only while an event is open. A configuration word applies to every event whose
end-of-event word is transferred in the same cycle or later, so you can send
the configuration for an event among its own words. A value never changes
during a readout. The shower length and the shower maximum of an event are
taken with the same ``LENGTH_THRESHOLD``, the value written last in or before
the transfer cycle of its end-of-event word. ``ZERO_SUPPRESS`` follows the
same rule, including for the last words of the previous event, which may
still leave after a write for the next event has been transferred.

Feature output
--------------

After each end of event the block sends exactly 32 feature words, one for every
cluster in order 0 to 31, whether the cluster received cells or not. The words
are 4 cycles apart, and ``feature_valid`` is high for one cycle with each word
unless ``ZERO_SUPPRESS`` holds it low (below).
Sample ``feature_data`` only while ``feature_valid`` is high. The sorter has no
back-pressure and must take every word. The last words of an event can still
leave after ``lane_ready`` has risen for the next event.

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
     - 16 energy units, rounded up, with 65535 for a saturated cluster
   * - [34:28]
     - core fraction
     - 1/128, with a fraction of 1.0 reading 127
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

Every field is defined to the bit by the Feature arithmetic section of the
Danville-SFE specification, from the cluster quantities of its Readout section.
An empty cluster reads 0 in every field but the cluster index.

With ``ZERO_SUPPRESS`` at 1 for an event, the word of each empty cluster is
still loaded into ``feature_data`` at its cycle, 4 cycles after the word
before it, but ``feature_valid`` stays low with it, so the sorter takes no
word for that cluster. Every other word is sent with ``feature_valid`` high as
before, and the timing of every word and of ``lane_ready`` is unchanged. An
event may therefore yield fewer than 32 qualified words, and none at all when
every cluster is empty. The sorter must not count words to find the end of an
event, and must take a word's cluster from its index field. A qualified word
of cluster c lies 4c cycles after its event's cluster 0 cycle, and the 32
word cycles of one event end before those of the next begin, so the sorter
finds an event's end from the cycle and index of any of its words. At the default
(0) every word is qualified, which is how the throughput and latency targets
below are measured. The register is new in release 2.1 (Danville-SFE
specification, Changes from release 2.0).

The shower maximum is the layer with the largest energy among the layers above
``LENGTH_THRESHOLD``, the lowest such layer on a tie, and 0 if no layer is
above it. A word with a non-zero shower length therefore has its maximum
between the first and the last layer that the length counts, both included,
and a word with length 0 has maximum 0. This rule is new in release 1.1
(Danville-SFE specification, Changes from release 1.0).

The block is built to the following targets. Cycles are counted as in the
Latency and throughput section of the specification.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
   * - cells a cycle sustained on random layers
     - at least 3
   * - end-of-event word to last feature word
     - at most 192 cycles
   * - event of 900 random cells with its readout
     - within one slot of 477 cycles

Reset
-----

``rst_n`` is active low and may change at any time. Two flip-flops synchronize
both its edges. The block is in reset from the second rising edge of ``clk``
that samples ``rst_n`` low until the second that samples it high. Hold
``rst_n`` low for at least 4 rising edges, so that every pipeline valid bit,
every queue pointer and the sequencer are cleared.

Every output changes only after a rising edge of ``clk``, also when a reset
starts.

.. list-table::
   :header-rows: 1

   * - time
     - behaviour at the ports
   * - edge at which the reset starts
     - a lane word transferred at this edge is discarded, and so is a feature
       word loaded at this edge
   * - every cycle in reset
     - ``lane_ready`` and ``feature_valid`` are low
   * - after the reset ends
     - the initialization pass writes zero to every row of every macro, with
       ``lane_ready`` and ``feature_valid`` low
   * - end of the initialization pass
     - the 137th rising edge after the first edge that samples ``rst_n``
       high (the 138th with 10 banks) is the first that samples
       ``lane_ready`` high, and it can transfer the first word

A reset discards every word in flight, the partial sums of the open event and
every feature word not yet sent. The configuration registers return to their
defaults. The initialization pass reads nothing into the readout and sends no
feature word, and ``feature_valid`` stays low until the first feature word of
the first event after the reset. A word that you present in the first cycle
after the reset ends waits on the port until ``lane_ready`` rises.

Concurrent requests
-------------------

The table gives the outcome wherever requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - several lanes update one entry (cluster and layer) in one cycle or in
       consecutive cycles
     - Every update is added, in an order that is free. The result does not
       depend on it, because saturating sums of non-negative values and
       wrapping sums are independent of order.
   * - two or more configuration words to one register in one transfer cycle
     - The value of the highest-numbered lane is written.
   * - configuration words to different registers in one transfer cycle
     - All of them take effect.
   * - end-of-event word with cells or configuration words on other lanes
     - They belong to the closing event, and the configuration applies to it.
   * - several end-of-event words in one transfer cycle
     - They close the one open event, which gives one readout of 32 words.
   * - configuration word against the sweep
     - Cannot occur, because ``lane_ready`` is low from the end of event until
       the threshold stage has seen the last row.
   * - transfers against the initialization pass
     - Cannot occur, because ``lane_ready`` is low until the pass ends.
   * - cells of the next event against the last feature words of the previous
       one
     - Both go on. The banks are cleared before ``lane_ready`` rises.
   * - ``ZERO_SUPPRESS`` write for the next event against the last feature
       words of the previous one
     - The words keep the previous event's value. The new value applies from
       the next event on.
   * - transfer at the edge at which a reset starts
     - The word is discarded.
