// Admission of one channel: requests, grants in order, beat routing and B results.
module wou_admit #(
  parameter int HIDX = 5
) (
  input  logic            clk,
  input  logic            rst_n,

  // AW AND W FROM THE INGRESS
  input  logic            aw_valid,
  input  logic [39:5]     aw_addr,
  input  logic [7:0]      aw_len,
  input  logic [2:0]      aw_size,
  input  logic [1:0]      aw_burst,
  input  logic [13:0]     aw_user,
  output logic            aw_pop,
  input  logic            w_valid,
  input  logic [255:0]    w_data,
  input  logic [31:0]     w_strb,
  input  logic            w_last,
  output logic            w_pop,

  // RECOVERY AND B RESULTS
  input  logic            recover_start,
  input  logic            recovering,
  input  logic            w_final,
  output logic            queue_empty,
  output logic            b_push,
  output logic            b_error,

  // REQUESTS AND GRANTS
  output logic            ord_req_valid,
  output logic [5:0]      ord_req_stream,
  output logic [7:0]      ord_req_seq,
  output logic [2:0]      ord_req_beats,
  output logic            ord_req_null,
  input  logic            gnt_valid,
  input  logic            gnt_park,
  input  logic [4:0]      gnt_barrier,
  input  logic            gnt_first,
  output logic            ord_err_aw,
  output logic            ord_err_strb,

  // SEQUENCE TRACKER
  output logic            bypass_add_valid,
  output logic [5:0]      bypass_add_stream,

  // HOLD QUEUE
  output logic            create_valid,
  output logic [39:5]     create_addr,
  output logic [2:0]      create_len,
  output logic [5:0]      create_stream,
  output logic [4:0]      create_barrier,
  output logic            create_first,
  input  logic [HIDX-1:0] create_slot,
  output logic [HIDX-1:0] lines_header,
  input  logic [HIDX-1:0] lines_header_q,
  input  logic [27:0]     lines_q,
  input  logic [2:0]      lines_count_q,
  input  logic            arrive_valid,
  input  logic [HIDX-1:0] arrive_header,
  input  logic [2:0]      arrive_index,
  input  logic [6:0]      arrive_line,
  output logic            strobe_valid,
  output logic [HIDX-1:0] strobe_header,
  output logic [2:0]      strobe_beat,
  output logic [31:0]     strobe_value,
  output logic            strobe_zero_start,

  // PARK PORT
  output logic            park_valid,
  output logic [255:0]    park_data,
  output logic [7:0]      park_row,
  output logic [HIDX-1:0] park_header,
  input  logic            park_ready,

  // CONTROLLER PORT
  output logic            bypass_valid,
  output logic            bypass_first,
  output logic            bypass_last,
  output logic [39:5]     bypass_addr,
  output logic [255:0]    bypass_data,
  output logic [31:0]     bypass_strb,
  output logic [5:0]      bypass_stream,
  input  logic            bypass_take,

  output logic            idle
);

  // A one-beat write holds its entry for 9 cycles, from its pop to its beat, so 8 entries cap the rate
  localparam int DEPTH = 16;
  localparam int CREDITS = wou_pkg::REQUEST_CREDITS;

  // QUEUE OF ADMITTED AWS
  logic [39:5]      entry_addr [DEPTH];
  logic [2:0]       entry_len [DEPTH];
  logic [5:0]       entry_stream [DEPTH];
  logic [7:0]       entry_seq [DEPTH];
  logic [HIDX-1:0]  entry_header [DEPTH];
  logic [DEPTH-1:0] entry_bad;
  logic [DEPTH-1:0] entry_null;
  logic [DEPTH-1:0] entry_no_b;
  logic [DEPTH-1:0] entry_park;
  logic [DEPTH-1:0] entry_requested;

  logic [4:0]       tail;
  logic [4:0]       request_pointer;
  logic [4:0]       grant_pointer;
  logic [4:0]       head;
  logic [3:0]       credits;
  logic             request_send;
  logic             aw_bad;

  // AW CHECKS
  logic [3:0] end_row;
  assign end_row = {1'b0, aw_addr[7:5]} + {1'b0, aw_len[2:0]};
  assign aw_bad = (aw_size != 3'd5) || (aw_burst != 2'b01) || (aw_len[7:3] != '0) || (end_row > 4'd7);

  assign aw_pop = aw_valid && ((tail - head) != 5'(DEPTH));
  assign request_send = (request_pointer != tail) && (credits != '0) && !recover_start;

  // FILL, REQUEST AND GRANT
  always_ff @(posedge clk) begin
    if (aw_pop) begin
      entry_addr[tail[3:0]] <= aw_addr;
      entry_len[tail[3:0]] <= aw_len[2:0];
      entry_stream[tail[3:0]] <= aw_user[5:0];
      entry_seq[tail[3:0]] <= aw_user[13:6];
    end
    if (gnt_valid) begin
      entry_header[grant_pointer[3:0]] <= create_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      request_pointer <= '0;
      grant_pointer <= '0;
      credits <= 4'(CREDITS);
      entry_bad <= '0;
      entry_null <= '0;
      entry_no_b <= '0;
      entry_park <= '0;
      entry_requested <= '0;
      ord_req_valid <= 1'b0;
      ord_err_aw <= 1'b0;
    end else begin
      // An nclk reset withdraws every AW not yet offered, and no B goes out for any AW held here
      if (recover_start) begin
        entry_no_b <= '1;
        entry_null <= entry_null | ~entry_requested;
      end
      if (aw_pop) begin
        tail <= tail + 1'b1;
        entry_bad[tail[3:0]] <= aw_bad;
        entry_null[tail[3:0]] <= aw_bad || recovering || recover_start;
        entry_no_b[tail[3:0]] <= recovering || recover_start;
        entry_requested[tail[3:0]] <= 1'b0;
      end
      if (request_send) begin
        request_pointer <= request_pointer + 1'b1;
        entry_requested[request_pointer[3:0]] <= 1'b1;
      end
      if (gnt_valid) begin
        grant_pointer <= grant_pointer + 1'b1;
        entry_park[grant_pointer[3:0]] <= gnt_park;
      end
      credits <= credits - 4'(request_send) + 4'(gnt_valid);
      ord_req_valid <= request_send;
      ord_err_aw <= aw_pop && aw_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (request_send) begin
      ord_req_stream <= entry_stream[request_pointer[3:0]];
      ord_req_seq <= entry_seq[request_pointer[3:0]];
      ord_req_beats <= entry_len[request_pointer[3:0]];
      ord_req_null <= entry_null[request_pointer[3:0]];
    end
  end

  // Grants apply to the oldest request not yet granted
  assign bypass_add_valid = gnt_valid && !gnt_park && !entry_null[grant_pointer[3:0]];
  assign bypass_add_stream = entry_stream[grant_pointer[3:0]];
  assign create_valid = gnt_valid && gnt_park;
  assign create_addr = entry_addr[grant_pointer[3:0]];
  assign create_len = entry_len[grant_pointer[3:0]];
  assign create_stream = entry_stream[grant_pointer[3:0]];
  assign create_barrier = gnt_barrier;
  assign create_first = gnt_first;

  // BEAT ROUTING
  logic            granted;
  logic [2:0]      head_len;
  logic            head_park;
  logic            head_null;
  logic [HIDX-1:0] head_header;
  logic [2:0]      beat;
  logic [39:5]     next_addr;
  logic            zeroing;
  logic            faulted;
  logic            beat_synthetic;
  logic            beat_available;
  logic            interior;
  logic            fault_now;
  logic            zero_now;
  logic            beat_is_last;
  logic [39:5]     beat_addr;
  logic [31:0]     beat_strb;
  logic            lines_ready;
  logic            line_arriving;
  logic [6:0]      beat_line;
  logic            park_take;
  logic            null_take;
  logic            null_done;
  logic            beat_take;
  logic            write_done;

  assign granted = (head != grant_pointer);
  assign head_len = entry_len[head[3:0]];
  assign head_park = entry_park[head[3:0]];
  assign head_null = entry_null[head[3:0]];
  assign head_header = entry_header[head[3:0]];

  // After an nclk reset the W path is final, and the beats that never arrived are made up with zero strobes
  assign beat_synthetic = !w_valid && w_final;
  assign beat_available = w_valid || w_final;
  assign interior = (beat != '0) && (beat != head_len);
  assign fault_now = w_valid && interior && !(&w_strb) && !zeroing;
  assign zero_now = zeroing || fault_now || beat_synthetic;
  assign beat_is_last = (beat == head_len);
  assign beat_addr = (beat == '0) ? entry_addr[head[3:0]] : next_addr;
  assign beat_strb = zero_now ? '0 : w_strb;

  // The lines of a parked write come from the hold queue one cycle after the lookup. A line that
  // arrives for the head's beat is used in its own cycle, two cycles before the lookup has it, because
  // every cycle a header waits here holds its hold-queue credit.
  assign lines_header = head_header;
  assign line_arriving = arrive_valid && (arrive_header == head_header) && (arrive_index == {1'b0, beat[2:1]});
  assign lines_ready = ((lines_header_q == head_header) && (lines_count_q > {1'b0, beat[2:1]})) || line_arriving;
  assign beat_line = line_arriving ? arrive_line : lines_q[7*beat[2:1] +: 7];

  assign bypass_valid = granted && !head_park && !head_null && beat_available;
  assign bypass_first = (beat == '0);
  assign bypass_last = beat_is_last;
  assign bypass_addr = beat_addr;
  assign bypass_data = beat_synthetic ? '0 : w_data;
  assign bypass_strb = beat_strb;
  assign bypass_stream = entry_stream[head[3:0]];

  assign park_valid = granted && head_park && beat_available && lines_ready;
  assign park_take = park_valid && park_ready;
  assign park_data = beat_synthetic ? '0 : w_data;
  assign park_row = {beat_line, beat[0]};
  assign park_header = head_header;

  assign null_take = granted && head_null && w_valid;
  assign null_done = granted && head_null && ((w_valid && w_last) || beat_synthetic);

  assign beat_take = bypass_take || park_take;
  assign write_done = (beat_take && beat_is_last) || null_done;
  assign w_pop = ((beat_take && !beat_synthetic) || null_take);

  assign strobe_valid = park_take;
  assign strobe_header = head_header;
  assign strobe_beat = beat;
  assign strobe_value = beat_strb;
  assign strobe_zero_start = zero_now && !zeroing;

  assign b_push = write_done && !entry_no_b[head[3:0]];
  assign b_error = entry_bad[head[3:0]] || faulted || fault_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      beat <= '0;
      zeroing <= 1'b0;
      faulted <= 1'b0;
      ord_err_strb <= 1'b0;
    end else begin
      if (write_done) begin
        head <= head + 1'b1;
        beat <= '0;
        zeroing <= 1'b0;
        faulted <= 1'b0;
      end else if (beat_take) begin
        beat <= beat + 1'b1;
        zeroing <= zero_now;
        faulted <= faulted || fault_now;
      end
      ord_err_strb <= beat_take && fault_now;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      next_addr <= beat_addr + 1'b1;
    end
  end

  assign queue_empty = (head == tail);
  assign idle = queue_empty && !ord_req_valid && !ord_err_aw && !ord_err_strb;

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
      assert (credits <= 4'(CREDITS));
      if (gnt_valid) begin
        assert (grant_pointer != request_pointer);
        assert (!(gnt_park && entry_null[grant_pointer[3:0]]));
      end
      if (bypass_take) begin
        assert (bypass_valid);
      end
    end
  end
`endif

endmodule
