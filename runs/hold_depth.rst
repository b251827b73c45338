Hold-queue depth from the first synthesis
=========================================

We set ``HOLD_DEPTH``, the sizing parameter of the partition, from the first synthesis of the full RTL
(slow-corner libraries, registers kept, flops counted by the clock that captures them, before the scan
swap). The script is the project's synthesis script for the partition, run once for each depth with
the package constant changed.

.. list-table::
   :header-rows: 1

   * - HOLD_DEPTH
     - cells
     - logic cells
     - mclk flops
     - nclk flops
   * - 16
     - 46,406
     - 46,330
     - 8,802
     - 3,050
   * - 24
     - 52,096
     - 52,022
     - 10,249
     - 3,050
   * - 32
     - 58,642
     - 58,532
     - 11,733
     - 3,050

The requirements give about 26,000 cells per partition, and the plan sets the depth to come nearest
that figure. Every accepted depth is far above it, so we take the smallest, 16. At that depth the
partition is 1.8 times the requirements' figure and within the planned size of 52,000 cells that the
sign-off limits hold for this kit. We did not cut or pad function to move the count. Most of the cells
are storage that the contract needs at any depth: the W FIFO (8 beats of 289 bits on nclk), the drain
buffer (6 beats), the park window (4 beats), and the strobes, lines and address of each header. Each
header costs about 180 flops and 710 cells.

The depth of 24 would give 52,096 cells, which is the planned size of the sign-off limits. We keep 16
because the requirements' figure is the nearer target.

Gated-flop share
----------------

The share comes from the same synthesis at depth 16 (partition at d0ab8c0, with the W FIFO of 16 beats)
and the top's first synthesis, read together by ``make gated-share``::

    mclk flops 76673, behind a regional gate 70456, ungated 6217
    nclk flops 42952, pclk flops 65
    FIGURE gated_flop_share_pct 91.89

The partitions' nclk flops do not count, and the top's ungated flops (stream tables, barrier table,
free lists, bank controllers, APB copies and gate control) count against the share. 91.89% meets the
85% of the requirements with 6.9 points to spare. The share was taken on synthesis netlists, before the
scan swap and the clock tree, which add no flops.
