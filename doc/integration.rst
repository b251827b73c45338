Integration notes
=================

The write-ordering unit (``wou_top``) is delivered as one hard block for the server I/O die. It sits
between the die's fabric crosspoint, which fills the notch of its L-shaped outline, and eight DDR5-7200
subchannel controllers along its south edge. Its behaviour at the ports is fixed in "Interface of the
write-ordering unit" and its sizes, clocking and budgets in the specification. These notes say what chip
integration must provide and what it gets.

Hand-off views
--------------

All views come from one sign-off run of each level. ``make handoff`` builds them into one folder
(``build/handoff``) from the layouts that the runs judged and from the runs' own netlists and
parasitics, and ``HANDOFF_TOP_RUN`` and ``HANDOFF_CHAN_RUN`` name the runs.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - used for
   * - top GDS
     - ``wou_top`` with the eight partitions and the sixteen macros merged
     - placing the unit in the die, DRC and LVS of the die
   * - top abstract
     - LEF of ``wou_top`` and its Liberty for each sign-off corner (slow, fast, typical)
     - placing the unit and timing the die against it
   * - netlists and parasitics
     - the final Verilog netlist and the SPEF per corner (SS, FF, TT) of both levels, as the sign-off
       command wrote them from the layouts that it judged
     - flat timing of the die, power
   * - partition abstract
     - LEF of ``wou_chan`` (outline, pins, M5 supply pins, blockages on M1 to M5), its Liberty for each
       sign-off corner and its GDS
     - timing and checking the top against the partition without its layout
   * - SDC
     - one file for ``func`` and one for ``shift`` at each level, written by the timer from the
       committed constraints in a session of that mode
     - the clocks, uncertainties, port budgets and crossing bounds that the unit was closed to
   * - pin map
     - every top pin with its side, layer, position, clock and budget (see "Pin map")
     - routing the fabric, controller, APB, scan, clock and reset nets to the unit
   * - manifest
     - the sha256 of every view, the commit and each run's folder, record checksum and verdict
     - checking a delivery

Each timing view is written in a session of its own corner, from the functional SDC without its input
driving cell, on the run's parasitics of that corner. ``make handoff`` ends with a check that compares
the GDS, the layouts that the views come from, the netlists and the SPEF with what the runs judged, by
sha256, and fails on a mismatch or on a missing file or record.

The outline is a 2:1 box with its upper-right quarter cut out, fixed at RTL freeze: a bounding box of
954.72 x 477.36 um (455,745 um2) with the notch from (477.36, 238.68) to (954.72, 477.36) um, an L of
341,809 um2 (see the specification, Floorplan).

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - side
   * - ``ddr<c>_``
     - south edge of the lower arm, channel 0 at the west, in the controllers' order
   * - ``axi0_`` to ``axi3_``
     - the west-facing notch edge
   * - ``axi4_`` to ``axi7_``
     - the south-facing notch edge
   * - ``apb_``, ``scan_``, ``test_mode``, ``pclk``, ``prst_n``
     - west edge
   * - ``mclk``, ``mrst_n``
     - middle of the south edge
   * - ``nclk``, ``nrst_n``
     - a notch edge next to the inner corner

Clocks and resets at the pins
-----------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``mclk``
     - 1.111 ns from the memory PLL, the controllers' clock. Setup uncertainty 35 ps and hold 10 ps are
       inside the unit's budget.
   * - ``nclk``
     - 1.000 ns from the fabric PLL, asynchronous to the others. Setup uncertainty 30 ps.
   * - ``pclk``
     - 10.0 ns, asynchronous to the others. Setup uncertainty 300 ps.
   * - ``mrst_n``, ``nrst_n``, ``prst_n``
     - active low, asynchronous, no timing relation to any clock. Low for at least 20, 20 and 40 ns.
       All three low together at power-up with the clocks running.
   * - ``scan_en``, ``test_mode``
     - 0 in functional operation, 1 in scan shift, with every clock at 10 ns.

``mrst_n`` must be the same reset as the eight controllers', because the unit drops its tags with it and
expects no acknowledgment of an old tag afterwards.

Clock arrival
~~~~~~~~~~~~~

The trunk takes mclk from its pin to a tap beside each regional gate, and nclk to each partition's nclk
pin. The top's own registers hang on a tree after a chain of delay buffers, which the flow sets until
they meet the partitions' flops at SS. The figures below are of the hand-off R8 on the flow's extraction
(``make top-eco-report``), with the partition's own insertion from its routed run added (185 ps at SS,
122 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mclk at the eight partition clock pins, mean
     - 373.1 ps
     - 259.8 ps
   * - spread of those eight arrivals (at most 30 ps)
     - 9.8 ps
     - 9.9 ps
   * - mclk at the top's registers, mean
     - 532.0 ps
     - 353.0 ps
   * - mclk at the partitions' flops, about
     - 558.1 ps
     - 381.8 ps
   * - mclk insertion, at most (600 ps)
     - 565.2 ps
     - 386.0 ps
   * - nclk at the partition pins, mean
     - 252.5 ps
     - 178.6 ps

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the unit's own port registers, so the die's clock to
the neighbour must be balanced to that arrival. Otherwise the neighbour's side of the budget shrinks by
the difference. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - budget in and out
     - counts from
   * - ``ddr<c>_``
     - mclk
     - 440 ps
     - the mean mclk arrival at the top's registers (the partitions' port flops meet it within 30 ps)
   * - ``axi<c>_``
     - nclk
     - 450 ps
     - the mean nclk arrival at the top's registers, which are the fabric port stages'
   * - ``apb_``
     - pclk
     - 5 ns
     - the mean pclk arrival at the APB registers

