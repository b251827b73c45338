Top closure: bus lanes, SLVT clock trees and the upper mesh
===========================================================

These runs start from the routed top of ``top_route.rst``. Its global routes were rebuilt first and gave
the same figures (mclk -332.2 ps, nclk -402.8 ps, hold at FF +10.2 and +2.9 ps, mclk port spread
27.4 ps, top registers up to 632.6 ps), so the flow repeats. Figures are the flow's stage reports at the
slow corner (``make top-grt``) with global-route parasitics and 5% derates, unless a line says otherwise.
Macro paths rest on the typical-only bank view and are estimates.

Drain reads down to the port strip
----------------------------------

The worst mclk path ran from ``u_bank7_hi`` to ``u_chan7/bank_rdata``. Placed by location, its stages
went from the macro down to the street, east to x = 583 um, down through the channel between
partitions 4 and 5 to y = 14 um, east along the port strip, and back up 160 um at partition 7::

    corner_rep421903  (448,181)      corner_rep421902  (581,14)      corner_rep421901  (688,14)
    corner_rep421900  (794,14)       load_slew465868   (799,170)     u_chan7/bank_rdata[157]

The lanes over the partitions had been handed out from the bottom of the band up, farthest channel
first, so channel 7 took the lowest lanes although its bank pins stand on the partition's north edge.
Handed out from the north edge down, the three buses of channels 5 to 7 overflowed global routing in
the channel between partitions 4 and 5 (3,683 nets across an edge of 4,372 tracks, 166% at the worst
gcell). Channel 5's pins are one partition from the corner, and the street east of partition 4 is
nearly empty, so channel 5 now keeps both its stages in the street and only channels 6 and 7 take
lanes, 1,086 of the 1,789.

Clock insertion
---------------

Flat timing of the last routed top had the partitions' mclk flops at 586 to 631 ps against a limit of
600 ps. The trunk took 367 to 394 ps to the partition ports, and the partition's own tree 208 to 218 ps
(LVT buffers, five levels). Both trees moved to SLVT buffers, the top's register tree too; synthesis
still maps to RVT and LVT only.

.. list-table::
   :header-rows: 1

   * - figure
     - LVT trees
     - SLVT trees
   * - partition mclk registers behind the port, SS (own parasitics)
     - 208.0 to 218.2 ps
     - 181.1 to 190.4 ps
   * - partition nclk registers behind the port, SS
     - 181.3 to 192.0 ps
     - 162.2 to 170.5 ps
   * - partition setup / hold (SS / FF)
     - mclk +71.8 / +14.2 ps, nclk +12.4 / +16.6 ps
     - mclk +60.7 / +11.0 ps, nclk +18.5 / +14.4 ps
   * - mclk partition ports on the top's global routes, mean
     - 376.9 ps
     - 321.9 ps
   * - top registers, latest
     - 632.6 ps
     - 538.4 ps

The top branch is balanced to the partition's new mean arrival (185 ps at SS, 122 at FF), and the
fabric ports count from the partition's nclk mean of 166 ps at SS; an output's hold window opens by the
fast figure (106 ps), which holds at both corners.

Runs on the global routes
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - mclk setup (ps), failing
     - nclk setup (ps), failing
     - mclk port spread
     - overflow (tracks)
   * - A: as routed before
     - -332.2, 899
     - -402.8, 733
     - 27.4 ps
     - 8,568
   * - lanes from the north edge, channels 5 to 7
     - not reached
     - not reached
     - not reached
     - failed in global routing
   * - B: lanes for channels 6 and 7, SLVT trees, scan setup out in func
     - -99.1, 121
     - -225.6, 543
     - 26.6 ps
     - 2,274
   * - C: B with the lane nets held to M6 and M7
     - -186.1, 88
     - -216.4, 498
     - 43.8 ps (fails)
     - 3,190
   * - D: B with the corner stages spread over their window
     - -64.9, 64
     - -220.6, 521
     - 53.0 ps (fails)
     - 2,638
   * - E: D with the stages off the trunk lines
     - -30.8, 5
     - -229.4, 331
     - 88.6 ps (fails)
     - 2,530
   * - F: E with a delay chain at each tap, balanced to the latest port
     - -47.1, 37
     - -221.0, 344
     - 39.6 ps (fails), ports at 423 ps
     - 2,279
   * - G: D with the corner window west of the trunk's rise
     - -137.9, 168
     - -273.9, 509
     - 72.2 ps (fails)
     - 8,098

The trunk's west half is the part that moves. In D and E the middle node's net dropped to M2 and M4 for
30 to 40 um among the corner stages, and its west edge ran 273 um for a span of 213 um, so the ports of
partitions 0 to 3 came 40 to 90 ps after those of 4 to 7. Holding the lane nets to M6 and M7 (C) took
the trunk's layers from it. Delay chains at the taps (F) evened the ports but pushed them to 423 ps, so
the partitions' flops would sit at about 610 ps, over the insertion limit. None of C to G was kept. B is
the configuration taken forward; the stage arrangement at the corner is the open cause.

