Write-ordering unit specification
=================================

The write-ordering unit (WOU) sits between the die's fabric crosspoint and eight DDR5-7200 subchannel
controllers. No-snoop DMA writes bypass coherence, so a stream whose consecutive writes land on different
channels is put in order here. The unit takes writes on eight AXI4 write slaves and makes sure that each
stream's writes become visible in sequence order. It is built in ASAP7 and closed at 900 MHz at the SS
corner (0.63 V, 100 C). It is one of three such units in a server I/O die.

What is seen at the ports and registers is fixed in "Interface of the write-ordering unit" (the
interface note), and the messages between the partition and the top in "Partition and top: messages and
units" (the contract). This specification is the plan behind both.

Design
------

We build the unit as two levels. The channel partition is hardened once and placed eight times, all in
orientation R0.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - contents
   * - partition
     - ``wou_chan``
     - ``u_chan0`` to ``u_chan7``
     - 52,000 each
     - ingress FIFOs, sequence tracker, hold queue, controller port, park and drain port
   * - top
     - ``wou_top``
     - one
     - 51,000 own
     - admission, barrier table, free lists, bank control, APB, clock control, fabric port stages,
       16 macros

The requirements estimate 26,000 cells for the partition and 17,000 for the top, 225,000 placed cells
in all. The first synthesis measured 54,532 for the partition at ``HOLD_DEPTH`` 16, the smallest
accepted depth, and 50,669 for the top, and the planned sizes were corrected to these counts. Neither
level is padded or cut to meet an estimate. The top also holds the eight regional clock gates
``u_rgate0`` to ``u_rgate7``, eight ``wou_freelist`` and eight ``wou_bankctl`` instances, and the macros
``u_bank<c>_lo`` and ``u_bank<c>_hi``.

