Bench bring-up on the first RTL
===============================

The first complete RTL (partition at d4fdd77, top at d0ab8c0) passed 4 of the 12 bench runs. The bench
is written from the interface note, and every failure contradicted a sentence of it. Each fault below
was fixed at its cause and the runs were repeated in Verilator with ``make bench``.

Throughput
----------

The workload run measured 204.86 GB/s against the goal of 230.0::

    channel 0: 1114 beats out, wvalid in 1114 cycles, 1114 beats in, AW stalled 836 and W stalled 278 nclk cycles
    FIGURE throughput_gbps 204.86

204.86 is 8/9 of 230.4, so the controller ports idled one cycle in nine. With three-stage
synchronizers the W FIFO's pointer loop is about nine mclk cycles, and an 8-beat FIFO therefore sustains
eight beats in nine cycles. The room check in the ingress also held the FIFO at 8 entries when only its
depth parameter was raised. We made the depth a parameter of the room check and set the W FIFO to 16
beats (4,624 nclk flops per partition). The run then gave 230.42 GB/s.

Readies in mrst_n
-----------------

``axi<c>_awready`` and ``wready`` stayed high for up to three nclk cycles after ``mrst_n`` fell,
because the nclk side learnt of the reset through the flush handshake. The interface note keeps them low
while the mclk logic is in reset. The partition now has a reset synchronizer of ``mrst_n`` on nclk,
which asserts at once and closes both readies.

B after mrst_n
--------------

Two faults of the same handshake. An OKAY B could still be presented in the first nclk cycles after
``mrst_n`` fell, and an SLVERR B for an AW whose beats had not all arrived was presented before its last
W beat, which AXI forbids. The ingress now presents no OKAY once the nclk view of ``mrst_n`` is low, and
holds each SLVERR B until the oldest pending AW has all its beats (W follows AW order, so that is the
case when more AWs are pending than still owe beats). We also stated in the interface note that a B
already presented when the reset comes completes unchanged, as AXI requires.

Wrong data on parked writes
---------------------------

Seven runs saw a released write carry another write's beat, or a bank row that nothing had written::

    BENCH FAIL at 886.023 ns: ddr1 beat 2 of write 347 (channel 1, stream 0, seq 10, 8 beats, ...)
    has data 1490d320..., the data of beat 0 of write 366 (channel 1, stream 9, seq 20, 3 beats, ...)

In the hold queue the line count of a header slot was read from the slot's previous owner in the cycle
in which the slot was made again. The first park beat of the new write then took a row of the old
write's lines. A slot made in the cycle now reads as having no lines. After the fix all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - runs passing
     - 4 of 12
     - 12 of 12
   * - ``throughput_gbps``
     - 204.86
     - 230.42
   * - ``release_cycles``
     - 8
     - 8

What was not run: the bench on netlists, coverage, and the mutant check (started after this record).

Top mutant survivors
--------------------

The sign-off command's mutant check on the top (``signoff run signoff/wou_top.toml --only
lock,design,bench,mutants -j 3``) caught 26 of the 30 mutants drawn over all modules and 17 of the 20 in
control logic, against bars of 26 and 14. The draw is the same in every run. We took each of the seven
survivors to the specification and asked what a legal run could see at the ports or in ``GATE_STATUS``.
One of them can be caught. Five change nothing that a legal run can see, and one only lets a partition
wake sooner, which the specification does not bound.

