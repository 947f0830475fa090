Cell count and bank count
=========================

The specification sizes the block by its layer bank count, ``NUM_BANKS``,
planned at 8 and accepted from 8 to 10, against an estimate of about 50,000
standard cells. The count below is the synthesized netlist of the full design
at ``NUM_BANKS`` = 8 (``make synth``, ORFS synthesis at the slow corner, flat),
before scan, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - ABC script
     - RTL
     - cells
     - flip-flops
     - clock gates
     - cell area (um2)
     - macro area (um2)
   * - speed (platform's ``abc_speed``)
     - first RTL, before commit b610d22 (bank adders written with ``+``)
     - 82,544
     - 16,660
     - 115
     - 11,410
     - 4,494
   * - area (``ABC_AREA = 1``, which maps for delay)
     - commit 9a735a2
     - 98,289
     - 16,716
     - 115
     - 12,619
     - 4,494
   * - speed
     - commit 9a735a2
     - 82,415
     - 16,716
     - 115
     - 11,404
     - 4,494

The flip-flops of the netlist at commit 9a735a2 fall by unit as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
   * - queue storage (``gen_bank[*].u_queue``), 32 queues of depth 2
     - 6,784
   * - banks (``gen_bank[*].u_bank``), B0, B1, S, S2 and read registers
     - 5,008
   * - feature pipeline (``u_feature``)
     - 1,868
   * - lanes (``gen_lane[*].u_lane``)
     - 1,064
   * - reduction slices (``gen_pair[*].u_slice``)
     - 989
   * - configuration (``u_config``)
     - 500
   * - east end (``u_readout``)
     - 398
   * - crossbar control, sequencer, reset synchronizer
     - 105

``NUM_BANKS`` stays at 8. It is the smallest accepted count, and the design at
8 banks is already above the estimate, so no accepted count comes nearer to
50,000 cells. The excess is in storage that the function needs: the queues and
the bank pipelines alone hold 11,792 flip-flops, and each flip-flop maps to an
ASAP7 flop with an inverted output and often an inverter. The design was
neither padded nor cut. The locked size ceiling of 100,000 cells (the sign-off
size check allows 1.5 times that in the synthesized netlist) is met by every
row above.