Fabric port stages
~~~~~~~~~~~~~~~~~~

Each channel's ``axi<c>_`` pins end in a port stage at the top (``u_fabric<c>``): two-entry AW, W and B
buffers on nclk a few um inside the edge. Each stage adds one nclk cycle in each direction and passes one
transfer per cycle, so throughput is unchanged. The counts at the pins (37 AWs without a B handshake, 2 W
beats ahead of their AW) are given in the interface note.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

Each reset is asynchronous and active low, and each domain releases it through its own synchronizer. No
port takes a transfer while the logic behind it is in reset. The interface note (Resets) gives the full
rules and the edges on which the readies rise again.

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the fabric ports
     - at the controller ports and APB
   * - ``mrst_n`` (20 ns)
     - every accepted AW without a B gets SLVERR in order, its beats are taken and dropped; the readies
       stay low until the partitions run again; nclk must run at its period throughout, because the
       partitions take ``mrst_n`` from their port stages on nclk
     - ``ddr<c>_wvalid`` stays low; writes that no controller has acknowledged are lost, as in the
       controllers, which must share this reset; the configuration returns to reset
   * - ``nrst_n`` (20 ns)
     - ``bvalid`` and the readies stay low; no B for AWs accepted before it; AWs not yet offered become
       null writes, offered ones are finished with zero-strobe beats
     - writes already admitted still go out
   * - ``prst_n`` (40 ns)
     - no effect
     - an APB access in progress is dropped; the configuration keeps its values

Regional clock gates
~~~~~~~~~~~~~~~~~~~~

Each channel's mclk branch passes a regional gate (``u_rgate<c>``, an ICG beside the trunk tap). The
top's clock control holds it open while the partition is busy, while its ``gate_wake`` from the nclk side
is set, while the top has work pending for the channel, and during and after a reset, as the
specification (Clock structure) states. With every channel idle, 90.90% of the mclk flops sit behind
a closed gate (``make gated-share-final`` on the final netlists of R8 and P, against at least 85%). In
``test_mode`` every gate passes the clock.

Neighbours
----------

What the unit needs from the fabric and from the controllers is listed in the interface note (What the
unit needs from its neighbours). Full rate with 64-byte writes also needs the controllers to acknowledge
within the latency derived in the specification (Throughput). A slower controller lowers the rate of its
own channel, not the order.

Power
-----

The unit has one supply pair, VDD and VSS, and no power domains. Its grid runs from M6 to M9 at the top,
and M1 to M5 inside the partitions.

* The die's bumps must land on the unit's M9 in a 50 um array for each rail, with VSS offset by half a
  pitch in both directions. This is the feed for which the grid was analysed. Another bump map needs a
  new IR analysis.
* The static IR-drop limit is 3% per rail from the bumps to every cell. The unit splits it into 0.8% for
  the partitions and 2.2% for the top. The drop above the bumps belongs to the die.
* Each of the sixteen macros was taken at 5 mW in the analysis.
* On R8 the top's whole run gives 1.73% on VDD and 1.74% on VSS from the bumps, and 381.72 mW at the
  workload (``runs/signoff.csv``), which counts each partition at the 24.81 mW of its own run.

Scan
----

The unit has 80 scan chains on ``scan_in[79:0]`` and ``scan_out[79:0]``, shifted with ``scan_en`` and
``test_mode`` at 1 and every clock at 10 ns. Every chain stays within one clock domain. The chains are
made of ``SDFH*`` flops, which have only an inverted output, so data inverts once per flop along a chain.
In ``test_mode`` every regional clock gate passes the clock and the reset synchronizers pass the reset
pins straight to the logic, so the resets can be driven from the tester. ``test_mode`` must be held at
0 in functional operation.

.. list-table::
   :header-rows: 1

   * - bits
     - flops
     - clock
     - length (flops)
   * - 8c to 8c+7
     - partition c
     - mclk and nclk
     - 1,754 to 1,774
   * - 64 to 70
     - the top's own
     - mclk
     - 1,000 to 1,001
   * - 71
     - the top's APB
     - pclk
     - 61
   * - 72 to 79
     - the fabric port stages
     - nclk
     - 783

The top's lengths are those of R8's final netlist (``make scan-shift-top``, 13,331 flops in 18,187 shift
cycles), and the partition's those of its netlist after placement (``make scan-shift``).

Only scan shift is timed for test. A capture cycle at the functional clock rate is not covered by the
constraints.

Estimates
---------

These figures rest on models that are not sign-off quality, and the reports mark them:

* The bank macros have typical timing views only, so every path through a macro is an estimate at SS and
  FF, and their power is the 5 mW per macro of the IR analysis.
* The sign-off command times the top with the partition's Liberty view per corner, not with its layout.
  The flat timing check (``make flat-timing``) times both levels together from their netlists and
  parasitics, and is the project's own script, not part of sign-off.
* The clock arrival table above adds the partition's measured insertion to the top's trunk figures.

Status
------

The unit is not signed off. The RTL carries the changes after freeze, and the partition at that RTL
(P2) is routed to GDS with its whole sign-off run. The top at that RTL routes but misses mclk by
173.7 ps before its ECOs (``runs/top_r9.rst``). Every top figure in these notes, and every
view that ``make handoff`` builds (``runs/handoff.rst``), is of R8 and P, which are of the RTL before
those changes. At the current RTL the pins take up to 37 AWs without a B handshake, and the fabric must
keep at most 128 writes of one stream without a B (interface note, What the unit needs from its
neighbours). Inside the unit, the partitions now time their reset inputs from the port stages on nclk,
so the partitions' views carry the removal at their nclk reset synchronizers. The README lists what is
open, with the rows of ``signoff/pending``.
