// Sequence tracker: per-stream count of bypassed and released writes not yet acknowledged, and zero events.
module wou_seqtrk (
  input  logic       clk,
  input  logic       rst_n,

  // RAISES
  input  logic       bypass_valid,
  input  logic [5:0] bypass_stream,
  input  logic       release_valid,
  input  logic [5:0] release_stream,
  input  logic [5:0] release_count,

  // ACKNOWLEDGMENTS (cycle 1)
  input  logic       ack_valid,
  input  logic [5:0] ack_stream,

  // ZERO EVENTS
  output logic       ord_zero_valid,
  output logic [5:0] ord_zero_stream,

  output logic       idle
);

  // At most 64 tags, 8 queued bypass writes and 48 released headers can be outstanding per stream
  localparam int CW = 7;

  logic [CW-1:0] count [64];
  logic [63:0]   count_is_one;
  logic [63:0]   count_is_two;

  // PENDING UPDATES
  // Every change reaches its counter one cycle after it arrives. The zero decision of an acknowledgment
  // looks at the counts with the pending changes applied, so the events leave exactly as without the stage.
  // The targets wait decoded, which keeps the decoders off the counter adders.
  logic          bypass_pending;
  logic [5:0]    bypass_pending_stream;
  logic          release_pending;
  logic [5:0]    release_pending_stream;
  logic [CW-1:0] release_pending_count;
  logic          ack_pending;
  logic [5:0]    ack_pending_stream;
  logic [63:0]   bypass_hit;
  logic [63:0]   release_hit;
  logic [63:0]   ack_hit;
  logic [63:0]   bypass_decoded;
  logic [63:0]   release_decoded;
  logic [63:0]   ack_decoded;

  always_comb begin
    bypass_decoded = '0;
    release_decoded = '0;
    ack_decoded = '0;
    bypass_decoded[bypass_stream] = bypass_valid;
    release_decoded[release_stream] = release_valid;
    ack_decoded[ack_stream] = ack_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_pending <= 1'b0;
      release_pending <= 1'b0;
      ack_pending <= 1'b0;
      bypass_hit <= '0;
      release_hit <= '0;
      ack_hit <= '0;
    end else begin
      bypass_pending <= bypass_valid;
      release_pending <= release_valid;
      ack_pending <= ack_valid;
      bypass_hit <= bypass_decoded;
      release_hit <= release_decoded;
      ack_hit <= ack_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_valid) begin
      bypass_pending_stream <= bypass_stream;
    end
    if (release_valid) begin
      release_pending_stream <= release_stream;
      release_pending_count <= CW'(release_count);
    end
    if (ack_valid) begin
      ack_pending_stream <= ack_stream;
    end
  end

  // COUNTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        count[i] <= '0;
      end
      count_is_one <= '0;
      count_is_two <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        logic [CW-1:0] addend;
        logic [CW-1:0] sum;
        addend = release_hit[i] ? release_pending_count : '0;
        if (bypass_hit[i] && !ack_hit[i]) begin
          addend = addend + 1'b1;
        end else if (ack_hit[i] && !bypass_hit[i]) begin
          addend = addend - 1'b1;
        end
        sum = count[i] + addend;
        count[i] <= sum;
        count_is_one[i] <= (sum == CW'(1));
        count_is_two[i] <= (sum == CW'(2));
      end
    end
  end

  // ZERO EVENTS
  logic raised;
  logic zero_now;

  assign raised = (bypass_valid && (bypass_stream == ack_stream))
                  || (bypass_pending && (bypass_pending_stream == ack_stream))
                  || (release_valid && (release_stream == ack_stream))
                  || (release_pending && (release_pending_stream == ack_stream));

  assign zero_now = ack_valid && !raised
                    && ((ack_pending && (ack_pending_stream == ack_stream)) ? count_is_two[ack_stream]
                                                                            : count_is_one[ack_stream]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_zero_valid <= 1'b0;
    end else begin
      ord_zero_valid <= zero_now;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_now) begin
      ord_zero_stream <= ack_stream;
    end
  end

  assign idle = !ord_zero_valid && !bypass_pending && !release_pending && !ack_pending;

  // INVARIANTS
  // Checked only once a reset has been seen, since a simulation from a random start state holds
  // none of them before its first reset edge
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      if (ack_pending && !bypass_hit[ack_pending_stream] && !release_hit[ack_pending_stream]) begin
        assert (count[ack_pending_stream] != '0);
      end
      if (release_valid) begin
        assert (release_count != '0);
      end
      if (release_pending) begin
        assert ({1'b0, count[release_pending_stream]} + {1'b0, release_pending_count} < {1'b0, {CW{1'b1}}});
      end
    end
  end
`endif

endmodule
