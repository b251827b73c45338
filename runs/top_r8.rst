Clock trunk and synchronizers: R8
=================================

R7 left the controller inputs, the zero event of partition 7 and the slews of the stages' reset terms
open. R8 changes two things at their cause: the mclk and nclk trunks get a repeater every 110 um instead
of every 220 um, and the top's synthesis keeps the synchronizers whole. Two trials on the way (R8a and
R8b) are recorded with it.

Controller inputs
-----------------

The controller ports' budgets count from the mean mclk arrival at the top's registers, and their
registers sit in the partitions behind the trunk. On R7's hand-off the path from ``ddr6_wready`` into
``u_chan6`` read, on the flow's extraction::

   520.7 ^ u_freelist4.bitmap[10]$_SDFFE_PP1P_/CLK      reference at SS
   960.7 v input external delay                        440 ps budget
  1159.4 v u_chan6/ddr_wready                          two hold cells of the ECO, 114 ps
  1444.3 ^ u_chan6/mclk                                next edge, after the trunk
  -313.0   library setup time                          partition view
   -63.1   slack (VIOLATED)

With the reference at 520.7 ps (SS) and 297.9 ps (FF) and the partition pin at 333.3 ps and 279.4 ps,
the wire and buffers from the pin to the partition had at most 135 ps at SS and needed at least 52.5 ps
at FF. Cells that give 52.5 ps at FF give about 140 ps at SS, so no delay met both, and the hold ECO's
cells broke setup. The cause is in the trunk: with a repeater every 220 um half its delay was wire, and
on the detailed routes the wire was slower than on the estimates that set the top branch's delay chain.
On R7's route stage the partitions' flops came 52.5 ps (SS) and 62.0 ps (FF) after the top's registers.

With a repeater every 110 um (``TRUNK_SEGMENT_UM``) the trunk's wires are short enough for the estimate
to hold, and the gap after routing is 21.4 ps and 26.2 ps (R8). On R8's global routes every controller
input meets hold at FF by 37.6 to 49.5 ps, and setup is between -1.6 and +13.2 ps, before any ECO.

Synchronizers
-------------

Synthesis optimises across the units' borders, and merged the test-mode terms of the eight fabric stages'
reset synchronizers into single nets over the whole top, up to 1,230 ps of slew on R7. The top's
synthesis now names ``wou_sync`` and ``wou_rstsync`` in the call that keeps the units, so that they keep
their borders; no net but the tie net then reaches into two stages. The first attempt (R8a) named them
in a second call, which kept every module's ports: the top's reset synchronizer then drove 811 loads
alone, the floorplan's repair met -3.7 ns on wire-load estimates and changed 20,356 cells, among them
7,582 INVxp33 that the platform's list excludes, and after the ECOs 124 nets were over the slew limit,
mostly such inverters driving the fabric repeater chains. R8a was stopped there.

Zero event of partition 7
-------------------------

The design review's C2 asks for the barrier's owe logic and the admission filter centred between the
zero-event pins of partitions 0 and 7 (x = 63.2 and 810.1 um, midpoint 436.6 um, by query). R8b held
``u_barrier`` in a region 60 um wide about that midpoint at density 0.35. The admission unit ``u_order``,
which registers every zero event in its input stage, was pushed west by it, and partition 7's event into
``u_order`` failed by 139.6 ps on the global routes, against -3.1 ps without the region (R8a). The
barrier's own paths to the bank controllers failed by up to 62.2 ps. The overflow dropped to 274 tracks,
which shows that ``u_order`` near the inner corner takes most of the corner's tracks. The region was not
kept.

