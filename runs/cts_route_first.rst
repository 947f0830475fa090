First clock tree and routing
============================

Run: ``make -o place cts``, then ``cts_repair``, ``grt`` and ``drt`` on the
placed database of the placement run at commit 9a735a2 (8 threads). The
stages are those of commit 98d1fa9, except that this run's database still
carries the old scan-output buffers that the chain stage now removes.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - setup WNS / TNS, slow (ps)
     - hold WNS, fast (ps)
     - utilization
     - cells
     - overflow
     - DRC
   * - ``4_1_cts``
     - 99 s
     - -203 / -893 (port budgets still from the ideal clock)
     - not loaded
     - 59%
     - 103,076
     - 0
     - not routed
   * - ``4_2_repair``
     - 177 s
     - +37.2 / 0
     - +2.3 (4,741 hold buffers)
     - 61%
     - 107,817
     - 0
     - not routed
   * - ``5_1_grt``
     - 169 s
     - +10.7 / 0
     - -31.4
     - about 61%
     - 107,817
     - 0
     - not routed
   * - ``5_2_route``
     - 34.5 min
     - not reported
     - not reported
     - not reported
     - 107,817
     - 0
     - 0 router violations, then stopped at fill (DPL-0050)

Clock insertion and skew, after repair, from placement estimates
(``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - flip-flops min / max (ps)
     - flip-flop skew (ps)
     - all sinks min / max (ps)
     - skew (ps)
   * - slow
     - 269.2 / 323.2
     - 54.1
     - 264.1 / 323.2
     - 59.2
   * - typical
     - 206.3 / 245.3
     - 39.0
     - 198.2 / 245.3
     - 47.1
   * - fast
     - 172.8 / 209.2
     - 36.4
     - 163.6 / 209.2
     - 45.7

Every sink is within 350 ps and the skew within 80 ps at every corner. The
per-macro table, with the lead of each macro's clock over its bank
registers at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - bank
     - macro A insertion slow / typical / fast (ps)
     - A lead slow / fast (ps)
     - macro B insertion slow / typical / fast (ps)
     - B lead slow / fast (ps)
   * - 0
     - 287.0 / 217.0 / 180.8
     - 19.9 / 14.7
     - 286.7 / 216.7 / 180.5
     - 20.1 / 14.8
   * - 1
     - 304.3 / 233.9 / 197.6
     - -12.1 / -11.3
     - 304.0 / 233.6 / 197.3
     - -11.6 / -10.9
   * - 2
     - 301.5 / 231.1 / 194.8
     - -8.4 / -8.0
     - 299.8 / 229.4 / 193.2
     - -6.8 / -6.4
   * - 3
     - 293.8 / 223.6 / 187.4
     - 13.6 / 9.2
     - 294.1 / 223.9 / 187.7
     - 13.3 / 8.9
   * - 4
     - 278.7 / 208.1 / 171.0
     - 28.0 / 23.0
     - 280.4 / 209.8 / 172.7
     - 27.6 / 22.3
   * - 5
     - 283.1 / 212.4 / 175.4
     - 20.4 / 16.8
     - 283.4 / 212.8 / 175.7
     - 20.8 / 17.1
   * - 6
     - 272.7 / 206.4 / 171.6
     - 21.8 / 16.5
     - 264.2 / 198.3 / 163.7
     - 30.1 / 24.2
   * - 7
     - 286.8 / 216.4 / 179.3
     - 23.7 / 18.1
     - 291.2 / 218.3 / 179.9
     - 20.5 / 18.8

Diagnosis
---------

- The macro clock pins hang on taps of the ungated tree through one
  ``BUFx6f`` each. The taps near the banks are either clock-gate feeders
  (about 240 ps) or leaf nets (about 290 ps), with nothing between, so only
  9 of 16 macros reach the planned lead of 20 to 30 ps at the slow corner,
  and banks 1 and 2 are clocked 6 to 12 ps after their registers. The lead
  shrinks by 3 to 6 ps at the fast corner. A macro clock driver with a
  chosen delay (two stages or slower cells) is the next step.
- Register skew at the slow corner is 54 ps, over the 50 ps share of the
  plan though within the 80 ps target.
- Hold at the fast corner fell from +2.3 ps after the tree to -31.4 ps with
  global-route parasitics. A hold repair on global-route parasitics did not
  finish one pass in ten minutes and was taken out, so the flow has no
  post-route hold step yet.
- The first detailed route reached zero violations, then filler placement
  stopped because only RVT fillers were listed (``DPL-0050 No fillers found
  for LVTN``). The route stage now lists fillers of all three flavours and
  writes the routed database before filling. Its rerun was stopped in the
  router's third iteration (2,940 violations, falling as in the first
  attempt) before it wrote a database, so the final stage, the GDS, the
  extracted timing and the sign-off run are not reached yet.
- The scan check found two drivers on every ``scan_out`` port of this run's
  netlist (see the record of the project's own checks); the fix is in the
  chain stage and takes effect on the next run from placement.
