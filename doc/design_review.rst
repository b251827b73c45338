Design review
=============

The plan was reviewed against the requirements by readers who had no part in it, each working concrete
cases through it. Cases 1 to 13 came from that review and changed the plan. Cases 14 to 20 were found
later by reading the plan again, and changed the partition and top contract. Every case has a run, a
model or a script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Stream s sends seq 0, 1 and 2 to channels A, B and A. (s,0) bypasses on A and (s,1) parks on B
       owing A. The acknowledgment of (s,0) brings A's count to zero in the same cycle in which (s,2) is
       granted a park on A. The filter drops the zero event because of that grant, a park raises no
       count, no later event comes, and the stream stops.
     - high
     - Only counter-raising messages (bypass grants and releases) open the stale window.
     - * message model, deadlock property
       * bench run directed, case A-B-A
   * - 2
     - A zero event empties an owe set one cycle after a park grant, and the release read samples the
       bank before the first park beat is written. The controller gets stale data.
     - high
     - An entry releases only when its beats are in the bank, and a partition asks for a drain read
       only for a header whose beats are all written.
     - * pipeline model, data property
       * bench run backpressure, case W long after AW on a parked write
   * - 3
     - A channel drains an 8-beat write while another entry releases on it. The release read's beat
       reaches the single drain input flop before ``wlast``, and a beat is lost. One cycle of
       ``wready`` low does the same.
     - high
     - A 6-beat drain buffer, with the top holding the landing credit. Without the credit the top sends
       the release alone.
     - bench run backpressure, case two releases during a long drain with random ``wready``
   * - 4
     - The offer and grant loop, registered both ways, takes 7 cycles, while one-beat writes need a grant
       per channel in every cycle.
     - high
     - An 8-entry request queue per channel at the top, whose credits cover the loop, and a lookup of
       the entry behind each head, with up to one grant per channel per cycle.
     - bench run workload, ``FIGURE throughput_gbps`` against 230
   * - 5
     - An entry on channel B holds two writes of s. After the release, the next write of s on B is
       granted a bypass and goes out before the second held write, whose beat is not yet ready.
     - medium
     - A bypass of stream s waits while released writes of s are pending on its channel.
     - bench run directed, case two-write barrier then a bypass on the same channel
   * - 6
     - ``mrst_n`` alone drops a parked write already answered OKAY, leaves a cut bypass write's beats in
       the W FIFO for the next AW, replays old FIFO entries from one-sided pointers, and lets old
       acknowledgments arrive for reused tags.
     - high
     - ``mrst_n`` is shared with the controllers. AWs are kept until their B and answered with SLVERR
       in order, with their beats dropped to ``wlast``. FIFO pointers are reset together by a
       handshake. Accepted writes that were not yet acknowledged are lost, as stated in the interface.
     - bench runs mrst and reset_min, with a B count per AW
   * - 7
     - ``nrst_n`` alone drops an unadmitted (s,17) while ``next_seq[s]`` stays 17, so the stream stops.
       An admitted 4-beat bypass loses its last 2 beats, and the port never sees ``wlast``.
     - high
     - The fabric keeps its numbering across ``nrst_n``. A dropped AW passes admission as a null write,
       and an admitted write is finished with zero-strobe beats.
     - bench runs nrst and reset_min
   * - 8
     - (s,9) with ``awsize`` 4 gets SLVERR and is never offered, so (s,10) is never granted. A bad strobe
       on beat 2 of a bypass write is found after beats 0 and 1 have left.
     - high
     - Malformed AWs pass admission as null writes. A late strobe fault finishes the write with zero
       strobes and a SLVERR.
     - bench run errors
   * - 9
     - With a toggle request at 1 on both sides, ``prst_n`` clears it, and mclk sees a change and loads
       data that is being reset.
     - medium
     - A level request acted on at its rising edge only, and ignored while mclk's view of ``prst_n``
       is asserted.
     - bench runs prst and reset_min
   * - 10
     - The plan read only the first beat of a released line. The partition's own request for beat 1
       puts the line's end on the port in cycle 11.
     - high
     - The top reads both beats of the first line, so the line ends on the port in cycle 8.
     - bench run ordering, ``FIGURE release_cycles`` against 8
   * - 11
     - With 2,048 top registers on the park path and about 7,100 ungated top flops, the gated share is
       81% at 16 headers and 84.7% at 24.
     - medium
     - No top registers on the park data path. The depth is chosen with the share from the same
       synthesis.
     - gated-share script on the first synthesis and every final netlist
   * - 12
     - Enable registers at the taps (about 220 ps) against partition leaves (about 425 ps) give a flat
       mclk skew of about 205 ps.
     - medium
     - Each enable register is a leaf of the top's balanced tree, and the gating check launches late.
     - flat timing script (skew and gating slack), trunk-spread script
   * - 13
     - About 2,360 wires cross x = W/2, the 30 um street has about 1,900 tracks, and an unbuffered
       300 um M6 run over the partitions has a slew of about 415 ps.
     - medium
     - The excess runs on M6 over partitions 4 to 7 with a repeater stage in each channel. The street
       height is set from the global-route map.
     - congestion map of the inner corner at the first top placement, sign-off slew check
   * - 14
     - A regional gate closes in the cycle new traffic arrives. The partition misses edges while its
       request stays high, and the top takes the one request twice.
     - high
     - Sleep request and acknowledgment per partition. The gate closes only after the acknowledgment,
       with nothing pending.
     - bench run gates (28 writes swept over the cycles around a gate's closing, some with W leading)
   * - 15
     - A release read takes the bank slot already promised to a park beat, and the beat has nowhere to
       wait.
     - high
     - The partition keeps each sent park beat until the bank controller acknowledges its write, and
       sends displaced beats again. Only acknowledged beats count.
     - bench runs ordering and allpark (park beats displaced by release reads on the same channel), directed
       case ``review_two_releases``
   * - 16
     - After ``mrst_n`` alone the top and the fabric disagree on a stream's next sequence number, and
       the stream stops.
     - high
     - After ``mrst_n`` each stream's ``next_seq`` is loaded from its first request. The fabric sends a
       stream's second write only after the first one's B.
     - bench run mrst, directed case ``review_mrst_resume``
   * - 17
     - A barrier index is given to a new entry while the partition still drains the headers of its
       previous owner, and the new entry's headers are drained as released.
     - high
     - Released flags on the hold-queue headers, set at the release on the headers present. The drain
       follows the flag.
     - message model (ownership), directed cases ``review_index_reuse`` and ``model_index_reuse``
   * - 18
     - ``nrst_n`` withdraws a write that the top has already queued as a normal request, and its
       sequence number is used twice.
     - high
     - Only AWs not yet offered become null writes. Offered ones are completed with zero-strobe beats.
     - bench run nrst (hold queue full, AWs not yet offered), directed case ``review_nrst_flush``
   * - 19
     - Writes that join an entry later hold back the release of its ready first line beyond 8 cycles.
     - medium
     - The release waits only for the beats of the entry's first held write (the full flag).
     - bench run ordering (``FIGURE release_cycles``), directed cases ``review_joined_no_delay`` and
       ``review_join_at_release``
   * - 20
     - With the landing read and the release tied to the first write only, a new entry's first line
       overtakes released or bypassed writes of the same stream on its own channel.
     - high
     - The owe set at arming is the full live set of the stream, the own channel included.
     - message model (order), directed case ``review_own_channel``

   * - 21
     - Arming on the registered live set: a zero event clears channel 1's live bit in the cycle in which a
       new entry of the stream arms, the entry owes channel 1, and no later zero event comes.
     - high
     - The owe set at arming is the live set after the cycle's own clears and raises.
     - pipeline model (variant ``ARM_SEES_EVENTS`` off fails), directed case ``model_arm_same_cycle``
   * - 22
     - A grant decided on the registered table chains a write behind an entry that releases in the same
       cycle, and the new entry never arms.
     - high
     - An entry that can release in the next cycle takes no join or chain; the grant waits a cycle.
     - pipeline model (variant ``GRANT_SEES_RELEASE`` off fails), directed case ``model_grant_same_cycle``
   * - 23
     - An index freed and given to a new entry in one cycle: if the partition applies the new grant before
       the release, the release marks the new stream's header.
     - high
     - A freed index waits three cycles before reuse, and the partition applies a release before a grant.
     - pipeline model, directed case ``model_index_reuse``
   * - 24
     - A stale window that includes the raise's own decision cycle drops the zero event that let the entry
       release, and a window of two cycles keeps a stale event.
     - high
     - The filter drops an event when a raise was decided one to three cycles before it is processed.
     - pipeline model (variant ``WINDOW`` 2 fails), directed cases ``model_stale_window``,
       ``model_filter_off``, ``model_filter_on_park``

Cases 21 to 24 were found by the protocol models, not by reading (see Protocol models).

The wire count of case 13 is now about 2,460 with the current ports, and the street takes about 1,010
of them (see the specification, Floorplan). With case 13 came a smaller correction. The longest channel 0
AXI wire is at least 384 um, not 350 um, so the partition's input budget is derived from that wire.

Contract changes
----------------

Cases 14 to 20 changed the partition and top contract as follows:

* ``gate_sleep`` and ``gate_sleep_ack`` joined ``gate_busy`` and ``gate_wake`` (case 14).
* ``bank_wack`` and ``bank_wnack`` were added, and the partition keeps up to four sent park beats
  (case 15).
* The interface gained the fabric rule after ``mrst_n``, and the top resynchronizes ``next_seq``
  (case 16).
* Hold-queue headers carry a released flag, and a barrier index may be reused at once (case 17).
* ``ord_full`` and the entry's ``full`` flag replaced the count of beats still to be parked (case 19).
* The owe set includes the own channel, and ``ord_rel_read`` with the landing buffer replaced the
  partition's own request for the first line (cases 10 and 20).

Closure changes
---------------

The closure changes after the first whole sign-off runs (fabric port stages, zero events at the inner
corner, controller inputs, one tap master, sizes and outline) had a review of their own, against the
requirements and the changed plan, in two readings: one that covered ordinary operation, resets and
mode changes and budgets, and an independent one that got only the requirements and the changed plan.
The cases C1 to C5 come from the first, N1 to N11 from the second.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Channel 0 at full rate. The stage takes AW (5,40), and ``nrst_n`` falls before the next edge. The
       ingress no longer writes its FIFOs, so (5,40) is in none of them. Dropped, stream 5 stops; kept,
       it takes the next write's beats. Under ``mrst_n`` a held OKAY B is lost or sent for a lost write.
       Flopped readies complete a transfer on the reset's first edge. A fixed reopening count opens the
       pins before the partition.
     - high
     - Pin handshakes gated by the stage's synchronized resets at once. Under ``nrst_n`` a held AW goes
       on as a null write (a malformed AW with one zero-strobe beat, its SLVERR dropped); under
       ``mrst_n`` it is answered with SLVERR after the partition's Bs, and held Bs become SLVERR. The
       pins reopen only after the partition's readies have been seen.
     - * pin model, variants ``NRST_DROPS_AW``, ``OPEN_AFTER_COUNT``, ``KEEP_OKAY``,
         ``NULL_WITHOUT_BEAT``, ``NO_DISCARD``, ``LOST_EARLY``
       * bench runs mrst, nrst and reset_min, directed cases ``model_stage_*``
   * - C2
     - The zero-event pins stand near x = 63 and 810 um, midpoint about 436 um. Centred on W/2 (477 um)
       partition 0's route grows by 122 um and misses by 5 to 46 ps.
     - high
     - Centre on the midpoint of the two end partitions' zero-event pins, found by query, keeping the
       channel 4 to 7 bus lanes free, judged at global route. Tried as a region for the barrier (R8b):
       it pushed the admission unit west and partition 7's event failed by 139.6 ps, so it was not
       kept. The event's miss came from the trunk, which had put the partitions' flops 52 to 62 ps after
       the top's registers; with the trunk balanced (R8) it passes without a region.
     - global-route stage reports of R8a, R8b and R8 (``runs/top_r8.rst``); R8's whole run
   * - C3
     - A hold margin on the flow's extraction for ``ddr0_wready`` costs about 18 ps of setup on inputs
       that the flat check already fails.
     - medium
     - The last hold round runs on the sign-off command's own parasitics (``make top-eco-hold``). The
       window itself was closed by the trunk (R8), and a setup ECO of threshold swaps and sizes gives
       back what the hold cells take (``make top-eco-setup``).
     - routed sign-off hold and setup on the ``ddr`` inputs (R8's whole run); flat timing check
   * - C4
     - Stages of channels 0 to 3 below the bank row would crowd the strip of the release select, which
       lost 50 to 140 ps once before to buffers placed there.
     - medium
     - Channel 0 to 3 pins and stages above the bank row, one band each.
     - placed and global-routed mclk and nclk reports (runs, R6)
   * - C5
     - The stage changes rules that the bench checks: with ``bready`` low the pin takes more AWs than
       32, and it takes W beats before their AW.
     - low
     - The interface note restates the counts (37 AWs, 2 beats ahead) and the bench checks them.
     - pin model invariant (``COUNT_PROBE`` fails at 36); bench runs backpressure and directed
   * - N1
     - The partition gates its handshakes with its own reset, about 600 um from the stage. A reset that
       falls just before an edge can be seen at that edge by one end and not by the other, so the stage
       pops an AW that the partition refused (lost, its stream stops) or the reverse.
     - high
     - The stage drives the partition's ``nrst_n`` and ``mrst_n`` from flops of its own synchronized
       resets, so that both ends see a reset at the same nclk edge, and its valids and ``bready`` to the
       partition fall on that edge.
     - pin model variant ``UNGATED_FORWARD``; bench reset sweeps at each phase
   * - N2
     - 32 AWs in the partition still owe beats when ``mrst_n`` comes. Their SLVERR Bs wait for the beats,
       which wait for a W pin that opens only on the partition's ``awready``: deadlock.
     - high
     - The W pin reopens on the partition's ``awready`` or ``wready``, the AW pin on ``awready`` alone.
     - pin model variant ``OPEN_ON_AWREADY`` (liveness); directed case ``model_stage_open_on_awready``
   * - N3
     - Without an nclk view of ``mrst_n`` in the stage, its pins keep accepting during ``mrst_n``.
     - medium
     - Each stage has its own synchronizer of ``mrst_n`` on nclk, which gates the pins; the MTBF is
       counted again with it.
     - bench run mrst; the sign-off crossing check
   * - N4
     - Changing or withdrawing a B that the pin already presents breaks AXI.
     - medium
     - A presented B never changes; only a held one becomes SLVERR.
     - pin model (response); bench run mrst
   * - N5
     - The plan's count of 18 AWs without a B at the pin leaves out the stage's B entries.
     - medium
     - 37: 32 in the partition, 1 in its B register, 2 Bs and 2 AWs in the stage.
     - pin model invariant; bench run backpressure
   * - N6
     - Exactly one B per AW cannot hold under ``nrst_n``, whose fabric master is reset with it.
     - medium
     - The rule holds under ``mrst_n`` alone; under ``nrst_n`` no B is sent for any AW taken before it.
     - pin model; bench run nrst
   * - N7
     - The unchanged partition has no null marker at its AW port.
     - medium
     - A held AW goes on as a malformed AW with one zero-strobe beat; ``ERR_AW`` counts it, as the
       interface note says.
     - pin model variant ``NULL_WITHOUT_BEAT``; bench run nrst
   * - N8
     - At power-up the held AWs' valid flags are unknown, since ``nrst_n`` alone must keep them.
     - medium
     - Both resets together clear the stage.
     - four-state check after reset
   * - N9
     - W beats taken ahead of their AW could be lost under ``mrst_n``.
     - medium
     - A beat is passed on only after its AW; beats ahead of an AW stay for it.
     - pin model (data); bench run mrst
   * - N10
     - The planned sizes are corrected to the measured counts, 2.1 and 3.0 times the requirements'
       estimates.
     - medium
     - None: the measured sizes stand, with a table of cells by unit in the specification, and nothing
       is padded or cut.
     - the sign-off size check
   * - N11
     - Delay added for hold on ``ddr0_wready`` lengthens an input path that fails setup in the flat check.
     - low
     - The hold ECO keeps setup, and the flat controller-input misses are a class of their own.
     - flat timing check

The pin model found one more case, on the first draft of the stage. A B that the partition had
presented in its own output register when ``mrst_n`` came completes unchanged there, and since the stage
takes no B while the partition is in reset, it reaches the pin OKAY after the release, for a write that
the reset may have lost (variant ``NO_FORCED_SLVERR``). The stage now counts the
AWs it had forwarded without a B when the reset came, and makes their Bs SLVERR.

Changes after freeze
--------------------

Four changes to the frozen RTL were reviewed in the same way, by working concrete cases through the
changed RTL: the retirement of a null write behind its stream, the grant rate (eight credits, the lookup
of the entry behind each head, the deeper admission queue and ingress), bank slots decided in the cycle
with the park resend and one-row release reads, and the APB answer across ``mrst_n``. No fault was shown
in the bank slots and park resend or in the APB answer. Case R1 comes from the first two changes
together.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stream 5 is resynchronized by (5, 2) on channel 3, so ``next_seq`` is 3. The null writes (5, 0) and
       (5, 1), left by two ``nrst_n`` pulses in the stages of ports 2 and 5, each reach the top after the
       fabric's next write of the stream, as the specification allows (Resynchronization). (5, 1)
       waits on channel 5 behind a head of another stream. (5, 0) is retired on channel 2 in the cycle
       before that head is granted, and the lookup of the entry behind forwards the retirement as if
       ``next_seq`` had moved to 1. (5, 1) is then granted as a write at ``next_seq``, ``next_seq``
       falls back to 2, and (5, 3) and every later write of channel 3 wait for good.
     - high
     - The lookup of the entry behind forwards only grants at ``next_seq`` (``advanced``), as the head's
       lookup does.
     - a unit case of the ordering logic with the null on channel 2 swept over 17 cycles (one offset
       stops before the fix, none after), not kept in the bench; the ordering logic's check that every
       grant at ``next_seq`` of a synchronized stream carries its ``next_seq``, in every bench run, though
       no bench run reaches two such nulls
   * - R2
     - The bench still counts 21 AWs without a B at a pin, while the pins now take 37. Every run but the
       apb run stops at that check within 7 us (workload: ``axi4`` takes its 22nd AW at 207 ns), so the
       runs that cover the four changes end long before their own checks.
     - medium
     - The bench takes the count from ``PEND_DEPTH`` + 5, and the directed cases that fill a partition
       take 16 AWs more.
     - the bench itself; with the count at 37 the workload carries 230.42 GB/s for 64-byte and one-beat
       writes, and the allpark run 0.501 and 0.498 beats per cycle
   * - R3
     - The retirement check's comment rests the window on 21 AWs per port, at most 167 above
       ``next_seq``. The ports now hold 296, more than the numbering, so only the fabric's limit of 128
       keeps the window safe. The specification keeps a null write within 2 of ``next_seq``, but in
       case R1 (5, 0) is 3 below.
     - low
     - The comment names the fabric's limit of 128. The specification says that every ``nrst_n`` that
       takes away the B of a stream's first write can add one to the distance.
     - reading

The fixes of R1 to R3 are in the design, the bench and the documents.

The changes for half rate with one-beat writes that all park were reviewed the same way: two barrier
entries offered and two armed per cycle, a new entry behind a stream's tail that may release, the
hold-queue free counted at the top's pin, and a line used by admission in the cycle it arrives. The
cases walked cycle by cycle were a tail released in the lookup's cycle, in the grant's and in the
create's, the owe set of an entry whose predecessor released one or two cycles before its create, two
creates and two arms in one cycle, the credit count across ``mrst_n``, and a line arriving for a head that
is not the one waiting. No functional fault was shown. A scratch bench outside the repository ran 30
random stress runs and 4 with ``mrst_n`` pulses in park-heavy traffic, with every assertion on; it is
not kept.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R4
     - ``ord_hq_free`` now reaches the grant decision of all eight channels through ``park_ok``, the
       offer order and ``grant``. A synthesis of the ordering logic alone, with the pin at 440 ps (its
       150 ps in the partition and R10's 290 ps of wire for ``ord_zero_valid``), left that path 1.4 ps.
     - medium
     - none in the RTL: the partition registers the free at its pin, as it does ``ord_zero_valid``, and
       the top's layout closes the path
     - R11's global route: the worst path through an ``ord_hq_free`` pin has +31.1 ps; routed sign-off
       slack
   * - R5
     - The allpark run's phase with six AWs at each port moves 0.490 beats per cycle on channel 7,
       below half rate.
     - medium
     - none yet: the 32 barrier entries are nearly all in use; the miss stands in ``signoff/pending``
       with its figure
     - bench run allpark
   * - R6
     - The microarchitecture note still said that an entry that may release takes no join or chain, and
       the specification's budget table gave ``ord_hq_free`` the 538 ps of the registered ``ord_`` ports.
     - low
     - both notes now say what the RTL and the constraints do
     - reading

Not yet reviewed
----------------

The specification adds the following, which have not had the same review:

* Three synchronizer stages into mclk and nclk, from the MTBF figures.
* One four-phase flush handshake after every reset of either clock domain, which starts within the
  reset and ends after the release, after a recovery of the accepted writes on ``nrst_n``. It sets the
  edge at which ``awready`` rises after a reset.
* The top's view of ``nrst_n``, which holds the regional gates open.
* The grant decision of the ordering unit retimed for the clock: per-head facts are looked up a cycle
  ahead and the grant's own results forwarded. It can delay a grant by a cycle (a head of another
  stream than the channel's last grant, or a stream whose youngest entry released in the cycle before),
  park a write that could have bypassed in the cycle after a zero event, and hold off joins and chains
  for a cycle more often, because the release flag it checks is now a safe over-estimate. Every change
  delays a grant or turns a bypass into a park, never the reverse. The protocol models were not run
  again on it; all bench runs, with their assertions, pass.
* A W FIFO of 16 beats. With 8 and three-stage synchronizers the pointer loop left one bubble in nine
  cycles, and the workload measured 204.9 GB/s.