Detailed routes of B
--------------------

B was routed in detail in 6 minutes on 8 threads. The router ended with 12,251 markers; 12,168 of them
are the pin-against-notch pairs of ``top_route.rst`` (6,084 counted by the router), and about 80 lie in
the street at x = 449 to 452 um, y = 212 to 218 um, end-of-line faults on M2 among the packed corner
stages, with 6 shorts, so the flow's extraction kept no parasitics again.

The sign-off command's checks on B (``--only`` slack, electrical, structure, grid, power, parasitics,
routing, ir), on its own parasitics::

    OPEN  slack   setup/func/SS -122.8 ps, axi1_bready to u_chan1 (446 of 14,569 endpoints)
                  output_setup/func/SS -190.5 ps, u_chan0/axi_awready to axi0_awready
                  hold/func/FF -50.2 ps, ddr6_ackvalid to u_chan6; hold/func/TT -28.7 ps
                  hold/shift/FF -114.0 ps, scan_in[5] to u_chan0/scan_in[5]
    OPEN  electrical  u_chan7/scan_en 5.21 ns slew in shift

mclk no longer has the worst setup path: the worst is now a fabric input. The hold misses led to a hold
margin of 60 ps at the top and to scan ports timed only on their own chain's clock in shift (the pclk
launch into partition 0's nclk chain was a check between asynchronous clocks).

IR drop on B: 2.87% on VDD and 2.88% on VSS (3.08% and 3.10% before the wider M8 and M9 straps), at
``rebuffer465080`` (475.9, 277.3) and ``rebuffer465067`` (475.9, 366.1), among the fabric port buffers at
the notch edge. The bumps are 26 and 51 um away there, so distance alone does not explain it. An own
estimate with the sign-off command's instance powers (``power/instances.tsv``) put the hot spot in the
same place, and moved it as follows with the M5 straps of the top's rows (absolute figures are the
estimate's, not sign-off's)::

    M5 0.120 um every 10.8 um   4.50%
    M5 0.120 um every 5.4 um    2.48%
    M5 0.216 um every 5.4 um    2.14%    (kept)
    M5 0.120 um every 2.7 um    1.91%

Trunk, scan and corner stages
-----------------------------

The top's own scan chains and the ``scan_en`` and ``test_mode`` trees (``top_scan.rst``) came in next,
with the M5 straps, the hold margin and the scan constraints. The trunk's west half then came 130 to
200 ps late on the global routes: the middle node's net ran 787 um for two 213 um edges, its west wire
dipping 25 um over partition 3 and jogging back beside the corner stages, which stood packed just west of
the node. Two fixes followed. Each mclk tap has a chain of two delay buffers that the balance on the
global routes sets until every port meets the ports' mean (one buffer could not give anything back, and
the spread stayed at 68 ps). The corner stages now stand east of the trunk's rise.

.. list-table::
   :header-rows: 1

   * - run
     - mclk setup (ps), failing
     - nclk setup (ps), failing
     - hold FF mclk / nclk (ps)
     - mclk ports: spread, mean
     - latest top register
     - overflow (tracks)
   * - H: B with the scan chains and trees, margin 60 ps
     - -82.0, 69
     - -248.8, 630
     - +27.8 / +3.7
     - 39.9 ps, 326.8 ps
     - 535.4 ps
     - 1,946
   * - I: H with the M5 straps and tap chains of two
     - -113.9, 140
     - -219.5, 663
     - +37.9 / +3.8
     - 8.9 ps, 370.7 ps
     - 579.0 ps
     - 5,173
   * - J: I with tap chains of one
     - -110.1, 144
     - -189.7, 645
     - +18.2 / +3.8
     - 67.9 ps, 400.5 ps
     - 605.9 ps
     - 5,123
   * - L: I with the scan fixes (no synchronizer on a chain, trees after the enables move)
     - -144.0, 123
     - -218.5, 718
     - -0.4 / +2.0
     - 91.0 ps, 478.6 ps
     - 703.7 ps
     - 3,589
   * - M: L with the corner stages east of the trunk's rise
     - -66.5, 65
     - -171.9, 531
     - +53.3 / +1.8
     - 12.2 ps, 356.8 ps
     - 560.0 ps
     - 1,378

M is the configuration routed in detail. On its global routes 55 of the 65 failing mclk endpoints are
the zero events from the partitions into ``u_order`` (-66.5 ps), the rest the barrier table's release
select into the bank controllers (-16.6 ps) and ``u_order`` into them (-10.0 ps). In I the release select
had missed by 114 ps: it has 22 logic levels in the cycle that the protocol fixes, so it moves with
placement. The nclk misses are the fabric ports: inputs 23 to 88 ps over, outputs 99 to 172 ps (the
outputs count their budget from the partition's nclk pin, pessimistic by the partition's 166 ps).

