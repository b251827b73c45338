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

  // Forced gates: registered here, because the APB copies sit at the far west end of the die
  logic [7:0] force_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_in <= '0;
    end else begin
      force_in <= force_open;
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

  assign idle = ~busy_in & ~wake_in & ~pending & ~force_in & ~{CHANNELS{nclk_reset}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= '1;
      gate_sleep <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!idle[c]) begin
          count[c] <= '0;
          gate_sleep[c] <= 1'b0;
          gate_enable[c] <= 1'b1;
        end else if (!gate_sleep[c]) begin
          if (count[c] >= limit) begin
            gate_sleep[c] <= 1'b1;
          end else begin
            count[c] <= count[c] + 12'd1;
          end
        end else if (ack_in[c]) begin
          gate_enable[c] <= 1'b0;
        end
      end
    end
  end

  assign gate_closed = ~gate_enable;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!gate_enable[c]) begin
          assert (gate_sleep[c]);
        end
      end
    end
  end

endmodule
