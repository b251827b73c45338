Partition and top: messages and units
=====================================

The unit is built as one channel partition, ``wou_chan``, placed eight times (``u_chan0`` to
``u_chan7``), and the top, ``wou_top``. This note fixes the messages between them and the work of each
unit, which the RTL follows. All messages below are on mclk. Every ``ord_``, ``bank_`` and ``gate_``
signal leaves a flop at the sender and enters a flop at the receiver, so a message sent with its
sender's flop loaded at the end of cycle t is in the receiver's input flop during cycle t+2. The only
exceptions are the park data path (partition flop straight to the macro pins) and the read data path
(macro output straight to the partition's drain input flop).

A valid signal is a one-cycle pulse per message. A partition whose clock is gated holds its output
flops, so it may sleep only with every valid output low (see Sleep).

Partition ports
---------------

Besides the AXI and controller ports (``axi_*``, ``ddr_*``, as at the top without the channel number):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``ord_req_valid``, ``ord_req_stream``, ``ord_req_seq``, ``ord_req_beats``, ``ord_req_null``
     - out
     - 1, 6, 8, 3, 1
     - admission request, one per accepted AW, in AW order; ``beats`` is ``awlen[2:0]``
   * - ``ord_gnt_valid``, ``ord_gnt_park``, ``ord_gnt_barrier``, ``ord_gnt_first``
     - in
     - 1, 1, 5, 1
     - grant of the oldest ungranted request; park (1) or bypass (0); barrier entry; first write of a new entry
   * - ``ord_rel_valid``, ``ord_rel_barrier``, ``ord_rel_read``
     - in
     - 1, 5, 1
     - release of a barrier entry; ``read`` says the top is reading the first line into the landing buffer
   * - ``ord_zero_valid``, ``ord_zero_stream``
     - out
     - 1, 6
     - the stream's outstanding count on this channel fell to zero
   * - ``ord_full_valid``, ``ord_full_barrier``
     - out
     - 1, 5
     - every beat of the entry's first write is in the bank
   * - ``ord_hq_free``
     - out
     - 1
     - one hold-queue header freed (credit return)
   * - ``ord_dr_free``
     - out
     - 1
     - the landing buffer is empty again (credit return)
   * - ``ord_err_aw``, ``ord_err_strb``
     - out
     - 1, 1
     - one malformed AW, one strobe fault (for the APB counters)
   * - ``bank_line_valid``, ``bank_line``
     - in
     - 1, 7
     - a line allocated to the oldest parked write still short of lines
   * - ``bank_wvalid``, ``bank_wline``, ``bank_wbeat``, ``bank_wdata``
     - out
     - 1, 7, 1, 256
     - park beat and its bank row ``{line, beat}``; goes straight to the macro pins
   * - ``bank_wack``, ``bank_wnack``
     - in
     - 1, 1
     - the beat sent two cycles before this one reached the partition was written (ack) or displaced (nack)
   * - ``bank_rvalid``, ``bank_rline``, ``bank_rbeat``, ``bank_rfree``
     - out
     - 1, 7, 1, 1
     - drain read request; ``free`` releases the line after this read
   * - ``bank_rdata``, ``bank_rdata_valid``, ``bank_rdata_rel``
     - in
     - 256, 1, 1
     - read data, straight from the macros; ``rel`` marks a beat of a release read
   * - ``gate_busy``
     - out
     - 1
     - mclk: the partition holds work
   * - ``gate_sleep_ack``
     - out
     - 1
     - mclk: the partition has stopped and may lose its clock
   * - ``gate_sleep``
     - in
     - 1
     - mclk: the top asks the partition to stop
   * - ``gate_wake``
     - out
     - 1
     - nclk flop: the ingress holds an AW or a W beat that mclk has not taken
   * - ``mclk``, ``nclk``, ``mrst_n``, ``nrst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     -
     - ``mclk`` is the gated clock from the top's regional gate

``mrst_n`` and ``nrst_n`` are nclk copies of the resets from the port stage, synchronized again inside
the partition.

Admission
---------

The partition holds eight request credits. It sends ``ord_req`` when it has a credit, and gets one back
with every grant. The top keeps an 8-entry request queue per channel and grants only the head of each
queue, so grants come back in request order. A request's credit returns 7 cycles after it was sent, so
eight credits allow a grant in every cycle. The top looks up the head and the entry behind it in every
cycle, so the entry behind can be granted in the cycle after the head. A null request (malformed AW, or
one withdrawn by ``nrst_n``) is granted with ``park`` = 0 and starts nothing; the partition then
finishes it without sending anything to the controller.

For a normal request of stream s on channel c the top decides in this order:

* If ``next_seq[s]`` is not ``seq``, the request waits (except directly after ``mrst_n``, below).
* If s has no barrier entry and no channel other than c is live for s, the write bypasses.
* If the youngest entry of s is on c, not yet released and cannot release in this cycle or the next,
  the write joins it (``park`` = 1, ``first`` = 0).
* Otherwise the write parks under a new entry (``park`` = 1, ``first`` = 1), chained behind the youngest
  entry of s that is not released. If every entry of s is released, the new entry follows none.

A park, new or joined, also needs a hold-queue credit for c (``HOLD_DEPTH`` at reset) and
``beats+2 >> 1`` free lines of c. Without them the grant waits. A new entry needs a free entry too. The
table offers two free entries per cycle, so at most two grants of a cycle make new entries: the first
and the last channel that wants one, in a priority order that turns every cycle. A header freed in the
partition counts at the top in the cycle its ``ord_hq_free`` is at the pin.

After ``mrst_n`` each stream is unsynchronized; its first request is granted whatever its ``seq``, and
``next_seq`` is loaded from it. The fabric sends the stream's second write only after that one's B.

A null request whose ``seq`` is 1 to 64 below ``next_seq[s]`` is behind its stream. It is granted at
once and leaves ``next_seq[s]`` and the stream's state alone. This happens after ``nrst_n`` has taken away
the B of a stream's first write: a later write can then resynchronize the stream before the null AW
that a port stage held reaches the top. A normal request behind its stream is never granted.

Lines
-----

At a park grant the top takes the lines from channel c's free list and sends them on ``bank_line``,
one per cycle, in grant order. The partition gives them to its parked headers in grant order. Beat
``k`` of a parked write goes to line ``k >> 1`` of the write, row ``{line, k & 1}``. The top frees a line
after a release read or after a drain read with ``bank_rfree`` = 1.

Live bits, counters and zero events
-----------------------------------

The partition's sequence tracker counts, per stream, the writes that were bypassed or released on this
channel and are not yet acknowledged. A bypass grant adds 1. A release adds the number of headers that
it marks. An acknowledgment subtracts 1, with the stream taken from the tag. When an acknowledgment brings
the count to zero, and nothing is added in the same cycle, the partition sends ``ord_zero``. At most one
zero event leaves per cycle.

The top sets ``live[s][c]`` when it grants a bypass of s to c or releases an entry of s on c. A zero
event (s, c) clears ``live[s][c]`` and bit c of the owe set of every armed entry of s, unless the top
sent a bypass grant or release of s to c within the stale window. Such an event left the partition
before the raise arrived, and a later zero event will follow. A zero event processed in cycle P is
dropped when such a raise was decided in cycle P-1, P-2 or P-3 (the derivation is in the
specification). One processed in the raise's own decision cycle is applied, and on the live bit the
raise wins over the clear.

Barrier table
-------------

32 entries. Each holds its stream, channel, owe set (8 bits), armed and released flags, the link to the
next entry of its stream, the first write's line, and a ``full`` flag. An entry arms when it becomes the
oldest entry of its stream: at creation if there is none older, otherwise when the one before it is
released. Its owe set at arming is the full live set of the stream, including its own channel, as it
stands after the cycle's own updates: the bits that this cycle's zero events clear are left out, and
the channels of this cycle's bypass grants and releases of s are added. Own-channel writes must be waited for too, because released and bypassed writes on one channel
can otherwise be overtaken by this entry's first line, which the top reads ahead of the partition's own
drain. ``ord_full`` sets ``full``. An entry releases when it is armed, its owe set is empty and it is
``full``. Writes that joined it later do not delay it; the partition drains them only once their beats
are all in the bank.

On release the top sends ``ord_rel`` to the entry's channel and frees the entry; its index can be given
to a new entry at once. A grant decided in the release cycle treats the released entry as gone. No
write joins it, a new entry for its stream arms at creation, and the released entry's channel counts as
live for the bypass decision. ``ord_rel`` and ``ord_gnt`` to one partition leave the top with the same
latency, and where both arrive in one cycle the partition applies the release first, so a header made
by that grant is never marked by it. If that channel's landing credit is free, the top also reads the
first write's first line, in the cycle after the decision and, unless that write has one beat, the next,
and sets ``rel_read``; the data comes back with ``bank_rdata_rel`` = 1.

An entry that may release in this cycle or the next takes no join, and a write that would join it parks
under a new entry behind it. The top cannot tell that in time from the event streams, so it treats every
owed channel with a zero event in its input register or at its pins as cleared, whatever the event's
stream. A write can therefore make a new entry behind an entry that does not release. The release itself
is not delayed. Up to two entries arm in a cycle, each with its own lookup of the live bits.

Partition headers and drain
---------------------------

A header is made for every park grant, at the grant, whatever its lines. It holds the address, length,
first and last strobes, stream, barrier index, first flag, up to four lines, the count of beats written,
the strobe-fault beat, and a released flag. ``ord_rel`` (b) sets the released flag on every header with
index b whose flag is clear; the barrier index of a released header means nothing after that. If
``rel_read`` is set, the oldest of them owns the landing buffer's two beats.

The controller port picks its next write when no write is open on it:

* the oldest released header, once its beats are all in the bank: its first line from the landing buffer
  if it owns it, the rest by drain reads;
* else the bypass write at the head of the W path, unless a released header of its stream is still unsent;
* each write needs a free tag.

Bypass beats leave the W FIFO only into the port's output flop, so park beats behind them wait. Together
with the owe set that includes the own channel, this keeps a stream's order on one channel.

The drain buffer holds 6 beats: two for the landing line (the top's credit) and four for the partition's
own drain reads, which the partition never asks for beyond its free places. A landing owner of one beat
gets a one-row release read, and its take frees both landing places.

Bank port
---------

``wou_bankctl`` decides each cycle what channel c's bank pair does: a release read (first, one row per
beat of the line, so one or two cycles), a drain read, or a park write. Drain reads and park writes
alternate when both are waiting. The decision is made in the cycle itself: a park beat at the pins takes
the cycle unless a release read has it, or a drain read waits and the last drain read or park write was
a park write. Otherwise the beat is nacked. ``bank_wack`` or ``bank_wnack`` arrives for every beat, in
order, at a fixed delay, and the partition keeps up to four sent beats until they are acked. It sends a
nacked beat again in the cycle the nack arrives, ahead of fresh ones, and a fresh beat goes out in the
cycle it is kept when no kept beat waits. The partition sends ``ord_full`` once every beat of a first
write is acked.

Sleep
-----

The top's gate controller counts idle cycles per channel. A channel is idle while ``gate_busy`` is low,
the synchronized ``gate_wake`` is low and the top has nothing pending for it. When the count reaches
``GATE_IDLE`` the top raises ``gate_sleep``. The partition stops taking from its FIFOs, lets all valid
outputs fall and raises ``gate_sleep_ack`` while it is still idle. The top closes the gate only while
both ``gate_sleep`` and ``gate_sleep_ack`` are high and nothing is pending. To wake, the top opens the
gate and lowers ``gate_sleep`` in the same cycle; the partition lowers its acknowledgment and goes on.
Reset and ``GATE_CTRL`` keep the gate open. ``GATE_CTRL`` passes two mclk registers between its mclk
copy in the APB block, at the far west end of the die, and the gate controller, so a change acts on
the gates two cycles after it reaches that copy. Scan (``test_mode``) opens every gate through its test
enable.

Units
-----

Partition ``wou_chan``: ``wou_ingress`` (AW, W and B FIFOs between nclk and mclk, checks, null writes),
``wou_admit`` (requests, grants, beat routing, B), ``wou_seqtrk`` (64 counters, zero events),
``wou_holdq`` (``HOLD_DEPTH`` headers, released flags), ``wou_ddrport`` (controller port, 64 tags,
acknowledgment tracker, drain priority), ``wou_park`` (park beats, resend, drain reads, drain buffer).

Top ``wou_top``: ``wou_order`` (request queues, ``next_seq``, live bits, stale filter, grants),
``wou_barrier`` (32 entries), ``wou_freelist`` (one per channel, 128-line bitmap), ``wou_bankctl`` (one
per channel), ``wou_apb``, ``wou_clkctl`` (gate controllers; the gates ``u_rgate<c>`` are ``wou_icg``
instances in ``wou_top``), the macros ``u_bank<c>_lo`` and ``u_bank<c>_hi`` (``wou_sram``; lo holds bits
127:0 of a beat, hi bits 255:128).

Wrappers: ``wou_sram`` (``fakeram_256x128``), ``wou_icg`` (``ICGx1_ASAP7_75t_R``), ``wou_sync``,
``wou_rstsync``, ``wou_afifo``.