Survivor 17 ties the gate controller's view of ``nrst_n`` to 0 (``rtl/wou_top.sv:834``). A closed gate
then opens on ``nrst_n`` only through the partition's ``gate_wake`` and its three mclk stages, about
three mclk cycles later than the two periods that the specification allows (Minimum reset length). No
run read ``GATE_STATUS`` in that window. The gates run now waits until every gate is closed and starts a
``GATE_STATUS`` read six times, with ``nrst_n`` falling 0.1 to 1.95 ns before the read's setup phase ends
and held for 30 ns. mclk takes a read only after the request has passed its three synchronizer stages,
at least 3.33 ns after the setup phase ends, so every read must find all gates open. On the mutant, built in
Verilator from a copy of the RTL in ``build/``, the four shortest leads fail::

    BENCH FAIL at 5556.300 ns: GATE_STATUS reads 000000ff (pslverr 0) in an access whose setup phase ended 0.10 ns after nrst_n fell, expected every gate open
    BENCH FAIL at 6156.300 ns: GATE_STATUS reads 000000ff (pslverr 0) in an access whose setup phase ended 1.21 ns after nrst_n fell, expected every gate open

With the two longer leads the wake path has opened the gates in time. The lead is swept because the
phase of mclk against pclk moves during a run.

The six that remain:

* 8, ``release_pending`` of the sequence tracker in ``u_chan5`` held at 0. The tracker reads it only to
  stop an acknowledgment of the released stream, in the cycle after the release, from sending a zero
  event. No such acknowledgment can come. An entry releases only after the zero event of its own channel,
  which is in its owe set, so the stream has nothing outstanding there. The released writes, and a
  bypass of the stream granted with them, must reach the port before they can be acknowledged. The
  tracker's idle is not needed in that cycle either, because the released headers keep the hold queue
  busy.
* 18, the test enable of ``u_rgate7`` inverted, so in func the gate passes mclk whatever its enable.
  ``GATE_STATUS`` shows the enable register and is unchanged. Partition 7 then runs while asleep with
  ``gate_sleep`` high. It takes nothing from its FIFOs, keeps its valid outputs low and holds no tag, so
  no acknowledgment can reach it. It only sees a new AW sooner after its gate has closed (in the gates
  run the first beat reached ``ddr7`` 15 mclk cycles after the AW handshake instead of 18), and the
  specification bounds the wake time in neither direction. The mutant costs the idle power of one
  partition, which the bench cannot see.
* 19, the null flag of the entry behind the head in ``wou_order`` loses what the queue places before the
  selected one contributed. The read pointer is one-hot (one bit at reset, rotated by every grant), so
  those places contribute 0 whenever the place is selected, and the flag is unchanged.
* 91, the macro enable of bank pair 0 held high, so the pair also reads in idle cycles. The partition
  takes read data only with ``bank_rdata_valid``, which follows a read that is enabled in both, and the
  write enable has its own terms. Only the macros' power changes. The sign-off command sets such a
  mutant aside as reads that no output uses, but not on a design of this size
  (``note: survivors were not tried for differences that no output uses: the design is too large``).
* 98, ``w_final`` of the ingress in ``u_chan6`` without its reset. On the first mclk edge in ``mrst_n`` it
  can load 1 if the mclk side was in its recovery. The same edge resets the state and the admission's
  pointers, so no granted write reads it, and the next edge loads 0 because the state is no longer the
  recovery.
* 108, header 12 of the hold queue in ``u_chan1`` writes its fourth line field with every line that it
  is given. Lines reach a header in order, so the field ends with the fourth line, as it should. It is
  read only for beats 6 and 7, which park after the fourth line has come and drain after the header is
  full. A freed slot gets no new line until the old write's last beat has left for the port.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 26 of 30
     - 27 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 14
   * - survivors
     - 8, 17, 18, 19, 91, 98, 108
     - 8, 18, 19, 91, 98, 108
     -
   * - bench, twelve runs in the sign-off command's Verilator
     - 10.2 s
     - 10.4 s
     - 40 s

Both columns come from ``signoff run signoff/wou_top.toml --only lock,design,bench,mutants -j 3``, the
before column on main's bench (without the lock check, from a copy of the sources in ``build/``). The
items of ``report.json`` before::

    86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    note: survivor 17 (all): rtl/wou_top.sv:834: u_clkctl.nclk_reset stuck at 0

