Fabric ports, order events and the partitions' supply
=====================================================

These runs start from the routed top M of ``top_closure.rst``, whose whole sign-off run failed on the
fabric ports, the partitions' zero events into the admission logic, 43 slews and the top's static drop.
Figures are the flow's stage reports at the slow corner with global-route parasitics and 5% derates,
unless a line names the sign-off command. Macro paths rest on the typical-only bank view and are
estimates.

Whole sign-off run on M
-----------------------

The whole run on M finished (``--record``, 10 jobs, 2 h 28 min, DRC on all 922 windows). Its verdict
was SIGNOFF FAIL with 23 checks passed::

    FAIL  ir           2.47% on VDD, 2.43% on VSS (top share 2.2%), at the partitions' centres
    FAIL  drc, levels  only on pending rows that no longer had a failure under them
    OPEN  lvs          wells: 2504 n-wells reach no tap
    OPEN  slack        setup/func/SS -81.8 ps, axi1_awvalid to u_chan1/axi_awvalid (499 endpoints)
                       output_setup/func/SS -146.1 ps, u_chan1/axi_awready to axi1_awready
                       hold/func/FF -0.8 ps, axi5_wvalid to u_chan5/axi_wvalid
    OPEN  electrical   43 pins over the 320 ps slew limit, worst 400 ps at load_slew412234/A

The 2,504 n-wells are the 313 row-long n-wells of each of the eight partitions. Their taps lie inside
``wou_chan``, which the top's LVS traces to its pins only, and the partition's own run passes the same
check on the same GDS, so the item stands as a limit of the command. The drop rose from the 0.94% of
the earlier run because each partition now counts with the 25.78 mW of its own run.

Fabric ports
------------

A fabric input meets its register inside the partition. At the top its budget is what is left of the
period after the 450 ps outside, the partition's mean register arrival behind its nclk pin, the
uncertainty, the partition's setup arc and the clock variation on the trunk. The old partition's
setup arcs were 122 to 172 ps on the handshakes and 43 to 136 ps on ``wdata``, and the top's wires to
partitions 0 and 1 run about 460 um from the west-facing notch edge. Repair buffered them with BUFx6f
and BUFx12f every 50 to 90 um, up to 282 ps, and global placement left the port buffers up to 480 um
from their ports.

