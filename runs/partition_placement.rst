Partition to global placement
=============================

The partition flow (``make chan-ci``) synthesizes ``wou_chan`` at the slow corner, sizes the outline at
58% from the scan-inserted cell area, places pins by side, builds the grid, swaps the flops to SDFH,
stitches 8 chains by location after a first placement, and places globally at the real clocks. Timing is
read in both modes with placement parasitics and 5% derates.

Budgets
-------

The first constraints gave the registered partition ports (``ord_``, ``gate_``, ``bank_`` handshakes)
900 ps outside, from the plan's estimate, and left 176 ps inside. Synthesis then gave up on the whole of
mclk (it relaxes a clock whose worst path misses by far), and the internal register paths came out
140 ps short at placement, while ``bank_wdata`` missed by 107 ps. A port registered at both ends is a
path between two flops, so we split the period less its uncertainty half and half (538 ps outside), and
derived the macro paths from the wire to the inner corner. Internal paths then met with 40 to 57 ps.

Chain order
-----------

A chain order that crossed the row bands hung long scan wires on the flops' outputs and left mclk with
no slack at placement. In serpentine order by rows it had 57 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - mclk WNS
     - nclk WNS (TNS)
     - note
   * - d4fdd77
     - 58,642 (depth 32)
     - +62.7 ps
     - +31.3 ps
     - W FIFO of 8
   * - d3f0593
     - 54,837 (depth 16)
     - +22.6 ps
     - -18.8 ps (-32.8)
     - W FIFO of 16
   * - d0ab8c0
     - 54,784 (depth 16)
     - +52.2 ps
     - -13.5 ps (-24.6)
     - bench fixes

The worst nclk paths run from ``axi_awvalid`` to the doomed-B count in the ingress
(depth 10) and are mostly unrepaired slew on long nets at this stage::

    nclk WNS -13.5 ps TNS -24.6 ps failing endpoints 3 of 10689
         -13.5 ps  depth 10  axi_awvalid -> u_ingress.doom_count[2]$_SDFFE_PP0P_/D

The worst mclk path is the acknowledgment's tag lookup into the zero event, which is cycle 1 of the
acknowledgment-to-release table::

    mclk WNS 52.2 ps TNS 0.0 ps failing endpoints 0 of 18216
          52.2 ps  depth 26  u_ddrport.ack_tag_q[2]$_DFF_P_/QN -> u_seqtrk.ord_zero_valid$_SDFF_PP0_/D

Both meet the goal of this stage (mclk no worse than -56 ps, nclk no worse than -50 ps). Equivalence of
the placed, scan-stitched netlist with the RTL was proved (scan_en held at 0), and the layout check
passed the outline at 57.93% of the core (94.9 x 171.5 um), the pin sides, M1 to M5 and the 8 chains
(5 on mclk, 3 on nclk), and failed the case with a ddr_ pin on the north edge.

Not run at this stage: the clock tree, hold, routing, and the sign-off command beyond its early check,
which passed (lock, placement taps, exceptions, constrained, sdc).
