// Regional clock gate controllers, one per channel partition.
module wou_clkctl (
  input  logic        clk,
  input  logic        rst_n,

  // partition sleep handshake
  input  logic [7:0]  gate_busy,
  input  logic [7:0]  gate_sleep_ack,
  input  logic [7:0]  gate_wake,       // nclk flops in the partitions
  output logic [7:0]  gate_sleep,

  // work the top still holds for a channel
  input  logic [7:0]  pending,
  input  logic        nclk_reset,      // view of nrst_n: the partitions must take part in it

  // configuration and status
  input  logic [7:0]  force_open,
  input  logic [11:0] idle_limit,
  output logic [7:0]  gate_closed,

  // regional gate enables
  output logic [7:0]  gate_enable
);

  localparam int CHANNELS = wou_pkg::CHANNELS;

  // INPUT REGISTERS
  logic [7:0] busy_in;
  logic [7:0] ack_in;
  logic [7:0] wake_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_in <= '0;
      ack_in <= '0;
    end else begin
      busy_in <= gate_busy;
      ack_in <= gate_sleep_ack;
    end
  end

  wou_sync #(
    .WIDTH  (CHANNELS),
    .STAGES (3)
  ) u_wake_sync (
    .clk      (clk),
    .async_in (gate_wake),
    .sync_out (wake_in)
  );

  // FORCED GATES
  // Two registers, because the APB copies sit at the far west end of the die and one wire across it
  // takes most of a cycle. The setting takes effect a cycle later, which nothing waits for.
  logic [7:0] force_far;
  logic [7:0] force_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_far <= '0;
      force_in <= '0;
    end else begin
      force_far <= force_open;
      force_in <= force_far;
    end
  end

  // IDLE LIMIT
  logic [11:0] limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 12'd8;
    end else begin
      limit <= (idle_limit < 12'd8) ? 12'd8 : idle_limit;
    end
  end

  // GATE CONTROLLERS
  // The limit is at least 8 cycles, longer than the 4-cycle round trip of gate_sleep and
  // gate_sleep_ack, so an acknowledgment left over from an earlier sleep has fallen before
  // gate_sleep rises again.
  logic [11:0] count [CHANNELS];
  logic [7:0]  idle;
  logic [7:0]  reached;                // the count has reached the limit
  logic [11:0] count_idle [CHANNELS];  // next count while idle
  logic [7:0]  enable_idle;            // next enable while idle

  assign idle = ~busy_in & ~wake_in & ~pending & ~force_in & ~{CHANNELS{nclk_reset}};

  // Everything is prepared from registers, because pending comes from across the top. Idle only
  // selects at the end.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      reached[c] = (count[c] >= limit);
      count_idle[c] = (gate_sleep[c] || reached[c]) ? count[c] : count[c] + 12'd1;
      enable_idle[c] = gate_enable[c] && !(gate_sleep[c] && ack_in[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '1;
      gate_sleep <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= '0;
      end
    end else begin
      gate_enable <= ~idle | enable_idle;
      gate_sleep <= idle & (gate_sleep | reached);
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= idle[c] ? count_idle[c] : 12'd0;
      end
    end
  end

  assign gate_closed = ~gate_enable;

  // CHECKS
  // Checked only once a reset has been seen, since a simulation from a random start state holds
  // none of them before its first reset edge
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!gate_enable[c]) begin
          assert (gate_sleep[c]);
        end
      end
    end
  end
`endif

endmodule