We moved 200 ps of the port paths from the partition to the top: the partition's fabric budgets became
681 ps in and 785 ps out (the specification's partition budget table). The partition routed on them
(P) passed its whole sign-off run, setup +4.3 ps and hold +15.8 ps, at 24.81 mW.

At the top, the fabric wires of channels 0 to 3 got chains of SLVT BUFx16f every 115 um, kept through
repair, and the handshake pins of those channels moved to the low end of the west-facing notch edge.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mclk / nclk WNS at global route (ps)
     - overflow (tracks)
     - outcome
   * - M
     - none (routed top of ``top_closure.rst``)
     - -66.5 / -171.9
     - 1,378
     - reference
   * - Q
     - partition P, new pins, no chains
     - -237.5 / -123.7
     - 2,637
     - the mclk trunk's ports spread 85.5 ps (limit 30 ps); rejected
   * - N1
     - chains from the notch edge on
     - -163.7 / not read
     - about 1,540
     - stages among the admission logic and bank controllers cost mclk; rejected
   * - N2
     - first stage 190 um west of the notch edge
     - -53.7 / -70.4
     - 2,469
     - routed with 19 markers between nets (7 shorts) in the street below the inner corner
   * - N3
     - first stage at 120 um, port buffers BUFx16f and kept
     - -50.1 / -54.1
     - 2,448
     - routed with 20 markers between nets, so the flow's extraction refused the layout

In N3 the worst nclk path was ``axi0_bready``. The chain itself took 184 ps, but two BUFx2 hold buffers
(66 ps at SS) stood ahead of the port buffer. The top counted the inputs' hold budget from the
partition's nclk pin, where the partition's hold arc (46 ps at FF), the 10 ps uncertainty and 19 ps of
trunk variation asked for about 75 ps of wire at FF. By the budgets' own rule an input's data may change
no earlier than the mean clock arrival at its port registers, which is 101 ps behind the pin at FF in
the routed partition P. The constraints now give the fabric inputs that minimum delay, and the means
follow P (157 ps at SS, 101 at FF, against 166 and 106 for the earlier partition).

Order events
------------

The mclk misses of N2 and N3 were the partitions' zero events into the stale-event filter of the
admission logic (56 of 72 failing endpoints in N2), and in N3 the AW error flag of channel 6 into the
APB error counter at the west end (-11 ps). The filter's gates stand 300 to 440 um along the street::

    u_chan7/ord_zero_valid (wou_chan)            455.9  821.4   clock to output from the pin
    load_slew457624 .. rebuffer464667 (9 x BUFx12f_SL)    1161.2
    _18340_ (OR3x2) .. u_order.fact_entry[37] D           1573.2
    slack                                                  -50.1

The zero event cannot be registered at the top before the filter, since the release latency has no
spare cycle. These wires now get the fabric wires' stages, up from the pin to the street, along it and
over to the mean place of their loads (``flow/wou_top/events.tcl``).

Router markers
--------------

N2 and N3 each left about 20 markers between nets in the street at x = 482 to 493 um, y = 175 to
195 um, where 576 corner repeaters, 429 hold buffers and 245 repair buffers stand in a window of
24 x 32 um. A second detailed route of only those nets, with every other wire kept, cleared all 20 on
N3's routes, but only with another seed: the notch's 12,168 markers keep the count the same from one
start to the next, and the router then only counts. The route step now does this once
(``flow/wou_top/post_route.tcl``).

The partitions' supply
----------------------

The sign-off command draws each partition's power at one point, its centre. On M the partition's
node read 17.3 mV of drop, while the top's cells in the channel beside partition 3 read 1.1 mV
(0.16%). Nearly all of the 2.47% is the path from the top's M6 straps through the partition's M5 pins
to that point. We repeated the command's analysis with OpenROAD on its own database of M, with grid
variants:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - M (M6 every 10.8 um, M7 0.544 um)
     - 2.47%
   * - M6 every 5.4 um everywhere
     - 1.72%
   * - M7 1.088 um wide
     - 2.30%
   * - both
     - 1.58%
   * - M6 every 5.4 um over the partitions only
     - 1.74%

M6 over the street carries the buses along it, so the denser M6 stands only over the partitions, in
the partitions' macro grid, which replaces the top's straps there.

Run R
-----

R took these together on partition P: the event stages, the denser M6 over the partitions, the second
routing of marker nets, and the fabric inputs' hold budget counted from the partition's fast mean
register arrival (a minimum input delay of 101 ps from the pin).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mclk / nclk WNS at global route (ps)
     - overflow (tracks)
     - outcome
   * - R1
     - event stages 10 um into the street, the first 67 um from the pin
     - -65.3 / -47.7
     - 2,101
     - mclk ports spread 34.8 ps (limit 30 ps); rejected
   * - R2
     - event stages from the pin on, 30 um into the street
     - -173.3 / -40.0
     - not read
     - mclk ports spread 31.0 ps at FF; rejected
   * - R3
     - no event stages, minimum input delay 0, fabric hold margin 15 ps
     - -58.3 / -61.8
     - 2,138
     - mclk ports spread 35.3 ps, partition 2 47 ps after the mean; rejected
   * - R4
     - tap chains may give back all their delay buffers
     - -44.8 / -53.9
     - 2,156
     - spread 28.0 ps at SS and 38.8 ps at FF on the global routes; routed

In R1 the event stages stood at y = 187 um, among the trunk's level buffers (y = 186 um) between
partitions 2 and 4; partitions 2 and 3 came 20 ps late and 4 and 5 15 ps early. The first stage stood
67 um from the pin, and the partition's output took 498.5 ps against 455.9 ps in N3. In R2 the stages
were fast (five of them, 242 ps for 520 um), but the zero event then fanned out from its last stage to
35 gates of the filter spread over 140 um of the street, through four more buffers (170 ps) and
300 ps of filter logic::

    u_chan7/ord_zero_valid (wou_chan)              476.0   838.5
    event_rep439987 .. event_rep439983 (5 x BUFx16f)       1080.3
    load_slew463826 .. rebuffer469501 (7 buffers, OR3x1)   1363.3
    _19913_ (OA331x1) .. u_order.fact_entry[19] D          1711.9   slack -173.3

The cycle holds the partition's clock to output (456 to 498 ps from its pin), 400 um of wire and the
filter, and the stages only moved where its fanout starts. Without them (N3) the placer keeps the
filter's gates near the wire, and the path missed by 50 ps, so the stages were dropped. Only an RTL
change that registers the zero event before the filter would close it, and the release latency has no
spare cycle for that.

The trunk's west half came late on the global routes in every run since N2: in R2 the west level-1
buffer's input arrived 22 ps after the east one's (15 ps in N3) over the same length of wire, and the
tap chains of partitions 2 and 3 could give back only one of their two delay buffers.

The sign-off command's constraint check then refused the fabric inputs' minimum delay: it requires a
minimum of at most 0 as written (``input_delay/func: [0.101, 0.607] ns as written at SS (min at most 0,
max at least 0.45)``, seen in the early check of CI). The inputs keep 0, and the flow instead holds
their wires through the general hold repair (margin 60 ps) and repairs them afterwards with 15 ps
(``flow/wou_top/hold.tcl``).

In R3 no hold buffer stood on a fabric input any more, and the worst nclk path was a chain stage on
``axi0_awburst[1]`` that took 107.7 ps for its 115 um (26.8 fF) on the global routes. Partition 2's tap
kept one of its two delay buffers and still came 47 ps after the ports' mean. In R4 a tap may give back
both: partition 2's port then stood 28 ps after the mean with none, and the spread met the limit at SS
(28.0 ps) but not at FF (38.8 ps), where the delay buffers added to the east taps shrink more than the
west half's wire. The placement picture shows why the west half is slow: the street between partitions
2 and 4 is the densest place of the top, with the admission logic's filter, the corner stages of the
bus lanes and the lane drivers, and the trunk's routes there leave their layers. R4 was routed: the
first detailed route left no marker between nets, so the second routing had nothing to do.

Trunk on the detailed routes
----------------------------

On the sign-off command's parasitics of the routed R4 the trunk came out the other way round: the east
half was late, and the ports spread 44.0 ps at SS (``make top-final-report``)::

    u_chan0 344.2   u_chan1 345.3   u_chan2 358.6   u_chan3 353.8
    u_chan4 386.5   u_chan5 382.9   u_chan6 375.3   u_chan7 388.2   spread 44.0 ps, mean 366.9 ps

The global routes had priced the west half's wires 40 to 70 ps too high, and the chains had been set on
them: partitions 0 to 3 gave back all their delay buffers and 4 to 7 took three or four. A chain is
therefore set once more on the detailed routes, as an ECO (``make top-eco-trunk``, on 6_final.odb and
the sign-off command's SS parasitics). From the measured delay of a delay buffer (19.3 ps) each tap got
its change (+1 on partitions 0, 1 and 3, -1 on 4, 5 and 7), every other cell was locked, and only the
14 nets that changed were routed again, with no marker between nets. On the flow's own extraction of
the result:

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R4 with the trunk ECO
   * - mclk port spread, SS
     - 44.0 ps (sign-off parasitics)
     - 21.9 ps
   * - mclk port spread, FF
     - not read
     - 11.4 ps
   * - latest top register, SS
     - 573.2 ps
     - 556.7 ps
   * - mclk setup at SS (the flow's final report)
     - -44.3 ps, 46 endpoints
     - -18.8 ps, 7 endpoints
   * - mclk / nclk hold at FF
     - -1.4 / -3.1 ps
     - +14.9 / -2.0 ps
   * - nclk setup at SS
     - -62.6 ps, 398 endpoints
     - -60.7 ps, 423 endpoints

The R4 column of the last three rows is the flow's final report on the sign-off command's parasitics;
the ECO column is on the flow's own extraction, so small differences between the columns are not
changes.

The ECO's layout has no GDS yet and has not been through the sign-off command; the whole run below is
on R4 as routed.

Whole sign-off run on R4
------------------------

The whole run on R4 as routed (``--record``, 10 jobs, 2 h 20 min) passed 25 checks, DRC (0 markers
judged) and routing (0 router violations) among them. It failed only on the pending row for IR, which
no longer had a failure under it, and stayed open on three checks::

    PASS  ir           1.69% on VDD, 1.74% on VSS (top share 2.2%)
    OPEN  slack        setup/func/SS -62.5 ps, axi0_wdata[87] to u_chan0 (437 of 21,627 endpoints)
                       output_setup/func/SS -15.0 ps, u_chan0/axi_bvalid to axi0_bvalid (2 endpoints)
                       hold/func/FF -3.2 ps, axi7_bready to u_chan7/axi_bready (5 endpoints)
    OPEN  electrical   slew/func/SS: 75 pins over, worst u_order.event_stream[16]$_DFF_P_/D 422 ps
    OPEN  lvs          wells: 2512 n-wells reach no tap (314 in each partition, as on M)

Against M the fabric inputs gained 19 ps and the outputs 131 ps, the drop fell from 2.47% to 1.74%,
and DRC, routing and levels, which M had failed or not reached, pass. The worst mclk path is partition
7's zero event into the stale-event filter (-36.4 ps). The slews rose from 43 to 75 pins although the
flow repairs with a 20% margin; their worst lies on the admission logic's event registers, on the
sign-off command's parasitics. Flat timing of both levels (``make flat-timing``) gives mclk -43.6 ps
and nclk -57.8 ps at SS in func, 571.7 ps of mclk insertion and 55.2 ps of skew; the fast corner and
slow shift pass. The scan shift passes through the top's eight chains on R4's netlist.
