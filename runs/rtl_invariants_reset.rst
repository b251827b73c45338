Invariants from a random start state
====================================

The gate-level simulation of R8's final netlist failed at seed 2 in all twelve bench runs, on the
assertion of ``wou_admit`` that the request credits never exceed their count, in ``u_chan3`` at the first
mclk edge. That seed starts the port stage's registered copy of ``mrst_n`` low. The partition's reset
input therefore never falls in the simulation, and its reset synchronizers, which the simulation clears
only on a falling reset or at a clock edge, keep their random state through that first edge. The
assertion then judged random credits. In silicon the reset is a level and holds every flop, so no
function is wrong. The RTL bench hid the case, because the stage's copies start high there by an initial
value. The bench in Verilator with ``+verilator+rand+reset+2`` showed the same at seeds 6, 9 and 10, on
assertions at 1 ns, before any reset had been synchronized.

Change
------

Every block of invariants in the RTL (``wou_admit``, ``wou_ddrport``, ``wou_holdq``, ``wou_park``,
``wou_seqtrk``, ``wou_ingress``, ``wou_order``, ``wou_barrier``, ``wou_bankctl``, ``wou_freelist``,
``wou_clkctl``) now checks only after its clock has seen its reset asserted at an edge, as the port
stage's and the FIFOs' checks already did. The flag is simulation-only (``ifndef SYNTHESIS``), so the
netlists do not change.

Figures
-------

With the bench at the new pin counts, runs ordering, errors and gates at Verilator seeds 6, 9, 10 and
11 with random reset values, and reset_min at seeds 2, 6 and 11, all pass. The gate-level simulation is
judged by the next whole run.
