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

  // release read decided by the barrier table in this cycle, and in the next whether its line holds
  // one beat
  input  logic       release_read,
  input  logic [6:0] release_line,
  input  logic       release_single,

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
  // Every request is written at the tail and stays until its read is made. The head is offered to the
  // bank, so a request that finds the queue empty is offered in the cycle after it arrives.
  logic [2:0] count;
  logic [1:0] head;
  logic [1:0] tail;
  logic [6:0] queue_line [DEPTH];
  logic       queue_beat [DEPTH];
  logic       queue_free [DEPTH];

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue_line[tail] <= request_line;
      queue_beat[tail] <= request_beat;
      queue_free[tail] <= request_free;
    end
  end

  // SLOT OF THIS CYCLE
  // A release read arrives late from the barrier table and is only registered. In the next cycle it
  // takes the slot at the macro pins, and its second row, if the line holds two beats, takes the one
  // after. Any other cycle offers the queue head as a drain read, and a park beat at the pins takes the
  // cycle instead when the last read or write made was a drain read, or when no read is offered. So
  // the bank only idles when neither waits, and the two alternate when both do.
  logic       slot_read;               // a read is offered: the queue head or a second release row
  logic       slot_drain;              // the offered read is the queue head
  logic       slot_release;            // the offered read is the second row of a release read
  logic       slot_free;               // the offered read frees its line
  logic       park_open;               // a park beat takes the cycle, unless a release read does
  logic       park_macro;              // copy of park_open for the macro pins alone
  logic [7:0] address;
  logic       last_drain;              // the last drain read or park write was a drain read
  logic       release_slot;            // cycle reads the first row of a release read
  logic       release_macro;           // copy of release_slot for the macro pins alone
  logic [6:0] release_held;            // its line

  logic       park_write;
  logic       drain_read;

  assign park_write = park_valid && park_open && !release_slot;
  assign drain_read = slot_drain && !release_slot && !park_write;

  // NEXT SLOT
  // The offers with the head kept and with the head read are both made from registers, so the late
  // park beat only selects between them.
  logic       pop;
  logic       second_next;
  logic [1:0] after_head;
  logic       stay_valid;
  logic [7:0] stay_address;
  logic       stay_free;
  logic       after_valid;
  logic [7:0] after_address;
  logic       after_free;

  assign pop = drain_read;
  assign second_next = release_slot && !release_single;
  assign after_head = head + 2'd1;

  assign stay_valid = (count != 3'd0) || request_valid;
  assign stay_address = (count != 3'd0) ? {queue_line[head], queue_beat[head]} : {request_line, request_beat};
  assign stay_free = (count != 3'd0) ? queue_free[head] : request_free;

  assign after_valid = (count > 3'd1) || request_valid;
  assign after_address = (count > 3'd1) ? {queue_line[after_head], queue_beat[after_head]}
                                        : {request_line, request_beat};
  assign after_free = (count > 3'd1) ? queue_free[after_head] : request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      slot_read <= 1'b0;
      slot_drain <= 1'b0;
      slot_release <= 1'b0;
      slot_free <= 1'b0;
      park_open <= 1'b0;
      park_macro <= 1'b0;
      last_drain <= 1'b0;
      release_slot <= 1'b0;
      release_macro <= 1'b0;
    end else begin
      count <= count + 3'(request_valid) - 3'(pop);
      head <= pop ? after_head : head;
      tail <= tail + 2'(request_valid);
      if (second_next) begin
        slot_read <= 1'b1;
        slot_drain <= 1'b0;
        slot_release <= 1'b1;
        slot_free <= 1'b1;
        park_open <= 1'b0;
        park_macro <= 1'b0;
      end else if (pop) begin
        slot_read <= after_valid;
        slot_drain <= after_valid;
        slot_release <= 1'b0;
        slot_free <= after_valid && after_free;
        park_open <= 1'b1;
        park_macro <= 1'b1;
      end else begin
        slot_read <= stay_valid;
        slot_drain <= stay_valid;
        slot_release <= 1'b0;
        slot_free <= stay_valid && stay_free;
        park_open <= !stay_valid || (last_drain && !park_write);
        park_macro <= !stay_valid || (last_drain && !park_write);
      end
      last_drain <= pop || (last_drain && !park_write);
      release_slot <= release_read;
      release_macro <= release_read;
    end
  end

  always_ff @(posedge clk) begin
    if (second_next) begin
      address <= {release_held, 1'b1};
    end else begin
      address <= pop ? after_address : stay_address;
    end
    release_held <= release_line;
  end

  // MACRO PINS
  // The park address and data come straight from the partition's register. The pins take their own
  // copies of the release and park flags, which have no other load, so that the late park beat reaches
  // the macros through two gates and can be placed for the wire to them.
  logic park_pins;

  assign park_pins = park_valid && park_macro;
  assign macro_enable = release_macro || slot_read || park_valid;
  assign macro_write = park_pins && !release_macro;
  always_comb begin
    if (release_macro) begin
      macro_address = {release_held, 1'b0};
    end else if (park_pins) begin
      macro_address = {park_line, park_beat};
    end else begin
      macro_address = address;
    end
  end

  // ACKNOWLEDGMENT, READ QUALIFIERS AND FREED LINE
  // The freed line is registered, because whether the head was read depends on the late park beat.
  logic read_made;

  assign read_made = release_slot || slot_release || drain_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_ack <= 1'b0;
      park_nack <= 1'b0;
      read_valid <= 1'b0;
      read_release <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      park_ack <= park_write;
      park_nack <= park_valid && !park_write;
      read_valid <= read_made;
      read_release <= release_slot || slot_release;
      free_valid <= (release_slot && release_single) || slot_release || (drain_read && slot_free);
    end
  end

  always_ff @(posedge clk) begin
    free_line <= release_slot ? release_held : address[7:1];
  end

  assign busy = request_valid || (count != 3'd0) || slot_read || release_slot || park_ack || park_nack
                || read_valid || free_valid;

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
      assert ((count + 3'(request_valid)) <= 3'(DEPTH));
      if (release_read) begin
        assert (!release_slot && !slot_release);
      end
      if (slot_drain) begin
        assert ((count != 3'd0) && (address == {queue_line[head], queue_beat[head]}));
      end
      assert (release_macro == release_slot);
      assert (park_macro == park_open);
    end
  end
`endif

endmodule
