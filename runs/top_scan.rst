Scan chains of the top and its test control trees
=================================================

These runs put the top's own flops on scan chains and give ``scan_en`` and ``test_mode`` buffer trees.
Before them the top's flops were plain, ``scan_out[71:64]`` were tied low, and ``scan_en`` reached the
eight partitions unbuffered, with a slew of 5.75 ns in the first whole sign-off run. Figures are the
flow's reports at the slow corner for setup and both corners for hold, with placement or global-route
parasitics. The partition views are the routed ones.

Chains
------

Every flop of the top but the synchronizer stages takes its scan twin after the floorplan, 7,067 in
all: 7,006 on mclk and 61 on pclk (the APB side). The top has no nclk flop. The stitch after the first
placement takes each clock's flops along a Hilbert curve over the die and cuts the order into chains of
equal length. The chain list is ``scan_chains.txt`` among the top's results.

.. list-table::
   :header-rows: 1

   * - chain (scan port bit)
     - clock
     - flops
     - wire by place after global routing (um, port to port)
     - longest hop (um)
   * - 64
     - mclk
     - 1,000
     - 5,412
     - 470
   * - 65 to 70
     - mclk
     - 1,001 each
     - 3,605 to 8,931
     - 336 to 652
   * - 71
     - pclk
     - 61
     - 399
     - 143

The longest hops are those from and to the ports on the west edge. ``make scan-shift-top`` shifts all
eight chains on the placed netlist, 10,659 cycles::

    PASS scan_shift: 8 chains, 7067 flops, 10659 shift cycles

With the ends of chains 65 and 66 swapped (``make scan-shift-top-case``) it fails both, as it must.

Test control trees
------------------

Both trees are built after global placement, by location. Built before it, with the chains, their
repeaters were piled at one end of each wire by the next placement, and the slews were 0.9 ns on
``scan_en`` and 2.9 ns on ``test_mode``. The regional gates' eight enable registers move to their gates
after the trees are built, so the tree serves them at their final places. With repeaters every 120 um
the global routes still gave 331 and 390 ps, so they stand every 80 um.

.. list-table::
   :header-rows: 1

   * - tree
     - loads
     - buffers
     - repeaters
     - worst slew after the clock tree (ps)
     - on the global routes (ps)
   * - ``scan_en``
     - 7,075 (7,067 flops, 8 partitions)
     - 281
     - 24
     - 191.8
     - 251.5
   * - ``test_mode``
     - 20 (8 partitions, 8 clock gates, 4 gates of the reset bypasses)
     - 11
     - 20
     - 116.1
     - 285.3

Timing
------

We ran the unchanged top (before), the top with the scan changes (after), and, to tell the two changes
apart, the unchanged top with the lane planner's change alone (described below), all from the same
netlist and the same routed partition views. At placement the flow reports timing as placed, where
unbuffered nets of large fanout dominate, and with the repair of the next step as an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - lane change alone
     - after
   * - mclk WNS as placed (ps)
     - -78,214.6
     - -12,475.1
     - -83,319.7
   * - nclk WNS as placed (ps)
     - -1,641.5
     - -1,205.3
     - -1,501.1
   * - mclk WNS and TNS with the repair estimate (ps)
     - -592.4, -404,635
     - -610.2, -396,276
     - -598.5, -462,166
   * - nclk WNS and TNS with the repair estimate (ps)
     - -738.7, -444,517
     - -766.1, -447,660
     - -754.8, -440,113
   * - mclk setup and FF hold after the clock tree (ps)
     - -225.1, -14.6
     - -214.5, -20.5
     - -178.3, -25.5
   * - nclk setup after the clock tree (ps)
     - -353.7
     - -351.4
     - -322.9
   * - mclk setup and FF hold on the global routes (ps)
     - -450.4, +11.6
     - -388.7, +3.6
     - -400.4, -3.2
   * - nclk setup on the global routes (ps)
     - -392.5
     - -382.4
     - -353.3
   * - mclk trunk spread on the global routes (limit 30 ps)
     - 22.0 ps
     - 88.9 ps
     - 32.7 ps
   * - global-route overflow, first and last pass (tracks)
     - 8,195 and 7,925
     - 5,090 and 5,096
     - 8,105 and 6,953

The scan flop's setup time costs every register endpoint about 22 ps: ``SDFHx1`` needs 33.1 ps where
``DFFHQNx1`` needed 10.8 ps on the worst placed path of the after run (``u_chan6`` zero events into
``u_order``). This accounts for most of the 58 ns of placed mclk TNS that the after run adds.

In the first runs with the chains the worst placed path became ``u_bankctl7.read_valid`` to
``u_chan7/bank_rdata_valid``, at -1,046.6 ps. Global placement had put its inverter beside ``u_chan7``'s
pin, about 380 um out, and the wire ran out to it and back to the corner stage of the lane. The same
path is the worst on the global routes of the before run (-450.4 ps). The lane planner now moves such
an inverter or buffer to the cell that drives it, and the path is no longer among the three worst at
placement (the third is at -564.7 ps) nor the worst on the global routes, where channel 7's drain read
(``u_bank7_hi`` to ``u_chan7``) leads with -400.4 ps.

The trunk spread on the global routes moves by tens of ps between runs whose placements differ only a
little: the lane change alone gave 88.9 ps, and two earlier runs with the chains, whose trees were built
otherwise, gave 130.4 and 70.6 ps. It is 1.6 ps or less after the clock tree in every run.

Shift
-----

In ``shift`` every SI pin of the top meets hold on the global routes, the worst by 3.1 ps at FF
(``u_barrier.rel_read[0]``) and 17.1 ps at SS, and the top's scan ports 64 to 71 meet setup and hold.
The top's chains add no failing path in either mode. The partitions' nclk chain inputs of partitions 0
to 3 still miss hold in shift, launched by pclk as the constraints then had it (-131.8 ps at SS against
-91.7 ps before), and nine partition port inputs miss hold at FF in ``func`` by at most 5.6 ps.

Checks
------

* The sign-off command's early check on the stitched placed DEF passes lock, taps, exceptions,
  constrained and sdc.
* Its structure and crossing checks, run on the placed netlist as the final one
  (``-D top_build=...`` with the placed DEF), pass: no constant scan output and no unread scan input is
  left, and the crossings keep their structure.
* With main's later lanes and scan port constraints merged in, the stitch and trees run unchanged,
  placement gives -531.6 ps on mclk and -630.4 ps on nclk with the repair estimate, and all eight chains
  shift.

Open
----

* The trunk spread on the global routes is 32.7 ps, over its 30 ps (22.0 ps before); it varies as much
  between runs without the chains.
* mclk hold at FF on the global routes misses by 3.2 ps on partition port inputs (+11.6 ps before).
* The routed top, its electrical check and a whole sign-off run are still to come.
