Top to global placement
=======================

The top flow (``make top-place``) synthesizes ``wou_top`` with the partitions as black boxes, draws the
L, places the eight partitions from their placed abstract, the bank pairs, the regional gates and the
pins, builds the M6 to M9 grid, and places globally at the real clocks. The reports time the placed
top at the slow corner with 5% derates, once as placed and once after an estimate of repair for slew
(not saved). The partition's own paths are not in these figures, and its ports are timed only where a
view of it is given; the runs below had none, so the partition ports were untimed or timed on a
stand-in view as noted. Every figure is an estimate on the typical-only macro views.

Outline
-------

W is set by the row of partitions: 8 x 94.878 + 7 x 11.83 + 8.64 + 9.23 = 859.68 um (channels and margins snapped to the site grid), and the lower arm
(6.48 um port strip, 171.18 um partition, 37.26 um street) is W/4 = 214.92 um. The bounding box is
859.68 x 429.84 um (369,525 um2) and the L is 277,144 um2, against the plan's estimate of 207,000 and
155,000 um2. The partition outline (94.9 x 171.2 um at 58%) is what grew.

Notch
-----

Global placement and global routing work on the bounding box, not on the polygon. In the first runs
buffers kept by timing-driven placement landed in the notch, up to 1,759 nets were routed through it,
and the global router overflowed by over 100,000 tracks. The notch now has a placement blockage and
routing obstructions on every layer, placement keeps none of its own buffers, and the few cells still
left there are moved to its edge after placement. A fence that held the ordering logic at the inner
corner overflowed by 311,000 tracks and sent 872 nets through the notch, so it was taken out: placement
puts that logic at the corner unaided, and only the APB registers are held at the west end.

Inner corner and street
-----------------------

With 1,789 park and drain nets of channels 4 to 7 on M6 lanes over the partitions, one repeater in
each channel between a partition and the corner (5,047 repeaters), global routing overflows 46 tracks
in all, and nothing crosses the notch. The street is 46% used at the mouth of the channel between
partitions 3 and 4, and M6 over partition 4 is 50% used, so the street stays at its minimum of 30 um
(37.3 um with the arm's height). Without the lanes, repair put the bus buffers in the street.

Timing
------

.. list-table::
   :header-rows: 1

   * - commit
     - mclk WNS after the repair estimate
     - worst path
   * - 62f8ad7
     - -486 ps (2,113 endpoints); nclk -209 ps on a stand-in partition view
     - grant decision of the ordering unit, about 24 levels with fan-outs of 50
   * - 9d769be
     - -240.5 ps (852 endpoints); partition ports untimed
     - ``u_apb.gate_ctrl[6]`` to ``u_clkctl.count[6]``, across the die from the APB copies

   * - 3c31896
     - -258.7 ps (1,037 endpoints); partition ports untimed
     - ``u_order.gnt_valid[4]`` to ``u_order.last_bypass[5]`` and the head-stream registers

After the grant decision was retimed the worst path became the forced-gate bit, which runs from the APB
registers at the west end to the gate controller at the inner corner and into its idle count in one
cycle. 3c31896 registers it at the controller, and the worst paths are back in the ordering unit: from
a grant to the next cycle's head and bypass registers, where one grant flop fans out to every channel's
queue. The goal of this stage, mclk no worse than -56 ps, is not met yet. The next step is to register
the grant's effect on the other channels' heads, or to duplicate the grant flops per channel.

Not run: the clock tree, hold, detailed placement and routing. The partition's timing view was not
written yet, so its ports were not timed in the last run.
