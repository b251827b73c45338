Partition P4 and top R11: the half-rate changes laid out
========================================================

P4 and R11 are the flows of P3 and R10, unchanged, on the RTL with the half-rate changes
(``rtl_park_entries.rst``): the partition at commit 674d709 (line arrival in admission, ``ord_hq_free``
registered at its pin with 150 ps from the mean arrival) and the top at d616452 (two barrier entries and
two arms per cycle, the free counted at the pin, and the timing changes below).

Top timing before layout
------------------------

The first global route of the top at 674d709 missed mclk setup by 112.3 ps on 114 endpoints, against
R10's 25.3 ps on 2. Its worst groups, from the route's own timing::

    -112.3  u_barrier.channel -> u_clkctl.gate_enable[6]      (1 endpoint)
     -56.2  u_order.head_null[0] -> u_order.behind_seq         (16; grant and head registers, 60 in all)
     -54.6  u_barrier.stream -> u_bankctl5.release_held        (6; release select, 29 in all)
     -40.8  u_mrst_sync.stage1 -> u_freelist6.capture_barrier  (1)
     -31.9  u_chan7/ord_zero_valid -> u_order.fact_here        (3)

* The barrier table's busy, an OR over its entries, went without a register to the gate controllers at
  the partitions' taps. It is registered now. A channel gets an entry only after a park grant, which the
  admission's busy already holds, so the cycle of delay opens no gap.
* The entry stream that feeds the release match drove 15 loads with a 167 ps slew, because both arm
  picks and the released stream read it. They read a third copy now.
* The offer order of the two new entries is taken before the duplicate check.

At d616452 the global route missed by 3.2 ps on three controller inputs (``ddr4_wready`` to
``ddr6_wready``), and every path through an ``ord_hq_free`` pin kept at least 31.1 ps.

Partition P4
------------

.. list-table::
   :header-rows: 1

   * - figure
     - P3
     - P4
   * - synthesis (cells)
     - 60,218
     - 60,014
   * - setup / hold in sign-off (ps)
     - +2.7 / +15.5
     - +8.6 / +16.5
   * - IR drop
     - 0.20%
     - 0.29%
   * - power at the workload
     - 28.0 mW
     - 29.1 mW
   * - utilization at the outline (layout check)
     - 62.89%
     - 62.70% (``signoff/pending``)
   * - SLVT share of the routed cells
     - 10.39%
     - 9.97%

The scan shift passes through the 8 chains of P4's final netlist (15,234 flops).

The whole sign-off run of P4 (``--record``, started at d616452) ended with SIGNOFF FAIL. Every layout,
timing, DRC, LVS, IR, power, equivalence and crossing check passed. The bench was open on the allpark
run's six-AW phase (0.490 beats per cycle, ``signoff/pending``). Coverage, mutants and gate-level
simulation failed on the same run: coverage and mutants stop when a run does not pass with no mutant
on, so no mutant was drawn, and the netlists fail the same phase::

    OPEN  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=allpark: fails from seed1, seed2, seed3, ones: ... 0.490 beats per mclk cycle
    SIGNOFF FAIL wou_chan (not signed off): 23 passed; failed: coverage, mutants, gatesim; open: bench

Their pending rows were added after the run had read the list, so the three show as failed, not open.

Top R11
-------

.. list-table::
   :header-rows: 1

   * - stage
     - mclk WNS (ps)
     - nclk WNS (ps)
     - hold at FF (ps)
   * - global route (2,421 tracks of overflow)
     - -3.2 (3 endpoints)
     - +12.5
     - +46.0
   * - detailed route (no violations)
     - +20.3
     - +19.4
     - +15.3
   * - trunk and slew ECOs
     - +20.8
     - +18.8
     - +14.8
   * - hold ECO on the sign-off command's parasitics (647 delay cells)
     - +1.2 (worst of both clocks)
     - see mclk
     - +27.3
   * - setup ECO (no hold buffer removed, 9 SLVT swaps, no size)
     - +10.1
     - +18.8
     - +26.4

Figures are on the flow's extraction with 5% derates. After the trunk ECO the partition clock ports
lie within 19.0 ps of one another at SS and 8.8 ps at FF, and the flat mclk skew without the
partitions' own is 43.2 ps, with an insertion of at most 551.0 ps.