Routed top M
------------

M was routed in detail in 97 seconds on 10 threads. The router ended with 12,168 markers, all of
them the pin-against-notch pairs (6,084 counted by the router); none lies anywhere else, and the flow's
extraction kept its parasitics for the first time. On the sign-off command's parasitics
(``make top-final-report``) and flat across both levels (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - routed top of ``top_route.rst``
     - routed top M
   * - mclk setup at SS, top (failing endpoints)
     - -331.7 ps (744)
     - -31.7 ps (47), ``u_chan7`` into ``u_order``
   * - nclk setup at SS, top
     - -281.5 ps
     - -146.2 ps (fabric ports)
   * - hold at FF, top, mclk / nclk
     - -33.0 / -5.8 ps
     - +8.8 / -0.8 ps
   * - mclk port spread at SS / FF
     - 34.9 ps / not read
     - 25.9 ps / 21.0 ps
   * - flat mclk insertion and skew at SS
     - 631.0 ps, 126.4 ps
     - 563.3 ps, 70.9 ps
   * - flat setup at SS, mclk / nclk
     - -751.6 / -591.8 ps
     - -31.1 / -77.2 ps
   * - flat fabric budgets, inputs / outputs
     - -60 to -148 ps / -66 to +170 ps
     - -28 to -77 ps / -0.8 to +210 ps
   * - SLVT share
     - not measured
     - 15.27% (top), 8.84% (partition)

The flat check first reported mclk hold at -329.2 ps at SS. Its worst path was ``scan_in[68]`` into the
first flop of a top chain: the check reads the constraints with the tree not built, so the scan ports
kept the ideal clock, where the fabric, controller and APB ports are timed again from their registers.
The check now times each scan port from the register at its end of the chain, with the constraints'
budget for the mode. Hold then passes in all four sessions (+46.7 ps at SS, +17.3 ps at FF), and the
fast corner and slow shift pass whole; slow func fails on setup only (mclk -31.1 ps, the fabric inputs,
and -37.8 ps on the bound of ``mrst_n`` into partition 0's reset synchronizer). The case that must fail
still fails. The scan shift passes through the top's eight chains on the routed netlist (7,067 flops,
``make scan-shift-top``).

Whole sign-off run on M
-----------------------

The sign-off command ran on M as a whole (``--record``, 4 jobs). After 106 minutes it had read 137 of
the DRC deck's 922 windows, with no check of routing, LVS or the timing audits reported, so it was
stopped; it recorded nothing. Its lines up to then::

    PASS  size, structure, design, placement, equiv, grid, rtl, bench, gatesim, macros, parasitics,
          corners, power, mutants
    FAIL  crossings  scan_in to u_chan*.scan_in in func, unlisted (64 crossings)
    ERROR coverage   run test=nrst does not pass: awready 0 at nclk edge 19 after the release of nrst_n
    OPEN  electrical slew/func/SS: 43 pins over, worst load_slew412234/A 0.400 ns (at most 0.32)
    OPEN  slack      setup/func/SS -81.8 ps, axi1_awvalid to u_chan1 (499 of 21,628 endpoints)
                     output_setup/func/SS -146.1 ps, u_chan1/axi_awready to axi1_awready
                     hold/func/FF and hold/shift/FF -0.8 ps, axi5_wvalid to u_chan5 (2 endpoints)
    FAIL  ir         only on the pending row, which no longer had a failure under it:
                     0.93% on VDD and 0.94% on VSS (limit 2.2%)

``structure`` passes with the top's own chains, and ``ir`` from 3.1% to 0.94% with the M8, M9 and M5
straps. ``crossings`` failed because the constraints now leave setup out on the scan ports in func, so
the check took the partitions' scan inputs for asynchronous ones; they are listed now as a crossing of
kind ``other`` in func with that reason. ``coverage`` failed on the bench's reset check, whose model
cleared its queues before the check read them in the coverage build; the bench was fixed after the run
and coverage passes on both levels in runs of their own. The partition's own whole run failed coverage
the same way, so ``levels`` fails at the top until that run is repeated.

After the crossing entry and the bench fix, the remaining checks ran on M in runs of their own
(``--only``). ``crossings`` passes (10 of 10). ``lvs`` fails on one item::

    fail wells: 2504 n-wells reach no tap (fill every row): 743.796,92.07 um, 850.5,92.07 um, ...

The places lie inside the partitions, whose own run passes LVS on the same GDS; this is not yet traced.
``routing`` passes (5 of 5) in 48 minutes. The raw reports of its tiles hold 518 markers, none of
which the check counts (its help says that markers at the tiles' edges are left out; we did not sort
them), and it notes that nets with a non-default rule were held to the LEF's spacing. ``levels`` stays
open: the partition's recorded run failed. The timing audits (``clocks``, ``sdc``, ``constrained``,
``exceptions``) had not reported when this record was written; they passed in the last whole run on the
previous routed top.
