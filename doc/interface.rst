Interface of the write-ordering unit
=====================================

The write-ordering unit (``wou_top``) takes no-snoop DMA writes from the die's fabric on eight AXI4
write slaves and hands them to eight DDR5 subchannel controllers. A stream's writes become visible in
sequence order, even where consecutive writes of the stream go to different channels. This note gives
what can be seen at the ports and registers, which is what the testbench checks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed by it
   * - ``mclk``
     - 1.111 ns (900 MHz)
     - ``ddr<c>_*``
   * - ``nclk``
     - 1.000 ns (1.0 GHz)
     - ``axi<c>_*``
   * - ``pclk``
     - 10.0 ns (100 MHz)
     - ``apb_*``

The three clocks are asynchronous to each other. Each has its own active-low reset (``mrst_n``,
``nrst_n``, ``prst_n``), which may be asserted at any time and is released without regard to the
other clocks. At power-up all three are asserted together, with every clock running. Whenever
``mrst_n`` is asserted, nclk must run at its period, because the partitions take ``mrst_n`` from their
fabric port stages on nclk. In scan shift all
three clocks run at 100 MHz.

Ports
-----

``c`` runs from 0 to 7. Directions are seen from the unit.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``axi<c>_awvalid``, ``axi<c>_awready``
     - in, out
     - 1, 1
     - nclk
     - AW handshake
   * - ``axi<c>_awid``
     - in
     - 8
     - nclk
     - returned as ``bid``
   * - ``axi<c>_awaddr``
     - in
     - 40
     - nclk
     - byte address of the first beat; bits 4:0 are ignored
   * - ``axi<c>_awlen``
     - in
     - 8
     - nclk
     - beats minus one, 0 to 7
   * - ``axi<c>_awsize``
     - in
     - 3
     - nclk
     - must be 5 (32 bytes)
   * - ``axi<c>_awburst``
     - in
     - 2
     - nclk
     - must be 1 (INCR)
   * - ``axi<c>_awuser``
     - in
     - 14
     - nclk
     - ``{seq[7:0], stream[5:0]}``
   * - ``axi<c>_wvalid``, ``axi<c>_wready``
     - in, out
     - 1, 1
     - nclk
     - W handshake
   * - ``axi<c>_wdata``, ``axi<c>_wstrb``, ``axi<c>_wlast``
     - in
     - 256, 32, 1
     - nclk
     - write beat
   * - ``axi<c>_bvalid``, ``axi<c>_bready``
     - out, in
     - 1, 1
     - nclk
     - B handshake
   * - ``axi<c>_bid``, ``axi<c>_bresp``
     - out
     - 8, 2
     - nclk
     - response, 0 (OKAY) or 2 (SLVERR)
   * - ``ddr<c>_wvalid``, ``ddr<c>_wready``
     - out, in
     - 1, 1
     - mclk
     - beat handshake to the controller
   * - ``ddr<c>_waddr``
     - out
     - 35
     - mclk
     - address bits 39:5 of this beat
   * - ``ddr<c>_wdata``, ``ddr<c>_wstrb``
     - out
     - 256, 32
     - mclk
     - beat data and byte strobes
   * - ``ddr<c>_wlast``
     - out
     - 1
     - mclk
     - last beat of a write
   * - ``ddr<c>_wtag``
     - out
     - 6
     - mclk
     - tag of the write, the same on all its beats
   * - ``ddr<c>_ackvalid``, ``ddr<c>_acktag``
     - in
     - 1, 6
     - mclk
     - the controller has made the tagged write visible
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - pclk
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - pclk
     - byte address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - read data, ready and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - all
     - scan shift enable; test mode (clock gates pass the clock)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80, 80
     - all
     - scan chains: bits 8c to 8c+7 are partition c's, bits 64 to 79 the top's own
   * - ``mclk``, ``nclk``, ``pclk``
     - in
     - 1
     -
     - clocks
   * - ``mrst_n``, ``nrst_n``, ``prst_n``
     - in
     - 1
     -
     - resets, active low, asynchronous

In functional mode ``scan_en`` and ``test_mode`` are 0, and ``scan_out`` carries no function. A tester
samples the scan outputs only in scan shift.

Writes
------

