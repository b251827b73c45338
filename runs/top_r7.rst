Fabric port stages at the top: R6 and R7
========================================

The whole run on R5c left three classes of misses at the fabric ports: the channel 0 and 1 inputs
(-53.4 ps, about 500 um of wire in the same cycle as the 450 ps outside budget), the write-response
inputs of channels 5 and 6 (a window of about 20 ps between the partition view's setup and hold) and
one output (-18.1 ps). Their cause is that every fabric port ended in a register inside a partition.
Each channel now has a port stage at the top (``u_fabric<c>``, ``wou_fabric_stage``): two-entry AW, W and
B buffers on nclk, so every fabric port begins or ends at a top register a few um from its pin, and the
wire to the partition gets a cycle of its own. The specification, the interface note, the pin model, the
design review and the bench changed with it (their own commits). This record covers the layout.

Floorplan
---------

* The pins and stages of channels 0 to 3 stand in four bands of the west-facing notch edge above the
  bank row, channel 0 lowest, so that its wires to partition 0 are about 520 um (``outline::fabric_band``).
  Below the bank row they would crowd the strip of the release select (design review, C4).
* The stages of channels 4 to 7 stand at the top of the street above their partitions.
* Each stage is held in a region found by query at density 0.40 (``FABRIC_STAGE_DENSITY``).
* The wires from the stages of channels 0 to 3 to their partitions, and the partition's two resets that
  the stage drives, get chains of SLVT BUFx16f about every 115 um. The first stands beside the stage on
  wires into the partition, the last beside the partition pin on wires out of it.
* The fabric budgets count from the mean nclk arrival at the top's own registers, which are now the
  stages'. The stages' flops are on eight new nclk scan chains, ports 72 to 79.
* The top's tap cell is the partition's, ``TAPCELL_ASAP7_75t_L``.

Trials on the way
-----------------

All on global routes except where said, each after the flow's clock tree and repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mclk / nclk (ps)
     - hold at FF (ps)
     - overflow (tracks)
     - what it showed
   * - S1
     - first placement with the stages (clock-tree stage)
     - -46.6 / -33.7
     - met
     - not run
     - channel 0's ``axi_wready`` drove a whole segment from the partition pin (318 ps into 37.5 fF),
       and the general hold repair put three BUFx2 (92 ps) at a W register's D pin, behind the select
       that the return path shares
   * - S2
     - last repeater beside the partition pin on outputs; channel 0 in the lowest band; chains on the
       partition's resets
     - -128.1 / -41.5
     - met
     - 3,277
     - the return paths closed; a channel 4 park path at -128.1 ps, and delay cells of 291 ps on a W input
   * - S3
     - stage regions at density 0.70; every net from a fabric input to its registers held through the
       general hold repair; fabric hold margin 15 to 5 ps
     - -256.9 / -31.7
     - -19.7 (2,144 ends)
     - 4,020
     - 17,915 hold cells elsewhere, no room in the rows beside the stages
   * - S4
     - only the port's own chain held again
     - -180.1 / -123.0
     - -52.2 (684 ends)
     - 3,916
     - repair judged a stage input out of reach, took fewer steps on the whole design, and left
       the park and drain paths at up to -180 ps
   * - S5
     - stage regions at 0.40; repair closes the ends within reach (``tools/flow_top.mk``)
     - -3.4 / +10.3
     - +15.7
     - 2,553
     - nearly met
   * - R6
     - the stage with the count of Bs to make SLVERR; routed and its ECOs
     - -30.2 / -9.5 on the global routes; +0.8 / -3.2 after routing
     - +23.1; -6.1 after routing
     - 2,108
     - see below
   * - R7
     - the stage whose reset copies clear at once under both resets (the hand-off)
     - -93.7 / +16.5 on the global routes
     - +18.4
     - 3,328
     - see below

R6
--

On its own extraction after the route stage's repair, R6 had mclk +0.8 ps, nclk -3.2 ps (3 endpoints)
and -6.1 ps of hold at FF (2 endpoints), with the mclk port spread at 23.6 ps at SS and 19.7 ps at FF.
After the trunk and slew ECOs it had mclk -7.5 ps and nclk -5.9 ps on that extraction. The slew ECO left
eight nets over the limit, up to 1.4 ns of slew: synthesis shares the test-mode terms of the stages'
reset synchronizers, so one NAND2x1 and one INVx4 drove nets of 5 and 26 loads spread over up to
450 x 238 um. These nets are constant in func (``test_mode`` is 0) but carry the reset pins in shift.
Their cause is in synthesis, which optimises across the units' borders and so merged the eight stages'
identical terms; keeping ``wou_rstsync`` whole in the top's synthesis, as the partition's synthesis
does, would give each stage its own. That change was not made in this round, because it needs the top
built again from synthesis. An attempt to have the slew ECO hand such nets to repair was dropped on R7:
repair changed 19,466 cells, routed 34,516 nets again and left 12,565 nets of markers between nets.

The hold ECO's first use was on R6: on the sign-off command's own extraction of the layout, timed in a
session of ours, hold was -7.71 ps and setup -18.80 ps before it; it added 526 delay cells for 8
endpoints and left -2.25 ps at ``u_chan1/ddr_wready`` on that extraction. R6 was not taken further,
because the bench then found the partitions unreset on their first clock edge from a random start
(fixed in the stage, R7).

R7
--

R7 is the top that ``make`` builds from the committed files: the stage whose reset copies clear at once
under both resets, routed, then ``make top-eco-trunk top-eco-slew top-eco-hold top-eco-gds``. It is the
layout that ``signoff/wou_top.toml`` now reads. The sign-off command's whole run has not been made on
it.

.. list-table::
   :header-rows: 1

   * - step
     - mclk / nclk setup (ps)
     - hold at FF (ps)
     - notes
   * - global routes
     - -93.7 (15 ends) / +16.5
     - +18.4 / +15.2
     - one drain path, bank 6 to partition 6, at -93.7; 3,328 tracks of overflow on 2,639 edges
   * - route stage, the routed repair's extraction
     - -29.9 (all groups)
     - +2.3
     - the repair laid wires of 7 nets in the notch; they were routed again with the notch obstructed
   * - route stage report, the flow's extraction
     - -30.3 (53 ends) / +0.4
     - +1.0 / +1.0
     - mclk port spread 23.6 ps at SS; the final stage's own extraction refused the layout for 27
       shorts between nets
   * - after the trunk and slew ECOs, the sign-off command's parasitics in a session of ours
     - -39.8 (all groups)
     - -23.2
     - 34, then 40 nets of markers between nets left after the ECOs' second routing
   * - after the hold ECO (the hand-off), the flow's extraction
     - -63.1 (28 ends) / -5.7 (2 ends)
     - +13.3 / +4.5
     - mclk port spread 11.3 ps at SS and 7.5 ps at FF (pass); 63 nets of markers between nets left

The hold ECO found 128 endpoints under its margin on the sign-off command's parasitics, added 1,248
delay cells, routed 2,244 nets again and left -7.4 ps at ``u_chan4/ddr_wready`` on those parasitics. Its
cells cost setup on the controller inputs: the worst mclk path of the hand-off is ``ddr6_wready`` into
``u_chan6`` through two of its delay cells (HB2 and HB3, 114 ps at SS), -63.1 ps. This is the trade of
the design review's C3 and N11, which the ECO was meant to avoid by needing only the 5.2 ps that R5c
missed; on R7 the miss before the ECO was -23.2 ps, not 5.2. The repair protects setup on the parasitics
it reads, but the routing of its cells moved the wires.

The slew ECO left the nets of the stages' shared reset test-mode terms over the limit, up to 1,230 ps of
slew, and two held lane nets.

R7 is not closed. Against R5c the fabric port classes are gone on the flow's figures (nclk -5.7 ps on 2
ends, against -53.4 ps on 177 in R5c's whole run), and the open items are now on mclk and the
controller inputs (the hold ECO), the shared reset terms (slews) and the routes (markers between nets).

What was not run on R7: the sign-off command's whole run (and so its LVS with the partition's tap
master), the flat timing check, and the scan shift on the hand-off netlist. The sign-off command's
function checks (bench, mutants, coverage), the early checks, equivalence of the partition and the
layout cases ran in CI on the committed RTL.

Next
----

* Synthesize the top with ``wou_rstsync`` kept whole, so that each stage has its own test-mode terms,
  and build R8 from synthesis.
* The hold ECO: keep its cells off the controller inputs' setup, or take the hold that the route stage
  leaves on the sign-off parasitics at its source (the controller inputs' wires).
* The routes: the markers between nets that the ECOs' second routing leaves.
* The zero event of partition 7 (design review C2), now at -11 to -18 ps on the global routes, not yet
  centred.
