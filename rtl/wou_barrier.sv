// Commit barrier table: 32 entries that hold parked writes until every channel they owe has drained.
module wou_barrier (
  input  logic            clk,
  input  logic            rst_n,

  // zero events in the input registers, and the valid of the next ones at the partition pins
  input  logic [7:0]      event_valid,
  input  logic [1:0][7:0][5:0] event_stream,  // one copy for each half of the entries
  input  logic [7:0]      early_valid,

  // partition pins
  input  logic [7:0]      full_valid,
  input  logic [7:0][4:0] full_entry,
  input  logic [7:0]      landing_free,

  // lookup of each channel's head stream for the grant decision
  input  logic [7:0][5:0] look_stream,
  output logic [7:0]      look_exists,   // the stream has an entry
  output logic [7:0]      look_link,     // its youngest entry is not released, so a new one can follow it
  output logic [7:0]      look_open,     // and it can take a write in the next cycle
  output logic [7:0]      look_here,     // and it is on the looking channel
  output logic [7:0][4:0] look_entry,
  input  logic [7:0][5:0] look_behind_stream,   // the same for the entry behind each head
  output logic [7:0]      look_behind_exists,
  output logic [7:0]      look_behind_link,
  output logic [7:0]      look_behind_open,
  output logic [7:0]      look_behind_here,
  output logic [7:0][4:0] look_behind_entry,
  output logic [1:0]      new_ready,     // two free entries offered, the second only with the first
  output logic [1:0][4:0] new_entry,

  // entries made by the grants of the previous cycle, one on each offer
  input  logic [1:0]      create_valid,
  input  logic [1:0][4:0] create_entry,
  input  logic [1:0][5:0] create_stream,
  input  logic [1:0][2:0] create_channel,
  input  logic [1:0]      create_chained,
  input  logic [1:0][4:0] create_prev,

  // first line of an entry's first write
  input  logic [7:0]      capture_valid,
  input  logic [7:0][4:0] capture_entry,
  input  logic [7:0][6:0] capture_line,
  input  logic [7:0]      capture_single,

  // releases to the partitions
  output logic [7:0]      rel_valid,
  output logic [7:0][4:0] rel_barrier,
  output logic [7:0]      rel_read,

  // release reads to the bank controllers, in the decision cycle
  output logic [7:0]      release_read,
  output logic [7:0][6:0] release_line,

  // releases of the previous cycle, for the live bits and the bank controllers
  output logic [7:0]      released_valid,
  output logic [7:0][5:0] released_stream,
  output logic [7:0]      released_single,   // the released line holds one beat

  // arming reads the live set of each arming entry's stream, two entries a cycle
  output logic [1:0][5:0] arm_stream,
  input  logic [1:0][7:0] arm_live,

  output logic [7:0]      busy
);

  localparam int CHANNELS = wou_pkg::CHANNELS;
  localparam int ENTRIES = wou_pkg::BARRIERS;

  // Arming waits this many cycles after an entry becomes the oldest of its stream. By then every zero
  // event that left before the stream's last raise has been processed, so the match below needs no
  // stale filter and the owe set loaded from the live bits is exact.
  localparam logic [1:0] ARM_AGE = 2'd3;

  // ENTRIES
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] released;      // released in the previous cycle, freed at the end of this one
  logic [ENTRIES-1:0] has_prev;
  logic [ENTRIES-1:0] has_next;
  logic [ENTRIES-1:0] armed;
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0] may_release;   // can release in this cycle
  logic [5:0]         stream  [ENTRIES];
  logic [5:0]         stream_copy [ENTRIES];   // for the lookups, so the release match keeps its load
  logic [5:0]         stream_late [ENTRIES];   // for arming and the released stream, off the release match
  logic [2:0]         channel [ENTRIES];
  logic [4:0]         prev    [ENTRIES];
  logic [7:0]         owe     [ENTRIES];
  logic [1:0]         age     [ENTRIES];
  logic [6:0]         line    [ENTRIES];
  logic               single  [ENTRIES];   // the first write has one beat

  logic [CHANNELS-1:0] on_channel [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      on_channel[e] = CHANNELS'(1) << channel[e];
    end
  end

  // INPUT REGISTERS
  logic [CHANNELS-1:0]      full_in_valid;
  logic [CHANNELS-1:0][4:0] full_in_entry;
  logic [CHANNELS-1:0]      landing_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_in_valid <= '0;
      landing_in <= '0;
    end else begin
      full_in_valid <= full_valid;
      landing_in <= landing_free;
    end
  end

  always_ff @(posedge clk) begin
    full_in_entry <= full_entry;
  end

  logic [ENTRIES-1:0] full_hit;

  always_comb begin
    full_hit = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [ENTRIES-1:0] decoded;
      decoded = '0;
      decoded[full_in_entry[c]] = full_in_valid[c];
      full_hit = full_hit | decoded;
    end
  end

  // ZERO-EVENT MATCH AND RELEASE SELECT
  // This is the cycle-3 path of the acknowledgment-to-release table. The match is one flat compare of
  // each event stream with each entry stream, the readiness of an entry is a single AND over its owe
  // bits, and the per-channel select is a flat priority over entries of the same channel.
  logic [7:0]         owe_left [ENTRIES];
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] select;

  always_comb begin
    select = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        owe_left[e][c] = owe[e][c] && !(event_valid[c] && (event_stream[e / 16][c] == stream[e]));
      end
      ready[e] = valid[e] && !released[e] && armed[e] && full[e] && (owe_left[e] == 8'd0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic [ENTRIES-1:0] ready_here;
      for (int e = 0; e < ENTRIES; e++) begin
        ready_here[e] = ready[e] && on_channel[e][c];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (on_channel[e][c]) begin
          select[e] = ready_here[e] && ((ready_here & ((ENTRIES'(1) << e) - ENTRIES'(1))) == '0);
        end
      end
    end
  end

  logic [CHANNELS-1:0]      release_any;
  logic [CHANNELS-1:0][4:0] release_index;
  logic [CHANNELS-1:0]      credit;   // landing buffer of the partition is free

  always_comb begin
    release_any = '0;
    release_index = '0;
    release_line = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (on_channel[e][c]) begin
          release_any[c] = release_any[c] | ready[e];
          release_index[c] = release_index[c] | (select[e] ? 5'(e) : 5'd0);
          release_line[c] = release_line[c] | (select[e] ? line[e] : 7'd0);
        end
      end
    end
    release_read = release_any & credit;
  end

  // RELEASE MESSAGES AND LANDING CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
      rel_read <= '0;
      credit <= '1;
    end else begin
      rel_valid <= release_any;
      rel_read <= release_read;
      credit <= (credit & ~release_read) | landing_in;
    end
  end

  always_ff @(posedge clk) begin
    rel_barrier <= release_index;
  end

  // The stream of a release, and whether its line holds one beat, are read from the entry in the next
  // cycle, to keep them off the select.
  assign released_valid = rel_valid;

  always_comb begin
    released_stream = '0;
    released_single = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (released[e] && on_channel[e][c]) begin
          released_stream[c] = released_stream[c] | stream_late[e];
          released_single[c] = released_single[c] | single[e];
        end
      end
    end
  end

  // ARMING
  // Stage one picks up to two entries that have waited ARM_AGE cycles as the oldest of their streams,
  // the lowest and the highest. Stage two loads each owe set from the live bits of that cycle, clears
  // and raises of the cycle included. Half rate on a channel whose writes all park makes about one entry
  // per cycle, so a single arm per cycle would queue the entries.
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] arm_candidate;
  logic [ENTRIES-1:0] arm_first;     // lowest candidate
  logic [ENTRIES-1:0] arm_last;      // highest candidate, when it is not the lowest
  logic [ENTRIES-1:0] arm_now;       // entries armed in this cycle
  logic [ENTRIES-1:0] arm_now_last;  // of them, the one on the second live set
  logic [1:0][5:0]    arm_pick_stream;

  always_comb begin
    oldest = valid & ~has_prev & ~released;
    for (int e = 0; e < ENTRIES; e++) begin
      arm_candidate[e] = oldest[e] && !armed[e] && (age[e] == ARM_AGE) && !arm_now[e];
    end
    arm_first = arm_candidate & (~arm_candidate + ENTRIES'(1));
    arm_last = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (arm_candidate[e] && ((arm_candidate >> e) == ENTRIES'(1)) && !arm_first[e]) begin
        arm_last[e] = 1'b1;
      end
    end
    arm_pick_stream = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (arm_first[e]) begin
        arm_pick_stream[0] = arm_pick_stream[0] | stream_late[e];
      end
      if (arm_last[e]) begin
        arm_pick_stream[1] = arm_pick_stream[1] | stream_late[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_now <= '0;
      arm_now_last <= '0;
    end else begin
      arm_now <= arm_first | arm_last;
      arm_now_last <= arm_last;
    end
  end

  always_ff @(posedge clk) begin
    arm_stream <= arm_pick_stream;
  end

  // RELEASE IN THE NEXT CYCLE
  // The flag may be set for an entry that does not release: an owed channel counts as cleared when
  // any zero event for it is in the input registers or at the partition pins, whatever its stream,
  // and an entry that arms counts as owing nothing. The stream compare is left out to keep the lookup
  // off the event match. It only keeps joins away for a cycle, and it holds for every release.
  logic [ENTRIES-1:0] may_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      may_next[e] = (full[e] || full_hit[e])
                    && (arm_now[e] || (armed[e] && ((owe[e] & ~event_valid & ~early_valid) == 8'd0)));
    end
  end

  // TABLE UPDATE
  logic [ENTRIES-1:0] capture_hit [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      capture_hit[c] = '0;
      capture_hit[c][capture_entry[c]] = capture_valid[c];
    end
  end

  // A new entry always takes the index offered in the cycle before, which is decoded from a register
  // here, so only create_valid comes late. A predecessor that was released before the create, or is
  // released in its cycle, is gone: the entry is the oldest of its stream and links to nothing.
  logic [ENTRIES-1:0] create_hit;
  logic [ENTRIES-1:0] create_second;   // made on the second offer
  logic [ENTRIES-1:0] link_hit;
  logic [1:0]         prev_live;
  logic [ENTRIES-1:0] prev_released;
  logic [ENTRIES-1:0] offered_before [2];

  always_comb begin
    create_second = create_valid[1] ? offered_before[1] : '0;
    create_hit = (create_valid[0] ? offered_before[0] : '0) | create_second;
    link_hit = '0;
    for (int p = 0; p < 2; p++) begin
      prev_live[p] = create_chained[p] && valid[create_prev[p]] && !released[create_prev[p]];
      if (create_valid[p] && prev_live[p]) begin
        link_hit[create_prev[p]] = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      prev_released[e] = released[prev[e]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      released <= '0;
      has_prev <= '0;
      has_next <= '0;
      armed <= '0;
      full <= '0;
      may_release <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (create_hit[e]) begin
          valid[e] <= 1'b1;
          released[e] <= 1'b0;
          has_prev[e] <= create_second[e] ? prev_live[1] : prev_live[0];
          has_next[e] <= 1'b0;
          armed[e] <= 1'b0;
          full[e] <= 1'b0;
          may_release[e] <= 1'b0;
        end else begin
          if (released[e]) begin
            valid[e] <= 1'b0;
          end
          released[e] <= select[e];
          if (has_prev[e] && prev_released[e]) begin
            has_prev[e] <= 1'b0;
          end
          if (link_hit[e]) begin
            has_next[e] <= 1'b1;
          end
          if (arm_now[e]) begin
            armed[e] <= 1'b1;
          end else if (released[e]) begin
            armed[e] <= 1'b0;
          end
          if (full_hit[e]) begin
            full[e] <= 1'b1;
          end
          may_release[e] <= may_next[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (create_hit[e]) begin
        stream[e] <= create_stream[create_second[e]];
        stream_copy[e] <= create_stream[create_second[e]];
        stream_late[e] <= create_stream[create_second[e]];
        channel[e] <= create_channel[create_second[e]];
        prev[e] <= create_prev[create_second[e]];
        owe[e] <= '0;
        age[e] <= '0;
      end else begin
        if (arm_now[e]) begin
          owe[e] <= arm_live[arm_now_last[e]];
        end else begin
          owe[e] <= owe_left[e];
        end
        if (oldest[e] && !armed[e] && (age[e] != ARM_AGE)) begin
          age[e] <= age[e] + 2'd1;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (capture_hit[c][e]) begin
          line[e] <= capture_line[c];
          single[e] <= capture_single[c];
        end
      end
    end
  end

  // FREE ENTRIES FOR THE NEXT GRANTS
  // An index offered in a cycle is not offered in the next one, because the grant that may take it is
  // only known by its create a cycle later. The two offers are the lowest and the highest free index.
  logic [ENTRIES-1:0] free_now;
  logic [ENTRIES-1:0] offered [2];
  logic [4:0]         low_pick;
  logic [4:0]         high_pick;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      offered[p] = '0;
      offered[p][new_entry[p]] = new_ready[p];
    end
    free_now = ~valid & ~create_hit & ~offered[0] & ~offered[1];
    low_pick = '0;
    high_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_now[e]) begin
        low_pick = 5'(e);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (free_now[e]) begin
        high_pick = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_ready <= '0;
      new_entry <= '0;
      offered_before[0] <= '0;
      offered_before[1] <= '0;
    end else begin
      new_ready[0] <= |free_now;
      new_ready[1] <= (free_now & (free_now - ENTRIES'(1))) != '0;
      new_entry[0] <= low_pick;
      new_entry[1] <= high_pick;
      offered_before[0] <= offered[0];
      offered_before[1] <= offered[1];
    end
  end

  // LOOKUP
  // The youngest entry of a stream that is not released is its tail. A tail that may release in this
  // cycle or the next takes no join, but a new entry can still follow it.
  always_comb begin
    look_exists = '0;
    look_link = '0;
    look_open = '0;
    look_here = '0;
    look_entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic hit;
        logic tail;
        logic open;
        hit = valid[e] && (stream_copy[e] == look_stream[c]);
        tail = hit && !released[e] && !has_next[e];
        open = tail && !may_release[e] && !may_next[e];
        look_exists[c] = look_exists[c] | hit;
        look_link[c] = look_link[c] | tail;
        look_open[c] = look_open[c] | open;
        look_here[c] = look_here[c] | (open && on_channel[e][c]);
        look_entry[c] = look_entry[c] | (tail ? 5'(e) : 5'd0);
      end
    end
  end

  always_comb begin
    look_behind_exists = '0;
    look_behind_link = '0;
    look_behind_open = '0;
    look_behind_here = '0;
    look_behind_entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic hit;
        logic tail;
        logic open;
        hit = valid[e] && (stream_copy[e] == look_behind_stream[c]);
        tail = hit && !released[e] && !has_next[e];
        open = tail && !may_release[e] && !may_next[e];
        look_behind_exists[c] = look_behind_exists[c] | hit;
        look_behind_link[c] = look_behind_link[c] | tail;
        look_behind_open[c] = look_behind_open[c] | open;
        look_behind_here[c] = look_behind_here[c] | (open && on_channel[e][c]);
        look_behind_entry[c] = look_behind_entry[c] | (tail ? 5'(e) : 5'd0);
      end
    end
  end

  // GATE CONTROL
  // Registered, because the gate controllers sit at the partitions' taps. A channel gets an entry only
  // after a park grant, which the admission's busy already holds, so the cycle of delay opens no gap.
  logic [CHANNELS-1:0] busy_next;

  always_comb begin
    busy_next = ~credit | rel_valid | full_in_valid | landing_in;
    for (int e = 0; e < ENTRIES; e++) begin
      busy_next = busy_next | (valid[e] ? on_channel[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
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
      for (int p = 0; p < 2; p++) begin
        if (create_valid[p]) begin
          assert (!valid[create_entry[p]]);
          assert (offered_before[p] == (ENTRIES'(1) << create_entry[p]));
        end
      end
      if (create_valid == 2'b11) begin
        assert (create_entry[0] != create_entry[1]);
        assert (create_stream[0] != create_stream[1]);
      end
      if (new_ready[1]) begin
        assert (new_ready[0] && (new_entry[0] != new_entry[1]));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        logic [ENTRIES-1:0] tails;
        for (int e = 0; e < ENTRIES; e++) begin
          tails[e] = valid[e] && (stream_copy[e] == look_stream[c]) && !released[e] && !has_next[e];
        end
        assert ((tails & (tails - ENTRIES'(1))) == '0);
      end
      assert ((arm_now_last & ~arm_now) == '0);
      assert ((arm_now_last & (arm_now_last - ENTRIES'(1))) == '0);
      assert (($countones(arm_now) <= 2) && ($countones(arm_now & ~arm_now_last) <= 1));
      for (int e = 0; e < ENTRIES; e++) begin
        if (arm_now[e]) begin
          assert (valid[e] && oldest[e] && !armed[e]);
          assert (stream[e] == arm_stream[arm_now_last[e]]);
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (select[e]) begin
          assert (may_release[e]);
        end
        if (valid[e]) begin
          assert ((stream_copy[e] == stream[e]) && (stream_late[e] == stream[e]));
        end
      end
    end
  end
`endif

endmodule
