Partition from clock tree to GDS
================================

The partition flow (``make chan-final chan-views``) continues from placement: both clock trees from the
partition's own pins on the north edge, the port budgets read again once the tree is built, repair of
setup and hold at the slow and fast corners together, global routing on M2 to M5, detailed routing,
fill and GDS. The LEF and one Liberty view per corner are then written, each corner in a session of its
own, from the SDC without its ``set_driving_cell`` lines. The whole flow from synthesis to the views takes
about four minutes.

First route
-----------

The first routed database went through the sign-off command as a whole. Setup met at the slow corner
(+33.2 ps on mclk, +20.1 ps over all groups), hold met at the fast corner by 4.6 ps, and DRC, LVS, the
grid, IR drop, power, routing and antennas passed. It failed on these:

* ``electrical``: ``ddr_wready`` had no buffer of its own, because timing-driven repair had replaced the
  port's buffer with logic.
* ``rtl``: the controller address registers (``u_ddrport.ddr_waddr*``, ``u_ddrport.open_addr*``,
  ``u_holdq.header_addr*``) are declared ``[39:5]`` in the RTL and numbered from 0 in the netlist, so the
  check could not pair them. Equivalence proves them, so their modules are listed under ``[[retimed]]``.
* ``structure`` and ``crossings``: rows in the pending list that no longer applied.

Hold margin
-----------

Hold inside the partition reads a few picoseconds worse in flat timing than in the partition alone, and
4.6 ps leaves no room for that, so the flow repairs hold with a margin of 20 ps. Sign-off then read
+14.5 ps at the fast corner. The margin is paid mostly on the scan paths, where each chain runs from a
flop's QN straight into its neighbour's SI. Repair after the tree finds about 15,000 endpoints inside the
margin and adds about 12,600 hold buffers, and about 900 more after global routing. Utilization goes from
61.7% after the tree to 68.7%, and the partition ends at about 74,000 cells without fill and taps.

Port buffers
------------

Every switching port now gets a buffer of its own after global placement where it lost it, and the port
net is fixed. The buffer at the root of the scan enable tree then had to drive its first tree level, and
repair sized it down to ``BUFx2``. Extraction put five pins of that tree 5% over the slew limit::

    fail slew/func/SS: 5 pins over; worst load_slew20399/A 0.3405 ns (at most 0.32), scan_en_tree_1_7/A 0.3374 ns (at most 0.32)

A port buffer with more than one load is now a ``BUFx6f`` and fixed, and the electrical check passes.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - electrical
   * - first route, hold margin 10
     - +20.1
     - +4.6
     - no port buffer on ``ddr_wready``
   * - hold margin 20, port buffers
     - met
     - +14.5
     - 5 slew pins on the scan enable tree
   * - strong fixed buffer at the scan enable port (whole run)
     - +14.6
     - +15.1
     - pass

Whole run
---------

The last database went through the sign-off command as a whole, in both modes, with ``--record``
(``runs/signoff.csv``)::

    figures: ... synth_cells=54637 die_area_um2=16232 core_area_um2=15662 cell_area_um2=10687
      power_mw=25.827 period_ns=1.111 setup_slack_ns=0.014614 hold_slack_ns=0.015106
    SIGNOFF OPEN wou_chan (not signed off): 25 passed; open: mutants

Every check passed but ``mutants``: bench, gate-level simulation, coverage, equivalence, the RTL and
structure checks, crossings, placement, grid, routing, DRC (on 36 of 180 windows, with 18,214 markers
in the nine rules that stock blocks also break), LVS (metal and vias traced to the pins, since the kit
has no deck), parasitics, slack, corners, clocks, electrical, power (25.8 mW from the workload) and
static IR drop within 0.8%. Own checks on the routed netlist: scan shift through all 8 chains
(14,092 flops, ``make scan-shift``) and SLVT at 7.46% of 74,450 cells (``make slvt``).

Mutants
-------

The partition's own draw of control-logic mutants stays at 13 of 20 against a bar of 14. Every survivor
was run against the unchanged design with all twelve bench runs and the ports compared cycle by cycle:

* 91, 92, 94, 105, 107 and 109 give the same port values in every cycle. They sit on terms that other
  logic already covers: the request valid is cleared one cycle late while the top is itself in reset
  (91), an idle term that a busy count already implies (92, 94), a first-beat strobe that the last beat
  always overwrites before a drain (105), a header that is equal in the two cycles the mutant confuses
  (107), and pointer clears in two states where nothing moves (109).
* 108 lets the ingress settle count run from 1 to 8 cycles instead of 4, which only moves the cycle at
  which ``awready`` and ``wready`` rise after a reset. The interface note gives no figure for that
  delay, so no check was added.

The same study found that the ingress finishes its flush handshake after the reset ends, not during it.
After power-up the readies rose at nclk cycle 59, about 19 cycles after the resets were released. The
specification's minimum reset lengths assume that the handshake completes while the reset is asserted,
and it describes separate pointer-reset and mark handshakes, where the RTL has one flush handshake. This
is listed as a difference between the specification and the RTL to be settled before RTL freeze.
