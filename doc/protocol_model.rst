Protocol models
===============

The ordering logic of the top (``wou_order``, ``wou_barrier``) and the partitions' sequence trackers,
hold queues and controller ports form one protocol, fixed in "Partition and top: messages and units".
We checked it in two Murphi models before its RTL was written, at the smallest size at which requests
collide: 3 channels, 2 streams, 2 barrier entries and counters of 2 bits.

* The message model (``model/wou_messages.m``) has the partitions, the top and the controllers
  exchange the contract's messages, with any delay on each link and any interleaving. A message that
  its receiver does not expect in its state is an error.
* The pipeline model (``model/wou_pipeline.m``) follows the top's barrier table cycle by cycle, with the
  partitions' counters, the zero-event flops and the grant and release crossings. One rule firing is
  one mclk cycle.

``make model`` builds both with rumur, compiles the generated C with ``-O2 -mcx16``, runs them on 4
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

Results
-------

Produced by ``make model`` on 4 threads. The last five rows are the variants, each made by setting
one constant of the model, and each must fail with the error shown.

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
     - 27 s
     - no error
   * - pipeline
     - none
     - 676,321
     - 16,623,523
     - 167 s
     - no error
   * - message
     - ``FILTER_ON_PARK``
     - 142,757
     - 2,615,456
     - 28 s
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