A write is an AXI4 INCR burst of 1 to 8 beats of 32 bytes that does not cross a 256-byte boundary
(``awaddr[7:5] + awlen <= 7``). Beat ``k`` of a write goes to address ``awaddr[39:5] + k``, and the strobes select its bytes, so
``awaddr[4:0]`` is ignored. Only the
first and the last beat may have partial strobes. A beat in between with ``wstrb`` other than all
ones is a strobe fault. The W beats on a port follow the order of the AWs on that port, as AXI4 requires;
a W beat may arrive before its AW.

A write is malformed when ``awsize`` is not 5, ``awburst`` is not 1, ``awlen`` is over 7, or the burst
crosses a 256-byte boundary. Its beats are taken up to ``wlast`` and dropped, it never reaches a
controller, and its B is SLVERR. It still counts in its stream's sequence, so that the stream goes on.

Where a strobe fault is found on beat ``k``, beat ``k`` and every later beat of that write reach the
controller with ``wstrb`` of zero, and the write's B is SLVERR. Beats before ``k`` may already have
been written. The write still counts as written for the order of its stream.

Each accepted AW gets exactly one B, on its own port, in AW order, with ``bid`` equal to ``awid``.
B is sent once the write has been admitted by the ordering logic and its last beat has been taken.
A B does not wait for the controller's acknowledgment.

Every malformed AW and every strobe fault is counted in an APB register (``ERR_AW``, ``ERR_STRB``).
``ERR_AW`` also counts the AWs that ``nrst_n`` withdraws from a port's stage (see Resets).

Each port takes AWs and W beats into a buffer of two entries each and returns Bs through a third, in
its fabric port stage. The following hold at the pins:

* With ``bready`` low, a port takes AWs until 37 of them have had no B handshake, and then keeps
  ``awready`` low until a B handshake. It takes all 37 when the beats of each write arrive and the
  ordering logic admits the writes. ``awready`` may also fall earlier, for example while admission
  waits.
* ``wready`` does not wait for an AW. A port takes up to two W beats ahead of their AW, and a further
  beat waits until that AW has been taken and passed on.
* The stage adds one nclk cycle in each direction: an AW or beat goes on one cycle after the pin takes
  it, and a B reaches the pin one cycle after the partition presents it.

Order
-----

A write carries its stream ``s`` (64 streams) and sequence number ``n`` (8 bits, wrapping) in ``awuser``.
The unit guarantees the following, for every stream.

* Write (s, n) appears on its controller port only after every earlier write of s that went to
  another channel has been acknowledged by that channel's controller.
* Earlier writes of s on the same channel have all their beats accepted on that port before the
  first beat of (s, n) appears.
* A write's beats appear in address order, with ``wlast`` on the last one. No other write's beat comes
  between them, though ``ddr<c>_wvalid`` may be low between them.

Where requests meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two writes of one stream, on any channels
     - sequence order, by the rules above
   * - writes of different streams, on one channel or on several
     - the order is free
   * - writes of different streams to one address
     - the order is free; the stream of each write says what its writer needs
   * - a malformed write or one with a strobe fault, and later writes of its stream
     - the later writes go on in sequence order; the faulty write holds no one up
   * - two acknowledgments in one cycle on different channels
     - both are taken
   * - a tag
     - not reused on its channel until the controller has acknowledged it
   * - a released write and a new write on one channel
     - the released write of the same stream goes first; other streams are free
   * - an APB write of ``GATE_CTRL`` and traffic on that channel
     - the new setting takes effect within 20 mclk cycles of the APB access's end; no transfer is lost

Latency and rate
----------------

* When an acknowledgment on one channel completes the set that a parked write waited for, and the
  target port is ready, has no drain in progress and its drain buffer has room, the released write's
  first 64-byte line is on the target port within 8 mclk cycles. That line is the write's first two
  beats (its only beat if it has one), wherever the write starts in its 256-byte block. Cycle 0 is the
  cycle in which ``ddr<c'>_ackvalid`` is high, and the line's last beat is accepted in cycle 8 or
  earlier.
* Each channel moves one beat per mclk cycle in and out when its writes do not park, so the unit
  carries 8 x 32 B x 900 MHz = 230.4 GB/s. A channel whose writes all park runs at half that rate.
  The delivered unit falls short of it with one-beat writes in two cases: where every second write of
  each stream parks and the fabric keeps only six AWs at each port (0.490 beats per cycle), and where
  eight writes share each release (0.43).

