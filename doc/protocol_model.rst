Protocol models
===============

The ordering logic of the top (``wou_order``, ``wou_barrier``) and the partitions' sequence trackers,
hold queues and controller ports form one protocol, fixed in "Partition and top: messages and units".
We checked it in two Murphi models before its RTL was written, at the smallest size at which requests
collide: 3 channels, 2 streams, 2 barrier entries and counters of 2 bits. A third model checks the
fabric port stage that came with the closure changes, with both clock-domain resets, at one channel's
pins.

* The message model (``model/wou_messages.m``) has the partitions, the top and the controllers
  exchange the contract's messages, with any delay on each link and any interleaving. A message that
  its receiver does not expect in its state is an error.
* The pipeline model (``model/wou_pipeline.m``) follows the top's barrier table cycle by cycle, with the
  partitions' counters, the zero-event flops and the grant and release crossings. One rule firing is
  one mclk cycle.
* The pin model (``model/wou_stage.m``) has the fabric, one fabric port stage and its partition as the
  interface note and the specification state them at the partition's ``axi_`` ports, with ``nrst_n`` and
  ``mrst_n`` falling and rising at any point. A reset that breaks the rules at the pins is an error.

``make model`` builds all three with rumur, compiles the generated C with ``-O2 -mcx16``, runs them on 4
threads and then runs the variants that must fail. It runs outside CI.

Message model
-------------

Each partition holds its writes in AW order, its counters per stream and its hold-queue headers with
their barrier index and released flag. The top holds the live bits, the youngest entry of each stream,
the entries and the landing credits. The links are in-order queues, one per direction and channel,
carrying grants (bypass, park with ``first``, null) and releases (with and without the landing read)
down, and zero events, ``ord_full`` and landing credits up. The fabric sends a stream's writes in
sequence order, each to any channel and each possibly a null write. The controller acknowledges sent
writes in any order.

The model checks the following.

* Order. When a write of stream s goes to its controller port, every earlier write of s on another
  channel has been acknowledged and every earlier one on the same channel has been sent.
* Data. A drain read or a landing read finds both beats of the line in the bank.
* Ownership. A park grant with ``first`` finds no unreleased header with its index, a join finds one,
  a release marks only headers of its own stream, the landing buffer goes to the write whose line the
  top read, no line is read twice, ``ord_full`` and the landing credit arrive only where expected, and
  each counter equals the number of its writes that are bypassed or released and not yet acknowledged.
* Deadlock. Every accepted write is eventually acknowledged or finished as a null write, and then no
  live bit, entry or landing credit is left. This is a rumur liveness property, checked from every
  reachable state.

The stale-event filter is modelled by its intent. A zero event is marked stale when it leaves while a
bypass grant or release of its stream is on the link to its channel, or when the top sends one while
the event is still on its way up. The top drops marked events. The pipeline model shows that the
filter of the specification does exactly this.

Pipeline model
--------------

Each cycle the environment may give one acknowledgment at a controller pin, one request at the head
of a request queue and one ``ord_full``. The cycle then runs as the contract and the specification
draw it.

* Cycle of a zero event. The acknowledgment input flop is loaded at the pin, the partition counts
  down in the next cycle and loads its zero-event flop unless the count is raised in that cycle, and
  the top's input flop takes the event one cycle later.
* Top cycle. The stale filter, the owe clear of every armed entry of the event's stream, the release
  select on the cleared owe sets (one release per channel, lower index first), the grant of the head
  request and the arming of a new or successor entry all happen in one cycle. A freed index can be
  taken by a new entry in the same cycle.
* Crossings. A grant or release loaded into the top's output flop in cycle D is in the partition's
  input flop in cycle D+2, where the counter takes it.

Ghost state gives each zero event a stale mark, set when it leaves with a raise of its stream on the
wire to its channel, or when a raise is decided in a later cycle before the event is processed. The
filter's decision must equal that mark. The model also checks that every released entry's stream has
no write unacknowledged on any channel, and it checks freedom from deadlock as invariants: every owe
bit and live bit still has a zero event coming, every waiting entry has a valid predecessor that will
arm it, and every held header belongs to its entry or has its release on the way. Rumur's liveness
check over this graph did not finish in five minutes, so we use these invariants instead.

