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

The rate comes from a separate testbench outside the repository with the input above. The project's
bench ran every run at seed 1 with the same verdicts and figures before and after.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - one-beat writes, eight streams per port (GB/s)
     - 115.1
     - 197.1
   * - beats per mclk cycle per channel, eight streams / one stream
     - 0.500 / 0.572
     - 0.856 / 0.856
   * - ``awready`` high while an AW waits
     - 45%
     - 77%
   * - 64-byte writes (GB/s)
     - 230.2
     - 230.2
   * - bench workload, ``FIGURE throughput_gbps``
     - 230.42
     - 230.42
   * - bench ordering, ``FIGURE release_cycles``
     - 8
     - 8
   * - partition synthesis: cells, mclk flops, area (um2)
     - 54,532, 8,807, 8,066.6
     - 56,802, 9,300, 8,372.4
   * - top synthesis: cells, registers, area (um2)
     - 73,761, 13,416, 31,962.8
     - 86,625, 14,512, 33,594.3

Synthesis estimates the layout's timing at the slow corner. After the change the partition misses nclk
by 33 ps at the W FIFO input, as before, and meets mclk, with 1.5 ps on its latest internal path, from
``u_admit.head`` to ``u_ddrport.outstanding``. The top's latest path, from ``u_chan6/ord_zero_valid``
through the lookup to ``u_order/fact_entry``, misses mclk by 1 ps.

Before the change the partition's estimate missed mclk by 11 ps at the ``ddr_wvalid`` port and its
latest internal mclk path (from ``u_admit.head``) had 9.4 ps. The top's estimate missed nclk by 3 ps at
a fabric stage's W input, and its latest mclk path (the release match into ``u_bankctl0``) had 5.8 ps.
The 16-entry admission queue takes 7.9 ps from the partition's path out of ``u_admit.head``, and the
top's 1 ps miss lies within the 3% by which layouts part from the estimate. Both margins are thin and
must be judged on the next layout.

The gated-flop share on the new synthesis netlists is 90.13% (82,551 mclk flops, 8,151 of them
ungated), against the 85% of the requirements.

Open
----

One-beat writes still miss the requirement, at 197.1 GB/s. With the grants now one per cycle, the
partition's ingress limits the rate. An AW spends 18.7 ns from its acceptance to its B in the ingress
(5.4 ns through the AW crossing, 8.9 ns in admission, 4.4 ns through the B crossing). The ingress takes
AWs only while fewer than 16 wait for a B, and it held 14 to 16 of them, for 0.77 AWs per ns against
the 0.9 that one beat per mclk cycle needs. Its AW FIFO of 8 entries is the next limit, at 0.89 beats
per cycle, because it must cover the pointer round trip as the W FIFO does. In a trial outside the
repository with a 16-entry AW FIFO and 32 pending AWs, the same input reached 1.000 beats per cycle on
every channel, 230.2 GB/s. Sending the request in the AW's pop cycle, with the 16-entry AW FIFO and 16
pending AWs, reached only 205.0 GB/s. More pending AWs change the counts that the interface note gives at the pins (21 AWs
without a B), so that change is left to a decision on the interface.

Not checked here: the layout, the sign-off runs and the equivalence check on the new netlists. The
cell counts in the specification (Design) still give the counts before the change.
