First placement: ripple carries in the accumulate loop
======================================================

Run: ``make place`` on the first complete RTL (before commit b610d22), with
the platform's speed ABC script, 8 threads. Timing is at the slow corner with
ideal clocks, 5% derates (10% on the register files), 30 ps of setup
uncertainty and the scan flip-flops in place.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - utilization
     - global-route overflow
   * - global placement (``3_1_gpl``)
     - -136.5
     - -53,504.6
     - 58%
     - 0
   * - detailed placement and repair (``3_3_place``)
     - -97.1
     - -26,706.5
     - 59%
     - 0

Every failing path ran from a register-file read port to the sum register S of
its bank, for example::

    Startpoint: gen_bank[4].u_bank.u_regfile_b.u_macro
    Endpoint: gen_bank[4].u_bank.s_sum[107]$_SDFF_PP1_    -97.1   slack (VIOLATED)

and behind the macro's 240 ps (218 ps derated by 10%) the path held a chain
of 23 ``MAJx2`` cells, one for each bit of the moment sum::

    239.8  ^ gen_bank[0].u_bank.u_regfile_b.u_macro/rdata_out[42] (fakeregfile_128x64)
    302.9  v _121856_/Y (OA222x2_ASAP7_75t_R)
    335.9  v _121860_/Y (MAJx2_ASAP7_75t_SL)
    ...
    922.3  v _121892_/Y (MAJx2_ASAP7_75t_SL)

Diagnosis
---------

Synthesis maps the design with the register files as black boxes whose
outputs arrive at the clock edge. In that view the accumulate loop has about
900 ps to spare, so ABC recovered area by mapping the prefix carry tree of
each adder as a ripple chain. The real loop starts 240 ps into the cycle, so
the ripple carry cannot close. A standalone synthesis of ``sfe_bank`` showed
the same chain with the speed script at two delay targets (943 and 650 ps), so
a tighter target alone does not help.

Fix
---

The six accumulators of ``sfe_bank`` are written as Kogge-Stone prefix adders
(``sfe_prefix_adder``, commit b610d22). The bench and the mutant analysis
pass on the new RTL. The next run is recorded in the placement run records.
