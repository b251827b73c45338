Hand-off top R5c: whole run and the trials after it
===================================================

R5c is the routed top R5 (``runs/top_r5.rst``) after its trunk and slew ECOs, both routed with the
notch as an obstruction and with the nets of markers between nets routed once more. It is the layout
that ``make top-eco-trunk top-eco-slew top-eco-gds`` makes on R5's routed top, and the one that
``signoff/wou_top.toml`` reads.

Whole sign-off run
------------------

The whole run of the sign-off command on R5c (``--record``, 10 jobs, 2 h 20 min, commit 9b112a8 with
the bench as it then was) gave::

    SIGNOFF OPEN wou_top (not signed off): 27 passed; open: lvs, slack
    OPEN  slack    setup/func/SS -53.4 ps, axi0_wdata[54] to u_chan0 (177 of 21,627 endpoints)
                   output_setup/func/SS -18.1 ps, u_chan0/axi_bvalid to axi0_bvalid (1 endpoint)
                   hold/func/FF and hold/shift/FF -5.2 ps, ddr0_wready to u_chan0 (2 endpoints)
    OPEN  lvs      wells: 2512 n-wells reach no tap (the partitions' row wells, as on R4 and R5)
    PASS  routing  5 of 5 items
    PASS  electrical, drc, ir (1.69% VDD, 1.74% VSS), clocks, sdc, levels, power (360.2 mW) and 19 more

Against R5, routing now passes: the wires that lay within spacing of the notch edges have moved, and
nothing else was found. Electrical passes without a pending row. The slack misses are those of R5
within a few picoseconds. In the setup report mclk misses by 22.5 ps on partition 7's zero event into
the stale-event filter. Timed with the run's own parasitics (``SS.spef``, ``FF.spef``) in a session of
ours, the write-response inputs of channels 5 and 6 miss setup by 34.3 and 37.6 ps and keep 14.4 and
16.0 ps of hold, and ``ddr0_wready`` has 28.4 ps of setup and -8.4 ps of hold.

Own checks on R5c
-----------------

All were run on R5c's hand-off netlist, DEF and SPEF and the routed partition P.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, slow func (``make flat-timing``)
     - FAIL: mclk -23.7 ps (19 endpoints), nclk -51.8 ps (956 endpoints); fabric inputs of channels 0,
       1, 5 and 6 over their budget by 30.7 to 51.8 ps, controller inputs of channels 0 to 6 by 1.4 to
       23.7 ps; mclk insertion 565.2 ps and skew 44.5 ps over all 77,495 registers, nclk insertion at
       most 434.1 ps and 6.9 ps of skew in each partition, gating slack at least 562.2 ps (setup) and
       218.6 ps (hold)
   * - flat timing, fast func and both shift sessions
     - PASS: at FF, hold WNS 17.5 ps, mclk insertion 401.4 ps and skew 60.3 ps
   * - scan shift through the top's chains (``make scan-shift-top``)
     - PASS: 8 chains, 7,067 flops, 10,659 shift cycles
   * - gated-flop share on the final netlists (``make gated-share-final``)
     - PASS: 90.90%
   * - SLVT share of the top's cells (``make slvt``)
     - PASS: 17.81%

Against R5 the flat figures moved by a few ps (mclk -29.4 to -23.7, nclk -48.6 to -51.8), from the
ECOs' second routing.

Trials that were dropped
------------------------

Each trial ran on a copy of R5c's database, with the flow's extraction, and none of them was kept.

**Channel 0 and 1 chains on M6 and M7.** The 2,365 chain wires between cells of the channel 0 and 1
fabric ports lost their wires and were routed again with their layers held to M6 and M7. The global
router could not place them (an overflow of 25,096 before its passes round the congestion), and the
detailed routes were left with 72,025 violations, 39,239 of them shorts on M6, the most (293) at the top
edge of the bank row near x = 347 to 373 um, where more nets met than there were tracks.

A fresh global route of R5's design from its global-route stage, with the same nets held to M6 and M7,
gave on the router's estimates -86.6 ps on channel 0 and -30.3 ps on channel 1, against -53.5 ps and
-47.2 ps without the hold on layers. Every stage of the slowest channel 0 input took longer wires
(31.4 to 36.0 fF on its first repeater's net, 26.1 to 35.0 fF on its second): the M6 tracks left
free between the notch edge and partitions 0 and 1 are fewer than these wires need, and the router
took them round over the bank row. With the trial of R5 (all chain wires of channels 0 to 3 held to
M6 and M7) and the wide-wire rule, this is the third way round the chains' wires that missed. The
stages of the channel 0 chains take 80 to 85 ps for 110 to 130 um, and much of that is the resistance
of 70 to 100 vias where the routes change layer and track in the crowded corner.

**Fabric hold buffers of the routed repair.** The repair on the extracted routes put 491 BUFx2 and BUFx4
on fabric input wires. Removing them (486 could go) and repairing hold once more with the delay cells
alone put in 1,407 delay cells, and the write-response input of channel 5 then missed setup by 93.6 ps
(from 35.7 ps). Sizing for setup in the same ECO changed nothing, since the worst paths were the fabric
inputs.

**Write-response inputs of channels 5 and 6.** Their window is narrow, because the partition's view asks
for a long setup and a long hold at ``axi_bready`` (about 125 ps setup at SS and 52 ps hold at FF, from
the partition's internal clock latency), the minimum input delay of 0 counts from the partition's clock
pin, and their wires are short. On R5c the flow's extraction gives -35.7 ps setup and +15.6 ps hold on
channel 5. With the wire's three hold cells replaced by one buffer at the pin, and that buffer then
moved away from the pin so that its wires add delay, the router's estimates gave:

.. list-table::
   :header-rows: 1

   * - buffer distance from the pin
     - setup (ps)
     - hold (ps)
   * - none (R5c as routed)
     - -43.8
     - +24.9
   * - 0 um, BUFx4
     - +61.9
     - -16.9
   * - 40 um, BUFx4
     - +21.2
     - +0.1
   * - 60 um, BUFx4
     - -13.2
     - +15.6

Setup drops about 2.2 ps for each picosecond of hold gained, which is no better than delay cells. The
estimates are about 9 ps off the extraction in either direction, and the sign-off command's hold at
``ddr0_wready`` was 7.5 ps below the flow's, so no point of this trade leaves both checks with margin.
The flat check, which counts the minimum delay from the registers' mean arrival as the specification
does, gives these inputs 189 to 193 ps of hold slack.

**Sizing on mclk.** With the fabric port paths set aside in the session, sizing alone took the partition 7
zero event from -20.0 ps to -12.9 ps (five cells). With buffering as well, the repair reached +1.3 ps
in a session of its own (1,306 buffers, 1,159 resized cells). In the ECO, which times the result in
full, the same repair ended at -169.8 ps and was taken back, after it had removed the wires of the
7,026 nets it touched. The zero event of partition 7 crosses 480 um of the street in ten buffers (354 ps) and fans
out into the barrier table's owe logic, whose cells lie west of the admission logic.

Routed repair in the tools' script
----------------------------------

The route stage now sources the routed repair's call from ``tools/routed_repair.tcl`` (named by
``ROUTED_REPAIR_TCL``), since the command is the router's own. R5's route stage, run again from its
global routes with 5 threads, gave the same figures as before: the routed design at -56.378 ps setup and
-4.675 ps hold on the repair's extraction, rounds 1 and 2 kept with +0.907 ps of hold, and -56.5 ps on
nclk with +15.6 ps of hold in the stage report.

What stays open
---------------

* The channel 0 and 1 fabric inputs are limited by the wires between the notch edge and partitions 0
  and 1, which cross the crowded inner corner on M4 and M6 with many changes of layer and track. Three
  ways of keeping them on M6 and M7 missed, so the next change is to the floorplan. A wider band under
  the bank row (X65 below) gave them 20 ps after routing, but only pays with the admission and barrier
  logic held together at the inner corner and a hold repair that routes in the street. A blockage
  over the band's upper part (X65B) did not hold that logic together.
* The write-response inputs of channels 5 and 6 and ``ddr0_wready`` sit in narrow windows between the
  partition view's setup and hold. At the top their minimum delay counts from a clock pin outside the
  partition (its nclk pin, or the top's registers for the controller ports), which the clock reaches
  well before the port registers inside it. The flat check counts from those registers' mean arrival,
  as the specification does, and finds 88 to 193 ps of hold slack on these ports. A wider window needs the partition's input paths on
  these pins changed, which the frozen partition does not allow without a reason recorded here first.
* Partition 7's zero event needs about 25 ps, which sizing alone does not give.

Wider band under the bank row (X65, not the hand-off)
-----------------------------------------------------

To test whether the corridor's width limits the channel 0 and 1 chains, the top was built again from
its floorplan with the bank row 65 um above the street instead of 40 (``BANK_BAND_UM=65``), on the same
synthesis netlist. The outline does not change: the bank row moves into the empty part of the upper
arm. On the router's estimates after a fresh global route (the procedure of the trials above):

.. list-table::
   :header-rows: 1

   * - global routes
     - channel 0 inputs
     - channel 1 inputs
     - mclk (stage report)
     - overflow
   * - R5 (band 40 um)
     - -53.5 ps
     - -47.2 ps
     - -11.7 ps
     - 2,586 tracks on 2,445 edges
   * - X65 (band 65 um)
     - -13.5 ps
     - -34.6 ps
     - -74.7 ps
     - 2,136 tracks on 1,974 edges

The fabric chains gain 13 to 40 ps, and the overflow falls. mclk loses 63 ps on the same path as
before, partition 7's zero event into the stale-event filter: the admission and barrier logic spread
into the wider band, and the net from the barrier's owe logic into the admission logic now takes 63 ps
with a slew of 101 ps. So a wider band pays only with that logic kept together at the inner corner.

Routed in the same way as R5, with its trunk and slew ECOs, X65 gave on the flow's extraction nclk
-36.5 ps (12 endpoints, against -56.6 ps on R5c), but mclk -116.3 ps (85 endpoints) and mclk hold
-67.1 ps at FF on the controller inputs (``ddr2_wready``, 97 endpoints). The repair on the extracted
routes kept none of its twelve rounds, since most of their cells did not route or lost elsewhere, so
those hold misses stayed. X65 had no sign-off run and is not the hand-off.

A second trial (X65B) kept the band's upper 25 um free of cells with a placement blockage under the
whole bank row, so that the logic would sit as it did under the 40 um band and the new tracks would
carry wires only. On its global routes the overflow fell further (1,905 tracks on 1,644 edges), but
timing was worse on both clocks: nclk -63.1 ps (``axi0_awaddr[6]``, 194 endpoints) and mclk -81.2 ps
(the admission logic's event stream into the release hold of bank controller 4, 203 endpoints). The
blockage was a setting of the trial alone and is not in the flow.

A third trial (X52) took the band to 52 um. On its global routes mclk missed by 34.7 ps and nclk by
22.0 ps (the channel 0 inputs -15.8 ps and channel 1 -40.4 ps on the estimates of a fresh global
route), with 3,365 tracks of overflow. Routed, with the routed repair and both ECOs, it gave on the
flow's extraction mclk -57.6 ps (79 endpoints), nclk -36.7 ps (34 endpoints) and mclk hold -21.7 ps at
FF (9 endpoints), against -20.0, -56.6 and +0.0 ps on R5c. Every band above 40 um has so far traded
the fabric chains' gain for a larger loss on mclk.

A fourth trial (XREV) kept the band at 40 um and put the channels on the west-facing notch edge in the
reverse order, channel 3 nearest the inner corner and channel 0 at the top, so that the channel 0 and
1 wires run above the bank row, where no logic stands. On the estimates of a fresh global route the
channel 0 inputs missed by 40.5 ps, channel 1 passed with +22.7 ps and channels 2 and 3 with +18.5 and
+9.6 ps, and the overflow was the least of all (1,202 tracks on 1,091 edges). The stage report on its
global routes gave nclk -32.7 ps but mclk -60.7 ps.

In R5 and in all four trials mclk is set by the same path, partition 7's zero event into the owe and
admission logic, and its slack moved between -11.7 and -74.7 ps with placement alone. That logic sits
at x = 320 to 390 um, west of the inner corner (477 um), so partition 0's zero event keeps 45 ps
while partition 7's, 480 um away, misses. Placing that logic nearer the corner would share the slack
between the two ends, and is the change to pair with the reverse pin order.