APB registers
-------------

Every access takes at least four pclk cycles after the setup phase: ``apb_pready`` is low while the
access is passed to mclk and back. A read returns its register's value at an mclk edge between the setup
phase and ``apb_pready``. Bits outside the listed fields read as zero and ignore writes. Any offset not
in the table, including one with ``apb_paddr[1:0]`` not zero, is unmapped. An access that mclk has not
answered when ``mrst_n`` is asserted waits with ``apb_pready`` low until mclk has left reset, and is
carried out then. One that mclk answered before the reset completes with that answer, and its
``apb_pready`` can rise while ``mrst_n`` is low, up to three pclk cycles after the fall (four in silicon,
where the acknowledgment's synchronizer can take an edge more). Unmapped offsets read as zero and answer
with ``apb_pslverr``; a write to a read-only register is ignored and answered with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x574F_0001
     - fixed identification
   * - 0x004
     - ``GATE_CTRL``
     - RW
     - 0x0000_0000
     - bits 7:0 hold channel c's regional clock gate open
   * - 0x008
     - ``GATE_IDLE``
     - RW
     - 0x0000_0040
     - bits 11:0: idle mclk cycles before a channel's gate closes (values below 8 act as 8)
   * - 0x00C
     - ``GATE_STATUS``
     - RO
     - 0x0000_0000
     - bits 7:0: channel c's gate is closed
   * - 0x010
     - ``ERR_AW``
     - RO
     - 0
     - bits 15:0: malformed AWs on all ports and AWs withdrawn from a port's stage by ``nrst_n``,
       saturating
   * - 0x014
     - ``ERR_STRB``
     - RO
     - 0
     - bits 15:0: writes with a strobe fault on all ports, each counted once however many of its beats
       are faulty, saturating
   * - 0x018
     - ``ERR_CLEAR``
     - WO
     -
     - writing 1 to bit 0 clears ``ERR_AW`` and ``ERR_STRB``; reads as zero, without ``apb_pslverr``

The mclk copies of ``GATE_CTRL`` and ``GATE_IDLE`` take a written value within 20 mclk cycles of the
access's end.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``mrst_n``
     - 20 ns
     - Drops all ordering state, hold queues, free lists and tags. Writes accepted but not yet
       acknowledged by a controller are lost, as they are in the controller, which shares this reset.
       Every accepted AW whose B has not yet been presented is answered with SLVERR, in AW order, and
       its beats are taken up to ``wlast`` and dropped. As AXI requires, each such B follows the write's
       last W beat. This includes an AW that the port still held in its stage, whose SLVERR comes after
       the Bs of the AWs before it, and a B that the port held but had not presented, OKAY before the
       reset. A B that is already presented (``bvalid`` high) when the reset reaches the port completes
       unchanged. W beats taken ahead of an AW are kept for that AW. ``ddr<c>_wvalid`` stays low while
       the mclk logic is in reset, and ``awready`` and ``wready`` from the fall of ``mrst_n`` until the
       edge given below. The configuration returns to its reset values, and ``ERR_AW`` and ``ERR_STRB``
       are cleared with it.
   * - ``nrst_n``
     - 20 ns
     - Resets the AXI side. ``bvalid`` stays low while it is held, and ``awready`` and ``wready``
       until the edge given below. An accepted AW that was not yet offered for admission becomes a null
       write: it advances its stream and is never sent. This includes an AW that the port still held in
       its stage (at most two per port), which is also counted in ``ERR_AW``. One already offered is
       sent, and beats that will not arrive are sent with zero strobes up to ``wlast``. An AW counts as
       offered once its own write, or a later write of its port, has put a beat on a controller port,
       and before then either outcome may occur. No B is sent
       for any AW accepted before the reset, and W beats taken before it are dropped, those taken ahead
       of an AW included. The fabric keeps its stream numbering across it.
   * - ``prst_n``
     - 40 ns
     - Returns the APB side to reset. An access in progress is dropped, and a write that it cuts short
       may or may not take effect. ``ERR_AW`` and ``ERR_STRB`` keep their counts, and each mclk copy of
       the configuration keeps its value until an APB write to its own register. A reset never makes a
       configuration write.

The minimum lengths are derived in the specification (Resets). No port takes a transfer while the logic
behind it is in reset, and a port opens again only after its partition has. A transfer may come in the
first cycle in which its ready is high.

Where both resets overlap, or one comes while the ports reopen after the other, each applies its own
rule to the AWs accepted before it. An AW that both find in a port's stage gets no B, and its sequence
number is given up with the ordering state, as after ``mrst_n``.

Readies after a reset
~~~~~~~~~~~~~~~~~~~~~

After ``mrst_n`` or ``nrst_n`` each partition empties its FIFOs between nclk and mclk with a handshake
that ends after the release, and its own ``awready`` rises on a fixed nclk edge. A partition takes its
resets from its port's stage, which releases them on the 3rd nclk edge after the pin. We count edges of
each clock from the release of the pin, the first edge after it being edge 1. The mclk side starts a
clear on the mclk edge below, and the clear takes 4 mclk edges. The partition is ready on the 4th nclk
edge after the last of them, the port's ``awready`` and ``wready`` rise on the 5th, and the first AW can
be taken on the 6th.

.. list-table::
   :header-rows: 1

   * - reset
     - the clear starts on
     - first AW taken on nclk edge (1.111 and 1.000 ns)
   * - ``mrst_n`` alone
     - mclk edge 3 after nclk edge 3 after the release
     - 15 or 16 after the release
   * - ``nrst_n`` alone
     - mclk edge 4 after nclk edge 10 after the release
     - 23 or 24 after the release
   * - both, overlapping
     - the later of the two, each counted from its own release
     - as the reset that sets the clear

The last column depends on the phase of mclk against nclk at the release. The rules that go with it:

* ``wready`` rises on the edge of the table, and ``awready`` with it, unless a case below holds.
* ``awready`` stays low while 37 AWs wait for their B.
* A port's stage keeps AWs only while the partition cannot take them (32 AWs waiting for their B in the
  partition, or its AW FIFO full). An AW taken on the last edge before a reset still goes on to the
  partition on the reset's first edge. Where the stage held two AWs when ``nrst_n`` came, ``awready``
  rises one edge later than the table and ``wready`` two edges later. Where it held two when ``mrst_n``
  came, ``awready`` rises on the edge after the first of them has been answered, which waits for that
  write's last beat.
