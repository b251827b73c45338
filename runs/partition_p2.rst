Partition P2
============

P2 is the partition at the changes after freeze, built on a new machine from synthesis. It also carries
three flow changes found on the way.

Constraints
-----------

The partition's ``mrst_n`` and ``nrst_n`` come from the port stage's nclk flops, so the SDC now times them
as nclk inputs (budget 391 ps: the stage flop, up to 600 um of top wire and the 31 ps an input loses at
the top). Recovery and removal at the two nclk reset synchronizers are then ordinary nclk checks and are
in the partition's Liberty views, where the top's run sees them. Before, ``set_false_path -hold`` from
the reset ports took the removal out of the views, and only the flat check saw it (-23.7 ps at
partitions 4 to 7 on R8). The path into the mclk reset synchronizer is covered by the nclk to mclk
crossing bound. The stage pairs of the three reset synchronizers are bounded like those of the data
synchronizers. On the synthesized netlist the removal read -28.3 ps before any repair, which the flow's
hold repair then closes.

Flow
----

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - sign-off setup / hold (ps)
     - electrical
   * - P2a
     - the new constraints
     - -9.3 (AXI inputs) / +13.8
     - pass
   * - P2a with margin
     - setup repaired with 15 ps in hand
     - +4.8 / +13.8
     - 8 pins of the scan enable tree at 0.3214 ns against 0.32 ns
   * - P2b
     - and the scan enable tree's upper levels on ``BUFx12f``
     - -18.0 (AXI inputs, 1,320 endpoints) / +16.1
     - pass
   * - P2c
     - and every port buffer at its pin
     - +2.3 / +11.6
     - pass

P2b showed the cause of the AXI input misses. Timing-driven placement had drawn the port buffer of
``axi_wvalid`` 61.6 um in towards its loads, and 256 input buffers more than 15 um, so that the top's
``BUFx2`` driver drove that wire (37 ps and a 76 ps slew into the buffer). The port buffers now go back
to their pins before detailed placement. P2 is P2c's flow on the changed RTL (60,274 cells at synthesis),
with +3.1 ps of setup and +8.5 ps of hold in the sign-off command's slack check, and electrical and
crossings passing.

Whole run
---------

The first whole run on P2 failed only the sdc check, because the reset inputs now carry an input delay
and the configuration gave them no port budget. With the port entry for ``mrst_n`` and ``nrst_n``
(391 ps in func) the second whole run, at commit 3e867a7, passed::

    PASS  slack        42 of 42 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 3029 s
    PASS  mutants      2 of 2 items passed, 3167 s
    SIGNOFF PASS wou_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P (before the changes)
     - P2
   * - synthesis cells
     - 54,532
     - 60,274
   * - setup / hold (ps)
     - +4.3 / +15.8
     - +3.1 / +8.5
   * - removal at the nclk reset synchronizers (ps)
     - not timed
     - +141.6
   * - IR drop VDD / VSS
     - within 0.8%
     - 0.22% / 0.21%
   * - power at the workload
     -
     - 28.3 mW
   * - utilization at the outline
     - 57.93%
     - 62.70% (``signoff/pending``)

The gate-level simulation passes on the synthesis and final netlists from three random starts and from
all ones. The own checks on P2's final netlist pass: the scan shift through all 8 chains (15,234 flops),
SLVT at 13.12% of cells, and the gated-flop share of 89.77% on the synthesis netlists of both levels.
The layout check misses utilization, 62.70% at the frozen outline against 58%, because the changes after
freeze grew the partition by 5,742 cells while ``HOLD_DEPTH`` is already at its smallest accepted value.
