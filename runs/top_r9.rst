Top R9: new constraints, then the changes after freeze
======================================================

R9 is the top built again after the constraint changes (the partitions' reset inputs timed on nclk,
every reset synchronizer's stage pair bounded) and then after the RTL changes after freeze (the null
write's retirement, the grant rate, the all-park rate, the APB answer across ``mrst_n``). The machine was
new, so every stage ran from synthesis.

R9a: R8's RTL with the new constraints
--------------------------------------

R9a is R8's RTL with the new SDC and the views of partition P2a. It went through the whole flow and
the four ECOs, then through the sign-off command's slack, electrical and crossings checks.

.. list-table::
   :header-rows: 1

   * - stage
     - mclk WNS (ps)
     - nclk WNS (ps)
     - hold at FF (ps)
   * - global route (overflow 1,668 tracks)
     - -30.1 (74 endpoints)
     - -3.7
     - +23.3
   * - hold ECO (187 delay cells)
     - -15.2
     -
     - +25.2
   * - setup ECO (311 SLVT swaps, 10 sizes)
     - -2.5 (1 endpoint)
     - +10.1
     - +11.0
   * - sign-off slack
     - -15.5 (179 endpoints)
     -
     - +10.6

The crossings pass, 10 of 10. The sign-off run's
worst path is again partition 7's zero event (``u_chan7/ord_zero_valid`` to ``u_order.fact_entry``), the
class that R8 had closed, and the electrical check found ten pins over the slew limit, the worst on the
slew ECO's own buffers (``slew_eco634738/A``, 0.521 ns) and on a fabric repeater (0.351 ns). R9a was a
check of the constraints on a known design and was not carried further.

The top's floorplan check ran on R9a's hand-off layout, the first routed layout it has seen. Its layer
check crashed there on a database call that a placed layout never reaches, and now reads the routed
layers from the DEF's nets. It then passed in 39 s::

    PASS outline: L in a 954.720 x 477.360 um box (455745 um2), area 341809 um2
    PASS partitions: eight in R0, in channel order at y 6.480, channels at most 11.826 um
    PASS pins: west 245, notch_west 1520, notch_south 1520, south 2714, corner 2
    PASS banks: sixteen macros in the bank field, each pair facing its pin channel, pairs 4 to 7 at the inner corner
    PASS layers: signals on M2 to M7

R9b and R9c: the changes after freeze
-------------------------------------

With the changes after freeze the top synthesizes to 88,773 cells against 73,761, and ``wou_order``
grows from 21,807 to 34,983 cells: the lookup of the entry behind each head reads the 64-entry stream
tables and the barrier table's stream registers a second time for every channel, and the request queues
are 8 deep. All of that sits at the inner corner with the rest of the ordering logic. Global routing
stopped with congestion, 9,627 tracks of overflow and up to 156% of what detailed routing can fill near
(435.5, 156.2) um (the router's lines are in ``tools/log_excerpts.rst``). The overflow lies in the street west of the inner corner and along the notch's corner (x 476 to 478 um,
y 234 to 238 um), where R9a had little. With congestion allowed (R9b) the stage's repair added 36,062
hold buffers, the overflow grew to 13,495 tracks, and the worst paths were detours: the bank read data
of channel 6 took a 480 ps buffer stage on its way round the corner, for -346.5 ps on mclk and -312.8 ps
on nclk. At a placement density of 0.30 (R9c) the overflow fell to 6,072 tracks and the slack to
-165.4 ps on mclk and -26.9 ps on nclk, still far from detailed routing.

At 0.25 (R9d) the first global routes overflowed by 3,086 tracks, near R8's 3,364, and the flow now
places at that density. The slack at that stage was -146.8 ps on mclk (117 endpoints) and -26.1 ps on
nclk (1,277 endpoints), against R8's -10.4 ps and +9.3 ps. The worst mclk path is again partition 7's
zero event, now into the facts of the entry behind (``u_chan7`` to ``u_order.fact_here``, -208.5 ps), and
the nclk misses are the port stages' AXI inputs, where hold repair put eight delay cells in front of a
flop that sits 280 ps down the nclk tree.

R9d then went through detailed routing (16 minutes on 12 threads). The router's violations fell from
34,485 in its first pass to none, and the route stage's repair ended at -173.7 ps on mclk (190
endpoints, again ``u_chan7`` to ``u_order.fact_here``), -22.4 ps on nclk (27 endpoints) and +9.1 ps of
hold at FF. So the top of the current RTL routes at 0.25, and what remains is timing: the zero-event path
into the lookups, about 160 ps beyond what the ECOs won back on R8. R9d had no ECOs, hand-off,
gate-level simulation, flat timing or whole run, and R8 remains the last hand-off top, of the RTL before
these changes.

Next
----

The congestion came from the second lookup's wiring at the corner, and the timing miss comes from the
same logic on the zero-event path. The next step is to cut it at
its cause: a lookup of the entry behind that shares the head's table read (the tables are read by a
one-hot row and column, so the two reads can share the row select), or that keeps only the facts a
grant needs, then the placement judged again at global route before routing.