With the balanced trunk, partition 7's zero event has +6.0 ps on R8's global routes and partition 0's
+96.4 ps, without any region.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global routes: mclk / nclk (ps), hold at FF
     - overflow (tracks)
     - route stage, flow's extraction
   * - R7
     - (the hand-off before)
     - -93.7 (15 ends) / +16.5, +18.4
     - 3,328
     - -30.3 / +0.4, hold +1.0
   * - R8a
     - trunk 110 um; synthesis with every module's ports kept
     - -4.0 (2 ends) / +18.1, +16.5
     - 3,423
     - -0.7 / -21.0, hold +10.5; 124 nets over the slew limit after the ECOs
   * - R8b
     - R8a and the barrier's region
     - -139.6 (107 ends) / -44.7, +22.3
     - 274
     - not routed
   * - R8
     - trunk 110 um; synthesis keeps the synchronizers alone
     - -10.4 (5 ends) / +9.3, +19.5
     - 3,364
     - -0.1 (1 end) / +14.6, hold +4.1

ECOs on R8
----------

R8's route stage ended at mclk -0.1 ps (one end), nclk +14.6 ps and hold +4.1 ps at FF on the flow's
extraction. The ECOs then ran in the order of ``make signoff``:

* The trunk ECO set the taps of partitions 2 and 3 once more. The port spread came to 12.7 ps at SS and
  14.1 ps at FF.
* The slew ECO found 44 nets over the limits. With the old rules six were left, at 390 to 1,190 ps: two
  NAND2x1 test-mode terms of the top's own synchronizers, each over 350 um, and long single-load hops
  from BUFx12f and BUFx16f drivers, two of them held fabric chain nets. A larger driver does not mend a
  long wire, so wires whose farthest load is beyond 200 um now get BUFx12f buffers on the wire, held nets
  included (``SLEW_WIRE_UM``). After its two passes no net is over the limits on the flow's extraction.
* The hold ECO read -2.25 ps of hold and -8.87 ps of setup on the sign-off command's parasitics (R7:
  -23.2 and -39.8). It added 659 delay cells for 8 endpoints and the near misses around them. On the
  flow's extraction hold became +15.1 ps and setup -7.8 ps, again on the controller inputs (``ddr5_wready``
  through two BUFx2 of the route stage's repair and one HB2 of the ECO).
* A new setup ECO (``make top-eco-setup``) swaps the cells of each path under 10 ps of setup to SLVT, one
  by one from the path's end, and takes a swap back if the cell's hold at FF falls under 10 ps. A lower
  threshold speeds a cell more at 0.63 V than at the fast corner, which widens the window. Footprints do
  not change, so no wire moves. It swapped 17 cells: setup +6.7 ps, hold unchanged at +15.1 ps.

A first whole run of the sign-off command on that layout was stopped after 38 minutes, once its slack
check had ended. Its checks up to then passed (bench, coverage, equivalence, mutants, placement,
parasitics, corners, grid, and electrical but for its pending row, which nothing failed under), and the
slack check was open on one endpoint of 34,197::

   OPEN  slack        47 of 48 items passed
         fail setup/func/SS: -0.001143 ns (at least 0), u_chan7/ord_zero_valid to
         u_order.fact_entry[3]$_DFF_P_/D; 1 of 34197 endpoints miss, by 0.001143 ns in all

Every cell on that path was SLVT already, so the setup ECO gained a second step: on paths still under the
margin it tries each cell's next larger size, keeps it where the endpoint gains and hold at FF keeps
10 ps, and routes only the nets of the resized cells. It sized 2 cells and routed 5 nets again: setup
+10.2 ps and hold +15.1 ps on the flow's extraction. This is the layout of the whole run below.

The hand-off after the swaps alone, on the flow's extraction with 5% derates:

.. list-table::
   :header-rows: 1

   * - channel
     - ``ddr_wready`` setup / hold at FF (ps)
     - zero event into the top, setup (ps)
     - release paths into the partition, setup (ps)
   * - 0
     - +22.3 / +16.9
     - +89.0
     - +271.1
   * - 1
     - +21.8 / +17.1
     - +89.8
     - +362.5
   * - 2
     - +12.5 / +15.5
     - +93.0
     - +291.9
   * - 3
     - +17.7 / +16.8
     - +108.3
     - +368.9
   * - 4
     - +18.5 / +20.7
     - +45.4
     - +304.4
   * - 5
     - +17.1 / +22.1
     - +48.5
     - +276.2
   * - 6
     - +11.3 / +23.9
     - +37.0
     - +225.2
   * - 7
     - +10.2 / +26.9
     - +6.7
     - +251.5