Stale window
~~~~~~~~~~~~

A raise of stream s to channel c decided in cycle D reaches the counter in cycle D+2. A zero event
that leaves in cycle Z is processed in cycle Z+2. It is stale when Z < D+2, and Z = D+2 cannot occur,
because a count raised in that cycle sends no event. Stale events are therefore processed no later
than D+3.

The filter must drop an event processed in cycle P when a raise of its stream and channel was decided
in cycle P-1, P-2 or P-3. An event processed in the decision cycle P = D cannot be dropped by that
decision: the release of an entry on channel c can depend on the owe clear of this very event, so
dropping it would make a loop through owe clear, release select and filter. It is applied instead,
with the raise winning over the clear on the live bit. With this the model finds no valid event
dropped and no stale event kept. The window as drawn (four cycles from the decision to the processing
of the last stale event, D to D+3) is right in length, but its first cycle must be handled by this
order and not by the filter. A window of two cycles keeps a stale event (table below). A window of
four cycles before P also passes, because no event of the same stream and channel can be processed in
D+4, but it gains nothing.

Pin model
---------

The fabric numbers one stream's writes in AW order and keeps its numbering across ``nrst_n``. It sends
each write's 1 or 2 beats in AW order, with the beats of the next write allowed ahead of its AW, and
takes Bs whenever it likes, which covers ``bready`` held low. The stage has the three buffers of two
entries, the null and lost marks, the open flops of both pins and the counts of Resets in the fabric
port stages. The partition takes AWs while fewer than ``PEND`` of them wait for a B, takes beats after
their AW, offers each AW to admission in AW order, and answers in AW order from one output register once
a write is admitted and has its last beat, with SLVERR for a malformed AW. Admission checks the stream's
sequence number, and after ``mrst_n`` it loads it from the first request. With one port no write can
reach admission behind its stream, so the retirement of such a null write (specification,
Resynchronization) is not modelled.

Each reset falls at its pin, the stage's synchronizer then cuts the pins, and on a later step the
stage's logic and the partition act on it together. Between those two steps the handshakes between
stage and partition still complete, as they do on the first edge of a reset. At the release the stage
comes out first and the partition after it, and the partition reopens later, at any time, once its
recovery is over. ``mrst_n`` also stops admission at the top from the fall of its pin to its rise. Ghost
state records for each write the B that the pin owes it: none after ``nrst_n``, SLVERR after
``mrst_n`` unless it was presented when the stage saw the reset, and OKAY otherwise.

The model checks the following.

* Exactly one B. Every B at the pin belongs to an accepted AW that is owed one, comes after the write's
  last beat, in AW order, with SLVERR or OKAY as owed. No B reaches the pin for an AW that ``nrst_n``
  withdrew.
* Sequence. Admission takes each number once and in order. At the end every accepted AW has passed
  admission or ``mrst_n`` has given its number up, so no stream stops.
* Data. The partition takes every beat for its own write, the null AWs' beats included, and the stage
  drops only beats of the lost AW at its head.
* Ownership. Every B from the partition has a forwarded AW, and a dropped B belongs to a null AW.
* Resets. No pin takes a transfer after the stage has seen a reset before its partition has reopened.
* Count. At most ``PEND`` + 5 AWs wait for their B at the pin, which stands for 32 + 5 = 37.
* Deadlock. From every state, every accepted AW can still be answered or withdrawn and both pins can
  reopen. This is a rumur liveness property.

A first draft let the partition see each reset one step before or after the stage, as separate
synchronizers of the pins would. It passed in 24 s with 3.4 million states at ``PEND`` 1, but only with
the AW towards the partition cut at once by the stage's reset (otherwise the AW's number passed
admission twice) and with a timing assumption that kept the partition's SLVERRs after the stage's
view. Taking the partition's resets from the stage orders the two instead, so the specification does
that, and the model follows it.

Decisions
---------

