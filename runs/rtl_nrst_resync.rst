Null write behind a resynchronized stream
=========================================

The failing case
----------------

Power-up leaves every stream unsynchronized. ``ddr2_wready`` is held low, ``axi2`` takes 17 one-beat
writes of streams 10 to 26, so partition 2 holds 16 AWs without a B, and then stream 5's first write
(5, 0). It waits in port 2's stage when ``nrst_n`` falls for 20 ns. Its B never comes, so the fabric
sends (5, 1) on ``axi5`` after the release. 300 mclk cycles later ``ddr2_wready`` rises and eight writes
of other streams follow on ``axi2``. We ran it as a directed case of the bench's directed run, kept out
of the tree, with a probe on the order unit's grants:

.. code-block:: text

   acks all 3 10
   wready 2 0
   repeat 17
     write a$i 2 $i+10 1
   end
   wait 200
   write x 2 5 1
   nuntil x aw
   nwait 3
   nrst 20
   write y 5 5 1
   until y b 3000
   wait 300
   wready 2 100
   repeat 8
     write b$i 2 $i+30 1
   end
   until y done 3000
   drain

Before the change::

   PROBE cycle 312: channel 5 grants stream 5 seq 1 null 0, next_seq 0 synced 0
   PROBE cycle 673: channel 2 head is stream 5 seq 0 null, next_seq 2
   BENCH FAIL directed: watchdog, no transfer for 4000 mclk cycles with writes pending

Cause
-----

``wou_order`` grants an unsynchronized stream's first request whatever its ``seq`` and loads
``next_seq`` from it. (5, 1) came through port 5, which reopened 24 nclk edges after the release, and
set ``next_seq[5]`` to 2. The null AW (5, 0) is passed on by port 2's stage only when that port reopens,
which waited for controller 2. At the head of channel 2's request queue it then compared seq 0 with
``next_seq`` 2 and waited for good, and every later request of the channel waited behind it. The fabric
port stage only delays the null AW. The partitions never compare sequence numbers, so the order unit is
the only place of the fault.

Change
------

A null request whose ``seq`` is 1 to 64 below its stream's ``next_seq`` is granted at once and leaves
``next_seq`` and ``synced`` alone. A port holds at most 21 AWs without a B, so a waiting ``seq`` is at
most 167 above ``next_seq`` and never in that window. A real write behind its stream still waits,
because granting it would break the stream's order. The interface note now says what the fabric does
once ``nrst_n`` has taken away the B it waits for after ``mrst_n``: it waits for that write's port to
reopen and treats its next write of the stream as the first. That rule keeps offered writes ahead of the
next write, and a null write at most 2 below ``next_seq``.

In ``wou_order``:

* ``advanced`` marks a grant at its stream's ``next_seq``. Only such grants update ``next_seq`` and
  ``synced``, are forwarded to the lookup and hold another channel's head back (``crossed``).
* The lookup's ``next_seq`` (or the forwarded grant) is registered, and the distance to the head's
  ``seq`` is checked one cycle later into ``fact_behind``. The check stays off the lookup path, and its
  result is kept only while the head stays.
* A null head with ``fact_behind`` is a candidate. After such a retirement the next head waits for its
  own lookup, because the facts carried over from the granted head assume that ``next_seq`` moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - failing case
     - watchdog after 4,000 idle cycles, 8 writes of ``axi2`` without B
     - pass, 35 writes
   * - null (5, 0) at channel 2's head
     - waits from cycle 673 to the end
     - granted in cycle 675, ``next_seq[5]`` stays 2
   * - same, with (5, 1) sent after port 2 reopened
     - pass, 36 writes, the null write arrives first
     - the same
   * - same, with ten more writes of stream 5 before port 2 reopens
     - watchdog, ``next_seq[5]`` 12
     - pass, 45 writes, null retired 12 below
   * - malformed write of stream 41 ten numbers ahead, across the wrap
     - waits 309 cycles, granted at ``next_seq`` 4
     - the same
   * - bench, 12 runs
     - pass, 230.42 GB/s, release 8 cycles
     - pass, 230.42 GB/s, release 8 cycles
   * - top synthesis: cells, registers
     - 73,761, 13,416
     - 74,096, 13,520
   * - ``u_order`` worst ends (estimate, ps, cells on the path)
     - ``next_seq`` -90.7 (13), ``head_seq`` -33.7 (16), ``fact_seq`` -21.0 (16)
     - ``next_seq`` -45.5 (12), ``fact_seq`` -39.9 (14), ``head_seq`` -28.8 (16)
   * - new ends (estimate, ps)
     -
     - ``seen_next`` +100.2, ``fact_behind`` +267.5

The synthesis estimate moves by tens of picoseconds between runs of almost the same RTL (the top's worst
slack read -238.8 ps before and -126.3 ps after, elsewhere in the design), so we compare the depth by
the cells on each path. The lookup and grant paths keep their depth. A first version checked the
distance inside the lookup and gave ``fact_behind`` -43.5 ps against -12.8 ps for ``fact_seq`` in the
same run, so the check moved one cycle later. The 104 new flops are ungated top mclk flops. On the
synthesis that gave the gated-flop share of 91.89% they would lower it to 91.77%.

The bench's ``reset_min`` run fails with seed 11 (``axi0`` to ``axi7`` ready at nclk cycle 3295, before
the flush handshake ended) both before and after the change, and passes with seeds 12 to 16. The
``nrst``, ``errors``, ``ordering``, ``mrst`` and ``backpressure`` runs pass with seeds 11 to 16. The
layout, the gate-level simulation and the mutant draw were not run again, and the protocol models were
not run. The pin model has one port, so it cannot reach this case. No run of the bench at this commit
reaches the retirement.
