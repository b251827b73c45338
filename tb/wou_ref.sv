// Reference model of the unit's ports: expected beats, order, tags and B responses, used by the testbench scoreboard.
`timescale 1ns/1ps
package wou_ref;

  localparam int CHANNELS = 8;
  localparam int STREAMS = 64;
  localparam int TAGS = 64;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // FABRIC PORT STAGE
  localparam int STAGE_AW = 2;          // AWs that the stage at each pin holds
  localparam int STAGE_W = 2;           // W beats that the pin takes before their AW
  localparam int STAGE_B = 2;           // Bs that the stage holds
  localparam int CHAN_AW_LIMIT = 32;    // AWs without a B in a partition's ingress
  localparam int CHAN_B_HELD = 1;       // the partition's B output register

  // With bready low the Bs fill the stage, then the partition's output register, then its pending AWs,
  // and the stage's AW buffer takes two more.
  localparam int PIN_AW_LIMIT = CHAN_AW_LIMIT + CHAN_B_HELD + STAGE_B + STAGE_AW;

  // FABRIC
  localparam int STREAM_AW_LIMIT = 128; // writes of one stream without a B handshake, over all ports

  typedef enum int {
    DELIVER_YES,        // must reach its controller exactly once
    DELIVER_NEVER,      // malformed, lost by mrst_n, or never accepted
    DELIVER_MAYBE,      // accepted before nrst_n: sent only if it was offered
    DELIVER_FORBIDDEN   // a maybe write that a later write has shown to be null
  } deliver_e;

  typedef enum int {
    MALFORM_NONE,
    MALFORM_SIZE,
    MALFORM_BURST,
    MALFORM_LEN,
    MALFORM_CROSS
  } malform_e;

  function automatic bit [255:0] byte_mask(bit [31:0] strobe);
    bit [255:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i*8 +: 8] = {8{strobe[i]}};
    end
    return mask;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // The bench draws all stimulus from this xorshift generator so that every simulator replays
  // the same traffic for a seed, whatever it does with $urandom.
  class wou_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[i*32 +: 32] = next32();
      end
      return value;
    endfunction
  endclass

  // ONE WRITE
  class wou_write;
    int          uid;
    string       name;
    int          chan;
    int          stream;
    int          seq;
    bit [7:0]    awid;
    bit [39:0]   addr;
    bit [7:0]    len;
    bit [2:0]    size;
    bit [1:0]    burst;
    malform_e    malform;
    int          fault_beat;      // first interior beat with partial strobes, or -1
    bit [255:0]  data [$];
    bit [31:0]   strb [$];

    // fabric side
    bit          w_after_aw;      // W waits for the AW handshake
    int          w_delay;         // nclk cycles from the AW handshake to the first beat
    int          aw_delay;        // nclk cycles at the head of the queue before AW is presented
    wou_write    aw_after;        // AW presented only once this write's AW is taken
    bit          aw_done;
    longint      aw_ncycle;
    longint      aw_mcycle;
    int          w_sent;
    bit          w_done;
    longint      w_done_ncycle;
    bit          b_expected;
    bit [1:0]    b_resp;
    bit          b_done;
    bit          abandoned;       // dropped by the fabric's own reset before its AW handshake
    int          lead_taken;      // W beats taken at the pin before the AW handshake
    bit          withdrawn;       // held in a port stage by nrst_n, so a null write

    // controller side
    deliver_e    deliver;
    int          nrst_cut;        // beats from this one on never arrived (nrst_n)
    int          nrst_soft;       // beats from this one on may be replaced by zero strobes (nrst_n)
    bit          zero_seen;
    bit          appeared;
    longint      first_mcycle;
    longint      second_mcycle;
    int          tag;
    int          beats_accepted;
    bit          done;
    longint      done_mcycle;
    bit          acked;
    longint      ack_mcycle;
    bit          hold_ack;        // acknowledged only on request
    bit          ack_now;         // request to acknowledge at the next chance
    int          ack_latency;

    // Every field is set here: simulators may start unset variables at random.
    function new(int uid);
      this.uid = uid;
      name = "";
      chan = 0;
      stream = 0;
      seq = -1;
      awid = '0;
      addr = '0;
      len = '0;
      size = 3'd5;
      burst = 2'd1;
      malform = MALFORM_NONE;
      fault_beat = -1;
      w_after_aw = 1;
      w_delay = 0;
      aw_delay = 0;
      aw_after = null;
      aw_done = 0;
      aw_ncycle = 0;
      aw_mcycle = 0;
      w_sent = 0;
      w_done = 0;
      w_done_ncycle = 0;
      b_expected = 1;
      b_resp = OKAY;
      b_done = 0;
      abandoned = 0;
      lead_taken = 0;
      withdrawn = 0;
      deliver = DELIVER_YES;
      nrst_cut = 1 << 30;
      nrst_soft = 1 << 30;
      zero_seen = 0;
      appeared = 0;
      first_mcycle = 0;
      second_mcycle = 0;
      tag = -1;
      beats_accepted = 0;
      done = 0;
      done_mcycle = 0;
      acked = 0;
      ack_mcycle = 0;
      hold_ack = 0;
      ack_now = 0;
      ack_latency = -1;
    endfunction

    function int beats();
      return int'(len) + 1;
    endfunction

    function string describe();
      return $sformatf("write %0d%s (channel %0d, stream %0d, seq %0d, %0d beats, address %h%s%s)",
                       uid, name == "" ? "" : {" '", name, "'"}, chan, stream, seq, beats(), addr,
                       malform == MALFORM_NONE ? "" : {", malformed ", malform.name()},
                       fault_beat < 0 ? "" : $sformatf(", strobe fault on beat %0d", fault_beat));
    endfunction
  endclass

  // SCOREBOARD
  class wou_model;
    int          errors;
    int          error_limit;
    bit          mrst_active;
    int          malformed_seen;
    int          faults_seen;

    int          write_count;
    int          trace_uid;            // events of this write are printed
    wou_write    live_writes [$];      // writes not yet known to be finished
    wou_write    by_block [bit [31:0]];
    wou_write    history [STREAMS][$];
    wou_write    b_queue [CHANNELS][$];
    wou_write    done_queue [CHANNELS][$];
    wou_write    tag_owner [CHANNELS][TAGS];

    // controller port state
    wou_write    open_write [CHANNELS];
    int          open_beat [CHANNELS];
    bit          port_pending [CHANNELS];
    bit [39:5]   held_addr [CHANNELS];
    bit [255:0]  held_data [CHANNELS];
    bit [31:0]   held_strb [CHANNELS];
    bit          held_last [CHANNELS];
    bit [5:0]    held_tag [CHANNELS];
    longint      beats_accepted [CHANNELS];

    // B port state
    bit          b_pending [CHANNELS];
    bit [7:0]    held_bid [CHANNELS];
    bit [1:0]    held_bresp [CHANNELS];

    function new();
      errors = 0;
      write_count = 0;
      trace_uid = -1;
      error_limit = 8;
      mrst_active = 0;
      malformed_seen = 0;
      faults_seen = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        open_write[c] = null;
        open_beat[c] = 0;
        port_pending[c] = 0;
        held_addr[c] = '0;
        held_data[c] = '0;
        held_strb[c] = '0;
        held_last[c] = 0;
        held_tag[c] = '0;
        b_pending[c] = 0;
        held_bid[c] = '0;
        held_bresp[c] = '0;
        beats_accepted[c] = 0;
        for (int t = 0; t < TAGS; t++) begin
          tag_owner[c][t] = null;
        end
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      end
    endfunction

    // REGISTRATION
    function bit block_free(bit [31:0] block);
      return !by_block.exists(block);
    endfunction

    function void add_write(wou_write w);
      write_count++;
      live_writes.push_back(w);
      by_block[w.addr[39:8]] = w;
      if (w.malform != MALFORM_NONE) begin
        w.deliver = DELIVER_NEVER;
      end
      w.b_resp = (w.malform != MALFORM_NONE || w.fault_beat >= 0) ? SLVERR : OKAY;
    endfunction

    function void trace(wou_write w, string what);
      if (w.uid == trace_uid) begin
        $display("trace %0.3f ns: %s: %s", $realtime, w.describe(), what);
      end
    endfunction

    function void aw_handshake(wou_write w, longint ncycle, longint mcycle);
      trace(w, $sformatf("AW accepted in mclk cycle %0d", mcycle));
      w.aw_done = 1;
      w.aw_ncycle = ncycle;
      w.lead_taken = w.w_sent;
      w.aw_mcycle = mcycle;
      if (w.malform != MALFORM_NONE) begin
        malformed_seen++;
      end
      if (mrst_active) begin
        w.b_resp = SLVERR;
        w.deliver = DELIVER_NEVER;
      end
      b_queue[w.chan].push_back(w);
      if (w.deliver != DELIVER_NEVER) begin
        history[w.stream].push_back(w);
      end
    endfunction

    function void w_beat(wou_write w, longint ncycle);
      if (w.fault_beat == w.w_sent && w.malform == MALFORM_NONE) begin
        faults_seen++;
      end
      w.w_sent++;
      if (w.w_sent == w.beats()) begin
        w.w_done = 1;
        w.w_done_ncycle = ncycle;
      end
    endfunction

    // EXPECTED BEAT
    function bit [31:0] expected_strobe(wou_write w, int beat);
      if (w.fault_beat >= 0 && beat >= w.fault_beat) begin
        return '0;
      end
      return w.strb[beat];
    endfunction

    // ORDER AT FIRST APPEARANCE
    // Every earlier write of the stream on another channel must have been acknowledged in an
    // earlier cycle, and every earlier write on this channel must have finished on the port.
    function void check_order(wou_write w, longint now);
      int index;
      index = 0;
      while (index < history[w.stream].size()) begin
        wou_write e;
        e = history[w.stream][index];
        if (e == w) begin
          return;
        end
        if (e.deliver == DELIVER_NEVER || e.deliver == DELIVER_FORBIDDEN || (e.acked && e.ack_mcycle < now)) begin
          history[w.stream].delete(index);
          continue;
        end
        if (e.chan != w.chan) begin
          if (e.deliver == DELIVER_MAYBE && !e.appeared) begin
            e.deliver = DELIVER_FORBIDDEN;
          end else begin
            fail($sformatf("order: %s appeared on channel %0d in cycle %0d before the acknowledgment of earlier %s%s",
                           w.describe(), w.chan, now, e.describe(),
                           e.acked ? $sformatf(" (acknowledged in cycle %0d)", e.ack_mcycle) : ""));
          end
        end else if (!(e.done && e.done_mcycle < now)) begin
          if (e.deliver == DELIVER_MAYBE && !e.appeared) begin
            e.deliver = DELIVER_FORBIDDEN;
          end else begin
            fail($sformatf("order: %s appeared in cycle %0d before earlier %s finished on the same port",
                           w.describe(), now, e.describe()));
          end
        end
        index++;
      end
      fail($sformatf("model: %s is not in its stream's history", w.describe()));
    endfunction

    // Where a wrong beat came from, for the failure message.
    function string data_owner(logic [255:0] data);
      for (int i = 0; i < live_writes.size(); i++) begin
        for (int k = 0; k < live_writes[i].data.size(); k++) begin
          if (live_writes[i].data[k] === data) begin
            return $sformatf(", the data of beat %0d of %s", k, live_writes[i].describe());
          end
        end
      end
      return ", data sent by no unfinished write";
    endfunction

    // CONTROLLER PORT, ONE MCLK EDGE
    function void port_edge(int c, longint now, logic valid, logic ready, logic [39:5] addr,
                            logic [255:0] data, logic [31:0] strb, logic last, logic [5:0] tag);
      wou_write w;
      int beat;
      bit [31:0] expect_strb;

      if ($isunknown(valid)) begin
        fail($sformatf("ddr%0d_wvalid is unknown in cycle %0d", c, now));
        port_pending[c] = 0;
        return;
      end
      if (port_pending[c]) begin
        if (valid !== 1'b1) begin
          fail($sformatf("ddr%0d_wvalid fell in cycle %0d before its beat was accepted", c, now));
        end else if (addr !== held_addr[c] || data !== held_data[c] || strb !== held_strb[c]
                     || last !== held_last[c] || tag !== held_tag[c]) begin
          fail($sformatf("ddr%0d beat changed in cycle %0d while waiting for wready", c, now));
        end
      end
      if (valid !== 1'b1) begin
        port_pending[c] = 0;
        return;
      end
      if ($isunknown({addr, strb, last, tag})) begin
        fail($sformatf("ddr%0d beat in cycle %0d has unknown address, strobe, last or tag bits", c, now));
        port_pending[c] = ready !== 1'b1;
        return;
      end

      // first beat of a write
      if (open_write[c] == null) begin
        if (!by_block.exists(addr[39:8])) begin
          fail($sformatf("ddr%0d beat in cycle %0d at address %h belongs to no write", c, now, {addr, 5'd0}));
          port_pending[c] = 0;
          return;
        end
        w = by_block[addr[39:8]];
        if (w.chan != c) begin
          fail($sformatf("%s appeared on ddr%0d", w.describe(), c));
        end
        if (w.appeared) begin
          fail($sformatf("%s appeared a second time on ddr%0d in cycle %0d", w.describe(), c, now));
        end else if (w.deliver == DELIVER_NEVER) begin
          fail($sformatf("%s appeared on ddr%0d in cycle %0d but must never reach a controller%s", w.describe(), c, now,
                         w.malform != MALFORM_NONE ? " (malformed)" : w.withdrawn ? " (held in the port stage by nrst_n, a null write)"
                         : (w.aw_done ? " (lost by mrst_n)" : " (never accepted)")));
        end else if (w.deliver == DELIVER_FORBIDDEN) begin
          fail($sformatf("%s appeared on ddr%0d in cycle %0d after a later write of its stream had shown it to be a null write",
                         w.describe(), c, now));
        end else if (!w.aw_done) begin
          fail($sformatf("%s appeared on ddr%0d in cycle %0d before its AW was accepted", w.describe(), c, now));
        end else begin
          check_order(w, now);
        end
        if (tag_owner[c][tag] != null) begin
          wou_write holder;
          holder = tag_owner[c][tag];
          if (holder != w && !(holder.acked && holder.ack_mcycle < now)) begin
            fail($sformatf("ddr%0d tag %0d in cycle %0d for %s is still held by unacknowledged %s", c, tag, now,
                           w.describe(), holder.describe()));
          end
        end
        trace(w, $sformatf("first beat in cycle %0d, tag %0d", now, tag));
        w.appeared = 1;
        w.first_mcycle = now;
        w.tag = tag;
        tag_owner[c][tag] = w;
        open_write[c] = w;
        open_beat[c] = 0;
      end
      w = open_write[c];
      beat = open_beat[c];

      if (!port_pending[c]) begin
        if (addr !== w.addr[39:5] + 35'(beat)) begin
          fail($sformatf("ddr%0d beat %0d of %s in cycle %0d has address %h, expected %h", c, beat, w.describe(), now,
                         {addr, 5'd0}, {w.addr[39:5] + 35'(beat), 5'd0}));
        end
        if (tag !== 6'(w.tag)) begin
          fail($sformatf("ddr%0d beat %0d of %s in cycle %0d has tag %0d, the write's first beat had %0d", c, beat,
                         w.describe(), now, tag, w.tag));
        end
      end

      if (ready !== 1'b1) begin
        port_pending[c] = 1;
        held_addr[c] = addr;
        held_data[c] = data;
        held_strb[c] = strb;
        held_last[c] = last;
        held_tag[c] = tag;
        return;
      end

      // accepted beat
      port_pending[c] = 0;
      beats_accepted[c]++;
      expect_strb = expected_strobe(w, beat);
      if (beat >= w.nrst_cut) begin
        if (strb !== '0) begin
          fail($sformatf("ddr%0d beat %0d of %s never arrived before nrst_n but has strobes %h", c, beat, w.describe(), strb));
        end
      end else if (beat >= w.nrst_soft && (strb === '0 || w.zero_seen)) begin
        // a beat that arrived before nrst_n may still be replaced by zero strobes, but only from here on
        if (strb !== '0) begin
          fail($sformatf("ddr%0d beat %0d of %s carries strobes after an earlier beat was zeroed by nrst_n", c, beat,
                         w.describe()));
        end
        w.zero_seen = 1;
      end else if (strb !== expect_strb) begin
        fail($sformatf("ddr%0d beat %0d of %s in cycle %0d has strobes %h, expected %h", c, beat, w.describe(), now,
                       strb, expect_strb));
      end else if ((data & byte_mask(expect_strb)) !== (w.data[beat] & byte_mask(expect_strb))) begin
        fail($sformatf("ddr%0d beat %0d of %s in cycle %0d has data %h, expected %h (strobes %h)%s", c, beat, w.describe(),
                       now, data, w.data[beat], expect_strb, data_owner(data)));
      end
      if (last !== (beat == w.beats() - 1)) begin
        fail($sformatf("ddr%0d beat %0d of %s in cycle %0d has wlast %b", c, beat, w.describe(), now, last));
      end
      w.beats_accepted++;
      if (beat == 1) begin
        w.second_mcycle = now;
      end
      open_beat[c]++;
      if (last === 1'b1 || open_beat[c] >= w.beats()) begin
        if (open_beat[c] < w.beats()) begin
          fail($sformatf("ddr%0d: %s ended after %0d of %0d beats", c, w.describe(), open_beat[c], w.beats()));
        end
        trace(w, $sformatf("last beat in cycle %0d", now));
        w.done = 1;
        w.done_mcycle = now;
        open_write[c] = null;
        done_queue[c].push_back(w);
      end
    endfunction

    // ACKNOWLEDGMENT, SAMPLED BY THE UNIT IN CYCLE 'at'
    function void ack_write(wou_write w, longint at);
      trace(w, $sformatf("acknowledged in cycle %0d", at));
      w.acked = 1;
      w.ack_mcycle = at;
      for (int i = 0; i < done_queue[w.chan].size(); i++) begin
        if (done_queue[w.chan][i] == w) begin
          done_queue[w.chan].delete(i);
          break;
        end
      end
    endfunction

    // B PORT, ONE NCLK EDGE
    function void b_edge(int c, longint now, logic valid, logic ready, logic [7:0] bid, logic [1:0] bresp);
      wou_write w;
      if ($isunknown(valid)) begin
        fail($sformatf("axi%0d_bvalid is unknown in nclk cycle %0d", c, now));
        b_pending[c] = 0;
        return;
      end
      if (b_pending[c]) begin
        if (valid !== 1'b1) begin
          fail($sformatf("axi%0d_bvalid fell in nclk cycle %0d before bready", c, now));
        end else if (bid !== held_bid[c] || bresp !== held_bresp[c]) begin
          fail($sformatf("axi%0d B changed in nclk cycle %0d while waiting for bready", c, now));
        end
      end
      if (valid !== 1'b1) begin
        b_pending[c] = 0;
        return;
      end
      if (b_queue[c].size() == 0) begin
        if (!b_pending[c]) begin
          fail($sformatf("axi%0d B (bid %h, bresp %0d) in nclk cycle %0d with no write waiting for one", c, bid, bresp, now));
        end
        b_pending[c] = ready !== 1'b1;
        held_bid[c] = bid;
        held_bresp[c] = bresp;
        return;
      end
      w = b_queue[c][0];
      if (!b_pending[c] && !(w.w_done && w.w_done_ncycle < now)) begin
        fail($sformatf("axi%0d B for %s in nclk cycle %0d before its last W beat was taken", c, w.describe(), now));
      end
      if (ready !== 1'b1) begin
        b_pending[c] = 1;
        held_bid[c] = bid;
        held_bresp[c] = bresp;
        return;
      end
      b_pending[c] = 0;
      void'(b_queue[c].pop_front());
      trace(w, $sformatf("B %0d in nclk cycle %0d", bresp, now));
      w.b_done = 1;
      if (bid !== w.awid || bresp !== w.b_resp) begin
        fail($sformatf("axi%0d B for %s: bid %h bresp %0d, expected bid %h bresp %0d", c, w.describe(), bid, bresp,
                       w.awid, w.b_resp));
      end
    endfunction

    // RESETS
    // mrst_n: writes not acknowledged are lost, and every B not yet presented becomes SLVERR.
    function void mrst_fall(bit [CHANNELS-1:0] bvalid_now);
      mrst_active = 1;
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < history[s].size(); i++) begin
          if (!history[s][i].acked) begin
            history[s][i].deliver = DELIVER_NEVER;
          end
        end
        history[s].delete();
      end
      foreach (live_writes[i]) begin
        if (live_writes[i].aw_done && !live_writes[i].acked) begin
          live_writes[i].deliver = DELIVER_NEVER;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < b_queue[c].size(); i++) begin
          if (!(i == 0 && bvalid_now[c])) begin
            b_queue[c][i].b_resp = SLVERR;
          end
        end
        open_write[c] = null;
        port_pending[c] = 0;
        done_queue[c].delete();
        for (int t = 0; t < TAGS; t++) begin
          tag_owner[c][t] = null;
        end
      end
    endfunction

    function void mrst_rise();
      mrst_active = 0;
    endfunction

    // nrst_n: no B for any accepted AW; unfinished writes may or may not be sent. A write that lost
    // beats may have any of its beats replaced by zero strobes from some beat on, and so may the last
    // beats that each pin took ('staged'), which the port stage drops. The partition holds at most
    // PIN_AW_LIMIT - STAGE_AW of the AWs without a B, so the youngest beyond that are still in the stage
    // and become null writes. Returns the channels that owed no B, or only one that was presented
    // before the last edge.
    function bit [CHANNELS-1:0] nrst_fall(wou_write staged [$], int staged_beat [$]);
      bit [CHANNELS-1:0] answered;
      for (int c = 0; c < CHANNELS; c++) begin
        answered[c] = b_queue[c].size() == 0 || (b_queue[c].size() == 1 && b_pending[c]);
        for (int i = 0; i < b_queue[c].size(); i++) begin
          b_queue[c][i].b_expected = 0;
          if (i >= PIN_AW_LIMIT - STAGE_AW) begin
            withdraw(b_queue[c][i]);
          end
        end
        b_queue[c].delete();
        b_pending[c] = 0;
      end
      foreach (live_writes[i]) begin
        wou_write w;
        w = live_writes[i];
        if (w.aw_done && !w.done && w.deliver == DELIVER_YES) begin
          w.nrst_cut = w.w_sent;
          if (w.w_sent < w.beats()) begin
            w.nrst_soft = 0;
          end
          if (!w.appeared) begin
            w.deliver = DELIVER_MAYBE;
          end
        end
      end
      foreach (staged[i]) begin
        if (staged[i].aw_done && !staged[i].done && staged_beat[i] < staged[i].nrst_soft) begin
          staged[i].nrst_soft = staged_beat[i];
        end
      end
      return answered;
    endfunction

    // An AW that nrst_n found in a port stage: a null write, never sent to a controller.
    function void withdraw(wou_write w);
      if (w.appeared) begin
        fail($sformatf("%s reached its controller port although the port stage still held its AW when nrst_n fell",
                       w.describe()));
      end
      w.withdrawn = 1;
      w.deliver = DELIVER_NEVER;
    endfunction

    // A write that the fabric dropped before its AW handshake.
    function void abandon(wou_write w);
      w.abandoned = 1;
      w.deliver = DELIVER_NEVER;
      w.b_expected = 0;
    endfunction

    // END OF RUN
    function bit finished(wou_write w);
      if (w.abandoned) begin
        return 1;
      end
      if (!w.aw_done || (w.b_expected && !w.b_done)) begin
        return 0;
      end
      if (w.deliver == DELIVER_YES && !(w.done && w.acked)) begin
        return 0;
      end
      if (w.deliver == DELIVER_MAYBE && w.appeared && !(w.done && w.acked)) begin
        return 0;
      end
      return 1;
    endfunction

    function bit settled();
      int kept;
      for (int c = 0; c < CHANNELS; c++) begin
        if (b_queue[c].size() != 0 || open_write[c] != null || done_queue[c].size() != 0) begin
          return 0;
        end
      end
      kept = 0;
      for (int i = 0; i < live_writes.size(); i++) begin
        if (!finished(live_writes[i])) begin
          live_writes[kept] = live_writes[i];
          kept++;
        end
      end
      while (live_writes.size() > kept) begin
        void'(live_writes.pop_back());
      end
      return kept == 0;
    endfunction

    function void report_pending(int limit);
      int shown;
      shown = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (open_write[c] != null) begin
          $display("  ddr%0d: %s open at beat %0d", c, open_write[c].describe(), open_beat[c]);
        end
        for (int i = 0; i < done_queue[c].size(); i++) begin
          $display("  ddr%0d: %s waits for its acknowledgment", c, done_queue[c][i].describe());
        end
      end
      foreach (live_writes[i]) begin
        wou_write w;
        w = live_writes[i];
        if (w.abandoned || shown >= limit) begin
          continue;
        end
        if (!w.aw_done || (w.b_expected && !w.b_done)
            || ((w.deliver == DELIVER_YES || (w.deliver == DELIVER_MAYBE && w.appeared)) && !(w.done && w.acked))) begin
          $display("  pending: %s aw %0d w %0d/%0d b %0d deliver %s appeared %0d beats %0d done %0d acked %0d", w.describe(),
                   w.aw_done, w.w_sent, w.beats(), w.b_done, w.deliver.name(), w.appeared, w.beats_accepted, w.done, w.acked);
          shown++;
        end
      end
    endfunction
  endclass

endpackage
