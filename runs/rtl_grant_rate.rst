Grant rate of one-beat writes
=============================

Failing case
------------

One-beat writes (``awlen`` 0, full strobes) on all eight ports, eight streams per port and each stream
on its own port, with ``awvalid``, ``wvalid``, ``bready`` and every ``ddr<c>_wready`` held high and each
acknowledgment 30 mclk cycles after ``wlast``. The requirements ask for one beat per mclk cycle on every
channel, 230.4 GB/s for the unit. We measured 115.1 GB/s in a 3,000-cycle window after 1,500 cycles of
warm-up: 0.500 beats per mclk cycle on each channel with eight streams and 0.572 with one stream, and
``awready`` high in 45% of the nclk cycles with an AW waiting. 64-byte writes reach 230.2 GB/s in the
same run, because they need half a grant per cycle. The project's workload run uses 64-byte writes and
does not see the fault.

Cause
-----

A request sent in cycle t returns its credit to the partition in t+7: the partition's request
register, the top's input register, the request queue and head registers, the head facts, the grant
register and the partition's grant register. Four credits carry four grants in seven cycles, 0.57 per
cycle. A new head of another stream than the channel's last grant also waited one cycle for its lookup,
which brought eight streams per port down to 0.50.

With one grant per cycle the partition's ingress held the rate next. An AW spends 18.7 ns from its
acceptance to its B (5.4 ns through the AW FIFO, 8.9 ns in admission, 4.4 ns through the B FIFO), so at
0.9 AWs per ns about 17 AWs are without a B (Little's law). The ingress took AWs only while fewer than
16 were, which gave 0.77 AWs per ns. Its AW FIFO of 8 entries, which must cover the pointer round trip
as the W FIFO does, was the next limit, at 0.89 beats per cycle.

Change
------

* ``REQUEST_CREDITS`` goes from 4 to 8, so the credits cover the loop. The top's request queue grows
  with it, and the partition's credit counter takes one more bit.
* The top keeps the entry behind each head in registers of its own and looks up its facts, in the stream
  tables and in a second lookup port of the barrier table, in the same cycle as the head's. After a
  grant the entry behind becomes the head with its facts ready, so a head of another stream is granted
  in the next cycle. The entry behind is compared with the other channels' grants of the cycle (it is
  held back one cycle, as a head that stays is) and with their heads or entries behind for the
  one-grant-per-stream rule. The same-stream successor keeps its forwarded facts.
* The barrier table's lookups read a copy of the entries' stream registers, so that the release match
  keeps its own load.
* The partition's admission queue grows from 8 to 16 entries. A one-beat write holds its entry for 9
  cycles, from its pop to its beat, so 8 entries would have held the rate at 8/9.

* The partition's ingress keeps up to 32 AWs without a B (``PEND_DEPTH``, was 16), and its AW FIFO has
  16 entries (was 8). The B FIFO follows ``PEND_DEPTH`` to 32 entries, and the fabric port stage's
  counts of forwarded AWs take one more bit.

The logic depth of the grant decision and of the release path is unchanged. The grant now also selects
the facts of the next cycle, which adds one select after the grant on the way to the fact registers.

Figures
-------

The rate comes from a separate testbench with the input above, over a 3,000-cycle window after 1,500
cycles of warm-up. "Lookup" is the state after the credits, the lookup of the entry behind and the
16-entry admission queue, "ingress" the state after the 32 pending AWs and the 16-entry AW FIFO.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - lookup
     - ingress
   * - one-beat writes, eight streams per port (GB/s)
     - 115.1
     - 197.1
     - 230.2
   * - beats per mclk cycle per channel, eight streams / one stream
     - 0.500 / 0.572
     - 0.856 / 0.856
     - 1.000 / 1.000
   * - ``awready`` high while an AW waits
     - 45%
     - 77%
     - 90%
   * - 64-byte and 256-byte writes (GB/s)
     - 230.2
     - 230.2
     - 230.2 / 230.2
   * - bench workload, ``FIGURE throughput_gbps``
     - 230.42
     - 230.42
     - 230.42
   * - bench ordering, ``FIGURE release_cycles``
     - 8
     - 8
     - 8
   * - partition synthesis: cells, mclk flops, area (um2)
     - 54,532, 8,807, 8,066.6
     - 56,802, 9,300, 8,372.4
     - 59,552, 9,323, 8,724.8
   * - top synthesis: cells, registers, area (um2)
     - 73,761, 13,416, 31,962.8
     - 86,625, 14,512, 33,594.3
     - 86,456, 14,536, 33,589.0