* After ``mrst_n`` alone, where a port had taken two beats ahead of an AW that it had not yet taken,
  ``wready`` rises only after that AW has been taken and passed on.
* After ``mrst_n`` alone, where a port's partition held 32 AWs that still owed beats, ``wready`` rises
  on the edge of the table and ``awready`` only after the first of their Bs. Where those 32 had all
  their beats and wait for Bs that a port with ``bready`` low cannot take, both rise only after a B
  handshake.
* After ``nrst_n`` alone, the edge holds for a channel that had presented the B of every AW it accepted
  before the reset. A channel that still holds such writes first completes them, which can wait on the
  controllers, and its readies rise later, never earlier.
* A reset is at least its minimum length. One that comes before the readies of the last reset have
  risen, or while AWs from it are still held in a port's stage, delays them, never brings them earlier,
  and applies its own rules to those AWs.
* The counts take a synchronizer to pass a level on the first edge after it changes, as a simulation
  does. In silicon a level that changes close to an edge can take one edge more, at each of the two
  crossings.

``prst_n`` does not touch the AXI side. An APB access may start in the first pclk cycle after
``prst_n``'s release, and one that starts while ``mrst_n`` holds mclk in reset waits with ``apb_pready``
low.

What the unit needs from its neighbours
---------------------------------------

The fabric:

* numbers each stream's writes ``0, 1, 2, ...`` (modulo 256) over all eight ports together;
* presents write (s, n+1) on any port no earlier than the nclk cycle whose edge takes the AW of (s, n);
* after ``mrst_n``, sends a stream's second write only after the B of its first one. Where ``nrst_n``
  takes that B away, it waits until the port that took the first write has raised ``awready`` after the
  reset, and then treats its next write of the stream as the first;
* keeps its numbering across ``nrst_n``;
* keeps at most 128 writes of one stream without a B handshake, over all ports together, so that the
  numbers of the writes that wait stay apart from those of the writes that have passed.

The controller:

* shares ``mrst_n`` with the unit;
* acknowledges each write once, by its tag, in any order, and only after its last beat;
* may hold ``wready`` low for any number of cycles.
