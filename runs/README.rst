Runs
====

One row per run that decided something. Slack is at the slow corner with 5% derates and the
specification's uncertainty, at the stage named; hold is not judged before the clock tree. Area is the
standard-cell area of the level, macros and partitions aside.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS mclk / nclk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - first synthesis, depth sweep
     - partition, 705aa00 RTL
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 6,814 at depth 16, 7,695 at 24
   * - first placement
     - partition, d4fdd77
     - global placement
     - +62.7 / +31.3
     - 0
     - not run
     - not routed
     - not run
     - depth 32
   * - placement with the W FIFO of 16
     - partition, d3f0593
     - global placement
     - +22.6 / -18.8
     - -32.8 (nclk)
     - not run
     - not routed
     - not run
     - 8,062 (synthesis), 9,098 (scan)
   * - placement after the bench fixes
     - partition, d0ab8c0
     - global placement
     - +52.2 / -13.5
     - -24.6 (nclk)
     - not run
     - not routed
     - not run
     - 9,089 (scan)

   * - first top placement
     - top, 62f8ad7
     - global placement
     - -486 / -209 (repair estimate)
     - -303,000 (mclk)
     - not run
     - 46 tracks (global route)
     - not run
     - 51,853 cells (synthesis)
   * - top with the retimed grant
     - top, 9d769be
     - global placement
     - -240.5 / untimed ports
     - -45,963 (mclk)
     - not run
     - not read
     - not run
     - 50,795 cells, 28,552 (synthesis)

   * - top with the forced gate registered
     - top, 3c31896
     - global placement
     - -258.7 / untimed ports
     - -87,087 (mclk)
     - not run
     - not read
     - not run
     - synthesis as 9d769be

   * - partition whole sign-off run
     - partition, a4189f6
     - GDS, abstract and views
     - +14.6 ps over both clocks and modes
     - 0
     - +15.1 ps (FF)
     - none
     - 0 judged (18,214 markers in the rules stock blocks break)
     - 10,687 (74,450 cells)

   * - top clock tree on the routed partition's views
     - top, c8e8a6e flow
     - clock tree
     - -603.4 / -718.9
     - -378,560 (mclk)
     - -73.6 / -151.5 ps (FF)
     - not read
     - not run
     - not read
   * - repeaters held in the channels, 60 um street, scan false paths in func
     - top, commit of top_cts.rst
     - global route (no repair)
     - -252.2 / -478.8 after the tree; -580.3 / -545.1 on the routes
     - -95,614 (mclk, after the tree)
     - -21.1 / -15.3 ps (FF, after the tree)
     - 5,356 tracks (all with free tracks)
     - not run
     - not read

   * - bank row 40 um above the street, repair on the global routes, fabric ports from the partition pins
     - top, 9d078fa
     - detailed route and GDS
     - -331.7 / -281.5 routed; -751.6 / -591.8 flat
     - -73,388 (mclk, routed)
     - -33.0 / -5.8 ps (FF, routed)
     - 7,448 tracks (global route)
     - about 470 router markers, 311 shorts
     - 50,707 cells (synthesis)

   * - top's own scan chains, scan_en and test_mode trees, lane drivers at their drivers
     - top, 3a2dda3
     - global route (repair on the routes)
     - -178.3 / -322.9 after the tree; -400.4 / -353.3 on the routes
     - -129,446 (mclk, on the routes)
     - -25.5 / -0.1 ps (FF, after the tree); -3.2 / +1.4 ps on the routes
     - 6,953 tracks (all with free tracks)
     - not run
     - 50,707 cells (synthesis), 7,067 of the flops scanned

   * - lanes for channels 6 and 7, SLVT clock trees, upper mesh 2 um (B)
     - top, 89f2879 flow
     - detailed route and GDS
     - -99.1 / -225.6 on the global routes; sign-off run: -122.8 (nclk) routed
     - -4,586 (mclk, global routes)
     - -50.2 ps at FF (sign-off run, routed)
     - 2,274 tracks (global route)
     - about 80 router markers away from the notch pins, 6 shorts
     - 50,707 cells (synthesis)

   * - top scan chains, tap delay chains, M5 straps, corner stages east of the trunk (M)
     - top, 5882182
     - detailed route and GDS
     - -31.7 / -146.2 routed; -31.1 / -77.2 flat
     - -612.8 (mclk, routed)
     - +8.8 / -0.8 ps (FF, routed)
     - 1,378 tracks (global route)
     - none away from the notch pins (12,168 pin-against-notch markers)
     - 50,707 cells (synthesis), 15.27% SLVT routed

   * - partition on the fabric budgets of 681 and 785 ps (P)
     - partition, 22dea3e
     - GDS, abstract and views; whole sign-off run SIGNOFF PASS
     - +4.3 ps over both clocks and modes
     - 0
     - +15.8 ps
     - none
     - 0 judged
     - 10,022 (54,532 cells at synthesis)
   * - fabric chains, first stage 190 um west of the notch edge (N2)
     - top, f7a40ec
     - detailed route
     - -53.7 / -70.4 on the global routes
     - not read
     - not read
     - 2,469 tracks (all with free tracks)
     - 19 between nets, 7 shorts
     - 50,707 cells (synthesis)
   * - first stage at 120 um, strong port buffers (N3)
     - top, f7a40ec with FABRIC_CLEAR_UM = 120
     - detailed route
     - -50.1 / -54.1 on the global routes
     - -1,961 / -1,808
     - +12.0 / +1.1 ps (FF, global routes)
     - 2,448 tracks
     - 20 between nets
     - 50,707 cells (synthesis)
   * - order event stages (R1, R2)
     - top, a7d478f and c7e8e1b
     - global route
     - -65.3 / -47.7 (R1), -173.3 / -40.0 (R2)
     - -2,521 / -875 (R1)
     - not judged
     - 2,101 tracks (R1)
     - not routed
     - trunk spread 34.8 and 31.0 ps; rejected
   * - fabric hold margin, no event stages (R3)
     - top, 5316aa0
     - global route
     - -58.3 / -61.8
     - -1,207 / -4,308
     - not judged
     - 2,138 tracks
     - not routed
     - trunk spread 35.3 ps; rejected
   * - tap chains may give back every buffer, denser M6 over the partitions (R4)
     - top, b5b369d
     - detailed route, GDS and whole sign-off run
     - -44.8 / -53.9 on the global routes; sign-off run -36.4 / -62.5 routed
     - -930 / -4,393 (global routes)
     - -3.2 ps (FF, sign-off run, five fabric inputs)
     - 2,156 tracks (all with free tracks)
     - 0 judged by the sign-off command (12,168 router markers against the notch)
     - 50,693 cells (synthesis)
   * - fabric hold wires held whole, delay cells, routed repair, trunk and slew ECOs (R5)
     - top, 74bb7ad
     - detailed route, two ECOs, GDS and whole sign-off run
     - -11.7 / -49.9 on the global routes; sign-off run -21.8 / -53.3 after the ECOs
     - -20 / -3,168 (global routes)
     - -4.6 ps (FF, sign-off run, ddr0_wready)
     - 2,586 tracks on 2,445 edges (all with free tracks)
     - 0 judged by DRC; the routing check failed on 51 wires within spacing of the notch edges (ECOs
       since routed with the notch as an obstruction)
     - 50,669 cells (synthesis)
   * - ECOs routed with the notch as an obstruction, marker nets routed again (R5c)
     - top, 9b112a8
     - two ECOs on R5's routes, GDS and whole sign-off run (SIGNOFF OPEN, 27 pass)
     - sign-off run -22.5 / -53.4
     - -2,543 (setup, all groups, sign-off run)
     - -5.2 ps (FF, sign-off run, ddr0_wready)
     - as R5
     - 0 judged by DRC; routing check passes
     - 14,877 (50,669 cells at synthesis)
   * - bank row 65 um above the street (X65, trial)
     - top, 540ceb9 with BANK_BAND_UM=65
     - detailed route and the two ECOs
     - -74.7 / -21.3 on the global routes; -116.3 / -36.5 after the ECOs (flow's extraction)
     - -5,668 / -100 (after the ECOs)
     - -67.1 ps (FF, ``ddr2_wready``, after the ECOs)
     - 2,136 tracks on 1,974 edges
     - not run; dropped
     - synthesis as R5
   * - as X65, with the band's upper 25 um kept free of cells (X65B, trial)
     - top, 540ceb9 with BANK_BAND_UM=65 and a placement blockage
     - global route
     - -81.2 / -63.1 on the global routes
     - -6,115 / -3,548
     - +2.6 ps (FF, global routes)
     - 1,905 tracks on 1,644 edges
     - not routed; dropped
     - synthesis as R5
   * - bank row 52 um above the street (X52, trial)
     - top, 540ceb9 with BANK_BAND_UM=52
     - detailed route and the two ECOs
     - -34.7 / -22.0 on the global routes; -57.6 / -36.7 after the ECOs (flow's extraction)
     - -1,954 / -262 (after the ECOs)
     - -21.7 ps (FF, after the ECOs)
     - 3,365 tracks on 3,150 edges
     - not run; dropped
     - synthesis as R5
   * - channels 0 to 3 in reverse order on the notch edge, band 40 um (XREV, trial)
     - top, 540ceb9 with the pin order reversed
     - global route
     - -60.7 / -32.7 on the global routes
     - -2,282 / -678
     - +1.6 ps (FF, global routes)
     - 1,202 tracks on 1,091 edges
     - not routed
     - synthesis as R5
   * - fabric port stages, regions at 0.70, hold held to the registers (S3, trial)
     - top, an uncommitted first stage RTL
     - global route
     - -256.9 / -31.7 on the global routes
     - -12,903 / -89
     - -19.7 ps (FF, 2,144 nclk ends)
     - 4,020 tracks
     - not routed; dropped
     - synthesis 73,999 cells
   * - as S3 with only the ports' chains held (S4, trial)
     - top, as S3
     - global route
     - -180.1 / -123.0 on the global routes
     - -5,751 / -340
     - -52.2 ps (FF, 684 nclk ends)
     - 3,916 tracks on 3,386 edges
     - not routed; dropped
     - as S3
   * - regions at 0.40, repair closes the ends within reach (S5, trial)
     - top, as S3
     - global route
     - -3.4 / +10.3 on the global routes
     - -4.9 / 0
     - +15.7 ps (FF)
     - 2,553 tracks on 2,306 edges
     - not routed
     - as S3
   * - the stage with the count of Bs to make SLVERR (R6)
     - top, the RTL of 0c515ee without the power-up change of the reset copies (uncommitted)
     - detailed route and the three ECOs
     - -30.2 / -9.5 on the global routes; +0.8 / -3.2 after the route stage (flow's extraction)
     - -200 / -34 (global routes)
     - -6.1 ps (FF, after the route stage)
     - 2,108 tracks on 1,941 edges
     - not judged; 8 nets over the slew limit after the ECOs
     - synthesis 74,255 cells
   * - the hand-off with the stages (R7)
     - top, the RTL of 0c515ee with the flow of cbda1cf
     - detailed route, the three ECOs and GDS
     - -93.7 / +16.5 on the global routes; -63.1 / -5.7 after the ECOs (flow's extraction)
     - -456 / -7 (after the ECOs)
     - +4.5 ps (FF, flow's extraction); -7.4 ps on the sign-off command's parasitics in a session of ours
     - 3,328 tracks on 2,639 edges
     - not judged; 63 nets with markers between nets after the ECOs
     - synthesis 74,419 cells
   * - trunk repeaters every 110 um, synthesis with every module's ports kept (R8a)
     - top, 5fc6382 with ef5f596
     - detailed route, trunk and slew ECOs (stopped)
     - -4.0 / +18.1 on the global routes; -0.7 / -21.0 after the route stage (flow's extraction)
     - -7 / 0 (global routes)
     - +16.5 ps (FF, global routes); +10.5 ps after the route stage
     - 3,423 tracks on 3,218 edges
     - not judged; 124 nets over the slew limit after the slew ECO
     - synthesis 71,424 cells, 7,582 INVxp33 from the floorplan's repair
   * - R8a and the barrier held between the zero-event pins (R8b)
     - top, R8a with a region for ``u_barrier`` (uncommitted)
     - global route
     - -139.6 / -44.7
     - -7,832 / -69
     - +22.3 ps (FF)
     - 274 tracks on 273 edges
     - not routed
     - as R8a
   * - the hand-off (R8)
     - top, 8a90683
     - detailed route, the four ECOs and GDS
     - -10.4 / +9.3 on the global routes; -0.1 / +14.6 after the route stage; +6.7 / +14.2 after the
       ECOs (flow's extraction)
     - 0 (after the ECOs)
     - +15.1 ps (FF, flow's extraction)
     - 3,364 tracks on 3,121 edges
     - whole run: DRC, LVS, routing pass; SIGNOFF FAIL on gatesim, crossings and levels; setup +0.4 ps,
       hold +12.8 ps
     - synthesis 73,605 cells; 21,875 um2 placed
   * - partition with the reset inputs timed on nclk and every reset synchronizer bounded (P2a, trial)
     - partition, c92ad00 RTL with the new constraints
     - GDS, sign-off slack and electrical
     - setup -9.3 ps in sign-off (AXI inputs, 101 endpoints)
     - -163
     - +13.8 ps (FF)
     - 0
     - not run
     - synthesis 54,532 cells
   * - as P2a, setup repaired with 15 ps in hand and the scan enable tree's upper levels strong (P2b, trial)
     - partition, b92a7e3
     - GDS, sign-off slack and electrical
     - -18.0 ps in sign-off (AXI inputs, 1,320 endpoints); with the margin alone +4.8 ps
     - -4,261
     - +16.1 ps (FF)
     - 0
     - not run
     - as P2a
   * - as P2b with every port buffer at its pin (P2c, trial)
     - partition, 3674a38
     - GDS, sign-off slack and electrical
     - +2.3 ps in sign-off
     - 0
     - +11.6 ps (FF)
     - 0
     - not run
     - as P2a
   * - the partition at the changes after freeze (P2)
     - partition, 3e867a7
     - GDS and the whole sign-off run: SIGNOFF PASS (27 checks)
     - +3.1 ps in sign-off (both clocks, both modes, SS and FF)
     - 0
     - +8.5 ps
     - 0
     - pass
     - synthesis 60,274 cells; 10,845 um2
   * - R8's RTL with the new constraints and P2a's views (R9a)
     - top, 708a684
     - detailed route, the four ECOs and GDS, sign-off slack and electrical
     - -30.1 / -3.7 on the global routes; -2.5 / +10.1 after the ECOs (flow's extraction); sign-off
       -15.5 ps (partition 7's zero event, 179 endpoints)
     - -905 in sign-off
     - +10.6 ps in sign-off
     - 1,668 tracks
     - not run; slew over the limit on 10 pins
     - synthesis 73,761 cells
   * - the changes after freeze (R9b)
     - top, 1b2953d
     - global route, stopped by congestion
     - -346.5 / -312.8 with congestion allowed
     - -11,866 / -9,777
     - -25.4 ps (FF, the AXI inputs into the port stages)
     - 9,627 tracks, 13,495 after repair
     - not routed
     - synthesis 88,773 cells
   * - as R9b at placement density 0.30 (R9c, trial)
     - top, 1b2953d
     - global route
     - -165.4 / -26.9
     - -9,618 / -13,116
     - -4.2 ps (FF)
     - 6,072 tracks
     - not routed
     - as R9b
   * - as R9b at placement density 0.25 (R9d)
     - top, 09d720a RTL
     - detailed route and GDS, no ECOs
     - -146.8 / -26.1 on the global routes; -173.7 / -22.4 after the route stage
     - -13,467 / -149 after the route stage
     - +9.1 ps (FF)
     - 3,086 tracks
     - 0 (the router's own check)
     - as R9b
   * - the five unregistered outputs at 150 ps from the mean arrival (P3)
     - partition, 13d4b1a
     - GDS and the whole sign-off run: SIGNOFF PASS (27 checks)
     - +2.7 ps in sign-off (both clocks, both modes, SS and FF)
     - 0
     - +15.5 ps
     - 0
     - pass
     - synthesis 60,218 cells
   * - R9d's flow on P3's views, with the hold buffers of failing paths removed in the setup ECO (R10)
     - top, ee9797d
     - detailed route, the four ECOs, GDS and the whole sign-off run, which stopped out of memory
     - -25.3 / -27.1 on the global routes; -2.4 / -9.9 after the route stage; +0.5 / +10.1 after the
       ECOs (flow's extraction); sign-off +4.7 ps (both clocks)
     - 0 in sign-off
     - +11.0 ps in sign-off (FF)
     - 2,886 tracks
     - 0 (the router's own check); no verdict from the top run's DRC check, which stopped (out of memory)
     - synthesis 88,419 cells
   * - the half-rate changes: line arrival in admission, ``ord_hq_free`` at its pin (P4)
     - partition, 674d709 (run at d616452)
     - GDS and the whole sign-off run: SIGNOFF FAIL on the allpark run's six-AW phase (bench open;
       coverage, mutants and gate-level simulation stop on it); every other check passes
     - +8.6 ps in sign-off (both clocks, both modes, SS and FF)
     - 0
     - +16.5 ps
     - 0
     - pass
     - synthesis 60,014 cells
   * - R10's flow on P4's views at the half-rate changes, first global route (R11a)
     - top, 674d709
     - global route
     - -112.3 / -0.5 (114 endpoints; barrier busy to the gates, release select, grant)
     - -2,321.5 / -0.5
     - +25.6 ps (FF)
     - 3,902 tracks
     -
     - synthesis 92,320 cells
   * - the same with the barrier busy registered, a third entry-stream copy and the offer order before
       the duplicate check (R11)
     - top, d616452 (setup ECO fixed at 958be56)
     - detailed route, the four ECOs, GDS and the whole sign-off run
     - -3.2 / +12.5 on the global routes; +20.3 / +19.4 after the route stage; +10.1 / +18.8 after the
       ECOs (flow's extraction)
     - -7.8 / 0 on the global routes
     - +26.4 ps after the ECOs (FF, flow's extraction)
     - 2,421 tracks
     - 0 (the router's own check, the notch's obstruction aside)
     - synthesis 92,408 cells
   * - R11 with the last slew ECO on the sign-off command's slews (R11s)
     - top, 3527444
     - the five ECOs, GDS and the whole sign-off run (ended by the kernel in its routing and LVS
       checks, which then passed alone)
     - +10.1 / +18.8 (flow's extraction); +6.5 at SS in the sign-off run, all 48 slack items met
     - 0
     - +26.2 ps (FF, flow's extraction)
     - 2,421 tracks
     - 0 (the sign-off command's routing check, run alone)
     - synthesis 92,408 cells

Records
-------

* ``hold_depth.rst``: the hold-queue depth from the first synthesis, with the gated-flop share.
* ``partition_placement.rst``: the partition's first placements and what moved the slack.
* ``bench_bringup.rst``: the faults the bench found in the first RTL and their fixes, and the top's
  mutant survivors.
* ``top_placement.rst``: the top's outline, notch, inner corner and placement timing.
* ``partition_route.rst``: the partition from the clock tree to GDS, port buffers, hold margin, the
  whole sign-off run and the mutant survivors.
* ``top_cts.rst``: the top's trunk, clock tree and global routes, the bank paths and the street height.
* ``top_route.rst``: the bank row, the repair on the global routes, the fabric port budgets, the first
  detailed routes of the top, its flat timing and its first whole sign-off run.
* ``top_closure.rst``: bus lanes, SLVT clock trees, the upper mesh and M5 straps, the tap delay chains and
  the corner stages, the routed top and its whole sign-off run.
* ``fabric_ports.rst``: the whole sign-off run on M, the fabric port budgets and repeater chains, the
  order event stages, the second routing of marker nets, the partitions' supply and the runs R1 to R4.
* ``top_r5.rst``: R5, with the fabric inputs' hold, the dropped trials (chain wires on M6 and M7, the
  repair on the extracted routes for setup), the extraction of the flow's reports, and the trunk and
  slew ECOs that make the hand-off layout.
* ``top_r5c.rst``: the hand-off top R5c, its whole sign-off run and own checks, and the trials after it
  (chain wires on M6 and M7 once more, the routed repair's fabric hold buffers, the write-response
  windows and sizing on mclk).
* ``top_r7.rst``: the fabric port stages at the top, the trials S1 to S5, R6 and the hand-off R7.
* ``top_r8.rst``: the trunk repeaters that balance the partitions against the top at both corners, the
  synchronizers kept whole in synthesis, the barrier region that was not kept (R8a, R8b), the slew and
  setup ECOs and the hand-off R8 with its whole sign-off run.
* ``top_scan.rst``: the top's own scan chains and its ``scan_en`` and ``test_mode`` trees, with timing
  before and after.
* ``handoff.rst``: the first build of the hand-off views, its check on R7 and on R5c, and the check
  failing on views from elsewhere.
* ``rtl_apb_reset.rst``: APB accesses answered wrongly when ``mrst_n`` fell during them, and the change
  to ``wou_apb``.
* ``rtl_nrst_resync.rst``: a channel blocked for good by a null write that reached the top behind its
  stream after ``nrst_n``, and its retirement in ``wou_order``.
* ``rtl_invariants_reset.rst``: invariants judged before the first reset edge from a random start
  state, and their check from the first reset on.
* ``partition_p2.rst``: the partition at the changes after freeze, with its reset inputs timed on nclk,
  the setup margin, the scan enable tree and the port buffers, and its whole run.
* ``top_r9.rst``: the top with the new constraints on R8's RTL, and at the changes after freeze, where
  global routing stops at the inner corner.
* ``rtl_grant_rate.rst``: eight request credits, the lookup of the entry behind each head and the
  ingress's 32 pending AWs, for one beat per cycle with one-beat writes, and the top's cells by unit.
* ``rtl_park_rate.rst``: half rate on a channel whose writes all park, from the bank slots decided in the
  cycle itself, the partition's resend and one-row release reads.
* ``top_r10.rst``: the partition outputs that the top reads without a register first (P3), the top R10
  on their views, the hold buffers removed in the setup ECO, and both whole sign-off runs.
* ``rtl_park_entries.rst``: half rate with one-beat writes that all park, from two barrier entries and
  two arms per cycle, a new entry behind a releasing tail, the hold-queue credit at the pin and lines
  used on arrival, and the six-AW case that still misses.
* ``top_r11.rst``: the partition P4 and the top R11 at those changes, the top's timing fixes after its
  first global route, the setup ECO's unrouted nets, and both whole sign-off runs.
