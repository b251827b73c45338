Partition P3 and top R10: the unregistered partition outputs
============================================================

R9d, the top of the current RTL routed without ECOs, missed mclk by 173.7 ps. A timing of its routed
database with the flow's extraction (OpenSTA on ``6_final.odb`` and ``6_final.spef``) sorted the 217
failing endpoints by start and end:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - ``u_chan7/ord_zero_valid`` into ``u_order`` (the zero event into both lookups)
     - 56
     - -173.7
   * - ``u_chan7/bank_wvalid`` and ``u_chan6/bank_wvalid`` into the bank controllers and macros
     - 54
     - -109.5
   * - ``u_barrier`` and ``u_order`` registers into the bank controllers' release reads
     - 40
     - -76.2
   * - ``axi4_wvalid`` and ``u_chan0/axi_awready`` into the port stages (nclk)
     - 21
     - -22.4

The first two classes start at partition outputs that the top does not register first. The zero
event's valid is read at the pins by the barrier table's release check and by both lookups; the park
beat's valid, line and beat decide the bank controller's slot in their own cycle. Their partition side
had the half period of every registered ``ord_`` and ``bank_`` port (538 and 548 ps from the mean
arrival), and the routed partition P2 used it: its register sat 160 to 180 ps of weak buffers from the
pin, and the view's clock-to-output arcs read 452 ps (``ord_zero_valid``) and 545 ps (``bank_wvalid``)
from the clock pin. The top side had 290 to 330 ps of wire from partitions 6 and 7 and up to 500 ps of
logic.

Partition P3
------------