and after, where ``mutants/mutants.csv`` has survivor 17 caught by the gates run and the six notes
above stand as before::

    PASS  mutants      2 of 2 items passed, 700 s
    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    17,all,caught,"test=gates,verilator+rand+reset+2",rtl/wou_top.sv:834: u_clkctl.nclk_reset stuck at 0
    note: survivor 8 (all): rtl/wou_seqtrk.sv:59: u_chan5.u_admit.rst_n stuck at 0 in 'if (!rst_n) begin', in the logic of u_chan5.u_seqtrk.release_pending
    note: survivor 18 (all): rtl/wou_icg.sv:9: u_chan0.u_mclk_reset.test_mode inverted at pin SE of u_rgate7.u_cell
    note: survivor 19 (all): rtl/wou_order.sv:146: the value after 'if (q_read[c][(i + DEPTH - 1) % DEPTH]) begin' stuck at 0 in 'second_null[c] | q_null[c][i]', in the logic of u_order.second_null
    note: survivor 91 (control): rtl/wou_bankctl.sv:207: 'slot_read || release_macro' stuck at 1 in 'slot_read || release_macro || (slot_park && park_valid)', in the logic of u_bankctl0.macro_enable
    note: survivor 98 (control): rtl/wou_ingress.sv:369: u_chan6.u_ingress.mclk_rst_n stuck at 1 in 'if (!mclk_rst_n) begin', in the logic of u_chan6.u_ingress.w_final
    note: survivor 108 (control): rtl/wou_holdq.sv:371: 'line_target_count == 3'(k)' stuck at 1, in the logic of u_chan1.u_holdq.header_lines