The contract leaves the following open. We settled each as below, and the RTL must do the same.

* Arming reads the live set of its own cycle. An entry armed at creation, or at its predecessor's
  release, takes ``live[s]`` with that cycle's zero-event clears and raises applied. With the
  registered live set, an entry created in the cycle in which the last zero event of a channel is
  processed owes that channel for ever (``model_arm_same_cycle``).
* A grant sees the releases of its own cycle. An entry released in the grant's cycle counts as gone:
  no write joins it, a new entry is not chained behind it but armed at creation, and its channel counts
  as live for the bypass decision. Decided on the registered table, the new entry is chained behind a
  freed entry and never arms (``model_grant_same_cycle``).
* A release and a park grant that reach a partition in the same cycle are applied release first.
  Because a freed index can be given away at once, the grant can hold the index that the release
  frees, and a grant applied first would be marked released with the old owner
  (``model_index_reuse``). The rule above keeps a join out of the release cycle, so release first never
  misses a header.
* On a live bit a raise wins over a zero-event clear in the same cycle.
* The oldest released header of a channel goes first once its beats are in the bank. While they are
  not, a bypass write may go, so that the W path moves and the header's own beats can reach the bank.
* A null write is finished at its grant, and its beats are dropped without holding the W path.
* A park grant is sent only when its link has room, which stands for the request credit.

The fabric port stage's rules in the closure changes left the following open or wrong. We settled each
as below, and the specification (Resets in the fabric port stages) states it.

* The W pin reopens on the partition's ``axi_awready`` or ``axi_wready``, the AW pin on
  ``axi_awready`` alone. With both waiting for ``axi_awready``, as the plan had it, ``mrst_n`` that
  finds the partition's pending AWs still owing beats leaves the partition unable to take an AW until it
  has answered one, and unable to answer until the beats come through a pin that stays closed
  (``OPEN_ON_AWREADY``, deadlock).
* A B that the partition had presented in its own output register when ``mrst_n`` came completes
  unchanged there, and reaches the stage only after the release, because the stage takes no B while it
  is in reset. The plan's rule, which turns SLVERR only the Bs held in the stage while its view is
  asserted, then passes an OKAY for a write that the reset lost (``NO_FORCED_SLVERR``). The stage
  therefore counts the AWs that it had passed on without a B when the view asserted, and stores each
  of their Bs as SLVERR.
* The partition takes its resets from the stage, as flopped copies of the stage's synchronizers, and
  the handshakes between them on the stage's first edge in reset count on both sides. An AW that the
  partition takes on that edge and that the stage still keeps becomes a null write as well, and its
  number passes admission twice (``UNGATED_FORWARD``).
* A null AW's own beat takes the place of the dropped W beats in the W buffer, one for each held AW in
  the same order. Without it the partition takes the next write's beat for the null AW
  (``NULL_WITHOUT_BEAT``).
* An AW that a second reset marks both null and lost leaves without a B once its own beat has been
  dropped. Under both resets at once the stage drops every AW and beat.
* The stage drops a lost AW's beats and answers it whether or not its pins are open, and it takes a B
  to be discarded even when its B buffer is full.
* Whether a B was presented when ``mrst_n`` came is decided when the stage's synchronizer asserts.

Results
-------

Produced by ``make model`` on 4 threads, 8 min 33 s for all the rows. The rows after the first four
are the variants, each made by setting one constant of its model, and each must fail with the error
shown.

