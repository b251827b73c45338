Pin map
=======

The pin map lists every signal pin of ``wou_top`` with its direction, clock, budget, side, layer and
position, for routing the die's fabric, controller, APB, scan, clock and reset nets to the unit. The
unit has 6,001 signal pins. Its supply reaches it through the bumps on M9 (see "Integration notes",
Power) and has no pins in the map.

The map is generated and must not be edited by hand. ``flow/wou_top/pin_map.tcl`` reads each pin's
direction, layer and box from the routed top database, and its clock, budget and bound from the func SDC
that the timer writes from the committed constraints for the hand-off. ``make pin-map`` writes it into
the hand-off folder (``wou_top/wou_top_pins.csv``, which ``make handoff`` also builds) and copies it to
``doc/pin_map.csv``. The first line of the CSV names the script, the target and the layout's DEF
checksum.

The committed copy is of the hand-off layout R8, the top flow's ``eco`` variant after the setup ECO (DEF
sha256 ``72667542d3aae4fc``), the layout that the top's whole run of commit a55316c judged. That run did
not end in SIGNOFF PASS (``runs/top_r8.rst``), so the copy is not from a signed-off run. Its SDC session
read that run's parasitics.

Columns
-------

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``pin``
     - port name, bus bits as ``name[bit]``
   * - ``direction``
     - ``input`` or ``output``
   * - ``clock``
     - the clock of the pin's input or output delay, or the clock that the pin is the root of; empty for
       ``scan_en`` and ``test_mode``, which are held by case analysis in each mode
   * - ``budget_ps``
     - the ``-max`` input or output delay in func, in ps, counted from the mean clock arrival at the
       unit's port registers
   * - ``bound_ps``
     - a ``set_max_delay`` from the pin, in ps (the resets)
   * - ``side``
     - the direction in which the pin faces out of the die
   * - ``layer``
     - the pin's metal layer
   * - ``x_um``, ``y_um``
     - centre of the pin's box, in um from the die's lower-left corner

Pins by group
-------------

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - side
     - layer
     - clock
     - budget (ps)
   * - ``ddr0_`` to ``ddr7_``
     - 2,712
     - south
     - M5
     - mclk
     - 440
   * - ``axi0_`` to ``axi3_``
     - 1,520
     - east
     - M4, M6
     - nclk
     - 450
   * - ``axi4_`` to ``axi7_``
     - 1,520
     - north
     - M5, M7
     - nclk
     - 450
   * - ``apb_``
     - 81
     - west
     - M4, M6
     - pclk
     - 5,000
   * - ``scan_in``, ``scan_out``
     - 160
     - west
     - M4, M6
     - the chain's clock: mclk 94, nclk 64, pclk 2
     - 200; 357 on the 24 inputs of the partitions' nclk chains
   * - ``scan_en``, ``test_mode``
     - 2
     - west
     - M4
     - none
     - none
   * - ``mclk``, ``mrst_n``
     - 2
     - south
     - M5
     - mclk
     - reset bound 1,000
   * - ``nclk``, ``nrst_n``
     - 2
     - north
     - M5
     - nclk
     - reset bound 1,000
   * - ``pclk``, ``prst_n``
     - 2
     - west
     - M4
     - pclk
     - reset bound 1,000

Pins that face east stand on the notch's west edge (x = 477.36 um) and pins that face north on its
south edge (y = 238.68 um). These are the west-facing and south-facing notch edges of the integration
notes. The outer north and east edges of the L carry no pins.

A partition's nclk scan chain counts from its partition's nclk pin, so its input budget carries the
routed partition's mean register arrival of 157 ps on top of the 200 ps. In func the scan ports have no
setup check (the chains carry nothing), and shift gives every chain 2 ns against the 10 ns clocks. A
reset has an input delay of 0 against its own clock and is bounded to 1,000 ps from its pin, with no
hold check.
