// Admission of every channel's writes in stream order, with live bits and the stale zero-event filter.
module wou_order (
  input  logic            clk,
  input  logic            rst_n,

  // requests and credits at the partition pins
  input  logic [7:0]      req_valid,
  input  logic [7:0][5:0] req_stream,
  input  logic [7:0][7:0] req_seq,
  input  logic [7:0][2:0] req_beats,
  input  logic [7:0]      req_null,
  input  logic [7:0]      hq_free,

  // grants to the partitions
  output logic [7:0]      gnt_valid,
  output logic [7:0]      gnt_park,
  output logic [7:0][4:0] gnt_barrier,
  output logic [7:0]      gnt_first,

  // zero events at the partition pins, and in the input registers for the barrier table
  input  logic [7:0]      zero_valid,
  input  logic [7:0][5:0] zero_stream,
  output logic [7:0]      event_valid,
  output logic [1:0][7:0][5:0] event_stream,  // two copies, for the two halves of the barrier table

  // barrier table lookup of each head stream
  output logic [7:0][5:0] look_stream,
  input  logic [7:0]      look_exists,
  input  logic [7:0]      look_link,
  input  logic [7:0]      look_open,
  input  logic [7:0]      look_here,
  input  logic [7:0][4:0] look_entry,
  output logic [7:0][5:0] look_behind_stream,   // the same for the entry behind each head
  input  logic [7:0]      look_behind_exists,
  input  logic [7:0]      look_behind_link,
  input  logic [7:0]      look_behind_open,
  input  logic [7:0]      look_behind_here,
  input  logic [7:0][4:0] look_behind_entry,
  input  logic [1:0]      new_ready,
  input  logic [1:0][4:0] new_entry,

  // entries made by the grants of the previous cycle, one on each offer
  output logic [1:0]      create_valid,
  output logic [1:0][4:0] create_entry,
  output logic [1:0][5:0] create_stream,
  output logic [1:0][2:0] create_channel,
  output logic [1:0]      create_chained,
  output logic [1:0][4:0] create_prev,

  // releases decided in the previous cycle
  input  logic [7:0]      released_valid,
  input  logic [7:0][5:0] released_stream,

  // live set for an arming entry
  input  logic [1:0][5:0] arm_stream,
  output logic [1:0][7:0] arm_live,

  // free lists
  input  logic [7:0][7:0] lines_avail,
  input  logic [7:0][2:0] line_records,
  output logic [7:0]      reserve_valid,
  output logic [7:0][2:0] reserve_lines,
  output logic [7:0]      reserve_first,
  output logic [7:0][4:0] reserve_entry,
  output logic [7:0]      reserve_single,  // the write has one beat

  output logic [7:0]      busy
);

  localparam int CHANNELS = wou_pkg::CHANNELS;
  localparam int STREAMS = wou_pkg::STREAMS;
  localparam int DEPTH = wou_pkg::REQUEST_CREDITS;
  localparam int HOLD_DEPTH = wou_pkg::HOLD_DEPTH;
  localparam int CW = $clog2(HOLD_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(DEPTH);

  // INPUT REGISTERS
  logic [CHANNELS-1:0]      in_valid;
  logic [CHANNELS-1:0][5:0] in_stream;
  logic [CHANNELS-1:0][7:0] in_seq;
  logic [CHANNELS-1:0][2:0] in_beats;
  logic [CHANNELS-1:0]      in_null;
  logic [CHANNELS-1:0]      zero_in_valid;    // copy of the events for the filter and the live bits
  logic [CHANNELS-1:0][5:0] zero_in_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      event_valid <= '0;
      zero_in_valid <= '0;
    end else begin
      in_valid <= req_valid;
      event_valid <= zero_valid;
      zero_in_valid <= zero_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_stream <= req_stream;
    in_seq <= req_seq;
    in_beats <= req_beats;
    in_null <= req_null;
    event_stream[0] <= zero_stream;
    event_stream[1] <= zero_stream;
    zero_in_stream <= zero_stream;
  end

  // REQUEST QUEUES
  // Each queue is a ring with a one-hot read pointer, so a grant only moves the pointer. The granted
  // write is kept for one cycle in the taken registers.
  logic [5:0]            q_stream [CHANNELS][DEPTH];
  logic [7:0]            q_seq    [CHANNELS][DEPTH];
  logic [2:0]            q_beats  [CHANNELS][DEPTH];
  logic                  q_null   [CHANNELS][DEPTH];
  logic [DEPTH-1:0]      q_read   [CHANNELS];
  logic [SLOT_BITS-1:0]  q_write  [CHANNELS];
  logic [SLOT_BITS:0]    count    [CHANNELS];
  logic [CHANNELS-1:0]   taken;          // granted in the previous cycle
  logic [CHANNELS-1:0]   grant;

  assign taken = gnt_valid;

  logic [CHANNELS-1:0][5:0] head_stream;
  logic [CHANNELS-1:0][7:0] head_seq;
  logic [CHANNELS-1:0]      head_null;
  logic [CHANNELS-1:0][2:0] head_need;   // lines of a park
  logic [CHANNELS-1:0]      head_single; // one beat
  logic [CHANNELS-1:0][3:0] need_hot;    // the same, one-hot from 1 line
  logic [CHANNELS-1:0][6:0] pair_hot;    // lines of the head and of the write behind it, one-hot from 2
  logic [CHANNELS-1:0][5:0] behind_stream;   // the entry behind the head, from two entries on
  logic [CHANNELS-1:0][7:0] behind_seq;
  logic [CHANNELS-1:0][2:0] behind_beats;
  logic [CHANNELS-1:0]      behind_null;
  logic [CHANNELS-1:0][5:0] third_stream;
  logic [CHANNELS-1:0][7:0] third_seq;
  logic [CHANNELS-1:0][2:0] third_beats;
  logic [CHANNELS-1:0]      third_null;
  logic [CHANNELS-1:0][2:0] next_need;   // of the head after a grant
  logic [CHANNELS-1:0]      same;      // the entry behind the head is of its stream
  logic [CHANNELS-1:0]      succ;      // and carries the next seq

  function automatic logic [2:0] lines_of(input logic [2:0] beats);
    return 3'(({1'b0, beats} + 4'd2) >> 1);
  endfunction

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      third_stream[c] = '0;
      third_seq[c] = '0;
      third_beats[c] = '0;
      third_null[c] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (q_read[c][(i + DEPTH - 2) % DEPTH]) begin
          third_stream[c] = third_stream[c] | q_stream[c][i];
          third_seq[c] = third_seq[c] | q_seq[c][i];
          third_beats[c] = third_beats[c] | q_beats[c][i];
          third_null[c] = third_null[c] | q_null[c][i];
        end
      end
      same[c] = (behind_stream[c] == head_stream[c]);
      succ[c] = same[c] && (behind_seq[c] == head_seq[c] + 8'd1);
      next_need[c] = lines_of((count[c] >= 2) ? behind_beats[c] : in_beats[c]);
    end
  end

  // The head and the entry behind it have their own registers, because every lookup fans out from
  // them and the grant needs the head's null flag and lines early. Each stream is held three times,
  // for the grant, the barrier lookup and the stream tables, so each copy is placed by its own loads.
  // The tables' copy is decoded into two one-hot halves. The grant only selects between values made
  // ready without it.
  logic [CHANNELS-1:0][7:0] table_high;
  logic [CHANNELS-1:0][7:0] table_low;
  logic [CHANNELS-1:0][7:0] behind_high;
  logic [CHANNELS-1:0][7:0] behind_low;
  logic [CHANNELS-1:0][5:0] stream_next;
  logic [CHANNELS-1:0][5:0] behind_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        stream_next[c] = (count[c] >= 2) ? behind_stream[c] : in_stream[c];
        behind_next[c] = (count[c] >= 3) ? third_stream[c] : in_stream[c];
      end else begin
        stream_next[c] = (count[c] == 0) ? in_stream[c] : head_stream[c];
        behind_next[c] = (count[c] >= 2) ? behind_stream[c] : in_stream[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_stream <= stream_next;
    look_stream <= stream_next;
    behind_stream <= behind_next;
    look_behind_stream <= behind_next;
    for (int c = 0; c < CHANNELS; c++) begin
      table_high[c] <= 8'd1 << stream_next[c][5:3];
      table_low[c] <= 8'd1 << stream_next[c][2:0];
      behind_high[c] <= 8'd1 << behind_next[c][5:3];
      behind_low[c] <= 8'd1 << behind_next[c][2:0];
      if (grant[c]) begin
        if (count[c] >= 2) begin
          head_seq[c] <= behind_seq[c];
          head_null[c] <= behind_null[c];
          head_need[c] <= lines_of(behind_beats[c]);
          head_single[c] <= (behind_beats[c] == 3'd0);
          need_hot[c] <= 4'd1 << behind_beats[c][2:1];
        end else begin
          head_seq[c] <= in_seq[c];
          head_null[c] <= in_null[c];
          head_need[c] <= lines_of(in_beats[c]);
          head_single[c] <= (in_beats[c] == 3'd0);
          need_hot[c] <= 4'd1 << in_beats[c][2:1];
        end
        if (count[c] >= 3) begin
          behind_seq[c] <= third_seq[c];
          behind_beats[c] <= third_beats[c];
          behind_null[c] <= third_null[c];
        end else begin
          behind_seq[c] <= in_seq[c];
          behind_beats[c] <= in_beats[c];
          behind_null[c] <= in_null[c];
        end
      end else begin
        if (count[c] == 0) begin
          head_seq[c] <= in_seq[c];
          head_null[c] <= in_null[c];
          head_need[c] <= lines_of(in_beats[c]);
          head_single[c] <= (in_beats[c] == 3'd0);
          need_hot[c] <= 4'd1 << in_beats[c][2:1];
        end
        if (count[c] < 2) begin
          behind_seq[c] <= in_seq[c];
          behind_beats[c] <= in_beats[c];
          behind_null[c] <= in_null[c];
        end
      end
      // A park right after a grant of the same channel needs the lines of both heads
      pair_hot[c] <= 7'd1 << (head_need[c] + next_need[c] - 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= '0;
        q_read[c] <= DEPTH'(1);
        q_write[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= count[c] + (SLOT_BITS+1)'(in_valid[c]) - (SLOT_BITS+1)'(grant[c]);
        if (grant[c]) begin
          q_read[c] <= {q_read[c][DEPTH-2:0], q_read[c][DEPTH-1]};
        end
        if (in_valid[c]) begin
          q_write[c] <= q_write[c] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_valid[c]) begin
        q_stream[c][q_write[c]] <= in_stream[c];
        q_seq[c][q_write[c]] <= in_seq[c];
        q_beats[c][q_write[c]] <= in_beats[c];
        q_null[c][q_write[c]] <= in_null[c];
      end
    end
  end

  // STREAM TABLES
  logic [7:0]          next_seq [STREAMS];
  logic [STREAMS-1:0]  synced;
  logic [7:0]          live     [STREAMS];
  logic [CHANNELS-1:0] other_live [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        other_live[s][c] = |(live[s] & ~(8'd1 << c));
      end
    end
  end

  // LAST GRANT OF EACH CHANNEL
  logic [CHANNELS-1:0]      advanced;        // granted at its stream's next_seq, not retired behind it
  logic [CHANNELS-1:0]      last_new;        // made a new entry on the first offer, gnt_barrier holds it
  logic [CHANNELS-1:0]      last_second;     // the same on the second offer
  logic [CHANNELS-1:0]      last_made;       // either
  logic [CHANNELS-1:0]      last_bypass;
  logic [CHANNELS-1:0]      last_chained;
  logic [CHANNELS-1:0][4:0] last_prev;
  logic [CHANNELS-1:0][2:0] last_lines;
  logic [CHANNELS-1:0]      last_single;
  logic [CHANNELS-1:0]      taken_park;
  logic [CHANNELS-1:0]      taken_bypass;
  logic [CHANNELS-1:0][5:0] taken_stream;
  logic [CHANNELS-1:0][7:0] taken_seq;

  always_ff @(posedge clk) begin
    taken_stream <= head_stream;
    taken_seq <= head_seq;
  end

  assign last_made = last_new | last_second;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      taken_park[c] = taken[c] && gnt_park[c];
      taken_bypass[c] = taken[c] && last_bypass[c];
    end
  end

  // HEAD LOOKUP
  // The facts of each head are looked up one cycle ahead, on the tables and the barrier table of this
  // cycle. What this cycle's taken grants write at its end is forwarded here. A release is seen by the
  // lookup as an entry that still exists, and a zero event clears the live bit only for the next
  // lookup, so both can only delay a grant or turn a bypass into a park.
  logic [CHANNELS-1:0] match [CHANNELS];   // taken grant of the head's stream

  logic [CHANNELS-1:0]      lookup_seq_ok;
  logic [CHANNELS-1:0][7:0] lookup_next;      // next_seq, less one where forwarded
  logic [CHANNELS-1:0]      lookup_synced;
  logic [CHANNELS-1:0]      lookup_exists;
  logic [CHANNELS-1:0]      lookup_link;
  logic [CHANNELS-1:0]      lookup_open;
  logic [CHANNELS-1:0]      lookup_here;
  logic [CHANNELS-1:0][4:0] lookup_entry;
  logic [CHANNELS-1:0]      lookup_other;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic       forward_new;
      logic [4:0] forward_entry;
      logic [7:0] forward_seq;
      logic [7:0] raised;
      logic [7:0] table_seq;
      logic       table_synced;
      logic       table_other;

      table_seq = '0;
      table_synced = 1'b0;
      table_other = 1'b0;
      for (int t = 0; t < STREAMS; t++) begin
        if (table_high[c][t / 8] && table_low[c][t % 8]) begin
          table_seq = table_seq | next_seq[t];
          table_synced = table_synced | synced[t];
          table_other = table_other | other_live[t][c];
        end
      end

      forward_new = 1'b0;
      forward_entry = '0;
      forward_seq = '0;
      raised = '0;
      for (int d = 0; d < CHANNELS; d++) begin
        match[c][d] = advanced[d] && (taken_stream[d] == head_stream[c]);
        if (match[c][d]) begin
          forward_seq = forward_seq | taken_seq[d];
          forward_new = forward_new | last_made[d];
          forward_entry = forward_entry | (last_made[d] ? gnt_barrier[d] : 5'd0);
          raised[d] = last_bypass[d];
        end
      end

      if (|match[c]) begin
        lookup_seq_ok[c] = (forward_seq == head_seq[c] - 8'd1);
      end else begin
        lookup_seq_ok[c] = !table_synced || (table_seq == head_seq[c]);
      end
      lookup_next[c] = (|match[c]) ? forward_seq : table_seq;
      lookup_synced[c] = (|match[c]) || table_synced;
      lookup_exists[c] = look_exists[c] || forward_new;
      lookup_link[c] = look_link[c] || forward_new;
      lookup_open[c] = look_open[c] || forward_new;
      lookup_here[c] = forward_new ? (match[c][c] && last_made[c]) : look_here[c];
      lookup_entry[c] = forward_new ? forward_entry : look_entry[c];
      lookup_other[c] = table_other || |(raised & ~(8'd1 << c));
    end
  end

  // BEHIND LOOKUP
  // The same lookup for the entry behind each head, so that it can follow a grant in the next cycle.
  // A grant of this cycle on another channel is not seen here, and holds such a head back a cycle.
  logic [CHANNELS-1:0] match_behind [CHANNELS];

  logic [CHANNELS-1:0]      behind_seq_ok;
  logic [CHANNELS-1:0]      behind_exists;
  logic [CHANNELS-1:0]      behind_link;
  logic [CHANNELS-1:0]      behind_open;
  logic [CHANNELS-1:0]      behind_here;
  logic [CHANNELS-1:0][4:0] behind_entry;
  logic [CHANNELS-1:0]      behind_other;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic       forward_new;
      logic [4:0] forward_entry;
      logic [7:0] forward_seq;
      logic [7:0] raised;
      logic [7:0] table_seq;
      logic       table_synced;
      logic       table_other;

      table_seq = '0;
      table_synced = 1'b0;
      table_other = 1'b0;
      for (int t = 0; t < STREAMS; t++) begin
        if (behind_high[c][t / 8] && behind_low[c][t % 8]) begin
          table_seq = table_seq | next_seq[t];
          table_synced = table_synced | synced[t];
          table_other = table_other | other_live[t][c];
        end
      end

      forward_new = 1'b0;
      forward_entry = '0;
      forward_seq = '0;
      raised = '0;
      for (int d = 0; d < CHANNELS; d++) begin
        match_behind[c][d] = advanced[d] && (taken_stream[d] == behind_stream[c]);
        if (match_behind[c][d]) begin
          forward_seq = forward_seq | taken_seq[d];
          forward_new = forward_new | last_made[d];
          forward_entry = forward_entry | (last_made[d] ? gnt_barrier[d] : 5'd0);
          raised[d] = last_bypass[d];
        end
      end

      if (|match_behind[c]) begin
        behind_seq_ok[c] = (forward_seq == behind_seq[c] - 8'd1);
      end else begin
        behind_seq_ok[c] = !table_synced || (table_seq == behind_seq[c]);
      end
      behind_exists[c] = look_behind_exists[c] || forward_new;
      behind_link[c] = look_behind_link[c] || forward_new;
      behind_open[c] = look_behind_open[c] || forward_new;
      behind_here[c] = forward_new ? (match_behind[c][c] && last_made[c]) : look_behind_here[c];
      behind_entry[c] = forward_new ? forward_entry : look_behind_entry[c];
      behind_other[c] = table_other || |(raised & ~(8'd1 << c));
    end
  end

  // HEAD FACTS
  // After a grant the entry behind competes at once. As the next write of the same stream it takes
  // the facts of the granted head and the entry that the grant made, otherwise those of its own
  // lookup. A head that arrives with the grant waits one cycle for its lookup.
  logic [CHANNELS-1:0]      fact_valid;
  logic [CHANNELS-1:0]      fact_seq;
  logic [CHANNELS-1:0]      fact_exists;
  logic [CHANNELS-1:0]      fact_link;
  logic [CHANNELS-1:0]      fact_open;
  logic [CHANNELS-1:0]      fact_here;
  logic [CHANNELS-1:0][4:0] fact_entry;
  logic [CHANNELS-1:0]      fact_other;

  logic [CHANNELS-1:0]      new_win;         // takes the first offered entry
  logic [CHANNELS-1:0]      new_second;      // takes the second
  logic [CHANNELS-1:0]      new_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fact_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        fact_valid[c] <= grant[c] ? (count[c] >= 2) : (count[c] != 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c] && !same[c]) begin
        fact_seq[c] <= behind_seq_ok[c];
        fact_exists[c] <= behind_exists[c];
        fact_link[c] <= behind_link[c];
        fact_open[c] <= behind_open[c];
        fact_here[c] <= behind_here[c];
        fact_entry[c] <= behind_entry[c];
        fact_other[c] <= behind_other[c];
      end else begin
        fact_seq[c] <= grant[c] ? succ[c] : lookup_seq_ok[c];
        fact_exists[c] <= lookup_exists[c] || new_any[c];
        fact_link[c] <= lookup_link[c] || new_any[c];
        fact_open[c] <= lookup_open[c] || new_any[c];
        fact_here[c] <= lookup_here[c] || new_any[c];
        if (new_win[c]) begin
          fact_entry[c] <= new_entry[0];
        end else if (new_second[c]) begin
          fact_entry[c] <= new_entry[1];
        end else begin
          fact_entry[c] <= lookup_entry[c];
        end
        fact_other[c] <= lookup_other[c];
      end
    end
  end

  // BEHIND CHECK
  // A seq 1 to BEHIND below next_seq is behind its stream. The fabric keeps at most 128 writes of a
  // stream without a B, so a waiting write of a synchronized stream is at most 127 above next_seq and
  // never falls in that window.
  // The check takes the lookup's next_seq a cycle later, off the lookup path. next_seq only moves
  // forward, so a value two cycles old can find a head behind late but never wrongly.
  localparam int BEHIND = 64;

  logic [CHANNELS-1:0][7:0] seen_next;
  logic [CHANNELS-1:0]      seen_forward;
  logic [CHANNELS-1:0]      seen_synced;
  logic [CHANNELS-1:0]      seen_valid;      // the head looked up stays
  logic [CHANNELS-1:0]      fact_behind;

  always_ff @(posedge clk) begin
    seen_next <= lookup_next;
    seen_synced <= lookup_synced;
    for (int c = 0; c < CHANNELS; c++) begin
      seen_forward[c] <= |match[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= '0;
      fact_behind <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        seen_valid[c] <= (count[c] != 3'd0) && !grant[c];
        fact_behind[c] <= seen_valid[c] && !grant[c] && seen_synced[c]
                          && (8'(seen_next[c] - head_seq[c] - 8'(!seen_forward[c])) < 8'(BEHIND));
      end
    end
  end

  // GRANT DECISION
  logic [CHANNELS-1:0]      crossed;
  logic [CHANNELS-1:0]      open;
  logic [CHANNELS-1:0]      bypass;
  logic [CHANNELS-1:0]      join_entry;
  logic [CHANNELS-1:0]      fresh;
  logic [CHANNELS-1:0]      chained;
  logic [CHANNELS-1:0]      park_ok;
  logic [CHANNELS-1:0]      park_ok_idle;
  logic [CHANNELS-1:0]      park_ok_taken;   // after a park grant of the previous cycle
  logic [CHANNELS-1:0]      park_unseen;     // copy of taken_park next to the grant logic
  logic [CHANNELS-1:0]      same_head [CHANNELS];
  logic [CHANNELS-1:0]      same_behind [CHANNELS];   // the entry behind c against the head of d
  localparam int PAIRS = CHANNELS * (CHANNELS - 1) / 2;
  logic [PAIRS-1:0]         same_prev;   // same_head of the previous cycle, pair (c, d < c) at c(c-1)/2+d
  logic [CHANNELS-1:0]      candidate;
  logic [CHANNELS-1:0]      duplicate;
  logic [CHANNELS-1:0]      want_new;
  logic [CHANNELS-1:0]      want_any;        // the same before the duplicate check, for the order alone
  logic [CW-1:0]            hq_credit [CHANNELS];
  logic [2:0]               new_pointer;
  logic [CHANNELS-1:0]      ahead [CHANNELS];   // channels before c in this cycle's order

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < CHANNELS; d++) begin
        ahead[c][d] = (3'(d - int'(new_pointer)) < 3'(c - int'(new_pointer)));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < CHANNELS; d++) begin
        same_head[c][d] = (head_stream[c] == head_stream[d]);
        same_behind[c][d] = (behind_stream[c] == head_stream[d]);
      end
    end
  end

  // The pair is compared on the heads of the next cycle, which a grant takes from behind
  always_ff @(posedge clk) begin
    for (int c = 1; c < CHANNELS; c++) begin
      for (int d = 0; d < c; d++) begin
        case ({grant[c], grant[d]})
          2'b00: same_prev[c * (c - 1) / 2 + d] <= same_head[c][d];
          2'b01: same_prev[c * (c - 1) / 2 + d] <= same_behind[d][c];
          2'b10: same_prev[c * (c - 1) / 2 + d] <= same_behind[c][d];
          default: same_prev[c * (c - 1) / 2 + d] <= (behind_stream[c] == behind_stream[d]);
        endcase
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [8:1] enough;

      open[c] = fact_open[c];

      // A new entry follows the stream's tail unless the write joins it. Where every entry of the
      // stream is released, the new entry follows none.
      bypass[c] = !fact_exists[c] && !fact_other[c];
      join_entry[c] = open[c] && fact_here[c];
      chained[c] = fact_link[c] && !join_entry[c];
      fresh[c] = (!fact_exists[c] && fact_other[c]) || (fact_exists[c] && !join_entry[c]);

      // The park of the previous cycle is not yet in the credits and the free list, and a header freed
      // in the partition's last cycle is only at its pin. Both select between checks made on registers
      // alone, because they arrive late.
      for (int k = 1; k <= 8; k++) begin
        enough[k] = (lines_avail[c] >= 8'(k));
      end
      park_ok_idle[c] = (hq_free[c] || (hq_credit[c] >= CW'(1)))
                        && |(need_hot[c] & enough[4:1]) && (line_records[c] < 3'd4);
      park_ok_taken[c] = (hq_free[c] ? (hq_credit[c] >= CW'(1)) : (hq_credit[c] >= CW'(2)))
                         && |(pair_hot[c] & enough[8:2]) && (line_records[c] < 3'd3);
      park_ok[c] = park_unseen[c] ? park_ok_taken[c] : park_ok_idle[c];

      // A null write whose seq is behind its stream is retired at once and leaves next_seq alone. After
      // a retirement the next head competes only after its own lookup, because the facts carried over
      // from the granted head assume that next_seq moved.
      candidate[c] = fact_valid[c] && (fact_seq[c] || (head_null[c] && fact_behind[c])) && !crossed[c]
                     && !(taken[c] && !advanced[c]);
    end

    // At most one grant per stream in a cycle, the lower channel first. A candidate has the stream of
    // its head in the previous cycle, so the heads are compared a cycle early.
    for (int c = 0; c < CHANNELS; c++) begin
      duplicate[c] = 1'b0;
      for (int d = 0; d < c; d++) begin
        if (candidate[d] && same_prev[c * (c - 1) / 2 + d]) begin
          duplicate[c] = 1'b1;
        end
      end
      want_any[c] = candidate[c] && !head_null[c] && fresh[c] && park_ok[c] && new_ready[0];
      want_new[c] = want_any[c] && !duplicate[c];
    end

    // Two new entries per cycle: the first offer goes to the first channel in this cycle's order, the
    // second to the last. The order turns every cycle, so it never waits for the decision. It is taken
    // before the duplicate check, to keep that check off the path, so a duplicate can leave an offer
    // unused for a cycle.
    for (int c = 0; c < CHANNELS; c++) begin
      new_win[c] = want_new[c] && ((want_any & ahead[c]) == '0);
      new_second[c] = want_new[c] && new_ready[1] && ((want_any & ahead[c]) != '0)
                      && ((want_any & ~ahead[c] & ~(CHANNELS'(1) << c)) == '0);
    end
    new_any = new_win | new_second;

    for (int c = 0; c < CHANNELS; c++) begin
      grant[c] = candidate[c] && !duplicate[c]
                 && (head_null[c] || bypass[c] || (join_entry[c] && park_ok[c]) || new_any[c]);
    end
  end

  // GRANT REGISTERS
  // A stream granted on another channel waits one cycle, for its lookup to see that grant. After a
  // grant of its own channel the next head is the entry behind, so that entry is compared. A granted
  // head shares its stream with no other grant, so the first term is zero then.
  logic [CHANNELS-1:0] crossed_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      crossed_next[c] = |(grant & fact_seq & same_head[c] & ~(8'd1 << c))
                        || (grant[c] && |(grant & fact_seq & same_behind[c] & ~(8'd1 << c)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      advanced <= '0;
      park_unseen <= '0;
      crossed <= '0;
      last_new <= '0;
      last_second <= '0;
      last_bypass <= '0;
      new_pointer <= '0;
    end else begin
      gnt_valid <= grant;
      advanced <= grant & fact_seq;
      park_unseen <= grant & ~head_null & ~bypass;
      crossed <= crossed_next;
      last_new <= new_win;
      last_second <= new_second;
      last_bypass <= grant & ~head_null & bypass;
      new_pointer <= new_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      gnt_park[c] <= !head_null[c] && !bypass[c];
      gnt_first[c] <= !head_null[c] && !bypass[c] && fresh[c];
      gnt_barrier[c] <= fresh[c] ? new_entry[new_second[c]] : fact_entry[c];
      last_chained[c] <= chained[c];
      last_prev[c] <= fact_entry[c];
      last_lines[c] <= head_need[c];
      last_single[c] <= head_single[c];
    end
  end

  // NEW ENTRIES
  always_comb begin
    create_valid = {|last_second, |last_new};
    create_entry = '0;
    create_stream = '0;
    create_channel = '0;
    create_chained = '0;
    create_prev = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) begin
        if ((p == 0) ? last_new[c] : last_second[c]) begin
          create_entry[p] = create_entry[p] | gnt_barrier[c];
          create_stream[p] = create_stream[p] | taken_stream[c];
          create_channel[p] = create_channel[p] | 3'(c);
          create_chained[p] = create_chained[p] | last_chained[c];
          create_prev[p] = create_prev[p] | last_prev[c];
        end
      end
    end
  end

  // FREE LISTS
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      reserve_valid[c] = taken_park[c];
      reserve_lines[c] = last_lines[c];
      reserve_first[c] = last_made[c];
      reserve_entry[c] = gnt_barrier[c];
      reserve_single[c] = last_single[c];
    end
  end

  // HOLD-QUEUE CREDITS
  // A freed header counts from its cycle at the pin. The partition registers the free at the pin, and
  // the loop from a grant to the credit that its header returns is part of every header's hold time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        hq_credit[c] <= CW'(HOLD_DEPTH);
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        hq_credit[c] <= hq_credit[c] - CW'(taken_park[c]) + CW'(hq_free[c]);
      end
    end
  end

  // STALE ZERO EVENTS
  // A raise (bypass grant or release) of stream s to channel c decided in cycle D is in the output flop
  // at the end of D and in the partition's input flop in D+2, where the counter takes it. A zero event
  // that leaves the partition in cycle Z is processed here in Z+2. It is stale when Z < D+2, and Z = D+2
  // cannot happen because the raised count sends no event, so stale events are processed in D+1 to D+3.
  // An event processed in D itself is applied, and the raise wins over its clear on the live bit
  // because the raise reaches the live bits one cycle later. For an event processed in cycle P, the
  // raises of P-1 are this cycle's taken grants and released entries, and those of P-2 and P-3 are
  // kept below.
  localparam int HISTORY = 2;

  logic [CHANNELS-1:0]      hist_bypass_valid  [HISTORY];
  logic [CHANNELS-1:0][5:0] hist_bypass_stream [HISTORY];
  logic [CHANNELS-1:0]      hist_release_valid  [HISTORY];
  logic [CHANNELS-1:0][5:0] hist_release_stream [HISTORY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) begin
        hist_bypass_valid[k] <= '0;
        hist_release_valid[k] <= '0;
      end
    end else begin
      hist_bypass_valid[0] <= taken_bypass;
      hist_release_valid[0] <= released_valid;
      for (int k = 1; k < HISTORY; k++) begin
        hist_bypass_valid[k] <= hist_bypass_valid[k-1];
        hist_release_valid[k] <= hist_release_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    hist_bypass_stream[0] <= taken_stream;
    hist_release_stream[0] <= released_stream;
    for (int k = 1; k < HISTORY; k++) begin
      hist_bypass_stream[k] <= hist_bypass_stream[k-1];
      hist_release_stream[k] <= hist_release_stream[k-1];
    end
  end

  logic [CHANNELS-1:0] event_kept;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic stale;
      stale = (taken_bypass[c] && (taken_stream[c] == zero_in_stream[c]))
              || (released_valid[c] && (released_stream[c] == zero_in_stream[c]));
      for (int k = 0; k < HISTORY; k++) begin
        if (hist_bypass_valid[k][c] && (hist_bypass_stream[k][c] == zero_in_stream[c])) begin
          stale = 1'b1;
        end
        if (hist_release_valid[k][c] && (hist_release_stream[k][c] == zero_in_stream[c])) begin
          stale = 1'b1;
        end
      end
      event_kept[c] = zero_in_valid[c] && !stale;
    end
  end

  // TABLE UPDATE
  // Grants reach the tables one cycle after their decision, when they are the taken entries.
  logic [7:0] live_set   [STREAMS];
  logic [7:0] live_clear [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        live_set[s][c] = (taken_bypass[c] && (taken_stream[c] == 6'(s)))
                         || (released_valid[c] && (released_stream[c] == 6'(s)));
        live_clear[s][c] = event_kept[c] && (zero_in_stream[c] == 6'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        live[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        live[s] <= (live[s] & ~live_clear[s]) | live_set[s];
        for (int c = 0; c < CHANNELS; c++) begin
          if (advanced[c] && (taken_stream[c] == 6'(s))) begin
            synced[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (advanced[c] && (taken_stream[c] == 6'(s))) begin
          next_seq[s] <= taken_seq[c] + 8'd1;
        end
      end
    end
  end

  // ARMING
  // The same clears and raises as the table update, compared with the arming stream alone
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) begin
        arm_live[p][c] = (live[arm_stream[p]][c] && !(event_kept[c] && (zero_in_stream[c] == arm_stream[p])))
                         || (taken_bypass[c] && (taken_stream[c] == arm_stream[p]))
                         || (released_valid[c] && (released_stream[c] == arm_stream[p]));
      end
    end
  end

  // GATE CONTROL
  // A free at the pin needs no term of its own: its header still holds a credit.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      busy[c] = (count[c] != 0) || in_valid[c] || gnt_valid[c] || zero_in_valid[c]
                || (hq_credit[c] != CW'(HOLD_DEPTH));
    end
  end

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
        if (in_valid[c]) begin
          assert (count[c] < DEPTH);
        end
        if (taken_park[c]) begin
          assert (hq_credit[c] != '0);
          assert (pair_hot[c] == 7'd1 << (head_need[c] + last_lines[c] - 3'd2));
        end
        assert (park_unseen[c] == taken_park[c]);
        // The head copies hold an unknown until the first request arrives
        if (count[c] != 0) begin
          assert (look_stream[c] == head_stream[c]);
          assert (table_high[c] == 8'd1 << head_stream[c][5:3]);
          assert (table_low[c] == 8'd1 << head_stream[c][2:0]);
          assert (need_hot[c] == 4'd1 << (head_need[c] - 3'd1));
        end
        for (int d = 0; d < c; d++) begin
          if (candidate[c] && candidate[d]) begin
            assert (same_prev[c * (c - 1) / 2 + d] == same_head[c][d]);
          end
        end
        if (fact_valid[c]) begin
          assert (crossed[c] == |(match[c] & ~(8'd1 << c)));
        end
        for (int i = 0; i < DEPTH; i++) begin
          if ((count[c] != 0) && q_read[c][i]) begin
            assert ((head_stream[c] == q_stream[c][i]) && (head_seq[c] == q_seq[c][i]));
            assert ((head_null[c] == q_null[c][i]) && (head_need[c] == lines_of(q_beats[c][i])));
          end
          if ((count[c] >= 2) && q_read[c][(i + DEPTH - 1) % DEPTH]) begin
            assert ((behind_stream[c] == q_stream[c][i]) && (behind_seq[c] == q_seq[c][i]));
            assert ((behind_null[c] == q_null[c][i]) && (behind_beats[c] == q_beats[c][i]));
          end
        end
        if (count[c] >= 2) begin
          assert (look_behind_stream[c] == behind_stream[c]);
          assert (behind_high[c] == 8'd1 << behind_stream[c][5:3]);
          assert (behind_low[c] == 8'd1 << behind_stream[c][2:0]);
        end
        if (hq_free[c]) begin
          assert ((hq_credit[c] != CW'(HOLD_DEPTH)) || taken_park[c]);
        end
        assert (hq_credit[c] <= CW'(HOLD_DEPTH));
        if (grant[c] && !fact_seq[c]) begin
          assert (head_null[c]);
        end
        if (advanced[c] && synced[taken_stream[c]]) begin
          assert (taken_seq[c] == next_seq[taken_stream[c]]);
        end
        for (int d = 0; d < c; d++) begin
          if (grant[c] && grant[d]) begin
            assert (head_stream[c] != head_stream[d]);
          end
        end
      end
      assert ((new_win & (new_win - 8'd1)) == '0);
      assert ((new_second & (new_second - 8'd1)) == '0);
      assert ((new_win & new_second) == '0);
    end
  end
`endif

endmodule