.. list-table::
   :header-rows: 1

   * - model
     - constant
     - states
     - rules fired
     - time
     - verdict
   * - message
     - none
     - 141,849
     - 2,603,478
     - 18 s
     - no error
   * - pipeline
     - none
     - 676,321
     - 16,623,523
     - 104 s
     - no error
   * - pin
     - none (``PEND`` 2, 2 resets)
     - 6,536,301
     - 18,131,254
     - 66 s
     - no error
   * - pin
     - ``PEND`` 1, ``FALLS`` 3
     - 17,376,189
     - 44,773,806
     - 148 s
     - no error
   * - message
     - ``FILTER_ON_PARK``
     - 142,757
     - 2,615,456
     - 19 s
     - liveness violated, the deadlock of design review case 1
   * - message
     - ``STALE_FILTER_OFF``
     - 32,752
     - 458,091
     - 3 s
     - order error, a stale zero event clears a live bit
   * - pipeline
     - ``ARM_SEES_EVENTS`` false
     - 89,685
     - 652,402
     - 7 s
     - an owe bit with no zero event coming
   * - pipeline
     - ``GRANT_SEES_RELEASE`` false
     - 88,513
     - 636,458
     - 7 s
     - a waiting entry with no predecessor
   * - pipeline
     - ``WINDOW`` 2
     - 79,751
     - 519,988
     - 6 s
     - stale zero event kept
   * - pin
     - ``NRST_DROPS_AW``
     - 991
     - 1,792
     - 0 s
     - a number is missing, so its stream stops
   * - pin
     - ``OPEN_AFTER_COUNT``
     - 369
     - 602
     - 0 s
     - the pin takes a transfer before its partition has left reset
   * - pin
     - ``OPEN_ON_AWREADY``
     - 6,406,418
     - 17,484,014
     - 69 s
     - liveness violated: the pins never reopen after ``mrst_n``
   * - pin
     - ``KEEP_OKAY``
     - 15,056
     - 35,382
     - 0 s
     - OKAY for a write that ``mrst_n`` lost
   * - pin
     - ``NO_FORCED_SLVERR``
     - 22,943
     - 52,788
     - 0 s
     - OKAY for a write that ``mrst_n`` lost
   * - pin
     - ``NULL_WITHOUT_BEAT``
     - 1,209
     - 2,098
     - 0 s
     - a beat of one write is taken by another
   * - pin
     - ``NO_DISCARD``
     - 63,356
     - 135,281
     - 0 s
     - B for an AW that ``nrst_n`` withdrew
   * - pin
     - ``LOST_EARLY``
     - 8,455
     - 18,754
     - 0 s
     - B out of AW order
   * - pin
     - ``UNGATED_FORWARD``
     - 20,345
     - 44,813
     - 0 s
     - a number passes admission twice
   * - pin
     - ``COUNT_PROBE``
     - 20,607
     - 70,574
     - 0 s
     - more AWs wait for their B than the interface note allows (the limit is reached)

With four threads the failing runs stop at the first error that any thread finds, so their counts
vary from run to run. A run with ``WINDOW`` 4 passed with 1,082,188 states in 291 s and is not part of
``make model``.

The variant with the filter on park grants finds design review case 1 exactly. Stream s writes seq 0,
1 and 2 to channels A, B and A. (s,0) bypasses on A, (s,1) parks on B owing A, and (s,2) parks on A
under a second entry chained behind the first. The acknowledgment of (s,0) sends the zero event of A
while the park grant of (s,2) is on its way to A, the filter drops it, no later event comes, and
the stream stops. With the filter off, the zero event of (s,0) on A is kept although the bypass grant
of (s,1) to A is already on its way, and (s,2) bypasses on another channel before (s,1) is
acknowledged.

Test cases
----------

