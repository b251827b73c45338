Top clock trunk, clock tree and global routing
==============================================

These runs take the top from placement through its clock trunks, the tree builder's trees, repair at
both corners and global routing, on the routed partition's views (LEF, and Liberty written per corner).
Figures are from the flow's own reports (``make top-cts``, ``make top-grt``): the slow corner for setup,
both corners for hold, placement or global-route parasitics, 5% derates. Macro paths rest on the
typical-only bank view with its 10% derate, so they are estimates. No run has reached detailed routing.

Trunk
-----

The mclk trunk is a balanced binary tree along the street from the mid-south pin to one tap beside each
regional gate. The trunk report passes in every run: the eight partition mclk ports lie within 1.4 to
2.2 ps of one another at SS and FF (limit 30 ps), about 336 ps from the pin at SS and 224 ps at FF.
The nclk ports lie within 1.7 ps, at about 260 ps (SS). The top's registers are balanced to the
partition flops, which sit the partition's own insertion (about 200 ps at SS) behind their ports: the
registers' mean is 42 to 50 ps ahead of them, and mclk insertion is at most 537 ps.

Bank read and park paths
------------------------

After the first tree the worst mclk path was the drain read of channel 7, from ``u_bank7_hi`` to
``u_chan7/bank_rdata``, at -603 ps. Two faults were found on it:

* The bank macros were clocked at 707 to 711 ps, over 200 ps after the top's registers. The tree
  builder's bank tree adds about 120 ps to its root, and the last wire to each macro's clock pin
  another 100 ps. The delay chain in front of it was set before the wide rule was put on those last
  wires. It is now balanced again after the rule is in place, and the macros are clocked at about
  595 ps, with the chain at its minimum of one buffer.
* Of the 5,047 repeaters planned in the channels between partitions 3 to 7, legalization moved over
  half to the port strip or the street, and their nets followed. The read of channel 7 ran from the
  bank down to the port strip at y = 2 um, east along it, and up again to the partition's north edge:
  about 1,000 ps of wire and 25 buffers. The repeaters now get legal sites in their own channels and are
  held there, and are ``BUFx6f`` LVT cells instead of ``BUFx4`` RVT.

Global routing
--------------

With the repeaters held in the channels, all 1,789 lane nets came down to their lanes inside the 12 um
channel between partitions 3 and 4, and global routing overflowed there. Its tightest area, at
(435.5, 168.7) to (437.8, 171.0) um, asked for 181% of what detailed routing can fill, and 3,603 nets had
to cross the edge of the area from (422.9, 49.0) to (435.5, 176.7) um, which has 4,384 tracks
(``tools/log_excerpts.rst``).

The first stage therefore moved to the street at the inner corner, so that each net goes down to its
lane over partition 4 on M7. The overflow then moved into the street itself: 47,000 of its 66,000
tracks were horizontal, in the street between x = 400 and 550 um, at the west end of partition 4's
north edge, where its 560 bank pins stand within 50 um. The street is the plan's lever for this
(finding 13), and at 60 um in place of 30 um the overflow fell to 4,912 tracks, all with free tracks
left, and global routing finished.

.. list-table::
   :header-rows: 1

   * - run
     - mclk setup (ps), failing
     - mclk hold FF (ps)
     - overflow (tracks)
     - tightest gcell
   * - first tree, repeaters as legalized
     - -603.4, 1,509
     - -73.6
     - not run (about 16,000 in an earlier run)
     -
   * - repeaters held in the channels, macro balance again
     - -565.8, 773
     - -57.4
     - 24,588
     - 181% at (435.5, 168.7)
   * - first stage in the street
     - -558.7, 887
     - -58.8
     - 66,476
     - 181% at (435.5, 171.0)
   * - street of 60 um
     - -604.8, 1,076 (``scan_out`` in func)
     - -23.2
     - 4,912
     - 152% at (457.1, 171.0)
   * - lanes from the north edge down
     - -252.7, 954
     - -20.0
     - 25,604
     - 165% at (565.4, 136.8)
   * - lanes from the south edge up (kept)
     - -252.2, 1,046
     - -21.1
     - 5,356
     - 159% at (457.1, 165.3)

The scan false paths in func (below) came with the last two runs, so their setup figures are no longer
set by ``scan_out``. Handing out the lanes from the north edge down, so that channel 7's nets climb
least, raised the overflow fivefold inside partition 4 and was taken back.

After global routing
--------------------

The flow's repair on the global routes did not finish the first pass of ``repair_design`` in 50 minutes
at the 60 um street, and was stopped. Global routing is now judged without it. On the global routes of
the last run the picture is worse than the placement estimate showed::

    mclk  setup slow  -580.3 ps  (2,309 failing)      nclk setup slow  -545.1 ps
    mclk  hold  fast   -33.9 ps                        nclk hold  fast   -62.2 ps (2,641 failing)
    FAIL trunk: mclk port spread 53.6 ps over 30 ps
    top registers: 7039, late arrival 586.3 to 644.4 ps

The west half of the trunk (partitions 0 to 3) arrives 30 to 50 ps after the east half, and the top's
registers reach 644 ps, over the 600 ps insertion limit. The trunk's long wires are routed among the
signal nets of the street, and their global routes are no longer the equal legs that the tree was built
with. The trunk's wires need to be routed and fixed before the signal nets, and checked again at global
route, before any detailed routing.

Open
----

* nclk has no register at the top, so its port budgets count from the ideal clock at the pin. The
  partitions' ingress flops are clocked about 435 ps later at SS (top trunk and partition tree). The B
  and ready outputs then lose that much of their 450 ps output budget (-479 ps after the tree), and the
  AXI inputs need that much hold delay at FF (-151 ps at the 30 um street, -15 ps at 60 um after the
  tree, -62 ps at global route). Either the partition's own input budgets take the top's nclk
  insertion as a negative minimum delay and pay for it in hold buffers, or the top carries the delay;
  the outputs need the same decision. This is not decided yet.
* In func mode the top timed its scan inputs against mclk into the partitions' nclk chains with a
  common period of 1 ps (-720 ps), and the scan outputs from the far partitions against a 200 ps
  budget (-605 ps). The partitions' views keep those arcs, where the case analysis on ``scan_en``
  cannot reach. These paths are now false in func, with the reason in the SDC.
* The park writes and drain reads between the partitions and their banks still miss, by 252 ps after
  the tree and by 580 ps at global route.
* The trunk at global route (above), detailed routing, GDS and the top's whole sign-off run.
