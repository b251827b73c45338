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
  // The slot registers are loaded as if no release read came, and the release read, which arrives late
  // from the barrier table, is only registered. In the next cycle it takes the slot over at the macro
  // pins. A drain read loaded in the same cycle is not lost, because the release read also kept it in
  // the queue.
  logic       slot_park;               // cycle belongs to park beats, unless a release read takes it
  logic       slot_read;               // cycle reads address
  logic       slot_release;            // the read is the second beat of a release read
  logic       slot_free;               // the read frees its line
  logic [7:0] address;
  logic       release_slot;            // cycle reads the first beat of a release read
  logic       release_macro;           // copy of release_slot for the macro pins alone
  logic [6:0] release_held;            // its line
  logic       last_drain;
  logic       park_seen;               // a park beat was at the pins last cycle

  logic       choose_drain;
  logic       pop_drain;               // pop unless a release read takes the slot

  assign park_seen = park_ack || park_nack;
  assign choose_drain = drain_ready && (!park_seen || !last_drain);
  assign pop_drain = choose_drain && !release_slot;

  logic       park_next;
  logic       read_next;
  logic       release_next;
  logic       free_next;
  logic       last_next;
  logic [7:0] address_next;

  always_comb begin
    if (release_slot) begin
      park_next = 1'b0;
      read_next = 1'b1;
      release_next = 1'b1;
      free_next = 1'b1;
      last_next = last_drain;
      address_next = {release_held, 1'b1};
    end else begin
      park_next = !choose_drain;
      read_next = choose_drain;
      release_next = 1'b0;
      free_next = choose_drain && next_free;
      last_next = choose_drain;
      address_next = {next_line, next_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_park <= 1'b0;
      slot_read <= 1'b0;
      slot_release <= 1'b0;
      slot_free <= 1'b0;
      release_slot <= 1'b0;
      release_macro <= 1'b0;
      last_drain <= 1'b0;
    end else begin
      slot_park <= park_next;
      slot_read <= read_next;
      slot_release <= release_next;
      slot_free <= free_next;
      release_slot <= release_read;
      release_macro <= release_read;
      last_drain <= release_read ? last_drain : last_next;
    end
  end

  // The line is only used after a release read, so it is loaded every cycle
  always_ff @(posedge clk) begin
    address <= address_next;
    release_held <= release_line;
  end

  // SLOT IN USE
  logic       use_park;
  logic       use_read;
  logic       use_release;
  logic       use_free;
  logic [7:0] use_address;

  assign use_park = slot_park && !release_slot;
  assign use_read = slot_read || release_slot;
  assign use_release = slot_release || release_slot;
  assign use_free = slot_free && !release_slot;
  assign use_address = release_slot ? {release_held, 1'b0} : address;

  // QUEUE UPDATE
  // A request always has a free slot at the tail, so it is written there whether or not it is kept.
  logic       push_kept;               // the request stays in the queue without a release read
  logic       pop_queue;               // the head leaves the queue without a release read
  logic [2:0] count_idle;              // count with a release read
  logic [2:0] count_served;            // count without one

  assign push_kept = request_valid && !(from_register && pop_drain);
  assign pop_queue = pop_drain && !from_register;
  assign count_idle = count + 3'(request_valid);
  assign count_served = count + 3'(push_kept) - 3'(pop_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      count <= release_read ? count_idle : count_served;
      head <= head + 2'(pop_queue && !release_read);
      tail <= tail + 2'(release_read ? request_valid : push_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue_line[tail] <= request_line;
      queue_beat[tail] <= request_beat;
      queue_free[tail] <= request_free;
    end
  end

  // MACRO PINS
  // The park address and data come straight from the partition's register. The pins take their own
  // copy of the release flag, which has no other load, so it can be placed for the wire to the macros.
  logic park_write;

  assign park_write = use_park && park_valid;
  assign macro_enable = slot_read || release_macro || (slot_park && park_valid);
  assign macro_write = slot_park && park_valid && !release_macro;
  always_comb begin
    if (release_macro) begin
      macro_address = {release_held, 1'b0};
    end else if (slot_park) begin
      macro_address = {park_line, park_beat};
    end else begin
      macro_address = address;
    end
  end

  // ACKNOWLEDGMENT AND READ QUALIFIERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_ack <= 1'b0;
      park_nack <= 1'b0;
      read_valid <= 1'b0;
      read_release <= 1'b0;
    end else begin
      park_ack <= park_write;
      park_nack <= !use_park && park_valid;
      read_valid <= use_read;
      read_release <= use_release;
    end
  end

  // FREE AFTER THE LAST READ OF A LINE
  assign free_valid = use_read && use_free;
  assign free_line = use_address[7:1];

  assign busy = drain_ready || use_read || park_ack || park_nack || read_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (request_valid) begin
        assert (count < 3'(DEPTH));
      end
      if (release_read) begin
        assert (!release_slot);
      end
      assert (release_macro == release_slot);
    end
  end

endmodule