The own checks on the hand-off netlist pass: the scan shift through the top's 16 chains (13,331 flops,
18,187 shift cycles), the gated-flop share (90.90%) and SLVT (16.91% of cells).

Whole run on R8
---------------

``signoff run signoff/wou_top.toml -j 10 --record`` on commit a55316c, about 2 h 45 min::

    FAIL  gatesim      12 of 24 items passed
          fail final/test=workload: fails from seed2: %Error: wou_admit.sv:298: Assertion failed in
          wou_tb.dut.u_u_chan3.u_admit
    FAIL  crossings    9 of 10 items passed
          fail other/u_fabric*.chan_mrst_q: u_fabric*.chan_nrst_q, u_chan*.nrst_n: matches no crossing
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed (1.73% on VDD, 1.74% on VSS)
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    FAIL  levels       0 of 1 items passed
          fail wou_chan: build/signoff/chan_whole/report.json says PASS, but changed since: rtl/wou_top.sv
    SIGNOFF FAIL wou_top (not signed off): 26 passed; failed: gatesim, crossings, levels

Slack passes in both modes at SS and FF, and so does every electrical check, after the slew ECO's new
rules. LVS passes with the partition's tap master at the top (design review, class 4), so the 'tool:'
row for the wells is gone. The run records setup +0.4 ps, hold +12.8 ps and 381.72 mW at the workload
(``runs/signoff.csv``). Three checks fail:

* The crossings entry for the port stages' reset copies also named the copy of ``nrst_n``, which stays
  on nclk and is timed, so part of the entry matched nothing. The entry now names the ``mrst_n`` copy
  alone, and a crossings-only run on the same layout passes 10 of 10.
* The gate-level simulation of the final netlist fails at seed 2 in all twelve runs, on an assertion of
  ``wou_admit`` in ``u_chan3`` at the first mclk edge. That seed starts the stage's registered copy of
  ``mrst_n`` low, so the partition's reset input never falls. The simulation resets a flop only on a
  falling reset or a clock edge, so the partition's reset synchronizers keep their random state through
  that edge, and the assertion judges random credits. In silicon the reset is a level and holds every
  flop. The RTL's copies start high by an initial value, which hid the case in the RTL bench, and the
  synthesis netlist passed its seeds by chance. The fix needs an RTL change after freeze and a new build,
  so it stays open in ``signoff/pending``.
* The levels check takes the partition's result from its own whole run, which is older than the port
  stages' change to ``rtl/wou_top.sv``. The partition's bench reads that file, so the partition's whole
  run must be made again at the current commit. Its layout does not change.

The flat timing check on R8's netlist and the top run's SS parasitics (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - slow func
     - fails on the controller inputs, 3.7 to 12.3 ps over the 440 ps budget (12 endpoints)
   * - slow shift
     - passes; mclk insertion 570.2 ps, skew 52.4 ps
   * - fast func, fast shift
     - fail removal by up to 23.7 ps at the nclk and ``mrst_n`` reset synchronizers of partitions 4 to 7
       (13 and 14 endpoints)

The flat check counts the controller budget from the partitions' port flops, 26 ps after the top's
registers that the top run counts from, so what the top run passes by about 10 ps the flat check misses
by up to 12.3 ps. The removal misses are on the stages' reset copies into partitions 4 to 7, whose
stages stand right above them: the wires are short, and the partitions' nclk tree comes about 110 ps
after the top's at FF. Both stay open with their figures in ``signoff/pending``. On R5c the flat check
failed by up to 51.8 ps at SS and passed hold.

Next
----

* The partition's whole run again at the current commit, for the levels check.
* Make the partition's reset inputs fall in simulation from any start (RTL change after freeze), and run
  the gate-level simulation on every seed.
* Delay the stages' reset copies into partitions 4 to 7 at FF, and take the controller inputs' hold
  cells back where the flat check shows room.
