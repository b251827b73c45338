Top bank row, global-route repair and first detailed routes
============================================================

These runs take the top from placement to detailed routing and GDS for the first time. Figures are the
flow's stage reports (``make top-cts``, ``make top-grt``) at the slow corner for setup and both corners
for hold, with placement or global-route parasitics and 5% derates. Macro paths rest on the typical-only
bank view with its 10% derate, so they are estimates.

Detailed routing on the old floorplan
-------------------------------------

The global routes of the 60 um street (``top_cts.rst``) were routed in detail as they stood, to learn the
router's time and where it fails. It took 26 minutes on 8 threads and ended with 12,557 markers. About
11,900 of them stand on the fabric pins of the two notch edges, where the router counts the notch of the
die as an obstruction that touches every pin: 6,084 violations between the ports and the notch, which
no wire mends (``tools/log_excerpts.rst``).

OpenROAD's own checker, which the sign-off command runs, finds none on the same pins (a window of
30 x 15 um on the south-facing notch edge, read from the routed DEF). The other 680 lie in the street at
the inner corner, 121 of them shorts, and the extraction then keeps no parasitics because of those 121
faults.

Bank row
--------

The worst paths after global routing were the drain reads and park writes between partitions 5 to 7 and
their banks. The bank row stood along the upper edge of the arm, so every one of those wires climbed
about 150 um through the bank field and came back down the pin channel. The row now stands on the
street, a band of ``BANK_BAND_UM`` above it.

.. list-table::
   :header-rows: 1

   * - band above the street
     - mclk setup after the tree (ps), failing
     - global route
     - mclk setup on the global routes (ps)
     - trunk spread on the global routes
   * - row at the upper edge (before)
     - -252.2, 1,046
     - 5,356 tracks over, all with free tracks
     - -580.3
     - 53.6 ps (fails)
   * - 0 um
     - -169.3, 646
     - failed: 8.1% of the die over capacity at the inner corner
     - not reached
     - not reached
   * - 40 um (kept)
     - -196.0, 761
     - 7,688 tracks over, all with free tracks
     - -470.7
     - 16.7 ps
   * - 80 um
     - -206.2, 879
     - 8,037 tracks over, all with free tracks
     - -655.8
     - 36.3 ps (fails)

Right on the street, the channel 4 to 7 buses had no room to turn under pairs 6 and 7: 8,804 nets had to
cross the edge of the area from (399.6, 176.7) to (470.2, 242.2) um, which has 8,827 tracks.

A band of 40 um gives them that room without widening the die. The APB pins and registers and the M4
fabric pins of the west-facing notch edge moved above the row, where no macro blocks M4.

Repair on the global routes
---------------------------

The flow's repair on the global routes has not finished ``repair_design`` in any run (50 minutes at
iteration 0 on the 40 um band, stopped). ``repair_timing`` alone takes under a minute there, so the
post-route hook now repairs setup and then hold on the global routes and routes the changed nets again.
On the worst path the slowest stages had been repair buffers sized for the placement estimate (a BUFx3
driving 63 fF took 220 ps).

Fabric ports
------------

The fabric ports' registers are inside the partitions, and the sign-off command's mean arrival leaves
hardened blocks out, so at the top it counted the 450 ps from the ideal nclk at the pin. The flow then
padded the AXI inputs for hold against that ideal clock: ``axi7_bready`` carried thirteen hold buffers
(580 ps) and missed setup by 391 ps. The constraints now count each channel's fabric ports from its
partition's nclk pin, with the partition's mean register arrival (157 ps at SS, 96 ps at FF) added to
the input budget and to the output hold window. Output setup keeps the whole 450 ps from the pin, which
is pessimistic by the partition's insertion. The flat timing check counts both from the registers.

.. list-table::
   :header-rows: 1

   * - run
     - mclk setup (ps), failing
     - nclk setup (ps), failing
     - hold FF mclk / nclk (ps)
     - global route
   * - 40 um band, no repair on the routes
     - -470.7, 1,736
     - -602.5, 104
     - -6.1 / -54.8 (2,064 failing)
     - 7,688 tracks over
   * - with the repair and the fabric port budgets
     - -332.2, 899
     - -402.8, 733
     - +10.2 / +2.9
     - 7,448 tracks over

The remaining mclk misses are the drain reads and park writes of channels 6 and 7 (-332 ps on
``u_bank7_hi`` to ``u_chan7/bank_rdata``), the zero events of partition 7 into ``u_order`` (-319 ps) and
the bank controllers' address paths (about -200 ps). The nclk misses are the fabric ports.

Detailed routing on the 40 um band
----------------------------------

The run without repair on the global routes was routed in detail: 51 minutes on 8 threads, ending with
13,326 markers, about 800 of them away from the notch pins, in the street at the inner corner
(x 450 to 475 um, y 200 to 225 um) and over the north edges of partitions 4 and 5. The extraction again
refused the layout (419 shorts), so the final report did not run; the GDS was written from the routed
database alone.

Routed top with the repair on the global routes
-----------------------------------------------

The run with the repair on the global routes and the fabric port budgets was routed in detail in
31 minutes (8 threads), ending with 12,901 markers of which about 470 lie away from the notch pins, 311
of them shorts. The flow's extraction refused it again, so its timing was read on the parasitics that
the sign-off command extracted (``make top-final-report``) and flat across both levels
(``make flat-timing``)::

    mclk  setup slow  -331.7 ps (744 failing)    hold fast  -33.0 ps (70 failing)
    nclk  setup slow  -281.5 ps (628 failing)    hold fast   -5.8 ps (39 failing)
    FAIL trunk: mclk port spread 34.9 ps over 30 ps
    FAIL flat_timing: mclk insertion 631.0 ps over 600 ps
    FAIL flat_timing: mclk skew 126.4 ps over 100 ps

Flat, the top's registers arrive at 504 to 551 ps and the partitions' at 586 to 631 ps: the top branch
was balanced to a partition insertion of 200 ps, where the routed partition's mean is 182 ps at SS, and
the trunk's ports spread again on the detailed routes. Flat setup misses by 751.6 ps on mclk (the bank
paths of channels 6 and 7 with both levels' wires) and the fabric inputs miss their budget by 60 to
148 ps. nclk insertion is at most 519.8 ps with 10.8 ps of skew in each partition, and the regional
gates' enable checks pass with at least 205 ps.

Whole sign-off run on the routed top
------------------------------------

The sign-off command ran on this layout as a whole (``--record``). Before this record was written it had
reported::

    PASS  size, design, equiv, crossings, coverage, grid, rtl, mutants, macros, power, parasitics, corners,
          clocks, sdc, constrained, exceptions
    OPEN  structure (the top's own flops are not on chains), electrical, slack, ir
    FAIL  gatesim      0 of 24 items passed
          wou_afifo.sv:103: Assertion failed in wou_tb.dut.u_u_chan7.u_ingress.u_b_fifo

The FIFO's pointers have no domain reset and are arbitrary until the first flush clears them. With the
top's netlist the random start state drew a push in the first mclk cycle, before reset reached the
ingress, and the FIFO's invariant fired. The invariants are now checked only after each side's first
clear, and the sign-off command's gate simulation of the top then passed 24 of 24 items in a run of its
own. Routing, DRC, LVS and levels had not reported when the record was written. ``electrical``
fails on ``scan_en`` into the partitions (5.75 ns slew), which repair leaves alone because case analysis
holds it constant.