Each counterexample is a directed case in the bench's scenario form. The coincidences are a few
cycles wide and their position depends on the ingress latency, so each case sweeps the critical event
over a range of cycles.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
   * - ``tests/cases/model_filter_on_park.txt``
     - zero event meets a park grant (filter on park grants)
   * - ``tests/cases/model_filter_off.txt``
     - zero event meets a bypass grant (stale event kept)
   * - ``tests/cases/model_stale_window.txt``
     - stale event processed three cycles after the raise (window of two)
   * - ``tests/cases/model_arm_same_cycle.txt``
     - new entry armed in the cycle of a zero event
   * - ``tests/cases/model_grant_same_cycle.txt``
     - new write in the release cycle of its stream's youngest entry
   * - ``tests/cases/model_index_reuse.txt``
     - index freed and taken again in one cycle, release and grant at one partition
   * - ``tests/cases/model_stage_nrst_drops_aw.txt``
     - 0, 1 or 2 AWs held in the stage at ``nrst_n``, the stream goes on (``NRST_DROPS_AW``)
   * - ``tests/cases/model_stage_open_after_count.txt``
     - partition recovery held up by a held acknowledgment, pins closed until it ends
       (``OPEN_AFTER_COUNT``)
   * - ``tests/cases/model_stage_open_on_awready.txt``
     - ``mrst_n`` with 32 pending AWs owing beats, beats must pass the W pin (``OPEN_ON_AWREADY``)
   * - ``tests/cases/model_stage_keep_okay.txt``
     - OKAY Bs in the stage's B buffer at ``mrst_n`` (``KEEP_OKAY``)
   * - ``tests/cases/model_stage_no_forced_slverr.txt``
     - OKAY B in the partition's output register at ``mrst_n``, and the reset swept over a B's way to
       the pin (``NO_FORCED_SLVERR``)
   * - ``tests/cases/model_stage_null_without_beat.txt``
     - null AWs followed by a write whose beats lead its AW (``NULL_WITHOUT_BEAT``)
   * - ``tests/cases/model_stage_no_discard.txt``
     - null AWs' SLVERRs meet the next writes' Bs at half-rate ``bready`` (``NO_DISCARD``)
   * - ``tests/cases/model_stage_lost_early.txt``
     - two lost AWs behind 33 Bs that the partition owes (``LOST_EARLY``)
   * - ``tests/cases/model_stage_ungated_forward.txt``
     - reset swept over the edges after an AW handshake (``UNGATED_FORWARD``)
   * - ``tests/cases/model_stage_count_probe.txt``
     - 37 AWs without a B on every channel, beats ahead of their AWs (``COUNT_PROBE``)
   * - ``tests/cases/model_stage_second_reset.txt``
     - a second reset swept over the reopening after ``nrst_n``, ``mrst_n`` and both (``FALLS`` 3)

The pin model has no cycles, so the stage's cases reach its states by filling the partition with
``bready`` held low (``bhold``) and by sweeping a reset over nclk edges (``nuntil``, ``nwait``). The case
``model_stage_open_after_count`` also needs ``closed CHANNEL``, which fails unless the channel's
``awready`` and ``wready`` are both low on the next nclk edge.

What the models leave out
-------------------------

A first message model with 3 writes per stream (6 in all), beats written one at a time and links 3
deep had not finished after 15 minutes and 12 million states, so we cut it down.

* The message model runs 4 writes in all, at most 3 of one stream. This still covers chained
  barriers, design review case 1, a join and index reuse while the old owner drains, but not two
  chained barriers next to another stream's barrier.
* Each write is one line of two beats, written to the bank in one step. Line allocation, line credits,
  hold-queue and request credits, park-beat nacks and resends, tags and ``wready`` are not modelled,
  and a write goes to its port in one step.
* The pipeline model takes at most one acknowledgment, one request and one ``ord_full`` per cycle, and
  at most 2 writes outstanding or held per channel. Two acknowledgments in one cycle on different
  channels are therefore not covered there. ``ord_full`` may come in any cycle after an entry is made.
* Neither model has resets, sleep, the bank port's arbitration or sequence numbers that wrap.
* The pin model has one channel and one stream, 4 writes of 1 or 2 beats, ``PEND`` 2 for the
  partition's 32 and at most two reset falls. The second run has ``PEND`` 1 and three falls, so that
  both resets can be followed by a third during the reopening. With ``PEND`` 2 and three falls it took
  270 s and 31 million states, too close to the limit to keep. A W beat leads its AW by at most the
  next write.
* The pin model abstracts the partition as its contract at the ``axi_`` ports: it has no FIFOs between
  the clocks, no flush handshake (the partition reopens at any time after its release and recovery), no
  controllers and no other channel. The readies' edges after a reset are therefore not checked there;
  the bench checks them against the interface note. Admission is one stream in AW order, so the fabric
  rule after ``mrst_n`` (a stream's second write only after the first one's B) does not arise.
* We did not add the stage to the message model. The pin model of one channel alone has 6.5 million
  states, and the message model has three channels without resets.
