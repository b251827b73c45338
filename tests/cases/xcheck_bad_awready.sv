// Extra top that holds axi5_awready unknown, as an output flop without reset would leave it.
module xcheck_bad_awready;
  initial force wou_xcheck_tb.dut.axi5_awready = 1'bx;
endmodule