Not run: the new reads on the netlists (the sign-off command's gate-level simulation), coverage, and a
whole sign-off run. Nothing checks that a regional gate stops the clock in func (survivor 18). A check
on the netlist that each gate's test enable is 0 under func's case analysis would, and we have not
written one.

Mutants with the fabric port stages
-----------------------------------

With the stages in the RTL the draw changed, since the command numbers its mutants over the new design.
``signoff run signoff/wou_top.toml --only lock,design,bench,mutants,coverage -j 3`` on the stage's RTL
(before its power-up change, which touched two flops of the stage) caught 27 of 30 over all modules and
18 of 20 in control logic. Four mutants fell in ``wou_fabric_stage`` and all four were caught. A new
survivor, the stream bit 4 of barrier entry 26 inverted on a release to channel 4
(``rtl/wou_barrier.sv:194``), is now caught by the directed case ``barrier_entry_release``, which fails
on that mutant and passes without it. The five that survive are those of the list above under new
numbers: 9 (the old 8), 19 (18), 20 (19), 91 and 98. In the same run coverage was 100% of lines
(1,815) and 99.73% of branches (750 of 752); the two branches missed are saturation arms of the APB
error counters (``rtl/wou_apb.sv:245`` and ``246``).

Mutants of the current draw
---------------------------

The last sign-off runs left four survivors on the top (``signoff/wou_top.toml``: 9, 19, 97, 109) and
eight on the partition (``signoff/wou_chan.toml``: 7, 9, 91, 92, 105, 107, 109, 110; the partition's
mutants stand in ``wou_chan`` and so in all eight copies at the top). We took each to the specification
and the interface note as before. One changes what the ports do, and the others change nothing that a
legal run can see.

Partition survivor 9 ties the test-mode term of the partition's mclk reset synchronizer to 0
(``rtl/wou_rstsync.sv:25``), so in test mode the mclk logic leaves ``mrst_n`` two mclk edges after the
pin instead of at once. The specification has the synchronizers pass their pin in test mode, and the
bench never set ``test_mode``. The ``mrst`` run now ends with an ``mrst_n`` pulse of 21.7 ns in test
mode, with traffic, and its ready check starts the clear on the first mclk edge after the release (no
stage and no synchronizer edges). The pins of the unchanged RTL open on nclk edge 11 after the release,
which the check expects. On the mutant every port fails there, in Verilator from a copy of the RTL in
``build/`` and in the sign-off command's mutant run (``mutants/runs/9.log``)::

    BENCH FAIL at 3467.870 ns: axi0 awready 0 at nclk edge 11 after the release of mrst_n in test mode, expected high
    BENCH FAIL at 3467.870 ns: axi0 wready 0 at nclk edge 11 after the release of mrst_n in test mode with 0 beats taken ahead of their AW

The rise in test mode has figures of its own (``ready_edge_mrst_test_low`` and ``_high``, both 11), so
``ready_edge_mrst_low`` still reads 15.

The rest are equivalent for every legal input:

* Top 9, 19, 97 and 109 are survivors 8, 18, 98 and 108 of the first draw under new numbers, and the
  reasons above hold unchanged.
* Partition 7, ``wack`` without its reset. In reset it copies ``bank_wack``, which answers park beats of
  this partition alone. The top enters reset at the pin and the partition up to 2.0 ns later, so
  ``bank_wack`` is low from the partition's second edge in reset, and ``wack`` is low when the partition
  leaves it.
* Partition 91, ``ord_req_valid`` without its reset. In reset it copies the request condition, which is
  false from the second edge in reset, when both pointers are zero. The one pulse this allows reaches
  the top in its own reset, which starts earlier and lasts at least the 20 ns of the pin.
* Partition 92, the sequence tracker's idle without ``ack_pending``. In the cycle after an
  acknowledgment the port still counts a write outstanding, or the acknowledgment was the stream's last
  and ``ord_zero_valid`` is high, or a counted write has not yet reached the port and keeps admission or
  the port busy.
* Partition 105, the last-beat strobes also written by beat 0. Beats park in order, so every later beat
  overwrites the field and it ends with the last beat's strobes. A one-beat write drains with the
  first-beat field and never reads this one.
* Partition 107, ``strobe_header_q`` loaded only in cycles without a park beat. A park beat is taken only
  when the line lookup of the cycle before was for the same header, so a run of taken beats and the
  cycle before it share one header, and the register holds that header either way.
* Partition 109, the FIFO clear of the mclk side made in the flush state instead of the clear state.
  Flush always comes just before clear. In neither state does the mclk side pop or push, and the nclk
  side pushes nothing until the mclk side has left both, so every pointer is zero on both sides when
  traffic starts, as without the mutant.
* Partition 110, the park unit's idle held at 1. Every parked beat, drain read and landing place belongs
  to a header that the hold queue keeps valid until the port has taken its last beat, so the hold
  queue's idle is low whenever the park unit's is. The sign-off command proved the same of its
  ``ord_dr_free`` term (mutant 94).

For 92 and 110 we also put a monitor into a copy of the partition in ``build/``, which reported each
cycle in which ``ack_pending``, or the park unit, was the only reason the partition was busy. It
reported none in the twelve runs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - bar
   * - partition, all modules
     - 28 of 30
     - 29 of 30
     - 26
   * - partition, control logic
     - 14 of 20 (one proved equivalent)
     - 14 of 20 (one proved equivalent)
     - 14
   * - top, all modules
     - 28 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 18 of 20
     - 18 of 20
     - 14
   * - ``make bench``, twelve runs
     - 29.4 s
     - 29.7 s
     - 35 s

The after column comes from ``signoff run signoff/wou_chan.toml -j 4 --only
lock,design,bench,mutants,coverage`` and the same for ``signoff/wou_top.toml``, both PARTIAL with every
check run passing. Coverage stayed at 100% of lines on both (781 and 1,980) and of branches on the
partition (431), and at 815 of 817 branches on the top, where the two saturation arms of the APB error
counters (``rtl/wou_apb.sv:242`` and ``243``) are still missed. The control draw of the partition sits
exactly at its bar, and the six survivors there are all of the equivalent kind above, so a later draw
that adds one more such mutant would fail the check.

Not run: the bench on netlists, and the new test-mode pulse in any run but ``mrst``. The test-mode case
covers ``mrst_n`` alone. ``nrst_n`` in test mode is not checked, and neither is shift.
