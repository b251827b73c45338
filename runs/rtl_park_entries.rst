Half rate with one-beat writes that all park: barrier entries and hold-queue credits
====================================================================================

A channel whose writes all park must move one beat every two mclk cycles, whatever the hold-queue depth
between 16 and 48 (requirements; interface note, Latency and rate; specification, Throughput). The
allpark run of the bench gained two phases that test it with one-beat writes on channel 7: one write per
release with at most six AWs waiting at each port, and four writes per release. Before this change they
failed.

Failing cases
-------------

Bench run allpark at commit b6ef123 (the RTL of 8356376), ``HOLD_DEPTH`` 16::

    channel 7, one write per release, six AWs per port: FIGURE park_rate_short_queues 0.399
    channel 7, 4 writes per release: FIGURE park_rate_joined_four 0.452

At ``HOLD_DEPTH`` 32 and 48 the first stayed at 0.398 and the second reached 0.500.

Cause
-----

We counted, over the window, why channel 7's head request was not granted, with probes in a scratch copy
of the bench outside the repository.

* Six AWs per port. Every write of this traffic makes a barrier entry, because every second write of a
  stream goes to channel 7 and every other one to its source channel. At half rate that is one entry
  per cycle, which is all that the table offered. A head whose stream's youngest entry might release in
  the same or the next cycle was neither joined, chained nor bypassed, and waited until the entry had
  gone. With two entries offered per cycle the table then filled, and entries waited to be armed, one a
  cycle: an entry took 7.0 cycles from becoming the oldest of its stream to being armed, against 5 with
  no queue.
* Four writes per release. The head waited for a hold-queue credit in every cycle that it was not
  granted. At half rate 16 headers last only while a header is held for at most 32 cycles from its park
  grant to the return of its credit. A header was held 30 cycles in the partition (7 of them from its
  creation to its beat in the bank, and 3 of those waiting for the line that the top had already sent),
  and the credit took 2 more cycles through the partition's output register and the top's input
  register before the grant decision could use it, plus 2 cycles from the grant to the creation.

Change (commit 674d709)
-----------------------

* The barrier table offers two free entries per cycle, the lowest and the highest free index, and
  takes two creates. The first offer goes to the first wanting channel in the turning priority, the
  second to the last.
* The lookup reports the tail of a stream (its youngest entry that is not released) apart from whether
  the tail takes a join. A head behind a tail that may release parks under a new entry that follows it.
  If the tail is released before the create or in its cycle, the new entry is the oldest of its stream.
* Arming takes up to two entries a cycle, the lowest and the highest candidate, each with its own lookup
  of the live bits.
* The top counts a freed header at the partition's ``ord_hq_free`` pin, and the grant decision uses that
  pin as a late select between checks made on registers. The partition registers it at the pin, with
  150 ps from its mean arrival, as it does ``ord_zero_valid``.
* Admission uses a line in the cycle it arrives for the head's beat, two cycles before the hold queue's
  registered lookup returns it.

Results
-------

Bench run allpark, ``HOLD_DEPTH`` 16, 6,000-cycle windows; the floor is half rate less a line cut at
each end (0.499).

.. list-table::
   :header-rows: 1

   * - phase
     - before
     - after
   * - one-beat writes, one per release, AWs without limit
     - 0.498
     - 0.500
   * - two-beat writes, one per release
     - 0.501
     - 0.499
   * - one-beat writes, one per release, six AWs per port
     - 0.399
     - 0.490 (miss)
   * - one-beat writes, four per release
     - 0.452
     - 0.500
   * - one-beat writes, eight per release (not a committed phase)
     - 0.387
     - 0.429 (0.500 at ``HOLD_DEPTH`` 48)

Every other run passes as before: 230.42 GB/s with 64-byte and with one-beat writes, and the released
line on its port in 8 cycles.

What is still short
-------------------

* Six AWs per port: 0.490. Channel 7's head was refused a credit in 31% of the window and an entry in
  20%. The table holds 28.3 valid entries on average. An entry on a source channel waits 18.6 cycles
  behind its stream's entry on channel 7 before it is the oldest, and then 12.9 cycles for the owed
  acknowledgment after it is armed, so the 32 entries do not cover one entry per cycle. With 32 AWs per
  port the fabric presents writes of other streams sooner and the same traffic reaches 0.500, and at
  ``HOLD_DEPTH`` 48 it stays at 0.492. The miss stands in ``signoff/pending``.
* Eight one-beat writes per release at ``HOLD_DEPTH`` 16: the first write of a release waits about 14
  cycles for the other seven, so its header is held longer than 16 headers allow at half rate. The
  requirements' statement that bandwidth does not depend on the depth holds here only at 32 and above.
  This traffic is not a committed phase.
