Bench bring-up on the first RTL
===============================

The first complete RTL (partition at d4fdd77, top at d0ab8c0) passed 4 of the 12 bench runs. The bench
is written from the interface note, and every failure contradicted a sentence of it. Each fault below
was fixed at its cause and the runs were repeated in Verilator with ``make bench``.

Throughput
----------

The workload run measured 204.86 GB/s against the goal of 230.0::

    channel 0: 1114 beats out, wvalid in 1114 cycles, 1114 beats in, AW stalled 836 and W stalled 278 nclk cycles
    FIGURE throughput_gbps 204.86

204.86 is 8/9 of 230.4, so the controller ports idled one cycle in nine. With three-stage
synchronizers the W FIFO's pointer loop is about nine mclk cycles, and an 8-beat FIFO therefore sustains
eight beats in nine cycles. The room check in the ingress also held the FIFO at 8 entries when only its
depth parameter was raised. We made the depth a parameter of the room check and set the W FIFO to 16
beats (4,624 nclk flops per partition). The run then gave 230.42 GB/s.

Readies in mrst_n
-----------------

``axi<c>_awready`` and ``wready`` stayed high for up to three nclk cycles after ``mrst_n`` fell,
because the nclk side learnt of the reset through the flush handshake. The interface note keeps them low
while the mclk logic is in reset. The partition now has a reset synchronizer of ``mrst_n`` on nclk,
which asserts at once and closes both readies.

B after mrst_n
--------------

Two faults of the same handshake. An OKAY B could still be presented in the first nclk cycles after
``mrst_n`` fell, and an SLVERR B for an AW whose beats had not all arrived was presented before its last
W beat, which AXI forbids. The ingress now presents no OKAY once the nclk view of ``mrst_n`` is low, and
holds each SLVERR B until the oldest pending AW has all its beats (W follows AW order, so that is the
case when more AWs are pending than still owe beats). We also stated in the interface note that a B
already presented when the reset comes completes unchanged, as AXI requires.

Wrong data on parked writes
---------------------------

Seven runs saw a released write carry another write's beat, or a bank row that nothing had written::

    BENCH FAIL at 886.023 ns: ddr1 beat 2 of write 347 (channel 1, stream 0, seq 10, 8 beats, ...)
    has data 1490d320..., the data of beat 0 of write 366 (channel 1, stream 9, seq 20, 3 beats, ...)

In the hold queue the line count of a header slot was read from the slot's previous owner in the cycle
in which the slot was made again. The first park beat of the new write then took a row of the old
write's lines. A slot made in the cycle now reads as having no lines. After the fix all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - runs passing
     - 4 of 12
     - 12 of 12
   * - ``throughput_gbps``
     - 204.86
     - 230.42
   * - ``release_cycles``
     - 8
     - 8

What was not run: the bench on netlists, coverage, and the mutant check (started after this record).
