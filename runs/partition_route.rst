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

The partition's own draw of control-logic mutants stood at 13 of 20 against a bar of 14. Mutant 108
lets ``m_settle`` count in every cycle instead of only in the clear, so the mclk side's clear lasts 1 to
8 edges, depending on how long it waited for the acknowledgment. That moves the edge at which
``awready`` rises after ``nrst_n`` and at power-up, and the interface note gave no figure for it.

The reset study behind it found the specification out of date. The RTL has one flush handshake, where
the specification described a pointer-reset and a mark handshake, and each side's own reset holds it at
the start, so the handshake ends after the release (after power-up the readies rose at nclk cycle 59,
19 edges after the release). This is behaviour, not a fault: each side waits for the other, and no
port takes a transfer while the logic behind it is in reset. The specification (Resets) now describes
the handshake and derives the minimum lengths again, from the acknowledgment that must be up within
``mrst_n`` (13.65 ns) and the request within ``nrst_n`` (15.09 ns, for a reset during the end of an
earlier handshake). The 20, 20 and 40 ns minimums stand, with margins of 6.3, 4.9 and 4.5 ns. The
interface note gives the edge at which ``awready`` rises (Readies after a reset).

The bench now holds ``awready`` and ``wready`` low from every reset until that edge and requires
``awready`` high on it, and ``wready`` too where an AW still owes beats. ``reset_min`` sweeps the release
of an idle unit over the phases of mclk against nclk. The runs print the first edge at which an AW can
be taken, counted in nclk edges from the last release::

    test=reset_min,verilator+rand+reset+2           0.8 s  BENCH PASS
        FIGURE ready_edge_both_low 11
        FIGURE ready_edge_both_high 20
        FIGURE ready_edge_mrst_low 11
        FIGURE ready_edge_mrst_high 13
        FIGURE ready_edge_nrst_low 19
        FIGURE ready_edge_nrst_high 20

The check fails on an ingress whose clear is one mclk edge short or long (``make bench-case``).

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - control logic
     - 13 of 20
     - 14 of 20
     - 14
   * - all modules
     - 28 of 30
     - 28 of 30
     - 26

The six that survive change no port value in any legal run:

* 91, the admission's request valid left out of ``mrst_n``: it clears one edge late, while the top,
  which shares the reset and is held in it for at least 20 ns, ignores it.
* 92, ``ack_pending`` left out of the tracker's idle: in the cycle after an acknowledgment the zero
  event it causes is valid, or a write of its stream is still out or on its way to the port, which
  keeps another unit busy.
* 94, ``land_drop`` left out of the park unit's idle: it is set on the edge that retires the first
  landing beat, so ``land_retired`` is non-zero for as long as it is high.
* 105, the last-beat strobe overwritten when the first beat parks: every later beat of the write
  writes it again before a drain reads it, and a one-beat write drains with the first-beat strobe.
* 107, the strobe header register loaded only when no beat parks: a park needs the lines looked up for
  the same header in the cycle before, so the header is the same in every cycle between the last load
  and the park.
* 109, the mclk ends of the FIFOs cleared while waiting for the acknowledgment instead of after it:
  nothing is written or read in either state, and the nclk side has cleared its ends before it
  acknowledges.

The figures come from ``signoff run signoff/wou_chan.toml --only mutants``, not yet from a whole run, so
``runs/signoff.csv`` still holds the open one. The top's draw, on the same bench, gives the same verdict
for every mutant before and after (``signoff run signoff/wou_top.toml --only mutants``): 17 of 20 in
control logic (bar 14) and 26 of 30 over all modules (bar 26). Not run: the gate-level simulation of the
new checks, which needs the netlists, and a whole sign-off run of the partition.