The first setup ECO pass left 15 signal nets without wires. Its nine swaps change the cells' masters,
the incremental session then takes the detailed wires off their nets, and with no size the stage did
not route. The stage now routes every signal net without wires, and fails if one is left. On the first
pass's database that check stopped with "15 signal nets have no wires after the setup ECO". A second
pass of the fixed stage on that database routed the 15 nets and swapped nothing more; the hand-off layout
is its output. A clean ``make`` runs the stage once.

The router reports 6,084 violations at the end of each ECO's routing, all of them pins of the fabric
ports against the notch's obstruction, which exists only while the router works; the route stage and
every routing round before that count had none.

On the hand-off layout the own checks pass: the floorplan check (outline, partitions with channels of
at most 11.826 um, pin sides, banks, signals on M2 to M7), the scan shift through the top's 16 chains
(15,086 flops), SLVT at 15.88% of cells, and the gated-flop share of 89.46% on P4's and R11's final
netlists.

Whole sign-off run of R11
-------------------------

The whole run (``--record``) started at commit 8b63327 on the hand-off layout. It printed::

    OPEN  size         1 of 2 items passed        (92,408 cells against 76,500)
    PASS  design, structure, equiv, grid, placement, rtl, crossings, macros, parasitics, corners, power
    OPEN  bench        16 of 17 items passed      (allpark, six AWs per port: 0.490)
    OPEN  coverage     1 of 2 items passed        (stops at the allpark run)
    OPEN  mutants      0 of 1 items passed        (does not start while the allpark run fails)
    OPEN  gatesim      22 of 24 items passed      (allpark on both netlists)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 11 pins over; worst slew_eco605712/A 0.4333 ns (at most 0.32),
                 corner_rep417156/A 0.3636 ns (at most 0.32)
    PASS  slack        48 of 48 items passed      (setup +6.5 ps at SS, hold +19.0 ps at FF)

Its DRC check then worked through the GDS in 922 windows at about two a minute on four jobs, which would
have taken more than seven hours, so we stopped the run after 62 minutes, with 52 windows done and none
failing so far; it wrote no record. The checks that it had not reached (routing, IR, LVS, clocks, SDC,
constraints and exceptions) were started on their own (``--only``); that run was stopped after 103 minutes,
in its tiled routing check and its timing audit, without a verdict. None of these checks has a verdict on
R11.

The 11 pins lie on four nets:

* ``_17241_``, the wire of a buffer that the slew ECO put in (``slew_eco605713``, BUFx12f), 433 ps;
* ``corner_net417141``, a hop of the inner-corner repeater chain whose BUFx16f driver is kept from
  change, 364 ps;
* the ``test_mode`` tree's net at fabric stage 4 (BUFx8, nine loads), 349 ps;
* a NAND2x1 driving seven loads, 343 to 345 ps.

The slew ECO judges the limits on the flow's extraction, which left all four under 320 ps. A trial of
the ECO on the sign-off command's SS parasitics found only two of the nets over the limit and stopped on
the corner repeater, which it may not buffer behind; it was not kept. The nets stand in
``signoff/pending``.

The flat check with P4's netlist fails in the slow func session on the controller inputs of every
channel (``ddr4_wready`` into ``u_chan4``'s drain buffer at -23.0 ps, 29 endpoints), while the top's own
timing by the partition's views meets them. The other three sessions pass (hold +9.6 ps at FF, mclk
insertion 561.3 ps and skew 53.5 ps at SS).

Slew ECO on the sign-off command's slews
----------------------------------------

The flow's slew ECO judges on the flow's own extraction. Read by the router's timer from the sign-off
command's SS parasitics of the same layout, the four nets came out lower than the sign-off command gives
them, most on nets of several loads::

    pin                              sign-off check   router's timer, same SPEF
    slew_eco605712/A                 433 ps           409 ps
    corner_rep417156/A               364 ps           364 ps
    u_fabric4.u_nrst_sync._07_/A1    349 ps           285 ps   (test_mode net, eight loads)
    load_slew425284/A                344 ps           288 ps   (NAND2x1, six loads)

