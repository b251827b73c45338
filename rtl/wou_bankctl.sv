// Arbitration of one channel's single-port bank pair between release reads, drain reads and park writes.
module wou_bankctl (
  input  logic       clk,
  input  logic       rst_n,

  // park beat at the partition's pins, straight to the macros
  input  logic       park_valid,
  input  logic [6:0] park_line,
  input  logic       park_beat,
  output logic       park_ack,
  output logic       park_nack,

  // drain read request at the partition's pins
  input  logic       drain_valid,
  input  logic [6:0] drain_line,
  input  logic       drain_beat,
  input  logic       drain_free,

  // release read decided by the barrier table in this cycle
  input  logic       release_read,
  input  logic [6:0] release_line,

  // macro port of the pair
  output logic       macro_enable,
  output logic       macro_write,
  output logic [7:0] macro_address,

  // qualifiers of the macro output, in the cycle the data is there
  output logic       read_valid,
  output logic       read_release,

  // line back to the free list
  output logic       free_valid,
  output logic [6:0] free_line,

  output logic       busy
);

  // The partition keeps at most four drain reads outstanding.
  localparam int DEPTH = 4;

  // DRAIN REQUEST INPUT REGISTER
  logic       request_valid;
  logic [6:0] request_line;
  logic       request_beat;
  logic       request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_line <= drain_line;
    request_beat <= drain_beat;
    request_free <= drain_free;
  end

  // DRAIN REQUEST QUEUE
  logic [2:0] count;
  logic [1:0] head;
  logic [1:0] tail;
  logic [6:0] queue_line [DEPTH];
  logic       queue_beat [DEPTH];
  logic       queue_free [DEPTH];

  logic       drain_ready;
  logic       from_register;           // queue empty: serve the input register directly
  logic [6:0] next_line;
  logic       next_beat;
  logic       next_free;

  assign drain_ready = (count != 3'd0) || request_valid;
  assign from_register = (count == 3'd0);
  assign next_line = from_register ? request_line : queue_line[head];
  assign next_beat = from_register ? request_beat : queue_beat[head];
  assign next_free = from_register ? request_free : queue_free[head];

  // SLOT OWNER FOR THE NEXT CYCLE
  logic       slot_park;               // current cycle belongs to park beats
  logic       slot_read;               // current cycle reads address
  logic       slot_release;            // the read is a release read
  logic       slot_free;               // the read frees its line
  logic [7:0] address;
  logic       beat1_pending;           // second beat of a release read
  logic [6:0] beat1_line;
  logic       last_drain;
  logic       park_seen;               // a park beat was at the pins last cycle

  logic       choose_drain;
  logic       pop;

  assign park_seen = park_ack || park_nack;
  assign choose_drain = drain_ready && (!park_seen || !last_drain);

  // The release read arrives late in the cycle, so it only steers the last mux into each register.
  assign pop = choose_drain && !beat1_pending && !release_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_park <= 1'b0;
      slot_read <= 1'b0;
      slot_release <= 1'b0;
      slot_free <= 1'b0;
      beat1_pending <= 1'b0;
      last_drain <= 1'b0;
    end else if (release_read) begin
      slot_park <= 1'b0;
      slot_read <= 1'b1;
      slot_release <= 1'b1;
      slot_free <= 1'b0;
      beat1_pending <= 1'b1;
    end else if (beat1_pending) begin
      slot_park <= 1'b0;
      slot_read <= 1'b1;
      slot_release <= 1'b1;
      slot_free <= 1'b1;
      beat1_pending <= 1'b0;
    end else begin
      slot_park <= !choose_drain;
      slot_read <= choose_drain;
      slot_release <= 1'b0;
      slot_free <= choose_drain && next_free;
      last_drain <= choose_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (release_read) begin
      address <= {release_line, 1'b0};
      beat1_line <= release_line;
    end else if (beat1_pending) begin
      address <= {beat1_line, 1'b1};
    end else begin
      address <= {next_line, next_beat};
    end
  end

  // QUEUE UPDATE
  logic push;

  assign push = request_valid && !(from_register && pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop && !from_register) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop && !from_register);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_line[tail] <= request_line;
      queue_beat[tail] <= request_beat;
      queue_free[tail] <= request_free;
    end
  end

  // MACRO PINS
  // The park address and data come straight from the partition's register.
  logic park_write;

  assign park_write = slot_park && park_valid;
  assign macro_enable = slot_read || park_write;
  assign macro_write = park_write;
  assign macro_address = slot_park ? {park_line, park_beat} : address;

  // ACKNOWLEDGMENT AND READ QUALIFIERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_ack <= 1'b0;
      park_nack <= 1'b0;
      read_valid <= 1'b0;
      read_release <= 1'b0;
    end else begin
      park_ack <= park_write;
      park_nack <= !slot_park && park_valid;
      read_valid <= slot_read;
      read_release <= slot_release;
    end
  end

  // FREE AFTER THE LAST READ OF A LINE
  assign free_valid = slot_read && slot_free;
  assign free_line = address[7:1];

  assign busy = drain_ready || slot_read || beat1_pending || park_ack || park_nack || read_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push) begin
        assert (count < 3'(DEPTH));
      end
      if (release_read) begin
        assert (!beat1_pending);
      end
    end
  end

endmodule
