// Hold queue of parked write headers, with release flags, age order and the drain choice.
module wou_holdq #(
  parameter int HOLD_DEPTH = 32,
  parameter int HIDX = $clog2(HOLD_DEPTH)
) (
  input  logic            clk,
  input  logic            rst_n,

  // CREATION AT A PARK GRANT
  input  logic            create_valid,
  input  logic [39:5]     create_addr,
  input  logic [2:0]      create_len,
  input  logic [5:0]      create_stream,
  input  logic [4:0]      create_barrier,
  input  logic            create_first,
  output logic [HIDX-1:0] create_slot,

  // RELEASE
  input  logic            rel_valid,
  input  logic [4:0]      rel_barrier,
  input  logic            rel_read,
  output logic            release_valid,
  output logic [5:0]      release_stream,
  output logic [5:0]      release_count,

  // LINES
  input  logic            line_valid,
  input  logic [6:0]      line,
  input  logic [HIDX-1:0] lines_header,
  output logic [HIDX-1:0] lines_header_q,
  output logic [27:0]     lines_q,
  output logic [2:0]      lines_count_q,
  output logic            arrive_valid,    // line of this cycle, for the header and line index below
  output logic [HIDX-1:0] arrive_header,
  output logic [2:0]      arrive_index,

  // PARK BEATS
  input  logic            strobe_valid,
  input  logic [HIDX-1:0] strobe_header,
  input  logic [2:0]      strobe_beat,
  input  logic [31:0]     strobe_value,
  input  logic            strobe_zero_start,
  input  logic            written_valid,
  input  logic [HIDX-1:0] written_header,
  output logic            ord_full_valid,
  output logic [4:0]      ord_full_barrier,

  // DRAIN ORDER
  input  logic            order_room,
  output logic            order_push,
  output logic [HIDX-1:0] order_header,

  // READ PORT OF THE DRAIN READS
  input  logic [HIDX-1:0] reader_header,
  output logic [27:0]     reader_lines,
  output logic [2:0]      reader_len,
  output logic            reader_owner,

  // READ PORT OF THE CONTROLLER PORT
  input  logic [HIDX-1:0] port_header,
  output logic [39:5]     port_addr,
  output logic [2:0]      port_len,
  output logic [31:0]     port_first_strb,
  output logic [31:0]     port_last_strb,
  output logic [3:0]      port_zero_from,
  output logic [5:0]      port_stream,
  output logic            port_owner,
  input  logic            free_valid,
  input  logic [HIDX-1:0] free_header,
  output logic            ord_hq_free,

  // SAME-STREAM HOLD OF BYPASS WRITES
  input  logic [5:0]      bypass_stream,
  output logic            bypass_blocked,

  output logic            idle
);

  localparam int HD = HOLD_DEPTH;
  localparam int AGE_BITS = HD * (HD - 1) / 2;
  localparam int LINE_QUEUE = 8;

  // Position of the pair (a, b), a < b, in the upper triangle of the age matrix
  function automatic int age_index(input int a, input int b);
    return a * (2 * HD - a - 1) / 2 + (b - a - 1);
  endfunction

  // HEADER FIELDS
  logic [39:5]     header_addr [HD];
  logic [2:0]      header_len [HD];
  logic [5:0]      header_stream [HD];
  logic [4:0]      header_barrier [HD];
  logic [31:0]     header_first_strb [HD];
  logic [31:0]     header_last_strb [HD];
  logic [3:0]      header_zero_from [HD];
  logic [27:0]     header_lines [HD];
  logic [2:0]      header_line_count [HD];
  logic [3:0]      header_written [HD];
  logic [HD-1:0]   header_valid;
  logic [HD-1:0]   header_released;
  logic [HD-1:0]   header_queued;
  logic [HD-1:0]   header_owner;
  logic [HD-1:0]   header_first;
  logic [HD-1:0]   header_full;
  logic [AGE_BITS-1:0] age;       // bit set: the lower index is the older header

  // OLDEST MEMBER OF A SET
  function automatic logic [HD-1:0] oldest_of(input logic [HD-1:0] set, input logic [AGE_BITS-1:0] order);
    logic [HD-1:0] result;
    for (int i = 0; i < HD; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < HD; j++) begin
        if (j < i) begin
          blocked = blocked | (set[j] & order[age_index(j, i)]);
        end else if (j > i) begin
          blocked = blocked | (set[j] & ~order[age_index(i, j)]);
        end
      end
      result[i] = set[i] & ~blocked;
    end
    return result;
  endfunction

  function automatic logic [HIDX-1:0] encode(input logic [HD-1:0] onehot);
    logic [HIDX-1:0] result;
    result = '0;
    for (int i = 0; i < HD; i++) begin
      if (onehot[i]) begin
        result = result | HIDX'(i);
      end
    end
    return result;
  endfunction

  // FREE SLOT, CHOSEN A CYCLE AHEAD
  logic [HD-1:0] create_hit;
  logic [HD-1:0] free_slots;
  logic [HIDX-1:0] next_slot;

  always_comb begin
    create_hit = '0;
    create_hit[create_slot] = create_valid;
  end

  assign free_slots = ~header_valid & ~create_hit;

  always_comb begin
    next_slot = '0;
    for (int i = HD - 1; i >= 0; i--) begin
      if (free_slots[i]) begin
        next_slot = HIDX'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      create_slot <= '0;
    end else begin
      create_slot <= next_slot;
    end
  end

  // BARRIER TABLES
  // Stream and header count per barrier index, so that a release knows its raise without a count over the queue
  logic [5:0] barrier_stream [32];
  logic [5:0] barrier_count [32];
  logic       join_released;
  logic       create_first_on_release;

  assign join_released = create_valid && !create_first && rel_valid && (create_barrier == rel_barrier);
  assign create_first_on_release = create_valid && create_first && rel_valid && (create_barrier == rel_barrier);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 32; b++) begin
        barrier_count[b] <= '0;
      end
    end else begin
      if (rel_valid && !create_first_on_release) begin
        barrier_count[rel_barrier] <= '0;
      end
      if (create_valid && create_first) begin
        barrier_count[create_barrier] <= 6'd1;
      end else if (create_valid && !join_released) begin
        barrier_count[create_barrier] <= barrier_count[create_barrier] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (create_valid && create_first) begin
      barrier_stream[create_barrier] <= create_stream;
    end
  end

  assign release_valid = rel_valid;
  assign release_stream = barrier_stream[rel_barrier];
  assign release_count = barrier_count[rel_barrier] + 6'(join_released);

  // RELEASE MATCH AND LANDING OWNER
  logic [HD-1:0] rel_match;
  logic [HD-1:0] landing_owner;

  always_comb begin
    for (int i = 0; i < HD; i++) begin
      rel_match[i] = rel_valid && header_valid[i] && !header_released[i] && (header_barrier[i] == rel_barrier);
    end
  end

  assign landing_owner = oldest_of(rel_match, age) & {HD{rel_read}};

  // DRAIN ORDER
  // The oldest released header goes next, once all its beats are in the bank; headers released in this
  // cycle take part, so that a release read reaches the port without a cycle of its own
  logic [HD-1:0] drain_set;
  logic [HD-1:0] drain_oldest;

  assign drain_set = (header_valid & header_released & ~header_queued) | rel_match;
  assign drain_oldest = oldest_of(drain_set, age);
  assign order_push = order_room && |(drain_oldest & header_full);
  assign order_header = encode(drain_oldest);

  // LINE QUEUE
  logic [HIDX-1:0] line_queue_header [LINE_QUEUE];
  logic [2:0]      line_queue_needed [LINE_QUEUE];
  logic [3:0]      line_queue_head;
  logic [3:0]      line_queue_tail;
  logic            line_queue_empty;
  logic [HIDX-1:0] line_target;
  logic [2:0]      line_target_needed;
  logic [2:0]      line_target_count;
  logic            line_target_done;
  logic            line_to_new;
  logic [HD-1:0]   line_hit;

  assign line_queue_empty = (line_queue_head == line_queue_tail);
  // A line may arrive in the cycle of its grant, before the header is queued
  assign line_to_new = line_valid && line_queue_empty;
  assign line_target = line_queue_empty ? create_slot : line_queue_header[line_queue_head[2:0]];
  assign line_target_needed = line_queue_empty ? ({1'b0, create_len[2:1]} + 1'b1)
                                               : line_queue_needed[line_queue_head[2:0]];
  assign line_target_count = line_queue_empty ? 3'd0 : header_line_count[line_target];
  assign line_target_done = line_valid && (line_target_count + 1'b1 == line_target_needed);
  assign arrive_valid = line_valid;
  assign arrive_header = line_target;
  assign arrive_index = line_target_count;

  always_comb begin
    line_hit = '0;
    line_hit[line_target] = line_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_queue_head <= '0;
      line_queue_tail <= '0;
    end else begin
      if (create_valid && !(line_to_new && line_target_done)) begin
        line_queue_tail <= line_queue_tail + 1'b1;
      end
      if (line_target_done && !line_to_new) begin
        line_queue_head <= line_queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (create_valid) begin
      line_queue_header[line_queue_tail[2:0]] <= create_slot;
      line_queue_needed[line_queue_tail[2:0]] <= {1'b0, create_len[2:1]} + 1'b1;
    end
  end

  // PARK BEAT STROBES
  // Registered first: the strobes are read only at drain time, long after the beat was parked
  logic            strobe_valid_q;
  logic [HIDX-1:0] strobe_header_q;
  logic [2:0]      strobe_beat_q;
  logic [31:0]     strobe_value_q;
  logic            strobe_zero_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_valid_q <= 1'b0;
    end else begin
      strobe_valid_q <= strobe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_valid) begin
      strobe_header_q <= strobe_header;
      strobe_beat_q <= strobe_beat;
      strobe_value_q <= strobe_value;
      strobe_zero_start_q <= strobe_zero_start;
    end
  end

  // HEADER STATE
  logic [HD-1:0] strobe_hit;
  logic [HD-1:0] written_hit;
  logic [HD-1:0] free_hit;

  always_comb begin
    strobe_hit = '0;
    written_hit = '0;
    free_hit = '0;
    strobe_hit[strobe_header_q] = strobe_valid_q;
    written_hit[written_header] = written_valid;
    free_hit[free_header] = free_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= '0;
      header_released <= '0;
      header_queued <= '0;
      header_owner <= '0;
      header_full <= '0;
    end else begin
      for (int i = 0; i < HD; i++) begin
        if (create_hit[i]) begin
          header_valid[i] <= 1'b1;
          header_released[i] <= join_released;
          header_queued[i] <= 1'b0;
          header_owner[i] <= 1'b0;
          header_full[i] <= 1'b0;
        end else begin
          if (free_hit[i]) begin
            header_valid[i] <= 1'b0;
          end
          if (rel_match[i]) begin
            header_released[i] <= 1'b1;
          end
          if (order_push && drain_oldest[i]) begin
            header_queued[i] <= 1'b1;
          end
          if (landing_owner[i]) begin
            header_owner[i] <= 1'b1;
          end
          if (written_hit[i] && (header_written[i] == {1'b0, header_len[i]})) begin
            header_full[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Counters are written at creation, so they need no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < HD; i++) begin
      if (create_hit[i]) begin
        header_addr[i] <= create_addr;
        header_len[i] <= create_len;
        header_stream[i] <= create_stream;
        header_barrier[i] <= create_barrier;
        header_first[i] <= create_first;
        header_zero_from[i] <= 4'd8;
        header_written[i] <= '0;
        header_line_count[i] <= 3'(line_hit[i]);
      end else begin
        if (written_hit[i]) begin
          header_written[i] <= header_written[i] + 1'b1;
        end
        if (line_hit[i]) begin
          header_line_count[i] <= header_line_count[i] + 1'b1;
        end
        if (strobe_hit[i] && strobe_zero_start_q) begin
          header_zero_from[i] <= {1'b0, strobe_beat_q};
        end
      end
      // Each line field is written through a constant select. A part-select write at a variable offset
      // becomes a shift by a negative amount in the synthesized form, which simulators read differently.
      for (int k = 0; k < 4; k++) begin
        if (line_hit[i] && (line_target_count == 3'(k))) begin
          header_lines[i][7*k +: 7] <= line;
        end
      end
      if (strobe_hit[i]) begin
        if (strobe_beat_q == '0) begin
          header_first_strb[i] <= strobe_value_q;
        end else begin
          header_last_strb[i] <= strobe_value_q;
        end
      end
    end
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    for (int a = 0; a < HD; a++) begin
      for (int b = a + 1; b < HD; b++) begin
        if (create_hit[b]) begin
          age[age_index(a, b)] <= 1'b1;
        end else if (create_hit[a]) begin
          age[age_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // FULL HEADERS
  logic written_makes_full;

  assign written_makes_full = written_valid && (header_written[written_header] == {1'b0, header_len[written_header]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_full_valid <= 1'b0;
      ord_hq_free <= 1'b0;
    end else begin
      ord_full_valid <= written_makes_full && header_first[written_header];
      ord_hq_free <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (written_valid) begin
      ord_full_barrier <= header_barrier[written_header];
    end
  end

  // READ PORTS
  always_ff @(posedge clk) begin
    lines_header_q <= lines_header;
    lines_q <= header_lines[lines_header];
    // A slot made in this cycle starts with no lines, whatever its last owner left
    lines_count_q <= create_hit[lines_header] ? 3'd0 : header_line_count[lines_header];
  end

  assign reader_lines = header_lines[reader_header];
  assign reader_len = header_len[reader_header];
  assign reader_owner = header_owner[reader_header];

  assign port_addr = header_addr[port_header];
  assign port_len = header_len[port_header];
  assign port_first_strb = header_first_strb[port_header];
  assign port_last_strb = header_last_strb[port_header];
  assign port_zero_from = header_zero_from[port_header];
  assign port_stream = header_stream[port_header];
  assign port_owner = header_owner[port_header];

  // SAME-STREAM HOLD
  logic [HD-1:0] same_stream_released;

  always_comb begin
    for (int i = 0; i < HD; i++) begin
      same_stream_released[i] = header_valid[i] && header_released[i] && (header_stream[i] == bypass_stream);
    end
  end

  assign bypass_blocked = |same_stream_released;

  assign idle = !(|header_valid) && line_queue_empty && !ord_full_valid && !ord_hq_free && !strobe_valid_q;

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
      if (create_valid) begin
        assert (!header_valid[create_slot]);
      end
      if (rel_valid) begin
        assert ((rel_match != '0) || join_released);
      end
      if (rel_valid && rel_read) begin
        assert (landing_owner != '0);
      end
      if (line_valid) begin
        assert (!line_queue_empty || create_valid);
      end
      if (written_valid) begin
        assert (header_valid[written_header] && !header_full[written_header]);
      end
      if (free_valid) begin
        assert (header_valid[free_header] && header_released[free_header]);
      end
    end
  end
`endif

endmodule