P3 is P2 with these five outputs held to 150 ps from the mean arrival (an output delay of 926 ps in
func, in ``constraints/wou_chan.sdc`` and the configuration's port entries): their registers go to the
pins with strong drivers. Nothing else changed. The flow from synthesis to the views took 4 minutes on
6 threads. On its own routed parasitics the five ports keep 21 to 28 ps, and the slow view's arcs read
254 to 259 ps, about 190 ps less than P2's.

The sign-off command's whole run on P3 (commit 13d4b1a, ``--record``) passed::

    PASS  slack        42 of 42 items passed, 1325 s
    PASS  gatesim      24 of 24 items passed, 3852 s
    PASS  mutants      2 of 2 items passed, 4076 s
    SIGNOFF PASS wou_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - synthesis cells
     - 60,274
     - 60,218
   * - setup / hold (ps)
     - +3.1 / +8.5
     - +2.7 / +15.5
   * - IR drop
     - 0.22%
     - 0.20%
   * - power at the workload
     - 28.3 mW
     - 28.0 mW
   * - utilization at the outline (layout check)
     - 62.70%
     - 62.89% (``signoff/pending``)

The own checks on P3's final netlist pass: the scan shift through all 8 chains (15,234 flops) and SLVT
at 10.39% of cells.

Top R10
-------

R10 is R9d's flow on P3's views, from synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - mclk WNS (ps)
     - nclk WNS (ps)
     - hold at FF (ps)
   * - global route (2,886 tracks of overflow, all with free tracks)
     - -25.3 (2 endpoints)
     - -27.1 (123)
     - +21.8
   * - detailed route (no violations)
     - -2.4 (4)
     - -9.9 (69)
     - +10.4
   * - trunk and slew ECOs (13 nets over the limits)
     - -2.1 (6)
     - -10.5 (77)
     - +10.3
   * - hold ECO on the sign-off command's parasitics (876 delay cells)
     - -2.2 (8)
     - -11.1 (77)
     - +11.3
   * - setup ECO (120 hold buffers removed, 149 SLVT swaps, 7 sizes)
     - +0.5
     - +10.1
     - +11.3

The hold repair after the clock tree found 25,685 endpoints short of its 60 ps margin and stopped at its
buffer limit with 30,278 buffers, as on R9d (30,879). Part of them sit in chains of up to nine on the
fabric stages' inputs, where R9d's routed paths had 65 to 105 ps of hold at FF, and cost those paths
their setup. The setup ECO now removes such a buffer first, on each failing path, where the hold
through it less its own delay keeps 30 ps (``ECO_UNHOLD_MARGIN``). On R10 it removed 120, and the
marker nets of the reroute needed no second round. A trial of the same ECO on R9d's routes removed 82
and left 6 marker nets after one round, so the rounds now repeat up to three times.

On the hand-off layout the own checks pass: the floorplan check (outline, partitions with channels of
at most 11.826 um, pin sides, banks, signals on M2 to M7), the scan shift through the top's 16 chains
(14,802 flops), SLVT at 16.30% of cells, and the gated-flop share of 89.77% on P3's and R10's final
netlists.

Whole sign-off run
------------------

The sign-off command's whole run (``--record``) on R10's hand-off layout started at commit ee9797d, with
``signoff/pending`` as it then stood less its ``wou_top:gatesim`` row (the row named R8's miss, and the
run reads the rows when it starts). Before it stopped (below) it had printed::

    OPEN  size         1 of 2 items passed, 53 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  bench        17 of 17 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  rtl          6 of 6 items passed, 768 s
    PASS  gatesim      24 of 24 items passed, 1113 s
    PASS  placement    4 of 4 items passed, 1410 s
    PASS  grid         7 of 7 items passed, 2028 s
    PASS  crossings    10 of 10 items passed, 2124 s
    PASS  mutants      2 of 2 items passed, 2226 s
    PASS  power        5 of 5 items passed, 4149 s
    PASS  macros       11 of 11 items passed, 4635 s
    PASS  lvs          7 of 7 items passed, 5178 s
    PASS  electrical   13 of 13 items passed, 6208 s
    PASS  parasitics   3 of 3 items passed, 6215 s
    FAIL  slack        48 of 49 items passed, 6220 s
            fail pending/*: nothing fails under the pending row wou_top:slack: remove the row
    PASS  corners      11 of 11 items passed, 6223 s

Its slack check met every path (48 of 48 items), and failed only on the row ``wou_top:slack``, which
named R9d's miss and was still in ``signoff/pending`` when the run started. The row is removed, and the
slack check alone, run again with ``--only slack`` and its own output folder on the same layout,
passed::

    PASS  slack        48 of 48 items passed, 2898 s
    figures: period_ns=1.111 setup_slack_ns=0.004678 hold_slack_ns=0.010955

Setup is met by 4.7 ps at SS and hold by 11.0 ps at FF, in both modes. The size check counts 88,419
cells against the bar of 76,500 (``signoff/pending``). The gate-level simulation now passes from every
start (R8's run had failed at seed 2 on an invariant judged before the first reset). The mutant check
caught 28 of 30 over all modules and 18 of 20 in control logic; its survivors 9, 19, 97 and 109 are
those of the earlier runs, argued in ``runs/bench_bringup.rst``.

The run never finished. Two and a half hours in, its DRC check had judged 479 of its 921 windows, and
the size, routing, clock, SDC and constraint checks were started again on their own beside it
(``--only``); size came out as in the whole run. With that run, a local run of ``.ci/run`` and the
whole run's own DRC and timing sessions side by side, the machine ran out of memory, and the kernel
ended the whole run's main process (22 GB resident) after 169 minutes; the separate run was then
stopped. Its DRC, IR, routing, clock, SDC and constraint checks therefore
have no verdict, and no ``report.json`` or record was written. The supply analysis of VDD had finished
inside the IR check with a worst drop of 1.91% (13.4 mV of 0.7 V), against the top's 2.2%; VSS had not
started. A later run of the clock, SDC and constraint checks alone (``--only``, with the machine's
memory to spare) was stopped in its timing sessions after 53 minutes, without a verdict, when these
changes were committed. Without the whole run's record, ``make handoff`` builds every view but its
manifest stops with ``no record of the top run``.

The flat check (``make flat-timing`` on R10's and P3's final netlists, the top run's SS parasitics)
passed in all four sessions::

    PASS flat_timing: slow func, setup WNS 4.3 ps, hold WNS 36.9 ps, mclk insertion 578.2 ps and skew 59.3 ps, gating slack 222.1 ps, port slack 7.8 ps
    PASS flat_timing: slow shift, setup WNS 32.8 ps, hold WNS 36.9 ps, mclk insertion 578.2 ps and skew 59.3 ps, gating slack 222.1 ps, port slack 45.0 ps
    PASS flat_timing: fast func, setup WNS 146.0 ps, hold WNS 11.0 ps, mclk insertion 396.0 ps and skew 58.2 ps, gating slack 104.6 ps, port slack 17.3 ps
    PASS flat_timing: fast shift, setup WNS 146.0 ps, hold WNS 11.0 ps, mclk insertion 396.0 ps and skew 58.2 ps, gating slack 104.6 ps, port slack 17.3 ps

Weaknesses
----------

* The hold repair after the clock tree stops at its buffer limit with 30,278 buffers for 25,685
  endpoints: the general margin of 60 ps, set for the controller acknowledgments, is applied to every
  endpoint. Those buffers are about a quarter of the top's placed cells and part of the inner corner's
  congestion. The setup ECO only removes those on failing paths.
* The top's setup margin at sign-off is 4.7 ps, and 4.3 ps in the flat check.
* Three sign-off runs and CI side by side ran the machine out of memory; a whole run of the top needs
  the machine to itself.
