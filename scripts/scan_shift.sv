// Scan shift through every chain of a stitched netlist, with scan_en and test_mode held at 1.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  MAX_CHAINS = 128;
  localparam real PERIOD     = 10.0;

  logic                  clock = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  scan_shift_design u_design (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAINS
  int chains;
  int spacing;
  int length [MAX_CHAINS];
  int longest;

  // STREAM PHASES
  // Zeros flush the chains, then each chain gets one 1 at its own cycle, then 0011 repeated.
  // The ones are spaced wider than any two lengths differ, so two swapped chains can never
  // show their own lengths.
  int flush_end;
  int pattern_start;
  int total;

  function automatic logic drive(int chain, int edge_index);
    if (edge_index < flush_end) begin
      return 1'b0;
    end
    if (edge_index < pattern_start) begin
      return edge_index == flush_end + chain * spacing;
    end
    return ((edge_index - pattern_start + chain) >> 1) & 1;
  endfunction

  // RESULTS
  logic settled    [MAX_CHAINS];
  int   observed   [MAX_CHAINS];
  int   mismatches [MAX_CHAINS];
  int   unknowns   [MAX_CHAINS];
  int   first_bad  [MAX_CHAINS];

  initial begin
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("spacing=%d", spacing)) begin
      $display("SHIFT ERROR missing +chains or +spacing");
      $finish;
    end
    if (chains < 1 || chains > MAX_CHAINS) begin
      $display("SHIFT ERROR %0d chains, the bench takes 1 to %0d", chains, MAX_CHAINS);
      $finish;
    end
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $display("SHIFT ERROR no length for chain %0d", k);
        $finish;
      end
      longest = (length[k] > longest) ? length[k] : longest;
      settled[k] = 1'bx;
      observed[k] = -1;
      mismatches[k] = 0;
      unknowns[k] = 0;
      first_bad[k] = -1;
    end
    flush_end = longest + 2;
    pattern_start = flush_end + (chains - 1) * spacing + longest + 2;
    total = pattern_start + 2 * longest + 64;

    // SHIFT
    // Each pass samples scan_out and sets scan_in half a period before clock edge e. A bit that
    // the edge e takes into the first flop is seen at scan_out before edge e + length.
    for (int e = 0; e < total; e++) begin
      for (int k = 0; k < chains; k++) begin
        logic expected;
        if (e == flush_end + k * spacing) begin
          settled[k] = scan_out[k];
        end
        if (observed[k] < 0 && e > flush_end + k * spacing && e < pattern_start
            && scan_out[k] === !settled[k]) begin
          observed[k] = e - (flush_end + k * spacing);
        end
        if (e >= length[k]) begin
          expected = drive(k, e - length[k]) ^ length[k][0];
          if ($isunknown(scan_out[k])) begin
            unknowns[k]++;
          end
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_bad[k] < 0) begin
              first_bad[k] = e;
            end
          end
        end
        scan_in[k] = drive(k, e);
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    // REPORT
    for (int k = 0; k < chains; k++) begin
      $display("CHAIN %0d length %0d observed %0d polarity %b mismatches %0d unknown %0d first_bad %0d",
               k, length[k], observed[k], settled[k], mismatches[k], unknowns[k], first_bad[k]);
    end
    $display("SHIFT DONE %0d cycles", total);
    $finish;
  end

endmodule
