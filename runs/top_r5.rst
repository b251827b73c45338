Routed top R5: fabric hold, trunk and slew ECOs
===============================================

R5 starts from R4's placement (``3_place.odb``) and changes what the whole sign-off run of R4 showed to
be wrong after placement: the hold buffers on the fabric inputs of channels 4 to 7, the extraction that
the flow's own reports and the trunk ECO used, the trunk's spread on the detailed routes and the slews.
The hand-off layout is now the routed top after two ECOs (the flow variant ``eco``, ``make top-eco-trunk
top-eco-slew top-eco-gds``), and the sign-off configuration points at it.

Hold on the fabric inputs
-------------------------

On R4 the channel 4 to 7 inputs missed nclk by 15 to 22 ps at SS although their wires are only 60 to
110 um long. Each carried six or seven hold buffers (260 ps at SS)::

    axi7_awaddr[27]  input2616 BUFx2   55.4
                     hold495350 .. hold495352 (6 x BUFx2, BUFx4 RVT)   260.9   slack -22.2

The minimum input delay of 0 counts from the partition's nclk pin, not from its registers' mean
arrival 101 ps later at FF (the sign-off command's constraint check requires 0 as written), and the
launch and capture clocks reach the same pin with 21 ps of derate between them, which no pessimism
removal takes back. So an input must take about 84 ps at FF from its pin. The fabric hold repair was
meant to give it just that with a 15 ps margin, but only the port's net and the next were held through
the general repair at 60 ps: on the global routes the general repair found the wire after the clock
tree stage's hold cells free and put its BUFx2 there. ``flow/wou_top/hold.tcl`` now holds every wire
from the port through its buffers to the partition pin, and the fabric repair uses the delay cells
HB1xp67 to HB4xp67 (LVT) alone.

On the global routes of R5 nclk missed by 49.9 ps with 191 endpoints (R4: 53.9 ps, 453 endpoints), and
mclk by 11.7 ps (R4: 44.8 ps).

Trials that were dropped
------------------------

* Chain wires kept to M6 and M7 (a layer range of M6 to M7 on the 5,861 chain wires). The
  extracted chain wires of R4 had about 3 kOhm each, a third of it in 40 to 80 vias where the route
  changed layer, and up to a quarter of their length on M4. With the layers held, the global routes ran
  30% longer (44.8 fF against 39.5 fF on the first stage of ``axi0_wdata[34]``) and the path came 75 ps
  later on the global routes (-93.7 ps against -53.9 ps), so the setting was dropped before detailed
  routing. A wider rule on M6 and M7 does not help either: the router writes it as a taper of the least
  width, since the cuts under it would have to be as wide as the metal.
* The repair on the extracted routes (the router's own, see ``tools/README.rst``). It refused R4's route
  outright, because the router marked every port on the notch edges against the notch's obstructions
  (12,168 markers). The obstructions now go before detailed routing (``flow/wou_top/pre_route.tcl``),
  the global routes keep out of the notch already, and a check finds any wire inside it (``flow/wou_top/notch.tcl``, seen to
  fail on a wire added to the notch by ``make top-notch-case``). On R5 the repair then kept two rounds,
  which mended hold on its extraction (-4.7 to +0.9 ps), and undid the ten that buffered for setup and
  slews, whose 10,000 new cells did not route in the crowded street or lost slack elsewhere. It stays
  in the route stage for hold.

Extraction in the flow's reports
--------------------------------

The router's extraction, called plainly, leaves the timer without wires until a SPEF is written and
read again. The stage report on the detailed routes and the trunk ECO's new extraction both called it
so, and the route stage's report showed setup met and hold missed by 57 ps. Both now extract for
timing (``extract_for_timing``, whose option of the router's own stands in ``tools/pnr_procs.tcl``),
with the platform's cut resistances (``flow/wou_top/cuts.tcl``), and on R5 the extraction gives
-56.5 ps on nclk and +15.6 ps of hold at SS, in line with the sign-off command's figures on R4.

Trunk ECO
---------

The trunk ECO now extracts the routed top itself and writes the hand-off layout under the final stage's
names in the flow variant ``eco``, whose GDS is streamed and merged as the final stage's. On R5 it moved
partition 0's tap by +1 delay buffer and partition 7's by -1 (a delay buffer 19.8 ps), routed 7 nets
again, and the ports then spread 18.3 ps at SS and 19.7 ps at FF (limit 30 ps).

Slew ECO
--------

On the extraction after the trunk ECO 57 nets were over the 320 ps slew limit at SS, up to 462 ps. Most
start at a partition output (zero events, bank write data and read lines, full barriers), whose drivers
inside the partition saw 50 to 77 um of top wire before the first buffer, which placement had put past
the crowded edge of the street; the rest are small buffers, inverters and flops driving 30 to 95 um,
and the corner stages of the bus lanes (BUFx6f over 170 um). ``make top-eco-slew``
(``flow/wou_top/eco_slew.tcl``) puts a BUFx6f 2 um outside the partition beside each such pin and gives
each such top driver the next stronger cell, locks every other cell and routes only the touched nets.
Two passes (54 cells, then the 3 corner stages) left no net over the limit on the flow's extraction, no
router marker and no wire in the notch, and setup unchanged (-56.5 ps nclk, -19.4 ps mclk).

Whole sign-off run on R5
------------------------

The whole run on the hand-off layout as it then was (``--record``, 10 jobs, 2 h 27 min, commit 74bb7ad)
gave::

    SIGNOFF FAIL wou_top: 25 passed; failed: routing, electrical; open: lvs, slack
    FAIL  routing      51 shapes within spacing of the notch edges (y = 238.66 um, x = 477.36 um)
    FAIL  electrical   only the pending row, which no longer had a failure under it (no slew over)
    OPEN  slack        setup/func/SS -53.3 ps, axi0_wdata[54] to u_chan0 (172 of 21,627 endpoints)
                       output_setup/func/SS -18.3 ps, u_chan0/axi_bvalid to axi0_bvalid (1 endpoint)
                       hold/func/FF and hold/shift/FF -4.6 ps, ddr0_wready to u_chan0 (1 endpoint)
    OPEN  lvs          wells: 2512 n-wells reach no tap (314 in each partition, as on R4)
    PASS  drc, ir (1.69% VDD, 1.74% VSS), clocks, sdc, constrained, levels, power (360.2 mW) and 18 more

Against R4, electrical now passes (75 pins over the slew limit before), the fabric inputs gained 9 ps
and miss on 150 endpoints of channels 0 and 1 instead of 437, the output miss is one endpoint, mclk
gained 15 ps and ddr3_wready no longer fails, and the spread of the partition clock ports is 19.9 ps at
SS and 16.2 ps at FF on the run's parasitics (``make top-final-report``). The flat check of both levels
(``make flat-timing``) gives mclk -29.4 ps and nclk -48.6 ps at SS in func, with 573.3 ps of mclk
insertion and 51.7 ps of skew, and passes the fast corner and slow shift; the scan shift passes through
the top's eight chains on the hand-off netlist, the gated-flop share of the final netlists is 90.90%
and SLVT is 17.81% of the top's cells.

What stays open, and why:

* The channel 0 and 1 fabric inputs (-53.3 ps). Their chains take 82 to 88 ps a stage over 115 um, and
  31 ps go to the derate between the late launch and the early capture of the same partition clock
  pin, from which the inputs count and which no pessimism removal credits. The flat check, which counts
  from the registers, has them 44 to 49 ps over their budget.
* The write-response handshakes of channels 5 and 6 (-37.5 ps). The repair on the extracted routes
  mended hold with two BUFx2 on each (77 ps at SS); the flat check shows 186 to 190 ps of hold slack on
  these inputs. Holding the fabric input wires through that repair too is the next change.
* Partition 7's zero event into the stale-event filter (mclk -21.8 ps): the partition's clock to output
  (452 ps from its pin), 400 um of wire in ten buffers (350 ps) and the filter's 360 ps of logic.
* ``ddr0_wready`` misses hold by 4.6 ps at FF, and ``axi0_bvalid`` setup by 18.3 ps.

Wires at the notch edges
------------------------

The routing check failed on 51 shapes of 20 nets that lay within spacing of the notch edges: port nets
of channels 4 to 7 beside their pins on the south-facing edge, corner stages and admission nets at the
inner corner, and two fabric nets of channel 0 on the west-facing edge. With the notch's obstructions
gone the router had taken the edges as free. The route stage keeps removing them, since the router
otherwise marks every port pin against them, but both ECOs now route with the notch as an obstruction
again (``notch_obstruct`` in ``flow/wou_top/notch.tcl``). On R5's routed top a detailed route with the
obstructions back moved all of those wires in 10 s and left only the markers of the port pins against
the notch (6,084), which the sign-off command does not count. The ECOs were run again this way, and the
slew ECO now makes two passes, since the first one's new cells and routes put two other nets 13 to 15 ps
over the limit.

The second time through, the slew ECO's first pass left 24 nets of markers between nets, which the
router had stopped on behind the notch markers, and its second pass two shorts. Both ECOs now route the
nets of such markers once more with another seed (``flow/wou_top/markers.tcl``). The hand-off layout
made by ``make top-eco-trunk top-eco-slew top-eco-gds`` on R5's routed top (called R5c here) has:

* no marker in the router's own check (``drt::check_drc``) and no net over the slew or capacitance
  limits on the flow's extraction;
* mclk -20.0 ps and nclk -56.6 ps at SS, hold +0.0 ps and +0.8 ps at FF on the flow's extraction;
* the partition clock ports within 18.3 ps at SS and 19.9 ps at FF.

A run of the sign-off command on R5c limited to ``parasitics,slack,electrical,routing`` passed
electrical (13 of 13, no slew over the limit) and parasitics, and left slack open with the same misses
as the whole run: nclk -53.4 ps (177 endpoints, ``axi0_wdata[54]``), mclk -22.5 ps (19 endpoints),
``axi0_bvalid`` -18.1 ps, and hold -5.2 ps at FF on two ``ddr0_wready`` endpoints. Its routing check
had not finished when the run was stopped, so whether the notch-edge wires are gone is known from the
router's own check alone; R5c has had no whole run.