With the ingress change the window shows 24 AWs without a B in the ingress and 14 to 15 entries of
the AW FIFO in use, because the fabric offers AWs faster than mclk removes them. The 3,000-cycle window
gives 230.2 GB/s for the nominal 230.4, one beat per cycle on every channel.

Cells of the top
----------------

The top's synthesis keeps each cell's unit in its name, so the growth is counted by unit. Almost all of
it is in ``wou_order``, where the optimizer also places most of the barrier table's second lookup port.
Trial syntheses with one part tied off give the shares below.

.. list-table::
   :header-rows: 1

   * - unit or part
     - before
     - ingress
   * - ``wou_order``
     - 21,785
     - 34,135
   * - ``wou_barrier``
     - 8,745
     - 9,244
   * - the rest of the top
     - 43,231
     - 43,077
   * - lookup of the entry behind in the stream tables (trial without it)
     -
     - 3,889
   * - second lookup port of the barrier table (trial without it)
     -
     - 2,893
   * - request queues of 8 entries instead of 4 (trial with 4)
     -
     - 2,054
   * - registers of the entry behind, its selects, forwarding and pair compares (remainder)
     -
     - about 3,800

The top stays at 86,456 cells, over the size bar of 76,500. The two lookup ports, the deeper queues and
the entry behind are what give one grant per cycle with interleaved streams, and without the lookup of
the entry behind the rate falls back to 0.5 beats per cycle. No cheaper structure was found that keeps
the rate: the stream tables and the barrier table need one lookup per candidate head in the cycle
before it competes, and the copies of the stream registers keep the grant within the clock.

Timing
------

Synthesis estimates the layout's timing at the slow corner. The top meets mclk with 2 ps to spare. Its
latest paths run from ``u_order/head_stream`` and ``u_order/behind_stream`` through the lookups to
``u_order/fact_seq`` (7.8 and 9.9 ps) and from the barrier's stream registers to
``u_bankctl7/release_held`` (7.9 ps). Its nclk paths to the fabric ports have 12.5 ps.

The partition misses nclk by 26 ps at the W FIFO input, the path that missed by 33 ps before, and meets
mclk, with 19.5 ps on its latest internal path (``u_seqtrk.release_pending_count`` to
``u_seqtrk.count_is_one``) and 22.4 ps from ``u_admit.head`` to ``u_ddrport.open``. Its estimate also
shows the paths from the reset synchronizers to ``axi_awready``, ``axi_wready`` and ``axi_bvalid`` 32
to 50 ps over their port budgets. The change does not touch them, and the layout's earlier runs judge
these ports.

Open
----

* The bench checks the pin's count of AWs without a B against 21, which it does not take from the RTL.
  With the 37 that the pin now takes, 11 of the 12 runs fail on that check alone (apb passes), at both
  levels. The sign-off runs of lock, design, bench, mutants and coverage pass lock and design and fail
  bench (6 of 17 items at the top, 5 of 16 at the partition). Coverage and mutants stop on the failing
  runs, so no survivors or coverage figures exist for this state. A copy of the bench with the count
  at 37, and with the directed cases that fill a partition given 16 AWs more, passes all twelve runs
  at seed 1 with the figures above. The bench's count and those cases (``stage_counts``,
  ``stage_nrst_held``, ``stage_mrst_held``, ``stage_mrst_owed`` and the pin model's ``count_probe``,
  ``lost_early``, ``no_discard``, ``nrst_drops_aw``, ``null_without_beat`` and ``open_on_awready``)
  must take the new counts. ``model_stage_second_reset`` still passes but no longer fills the partition.
* The top's size is over its bar, as above.
* Not checked here: the layout, the gate-level simulation, the equivalence check on the new netlists and
  the gated-flop share. The cell counts in the specification (Design) still give the counts before the
  change.