The cells go to the units as below. The top's synthesis groups every cell into its unit, and its count
is that of the netlist that the top's flow places, with the fabric port stages. The partition's flow
synthesizes it flat, so its units were counted in a synthesis of the same sources that keeps the units
as groups (57,404 cells against the flow's 54,532), before the changes after freeze. The ingress's own
count leaves out its three asynchronous FIFOs, which are listed apart. The partition now measures
60,274 cells, with eight request credits, a 16-entry admission queue, 32 pending AWs and a 16-entry AW
FIFO.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
   * - partition
     - ``wou_holdq`` (16 headers)
     - 12,939
   * - partition
     - ``wou_park``
     - 11,694
   * - partition
     - W FIFO (``wou_afifo``, 16 beats)
     - 16,528
   * - partition
     - AW and B FIFOs (``wou_afifo``)
     - 2,081
   * - partition
     - ``wou_seqtrk``
     - 5,876
   * - partition
     - ``wou_ddrport``
     - 4,056
   * - partition
     - ``wou_admit``
     - 3,078
   * - partition
     - ``wou_ingress`` without its FIFOs, with the synchronizers and the partition's own cells
     - 1,152
   * - top
     - ``wou_order``
     - 34,983
   * - top
     - ``wou_fabric_stage``, 8 instances
     - 19,902
   * - top
     - ``wou_barrier``
     - 9,303
   * - top
     - ``wou_freelist``, 8 instances
     - 8,084
   * - top
     - ``wou_bankctl``, 8 instances
     - 3,487
   * - top
     - ``wou_clkctl`` and the regional gates
     - 954
   * - top
     - ``wou_apb``
     - 602
   * - top
     - the top's own cells (buffers and selects between the units) and its reset synchronizers
     - 10,922

The top measures 88,258 own cells with the stages (88,282 with its macros and partitions), over the
1.5 bar of its planned 51,000 (76,500). ``wou_order`` grew from 21,807 cells by the lookup of the entry
behind each head, its 8-deep request queues and the barrier table's second lookup port, which one-beat
writes need for a grant per cycle (Throughput). The stages
take 19,902 cells, about twice the 9,000 to 10,000 of the plan, because an ASAP7 flop has no enable and
each of the 780 flops per stage needs a select in front of it to hold its value.

The top also holds a fabric port stage for each channel, ``u_fabric0`` to ``u_fabric7``
(``wou_fabric_stage``), between the ``axi<c>_`` pins and ``u_chan<c>``. It came with the closure
changes after the first whole sign-off runs, so that every fabric port begins or ends at a flop of
the top and the wire to the partition has a cycle of its own. The partition does not change. The
stages add 780 nclk flops per channel, 6,240 in all (see Fabric port stages).

The hold-queue depth ``HOLD_DEPTH`` of ``wou_chan`` is the sizing parameter. It is planned at 32
headers, and 16 to 48 are accepted. The delivered unit has ``HOLD_DEPTH`` 16. Bandwidth of writes that
do not park does not depend on it, because a parked write needs a header only while it waits. A channel
whose writes all park needs a header for each write from its park grant to its last beat at the port,
so at 16 it holds half rate with up to four one-beat writes per release and not with eight (see
Throughput). It moves the partition's size more
than anything else (about 155 flops per header), and it is set from the count of the first synthesis,
with the gated-flop share and the outline computed from the same netlist. A channel has 128 lines and a
write takes at most four, so 32 headers of 256-byte writes just fill the lines. With fewer headers long
writes run out of headers first, and with more they run out of lines.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source and pin
     - period
     - setup / hold uncertainty
     - drives
   * - ``mclk``
     - memory PLL, pin at mid-south
     - 1.111 ns (900 MHz)
     - 35 / 10 ps
     - top logic, the macros, and each partition's core through its regional gate
   * - ``nclk``
     - fabric PLL, pin on a notch edge next to the inner corner
     - 1.000 ns (1.0 GHz)
     - 30 / 10 ps
     - the fabric port stages at the top, and the AXI side of each partition (AW and W FIFO write
       sides, B FIFO read side)
   * - ``pclk``
     - pin on the west edge
     - 10.0 ns (100 MHz)
     - 300 / 10 ps
     - the APB side of ``wou_apb``

The three clocks are asynchronous to each other. The constraints bound every crossing with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` and use no clock groups (see
Constraints and crossings).

There are two modes:

* ``func``, with the periods above and ``scan_en`` and ``test_mode`` at 0.
* ``shift``, with every clock root at 10 ns and ``scan_en`` and ``test_mode`` at 1 by case analysis.
  The regional gates pass the clock through their test enable, and the reset synchronizers hand the
  reset pins straight to the logic.

Only ``func`` has port budgets. ``shift`` is timed for setup and hold on every flop at 10 ns.

Fabric port stages
------------------

``u_fabric<c>`` stands between the ``axi<c>_`` pins and the ``axi_`` ports of ``u_chan<c>`` and runs
on nclk. Every ``axi<c>_`` input goes straight into a flop, with at most a select in front of it, and
every ``axi<c>_`` output comes from a flop through at most the reset gating of Resets in the fabric
port stages. The signals towards the partition (``axi_awvalid``, ``axi_aw*``, ``axi_wvalid``,
``axi_w*``, ``axi_bready``) also come from flops, through at most an AND with a flop, because the
wire to the partition takes most of a cycle.

.. list-table::
   :header-rows: 1

   * - buffer
     - fields of an entry
     - bits
     - entries
   * - AW
     - ``awid``, ``awaddr``, ``awlen``, ``awsize``, ``awburst``, ``awuser``, null and lost marks
     - 77
     - 2
   * - W
     - ``wdata``, ``wstrb``, ``wlast``
     - 289
     - 2
   * - B
     - ``bid``, ``bresp``
     - 10
     - 2

Each buffer is a two-entry skid buffer with a registered ready. The second entry takes the transfer of
the edge on which the ready falls, so a full stage passes one transfer per nclk cycle in each
direction. Each direction gains one nclk cycle of latency. The buffers and the registers below come to
about 760 flops per stage.

.. list-table::
   :header-rows: 1

   * - register
     - holds
     - cleared by
   * - AW open, W open
     - the pin may take AWs, or beats, again after a reset
     - either reset
   * - forwarded without B
     - AWs passed to the partition whose B it has not returned (0 to 33)
     - ``nrst_n``
   * - forwarded without ``wlast``
     - AWs passed to the partition whose last beat has not been passed on (0 to 32)
     - ``nrst_n``
   * - Bs to discard
     - Bs of null AWs still to come from the partition (0 to 2)
     - ``nrst_n``
   * - Bs to make SLVERR
     - Bs still to come from the partition for AWs passed on before the mrst_n view asserted (0 to 33)
     - ``nrst_n``, and loaded from forwarded without B while the view is asserted
   * - lost AW done
     - the lost AW at the head of the AW buffer has had its ``wlast``
     - either reset

In normal operation the stage works as follows.

* The pin ``awready`` is a flop loaded with AW open and room in the AW buffer after the edge, and the
  pin ``wready`` likewise with W open and room in the W buffer. Neither waits for the other, so the pin
  takes up to two W beats before their AW.
* The head AW is passed on while the partition's ``axi_awready`` is high. A W beat is passed on only
  while an AW that was passed on still owes beats, which the stage knows from forwarded without
  ``wlast``. The partition therefore still sees every beat after its AW.
* The partition's Bs pass the B buffer in order. ``axi_bready`` is a flop loaded with room in the B
  buffer.

The counts at the pin follow from the partition and the three buffers. The partition's nclk side
takes an AW only while fewer than ``PEND_DEPTH`` = 32 AWs are without a B in ``wou_ingress`` (after the
AW it takes, ``pend_count`` is at most 32), and one more B waits for ``axi_bready`` in its output
register ``b_valid_q``. With ``bready`` held low at the pin, the B buffer fills with 2 Bs, then the
partition's output register, then its 32 pending AWs, and the AW buffer with 2 more. A pin therefore
takes at most 32 + 1 + 2 + 2 = 37 AWs that have had no B handshake, and takes exactly 37 when each
write's beats arrive and admission keeps up. The pin model checks the bound, and a probe that claims
one AW fewer fails (Protocol models).

Resets
------

Each clock domain has its own active-low asynchronous reset: ``mrst_n``, ``nrst_n`` and ``prst_n``.
Every level synchronizes each reset locally in ``wou_rstsync``, which asserts at once and releases after
two flops of its own clock. ASAP7 has no scan flop with an asynchronous reset, so only the reset
synchronizers use asynchronous flops. Every other flop resets synchronously and is scanned.

A domain also needs to know when another domain is in reset. Such a view is one more ``wou_rstsync`` of
the other domain's reset pin, clocked by the viewing domain:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - where
     - used for
   * - ``mrst_n``
     - mclk
     - top, and each partition
     - the mclk logic
   * - ``nrst_n``
     - nclk
     - each partition
     - the AXI side
   * - ``prst_n``
     - pclk
     - top
     - the APB side
   * - view of ``mrst_n``
     - nclk
     - each partition
     - ``awready`` and ``wready`` low, SLVERR for pending AWs
   * - ``nrst_n``
     - nclk
     - each fabric port stage
     - the stage, the pins' readies and ``bvalid``
   * - view of ``mrst_n``
     - nclk
     - each fabric port stage
     - the pins' readies, lost AWs, SLVERR for Bs held or to come
   * - view of ``nrst_n``
     - mclk
     - top
     - holds every regional gate open
   * - view of ``prst_n``
     - mclk
     - top
     - mclk ignores the APB request

What each reset does alone at the ports is in the interface note (Resets). Inside, it works as follows.

* ``mrst_n`` clears all ordering state, hold queues, free lists, tags and the mclk configuration. It
  leaves the APB handshake and its answer in mclk alone, so an access that mclk has answered completes,
  and one that reaches mclk in reset waits for the release. The gate controller opens every regional
  gate, so that the partitions see the reset on a running clock. The nclk side keeps its record of AWs
  without a B, answers them with SLVERR in order, and drops their beats up to ``wlast``. The three
  asynchronous FIFOs of each partition (AW, W and B) are emptied by the flush handshake described below.
* ``nrst_n`` clears the AXI side. It does not reset the FIFO pointers or their contents, because writes
  that were accepted before it must still finish. The nclk side raises a need for a flush at its first
  edge in reset, which is also the edge after which it writes no more into the FIFOs. When the mclk side
  sees the need it recovers: an AW that was not yet offered becomes a null write, an offered one is
  completed with zero-strobe beats for the beats that did not arrive, and no B entry is written for any
  of them. The write pointers that it reads are final three cycles after it sees the need. Once the
  admission has taken every such AW and its beats, the mclk side starts the flush handshake, which also
  drops any B entry that was already in the B FIFO. The top's view of ``nrst_n`` holds the partition's
  gate open, because the mclk side must take part.
* In each fabric port stage both resets act on what the stage holds, as Resets in the fabric port
  stages describes. The partition takes ``nrst_n`` and ``mrst_n`` from its stage, as flopped copies of
  the stage's synchronizer outputs, and sees only the AWs, beats and Bs that the stage passes on.
* ``prst_n`` clears the APB side. The request to mclk is a level, which mclk acts on once, raising its
  acknowledgment, and not again until the request has fallen. While the mclk view of ``prst_n`` is
  asserted, mclk lowers its acknowledgment normally but starts no access, so a reset never makes a
  configuration write. The mclk copies of the configuration keep their values. The pclk side starts a new
  access only once the acknowledgment of the last one has fallen.

Flush handshake
~~~~~~~~~~~~~~~

Each partition empties its three FIFOs with one four-phase handshake in ``wou_ingress``, after a reset
of either clock domain or of both. The mclk side drives the request (``m_flush``) and the nclk side the
acknowledgment (``n_ack``) and the need (``n_need``) of an nclk reset. Each passes a three-stage
synchronizer (see Synchronizer MTBF). The steps are these:

1. The mclk side raises the request at its first edge in ``mrst_n``, or at the end of its recovery
   after ``nrst_n``.
2. The nclk side sees the request, clears its ends of the three FIFOs and keeps them cleared. It raises
   the acknowledgment 4 nclk edges later, so that the cleared pointers are through their synchronizers
   before the acknowledgment is.
3. The mclk side sees the acknowledgment and clears its own ends for 4 mclk edges, for the same reason.
   It then lowers the request.
4. The nclk side sees the request fall, lowers the acknowledgment and raises ``awready`` on the same
   edge. The mclk side sees the acknowledgment fall and returns to normal operation.

Each side's own reset holds it at the start, the mclk side with the request up and the nclk side waiting
for it. The handshake therefore starts during a reset and ends after the release, and a side that leaves
reset finds the other one waiting for it. After an ``mrst_n`` of at least the minimum length the nclk
side has raised the acknowledgment within the reset, and the mclk side takes steps 3 and 4 after its
release. After ``nrst_n`` the mclk side has raised the request within the reset, and the nclk side takes
steps 2 to 4 after its release. At power-up both run after the release.

The edge at which ``awready`` rises follows from the steps, and the interface note gives it (Readies
after a reset). The reset synchronizer releases a side's logic at its 3rd edge after the release of the
pin. The mclk side so starts its clear at its 3rd edge after ``mrst_n``'s release. The nclk side starts
its clear at its 3rd edge after ``nrst_n``'s release and raises the acknowledgment at its 7th, which the
mclk side acts on at its 4th edge after that (three stages and the responding flop). The later of the
two starts the clear, which ends 4 mclk edges later, and ``awready`` rises at the 4th nclk edge after
that. These counts take each synchronizer to pass a level on the first edge after it changes, as a
simulation does. In silicon a level that changes close to an edge can take one edge more.

With the fabric port stages these counts start at the partition's own release, which comes on the 3rd
nclk edge after the pin's (Resets in the fabric port stages). The stage then opens its pins on the edge
after the one on which the partition's ``axi_awready`` rises, so the first AW at a pin is taken on the
6th nclk edge after the end of the clear. The interface note gives the edges counted from the pin
(Readies after a reset).

Resets in the fabric port stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage has two ``wou_rstsync`` of its own, with ``test_mode``: ``nrst_n`` on nclk and a view of
``mrst_n`` on nclk. Both assert at once and release after two nclk edges. The partition's ``nrst_n``
and ``mrst_n`` inputs are not the pins but flopped copies of these two outputs (``chan_nrst_n`` and
``chan_mrst_n``, the pins themselves while ``test_mode`` is 1). A stage therefore always sees a reset
first. Its logic and the partition's both act on it at the first nclk edge after the stage's
synchronizer asserts, and the registered handshakes between them complete normally on that edge. At the
release the partition's inputs rise one nclk edge after the stage's synchronizers, on the 3rd nclk edge
after the pin. The partition's own synchronizers follow from there, on nclk and on mclk, so each
partition sees a reset that starts at most 2.0 ns after the pin and ends 2.0 to 4.0 ns after it. The
top's own mclk logic takes ``mrst_n`` from the pin. While both of the stage's synchronizers are asserted,
as at power-up, the copies clear at once, without waiting for an edge: the stage then drops all it
holds, so no handshake needs to be counted at that edge.

The synchronizers cut these signals at once, because a flopped ready or valid stays high until the
next edge:

.. list-table::
   :header-rows: 1

   * - signal
     - ANDed with
   * - pin ``awready`` and ``wready``
     - the stage's ``nrst_n`` and its view of ``mrst_n``
   * - pin ``bvalid``
     - the stage's ``nrst_n``

The valids and ``axi_bready`` towards the partition are flops that are loaded low on the edge on which
the stage's logic acts on a reset. The handshakes of that edge count on both sides. An AW that the
partition takes on that edge is the partition's, and the stage removes it from its buffer as on any
other edge. If the stage kept it instead, it would also become a null write and its sequence number
would pass admission twice.

Reopening uses two flops, one for each pin ready, both cleared by either reset. The AW flop is set on
the first nclk edge on which both of the stage's synchronizers are released and the partition's
``axi_awready`` is high. The W flop is set on the first such edge on which ``axi_awready`` or
``axi_wready`` is high. The pin's readies are loaded from their next values, so they rise on that edge.
There is no fixed count, because the partition's reopening after ``nrst_n`` waits on its recovery,
which can wait on the controllers. The W pin must not wait for ``axi_awready``. After ``mrst_n`` alone,
a partition whose 32 pending AWs all still owe beats keeps ``axi_awready`` low after its flush, and those
AWs are answered only once their beats have come through the pin, so neither pin would ever open. Its
``axi_wready`` rises on the edge that ends the flush. Both readies are cut at once by the partition's
own synchronizers, and their flops are low when the partition leaves reset, so neither can open a pin
on a level from before the reset.

Under the stage's ``nrst_n``, with or without the view of ``mrst_n``:

* The B buffer is emptied. The W buffer's beats are dropped, and in their place the stage puts one beat
  of its own for each AW in the AW buffer, with ``wstrb`` 0 and ``wlast`` 1, in the same order. The
  fabric's master is reset with the same pin, and the partition finishes the writes it holds with
  zero-strobe beats and sends no B for an AW it took before the reset.
* Every AW in the AW buffer is marked null and stays. The counts forwarded without B, forwarded without
  ``wlast``, Bs to discard and Bs to make SLVERR are cleared.
* After the reopening each null AW is passed on in turn with ``awsize`` 0 and ``awlen`` 0 and its other
  fields unchanged, so that ``awuser`` still carries its stream and sequence number. The partition takes
  it as a malformed AW and counts it in ``ERR_AW``. Admission takes it as a null write, which advances
  its stream, and the partition takes its one beat, which is the head of the W buffer. The stage adds
  one to Bs to discard, and while that count is above zero the next B from the partition (a SLVERR) is
  dropped, even when the B buffer is full. The null AWs are the oldest that the partition takes after
  the reset, so their Bs come first.

Under the stage's view of ``mrst_n`` alone:

* Every AW in the AW buffer is marked lost and is never passed on. Once the beats of every AW passed on
  have gone (forwarded without ``wlast`` is zero), the stage drops the head lost AW's beats from the W
  buffer up to ``wlast``, during the reset or after it. Beats that the fabric has not yet sent come
  through the pin after the reopening. When the lost AW has had its ``wlast``, forwarded without B is
  zero and the B buffer has room, the stage puts a SLVERR with its ``awid`` into the B buffer and
  removes the AW. Its B therefore follows the partition's B of every earlier AW and its own last beat.
* Beats of AWs that were passed on stay in the W buffer and go to the partition after the release. The
  partition takes and drops them up to ``wlast`` once it has reopened. Beats taken ahead of their AW
  stay for the AW that the fabric sends after the reopening.
* A B in the B buffer that is not presented at the pin (anything but the head with ``bvalid`` high)
  becomes SLVERR, also on the edge that moves it to the head. The presented B completes unchanged.
* Bs to make SLVERR is loaded from forwarded without B while the view is asserted. Each B taken from
  the partition while the view is asserted or the count is above zero is stored as SLVERR, and lowers
  the count. The stage takes no B from the partition while it is in reset, so the B that the partition
  had presented in its own output register reaches the stage only after the release. That B completes
  unchanged at the partition, and without the count the pin would answer OKAY for a write that the
  reset lost.
* Whether a B was presented when the reset came is decided when the stage's synchronizer asserts, and
  in simulation at the fall of the pin.

Under both, every AW in the AW buffer and every beat in the W buffer is dropped without a B: ``mrst_n``
gives the AWs' numbers up with the ordering state, and ``nrst_n`` says that no B is sent for them. The
nrst_n rules empty the B buffer, so the mrst_n rules on Bs find nothing. At power-up all resets are
asserted, the stage is empty, and it opens as after both.

A reset that comes after a release, before the pins have reopened or while null or lost AWs are still
in the stage, applies the same rules to what the stage then holds. Under ``mrst_n`` a null AW is marked
lost as well, and it leaves without a B once its own beat has been dropped. Under ``nrst_n`` a lost AW
is marked null as well and gets its own beat, and it leaves in the same way. A null AW that was already
passed on belongs to the partition: under ``nrst_n`` the partition sends no B for it, which matches the
cleared Bs to discard, and under ``mrst_n`` it answers it with SLVERR, which the stage still drops.

The outcome of an AW follows from where it was when the reset came.

.. list-table::
   :header-rows: 1

   * - where the AW or its B was
     - ``nrst_n`` alone
     - ``mrst_n`` alone
     - both
   * - in the stage's AW buffer
     - null write, no B, counted in ``ERR_AW``
     - SLVERR from the stage after the partition's Bs and its own ``wlast``
     - dropped, no B
   * - in the partition, not yet offered
     - null write, no B
     - SLVERR after its ``wlast``
     - no B
   * - offered or admitted in the partition
     - completed with zero strobes, no B
     - SLVERR after its ``wlast``
     - no B
   * - B in the partition's output register
     - dropped
     - SLVERR at the pin
     - dropped
   * - B in the stage, not presented
     - dropped
     - SLVERR
     - dropped
   * - B presented at the pin
     - withdrawn, ``bvalid`` low
     - completes unchanged
     - withdrawn

So every AW accepted at a pin gets exactly one B, except those for which ``nrst_n`` says that no B is
sent, and its sequence number is accounted for: it passes admission once, as a write or as a null
write, or ``mrst_n`` gives it up with the ordering state and the stream resynchronizes on its next
write.

The edges at which the pins reopen follow from the partition's (Flush handshake). The pin's readies
rise one nclk edge after the partition's ``axi_awready`` first rises. What the stage holds changes this
only where a buffer is full:

* With two null AWs, the first is passed on at the edge after the pins' flops are set, and
  ``awready`` rises on that edge, one edge later. Their two beats fill the W buffer, and ``wready``
  rises on the edge after the first of them has gone, two edges later. With one null AW or none both
  rise on the first edge.
* With two lost AWs, ``awready`` rises on the edge after the stage answers the first of them, which
  waits for that write's ``wlast`` at the pin and for the partition's Bs.
* After ``mrst_n`` alone, with two beats in the W buffer that were taken ahead of an AW not yet
  accepted, ``wready`` rises only after that AW has been passed on.
* After ``mrst_n`` alone, where the partition's 32 pending AWs still owe beats, ``wready`` rises on the
  first edge and ``awready`` once the partition has answered one of them. Where all 32 have their beats
  and wait for Bs that the full B buffer cannot take, both rise after a B handshake at the pin.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset need not outlast the flush handshake, because each side waits for the other. It must still
last long enough for two things:

* No side leaves reset acting on a level left over from the handshake before. A reset that comes while
  a handshake ends can find the falling request or acknowledgment still high in a synchronizer.
* The part of the handshake that runs within the reset has finished at the release, so that
  ``awready`` rises at the fixed edge of the interface note.

Every synchronous flop sees at least two edges in reset whatever the pulse length, because the reset
synchronizer holds its output for two edges after the release. We count worst cases with these
assumptions:

* A reset reaches all its synchronizers within 1.0 ns of each other (a ``set_max_delay`` on the reset
  pins, see Constraints and crossings).
* A partition sees ``mrst_n`` and ``nrst_n`` through its fabric port stage. Its inputs fall on the
  first nclk edge after the stage's synchronizer asserts, at most 1.0 + 1.000 = 2.00 ns after the pin,
  and rise on the 3rd nclk edge after the pin's release, at least 2.00 ns after it. The chains below are
  counted from the fall of the pin, and a chain of length C needs a pin low for C - 2.00 ns.
* A level change is at the output of an n-stage synchronizer at most n destination periods plus the
  metastability window (50 ps) after it happens, and a flop that responds to it changes one period later.
* A regional gate opens on the first mclk edge after the reset reaches the top, in its enable register,
  and passes the next edge, so a closed partition gets its first edge at most 2 mclk periods
  (2.22 ns) after the reset reaches the top.
* A gate stays open for at least ``GATE_IDLE`` cycles (8 or more, 8.9 ns) after the top's reset ends.
  The partition's mclk logic leaves reset at most 4.0 + 2 x 1.111 = 6.22 ns after the pin's release,
  and the top's at least 1.11 ns after it, so the partition is out of reset 3.8 ns before the gate may
  close. The partition does not report idle before its handshake has ended.

``mrst_n`` (acknowledgment up within the reset, periods 1.111 and 1.000 ns):

.. list-table::
   :header-rows: 1

   * - step
     - worst time
     - at
   * - partition's reset through its stage, request up at its first mclk edge after that (the gate is
       open from 2.22 ns)
     - 2.00 + 1.111
     - 3.11 ns
   * - nclk sees it (3 stages), clear starts
     - 4 x 1.000 + 0.05
     - 7.16 ns
   * - acknowledgment up 4 edges later
     - 4 x 1.000
     - 11.16 ns
   * - mclk sees it (3 stages)
     - 3 x 1.111 + 0.05
     - 14.54 ns

A reset that comes in step 4 of the handshake before finds the acknowledgment still up. Either the
nclk side missed the short low of the request and is still clearing, so its acknowledgment holds for
the new handshake, or it lowered the acknowledgment at most 4 x 1.000 + 0.05 = 4.05 ns after the
request fell, which was before the reset came. The mclk side sees that by 4.05 + 3 x 1.111 + 0.05 = 7.43 ns,
before the new acknowledgment at 14.54 ns.

``nrst_n`` (request up within the reset, for a channel that has sent the B of every AW it accepted, so
that the recovery takes its shortest time). The worst case is a reset that comes as the mclk side starts
the clear of an earlier handshake. The old request then stays up for the clear, and the new one rises
after the recovery. An asleep partition gets its first mclk edge at 2.22 ns from the top's view of
``nrst_n``, before the need is up.

.. list-table::
   :header-rows: 1

   * - step
     - worst time
     - at
   * - partition's reset through its stage, need up and old acknowledgment down at its next nclk edge
     - 2.00 + 1.000
     - 3.00 ns
   * - old request down after its clear
     - 4 x 1.111
     - 4.44 ns
   * - mclk sees the acknowledgment fall (3 stages), back to normal operation
     - 3.00 + 4 x 1.111 + 0.05
     - 7.49 ns
   * - recovery starts on the need
     - 1.111
     - 8.60 ns
   * - write pointers final, request up 4 edges later
     - 4 x 1.111
     - 13.04 ns
   * - nclk sees it (3 stages)
     - 3 x 1.000 + 0.05
     - 16.09 ns

The old request has left the nclk synchronizer by 4.44 + 3 x 1.000 + 0.05 = 7.49 ns, so an nclk side
released between 7.49 and 16.09 ns waits for the new one, and the minimum below keeps it from leaving
reset earlier. Without an earlier handshake the recovery starts at 7.49 ns, and the request is through
at 14.98 ns.

``prst_n`` (APB request and acknowledgment). The pclk side waits for a left-over acknowledgment by
itself, so the length only lets the first access after the release take its normal time. The mclk view
of ``prst_n`` must also stay asserted until the fall of a request that rose just before the reset has
reached mclk, which is the chain's second step (15.49 ns).

.. list-table::
   :header-rows: 1

   * - step
     - worst time
     - at
   * - request down at the first pclk edge after the reset arrives
     - 1.0 + 10.0
     - 11.00 ns
   * - mclk sees it (3 stages), acknowledgment down
     - 4 x 1.111 + 0.05
     - 15.49 ns
   * - pclk sees it (2 stages), idle
     - 2 x 10.0 + 0.05
     - 35.54 ns

The fabric port stages need less than the partitions. A stage's logic acts on a reset on the first nclk
edge after it reaches the stage's synchronizer, at most 1.0 + 1.000 = 2.00 ns after the pin, and the
synchronizer holds the reset for two edges after the release, so the stage's own clearing, the clearing
of its open flops and the flopped copies for the partition need no length. The open flops must not be
set again by a partition ready from before the reset. Those readies are cut at once by the partition's
synchronizers, and their flops are low before the partition can leave reset: under ``nrst_n`` they
reset on its first edge in reset (3.00 ns), and under ``mrst_n`` alone they fall when the nclk side
takes the flush request (7.16 ns), both within the chains above. The stage's synchronizers release on
the 2nd nclk edge after the pin's release, and the partition's ``axi_awready`` rises on the 13th at the
earliest, so reopening never waits for the stage's own release.

The chains take 14.5, 16.1 and 35.5 ns, so the pin must be low for 12.5, 14.1 and 35.5 ns, and the
stages add no chain of their own. We round each up to the next 10 ns, the pclk period, and keep the
minimum low times of the interface note: 20 ns for ``mrst_n`` and ``nrst_n`` and 40 ns for ``prst_n``.
The margins are 7.5, 5.9 and 4.5 ns. A change to the handshake, its settle counts, the stage counts or
the way the partitions take their resets from the stages must redo these tables.

Ordering
--------

The guarantees are in the interface note (Order) and the messages that make them in the contract. At
the level of the plan the mechanism is as follows.

* Each partition offers every accepted AW once to the top, through an 8-entry request queue per channel
  with credits. The top grants a stream's writes strictly in ``seq`` order, at most one per stream and
  one per channel in a cycle.
* A write bypasses when its stream has no barrier entry and no other channel is live for it. Otherwise it
  joins the stream's youngest entry on its own channel, or parks under a new entry chained behind the
  youngest one. A youngest entry that may release in this cycle or the next takes no join, so a write
  of its stream parks under a new entry behind it. A park needs a hold-queue credit and free lines, and waits for them at the grant, so no
  admitted write waits for one that was not admitted and a resource stall cannot deadlock.
* Each partition counts, per stream, the writes that were bypassed or released on it and are not yet
  acknowledged, and sends a zero event when a count returns to zero.
* The 32-entry barrier table arms an entry when it becomes the oldest of its stream, with the stream's
  full live set as its owe set, the own channel included. Zero events clear owe bits. The entry releases
  when it is armed, owes nothing and its first write's beats are all in the bank.
* On a release the top reads the first line of the first write straight into the target partition's
  landing buffer when it holds the credit, and the partition drains the rest.

Resynchronization
~~~~~~~~~~~~~~~~~

After ``mrst_n`` the top knows no stream's ``next_seq``. It grants a stream's first request whatever its
``seq`` and loads ``next_seq`` from it, and the fabric sends no other write of the stream before that
write's B (interface note, What the unit needs from its neighbours). ``nrst_n`` can take that B away.
The fabric then waits until the first write's port has reopened. A write that was offered before the
reset is admitted before its port reopens, but a null AW that the port's stage held is passed on only
at the reopening. The fabric's next write can still reach the top first, on another port, and load
``next_seq`` two above the null write's ``seq``.

A null write whose ``seq`` is 1 to 64 below its stream's ``next_seq`` is therefore retired: it is
granted at once and leaves ``next_seq`` as it is. The window is safe because the fabric keeps at
most 128 of a stream's writes without a B (interface note, What the unit needs from its neighbours), so
a waiting ``seq`` is at most 127 above ``next_seq``. The 128 numbers below ``next_seq`` belong only to
writes that the stream has passed. The ports alone would not bound it, because eight ports hold up to
296 AWs without a B.
Each ``nrst_n`` that takes away the B of a stream's first write can leave one more null write below
``next_seq``, so a null write is a few numbers behind at most, and a window of 64 is read from the top two
bits of the difference. A retirement forwards nothing to the lookups of the heads and of the entries
behind them, since ``next_seq`` stays. The check takes the lookup's ``next_seq`` one cycle later, so the lookup path
keeps its depth. Because ``next_seq`` only moves forward, an old value can delay a retirement but never
make a wrong one.

A real write behind its stream waits, because granting it would break the stream's order. Without the
wait for the reopening, a write that was offered before the reset could be overtaken in this way and
would then stop its channel.

Stale zero events
~~~~~~~~~~~~~~~~~

A zero event that left a partition before a counter-raising message for the same stream arrived there
must not clear anything. Only bypass grants and releases raise a counter, so only they open a window.
We derive the window from the message pipelines, in which every message takes two cycles from the
sender's flop to use at the receiver:

* The top decides a bypass grant or release of stream s to channel c in cycle D and loads its output
  flop at the end of D.
* The message crosses in cycle D+1 and is in the partition's input flop in cycle D+2, where the counter
  takes it.
* A zero event for s is sent only when an acknowledgment brings the count to zero with nothing added in
  the same cycle, so the last stale one is decided in cycle D+1.
* A zero event decided in cycle Z crosses in Z+1 and is processed at the top in cycle Z+2, so the last
  stale one is processed in cycle D+3.
* One processed in cycle D itself left the partition before the raise existed. The top applies it and
  the raise in the same cycle, and the raise wins on the live bit.

The top therefore drops a zero event (s, c) that it processes in cycle P if it decided a bypass grant
or release of s to c in cycle P-1, P-2 or P-3. The window is exactly 3 cycles. The decision cycle
itself must stay out of the filter, because a zero event can clear the last owe bit of an entry whose
release in that cycle is itself a raise, and the filter would then drop the event that caused it. The
pipeline model shows that a window of 2 keeps a stale event, and that 3 neither keeps a stale event
nor drops a valid one (see Protocol models). A dropped event is always followed by a later one,
because the raise it missed will be acknowledged.

Acknowledgment to release
~~~~~~~~~~~~~~~~~~~~~~~~~

The release path is fixed by the protocol, so pipelining cannot hide it. Cycle 0 is the cycle in which
``ddr<c'>_ackvalid`` is high at the top pin. The released line goes out on channel c.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - 0
     - top pin to partition c'
     - acknowledgment input flop
   * - 1
     - partition c'
     - tag to stream lookup, count down, zero event flop
   * - 2
     - wire to top
     - zero event input flop in ``wou_order``
   * - 3
     - top
     - stale filter, match of 8 events against 32 entries, owe clear, release select, bank address flop
       for beat 0, ``ord_rel`` flop
   * - 4
     - top to macros
     - bank pair of c samples beat 0 at the end of the cycle, address of beat 1 loaded
   * - 5
     - macros to partition c
     - beat 0 into the landing buffer, bank samples beat 1
   * - 6
     - partition c
     - beat 0 and its header into the controller port output flop, beat 1 into the landing buffer
   * - 7
     - top pin
     - ``ddr<c>_wvalid`` high with beat 0
   * - 8
     - top pin
     - beat 1, the end of the line

The limit is 8 cycles to the line's second beat, and the table uses all of them. Cycles 0, 2, 5 and 7
are transport, each a registered crossing of the die or a pin, and cycle 4 is the macro's own address
setup. Cycles 1 and 6 are partition work that cannot take top logic. Splitting cycle 3 would therefore
put the second beat in cycle 9. Cycle 3 is the critical path of the top and is closed by logic design.
The stale check reads a per-channel history of the last 3 raises in parallel with the stream compare,
and each entry compares its owe set against the cleared bits directly instead of waiting for an
updated owe set. The latency holds when the target port is ready, no write is open on it and its
landing buffer is free. The bench reports the longest such latency as ``FIGURE release_cycles N``.

Throughput
----------

Each channel moves one 32-byte beat per mclk cycle in and out, so the unit carries
8 x 32 B x 0.9 GHz = 230.4 GB/s. A channel whose writes all park writes each beat into its bank pair and
reads it back later through the same single port, so it reaches one beat every two cycles, 14.4 GB/s, half
its rate. The pipelines in front of the port must keep up with one beat per cycle:

* The fabric port stage passes one AW, one beat and one B per nclk cycle, so it does not lower the rate.
  It adds one nclk cycle to each direction: an AW or a beat reaches the partition one cycle after the
  pin takes it, and a B reaches the pin one cycle after the partition presents it.
* The ingress takes one beat per nclk cycle (32 GB/s per channel), 11% more than mclk can remove.
* The W FIFO must cover the pointer round trip. A beat written on nclk is usable by mclk after at most
  1 + 4 x 1.111 = 5.44 ns, and the freed place is usable by nclk 1.111 + 4 x 1.000 = 5.11 ns after it
  is read. In the 10.6 ns round trip mclk removes 9.5 beats, so the W FIFO holds at least 10 beats. A
  Gray-pointer FIFO takes a power of two, so it has 16. With 8 the workload measured 204.9 GB/s, one
  bubble in nine cycles.
* One-beat writes need one AW per mclk cycle, so the AW FIFO covers the same round trip and also has 16
  entries. With 8 it held one-beat writes to 0.89 beats per cycle.
* Admission runs a 7-cycle loop from request to returned credit: the partition's request register, the
  top's input register, the request queue and head registers, the head facts, the grant register and
  the partition's grant register. Eight credits cover it, so a channel can be granted in every cycle.
* The top looks up the facts of the entry behind each head in the same cycle as the head's own, so a
  new head of another stream is granted in the cycle after the grant before it.
* A one-beat write holds its entry in the partition's admission queue for 9 cycles, from its pop to its
  beat, so that queue has 16 entries.
* The ingress must hold every AW that arrives between its acceptance and its B (Little's law). For
  one-beat writes that takes 18.7 ns (5.4 ns through the AW FIFO, 8.9 ns in admission and 4.4 ns
  through the B FIFO), in which 16.8 AWs arrive at 0.9 per ns. More than 16 must therefore be without a
  B. The IDs of the pending AWs are kept in a ring of a power-of-two depth, so ``PEND_DEPTH`` is 32, and
  the B FIFO has as many entries. With 16 the unit carried 197.1 GB/s of one-beat writes.
* A tag comes back into use 4 cycles after its acknowledgment, because the controller port keeps two
  free tags ready ahead of use. An acknowledgment in cycle A frees the tag in A+1, and a new first beat
  with it is on the pin in A+4. With the acknowledgment latency L counted from the cycle of ``wlast`` to
  the cycle of ``ackvalid``, a tag is reused every L+5 cycles from first beat to first beat. With 64-byte
  writes a channel starts a write every 2 cycles, so 64 tags cover 128 cycles, and full rate holds for L
  of at most 123 mclk cycles (136.7 ns). Longer writes need fewer tags per beat.

* A channel whose writes all park needs a hold-queue header for every write from its park grant to
  its last beat at the port. At half rate and ``HOLD_DEPTH`` 16 that time, counted to the credit's
  return at the top, must stay below 32 cycles on average. The top counts a freed header in the free's
  cycle at the partition pin, and admission uses a line for its beat in the cycle it arrives from the
  free list, so with four one-beat writes per release a header is held 29 cycles and the channel keeps
  half rate. In a release of eight one-beat writes the first waits about 14 cycles for the others, and
  the channel reaches 0.43 beats per cycle at 16 headers (0.50 at 48).
* Where every second write of a stream goes to the parked channel, every write makes a barrier entry,
  about one per cycle at half rate. The table therefore offers two new entries and arms two entries
  per cycle. With six AWs at each port this traffic reaches 0.490 beats per cycle, below half rate: the
  32 entries are nearly all in use (28.3 on average), because a source channel's entry waits about
  19 cycles behind its stream's entry on the parked channel before it becomes the oldest. With 32 AWs
  at each port it reaches 0.500.

The workload run of the bench uses a controller model inside that latency and prints
``FIGURE throughput_gbps X``, the bytes delivered on the eight controller ports in a steady window
divided by the window's length. The goal is 230.

Memories
--------

Channel c owns ``u_bank<c>_lo`` and ``u_bank<c>_hi``, two ``fakeram_256x128`` macros behind
``wou_sram``. Lo holds bits 127:0 of a beat and hi bits 255:128. The pair forms one 256 x 256 bank with
one beat per row, which is 128 lines of two rows (8 KiB per channel, 64 KiB for the unit). The bank is
single-port, and ``wou_bankctl`` gives each cycle to one of:

* A release read, which goes first and reads the line's rows in one or two cycles, one row when the
  first write has one beat.
* A drain read or a park write, alternating when both wait, so neither can starve.

The drain read at the head of the bank controller's queue is offered in every cycle that no release read
takes, and a park beat at the pins takes the cycle instead when the last drain read or park write was a
drain read, or when no read waits. The choice is made in the cycle itself, on the late park beat, so the
bank is idle only when nothing waits for it. A park beat that meets a release read, or a drain read
whose turn it is, is nacked, and the partition sends it again in the cycle the nack arrives. The free
list of each channel is a 128-line bitmap, which hands out up to four lines per parked write and takes a
line back after its release read or its last drain read.

The macro simulation model is the project's own, because the kit's model ORs writes into the old word.
The macros have typical timing views only, so they carry a 10% derate at every corner, and every figure
on a macro path is an estimate. The macro's clock to output is 218 ps typical, 240 ps derated, and its
setup 50 ps, 55 ps derated.

.. list-table::
   :header-rows: 1

   * - macro path (estimate)
     - delay
     - slack at 1.076 ns
   * - drain read to partition 7: macro 240, about 420 um of buffered wire 210, partition pin to flop 40,
       setup 45, skew 100 ps
     - 635 ps
     - 440 ps
   * - park write from partition 7: flop 120, partition 40, wire to the bank controller 150, arbitration
       100, to the macro 60, setup 55, skew 100 ps
     - 625 ps
     - 450 ps

Clock structure
---------------

The mclk trunk runs from the mid-south pin up the channel between partitions 3 and 4 to the street above
the partitions. There it branches as a balanced binary tree along the street to eight taps, one above
each partition's ``mclk`` pin. At each tap a regional gate ``u_rgate<c>`` (a ``wou_icg``) drives the
partition's clock port. A second branch from the trunk root feeds the top's own flops and the sixteen
macros, which stay ungated. nclk has its own tree from its pin next to the inner corner to the eight
partitions.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - how we meet it
   * - mclk insertion from the pin
     - at most 600 ps
     - trunk and binary tree about 220 ps to the taps, partition tree about 200 ps more (plan estimates;
       measured below)
   * - mclk skew, flat over both levels
     - at most 100 ps
     - 30 ps spread of the partition ports, 40 ps inside a partition, top leaves within 30 ps of the
       partitions' mean leaf arrival
   * - partition clock-port arrivals
     - within 30 ps, at SS and FF
     - equal wire and buffer stages to every tap
   * - nclk insertion from the pin
     - at most 600 ps
     - own tree
   * - nclk skew
     - at most 80 ps per partition
     - each partition's tree

The partition is one hardened block, so its internal insertion is the same in all eight copies, and the
flat skew is the port spread plus the partition's own skew plus the offset of the top's leaves.

Equal stages alone did not hold the ports together on the routes. The street west of the trunk's middle
node is crowded, and on the global routes the west half of the trunk came 20 to 200 ps after the east
half, depending on what stood around the node. Two measures keep the spread. The bus stages at the
inner corner stand east of the trunk's rise, clear of the node. Each tap has a chain of two delay buffers
ahead of it, and after global routing each chain is lengthened or shortened until its port meets the
ports' mean, within half a buffer. A chain may give back both of its buffers, which the late west taps
need. The balance is done at SS alone, so the spread at FF can come out wider, where the east taps'
added buffers shrink more than the west half's wire. The global routes priced the west half's wires 40
to 70 ps too high on the routed top, so the chains are set once more on the detailed routes, as an ECO
that routes only the nets it changes. A second ECO then mends the nets over the slew limit, and the
layout after both is the hand-off. Both trees use SLVT buffers: the trunk takes 353 to 379 ps to the
ports and the partition tree 181 to 190 ps more at SS on the routed top, so the latest mclk register
sits at 563 ps (flat timing).

Each gate's enable register is a leaf of the top's balanced tree, not a flop at the tap, so it stays
inside the skew limit. The enable then launches late (at a leaf, about 425 ps) against the gate's early
clock (at the tap, about 220 ps). The gating check loses that difference of about 205 ps and is the
critical path of the clock structure. With 1,111 - 35 - 205 - 120 (clock to output) - 40 (gate setup)
the enable has about 710 ps for its logic and wire (estimates). The enable registers are placed in the
street next to their taps.

The gate controller holds channel c's gate open while any of the following holds, and closes it after
the sleep handshake of the contract:

* The partition's ``gate_busy`` is set.
* The synchronized ``gate_wake`` is set.
* The top has a grant, release, zero event or bank transfer pending for c.
* The top's ``mrst_n`` or its view of ``nrst_n`` is asserted, and for ``GATE_IDLE`` cycles after.
* ``GATE_CTRL`` forces it open.

Gated-flop share
~~~~~~~~~~~~~~~~

With all channels idle, at least 85% of the mclk flops must sit behind a closed gate. A partition's mclk
flops are all behind its gate. Its nclk flops do not count. The top's mclk flops are all ungated. So the
share is 8P / (8P + T) for P mclk flops per partition and T top flops. The counts below are our
estimates from the fields that the contract needs, and the first synthesis replaces them.

.. list-table::
   :header-rows: 1

   * - flops (estimate)
     - count
   * - partition mclk, fixed: drain buffer and input flop 1,800, park output and four kept beats 1,330,
       controller port 400, sequence and tag trackers 900, admission and messages 400
     - 4,830
   * - partition mclk, per header: address, length, strobes, stream, barrier, lines, counts, flags
     - 155
   * - partition nclk: W FIFO of 10 beats 2,890, AW FIFO of 8 entries 490, B side and pending AWs 300
     - 3,680
   * - top mclk: next_seq and live bits 1,024, youngest entries 384, barrier table 1,150, request queues
       610, free lists 1,024, stale history 450, bank controllers 480, gates and APB copies 230
     - 5,350

.. list-table::
   :header-rows: 1

   * - HOLD_DEPTH
     - P per partition
     - 8P
     - share
     - largest T for 85%
   * - 16
     - 7,310
     - 58,480
     - 91.6%
     - 10,320
   * - 32
     - 9,790
     - 78,320
     - 93.6%
     - 13,820
   * - 48
     - 12,270
     - 98,160
     - 94.8%
     - 17,320

The review's figure of 81% at 16 entries counted 2,048 top registers on the park path, which the top no
longer has, and fewer partition flops than the landing buffer and the kept park beats now need. Area,
not the share, limits ``HOLD_DEPTH``. The gated-share script computes the share from each
netlist.

Floorplan
---------

The outline is an L. Its bounding box is W wide and W/2 high, and the upper-right quarter is a notch that
holds the die's fabric crosspoint. The lower arm is W by W/4 and the upper-left arm W/2 by W/4. The die
area is a polygon of six points.

* Lower arm. The eight partitions stand in one row on the south edge, channel 0 at the west, with 12 um
  channels between them and 8 um at each end. A port strip about 7 um high between the partitions and
  the south edge holds the ``ddr<c>_`` port buffers. A street along the partitions' north edges carries
  the regional gates and their enable registers, the mclk and nclk trees, and part of the channel 4 to 7
  park and drain buses west to the inner corner.
* Upper-left arm. This is the bank field. ``wou_order``, ``wou_barrier`` and the bank controllers sit at
  the inner corner, which is the centre of the row. ``wou_apb`` sits at the west end, next to its pins.
* Pins. The ``ddr<c>_`` pins are on the south edge of the lower arm, channel 0 at the west, in the
  controllers' order. The ``axi<c>_`` pins are on the notch edges, channels 0 to 3 on the west-facing
  one and 4 to 7 on the south-facing one. APB, scan and ``test_mode`` are on the west edge, ``mclk`` and
  ``mrst_n`` at mid-south, ``nclk`` and ``nrst_n`` next to the inner corner, and ``pclk`` and
  ``prst_n`` on the west edge. In the partition only the ``ddr_`` pins are on the south edge, and every
  other pin is on the north edge.
* Layers. Partitions route on M1 to M5 with their supply pins on M5. The top routes on M1 to M7 and
  crosses partitions and macros on M6 (horizontal) and M7 (vertical).

The sizes follow from the partition. The row sets W = 8w + 7 x 12 + 2 x 8 = 8w + 100, and the arm
height W/4 must hold the partition, the port strip and a 30 um street, h + 37. So h = 2w - 12, and the
partition area at 58% fixes w.

.. list-table::
   :header-rows: 1

   * - item
     - plan basis (estimate)
     - bottom-up count (estimate)
   * - partition flops
     - 9,000 SDFHx1 at 0.3645 um2
     - 13,500 at 32 headers (see Gated-flop share)
   * - other partition cells
     - 17,000 at 0.09 um2
     - 17,000 at 0.09 um2
   * - partition cell area
     - 4,810 um2
     - 6,450 um2
   * - partition outline at 58%, h = 2w - 12
     - 68 x 124 um (57.0%)
     - 78 x 144 um (57.4%)
   * - row width W
     - 644 um
     - 724 um
   * - lower arm height W/4
     - 161 um = 124 + 7 + 30
     - 181 um = 144 + 7 + 30
   * - upper-left arm
     - 322 x 161 um
     - 362 x 181 um
   * - bounding box
     - 207,400 um2
     - 262,100 um2
   * - L
     - 155,500 um2
     - 196,600 um2

The plan's 9,000 flops leave little room for the drain buffer, the kept park beats and a W FIFO deep
enough for full rate, which alone come to about 6,000 flops. If the first synthesis confirms our count,
the box grows by about a quarter. These are estimates. The outline is computed again from the first
synthesis, scan-inserted and at 58%, and is fixed at RTL freeze, after which the bounding box becomes the
limit ``die_area_um2``.

The first synthesis at ``HOLD_DEPTH`` 16 gave 14,176 flops and 54,600 cells per partition and a
scan-inserted area of 9,089 um2, so the partition at 58% is 94.9 x 171.2 um. The row then sets
W = 859.7 um, the lower arm is 214.9 um high with a street of 37.3 um, the bounding box is
859.7 x 429.8 um (369,525 um2) and the L is 277,144 um2 (runs, top placement). The street was widened
later, and the outline below is the one fixed at RTL freeze.

Bank field
~~~~~~~~~~

A ``fakeram_256x128`` is 16.72 x 84.0 um (1,404 um2) with all 267 signal pins on one long edge, on M4,
and blockages on M1 to M4. With the 60 um street the upper-left arm is 477 x 239 um, so the sixteen
macros stand upright in one row. The pairs go west to east by channel, so channel 7, the farthest
partition, has the pair nearest the inner corner. The two macros of a pair face one pin channel of
25.3 um (``_lo`` mirrored with its pins east, ``_hi`` upright with its pins west), and the pair pitch
is 58.8 um.

The row stands 40 um above the street (``BANK_BAND_UM``), so every pin channel opens downward onto the
band and the street, where the park and drain wires arrive from the partitions. The top's logic and the
APB registers sit above the row and in the band.

The row first stood along the upper edge of the arm. Every park and drain wire then climbed another
150 um, and after global routing the drain read of channel 7 missed by 580 ps. Right on the street, the
channel 4 to 7 buses had no room to turn at the inner corner and global routing failed with 8.1% of the
die over capacity. With the 40 um band it finished, and the worst mclk path after the clock tree came
from -252 ps to -196 ps (runs, top bank row). A band of 80 um gave no further gain.

Inner corner
~~~~~~~~~~~~

Every wire from partitions 4 to 7 to the bank field or the ordering logic crosses the line x = W/2 inside
the lower arm, on a horizontal layer. Counted from the current partition ports, per channel:

.. list-table::
   :header-rows: 1

   * - group
     - wires per channel
   * - ``bank_`` park, acknowledgment, lines, drain requests and read data
     - 543
   * - ``ord_`` requests, grants, releases, events and credits
     - 51
   * - ``gate_``
     - 4
   * - scan in and out
     - 16
   * - total, channels 4 to 7
     - 4 x 614 = 2,456

The horizontal capacity at the cut, with our own assumptions for what cells, pins and straps leave:

.. list-table::
   :header-rows: 1

   * - where
     - layer
     - raw tracks
     - usable (assumed)
   * - 30 um street
     - M2, six signal tracks per 0.27 um row
     - 667
     - 200 (30%)
   * - 30 um street
     - M4, 48 nm pitch
     - 625
     - 438 (70%)
   * - 30 um street
     - M6, 64 nm pitch
     - 469
     - 375 (80%)
   * - over the partition row, 124 um
     - M6
     - 1,937
     - 1,550 (80%)

The street takes about 1,010 of the 2,456 wires, so about 1,450 run on M6 over partitions 4 to 7, which
fills 93% of the usable M6 there. That is too close. Each micrometre of street adds about 34 usable
tracks, and 4 um to W at a fixed partition shape. A 40 um street brings the M6 share down to 71%. The
street height is set from a global-route congestion map of the inner corner at the first top placement,
not guessed.

Repeaters. An unbuffered 300 um M6 run over the partitions has a slew of about 415 ps, beyond the slew
limit. Every wire over partitions 4 to 7 therefore gets a repeater stage in each 12 um channel it passes
(between 6 and 7, 5 and 6, 4 and 5, and 3 and 4 at the corner), so that no segment is longer than one
partition pitch of 80 um. With distributed RC the wire's share of the slew falls with the square of the
length, to about 30 ps per segment. The channel 7 and 6 buses and part of channel 5's take about 4,700
repeaters, which the top's cell count must carry (estimate). The channel between partitions 3 and 4 also
carries the mclk trunk.

The global routes after the first clock tree changed two parts of this (runs, top clock tree). Each
repeater is placed on a legal site in its channel and held there, because legalization had moved over
half of them to the port strip and the street. The stage at the corner stands in the street instead of
the channel between partitions 3 and 4, where every lane net had to come down to its lane inside
12 um. With the routed partition, which closes M1 to M5 over its whole area, a 30 um street overflowed
by 66,000 tracks, and a 60 um street by 4,900 with free tracks left. The street is therefore 60 um. With the
partition of 94.9 x 171.2 um this gives W = 954.7 um, a lower arm of 238.7 um with a street of 61.0 um,
a bounding box of 954.7 x 477.4 um (455,744 um2) and an L of 341,808 um2.

RTL freeze. The RTL is frozen, and with it the outline. The die is the L with the corners (0, 0),
(954.72, 0), (954.72, 238.68), (477.36, 238.68), (477.36, 477.36) and (0, 477.36) um. Its bounding box
is 954.72 x 477.36 um, 455,745 um2 (``die_area_um2``), and the L is 341,809 um2. The core is inset by
1.08 um on every side. From freeze on, an RTL change needs a reason from a report, a review or a failing
test, and is recorded in runs/.

Lanes. Only the channel 6 and 7 buses take lanes, about 1,060 of the 1,787 that M6 offers over the
partitions, and the lanes are handed out from the partitions' north edge down, channel 7 first. Their
bank pins stand on that edge, so the farthest buses climb least between lane and pin. With all three
buses spread over the whole band from the bottom up, channel 7's drain reads ran down to the port strip
and back, about 340 um more wire. With channel 5 on the lowest lanes, the channel between partitions 4
and 5 overflowed global routing. Channel 5's two stages therefore stand in the street, at the corner and
above the channel between partitions 4 and 5, where the street is nearly empty.

The fabric pins and port stages of channels 0 to 3 stand on the west-facing notch edge above the bank row,
one band each, channel 0 lowest, where no other logic stands. From each stage the wires run west on M6
above the row and down on M7 over the macros to the partition, in chains of SLVT BUFx16f about every
115 um, the first beside the stage for wires into the partition and the last beside the partition pin for
wires out of it. Channel 0's are about 520 um long. The stages of channels 4 to 7 stand at the top of the
street above their partitions.

Power
-----

Both levels use VDD and VSS.

* Partition. M1 and M2 rails under the rows, M3 and M5 straps, and the supply pins on M5 across the
  whole partition.
* Top. M6 straps over the partitions feed their M5 pins, and an M6 to M9 mesh carries the current from
  the bumps. The top's own rows have M1 and M2 rails tied up to the mesh. Over the partitions the M6
  straps come every 5.4 um, twice as dense as elsewhere, because the sign-off command draws each
  partition's power at one point, its centre, and every via into the partition's pins near that point
  counts.
* Bumps. We model the die's bumps as 16 um pads on M9 in a 50 um array for each rail, with VSS offset by
  half a pitch in both directions. Each pad feeds every M9 strap of its rail under it, at five points
  along each strap. These are the top's voltage sources, so the top is not fed from all its straps.
  Over the L there are 121 VDD and 117 VSS bumps (``flow/wou_top/power_sources.toml``, generated).
* Mesh. M8 and M9 carry only supply, so their straps are 2 um wide, the layers' widest, at a 6 um pitch
  for the pair. With 1.6 um straps every 10 um and one strap fed by each bump, the top dropped 3.1%.

The static IR-drop limit is 3% per rail. A cell in a partition sees the drop from the bump to the
partition pin plus the drop from the pin to the cell, so the levels share the limit: 0.8% for the
partition and 2.2% for the top. The partition's pins cover it densely, and its current travels a short
way. The top carries the whole current of the unit from the bumps to every partition pin and macro.
Each macro is taken at 5 mW, 80 mW for the sixteen, most of it in the bank field near the inner corner.

Constraints and crossings
-------------------------

Port budgets count from the mean clock arrival at the port registers, so the insertion delay of the
tree cancels. They apply in ``func`` only, with minimum delays of 0, ``BUFx2_ASAP7_75t_R`` drivers and
4 fF loads.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - left inside
   * - ``axi<c>_``
     - nclk
     - 450 ps
     - 1,000 - 30 - 450 = 520 ps
   * - ``ddr<c>_``
     - mclk
     - 440 ps
     - 1,111 - 35 - 440 = 636 ps
   * - ``apb_``
     - pclk
     - 5 ns
     - 10,000 - 300 - 5,000 = 4,700 ps

Every fabric port begins or ends at a register of its channel's port stage, a few um inside the notch
edge, so the top's constraints count the fabric budgets from the mean nclk arrival at the top's own
registers, as they do for the other ports. The flow holds the wires from each fabric input port through
its port buffers out of the general hold repair (60 ps, for the controller acknowledgments) and repairs
them afterwards with a margin of their own (5 ps) and delay cells alone, because small buffers there
cost setup that the port does not have to spare. The wire from a stage to its partition gets a whole
nclk cycle, less the partition's own input path, which its view limits to 289 ps, and the return paths
from the partition's clock pin to ``axi_awready``, ``axi_wready`` and ``axi_bvalid`` get the cycle less
the stage's select logic. The flat timing check times every port group from the mean arrival at its own
registers.

The partition's budgets follow from the top's and from the top wire to each partition pin. They stand
in the partition's own configuration. The fabric budgets were set again from the routed top
(``runs/fabric_ports.rst``); the others are the estimates made before the first top placement.

.. list-table::
   :header-rows: 1

   * - partition ports
     - outside delay (estimate)
     - basis
   * - ``axi_`` inputs
     - 681 ps
     - 450 ps, 200 ps for the top's repeated wire from the notch edge to partitions 0 and 1 (about
       460 um), and 31 ps of clock variation at the top, where the input delay launches on the late
       clock at the partition's nclk pin and the register captures on the early one
   * - ``axi_`` outputs
     - 785 ps
     - 450 ps and the same 200 ps of wire, plus the partition's mean register arrival of 166 ps, which
       the top's pin-referenced timing of an output does not give back, less the 31 ps of common clock
       path that it does (the partition routed on these budgets has 157 ps, so the top keeps 9 ps less
       than planned)
   * - ``ddr_``
     - 480 ps
     - 440 ps plus 40 ps for the 80 um from the south edge
   * - ``ord_zero_valid``
     - 926 ps
     - read at the top straight from the pins, in the barrier table's release check and both lookups, so
       the partition keeps 150 ps, its register at the pin, and the top the rest: on the routed top the
       path from partition 7 took 290 ps of wire and 500 ps of table and lookup logic
   * - ``ord_hq_free``
     - 926 ps
     - read at the top straight from the pins as a late select of the grant decision, so that a freed
       header's credit is granted in the free's cycle; the same 150 ps as ``ord_zero_valid``
   * - ``ord_``, ``gate_`` (mclk), ``bank_line``, ``bank_wack``, ``bank_wnack``, drain requests, ``bank_rdata_valid``, ``bank_rdata_rel``
     - 538 ps
     - registered at both ends, so the period less its uncertainty is split half and half; the top needs
       about 330 ps for 400 um of wire, setup and skew
   * - ``gate_wake`` (nclk)
     - 485 ps
     - half of the nclk period less its uncertainty
   * - ``bank_wdata``
     - 508 ps
     - 485 um to the inner corner (243 ps), five hold buffers at the macro (110 ps), macro setup with its
       10% derate (55 ps) and 100 ps of skew
   * - ``bank_wvalid``, ``bank_wline``, ``bank_wbeat``
     - 548 ps
     - as ``bank_wdata``, plus 40 ps through the bank controller's address mux
   * - ``bank_rdata``
     - 583 ps
     - macro clock to output with its 10% derate (240 ps), 243 ps of wire and 100 ps of skew

A first try with 900 ps outside on the registered ports left 176 ps inside. Synthesis then gave up on
the whole of mclk and the internal paths came out 140 ps short, so the registered ports share the period
half and half. The top wire is taken at 0.5 ps per um, an M6 run with a repeater every 80 um at SS.

Crossings:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - where
     - scheme
     - stages
     - event rate (conservative)
   * - nclk
     - mclk
     - partition
     - AW and W write pointers (Gray), B read pointer (Gray)
     - 3
     - 1 per nclk cycle, 1.0 GHz
   * - mclk
     - nclk
     - partition
     - AW and W read pointers (Gray), B write pointer (Gray)
     - 3
     - 1 per mclk cycle, 0.9 GHz
   * - nclk
     - mclk
     - top
     - ``gate_wake``
     - 3
     - 1.0 GHz
   * - mclk, nclk
     - nclk, mclk
     - partition
     - flush handshake (request into nclk, need and acknowledgment into mclk)
     - 3
     - 4 changes per reset, 4 Hz
   * - pclk
     - mclk
     - top
     - APB request, with the address and data held until the acknowledgment
     - 3
     - 2 changes per access, 50 MHz
   * - mclk
     - pclk
     - top
     - APB acknowledgment, with the read data held
     - 2
     - 50 MHz
   * - reset pins
     - own clock
     - both levels
     - ``wou_rstsync``
     - 2
     - 1 release per second

Every crossing path into a first stage, and every path from data held for a handshake, is bounded with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. The bound is 1.0 ns between nclk
and mclk and 1.111 ns between pclk and mclk. It keeps a Gray pointer's bits within one source period of each
other. The path from each synchronizer stage to the next is held to 265 ps (clock to output, wire and
setup) by a ``set_max_delay``, which keeps the resolution time below, in every ``wou_sync`` and
``wou_rstsync`` of both levels. The top's reset pins are bounded at 1.0 ns to every synchronizer. A
partition's ``mrst_n`` and ``nrst_n`` come from its port stage's nclk flops, so the partition times them as
nclk inputs, with recovery and removal at its nclk reset synchronizers, and the nclk to mclk bound covers
its mclk reset synchronizer.

The scan ports have one more exception. In func ``scan_en`` is 0, so a scan input reaches only the
unselected input of its chain's first flop, and no one samples a scan output. Setup is left out on
these ports in func (``set_false_path -setup``), because the chain of a far partition ends about 800 um
from the west edge, more than one nclk cycle of wire. Their hold checks stay, and shift times every
scan port against its own chain's clock at 10 ns.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

We use the model of "Sisyphus: A Flash Cartridge Prototype for the Nintendo Entertainment System Using
FPGA-Based Hardware Emulation", Section 3.2 (Signal Integrity for Digital Circuits), which gives
MTBF = e^(S/tau) / (W x Fc x Fd), with S the resolution time, tau the flop's time constant, W its
metastability window, Fc the destination clock frequency and Fd the rate of changes at the input.

There is no measured tau or W for the kit, so we assume conservative values for an ASAP7 flop at SS
(0.63 V, 100 C):

* tau = 20 ps. Flops in 16 to 7 nm-class processes resolve with tau of a few picoseconds at nominal
  supply, and tau grows fast as the supply approaches the threshold. At 10% below nominal and at the
  slow corner we take the top of a 10 to 20 ps range.
* W = 50 ps. This is the setup plus hold window of the kit's ``SDFHx1`` at SS for 40 ps slews (setup
  about 45 ps, hold under 10 ps), rounded up. The true window is narrower.

Synchronizer stages are plain flops off the scan chains. We take the timing of the slower ``SDFHx1``
for them (clock to output 120 ps, setup 45 ps), so the figures are conservative. Each stage-to-stage
path leaves S = T - 265 - u, where T is the destination period, 265 ps is the ``set_max_delay`` from one
stage to the next (clock to output, wire and setup), and u the setup uncertainty, taken as jitter. A
third stage adds a second such interval.

.. list-table::
   :header-rows: 1

   * - destination
     - S per interval
     - S / tau, 2 stages
     - S / tau, 3 stages
   * - mclk
     - 1,111 - 300 = 811 ps
     - 40.6
     - 81.1
   * - nclk
     - 1,000 - 295 = 705 ps
     - 35.3
     - 70.5
   * - pclk
     - 10,000 - 565 = 9,435 ps
     - 471.8
     -

.. list-table::
   :header-rows: 1

   * - crossing
     - count in the unit
     - MTBF each, 2 stages
     - MTBF each, chosen stages
   * - Gray pointers into mclk
     - 24
     - 9.1e9 s (290 years)
     - 3.7e27 s (3 stages)
   * - Gray pointers into nclk
     - 24
     - 4.5e7 s (1.4 years)
     - 9.2e22 s (3 stages)
   * - ``gate_wake``
     - 8
     - 9.1e9 s
     - 3.7e27 s (3 stages)
   * - handshake request into nclk
     - 8
     - 1.0e16 s
     - 2.1e31 s (3 stages)
   * - handshake need and acknowledgment into mclk
     - 16
     - 2.3e18 s
     - 9.2e35 s (3 stages)
   * - APB request into mclk
     - 1
     - 1.8e11 s
     - 7.4e28 s (3 stages)
   * - APB acknowledgment into pclk
     - 1
     - above 1e199 s
     - same (2 stages)
   * - reset synchronizers and views into mclk
     - 11
     - 9.1e18 s
     - same (2 stages)
   * - reset synchronizers and views into nclk
     - 32
     - 4.1e16 s
     - same (2 stages)
   * - reset synchronizer into pclk
     - 1
     - above 1e200 s
     - same (2 stages)

We require the unit's crossings together to exceed 10^7 years, so that three units per die in a fleet of
10^5 dies see one synchronizer failure in about 30 years. With two stages everywhere the unit would fail
about every 21 days, dominated by the 24 pointers into nclk. The numbers therefore demand three stages on
every synchronizer into mclk or nclk. Two stages remain into pclk, and in the reset synchronizers, whose
inputs change about once per second at most.

With the chosen stages the unit's MTBF is 1 / (sum of count / MTBF) = 1.3e15 s, about 4.1e7 years. The
32 nclk reset synchronizers dominate it, 16 in the partitions and 16 in the fabric port stages. The
die's three units give 4.3e14 s, about 1.4e7 years. At tau = 15 ps the unit reaches 5e12 years, and at
tau = 10 ps two stages everywhere would reach 1e14 years, so the third stage is the price of not having
a measured tau.

Scan
----

Every flop except those of the reset synchronizers and the synchronizer stages is on a scan chain, and
a chain stays within one clock domain. A chain through a synchronizer would give a stage a second load,
which the crossing structure does not allow, and no chain may end on a first stage.

* Each partition has 8 chains, split between mclk and nclk in proportion to their flops (five and three
  at the synthesis count). The top passes them to ``scan_in`` and ``scan_out`` bits 8c to 8c+7.
* The top has 16 chains of its own on bits 64 to 79: seven of equal length on mclk (bits 64 to 70), one
  on pclk (bit 71) and eight on nclk (bits 72 to 79), one for the flops of each fabric port stage. The
  stages' reset synchronizers stay off the chains. Scan ports are on the west edge. The flops are taken
  along a Hilbert curve over the die, so that each chain covers one compact patch of the top's logic.
* Flops are swapped to ``SDFH*`` by a database script after the floorplan and stitched by location after
  the first global placement, because the flow's own scan replacement fails on ASAP7. In the RTL the
  ``scan_out`` ports are tied low.
* ``SDFH*`` has only an inverted output, so every chain inverts once per flop, and the shift simulation
  expects that.
* ``scan_en`` and ``test_mode`` are constant in both modes, so timing repair leaves them alone. At the top
  each gets a buffer tree by location after global placement: clusters of at most 32 loads within
  40 um under a buffer, clusters of those buffers up to one root, and repeaters at most 80 um apart.
  Unbuffered, ``scan_en`` reached the partitions' pins with a slew of 5.75 ns.
* The clock gates are ``ICGx*`` with their test enable on ``test_mode``. The reset synchronizers pass the
  reset pin straight to the logic while ``test_mode`` is 1. After ``mrst_n`` in test mode the partition's
  mclk logic therefore starts its clear on the first mclk edge after the release, three nclk and two mclk
  edges sooner than in func (interface note, Readies after a reset).

Verification and sign-off
-------------------------

The protocol models come first: a message model of the partition and top contract and a pipeline model
of the top's table, at the smallest size at which requests collide (3 channels, 2 streams, 2 barrier
entries, counters of 2 bits). They check ownership of lines, data, order and freedom from deadlock, run
with ``make model``, and each counterexample becomes a directed bench case. A third model, of one
channel's pins, has the fabric, the fabric port stage and the partition's contract at its ``axi_``
ports, with both resets at any point, and checks the rules of Resets in the fabric port stages. A
SystemVerilog reference model of the interface note comes next, and the RTL after it.

The self-checking top-level testbench is written from the interface note by someone other than the RTL's
author. It instantiates ``wou_top`` as ``dut``, and the partition uses the same bench as ``dut.u_chan0``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained traffic on all eight channels, ``FIGURE throughput_gbps``, activity for power
   * - ``ordering``
     - streams spread over channels with random acknowledgment order, ``FIGURE release_cycles``
   * - ``allpark``
     - every write parks, half rate with one write per release (also with six AWs at each port) and with
       four writes per release, free lists and hold queues full
   * - ``errors``
     - malformed AWs and strobe faults on bypassed and parked writes, APB error counters
   * - ``backpressure``
     - random ``wready``, ``bready`` and AXI valid gaps, long drains with releases on the same channel,
       37 AWs without a B at a pin and W beats ahead of their AW
   * - ``mrst``
     - ``mrst_n`` alone in mid-traffic, one B per accepted AW, access in the first cycle after, and once
       in test mode
   * - ``nrst``
     - ``nrst_n`` alone mid-burst and with unoffered AWs queued, null writes, zero-strobe completion
   * - ``prst``
     - ``prst_n`` alone during and after an APB write, mclk configuration unchanged
   * - ``reset_min``
     - each reset at its minimum length, alone and together, from a random start state, in each cycle of
       a crossing transfer and released at every phase of mclk against nclk, with AWs, beats and Bs held
       in the fabric port stage at each cycle of the reset's start and end, and a second reset during
       the reopening
   * - ``gates``
     - idle channels close their gates, wake from AXI, from the top and from ``nrst_n`` (``GATE_STATUS``
       read across its fall), ``GATE_CTRL`` and ``GATE_IDLE``
   * - ``apb``
     - every register, unmapped offsets, read-only writes, access while ``mrst_n`` is held
   * - ``directed``
     - the review cases and each counterexample of the protocol models

Our own scripts cover what the sign-off command does not measure:

* Scan shift simulation through every chain, with the inversion per flop.
* Four-state simulation in which no control output is unknown after reset.
* Flat timing across both levels, with the gating check and the flat mclk skew.
* Trunk spread at the eight partition clock ports, at SS and FF.
* Gated-flop share from the netlist.
* SLVT share of at most 28% of cells.
* Partition utilization of 58% and channel widths of at most 12 um.
* Pin sides, macro orientation and routing layers (partition M1 to M5, top M1 to M7).

The hand-off views are the top GDS, the partition abstract (LEF, and Liberty for each corner), the SDC
for each mode and the pin map, all from one signed-off run (see Integration notes). The review's
cases and the runs that cover them are in Design review.
