Half rate on a channel whose writes all park
============================================

A channel whose writes all park must move one beat every two mclk cycles on its controller port, for
writes of every length (requirements, interface note Latency and rate, specification Throughput). We
measured it with a scratch testbench outside the repository, built from the project's bench and model.

Failing case
------------

32 streams alternate between a source channel (the stream number modulo 7) and channel 7, with writes
from beat 0 of their block and full strobes. Each source controller acknowledges a write two cycles after
the stream's next write, on channel 7, has its B, so every write on channel 7 parks and each release
carries one write. ``ddr7`` acknowledges 4 cycles after ``wlast``, and every ready is high. The window
is 6,000 mclk cycles after a warm-up of 1,500::

    PARKRATE beats 2: ddr7 0.444 beats per mclk cycle over 6000 cycles
    PARKRATE bank7: 2665 park writes, 2664 reads, 671 idle, 2009 nacks, 498 release reads, 996 release rows
    PARKRATE beats 1: ddr7 0.406 beats per mclk cycle over 6000 cycles
    PARKRATE bank7: 2438 park writes, 2994 reads, 568 idle, 2065 nacks, 557 release reads, 1115 release rows

Cause
-----

Three faults shared the bank pair's cycles badly:

* ``wou_bankctl`` gave each cycle to park writes or drain reads one cycle ahead, without knowing whether
  a park beat would come. A park cycle without a beat was lost, and a beat that came in a read cycle was
  nacked.
* ``wou_park`` kept four sent beats and sent a nacked one again only in the cycle after its answer, and
  a fresh beat only in the cycle after it was kept. With every other beat nacked, the four places were
  all waiting for answers, so the park cycles after a nack passed empty.
* A release read took both rows of the first line even when the first write had one beat, so with
  one-beat writes every release cost a second read cycle.

Change
------

* ``wou_bankctl`` decides each cycle in the cycle itself. It offers the head of its drain queue, and a
  park beat at the pins takes the cycle instead when the last drain read or park write was a drain read,
  or when no read is offered. The next offer, with the head kept and with the head read, is made from
  registers, so the park beat only selects between them. The macro pins take their own copy of the
  park flag, as they do of the release flag. The freed line is registered, as it now depends on the park
  beat.
* ``wou_park`` sends a nacked beat again in the cycle its nack arrives, and a fresh beat in the cycle it
  is kept when no kept beat waits.
* The barrier table keeps, per entry, whether the first write has one beat (from the grant, through the
  free list's reservation). The bank controller reads it from the entry released in the previous cycle,
  off the cycle-3 select, and reads only row 0. The partition's landing buffer then frees both places
  when the single beat is taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``ddr7``, 2-beat writes (beats per mclk cycle)
     - 0.444
     - 0.499
   * - bank 7, 2-beat writes: park writes, reads, idle, nacks
     - 2,665, 2,664, 671, 2,009
     - 2,994, 2,996, 10, 2,831
   * - ``ddr7``, one-beat writes (beats per mclk cycle)
     - 0.406
     - 0.444
   * - bank 7, one-beat writes: park writes, reads, idle, nacks
     - 2,438, 2,994, 568, 2,065
     - 2,665, 2,667, 668, 1,573
   * - release reads and rows read, one-beat writes
     - 557, 1,115
     - 531, 531
   * - bench (12 runs)
     - pass
     - pass, same figures (``release_cycles`` 8, ``throughput_gbps`` 230.42)
   * - all-park run, channel 3
     - 0.507
     - 0.510
   * - sign-off command, design, bench, coverage and mutants, both levels
     - not run
     - pass (partition 8 survivors, top 6, within the bars)
   * - partition synthesis: cells, registers
     - 54,532, 14,176
     - 54,301, 14,175
   * - top synthesis: cells, registers
     - 73,761, 13,416
     - 75,372, 13,624

With one-beat writes the bank no longer limits the channel. Its 668 idle cycles are cycles in which
neither a park beat nor a drain read waited, because admission granted channel 7 at most every other
cycle: after each grant the next head, of another stream, waits one cycle for its lookup. The case
also needs one new barrier entry per cycle over the unit at half rate (each write on channel 7 and each
write on a source channel opens one), which is the ordering logic's limit. Channel 7 was granted 2,666
times in the window and lost 667 cycles to the new-entry priority. Half rate for one-beat writes in
this case therefore also depends on admission.

On the synthesized top with ideal clocks, the cycle-3 path into ``release_held`` has 128 ps of slack
(149 ps before; its logic is unchanged, and three syntheses of the changed RTL gave 122 to 165 ps), and
the bank controllers' address paths to the macros 640 ps (724 ps before). The synthesis estimate of the
layout misses mclk by 5 ps on the cycle-3 path, where it met before. The park beat now selects the
macro address and each bank controller's next offer. The top is synthesized without the partition's
timing view, so these paths start at a black box. Synthesized alone with registers kept and the park
beat arriving 750 ps into the cycle, its path to the macro address met with 62 ps to spare (132 ps
before) and its path to the next offer with 20 ps. At the specification's 310 ps arrival that leaves
about 500 ps and 460 ps. The layout was not run again.

Not checked
-----------

The layout, the gate-level simulation and the equivalence check were not run. The bench has no run of
this case, and the all-park run accepts 0.4 to 0.6 beats per cycle, so a drop below half rate would
still pass it.
