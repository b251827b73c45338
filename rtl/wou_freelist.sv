// Free lines of one channel's bank pair and their hand-out to parked writes.
module wou_freelist (
  input  logic       clk,
  input  logic       rst_n,

  // reservation made by a park grant
  input  logic       reserve_valid,
  input  logic [2:0] reserve_lines,    // 1 to 4
  input  logic       reserve_first,    // first write of a new barrier entry
  input  logic [4:0] reserve_barrier,
  input  logic       reserve_single,   // the write has one beat

  // line freed after its last read
  input  logic       free_valid,
  input  logic [6:0] free_line,

  // lines to the partition
  output logic       line_valid,
  output logic [6:0] line,

  // first line of a new barrier entry
  output logic       capture_valid,
  output logic [4:0] capture_barrier,
  output logic [6:0] capture_line,
  output logic       capture_single,

  // admission view
  output logic [7:0] lines_avail,      // free lines not promised to a grant
  output logic [2:0] records,          // reservations not yet fully served
  output logic       busy
);

  localparam int LINES = wou_pkg::LINES;
  localparam int GROUPS = LINES / 8;
  localparam int DEPTH = 4;

  // STATE
  logic [LINES-1:0] bitmap;            // 1 = line free
  logic [7:0]       avail;
  logic [2:0]       count;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       left      [DEPTH]; // lines still to send for a reservation
  logic             first     [DEPTH];
  logic [4:0]       barrier   [DEPTH];
  logic             single    [DEPTH];
  logic             started;           // head reservation has sent a line

  // LOWEST FREE LINE
  // Two-level search: a group of eight, then the line inside it, both as one-hot picks. The bitmap is
  // cleared from the picks, which are ready before the line number is encoded from them.
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;      // lowest group with a free line
  logic [7:0]        group_bits;
  logic [7:0]        bit_first;        // lowest free line in that group
  logic [3:0]        group_index;
  logic [2:0]        bit_index;
  logic [6:0]        pick;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bitmap[8*g +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && ((group_any & ((GROUPS'(1) << g) - GROUPS'(1))) == '0);
    end
    group_bits = '0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        group_bits = group_bits | bitmap[8*g +: 8];
        group_index = group_index | 4'(g);
      end
    end
    for (int b = 0; b < 8; b++) begin
      bit_first[b] = group_bits[b] && ((group_bits & ((8'd1 << b) - 8'd1)) == 8'd0);
    end
    bit_index = '0;
    for (int b = 0; b < 8; b++) begin
      if (bit_first[b]) begin
        bit_index = bit_index | 3'(b);
      end
    end
    pick = {group_index, bit_index};
  end

  // SEND ONE LINE PER CYCLE
  logic send;
  logic last;
  logic push;

  assign send = (count != 3'd0);
  assign last = send && (left[head] == 3'd1);
  assign push = reserve_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap <= '1;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (send && group_first[i / 8] && bit_first[i % 8]) begin
          bitmap[i] <= 1'b0;
        end else if (free_valid && (free_line == 7'(i))) begin
          bitmap[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line <= '0;
      capture_valid <= 1'b0;
      capture_barrier <= '0;
      capture_line <= '0;
      capture_single <= 1'b0;
    end else begin
      line_valid <= send;
      line <= pick;
      capture_valid <= send && first[head] && !started;
      capture_barrier <= barrier[head];
      capture_line <= pick;
      capture_single <= single[head];
    end
  end

  // RESERVATION QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      started <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        left[i] <= '0;
        first[i] <= 1'b0;
        barrier[i] <= '0;
        single[i] <= 1'b0;
      end
    end else begin
      if (push) begin
        left[tail] <= reserve_lines;
        first[tail] <= reserve_first;
        barrier[tail] <= reserve_barrier;
        single[tail] <= reserve_single;
        tail <= tail + 2'd1;
      end
      if (send && !last) begin
        left[head] <= left[head] - 3'd1;
      end
      if (last) begin
        head <= head + 2'd1;
      end
      if (send) begin
        started <= !last;
      end
      count <= count + 3'(push) - 3'(last);
    end
  end

  // PROMISED LINES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= 8'(LINES);
    end else begin
      avail <= avail - (reserve_valid ? {5'd0, reserve_lines} : 8'd0) + 8'(free_valid);
    end
  end

  assign lines_avail = avail;
  assign records = count;
  assign busy = send || line_valid;

  // CHECKS
  // Every reservation was admitted against the free count, so a line is always there to send.
  // Checked only once a reset has been seen, since a simulation from a random start state holds
  // none of them before its first reset edge
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      if (send) begin
        assert (bitmap != '0);
      end
      if (free_valid) begin
        assert (!bitmap[free_line]);
      end
      if (push) begin
        assert ((count < 3'(DEPTH)) || last);
      end
      if (reserve_valid) begin
        assert ({5'd0, reserve_lines} <= avail);
      end
    end
  end
`endif

endmodule