A margin on the router's reading would have taken about 50 hops of the inner-corner chains between 275
and 310 ps, which the sign-off check passes. The new last ECO stage (``make top-eco-slew-final``, after
the setup ECO) therefore takes its pins from the slew reports of the sign-off command's electrical
check on the hand-off layout, and mends their nets with the slew ECO's edits. Wires over 60 um now get
buffers along them (``SLEW_FINAL_WIRE_UM``), a kept driver stays kept with its new buffer, and a
NAND2x1 becomes a NAND2x2. On R11 it used the reports of the whole run above and changed six cells
(two buffers midway to the slew ECO buffer's two loads, one in the middle of the corner hop, two on the test_mode
net, each driving half of its loads, and the NAND2x1 sized up), routing ten nets again. No signal net
was left without wires (the stage now checks this, as the setup ECO does). Setup and hold on the flow's
extraction stayed at +10.1 and +26.2 ps. The layout after this stage is the hand-off layout R11s.

Whole sign-off runs of R11s and P4
----------------------------------

The top's whole run (``-j 8 --record``) started at commit 3527444 on R11s. It printed::

    OPEN  size         1 of 2 items passed        (92,408 cells against 76,500)
    OPEN  bench        16 of 17 items passed      (allpark, six AWs per port: 0.490)
    OPEN  coverage, mutants, gatesim              (stop on the allpark run)
    PASS  lock, design, structure, equiv, placement, crossings, rtl, grid, parasitics, corners,
          power, macros, exceptions, clocks, constrained, sdc
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed      (setup +6.5 ps at SS, hold +19.0 ps at FF)
    PASS  drc          3 of 3 items passed, 9241 s   (922 windows at eight jobs)
    PASS  ir           2 of 2 items passed, 12171 s  (VDD 1.96%, VSS 1.86% against the top's 2.2%)

The last slew ECO therefore closed the electrical check, and DRC and IR now have a verdict on the top.

After about 3 hours 40 minutes, in its routing and LVS checks, the kernel ended the run's main process when
memory ran out (40 GB resident), with the partition's whole run and a 9 GB session of the open
router's checker beside it. The partition's whole run (``-j 2``, started at the same commit) was ended
with it, in its gate-level simulation, after every other check had printed PASS or OPEN (bench, coverage
and mutants on the allpark run); equivalence, slack, electrical, DRC, LVS, IR (0.29%) and routing
passed. Neither run wrote a record, so both levels keep the records of R11 and P4 in
``runs/signoff.csv``.

The top's routing and LVS checks were then run alone (``--only routing,lvs``, four jobs, nothing else
heavy beside them)::

    PASS  lvs          7 of 7 items passed, 1679 s
    PASS  routing      5 of 5 items passed, 4661 s
            rules: 0 violations; 0 of 210252 signal nets open; 0 shorts; 0 nets above M7

Every check of the top that ran on R11s therefore passes, except those that the pending list holds
open (size, and bench, coverage, mutants and gate-level simulation on the allpark run). The project
checks that end a whole run (levels, goals, record) did not run, and there is no record of R11s.

While the routing check worked, its strip reports listed markers of the open router's checker (end-of-line
keep-out and spacing, metal spacing, minimum width, corner spacing), which its verdict does not count. A
run of ``drt::check_drc`` of our own on the westmost strip, with its default grid, listed six markers on
the route stage's DEF and the same six on the hand-off DEF, and none with the router's own check. We
did not pursue them further.

Controller inputs in the flat check
-----------------------------------

The worst path of the flat check's slow func session, from a report of the same session on R11 and P4
(``report_checks`` from the ``ddr*`` ports), runs from ``ddr4_wready`` through the top's input buffer
and five hold buffers to the partition pin, and then through the partition's acknowledgment and drain
logic to its outstanding-write counter::

    440.0  ddr4_wready (in)
    460.4  input3003/Y (BUFx2)
    477.6  hold493942/Y ... 572.6 hold605735/Y   (five hold buffers, 112 ps)
    596.2  u_chan4/buf6070/Y
    1009.4 u_chan4/u_ddrport.outstanding[6]$_SDFF_PP0_/D

The hold buffers come from the top's hold repair. The controller inputs have a minimum delay of 0 from
the top's mean clock arrival, while the partition's flops behind those pins are clocked later, so the
partition's view asks the top for hold delay on every ``ddr_wready`` net. The partition's own
constraints count the same minimum delay from the partition's own mean arrival, so its repair pads its
short paths for little more than the hold time. Padding the pin net at the top delays the long paths inside the partition as well, by
about 130 ps, which the partition's input budget of 440 ps plus 80 um of wire does not allow for. The
fix is for the partition to carry the hold requirement of these inputs in its own constraints, so that
its repair pads only its short paths, and the top's hold buffers on these nets go. It needs the
partition and the top laid out again and is not done at R11s; the miss stands in ``signoff/pending``.
