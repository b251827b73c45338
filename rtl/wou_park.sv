// Park and drain port of one channel: park beats with resend, drain reads and the drain buffer.
module wou_park #(
  parameter int HIDX = 5
) (
  input  logic            clk,
  input  logic            rst_n,

  // PARK BEATS FROM ADMISSION
  input  logic            park_valid,
  input  logic [255:0]    park_data,
  input  logic [7:0]      park_row,
  input  logic [HIDX-1:0] park_header,
  output logic            park_ready,

  // BANK WRITES
  output logic            bank_wvalid,
  output logic [6:0]      bank_wline,
  output logic            bank_wbeat,
  output logic [255:0]    bank_wdata,
  input  logic            wack,
  input  logic            wnack,
  output logic            written_valid,
  output logic [HIDX-1:0] written_header,

  // DRAIN ORDER FROM THE HOLD QUEUE
  input  logic            order_push,
  input  logic [HIDX-1:0] order_header,
  output logic            order_room,

  // DRAIN READS
  output logic [HIDX-1:0] reader_header,
  input  logic [27:0]     reader_lines,
  input  logic [2:0]      reader_len,
  input  logic            reader_owner,
  output logic            bank_rvalid,
  output logic [6:0]      bank_rline,
  output logic            bank_rbeat,
  output logic            bank_rfree,
  input  logic [255:0]    bank_rdata,
  input  logic            bank_rdata_valid,
  input  logic            bank_rdata_rel,
  output logic            ord_dr_free,

  // CONTROLLER PORT
  output logic            head_valid,
  output logic [HIDX-1:0] head_header,
  input  logic            head_done,
  output logic [1:0]      land_available,
  output logic [255:0]    land_data [2],
  input  logic [1:0]      land_take,
  input  logic            land_discard,
  output logic            own_available,
  output logic [255:0]    own_data,
  input  logic            own_take,

  output logic            idle
);

  localparam int SLOTS = 4;         // park beats kept until the bank answers
  localparam int OWN_PLACES = 4;    // drain buffer places of the partition's own reads

  // ---------------------------------------------------------------------------
  // PARK BEATS
  // ---------------------------------------------------------------------------

  logic [255:0]    slot_data [SLOTS];
  logic [7:0]      slot_row [SLOTS];
  logic [HIDX-1:0] slot_header [SLOTS];
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_flight;
  logic [SLOTS-1:0] slot_resend;
  logic [1:0]      fill_slot;
  logic [1:0]      send_slot;
  logic            send;
  logic            fill;
  logic            direct;           // the beat from admission goes out in the cycle it is kept
  logic [SLOTS-1:0] sendable;
  logic [SLOTS-1:0] resendable;
  logic [SLOTS-1:0] nacked;          // answered with a nack in this cycle

  // Answers come back in send order, so the sent slots wait in a small queue
  logic [1:0]      flight_slot [SLOTS];
  logic [2:0]      flight_head;
  logic [2:0]      flight_tail;
  logic [1:0]      answered_slot;
  logic            answer;

  // A nacked beat goes again in the cycle its answer arrives, and a beat from admission goes out as
  // it is kept when no kept beat waits, so that a beat is at the bank in every cycle it can take one.
  assign park_ready = !(&slot_busy);
  assign fill = park_valid && park_ready;
  assign answer = wack || wnack;
  assign answered_slot = flight_slot[flight_head[1:0]];
  assign nacked = wnack ? (SLOTS'(1) << answered_slot) : '0;
  assign sendable = (slot_busy & ~slot_flight) | nacked;
  assign resendable = (slot_busy & ~slot_flight & slot_resend) | nacked;
  assign direct = fill && (sendable == '0);
  assign send = (sendable != '0) || fill;

  always_comb begin
    fill_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        fill_slot = 2'(i);
      end
    end
  end

  // A nacked beat goes again before fresh ones
  always_comb begin
    send_slot = fill_slot;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if ((resendable != '0) ? resendable[i] : sendable[i]) begin
        send_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_data[fill_slot] <= park_data;
      slot_row[fill_slot] <= park_row;
      slot_header[fill_slot] <= park_header;
    end
    if (send) begin
      flight_slot[flight_tail[1:0]] <= send_slot;
      bank_wdata <= direct ? park_data : slot_data[send_slot];
      {bank_wline, bank_wbeat} <= direct ? park_row : slot_row[send_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_flight <= '0;
      slot_resend <= '0;
      flight_head <= '0;
      flight_tail <= '0;
      bank_wvalid <= 1'b0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (fill && (fill_slot == 2'(i))) begin
          slot_busy[i] <= 1'b1;
          slot_resend[i] <= 1'b0;
        end
        if (answer && (answered_slot == 2'(i))) begin
          slot_flight[i] <= 1'b0;
          if (wack) begin
            slot_busy[i] <= 1'b0;
          end else begin
            slot_resend[i] <= 1'b1;
          end
        end
        if (send && (send_slot == 2'(i))) begin
          slot_flight[i] <= 1'b1;
        end
      end
      if (send) begin
        flight_tail <= flight_tail + 1'b1;
      end
      if (answer) begin
        flight_head <= flight_head + 1'b1;
      end
      bank_wvalid <= send;
    end
  end

  assign written_valid = wack;
  assign written_header = slot_header[answered_slot];

  // ---------------------------------------------------------------------------
  // DRAIN ORDER AND READS
  // ---------------------------------------------------------------------------

  logic [HIDX-1:0] order [4];
  logic [2:0]      order_tail;
  logic [2:0]      order_head;
  logic [2:0]      order_read;
  logic [2:0]      read_beat;
  logic [2:0]      read_start;
  logic            read_active;
  logic            read_skip;
  logic            read_issue;
  logic [2:0]      own_used;

  assign order_room = ((order_tail - order_head) != 3'd4);
  assign head_valid = (order_head != order_tail);
  assign head_header = order[order_head[1:0]];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_tail[1:0]] <= order_header;
    end
  end

  // The landing owner's first line comes from the release read, so its reads start at beat 2
  assign reader_header = order[order_read[1:0]];
  assign read_active = (order_read != order_tail);
  assign read_start = ((read_beat == '0) && reader_owner) ? 3'd2 : read_beat;
  assign read_skip = read_active && (read_start > reader_len);
  assign read_issue = read_active && !read_skip && (own_used < 3'(OWN_PLACES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
      order_head <= '0;
      order_read <= '0;
      read_beat <= '0;
      own_used <= '0;
      bank_rvalid <= 1'b0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 1'b1;
      end
      if (head_done) begin
        order_head <= order_head + 1'b1;
      end
      if (read_skip || (read_issue && (read_start == reader_len))) begin
        order_read <= order_read + 1'b1;
        read_beat <= '0;
      end else if (read_issue) begin
        read_beat <= read_start + 1'b1;
      end
      own_used <= own_used + 3'(read_issue) - 3'(own_take);
      bank_rvalid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      bank_rline <= reader_lines[7*read_start[2:1] +: 7];
      bank_rbeat <= read_start[0];
      bank_rfree <= read_start[0] || (read_start == reader_len);
    end
  end

  // ---------------------------------------------------------------------------
  // DRAIN BUFFER
  // ---------------------------------------------------------------------------

  // Drain input register, loaded straight from the macro outputs
  logic         drain_valid;
  logic         drain_rel;
  logic [255:0] drain_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_rel <= 1'b0;
    end else begin
      drain_valid <= bank_rdata_valid;
      drain_rel <= bank_rdata_rel;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_rdata_valid) begin
      drain_data <= bank_rdata;
    end
  end

  // LANDING PLACES
  logic [255:0] land [2];
  logic [1:0]   land_valid;
  logic         land_next;        // beat of the release read that arrives next
  logic [1:0]   land_retired;
  logic         drain_land;
  logic         drain_land_taken;
  logic         retire_taken;

  assign drain_land = drain_valid && drain_rel;
  assign land_available[0] = land_valid[0] || (drain_land && !land_next);
  assign land_available[1] = land_valid[1] || (drain_land && land_next);
  assign land_data[0] = land_valid[0] ? land[0] : drain_data;
  assign land_data[1] = land_valid[1] ? land[1] : drain_data;

  assign drain_land_taken = drain_land && land_take[land_next] && !land_valid[land_next];
  assign retire_taken = |land_take;

  always_ff @(posedge clk) begin
    if (drain_land && !drain_land_taken) begin
      land[land_next] <= drain_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= '0;
      land_next <= 1'b0;
      land_retired <= '0;
      ord_dr_free <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (land_take[k] && land_valid[k]) begin
          land_valid[k] <= 1'b0;
        end
      end
      if (drain_land && !drain_land_taken) begin
        land_valid[land_next] <= 1'b1;
      end
      // The release read of a single-beat owner reads one row, so its take retires both places
      if (land_discard) begin
        land_next <= 1'b0;
      end else if (drain_land) begin
        land_next <= !land_next;
      end
      if (land_retired + 2'(retire_taken) + 2'(land_discard) == 2'd2) begin
        land_retired <= '0;
        ord_dr_free <= 1'b1;
      end else begin
        land_retired <= land_retired + 2'(retire_taken) + 2'(land_discard);
        ord_dr_free <= 1'b0;
      end
    end
  end

  // OWN PLACES
  logic [255:0] own [OWN_PLACES];
  logic [2:0]   own_head;
  logic [2:0]   own_tail;
  logic         own_stored;
  logic         drain_own;

  assign drain_own = drain_valid && !drain_rel;
  assign own_stored = (own_head != own_tail);
  assign own_available = own_stored || drain_own;
  assign own_data = own_stored ? own[own_head[1:0]] : drain_data;

  always_ff @(posedge clk) begin
    if (drain_own && (own_stored || !own_take)) begin
      own[own_tail[1:0]] <= drain_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_head <= '0;
      own_tail <= '0;
    end else begin
      if (drain_own && (own_stored || !own_take)) begin
        own_tail <= own_tail + 1'b1;
      end
      if (own_take && own_stored) begin
        own_head <= own_head + 1'b1;
      end
    end
  end

  assign idle = !(|slot_busy) && !bank_wvalid && (order_head == order_tail) && (own_used == '0)
                && !drain_valid && (land_valid == '0) && (land_retired == '0)
                && !ord_dr_free && !bank_rvalid;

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
      assert (!(wack && wnack));
      if (answer) begin
        assert (flight_head != flight_tail);
      end
      if (own_take) begin
        assert (own_available);
      end
      if (drain_own && (own_stored || !own_take)) begin
        assert ((own_tail - own_head) != 3'(OWN_PLACES));
      end
      if (drain_land && !drain_land_taken) begin
        assert (!land_valid[land_next]);
      end
      if (land_discard) begin
        assert (land_take[0] && !land_valid[1] && !(drain_land && land_next));
      end
    end
  end
`endif

endmodule
