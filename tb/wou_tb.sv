// Self-checking top-level testbench of the write-ordering unit.
`timescale 1ns/1ps
module wou_tb;
  import wou_ref::*;

  localparam int CH = 8;

  // APB OFFSETS
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_GATE_CTRL   = 12'h004;
  localparam bit [11:0] REG_GATE_IDLE   = 12'h008;
  localparam bit [11:0] REG_GATE_STATUS = 12'h00C;
  localparam bit [11:0] REG_ERR_AW      = 12'h010;
  localparam bit [11:0] REG_ERR_STRB    = 12'h014;
  localparam bit [11:0] REG_ERR_CLEAR   = 12'h018;
  localparam bit [31:0] ID_VALUE        = 32'h574F_0001;
  localparam bit [31:0] GATE_IDLE_RESET = 32'h0000_0040;

  // CLOCKS AND RESETS
  real  mclk_period;
  real  nclk_period;
  real  pclk_period;
  logic mclk = 1'b0;
  logic nclk = 1'b0;
  logic pclk = 1'b0;
  logic mrst_n = 1'b1;
  logic nrst_n = 1'b1;
  logic prst_n = 1'b1;
  logic test_mode = 1'b0;                 // scan capture: every reset synchronizer passes its pin

  // AXI SLAVE PORTS
  logic         axi_awvalid [CH];
  logic         axi_awready [CH];
  logic [7:0]   axi_awid [CH];
  logic [39:0]  axi_awaddr [CH];
  logic [7:0]   axi_awlen [CH];
  logic [2:0]   axi_awsize [CH];
  logic [1:0]   axi_awburst [CH];
  logic [13:0]  axi_awuser [CH];
  logic         axi_wvalid [CH];
  logic         axi_wready [CH];
  logic [255:0] axi_wdata [CH];
  logic [31:0]  axi_wstrb [CH];
  logic         axi_wlast [CH];
  logic         axi_bvalid [CH];
  logic         axi_bready [CH];
  logic [7:0]   axi_bid [CH];
  logic [1:0]   axi_bresp [CH];

  // CONTROLLER PORTS
  logic         ddr_wvalid [CH];
  logic         ddr_wready [CH];
  logic [39:5]  ddr_waddr [CH];
  logic [255:0] ddr_wdata [CH];
  logic [31:0]  ddr_wstrb [CH];
  logic         ddr_wlast [CH];
  logic [5:0]   ddr_wtag [CH];
  logic         ddr_ackvalid [CH];
  logic [5:0]   ddr_acktag [CH];

  // APB AND SCAN
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [79:0]  scan_out;

  // BENCH-DRIVEN REGISTERS
  // Valids and readies of the bench fall with the bench's own reset of that domain at once.
  logic         aw_valid_q [CH];
  logic         w_valid_q [CH];
  logic         b_ready_q [CH];
  logic         w_ready_q [CH];
  logic         ack_valid_q [CH];
  logic         psel_q = 1'b0;

  for (genvar c = 0; c < CH; c++) begin : g_gate
    assign axi_awvalid[c] = aw_valid_q[c] & nrst_n;
    assign axi_wvalid[c] = w_valid_q[c] & nrst_n;
    assign axi_bready[c] = b_ready_q[c] & nrst_n;
    assign ddr_wready[c] = w_ready_q[c] & mrst_n;
    assign ddr_ackvalid[c] = ack_valid_q[c] & mrst_n;
  end
  assign apb_psel = psel_q & prst_n;

  // DESIGN UNDER TEST
`define WOU_CHANNEL_PORTS(c) \
    .axi``c``_awvalid (axi_awvalid[c]), \
    .axi``c``_awready (axi_awready[c]), \
    .axi``c``_awid    (axi_awid[c]), \
    .axi``c``_awaddr  (axi_awaddr[c]), \
    .axi``c``_awlen   (axi_awlen[c]), \
    .axi``c``_awsize  (axi_awsize[c]), \
    .axi``c``_awburst (axi_awburst[c]), \
    .axi``c``_awuser  (axi_awuser[c]), \
    .axi``c``_wvalid  (axi_wvalid[c]), \
    .axi``c``_wready  (axi_wready[c]), \
    .axi``c``_wdata   (axi_wdata[c]), \
    .axi``c``_wstrb   (axi_wstrb[c]), \
    .axi``c``_wlast   (axi_wlast[c]), \
    .axi``c``_bvalid  (axi_bvalid[c]), \
    .axi``c``_bready  (axi_bready[c]), \
    .axi``c``_bid     (axi_bid[c]), \
    .axi``c``_bresp   (axi_bresp[c]), \
    .ddr``c``_wvalid  (ddr_wvalid[c]), \
    .ddr``c``_wready  (ddr_wready[c]), \
    .ddr``c``_waddr   (ddr_waddr[c]), \
    .ddr``c``_wdata   (ddr_wdata[c]), \
    .ddr``c``_wstrb   (ddr_wstrb[c]), \
    .ddr``c``_wlast   (ddr_wlast[c]), \
    .ddr``c``_wtag    (ddr_wtag[c]), \
    .ddr``c``_ackvalid (ddr_ackvalid[c]), \
    .ddr``c``_acktag  (ddr_acktag[c]),

  wou_top dut (
    `WOU_CHANNEL_PORTS(0)
    `WOU_CHANNEL_PORTS(1)
    `WOU_CHANNEL_PORTS(2)
    `WOU_CHANNEL_PORTS(3)
    `WOU_CHANNEL_PORTS(4)
    `WOU_CHANNEL_PORTS(5)
    `WOU_CHANNEL_PORTS(6)
    `WOU_CHANNEL_PORTS(7)
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (80'd0),
    .scan_out    (scan_out),
    .mclk        (mclk),
    .nclk        (nclk),
    .pclk        (pclk),
    .mrst_n      (mrst_n),
    .nrst_n      (nrst_n),
    .prst_n      (prst_n)
  );

`undef WOU_CHANNEL_PORTS

  // BENCH STATE
  wou_model   model;
  wou_random  rng;                      // test sequence and directed writes
  wou_random  noise;                    // per-cycle choices: gaps, readies, acknowledgments, idle payloads
  wou_random  gen_rng [CH];             // generated writes of each channel
  string      test_name;
  int         seed;
  longint     mcycle = 0;
  longint     ncycle = 0;
  longint     last_progress = 0;
  longint     cycle_limit = 20000;
  longint     report_at = -1;             // prints the pending writes in this cycle
  int         watch = -1;                 // prints every cycle of this controller port
  longint     watch_from = 0;
  longint     watch_to = 0;
  int         next_uid = 0;
  bit         live = 1'b0;
  bit         finishing = 1'b0;

  // reset bookkeeping
  int         m_edges_in_mrst = 0;      // mclk edges since mrst_n fell
  int         n_edges_in_mrst = 0;      // nclk edges since mrst_n fell
  int         n_edges_in_nrst = 0;      // nclk edges since nrst_n fell
  realtime    mrst_rise_time = 0.0;
  realtime    mrst_fall_time = 0.0;
  realtime    nrst_fall_time = 0.0;
  int         mrst_count = 0;
  int         nrst_count = 0;
  int         prst_count = 0;
  bit         counters_known = 1'b1;    // ERR counters are predictable in this run

  // fabric state
  wou_write   awq [CH][$];
  wou_write   wq [CH][$];
  wou_write   aw_cur [CH];
  wou_write   w_cur [CH];
  int         aw_wait [CH];
  bit         aw_wait_set [CH];
  int         next_seq [STREAMS];
  bit         aw_busy [STREAMS];
  int         unanswered [STREAMS];     // AWs accepted on any port without a B handshake
  int         resync [STREAMS];         // 0 free, 1 first write after mrst_n may go, 2 waiting for its B
  wou_write   resync_write [STREAMS];

  // pin state of each port stage
  int         lead_beats [CH];          // W beats taken before their AW
  wou_write   recent_write [CH][$];     // the last beats taken, which the W buffer may still hold
  int         recent_beat [CH][$];

  // knobs
  int         wready_pct [CH];
  int         wready_stall_pct;         // chance per cycle to start a long stall
  int         wready_stall [CH];
  int         bready_pct;
  int         bready_stall_pct;         // chance per cycle to start a long bready stall
  int         bready_stall [CH];
  bit         bready_hold [CH];         // bready low on this channel
  int         ack_low [CH];
  int         ack_high [CH];
  bit         ack_hold_all [CH];
  bit         ack_shuffle;
  int         aw_gap_pct;
  int         w_gap_pct;
  bit         garbage;                  // random payload while valid is low

  // traffic generator
  int         gen_left = 0;
  int         gen_depth;
  int         gen_cross_pct;            // share of writes away from their stream's home channel (stream % 8)
  int         gen_stream_low;
  int         gen_stream_high;
  int         gen_heavy_pct;            // share of writes on gen_stream_low
  int         gen_beats_low;
  int         gen_beats_high;
  int         gen_malformed_pct;
  int         gen_fault_pct;
  int         gen_partial_pct;
  int         gen_lead_pct;
  int         gen_wdelay_max;
  bit [CH-1:0] gen_channels;

  // measurement
  bit         window_open = 1'b0;
  longint     window_beats = 0;
  realtime    window_start = 0.0;
  realtime    window_end = 0.0;
  int         window_channel = -1;
  longint     window_valid [CH];        // per channel: cycles with wvalid, beats in, AW and W stalls
  longint     window_accepted [CH];
  longint     window_w_in [CH];
  longint     window_aw_stall [CH];
  longint     window_w_stall [CH];
  longint     window_aw_valid [CH];     // nclk cycles with an AW presented
  longint     window_ncycles = 0;
  int         release_max = -1;

  // all-park phases
  wou_write   park_open [STREAMS][$];   // each stream's writes not yet acknowledged, oldest first
  wou_write   park_source [$];          // source writes, each acknowledged after the B of its trigger
  wou_write   park_trigger [$];
  int         park_delay [$];

  // apb model
  bit [31:0]  gate_ctrl_value;
  bit [31:0]  gate_idle_value;
  bit [31:0]  gate_ctrl_other;          // a second legal read value after an interrupted write or prst_n
  bit [31:0]  gate_idle_other;

  // directed cases
  wou_write   names [string];

  // SETUP
  function automatic void reset_knobs();
    for (int c = 0; c < CH; c++) begin
      wready_pct[c] = 100;
      wready_stall[c] = 0;
      ack_low[c] = 12;
      ack_high[c] = 12;
      ack_hold_all[c] = 0;
    end
    wready_stall_pct = 0;
    bready_pct = 100;
    bready_stall_pct = 0;
    for (int c = 0; c < CH; c++) begin
      bready_stall[c] = 0;
      bready_hold[c] = 0;
    end
    ack_shuffle = 0;
    aw_gap_pct = 0;
    w_gap_pct = 0;
    garbage = 1;
    gen_left = 0;
    gen_depth = 3;
    gen_cross_pct = 15;
    gen_stream_low = 0;
    gen_stream_high = 15;
    gen_heavy_pct = 0;
    gen_beats_low = 1;
    gen_beats_high = 8;
    gen_malformed_pct = 0;
    gen_fault_pct = 0;
    gen_partial_pct = 20;
    gen_lead_pct = 0;
    gen_wdelay_max = 0;
    gen_channels = '1;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // WRITE CONSTRUCTION
  // 'bad' picks the faulty field's value of a malformed write (awsize, awburst or awlen), or -1 for a random one.
  function automatic wou_write make_write(int chan, int stream, int beats, int offset = -1, int fault = -1,
                                          malform_e malform = MALFORM_NONE, bit partial = 0, int bad = -1,
                                          wou_random source = null);
    wou_write w;
    wou_random r;
    bit [31:0] block;
    int len;
    r = source == null ? rng : source;
    w = new(next_uid);
    next_uid++;
    w.chan = chan;
    w.stream = stream;
    w.awid = 8'(r.next32());
    len = beats - 1;
    case (malform)
      MALFORM_LEN: begin
        len = bad >= 8 ? bad : r.chance(70) ? r.range(8, 15) : (16 << r.range(0, 3)) - r.range(0, 1);
      end
      MALFORM_CROSS: begin
        if (len < 1) begin
          len = 1;
        end
        offset = r.range(8 - len, 7);
      end
      default: begin
      end
    endcase
    if (len > 7 && malform != MALFORM_LEN) begin
      len = 7;
    end
    if (offset < 0) begin
      offset = r.range(0, len > 7 ? 0 : 7 - len);
    end
    w.len = 8'(len);
    w.malform = malform;
    w.size = 3'd5;
    w.burst = 2'd1;
    if (malform == MALFORM_SIZE) begin
      w.size = 3'(r.range(0, 6));
      if (w.size >= 3'd5) begin
        w.size = w.size + 3'd1;
      end
      if (bad >= 0) begin
        w.size = 3'(bad);
      end
    end
    if (malform == MALFORM_BURST) begin
      w.burst = 2'(r.range(0, 2));
      if (w.burst != 2'd0) begin
        w.burst = w.burst + 2'd1;
      end
      if (bad >= 0) begin
        w.burst = 2'(bad);
      end
    end
    do begin
      block = r.next32();
    end while (!model.block_free(block));
    w.addr = {block, 3'(offset), 5'(r.next32())};
    for (int k = 0; k <= len; k++) begin
      w.data.push_back(r.beat());
      w.strb.push_back('1);
    end
    if (partial && malform == MALFORM_NONE) begin
      w.strb[0] = r.next32() | 32'h0000_0001;
      if (len > 0) begin
        w.strb[len] = r.next32() | 32'h8000_0000;
      end
    end
    if (fault > 0 && fault < len && malform == MALFORM_NONE) begin
      w.fault_beat = fault;
      w.strb[fault] = r.next32() & 32'hFFFF_FFFE;
    end
    w.ack_latency = -1;
    model.add_write(w);
    return w;
  endfunction

  function automatic void queue_write(wou_write w);
    awq[w.chan].push_back(w);
    wq[w.chan].push_back(w);
  endfunction

  function automatic malform_e random_malform(wou_random source);
    case (source.range(0, 3))
      0: return MALFORM_SIZE;
      1: return MALFORM_BURST;
      2: return MALFORM_LEN;
      default: return MALFORM_CROSS;
    endcase
  endfunction

  function automatic void generate_write(int c);
    wou_write w;
    int stream;
    int beats;
    int fault;
    malform_e malform;
    if (gen_rng[c].chance(gen_heavy_pct)) begin
      stream = gen_stream_low + c;
    end else if (gen_rng[c].chance(gen_cross_pct)) begin
      stream = gen_rng[c].range(gen_stream_low, gen_stream_high);
    end else begin
      // a stream whose home is this channel
      stream = gen_stream_low + c + 8 * gen_rng[c].range(0, (gen_stream_high - gen_stream_low - c) / 8);
    end
    beats = gen_rng[c].range(gen_beats_low, gen_beats_high);
    fault = -1;
    malform = MALFORM_NONE;
    if (gen_rng[c].chance(gen_malformed_pct)) begin
      malform = random_malform(gen_rng[c]);
    end else if (beats >= 3 && gen_rng[c].chance(gen_fault_pct)) begin
      fault = gen_rng[c].range(1, beats - 2);
    end
    w = make_write(c, stream, beats, -1, fault, malform, gen_rng[c].chance(gen_partial_pct), -1, gen_rng[c]);
    if (gen_rng[c].chance(gen_lead_pct)) begin
      w.w_after_aw = 0;
      w.aw_delay = gen_rng[c].range(0, 12);
    end else begin
      w.w_delay = gen_rng[c].range(0, gen_wdelay_max);
    end
    queue_write(w);
    gen_left--;
  endfunction

  // CLOCKS
  initial begin
    mclk_period = 1.111;
    nclk_period = 1.0;
    pclk_period = 10.0;
    void'($value$plusargs("nclk_ns=%f", nclk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("period_ns=%f", mclk_period));
    fork
      begin : mclk_source
        realtime edge_time;
        edge_time = 0.0;
        forever begin
          edge_time = edge_time + mclk_period / 2.0;
          #(edge_time - $realtime) mclk = ~mclk;
        end
      end
      begin : nclk_source
        realtime edge_time;
        edge_time = 0.37;
        #(0.37);
        forever begin
          edge_time = edge_time + nclk_period / 2.0;
          #(edge_time - $realtime) nclk = ~nclk;
        end
      end
      begin : pclk_source
        realtime edge_time;
        edge_time = 1.3;
        #(1.3);
        forever begin
          edge_time = edge_time + pclk_period / 2.0;
          #(edge_time - $realtime) pclk = ~pclk;
        end
      end
    join_none
  end

  // RESET EVENTS
  always @(negedge mrst_n) begin
    mrst_fall_time = $realtime;
    if (live) begin
      bit [CH-1:0] presented;
      ready_mrst_fall();
      for (int c = 0; c < CH; c++) begin
        presented[c] = axi_bvalid[c] === 1'b1;
      end
      $display("mrst_n falls at %0.3f ns", $realtime);
      model.mrst_fall(presented);
      for (int s = 0; s < STREAMS; s++) begin
        resync[s] = 1;
        resync_write[s] = null;
      end
      mrst_count++;
    end
  end

  always @(posedge mrst_n) begin
    mrst_rise_time = $realtime;
    if (live) begin
      $display("mrst_n rises at %0.3f ns", $realtime);
      model.mrst_rise();
    end
  end

  always @(negedge nrst_n) begin
    nrst_fall_time = $realtime;
    if (live) begin
      bit [CH-1:0] answered;
      wou_write staged [$];
      int staged_beat [$];
      $display("nrst_n falls at %0.3f ns", $realtime);
      for (int c = 0; c < CH; c++) begin
        foreach (recent_write[c][i]) begin
          staged.push_back(recent_write[c][i]);
          staged_beat.push_back(recent_beat[c][i]);
        end
        recent_write[c].delete();
        recent_beat[c].delete();
      end
      // The ready check takes the channels that owed no B from the model's return value. Reading the
      // queues itself raced their deletion, and the simulator may move a read past the call.
      answered = model.nrst_fall(staged, staged_beat);
      ready_nrst_fall(answered);
      for (int c = 0; c < CH; c++) begin
        if (aw_cur[c] != null) begin
          aw_busy[aw_cur[c].stream] = 0;
          model.abandon(aw_cur[c]);
          aw_cur[c] = null;
        end
        for (int i = 0; i < awq[c].size(); i++) begin
          model.abandon(awq[c][i]);
        end
        awq[c].delete();
        wq[c].delete();
        w_cur[c] = null;
        aw_wait_set[c] = 0;
        lead_beats[c] = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        // a stream that waited for the B of its first write after mrst_n will never get it
        if (resync[s] == 2) begin
          resync[s] = 0;
        end
        unanswered[s] = 0;
      end
      nrst_count++;
    end
  end

  always @(negedge prst_n) begin
    if (live) begin
      prst_count++;
    end
  end

  // READY AFTER A RESET
  // The flush handshake after a reset has a fixed length in edges of each clock, so the edge at which
  // awready is first high follows from the release times. The partition takes its resets from its
  // port stage, which releases them on the 3rd nclk edge after the pin. The partition's mclk side
  // starts its clear at the 3rd mclk edge after that, or at the 4th mclk edge after the nclk side's
  // acknowledgment (the 7th nclk edge after the partition's release), whichever is later. The clear
  // takes 4 mclk edges. The partition's awready is first sampled high at the 5th nclk edge after it,
  // and the stage opens its pins on that edge, so that the pin's awready is first sampled high on the
  // 6th.
  localparam int CHAN_RELEASE = 3;        // nclk edges from a pin's release to the partition's
  localparam int STAGE_OPEN = 1;          // nclk edges from the partition's awready to the pin's
  int      m_reset_number = 0;
  int      n_reset_number = 0;
  bit      ready_m_part = 1'b1;           // mrst_n takes part in the reset being followed
  bit      ready_n_part = 1'b1;
  realtime ready_m_clear = -1.0;          // earliest clear edge that each reset allows
  realtime ready_n_clear = -1.0;
  realtime ready_drop = -1.0;             // mclk edge that ends the clear
  realtime ready_close_time = -1.0;
  bit      ready_closed [CH];             // readies must stay low
  bit      ready_known [CH];              // the edge of the rise is known
  int      ready_edges [CH];              // nclk edges since ready_drop
  int      ready_rise_low [string];       // figures per kind of reset: nclk edges after the last release
  int      ready_rise_high [string];
  bit      ready_following = 1'b0;        // both resets are released and some readies have not risen
  logic    table_awready [CH];            // the readies on the edge of the interface note's table
  logic    table_wready [CH];
  bit      first_aw_wait [CH];            // no edge with awready high since the last reset fell
  bit      first_aw_taken [CH];           // an AW was presented on that edge
  bit      first_w_wait [CH];
  bit      first_w_taken [CH];
  string   ready_kind = "both";
  longint  ready_release_ncycle = 0;
  longint  mrst_rise_ncycle = 0;
  longint  nrst_rise_ncycle = 0;

  task automatic edges_after(bit on_mclk, int count);
    realtime start;
    start = $realtime;
    while (count > 0) begin
      if (on_mclk) begin
        @(posedge mclk);
      end else begin
        @(posedge nclk);
      end
      if ($realtime > start) begin
        count--;
      end
    end
  endtask

  // Resets that overlap are followed as one. A reset that falls after the release of the last one but
  // before its readies rose is checked only for readies held low. Two resets that fall in the same time
  // step close as one, in whichever order the simulator takes them.
  function automatic void ready_close(bit [CH-1:0] quiet);
    bit again;
    again = $realtime == ready_close_time;
    for (int c = 0; c < CH; c++) begin
      ready_known[c] = quiet[c] && (again ? ready_known[c] : !ready_following);
      ready_closed[c] = 1'b1;
      ready_edges[c] = 0;
      first_aw_wait[c] = 1'b1;
      first_w_wait[c] = 1'b1;
    end
    ready_close_time = $realtime;
    ready_following = 1'b0;
    ready_drop = -1.0;
  endfunction

  task automatic ready_clear_edge();
    if (!mrst_n || !nrst_n || (ready_m_part && ready_m_clear < 0) || (ready_n_part && ready_n_clear < 0)) begin
      return;
    end
    ready_kind = ready_m_part && ready_n_part ? "both" : ready_m_part ? (test_mode ? "mrst_test" : "mrst") : "nrst";
    ready_release_ncycle = mrst_rise_ncycle > nrst_rise_ncycle ? mrst_rise_ncycle : nrst_rise_ncycle;
    ready_m_part = 1'b0;
    ready_n_part = 1'b0;
    fork
      begin
        int m_number;
        int n_number;
        m_number = m_reset_number;
        n_number = n_reset_number;
        edges_after(1, 4);
        if (m_number == m_reset_number && n_number == n_reset_number) begin
          ready_drop = $realtime;
        end
      end
    join_none
  endtask

  // A channel whose stage may hold an AW that mrst_n makes lost can reopen its AW pin later.
  function automatic void ready_mrst_fall();
    bit [CH-1:0] quiet;
    for (int c = 0; c < CH; c++) begin
      quiet[c] = !nrst_n || model.b_queue[c].size() == 0;
    end
    m_reset_number++;
    ready_m_part = 1'b1;
    ready_m_clear = -1.0;
    ready_close(quiet);
  endfunction

  // Only a channel with every accepted AW answered finishes its recovery within the reset.
  function automatic void ready_nrst_fall(bit [CH-1:0] answered);
    n_reset_number++;
    ready_n_part = 1'b1;
    ready_n_clear = -1.0;
    ready_close(answered | {CH{ready_m_part || !mrst_n}});
  endfunction

  always @(posedge mrst_n) begin
    int number;
    number = m_reset_number;
    mrst_rise_ncycle = ncycle;
    ready_following = nrst_n;
    fork
      begin
        // In test mode the stage and the partition take the pin itself, so the partition's mclk logic
        // acts on the first mclk edge after the release
        edges_after(0, test_mode ? 0 : CHAN_RELEASE);
        edges_after(1, test_mode ? 1 : 3);
        if (number == m_reset_number) begin
          ready_m_clear = $realtime;
          ready_clear_edge();
        end
      end
    join_none
  end

  always @(posedge nrst_n) begin
    int number;
    number = n_reset_number;
    nrst_rise_ncycle = ncycle;
    ready_following = mrst_n;
    fork
      begin
        edges_after(0, CHAN_RELEASE + 7);
        edges_after(1, 4);
        if (number == n_reset_number) begin
          ready_n_clear = $realtime;
          ready_clear_edge();
        end
      end
    join_none
  end

  function automatic string ready_resets();
    case (ready_kind)
      "mrst": return "mrst_n";
      "mrst_test": return "mrst_n in test mode";
      "nrst": return "nrst_n";
      default: return "mrst_n and nrst_n";
    endcase
  endfunction

  // Every nclk edge: no transfer before the rise, and the rise on its edge.
  function automatic void ready_check(int c);
    int edge_number;
    if (!ready_closed[c]) begin
      return;
    end
    if (ready_drop >= 0.0 && $realtime > ready_drop) begin
      ready_edges[c]++;
    end
    if (ready_edges[c] < 5 + STAGE_OPEN) begin
      if (mrst_n && nrst_n && (axi_awready[c] === 1'b1 || axi_wready[c] === 1'b1)) begin
        fail($sformatf("axi%0d awready %b wready %b in nclk cycle %0d, before the flush handshake after a reset ended", c,
                       axi_awready[c], axi_wready[c], ncycle));
      end
      return;
    end
    ready_closed[c] = 1'b0;
    ready_following = 1'b0;
    for (int k = 0; k < CH; k++) begin
      ready_following |= ready_closed[k];
    end
    table_awready[c] = axi_awready[c];
    table_wready[c] = axi_wready[c];
    if (!ready_known[c]) begin
      return;
    end
    edge_number = int'(ncycle - ready_release_ncycle);
    if (model.b_queue[c].size() < PIN_AW_LIMIT && axi_awready[c] !== 1'b1) begin
      fail($sformatf("axi%0d awready %b at nclk edge %0d after the release of %s, expected high", c,
                     axi_awready[c], edge_number, ready_resets()));
    end
    if (axi_wready[c] !== (lead_beats[c] < STAGE_W)) begin
      fail($sformatf("axi%0d wready %b at nclk edge %0d after the release of %s with %0d beats taken ahead of their AW",
                     c, axi_wready[c], edge_number, ready_resets(), lead_beats[c]));
    end
    if (!ready_rise_low.exists(ready_kind) || edge_number < ready_rise_low[ready_kind]) begin
      ready_rise_low[ready_kind] = edge_number;
    end
    if (!ready_rise_high.exists(ready_kind) || edge_number > ready_rise_high[ready_kind]) begin
      ready_rise_high[ready_kind] = edge_number;
    end
  endfunction

  // FABRIC SIDE, NCLK
  always @(posedge nclk) begin
    ncycle++;
    window_ncycles += window_open;
    // an edge in the same time step as the reset's fall does not count
    n_edges_in_nrst = nrst_n || $realtime <= nrst_fall_time ? 0 : n_edges_in_nrst + 1;
    n_edges_in_mrst = mrst_n || $realtime <= mrst_fall_time ? 0 : n_edges_in_mrst + 1;
    if (live) begin
      for (int c = 0; c < CH; c++) begin
        nclk_checks(c);
        if (nrst_n) begin
          nclk_handshakes(c);
          if (gen_left > 0 && gen_channels[c] && awq[c].size() < gen_depth) begin
            generate_write(c);
          end
          nclk_drive(c);
        end
      end
    end
    for (int c = 0; c < CH; c++) begin
      aw_valid_q[c] <= live && nrst_n && aw_cur[c] != null;
      w_valid_q[c] <= live && nrst_n && w_cur[c] != null;
      if (bready_hold[c]) begin
        b_ready_q[c] <= 1'b0;
      end else if (bready_stall[c] > 0) begin
        bready_stall[c]--;
        b_ready_q[c] <= 1'b0;
      end else if (bready_stall_pct > 0 && noise.chance(bready_stall_pct)) begin
        bready_stall[c] = noise.range(20, 200);
        b_ready_q[c] <= 1'b0;
      end else begin
        b_ready_q[c] <= live && nrst_n && (bready_pct >= 100 || noise.chance(bready_pct));
      end
      if (aw_cur[c] != null) begin
        axi_awid[c] <= aw_cur[c].awid;
        axi_awaddr[c] <= aw_cur[c].addr;
        axi_awlen[c] <= aw_cur[c].len;
        axi_awsize[c] <= aw_cur[c].size;
        axi_awburst[c] <= aw_cur[c].burst;
        axi_awuser[c] <= {8'(aw_cur[c].seq), 6'(aw_cur[c].stream)};
      end else if (garbage && live) begin
        axi_awid[c] <= 8'(noise.next32());
        axi_awaddr[c] <= {noise.next32(), 8'(noise.next32())};
        axi_awlen[c] <= 8'(noise.next32());
        axi_awsize[c] <= 3'(noise.next32());
        axi_awburst[c] <= 2'(noise.next32());
        axi_awuser[c] <= 14'(noise.next32());
      end
      if (w_cur[c] != null) begin
        axi_wdata[c] <= w_cur[c].data[w_cur[c].w_sent];
        axi_wstrb[c] <= w_cur[c].strb[w_cur[c].w_sent];
        axi_wlast[c] <= w_cur[c].w_sent == w_cur[c].beats() - 1;
      end else if (garbage && live) begin
        axi_wstrb[c] <= noise.next32();
        axi_wlast[c] <= noise.next32() % 2 == 1;
        axi_wdata[c][31:0] <= noise.next32();
      end
    end
  end

  function automatic void nclk_checks(int c);
    ready_check(c);
    // The stage cuts its pin readies and bvalid as its reset asserts, so no edge inside a reset
    // may see them high, the first one included.
    if (!nrst_n && $realtime > nrst_fall_time) begin
      if (axi_awready[c] !== 1'b0 || axi_wready[c] !== 1'b0 || axi_bvalid[c] !== 1'b0) begin
        fail($sformatf("axi%0d awready %b wready %b bvalid %b at nclk edge %0d of nrst_n", c, axi_awready[c],
                       axi_wready[c], axi_bvalid[c], n_edges_in_nrst));
      end
    end
    if (!mrst_n && $realtime > mrst_fall_time) begin
      if (axi_awready[c] !== 1'b0 || axi_wready[c] !== 1'b0) begin
        fail($sformatf("axi%0d awready %b wready %b at nclk edge %0d of mrst_n", c, axi_awready[c], axi_wready[c],
                       n_edges_in_mrst));
      end
    end
    if (mrst_n && mrst_count > 0 && $realtime < mrst_rise_time + 2.0 * mclk_period) begin
      if (axi_awready[c] === 1'b1 || axi_wready[c] === 1'b1) begin
        fail($sformatf("axi%0d awready %b wready %b %0.3f ns after mrst_n rose, before mclk could leave reset", c,
                       axi_awready[c], axi_wready[c], $realtime - mrst_rise_time));
      end
    end
    if (mrst_n && nrst_n && first_aw_wait[c] && axi_awready[c] === 1'b1) begin
      first_aw_wait[c] = 1'b0;
      first_aw_taken[c] = axi_awvalid[c] === 1'b1;
    end
    if (mrst_n && nrst_n && first_w_wait[c] && axi_wready[c] === 1'b1) begin
      first_w_wait[c] = 1'b0;
      first_w_taken[c] = axi_wvalid[c] === 1'b1;
    end
    if (nrst_n && n_edges_in_mrst == 0 && ($isunknown(axi_awready[c]) || $isunknown(axi_wready[c]))) begin
      fail($sformatf("axi%0d awready or wready unknown in nclk cycle %0d", c, ncycle));
    end
  endfunction

  function automatic void nclk_handshakes(int c);
    wou_write w;
    // B
    if (model.b_queue[c].size() > 0 && axi_bvalid[c] === 1'b1 && axi_bready[c] === 1'b1) begin
      w = model.b_queue[c][0];
      unanswered[w.stream]--;
      if (resync[w.stream] == 2 && resync_write[w.stream] == w) begin
        resync[w.stream] = 0;
        resync_write[w.stream] = null;
      end
    end
    if (axi_bvalid[c] === 1'b1 && axi_bready[c] === 1'b1) begin
      last_progress = mcycle;
    end
    model.b_edge(c, ncycle, axi_bvalid[c], axi_bready[c], axi_bid[c], axi_bresp[c]);

    // AW
    if (aw_cur[c] != null && axi_awvalid[c] === 1'b1 && axi_awready[c] === 1'b1) begin
      w = aw_cur[c];
      if (model.b_queue[c].size() >= PIN_AW_LIMIT) begin
        fail($sformatf("axi%0d accepted %s in nclk cycle %0d with %0d AWs already waiting for their B, the limit is %0d",
                       c, w.describe(), ncycle, model.b_queue[c].size(), PIN_AW_LIMIT));
      end
      if (unanswered[w.stream] >= STREAM_AW_LIMIT) begin
        fail($sformatf("fabric model: axi%0d took %s with %0d writes of its stream already without a B, the limit is %0d",
                       c, w.describe(), unanswered[w.stream], STREAM_AW_LIMIT));
      end
      unanswered[w.stream]++;
      lead_beats[c] -= w.w_sent;
      model.aw_handshake(w, ncycle, mcycle);
      aw_busy[w.stream] = 0;
      next_seq[w.stream] = (next_seq[w.stream] + 1) % 256;
      if (resync[w.stream] == 1 && mrst_n) begin
        resync[w.stream] = 2;
        resync_write[w.stream] = w;
      end
      aw_cur[c] = null;
      last_progress = mcycle;
    end

    if (window_open) begin
      window_aw_valid[c] += axi_awvalid[c] === 1'b1;
      window_aw_stall[c] += axi_awvalid[c] === 1'b1 && axi_awready[c] !== 1'b1;
      window_w_stall[c] += axi_wvalid[c] === 1'b1 && axi_wready[c] !== 1'b1;
      window_w_in[c] += axi_wvalid[c] === 1'b1 && axi_wready[c] === 1'b1;
    end

    // W
    if (w_cur[c] != null && axi_wvalid[c] === 1'b1 && axi_wready[c] === 1'b1) begin
      w = w_cur[c];
      if (!w.aw_done) begin
        lead_beats[c]++;
        if (lead_beats[c] > STAGE_W) begin
          fail($sformatf("axi%0d took W beat %0d of %s ahead of its AW in nclk cycle %0d, %0d beats ahead in all, the limit is %0d",
                         c, w.w_sent, w.describe(), ncycle, lead_beats[c], STAGE_W));
        end
      end
      recent_write[c].push_back(w);
      recent_beat[c].push_back(w.w_sent);
      if (recent_write[c].size() > STAGE_W) begin
        void'(recent_write[c].pop_front());
        void'(recent_beat[c].pop_front());
      end
      model.w_beat(w, ncycle);
      if (w.w_done) begin
        void'(wq[c].pop_front());
      end
      w_cur[c] = null;
      last_progress = mcycle;
    end
  endfunction

  function automatic void nclk_drive(int c);
    wou_write w;
    // next AW
    if (aw_cur[c] == null && awq[c].size() > 0) begin
      w = awq[c][0];
      if (!aw_wait_set[c]) begin
        aw_wait[c] = w.aw_delay;
        aw_wait_set[c] = 1;
      end
      if (aw_wait[c] > 0) begin
        aw_wait[c]--;
      end else if (!aw_busy[w.stream] && resync[w.stream] != 2 && unanswered[w.stream] < STREAM_AW_LIMIT
                   && (w.aw_after == null || w.aw_after.aw_done) && !noise.chance(aw_gap_pct)) begin
        void'(awq[c].pop_front());
        aw_wait_set[c] = 0;
        aw_cur[c] = w;
        w.seq = next_seq[w.stream];
        aw_busy[w.stream] = 1;
      end
    end

    // next W beat
    if (w_cur[c] == null && wq[c].size() > 0) begin
      w = wq[c][0];
      if ((!w.w_after_aw || (w.aw_done && ncycle >= w.aw_ncycle + w.w_delay)) && !noise.chance(w_gap_pct)) begin
        w_cur[c] = w;
      end
    end
  endfunction

  // CONTROLLER SIDE, MCLK
  always @(posedge mclk) begin
    mcycle++;
    m_edges_in_mrst = mrst_n || $realtime <= mrst_fall_time ? 0 : m_edges_in_mrst + 1;
    if (live) begin
      for (int c = 0; c < CH; c++) begin
        if (!mrst_n) begin
          if (m_edges_in_mrst >= (mrst_count == 0 ? 4 : 2) && ddr_wvalid[c] !== 1'b0) begin
            fail($sformatf("ddr%0d_wvalid is %b while mrst_n is held (mclk edge %0d of the reset)", c, ddr_wvalid[c], m_edges_in_mrst));
          end
          continue;
        end
        if (ddr_wvalid[c] === 1'b1 && ddr_wready[c] === 1'b1) begin
          last_progress = mcycle;
          if (window_open && (window_channel < 0 || window_channel == c)) begin
            window_beats++;
          end
        end
        if (window_open) begin
          window_valid[c] += ddr_wvalid[c] === 1'b1;
          window_accepted[c] += ddr_wvalid[c] === 1'b1 && ddr_wready[c] === 1'b1;
        end
        if (c == watch && mcycle >= watch_from && mcycle <= watch_to) begin
          $display("watch cycle %0d ddr%0d: wvalid %b wready %b waddr %h wlast %b wtag %0d ackvalid %b acktag %0d | axi awvalid %b awready %b wvalid %b wready %b",
                   mcycle, c, ddr_wvalid[c], ddr_wready[c], {ddr_waddr[c], 5'd0}, ddr_wlast[c], ddr_wtag[c], ddr_ackvalid[c],
                   ddr_acktag[c], axi_awvalid[c], axi_awready[c], axi_wvalid[c], axi_wready[c]);
        end
        model.port_edge(c, mcycle, ddr_wvalid[c], ddr_wready[c], ddr_waddr[c], ddr_wdata[c], ddr_wstrb[c], ddr_wlast[c],
                        ddr_wtag[c]);
      end
      mclk_watchdog();
      if (mcycle == report_at) begin
        model.report_pending(40);
      end
      if (mcycle % 256 == 0) begin
        void'(model.settled());
      end
    end
    for (int c = 0; c < CH; c++) begin
      wou_write w;
      w = live && mrst_n ? pick_ack(c) : null;
      ack_valid_q[c] <= w != null;
      if (w != null) begin
        ddr_acktag[c] <= 6'(w.tag);
        model.ack_write(w, mcycle + 1);
        last_progress = mcycle;
      end else begin
        ddr_acktag[c] <= 6'(noise.next32());
      end
      if (wready_stall[c] > 0) begin
        wready_stall[c]--;
        w_ready_q[c] <= 1'b0;
      end else if (wready_stall_pct > 0 && noise.chance(wready_stall_pct)) begin
        wready_stall[c] = noise.range(4, 40);
        w_ready_q[c] <= 1'b0;
      end else begin
        w_ready_q[c] <= wready_pct[c] >= 100 || noise.chance(wready_pct[c]);
      end
    end
  end

  function automatic wou_write pick_ack(int c);
    int ready [$];
    for (int i = 0; i < model.done_queue[c].size(); i++) begin
      wou_write w;
      w = model.done_queue[c][i];
      if (w.ack_now) begin
        return w;
      end
      if (w.hold_ack || ack_hold_all[c]) begin
        continue;
      end
      if (w.ack_latency < 0) begin
        w.ack_latency = noise.range(ack_low[c], ack_high[c]);
      end
      if (mcycle >= w.done_mcycle + w.ack_latency) begin
        if (!ack_shuffle) begin
          return w;
        end
        ready.push_back(i);
      end
    end
    if (ready.size() == 0) begin
      return null;
    end
    return model.done_queue[c][ready[noise.range(0, ready.size() - 1)]];
  endfunction

  function automatic void mclk_watchdog();
    if (model.errors >= model.error_limit && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, model.errors);
      $finish;
    end
    if (mcycle > cycle_limit && !finishing) begin
      finishing = 1;
      model.report_pending(12);
      $display("BENCH FAIL %s: watchdog, run exceeded %0d mclk cycles", test_name, cycle_limit);
      $finish;
    end
    if (mcycle - last_progress > 4000 && !finishing && !model.settled()) begin
      finishing = 1;
      model.report_pending(12);
      $display("BENCH FAIL %s: watchdog, no transfer for 4000 mclk cycles with writes pending", test_name);
      $finish;
    end
  endfunction

  // APB MASTER
  // Transfers are queued by the test and driven from pclk edges; two queued transfers go
  // back to back, with the next setup phase in the cycle after the last access cycle.
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
  } apb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int           apb_tickets = 0;
  int           apb_completed = 0;
  int           apb_phase = 0;        // 0 idle, 1 setup, 2 access
  int           apb_waits = 0;
  int           apb_resets = 0;
  int           apb_started = 0;
  realtime      apb_setup_time = 0.0;   // start of the last setup phase
  bit           apb_mrst_sweep = 1'b0;  // the test judges answers given while mrst_n is low

  always @(posedge pclk) begin
    bit start;
    apb_result_t result;
    start = 0;
    case (apb_phase)
      1: begin
        if (prst_count != apb_resets) begin
          result = '{rdata: '0, error: 0, aborted: 1};
          apb_results[apb_completed] = result;
          void'(apb_requests.pop_front());
          apb_completed++;
          start = 1;
        end else begin
          apb_penable <= 1'b1;
          apb_phase = 2;
          apb_waits = 0;
        end
      end
      2: begin
        if (prst_count != apb_resets || !prst_n) begin
          result = '{rdata: '0, error: 0, aborted: 1};
          apb_results[apb_completed] = result;
          void'(apb_requests.pop_front());
          apb_completed++;
          start = 1;
        end else begin
          apb_waits++;
          if ($isunknown(apb_pready)) begin
            fail($sformatf("apb_pready unknown in access cycle %0d at %h", apb_waits, apb_requests[0].addr));
          end else if (apb_pready === 1'b1) begin
            if (!mrst_n && $realtime - mrst_fall_time > pclk_period && !apb_mrst_sweep) begin
              fail($sformatf("APB access to %h completed while mrst_n held mclk in reset", apb_requests[0].addr));
            end
            if (apb_waits < 4) begin
              fail($sformatf("APB access to %h completed after %0d access cycles, the specification asks for at least four",
                             apb_requests[0].addr, apb_waits));
            end
            if ($isunknown(apb_pslverr) || (!apb_requests[0].write && $isunknown(apb_prdata))) begin
              fail($sformatf("APB access to %h: unknown pslverr or prdata", apb_requests[0].addr));
            end
            result = '{rdata: apb_prdata, error: apb_pslverr, aborted: 0};
            apb_results[apb_completed] = result;
            void'(apb_requests.pop_front());
            apb_completed++;
            start = 1;
          end else if (apb_waits > 1000) begin
            fail($sformatf("APB access to %h: no pready after 1000 pclk cycles", apb_requests[0].addr));
            result = '{rdata: '0, error: 0, aborted: 1};
            apb_results[apb_completed] = result;
            void'(apb_requests.pop_front());
            apb_completed++;
            start = 1;
          end
        end
      end
      default: begin
        start = 1;
      end
    endcase
    if (start) begin
      if (apb_requests.size() > 0 && prst_n && live) begin
        psel_q <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_requests[0].write;
        apb_paddr <= apb_requests[0].addr;
        apb_pwdata <= apb_requests[0].write ? apb_requests[0].wdata : noise.next32();
        apb_phase = 1;
        apb_resets = prst_count;
        apb_setup_time = $realtime;
        apb_started++;
      end else begin
        psel_q <= 1'b0;
        apb_penable <= 1'b0;
        apb_phase = 0;
        if (live) begin
          apb_pwrite <= noise.next32() % 2 == 1;
          apb_paddr <= 12'(noise.next32());
          apb_pwdata <= noise.next32();
        end
      end
    end
  end

  function automatic int apb_post(bit write, bit [11:0] addr, bit [31:0] wdata);
    apb_request_t request;
    request = '{write: write, addr: addr, wdata: wdata};
    apb_requests.push_back(request);
    apb_tickets++;
    return apb_tickets - 1;
  endfunction

  task automatic apb_collect(int ticket, output bit [31:0] rdata, output bit error, output bit aborted);
    wait (apb_completed > ticket);
    rdata = apb_results[ticket].rdata;
    error = apb_results[ticket].error;
    aborted = apb_results[ticket].aborted;
    apb_results.delete(ticket);
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, output bit aborted);
    apb_collect(apb_post(write, addr, wdata), rdata, error, aborted);
  endtask

  function automatic void apb_model_write(bit [11:0] addr, bit [31:0] data);
    if (addr == REG_GATE_CTRL) begin
      gate_ctrl_value = data & 32'h0000_00FF;
      gate_ctrl_other = gate_ctrl_value;
    end
    if (addr == REG_GATE_IDLE) begin
      gate_idle_value = data & 32'h0000_0FFF;
      gate_idle_other = gate_idle_value;
    end
  endfunction

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1, addr, data, rdata, error, aborted);
    if (!aborted && error !== expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, addr, error, expect_error));
    end
    if (!aborted && !expect_error) begin
      apb_model_write(addr, data);
    end
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_transfer(0, addr, '0, data, error, aborted);
    if (!aborted && error !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", addr, error, expect_error));
    end
  endtask

  // A write and a read of the same offset, back to back.
  task automatic apb_write_read(bit [11:0] addr, bit [31:0] data, bit [31:0] expected, bit expect_error);
    int first;
    int second;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    first = apb_post(1, addr, data);
    second = apb_post(0, addr, '0);
    apb_collect(first, rdata, error, aborted);
    if (error !== expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, addr, error, expect_error));
    end
    if (!expect_error) begin
      apb_model_write(addr, data);
    end
    apb_collect(second, rdata, error, aborted);
    if (error !== expect_error || rdata !== expected) begin
      fail($sformatf("APB read of %h after writing %h: %h pslverr %b, expected %h pslverr %b", addr, data, rdata, error,
                     expected, expect_error));
    end
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] other = 32'hFFFF_FFFF, bit expect_error = 0);
    bit [31:0] data;
    apb_read(addr, data, expect_error);
    if (data !== expected && (other == 32'hFFFF_FFFF || data !== other)) begin
      fail($sformatf("APB read of %h returned %h, expected %h%s", addr, data, expected,
                     other == 32'hFFFF_FFFF ? "" : $sformatf(" or %h", other)));
    end
  endtask

  task automatic apb_expect_any(bit [11:0] addr, bit [31:0] allowed [$]);
    bit [31:0] data;
    bit found;
    apb_read(addr, data);
    found = 0;
    foreach (allowed[i]) begin
      found = found || data === allowed[i];
    end
    if (!found) begin
      fail($sformatf("APB read of %h returned %h, expected one of %p", addr, data, allowed));
    end
  endtask

  task automatic check_config();
    apb_expect(REG_GATE_CTRL, gate_ctrl_value, gate_ctrl_other == gate_ctrl_value ? 32'hFFFF_FFFF : gate_ctrl_other);
    apb_expect(REG_GATE_IDLE, gate_idle_value, gate_idle_other == gate_idle_value ? 32'hFFFF_FFFF : gate_idle_other);
  endtask

  task automatic check_counters();
    if (counters_known) begin
      apb_expect(REG_ERR_AW, 32'(model.malformed_seen > 65535 ? 65535 : model.malformed_seen));
      apb_expect(REG_ERR_STRB, 32'(model.faults_seen > 65535 ? 65535 : model.faults_seen));
    end
  endtask

  // WAITS
  task automatic wait_mclk(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic wait_settled(int limit = 20000);
    longint start;
    start = mcycle;
    while (!(model.settled() && gen_left == 0 && all_queues_empty())) begin
      @(posedge mclk);
      if (mcycle - start > limit) begin
        model.report_pending(12);
        fail($sformatf("writes still pending %0d mclk cycles after the traffic stopped", limit));
        return;
      end
    end
  endtask

  function automatic bit all_queues_empty();
    for (int c = 0; c < CH; c++) begin
      if (awq[c].size() != 0 || wq[c].size() != 0 || aw_cur[c] != null || w_cur[c] != null) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Event times of a write, or -1 while the event has not happened.
  function automatic longint event_time(wou_write w, string name);
    case (name)
      "aw": return w.aw_done ? w.aw_mcycle : -1;
      "wdone": return w.w_done ? 0 : -1;
      "b": return w.b_done ? 0 : -1;
      "first": return w.appeared ? w.first_mcycle : -1;
      "second": return w.beats_accepted >= 2 ? w.second_mcycle : -1;
      "done": return w.done ? w.done_mcycle : -1;
      "ack": return w.acked && w.ack_mcycle <= mcycle ? w.ack_mcycle : -1;
      default: begin
        fail($sformatf("case: unknown event '%s'", name));
        return 0;
      end
    endcase
  endfunction

  task automatic wait_event_nclk(wou_write w, string name, int limit = 3000);
    longint start;
    start = ncycle;
    while (event_time(w, name) < 0) begin
      // just after the edge, so that the fabric process has recorded it
      @(posedge nclk);
      #(0.01);
      if (ncycle - start > limit) begin
        fail($sformatf("%s: no '%s' event within %0d nclk cycles", w.describe(), name, limit));
        return;
      end
    end
  endtask

  task automatic wait_event(wou_write w, string name, int limit = 3000);
    longint start;
    start = mcycle;
    while (event_time(w, name) < 0) begin
      @(posedge mclk);
      if (mcycle - start > limit) begin
        fail($sformatf("%s: no '%s' event within %0d mclk cycles", w.describe(), name, limit));
        return;
      end
    end
  endtask

  // RESET PULSES
  localparam real MRST_MIN_NS = 20.0;
  localparam real NRST_MIN_NS = 20.0;
  localparam real PRST_MIN_NS = 40.0;

  // The fall time is noted before the fall, so that a clock process in the same time step
  // does not count that step's edge as one inside the reset.
  task automatic pulse_mrst(real length_ns);
    mrst_fall_time = $realtime;
    mrst_n = 1'b0;
    #(length_ns);
    mrst_n = 1'b1;
    gate_ctrl_value = 0;
    gate_ctrl_other = 0;
    gate_idle_value = GATE_IDLE_RESET;
    gate_idle_other = GATE_IDLE_RESET;
  endtask

  task automatic pulse_nrst(real length_ns);
    nrst_fall_time = $realtime;
    nrst_n = 1'b0;
    #(length_ns);
    nrst_n = 1'b1;
  endtask

  task automatic pulse_prst(real length_ns);
    prst_n = 1'b0;
    #(length_ns);
    prst_n = 1'b1;
  endtask

  // Power-up: the three resets are low together, each released after its own length.
  task automatic power_up(real m_ns = 40.0, real n_ns = 40.0, real p_ns = 60.0);
    fork
      begin
        #(m_ns);
        mrst_n = 1'b1;
      end
      begin
        #(n_ns);
        nrst_n = 1'b1;
      end
      begin
        #(p_ns);
        prst_n = 1'b1;
      end
    join
    gate_ctrl_value = 0;
    gate_ctrl_other = 0;
    gate_idle_value = GATE_IDLE_RESET;
    gate_idle_other = GATE_IDLE_RESET;
    wait_mclk(4);
  endtask

  // END OF RUN
  task automatic finish_run(bit quiet_check = 1);
    wait_settled();
    if (quiet_check) begin
      // nothing may appear once every write is finished
      wait_mclk(200);
      if (!model.settled()) begin
        model.report_pending(12);
        fail("a transfer appeared after every write had finished");
      end
    end
    check_counters();
    finishing = 1;
    foreach (ready_rise_low[kind]) begin
      $display("FIGURE ready_edge_%s_low %0d", kind, ready_rise_low[kind]);
      $display("FIGURE ready_edge_%s_high %0d", kind, ready_rise_high[kind]);
    end
    $display("%s: %0d mclk cycles, %0d writes", test_name, mcycle, model.write_count);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end
    $finish;
  endtask

  // RUN: WORKLOAD
  function automatic void window_start_all();
    window_channel = -1;
    window_beats = 0;
    for (int c = 0; c < CH; c++) begin
      window_valid[c] = 0;
      window_accepted[c] = 0;
      window_w_in[c] = 0;
      window_aw_stall[c] = 0;
      window_w_stall[c] = 0;
    end
    window_start = $realtime;
    window_open = 1;
  endfunction

  function automatic real window_end_gbps();
    window_open = 0;
    window_end = $realtime;
    for (int c = 0; c < CH; c++) begin
      $display("channel %0d: %0d beats out, wvalid in %0d cycles, %0d beats in, AW stalled %0d and W stalled %0d nclk cycles",
               c, window_accepted[c], window_valid[c], window_w_in[c], window_aw_stall[c], window_w_stall[c]);
    end
    return real'(window_beats) * 32.0 / (window_end - window_start);
  endfunction

  task automatic test_workload();
    real gbps;
    bit [31:0] status;
    power_up();
    apb_expect(REG_ID, ID_VALUE);
    gen_cross_pct = 0;
    gen_stream_low = 0;
    gen_stream_high = 63;
    gen_heavy_pct = 50;
    gen_beats_low = 2;
    gen_beats_high = 2;
    gen_partial_pct = 0;
    gen_depth = 4;
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 20;
      ack_high[c] = 40;
    end
    ack_shuffle = 1;
    gen_left = 8 * 1100;
    wait_mclk(400);
    window_start_all();
    wait_mclk(600);
    apb_read(REG_GATE_STATUS, status);
    if (status[7:0] !== 8'h00) begin
      fail($sformatf("GATE_STATUS reads %h while every channel carries traffic", status));
    end
    wait_mclk(600);
    gbps = window_end_gbps();
    $display("FIGURE throughput_gbps %0.2f", gbps);
    if (gbps < 230.0) begin
      fail($sformatf("throughput %0.2f GB/s below the 230 GB/s that one beat per mclk cycle per channel gives", gbps));
    end
    gen_left = 0;
    wait_settled();

    // one-beat writes, eight streams per port, each stream on its own port
    gen_heavy_pct = 0;
    gen_beats_low = 1;
    gen_beats_high = 1;
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 30;
      ack_high[c] = 30;
    end
    gen_left = 8 * 2000;
    wait_mclk(400);
    window_start_all();
    wait_mclk(1200);
    gbps = window_end_gbps();
    $display("FIGURE throughput_one_beat_gbps %0.2f", gbps);
    if (gbps < 230.0) begin
      fail($sformatf("throughput %0.2f GB/s with one-beat writes below the 230 GB/s that one beat per mclk cycle per channel gives",
                     gbps));
    end
    gen_left = 0;
    finish_run();
  endtask

  // RUN: ORDERING
  // A parked write of stream s on channel b waits for write (s, n) on channel a. Its data is
  // in the unit long before the acknowledgment, and port b is idle and ready, so the
  // acknowledgment-to-release latency is measured without contention.
  task automatic measure_release(int a, int b, int stream);
    wou_write first;
    wou_write parked;
    int latency;
    first = make_write(a, stream, 2);
    first.hold_ack = 1;
    first.name = "release-first";
    queue_write(first);
    wait_event(first, "done");
    parked = make_write(b, stream, 2 + 2 * rng.range(0, 1));
    parked.name = "release-parked";
    queue_write(parked);
    // B of a parked write does not wait for the controller
    wait_event(parked, "b", 600);
    wait_mclk(60);
    if (parked.appeared) begin
      fail($sformatf("%s appeared before the acknowledgment it waits for", parked.describe()));
    end
    first.ack_now = 1;
    wait_event(parked, "second", 400);
    if (parked.beats_accepted >= 2) begin
      latency = int'(parked.second_mcycle - first.ack_mcycle);
      $display("release from channel %0d to channel %0d: %0d mclk cycles", a, b, latency);
      if (latency > release_max) begin
        release_max = latency;
      end
      if (latency > 8) begin
        fail($sformatf("release from channel %0d to %0d took %0d mclk cycles, the specification allows 8", a, b, latency));
      end
    end
    wait_settled(2000);
  endtask

  task automatic test_ordering();
    int pairs [8][2];
    power_up();
    gen_stream_low = 0;
    gen_stream_high = 23;
    gen_cross_pct = 25;
    gen_beats_low = 1;
    gen_beats_high = 8;
    gen_depth = 2;
    gen_partial_pct = 25;
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 2;
      ack_high[c] = 90;
      wready_pct[c] = 90;
    end
    ack_shuffle = 1;
    bready_pct = 70;
    gen_left = 700;
    wait_settled(30000);

    // uncontended releases
    for (int c = 0; c < CH; c++) begin
      wready_pct[c] = 100;
      ack_low[c] = 4;
      ack_high[c] = 4;
    end
    bready_pct = 100;
    pairs = '{'{0, 1}, '{1, 0}, '{2, 6}, '{6, 2}, '{3, 7}, '{5, 4}, '{7, 3}, '{4, 5}};
    for (int i = 0; i < 8; i++) begin
      measure_release(pairs[i][0], pairs[i][1], 40 + i);
    end
    $display("FIGURE release_cycles %0d", release_max);
    finish_run();
  endtask

  // RUN: ALLPARK
  // Every write on channel 3 has a write of its stream on channel 4 ahead of it whose
  // acknowledgment is held until the group behind it has been accepted, so all of them park.
  task automatic test_allpark();
    localparam int PARK = 3;
    localparam int GROUPS = 28;
    localparam int SIZE = 8;
    wou_write blockers [$];
    wou_write groups [$];
    real rate;
    longint start_beats;
    realtime start_time;
    int group;                          // writes per release in park_joined
    group = 4;
    void'($value$plusargs("park_group=%d", group));
    power_up();
    for (int g = 0; g <= GROUPS; g++) begin
      wou_write h;
      int stream;
      stream = 8 + (g % 24);
      if (g < GROUPS) begin
        h = make_write(4 + (g % 2), stream, 2);
        h.hold_ack = 1;
        queue_write(h);
        blockers.push_back(h);
        for (int k = 0; k < SIZE; k++) begin
          wou_write p;
          p = make_write(PARK, stream, 2, 2 * rng.range(0, 3));
          queue_write(p);
          groups.push_back(p);
        end
      end
      if (g == 3) begin
        window_channel = PARK;
        window_beats = 0;
        window_start = $realtime;
        window_open = 1;
      end
      if (g == GROUPS - 2) begin
        window_open = 0;
        window_end = $realtime;
      end
      if (g >= 1) begin
        for (int k = 0; k < SIZE; k++) begin
          wait_event(groups[(g - 1) * SIZE + k], "aw");
        end
        wait_mclk(16);
        blockers[g - 1].ack_now = 1;
      end
    end
    rate = real'(window_beats) * mclk_period / (window_end - window_start);
    $display("channel %0d, all writes parked: %0.3f beats per mclk cycle", PARK, rate);
    if (rate < 0.4 || rate > 0.6) begin
      fail($sformatf("channel %0d with every write parked moved %0.3f beats per cycle, expected about half rate", PARK,
                     rate));
    end
    wait_settled();
    park_alternating(2, "two_beat");
    park_alternating(1, "one_beat");
    park_short_queues();
    park_joined(group, group == 4 ? "joined_four" : $sformatf("joined_%0d", group));
    finish_run();
  endtask

  // Streams 32 to 63 alternate between a source channel (the stream modulo 7) and channel 7, every write
  // from beat 0 of its block. A source write is acknowledged two mclk cycles after the B of its stream's
  // next write, which therefore parks on channel 7 and is released alone.
  task automatic park_alternating(int beats, string label);
    localparam int PARK = 7;
    localparam int FIRST = 32;
    localparam int COUNT = 32;
    localparam int WARM = 400;
    localparam int WINDOW = 2000;
    localparam int END_BEATS = 4;
    wou_write tail [COUNT];
    wou_write open_writes [COUNT][$];
    wou_write ack_source [$];
    wou_write ack_next [$];
    int ack_wait [$];
    longint start;
    longint cycle;
    longint waiting_cycles;
    bit done;
    real rate;
    for (int k = 0; k < COUNT; k++) begin
      tail[k] = null;
    end
    ack_low[PARK] = 4;
    ack_high[PARK] = 4;
    waiting_cycles = 0;
    start = mcycle;
    do begin
      @(posedge mclk);
      cycle = mcycle - start;
      if (cycle == WARM) begin
        window_channel = PARK;
        window_beats = 0;
        window_open = 1;
      end
      if (cycle == WARM + WINDOW) begin
        window_open = 0;
      end

      // next write of each stream once its last AW is taken, ending on channel 7
      done = ack_source.size() == 0;
      for (int k = 0; k < COUNT; k++) begin
        wou_write w;
        bit to_park;
        to_park = tail[k] != null && tail[k].chan != PARK;
        done &= tail[k] != null && !to_park;
        if ((tail[k] == null || tail[k].aw_done) && (cycle < WARM + WINDOW || to_park)) begin
          w = make_write(to_park ? PARK : (FIRST + k) % 7, FIRST + k, beats, 0);
          if (to_park) begin
            ack_source.push_back(tail[k]);
            ack_next.push_back(w);
            ack_wait.push_back(2);
          end else begin
            w.hold_ack = 1;
          end
          queue_write(w);
          tail[k] = w;
          open_writes[k].push_back(w);
        end
      end

      // source acknowledgments
      for (int i = ack_source.size() - 1; i >= 0; i--) begin
        if (ack_next[i].b_done) begin
          ack_wait[i]--;
          if (ack_wait[i] == 0) begin
            ack_source[i].ack_now = 1;
            ack_source.delete(i);
            ack_next.delete(i);
            ack_wait.delete(i);
          end
        end
      end

      // cycles in which a parked write on channel 7 could be released
      if (window_open) begin
        bit waiting;
        waiting = 0;
        for (int k = 0; k < COUNT; k++) begin
          while (open_writes[k].size() > 0 && open_writes[k][0].acked) begin
            void'(open_writes[k].pop_front());
          end
          if (open_writes[k].size() > 0) begin
            waiting |= open_writes[k][0].chan == PARK && open_writes[k][0].b_done && !open_writes[k][0].appeared;
          end
        end
        waiting_cycles += waiting;
      end
    end while (!done);
    wait_settled();

    // The window can cut a 64-byte line at each of its ends, so half the window's cycles less four beats
    // is the floor.
    rate = real'(window_beats) / real'(WINDOW);
    $display("channel %0d, one write per release, %0d-beat writes: %0d beats in %0d mclk cycles, a releasable write waited in %0.1f%% of them",
             PARK, beats, window_beats, WINDOW, 100.0 * real'(waiting_cycles) / real'(WINDOW));
    $display("FIGURE park_rate_%s %0.3f", label, rate);
    if (window_beats < WINDOW / 2 - END_BEATS) begin
      fail($sformatf("channel %0d with every write parked and released alone moved %0.3f beats per mclk cycle with %0d-beat writes, below half rate",
                     PARK, rate, beats));
    end
  endtask

  // park phase bookkeeping
  function automatic void park_start();
    for (int s = 0; s < STREAMS; s++) begin
      park_open[s].delete();
    end
    park_source.delete();
    park_trigger.delete();
    park_delay.delete();
  endfunction

  function automatic void park_window_start(int c);
    window_channel = c;
    window_beats = 0;
    window_ncycles = 0;
    window_aw_valid[c] = 0;
    window_open = 1;
  endfunction

  // A source write is acknowledged two mclk cycles after the B of its trigger write.
  function automatic void park_source_acks();
    for (int i = park_source.size() - 1; i >= 0; i--) begin
      if (park_trigger[i].b_done) begin
        park_delay[i]--;
        if (park_delay[i] == 0) begin
          park_source[i].ack_now = 1;
          park_source.delete(i);
          park_trigger.delete(i);
          park_delay.delete(i);
        end
      end
    end
  endfunction

  // A parked write on channel c whose earlier writes are all acknowledged waits for its release.
  function automatic bit park_releasable(int c);
    bit waiting;
    waiting = 0;
    for (int s = 0; s < STREAMS; s++) begin
      while (park_open[s].size() > 0 && park_open[s][0].acked) begin
        void'(park_open[s].pop_front());
      end
      if (park_open[s].size() > 0) begin
        waiting |= park_open[s][0].chan == c && park_open[s][0].b_done && !park_open[s][0].appeared;
      end
    end
    return waiting;
  endfunction

  function automatic int port_aws(int c);
    return awq[c].size() + (aw_cur[c] != null ? 1 : 0);
  endfunction

  // Streams 0 to 31 alternate between a source channel (the stream modulo 7) and channel 7 with one-beat
  // writes, as in park_alternating, but each port holds at most six AWs not yet taken. The stream of each
  // new write is drawn at random from those with no AW waiting whose next port has room.
  task automatic park_short_queues();
    localparam int PARK = 7;
    localparam int COUNT = 32;
    localparam int PORT_DEPTH = 6;
    localparam int WARM = 3000;
    localparam int WINDOW = 6000;
    localparam int END_BEATS = 4;
    wou_write tail [COUNT];
    int idle [$];
    longint start;
    longint cycle;
    longint waiting_cycles;
    bit done;
    real rate;
    park_start();
    for (int k = 0; k < COUNT; k++) begin
      tail[k] = null;
    end
    ack_low[PARK] = 4;
    ack_high[PARK] = 4;
    waiting_cycles = 0;
    start = mcycle;
    do begin
      @(posedge mclk);
      cycle = mcycle - start;
      if (cycle == WARM) begin
        park_window_start(PARK);
      end
      if (cycle == WARM + WINDOW) begin
        window_open = 0;
      end

      // new writes, ending every stream on channel 7
      forever begin
        wou_write w;
        int k;
        idle.delete();
        for (int i = 0; i < COUNT; i++) begin
          bit to_park;
          to_park = tail[i] != null && tail[i].chan != PARK;
          if ((tail[i] == null || tail[i].aw_done) && (cycle < WARM + WINDOW || to_park)
              && port_aws(to_park ? PARK : i % 7) < PORT_DEPTH) begin
            idle.push_back(i);
          end
        end
        if (idle.size() == 0) begin
          break;
        end
        k = idle[rng.range(0, idle.size() - 1)];
        if (tail[k] != null && tail[k].chan != PARK) begin
          w = make_write(PARK, k, 1, 0);
          park_source.push_back(tail[k]);
          park_trigger.push_back(w);
          park_delay.push_back(2);
        end else begin
          w = make_write(k % 7, k, 1, 0);
          w.hold_ack = 1;
        end
        queue_write(w);
        tail[k] = w;
        park_open[k].push_back(w);
      end

      park_source_acks();
      if (window_open) begin
        waiting_cycles += park_releasable(PARK);
      end
      done = park_source.size() == 0;
      for (int k = 0; k < COUNT; k++) begin
        done &= tail[k] != null && tail[k].chan == PARK;
      end
    end while (!done);
    wait_settled();

    rate = real'(window_beats) / real'(WINDOW);
    $display("channel %0d, one write per release, six AWs per port: %0d beats in %0d mclk cycles, an AW waited at axi%0d in %0d of %0d nclk cycles, a releasable write in %0.1f%% of the mclk cycles",
             PARK, window_beats, WINDOW, PARK, window_aw_valid[PARK], window_ncycles,
             100.0 * real'(waiting_cycles) / real'(WINDOW));
    $display("FIGURE park_rate_short_queues %0.3f", rate);
    if (window_aw_valid[PARK] < window_ncycles) begin
      fail($sformatf("short port queues: axi%0d had no AW waiting in %0d of %0d nclk cycles, so the port did not load the channel",
                     PARK, window_ncycles - window_aw_valid[PARK], window_ncycles));
    end
    if (100 * waiting_cycles < 95 * WINDOW) begin
      fail($sformatf("short port queues: a releasable write on channel %0d waited in %0.1f%% of the window, below 95%%",
                     PARK, 100.0 * real'(waiting_cycles) / real'(WINDOW)));
    end
    if (window_beats < WINDOW / 2 - END_BEATS) begin
      fail($sformatf("channel %0d with every write parked and six AWs per port moved %0.3f beats per mclk cycle, below half rate",
                     PARK, rate));
    end
  endtask

  // Group g of stream g modulo 32 is a one-beat write on the stream's source channel (the stream modulo 7)
  // and 'size' one-beat writes on channel 7, all queued at the start. The source write is acknowledged two
  // mclk cycles after the B of the group's last write, so the whole group parks and is released together.
  // Each write waits at its port for the AW of the write before it in its stream, so that a later group's
  // source write cannot overtake the writes on channel 7 and leave their release waiting on its own.
  task automatic park_joined(int size, string label);
    localparam int PARK = 7;
    localparam int COUNT = 32;
    localparam int WARM = 2000;
    localparam int WINDOW = 6000;
    localparam int END_BEATS = 4;
    int groups;
    longint start;
    longint cycle;
    longint waiting_cycles;
    real rate;
    park_start();
    ack_low[PARK] = 4;
    ack_high[PARK] = 4;

    // enough groups for half rate to last past the window
    groups = (WARM + WINDOW) / (2 * size) + COUNT;
    for (int g = 0; g < groups; g++) begin
      wou_write first;
      wou_write w;
      int stream;
      stream = g % COUNT;
      first = make_write(stream % 7, stream, 1, 0);
      first.hold_ack = 1;
      if (park_open[stream].size() > 0) begin
        first.aw_after = park_open[stream][$];
      end
      queue_write(first);
      park_open[stream].push_back(first);
      for (int k = 0; k < size; k++) begin
        w = make_write(PARK, stream, 1, 0);
        w.aw_after = park_open[stream][$];
        queue_write(w);
        park_open[stream].push_back(w);
      end
      park_source.push_back(first);
      park_trigger.push_back(w);
      park_delay.push_back(2);
    end

    waiting_cycles = 0;
    start = mcycle;
    do begin
      @(posedge mclk);
      cycle = mcycle - start;
      if (cycle == WARM) begin
        park_window_start(PARK);
      end
      if (cycle == WARM + WINDOW) begin
        window_open = 0;
      end
      park_source_acks();
      if (window_open) begin
        waiting_cycles += park_releasable(PARK);
      end
    end while (cycle < WARM + WINDOW || park_source.size() > 0);
    wait_settled();

    rate = real'(window_beats) / real'(WINDOW);
    $display("channel %0d, %0d writes per release: %0d beats in %0d mclk cycles, a releasable write waited in %0.1f%% of them",
             PARK, size, window_beats, WINDOW, 100.0 * real'(waiting_cycles) / real'(WINDOW));
    $display("FIGURE park_rate_%s %0.3f", label, rate);
    if (100 * waiting_cycles <= 95 * WINDOW) begin
      fail($sformatf("%0d writes per release: a releasable write on channel %0d waited in %0.1f%% of the window, not above 95%%",
                     size, PARK, 100.0 * real'(waiting_cycles) / real'(WINDOW)));
    end
    if (window_beats < WINDOW / 2 - END_BEATS) begin
      fail($sformatf("channel %0d with every write parked and %0d released together moved %0.3f beats per mclk cycle, below half rate",
                     PARK, size, rate));
    end
  endtask

  // RUN: ERRORS
  task automatic test_errors();
    wou_write w;
    wou_write held;
    malform_e bad_kinds [$];
    int bad_values [$];
    int bad_beats [$];
    power_up();
    // every bad awsize, awburst and awlen bit, and burst ends past the 256-byte boundary,
    // each with its stream going on across channels
    bad_kinds = '{MALFORM_SIZE, MALFORM_SIZE, MALFORM_SIZE, MALFORM_SIZE, MALFORM_SIZE, MALFORM_SIZE, MALFORM_SIZE,
                  MALFORM_BURST, MALFORM_BURST, MALFORM_BURST, MALFORM_LEN, MALFORM_LEN, MALFORM_LEN, MALFORM_LEN,
                  MALFORM_LEN, MALFORM_LEN, MALFORM_CROSS, MALFORM_CROSS, MALFORM_CROSS};
    bad_values = '{0, 1, 2, 3, 4, 6, 7, 0, 2, 3, 8, 16, 32, 64, 128, 255, -1, -1, -1};
    bad_beats = '{2, 1, 3, 4, 8, 2, 1, 2, 5, 1, 1, 1, 1, 1, 1, 1, 2, 8, 4};
    for (int k = 0; k < bad_kinds.size(); k++) begin
      w = make_write(k % CH, 20 + k, bad_beats[k], -1, -1, bad_kinds[k], 0, bad_values[k]);
      queue_write(w);
      w = make_write((k + 3) % CH, 20 + k, 2);
      queue_write(w);
      w = make_write((k + 5) % CH, 20 + k, 1);
      queue_write(w);
    end
    wait_settled();
    // strobe faults on bypassed writes
    for (int k = 0; k < 8; k++) begin
      w = make_write(k, 40 + k, rng.range(3, 8), -1, 1 + k % 2);
      queue_write(w);
      w = make_write(k, 40 + k, 2);
      queue_write(w);
    end
    wait_settled();
    // strobe faults on parked writes
    for (int k = 0; k < 8; k++) begin
      held = make_write(k, 48 + k, 2);
      held.hold_ack = 1;
      queue_write(held);
      wait_event(held, "aw");
      w = make_write((k + 1) % CH, 48 + k, rng.range(3, 8), -1, 1 + k % 2);
      queue_write(w);
      w = make_write((k + 1) % CH, 48 + k, 4, -1, 2);
      queue_write(w);
      wait_event(w, "b", 1000);
      held.ack_now = 1;
    end
    wait_settled();
    check_counters();
    // mixed traffic with both kinds
    gen_stream_low = 0;
    gen_stream_high = 15;
    gen_malformed_pct = 10;
    gen_fault_pct = 15;
    gen_depth = 2;
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 2;
      ack_high[c] = 40;
    end
    ack_shuffle = 1;
    gen_left = 400;
    wait_settled();
    check_counters();
    apb_write(REG_ERR_CLEAR, 32'h0000_0000);
    check_counters();
    apb_write(REG_ERR_CLEAR, 32'h0000_0001);
    model.malformed_seen = 0;
    model.faults_seen = 0;
    check_counters();
    // counting starts again after a clear
    w = make_write(2, 50, 3, -1, -1, MALFORM_BURST);
    queue_write(w);
    w = make_write(6, 50, 4, -1, 2);
    queue_write(w);
    finish_run();
  endtask

  // RUN: BACKPRESSURE
  task automatic test_backpressure();
    power_up();
    gen_stream_low = 0;
    gen_stream_high = 15;
    gen_cross_pct = 20;
    gen_beats_low = 1;
    gen_beats_high = 8;
    gen_depth = 3;
    gen_lead_pct = 35;
    gen_wdelay_max = 20;
    gen_partial_pct = 30;
    aw_gap_pct = 30;
    w_gap_pct = 25;
    bready_pct = 50;
    bready_stall_pct = 1;
    wready_stall_pct = 2;
    for (int c = 0; c < CH; c++) begin
      wready_pct[c] = 60;
      ack_low[c] = 1;
      ack_high[c] = 70;
    end
    ack_shuffle = 1;
    gen_left = 900;
    finish_run();
  endtask

  // RUN: MRST
  task automatic test_mrst();
    bit [31:0] data;
    power_up();
    apb_write(REG_GATE_IDLE, 32'h0000_0123);
    apb_write(REG_GATE_CTRL, 32'h0000_00A5);
    check_config();
    gen_stream_low = 0;
    gen_stream_high = 15;
    gen_beats_low = 1;
    gen_beats_high = 8;
    gen_depth = 3;
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 2;
      ack_high[c] = 60;
    end
    ack_shuffle = 1;
    gen_lead_pct = 30;
    gen_left = 1000;
    wait_mclk(600);
    // Bs, AWs and beats held in the stages of channels 0 to 2, and leaving channel 1's as the reset comes
    for (int c = 0; c < 3; c++) begin
      bready_hold[c] = 1;
    end
    wait_mclk(100);
    bready_hold[1] = 0;
    wait_mclk(3);
    // an APB access waits while mclk is in reset
    fork
      pulse_mrst(50.0);
      begin
        #(5.0);
        apb_read(REG_GATE_IDLE, data);
        if (data !== GATE_IDLE_RESET) begin
          fail($sformatf("GATE_IDLE reads %h after mrst_n, the configuration must return to its reset value %h", data,
                         GATE_IDLE_RESET));
        end
      end
    join
    check_config();
    bready_hold[0] = 0;
    bready_hold[2] = 0;
    wait_mclk(900);
    apb_write(REG_GATE_CTRL, 32'h0000_0011);
    bready_hold[5] = 1;
    bready_hold[6] = 1;
    wait_mclk(300 + rng.range(0, 20));
    bready_hold[6] = 0;
    pulse_mrst(24.3);
    bready_hold[5] = 0;
    wait_mclk(600);

    // mrst_n in test mode, with traffic
    test_mode = 1'b1;
    wait_mclk(40);
    pulse_mrst(21.7);
    wait_mclk(300);
    test_mode = 1'b0;
    wait_mclk(100);
    gen_left = 0;
    wait_settled();
    check_config();
    finish_run();
  endtask

  // RUN: NRST
  // A stream's first write after power-up is held in port 2's stage when nrst_n comes, and its next
  // write goes on port 5 while port 2 still waits on its controller. The null write that port 2
  // passes on once it reopens must advance the stream and hold up no later write on either port.
  task automatic nrst_null_first();
    localparam int PORT = 2;
    localparam int OTHER = 5;
    localparam int STREAM = 5;
    wou_write first;
    wou_write w;
    wou_write later [$];
    longint start;
    bit pending;
    wready_pct[PORT] = 0;
    for (int s = 10; s <= 10 + CHAN_AW_LIMIT; s++) begin
      w = make_write(PORT, s, 1);
      queue_write(w);
    end
    first = make_write(PORT, STREAM, 1);
    first.name = "null-first";
    queue_write(first);
    wait_event_nclk(first, "aw", 400);
    wait_mclk(40);

    // The partition holds at most CHAN_AW_LIMIT AWs without a B, so the younger ones are in the stage.
    if (model.b_queue[PORT].size() <= CHAN_AW_LIMIT || model.b_queue[PORT][$] != first) begin
      fail($sformatf("axi%0d has %0d AWs waiting for their B before nrst_n, so %s is not held in its stage", PORT,
                     model.b_queue[PORT].size(), first.describe()));
    end
    for (int i = CHAN_AW_LIMIT; i < model.b_queue[PORT].size(); i++) begin
      model.withdraw(model.b_queue[PORT][i]);
    end
    pulse_nrst(NRST_MIN_NS);

    w = make_write(OTHER, STREAM, 1);
    queue_write(w);
    later.push_back(w);
    wait_mclk(300);
    wready_pct[PORT] = 100;
    for (int s = 43; s <= 50; s++) begin
      w = make_write(PORT, s, rng.range(1, 4));
      queue_write(w);
      later.push_back(w);
    end
    wait_event(later[0], "b", 3000);
    w = make_write(PORT, STREAM, 2);
    queue_write(w);
    later.push_back(w);

    // every write after the reset has its B and reaches its controller
    start = mcycle;
    do begin
      @(posedge mclk);
      pending = 0;
      foreach (later[i]) begin
        pending |= !later[i].b_done || !later[i].done;
      end
    end while (pending && mcycle - start < 3000);
    if (pending) begin
      int stuck;
      stuck = 0;
      foreach (later[i]) begin
        if (!later[i].b_done || !later[i].done) begin
          if (stuck == 0) begin
            w = later[i];
          end
          stuck++;
        end
      end
      fail($sformatf("%0d of %0d writes after nrst_n met (%0d, %0d) in port %0d's stage are without a B or never reached their controller %0d mclk cycles later, the first %s (B %0d, on its port %0d)",
                     stuck, later.size(), STREAM, first.seq, PORT, mcycle - start, w.describe(), w.b_done, w.done));
      return;
    end
    wait_settled();
  endtask

  // A held acknowledgment on channel 0 fills channel 1's hold queue with parked writes, so
  // that AWs behind them are accepted but not yet offered when nrst_n falls.
  task automatic test_nrst();
    wou_write held;
    wou_write w;
    power_up();
    counters_known = 0;
    nrst_null_first();
    gen_stream_low = 0;
    gen_stream_high = 15;
    gen_beats_low = 1;
    gen_beats_high = 8;
    gen_depth = 3;
    gen_channels = 8'b1111_1100;
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 2;
      ack_high[c] = 50;
    end
    ack_shuffle = 1;
    gen_left = 500;
    held = make_write(0, 60, 2);
    held.hold_ack = 1;
    queue_write(held);
    for (int k = 0; k < 44; k++) begin
      w = make_write(1, 60, 2);
      if (k >= 40) begin
        w.w_delay = 30;
      end
      queue_write(w);
    end
    wait_mclk(300);
    // Bs, AWs and beats held in the stages of channels 2 and 3, and leaving channel 3's as the reset comes
    bready_hold[2] = 1;
    bready_hold[3] = 1;
    wait_mclk(100);
    bready_hold[3] = 0;
    wait_mclk(2);
    pulse_nrst(30.0);
    bready_hold[2] = 0;
    wait_mclk(20);
    held.ack_now = 1;
    for (int k = 0; k < 6; k++) begin
      w = make_write(k % 3, 60, rng.range(1, 4));
      queue_write(w);
    end
    wait_mclk(500);
    // a second reset in mid-burst of ordinary traffic, with beats ahead of their AWs
    gen_lead_pct = 30;
    gen_left = 400;
    wait_mclk(300 + rng.range(0, 15));
    pulse_nrst(21.7);
    wait_mclk(400);
    gen_left = 0;
    finish_run();
  endtask

  // RUN: PRST
  // GATE_CTRL and GATE_IDLE are seen through GATE_STATUS: forced channels stay open, and an
  // idle channel closes only after GATE_IDLE cycles.
  task automatic expect_status(bit [7:0] expected, bit [7:0] other = 8'h00, bit use_other = 0);
    bit [31:0] status;
    apb_read(REG_GATE_STATUS, status);
    if (status[7:0] !== expected && !(use_other && status[7:0] === other)) begin
      fail($sformatf("GATE_STATUS reads %h, expected %h%s", status, expected,
                     use_other ? $sformatf(" or %h", other) : ""));
    end
  endtask

  task automatic test_prst();
    bit [31:0] rdata;
    bit [31:0] status;
    bit error;
    bit aborted;
    int spare;
    wou_write w;
    power_up();
    apb_write(REG_GATE_IDLE, 32'h0000_0200);
    apb_write(REG_GATE_CTRL, 32'h0000_000F);
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 3;
      ack_high[c] = 30;
    end
    gen_channels = 8'b0000_0111;
    gen_left = 120;

    // prst_n during a write of GATE_CTRL, with traffic going on
    fork
      apb_transfer(1, REG_GATE_CTRL, 32'h0000_00F0, rdata, error, aborted);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        #(1.0);
        pulse_prst(40.0);
      end
    join
    if (!aborted) begin
      fail("the APB write was not cut short by prst_n");
    end
    apb_expect_any(REG_GATE_CTRL, '{32'h0000_0000, 32'h0000_000F, 32'h0000_00F0});
    apb_expect_any(REG_GATE_IDLE, '{GATE_IDLE_RESET, 32'h0000_0200});
    wait_settled();
    // every channel has been idle longer than GATE_IDLE: forced ones open, others closed
    wait_mclk(700);
    apb_read(REG_GATE_STATUS, status);
    if (status[7:0] !== 8'hF0 && status[7:0] !== 8'h0F) begin
      fail($sformatf("GATE_STATUS reads %h after prst_n cut a GATE_CTRL write, expected F0 (old value kept) or 0F", status));
    end
    // GATE_IDLE kept 0x200 at mclk: a woken channel stays open 300 cycles after its traffic
    spare = status[7:0] === 8'hF0 ? 6 : 2;
    w = make_write(spare, 3, 2);
    queue_write(w);
    wait_settled();
    wait_mclk(300);
    expect_status(status[7:0] & ~(8'h01 << spare));
    wait_mclk(400);
    expect_status(status[7:0]);

    // prst_n just after a completed write
    apb_write(REG_GATE_CTRL, 32'h0000_003C);
    #(2.0);
    pulse_prst(40.0);
    // first access in the first cycle after the reset
    apb_expect(REG_ID, ID_VALUE);
    apb_expect_any(REG_GATE_CTRL, '{32'h0000_0000, 32'h0000_003C});
    wait_mclk(700);
    expect_status(8'hC3);
    w = make_write(7, 4, 3);
    queue_write(w);
    wait_settled();
    wait_mclk(300);
    expect_status(8'h43);
    wait_mclk(400);
    expect_status(8'hC3);

    // the next writes take effect
    apb_write(REG_GATE_IDLE, 32'h0000_0010);
    apb_write(REG_GATE_CTRL, 32'h0000_0000);
    wait_mclk(60);
    expect_status(8'hFF);
    check_config();
    gen_channels = '1;
    gen_left = 60;
    finish_run();
  endtask

  // RUN: RESET_MIN
  task automatic short_traffic(int writes);
    for (int k = 0; k < writes; k++) begin
      wou_write w;
      w = make_write(rng.range(0, CH - 1), rng.range(0, 15), rng.range(1, 8));
      queue_write(w);
    end
    wait_settled(6000);
  endtask

  // PORT STAGE SWEEPS
  // bready held low on channel c until the pin has taken its limit of AWs, so that the stage holds two
  // AWs, the two W beats behind them and two Bs. One more AW stays presented.
  task automatic fill_stage(int c, int stream);
    wou_write w;
    longint start;
    // after mrst_n a stream's second write waits for the B of its first
    for (int k = 0; k < 2; k++) begin
      if (resync[stream + 8 * k] != 0) begin
        w = make_write(c, stream + 8 * k, 1);
        queue_write(w);
        wait_event(w, "b");
      end
    end
    bready_hold[c] = 1;
    for (int k = 0; k <= PIN_AW_LIMIT; k++) begin
      w = make_write(c, stream + 8 * (k % 2), 1 + k % 2);
      // the last one's beats go ahead of its AW, so that a beat is ready for the W pin's reopening
      w.w_after_aw = k < PIN_AW_LIMIT;
      queue_write(w);
    end
    start = ncycle;
    while (model.b_queue[c].size() < PIN_AW_LIMIT && ncycle - start < 800) begin
      @(posedge nclk);
    end
    repeat (24) @(posedge nclk);
    #(0.01);
    if (model.b_queue[c].size() != PIN_AW_LIMIT || axi_awvalid[c] !== 1'b1 || axi_awready[c] !== 1'b0) begin
      fail($sformatf("axi%0d with bready low took %0d AWs without a B (awvalid %b awready %b), expected %0d", c,
                     model.b_queue[c].size(), axi_awvalid[c], axi_awready[c], PIN_AW_LIMIT));
    end
  endtask

  // A write whose beats are presented at once and whose AW follows 'delay' nclk cycles later.
  function automatic wou_write lead_write(int c, int stream, int beats, int delay);
    wou_write w;
    w = make_write(c, stream, beats);
    w.w_after_aw = 0;
    w.aw_delay = delay;
    queue_write(w);
    return w;
  endfunction

  // Kind 0 is mrst_n alone and 1 nrst_n alone. Kinds 2 and 3 fall together, with mrst_n or nrst_n the
  // longer by 'extra_ns'. In kinds 4 and 5 mrst_n or nrst_n falls first, and the other falls 7.3 ns later
  // inside it.
  task automatic pulse_kind(int kind, real extra_ns);
    case (kind)
      0: pulse_mrst(MRST_MIN_NS + extra_ns);
      1: pulse_nrst(NRST_MIN_NS + extra_ns);
      2, 3: fork
        pulse_mrst(MRST_MIN_NS + (kind == 2 ? extra_ns : 0.0));
        pulse_nrst(NRST_MIN_NS + (kind == 3 ? extra_ns : 0.0));
      join
      4: fork
        pulse_mrst(MRST_MIN_NS + extra_ns);
        begin
          #(7.3);
          pulse_nrst(NRST_MIN_NS);
        end
      join
      default: fork
        pulse_nrst(NRST_MIN_NS + extra_ns);
        begin
          #(7.3);
          pulse_mrst(MRST_MIN_NS);
        end
      join
    endcase
  endtask

  // One reset in mid-traffic on the stages of channels a and b. Channel a's stage holds AWs, W beats and
  // Bs; b's stage holds two beats ahead of their AW, which is presented three cycles after a's bready
  // returns. The reset starts 'offset' nclk cycles after that return, at a phase that moves with k, so
  // that the sweep sees transfers enter and leave both stages. Writes are presented throughout the reset
  // on every channel, so that each takes one in the first cycle in which its ready is high. A second
  // reset may follow 'again' nclk cycles after the release of the first, during the reopening.
  task automatic stage_reset(int k, int kind, int offset, real extra_ns, int second = -1, int again = 0);
    int a;
    int b;
    a = k % CH;
    b = (k + 1) % CH;
    $display("stage reset step %0d: kind %0d, %0d cycles after the return of bready on channel %0d, %0.1f ns longer%s",
             k, kind, offset, a, extra_ns, second < 0 ? "" : $sformatf(", then kind %0d %0d cycles after the release", second,
                                                                      again));
    fill_stage(a, 8 + a);
    void'(lead_write((k + 2) % CH, 24 + (k + 2) % CH, 8, 0));
    void'(lead_write((k + 3) % CH, 32 + (k + 3) % CH, 4, 2));
    @(posedge nclk);
    #(0.05 + 0.9 * real'(k % 11) / 11.0);
    bready_hold[a] = 1'b0;
    void'(lead_write(b, 40 + b, 4, 3));
    #(real'(offset) * nclk_period);
    fork
      pulse_kind(kind, extra_ns);
      begin
        #(kind >= 4 ? 8.3 : 1.0);
        for (int c = 0; c < CH; c++) begin
          void'(lead_write(c, 48 + c, 1 + (c + k) % 3, 0));
        end
      end
    join
    if (second >= 0) begin
      repeat (again) @(posedge nclk);
      #(0.05 + 0.9 * real'(k % 7) / 7.0);
      fork
        pulse_kind(second, 0.0);
        begin
          #(second >= 4 ? 8.3 : 1.0);
          for (int c = 0; c < CH; c++) begin
            void'(lead_write(c, 56 + c, 1 + c % 2, 0));
          end
        end
      join
    end
    wait_settled(8000);
    for (int c = 0; c < CH; c++) begin
      if (!first_aw_taken[c]) begin
        fail($sformatf("axi%0d: no AW presented at the first edge with awready high after the reset of step %0d", c, k));
      end
      if (!first_w_taken[c]) begin
        fail($sformatf("axi%0d: no W beat presented at the first edge with wready high after the reset of step %0d", c, k));
      end
    end
  endtask

  task automatic test_reset_min();
    wou_write w;
    int step;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    counters_known = 0;
    // all three at their minimum length from the start state
    power_up(20.0, 20.0, 40.0);
    apb_expect(REG_ID, ID_VALUE);
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 2;
      ack_high[c] = 20;
    end
    short_traffic(24);

    // mrst_n alone, its falling edge swept over the AW crossing of a write
    for (int k = 0; k < 8; k++) begin
      w = make_write(k, 10 + k, 4);
      w.w_delay = 0;
      queue_write(w);
      wait_event(w, "aw");
      #(k * nclk_period * 0.75 + 0.1);
      pulse_mrst(20.0);
      short_traffic(10);
    end

    // nrst_n alone, swept over the W and B crossings
    for (int k = 0; k < 8; k++) begin
      w = make_write(k, 20 + k, 3);
      queue_write(w);
      wait_event(w, "aw");
      #(k * nclk_period * 1.5 + 0.2);
      pulse_nrst(20.0);
      short_traffic(8);
    end

    // releases of an idle unit swept over the phases of mclk against nclk: each reset alone, and both
    // with either released last
    for (int k = 0; k < 48; k++) begin
      wait_mclk(40);
      #(k * 0.047);
      case (k % 4)
        0: pulse_mrst(20.0);
        1: pulse_nrst(20.0);
        2: fork
          pulse_mrst(35.0);
          pulse_nrst(20.0);
        join
        default: fork
          pulse_mrst(20.0);
          pulse_nrst(26.0);
        join
      endcase
    end
    wait_mclk(40);
    short_traffic(8);

    // Resets at the port stages, each kind with its start swept over the window in which transfers
    // enter and leave the stages, then its end swept at one start, then a second reset swept over the
    // reopening
    step = 0;
    for (int kind = 0; kind < 6; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        stage_reset(step, kind, offset, 0.0);
        step++;
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      for (int extra = 1; extra <= 5; extra += 2) begin
        stage_reset(step, kind, 4, real'(extra) * nclk_period);
        step++;
      end
    end
    // the second reset of the other kind at every third edge of the reopening, of the same kind at
    // every sixth
    for (int pair = 0; pair < 4; pair++) begin
      for (int again = 0; again <= 24; again += pair % 2 == pair / 2 ? 6 : 3) begin
        stage_reset(step, pair % 2, 3 + again % 5, 0.0, pair / 2, again);
        step++;
      end
    end
    short_traffic(8);

    // prst_n alone, swept over the cycles of an APB write
    for (int k = 0; k < 6; k++) begin
      fork
        apb_transfer(1, REG_GATE_IDLE, 32'h0000_0100 + k, rdata, error, aborted);
        begin
          @(posedge pclk);
          #(k * pclk_period + 0.5);
          pulse_prst(40.0);
        end
      join
      apb_expect_any(REG_GATE_IDLE, '{GATE_IDLE_RESET, 32'h0000_0100 + k});
      short_traffic(4);
      apb_write(REG_GATE_IDLE, 32'h0000_0040);
    end

    // all three together at their minimum lengths, in mid-traffic
    gen_left = 60;
    wait_mclk(150);
    fork
      pulse_mrst(20.0);
      pulse_nrst(20.0);
      pulse_prst(40.0);
    join
    gen_left = 0;
    wait_settled(6000);
    short_traffic(16);
    check_config();
    finish_run();
  endtask

  // RUN: GATES
  // A GATE_STATUS read whose setup phase ends lead_ns after nrst_n falls. The top's view of nrst_n opens
  // every gate within two mclk periods, and mclk takes the read only after the request's three
  // synchronizer stages, so the read must find every gate open.
  task automatic nrst_status_read(real lead_ns);
    int ticket;
    bit [31:0] status;
    bit error;
    bit aborted;
    ticket = apb_post(0, REG_GATE_STATUS, '0);
    wait (apb_psel === 1'b1 && apb_penable === 1'b0);
    #(pclk_period - lead_ns);
    pulse_nrst(30.0);
    apb_collect(ticket, status, error, aborted);
    if (aborted || error !== 1'b0 || status[7:0] !== 8'h00) begin
      fail($sformatf("GATE_STATUS reads %h (pslverr %b) in an access whose setup phase ended %0.2f ns after nrst_n fell, expected every gate open",
                     status, error, lead_ns));
    end
  endtask

  task automatic test_gates();
    wou_write w;
    power_up();
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 3;
      ack_high[c] = 10;
    end
    // all idle after GATE_IDLE plus margin
    wait_mclk(64 + 64);
    expect_status(8'hFF);
    // traffic on closed channels wakes them and is delivered
    for (int c = 0; c < CH; c++) begin
      w = make_write(c, c, rng.range(1, 8));
      queue_write(w);
      w = make_write((c + 3) % CH, c, 2);
      queue_write(w);
    end
    wait_settled();
    wait_mclk(64 + 64);
    expect_status(8'hFF);
    // forced open within 20 cycles of the access
    apb_write(REG_GATE_CTRL, 32'h0000_0005);
    wait_mclk(20);
    expect_status(8'hFA);
    w = make_write(2, 9, 5);
    queue_write(w);
    wait_settled();
    wait_mclk(64 + 64);
    expect_status(8'hFA);
    apb_write(REG_GATE_CTRL, 32'h0000_0000);
    wait_mclk(64 + 64);
    expect_status(8'hFF);

    // writes arriving around the closing of a gate, at the shortest idle time
    apb_write(REG_GATE_IDLE, 32'h0000_0008);
    for (int k = 0; k < 28; k++) begin
      int c;
      c = k % CH;
      w = make_write(c, 16 + c, 2);
      queue_write(w);
      wait_settled();
      wait_mclk(k);
      w = make_write(c, 16 + c, rng.range(1, 4));
      if (k % 3 == 1) begin
        w.w_after_aw = 0;
        w.aw_delay = 3;
      end
      queue_write(w);
      wait_settled();
    end
    // GATE_CTRL written while traffic comes and goes: nothing is lost
    apb_write(REG_GATE_IDLE, 32'h0000_0008);
    aw_gap_pct = 85;
    gen_beats_low = 1;
    gen_beats_high = 4;
    gen_depth = 1;
    gen_left = 160;
    for (int k = 0; k < 24; k++) begin
      apb_write(REG_GATE_CTRL, rng.next32());
      wait_mclk(rng.range(0, 40));
    end
    apb_write(REG_GATE_CTRL, 32'h0000_0000);
    wait_settled();
    aw_gap_pct = 0;
    // values below 8 act as 8: gates still close
    apb_write(REG_GATE_IDLE, 32'h0000_0000);
    w = make_write(5, 30, 2);
    queue_write(w);
    wait_settled();
    wait_mclk(64);
    expect_status(8'hFF);
    // nrst_n opens closed gates
    for (int k = 0; k < 6; k++) begin
      nrst_status_read(0.1 + k * 0.37);
      wait_mclk(80);
      expect_status(8'hFF);
    end
    // parked writes, releases and late acknowledgments while idle gates close after 8 cycles
    gen_stream_low = 0;
    gen_stream_high = 15;
    gen_cross_pct = 60;
    gen_partial_pct = 40;
    aw_gap_pct = 70;
    for (int c = 0; c < CH; c++) begin
      ack_low[c] = 10;
      ack_high[c] = 80;
    end
    ack_shuffle = 1;
    gen_left = 240;
    wait_settled();
    aw_gap_pct = 0;
    wait_mclk(64);
    expect_status(8'hFF);
    check_config();
    finish_run();
  endtask

  // RUN: APB
  task automatic test_apb();
    bit [31:0] data;
    bit [31:0] value;
    bit [11:0] unmapped [$];
    // mclk held in reset: an access waits, then sees the reset state with every gate open
    power_up(40.0, 40.0, 40.0);
    fork
      pulse_mrst(150.0);
      begin
        #(10.0);
        apb_read(REG_GATE_STATUS, data);
        if (data !== 32'h0) begin
          fail($sformatf("GATE_STATUS reads %h just after reset, expected 0", data));
        end
      end
    join
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_GATE_CTRL, 32'h0);
    apb_expect(REG_GATE_IDLE, GATE_IDLE_RESET);
    apb_expect(REG_ERR_AW, 32'h0);
    apb_expect(REG_ERR_STRB, 32'h0);
    apb_expect(REG_ERR_CLEAR, 32'h0);
    // read and write, with reserved bits reading zero
    for (int k = 0; k < 6; k++) begin
      value = rng.next32();
      if (k % 2 == 0) begin
        apb_write_read(REG_GATE_CTRL, value, value & 32'hFF, 0);
      end else begin
        apb_write(REG_GATE_CTRL, value);
        apb_expect(REG_GATE_CTRL, value & 32'hFF);
      end
      value = rng.next32();
      apb_write_read(REG_GATE_IDLE, value, value & 32'hFFF, 0);
    end
    apb_write(REG_GATE_CTRL, 32'h0000_0081);
    apb_write(REG_GATE_IDLE, 32'h0000_0FFF);
    // read-only registers ignore writes and answer with an error
    apb_write(REG_ID, 32'h1234_5678, 1);
    apb_write(REG_GATE_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(REG_ERR_AW, 32'h0000_FFFF, 1);
    apb_write(REG_ERR_STRB, 32'h0000_FFFF, 1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ERR_AW, 32'h0);
    apb_expect(REG_ERR_STRB, 32'h0);
    apb_write(REG_ERR_CLEAR, 32'hFFFF_FFFF);
    apb_expect(REG_ERR_CLEAR, 32'h0);
    // unmapped offsets
    unmapped = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h080, 12'h100, 12'h204, 12'h408, 12'h804, 12'hFFC};
    foreach (unmapped[i]) begin
      if (i % 2 == 0) begin
        apb_write_read(unmapped[i], 32'hFFFF_FFFF, 32'h0, 1);
      end else begin
        apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
        apb_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, 1);
      end
    end
    for (int k = 0; k < 4; k++) begin
      bit [11:0] offset;
      offset = {rng.range(7, 1023) == 0 ? 10'd7 : 10'(rng.range(7, 1023)), 2'b00};
      apb_write(offset, 32'h0, 1);
      apb_expect(offset, 32'h0, 32'hFFFF_FFFF, 1);
    end
    check_config();
    apb_expect(REG_ID, ID_VALUE);
    // the written configuration acts: all forced open, then gates 0 and 7 only
    apb_write(REG_GATE_CTRL, 32'h0000_00FF);
    wait_mclk(20);
    expect_status(8'h00);
    apb_write(REG_GATE_IDLE, 32'h0000_0010);
    apb_write(REG_GATE_CTRL, 32'h0000_0081);
    wait_mclk(80);
    expect_status(8'h7E);
    apb_write(REG_GATE_CTRL, 32'h0000_0000);
    wait_mclk(80);
    expect_status(8'hFF);
    apb_mrst_sweep_all();
    check_config();
    apb_expect(REG_ID, ID_VALUE);
    finish_run(0);
  endtask

  // mrst_n falls for its minimum time at a point swept from the setup phase of an access to past its
  // answer. The access may wait until mclk has left reset and answer from the register map then, or
  // complete with the answer that mclk gave before the reset. Any other answer is wrong, also one given
  // while mrst_n is low.
  task automatic apb_mrst_sweep_all();
    localparam real STEP_NS = 3.0;
    localparam real LAST_NS = 60.0;
    localparam bit [31:0] IDLE_BEFORE = 32'h0000_00A5;
    localparam bit [31:0] IDLE_WRITTEN = 32'h0000_00B7;
    bit        writes [8] = '{0, 0, 0, 0, 0, 1, 1, 1};
    bit [11:0] offsets [8] = '{REG_ID, REG_GATE_IDLE, REG_ERR_CLEAR, 12'h01C, 12'h800, REG_ID, REG_GATE_IDLE, 12'h020};
    bit        errors [8] = '{0, 0, 0, 1, 1, 1, 0, 1};
    int        counts [3] = '{0, 0, 0};
    apb_mrst_sweep = 1;
    for (int i = 0; i < 8; i++) begin
      for (real offset = 0.0; offset <= LAST_NS; offset += STEP_NS) begin
        int ticket;
        bit [31:0] rdata;
        bit [31:0] allowed [$];
        bit error;
        bit aborted;
        bit right;
        realtime fall;
        realtime rise;
        realtime answer;
        allowed = '{32'h0};
        if (!writes[i] && offsets[i] == REG_GATE_IDLE) begin
          apb_write(REG_GATE_IDLE, IDLE_BEFORE);
          allowed = '{IDLE_BEFORE, GATE_IDLE_RESET};
        end else if (!writes[i] && offsets[i] == REG_ID) begin
          allowed = '{ID_VALUE};
        end
        ticket = apb_post(writes[i], offsets[i], IDLE_WRITTEN);
        wait (apb_started > ticket);
        fork
          begin
            #(offset);
            fall = $realtime;
            pulse_mrst(MRST_MIN_NS);
            rise = $realtime;
          end
          begin
            apb_collect(ticket, rdata, error, aborted);
            answer = $realtime;
          end
        join
        right = !aborted && error === errors[i];
        if (!writes[i]) begin
          bit found;
          found = 0;
          foreach (allowed[k]) begin
            found |= rdata === allowed[k];
          end
          right &= found;
        end
        counts[answer < fall ? 0 : answer < rise ? 1 : 2]++;
        if (!right) begin
          string kind;
          string low;
          string expected;
          kind = writes[i] ? "write to" : "read of";
          low = answer > fall && answer < rise ? " while mrst_n was low" : "";
          expected = "";
          foreach (allowed[k]) begin
            expected = {expected, k == 0 ? "" : " or ", $sformatf("%h", allowed[k])};
          end
          if (writes[i]) begin
            fail($sformatf("APB %s %h with mrst_n falling %0.1f ns after the setup phase answered %0.1f ns after the fall%s: pslverr %b, expected %b",
                           kind, offsets[i], offset, answer - fall, low, error, errors[i]));
          end else begin
            fail($sformatf("APB %s %h with mrst_n falling %0.1f ns after the setup phase answered %0.1f ns after the fall%s: prdata %h pslverr %b, expected %s pslverr %b",
                           kind, offsets[i], offset, answer - fall, low, rdata, error, expected, errors[i]));
          end
        end
        wait_mclk(8);

        // a write that waited for mclk is made after the reset, one answered before it is undone
        if (writes[i] && offsets[i] == REG_GATE_IDLE) begin
          apb_expect(REG_GATE_IDLE, GATE_IDLE_RESET, IDLE_WRITTEN);
        end
      end
    end
    apb_mrst_sweep = 0;
    $display("APB accesses met by mrst_n: %0d answered before the fall, %0d while it was low, %0d after the rise",
             counts[0], counts[1], counts[2]);
    apb_write(REG_GATE_IDLE, GATE_IDLE_RESET);
  endtask

  // RUN: DIRECTED
  function automatic int eval_number(string text);
    int value;
    int term;
    int i;
    byte op;
    value = 0;
    op = "+";
    i = 0;
    while (i <= text.len()) begin
      if (i < text.len() && text.getc(i) >= "0" && text.getc(i) <= "9") begin
        term = 0;
        while (i < text.len() && text.getc(i) >= "0" && text.getc(i) <= "9") begin
          term = term * 10 + (text.getc(i) - "0");
          i++;
        end
        case (op)
          "+": value = value + term;
          "-": value = value - term;
          "*": value = value * term;
          "%": value = term == 0 ? value : value % term;
          default: value = term;
        endcase
        continue;
      end
      if (i < text.len()) begin
        op = text.getc(i);
      end
      i++;
    end
    return value;
  endfunction

  function automatic string substitute(string line, int index_inner, int index_outer);
    string result;
    result = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line.getc(i) == "$" && i + 1 < line.len() && (line.getc(i + 1) == "i" || line.getc(i + 1) == "j")) begin
        result = {result, $sformatf("%0d", line.getc(i + 1) == "i" ? index_inner : index_outer)};
        i++;
      end else begin
        result = {result, line.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic void split_words(string line, output string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte ch;
      ch = line.getc(i);
      // '#', space, tab, line feed and carriage return by code: simulators differ on escapes in literals
      if (ch == 8'd35) begin
        break;
      end
      if (ch == 8'd32 || ch == 8'd9 || ch == 8'd10 || ch == 8'd13) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic wou_write named(string name);
    if (!names.exists(name)) begin
      fail($sformatf("case: no write named '%s'", name));
      return null;
    end
    return names[name];
  endfunction

  function automatic void channel_range(string word, output int low, output int high);
    if (word == "all") begin
      low = 0;
      high = CH - 1;
    end else begin
      low = eval_number(word) % CH;
      high = low;
    end
  endfunction

  task automatic run_case(string path);
    int file;
    string line;
    string lines [$];
    string words [$];
    int loop_start [$];
    int loop_count [$];
    int loop_index [$];
    int pc;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) > 0) begin
        lines.push_back(line);
      end
    end
    $fclose(file);
    $display("case %s from mclk cycle %0d", path, mcycle);
    names.delete();
    pc = 0;
    while (pc < lines.size() && model.errors == 0) begin
      int inner;
      int outer;
      inner = loop_index.size() > 0 ? loop_index[$] : 0;
      outer = loop_index.size() > 1 ? loop_index[loop_index.size() - 2] : 0;
      split_words(substitute(lines[pc], inner, outer), words);
      pc++;
      if (words.size() == 0) begin
        continue;
      end
      case (words[0])
        "repeat": begin
          loop_start.push_back(pc);
          loop_count.push_back(eval_number(words[1]));
          loop_index.push_back(0);
        end
        "end": begin
          loop_index[$] = loop_index[$] + 1;
          if (loop_index[$] < loop_count[$]) begin
            pc = loop_start[$];
          end else begin
            void'(loop_start.pop_back());
            void'(loop_count.pop_back());
            void'(loop_index.pop_back());
          end
        end
        default: begin
          case_command(words, path, pc);
        end
      endcase
    end
    wait_settled();
  endtask

  task automatic case_command(input string words [$], input string path, input int line_number);
    int low;
    int high;
    wou_write w;
    case (words[0])
      // acks CHANNEL|all LOW HIGH [shuffle] | acks CHANNEL|all hold
      "acks": begin
        channel_range(words[1], low, high);
        for (int c = low; c <= high; c++) begin
          ack_hold_all[c] = words[2] == "hold";
          if (words[2] != "hold") begin
            ack_low[c] = eval_number(words[2]);
            ack_high[c] = eval_number(words[3]);
          end
        end
        ack_shuffle = words.size() > 4 && words[4] == "shuffle";
      end
      "wready": begin
        channel_range(words[1], low, high);
        for (int c = low; c <= high; c++) begin
          wready_pct[c] = eval_number(words[2]);
        end
      end
      "bready": begin
        bready_pct = eval_number(words[1]);
      end
      // bhold CHANNEL|all on|off: bready held low on the channel
      "bhold": begin
        channel_range(words[1], low, high);
        for (int c = low; c <= high; c++) begin
          bready_hold[c] = words[2] == "on";
        end
      end
      // pending CHANNEL N: exactly N AWs of the channel wait for their B at the pin
      "pending": begin
        low = eval_number(words[1]) % CH;
        if (model.b_queue[low].size() != eval_number(words[2])) begin
          fail($sformatf("%s line %0d: axi%0d has %0d AWs waiting for their B, expected %0d", path, line_number, low,
                         model.b_queue[low].size(), eval_number(words[2])));
        end
      end
      // lead NAME N: exactly N beats of the write were taken at the pin before its AW
      "lead": begin
        w = named(words[1]);
        if (w != null) begin
          wait_event(w, "aw");
          if (w.lead_taken != eval_number(words[2])) begin
            fail($sformatf("%s line %0d: %s had %0d W beats taken before its AW, expected %0d", path, line_number,
                           w.describe(), w.lead_taken, eval_number(words[2])));
          end
        end
      end
      // errors AW STRB: ERR_AW and ERR_STRB read these counts. The null AWs that a reset left in the
      // port stages go on only after the pins have reopened, so the read waits for that.
      "errors": begin
        longint start;
        start = mcycle;
        while (ready_following && mcycle - start < 2000) begin
          @(posedge mclk);
        end
        wait_mclk(100);
        apb_expect(REG_ERR_AW, 32'(eval_number(words[1])));
        apb_expect(REG_ERR_STRB, 32'(eval_number(words[2])));
      end
      "clear": begin
        apb_write(REG_ERR_CLEAR, 32'h0000_0001);
        model.malformed_seen = 0;
        model.faults_seen = 0;
      end
      // closed CHANNEL: the channel's awready and wready are low
      "closed": begin
        low = eval_number(words[1]) % CH;
        if (axi_awready[low] !== 1'b0 || axi_wready[low] !== 1'b0) begin
          fail($sformatf("%s line %0d: axi%0d awready %b wready %b, expected both low", path, line_number, low,
                         axi_awready[low], axi_wready[low]));
        end
      end
      // reopen CHANNEL AW W: awready and wready (0 or 1) on the edge of the table after the last reset
      "reopen": begin
        longint start;
        low = eval_number(words[1]) % CH;
        start = ncycle;
        while (ready_closed[low] && ncycle - start < 200) begin
          @(posedge nclk);
          #(0.01);
        end
        if (ready_closed[low] || table_awready[low] !== 1'(eval_number(words[2]))
            || table_wready[low] !== 1'(eval_number(words[3]))) begin
          fail($sformatf("%s line %0d: axi%0d awready %b wready %b on the edge of the table, expected %s %s", path,
                         line_number, low, table_awready[low], table_wready[low], words[2], words[3]));
        end
      end
      // ready CHANNEL AW W: awready and wready (0 or 1) now
      "ready": begin
        low = eval_number(words[1]) % CH;
        if (axi_awready[low] !== 1'(eval_number(words[2])) || axi_wready[low] !== 1'(eval_number(words[3]))) begin
          fail($sformatf("%s line %0d: axi%0d awready %b wready %b, expected %s %s", path, line_number, low,
                         axi_awready[low], axi_wready[low], words[2], words[3]));
        end
      end
      // nwait N: N nclk edges, resuming just after the last, so that a reset that follows does not fall
      // on the edge itself
      "nwait": begin
        repeat (eval_number(words[1])) @(posedge nclk);
        #(0.01);
      end
      // nuntil NAME EVENT: the event, to the nclk edge
      "nuntil": begin
        w = named(words[1]);
        if (w != null) begin
          wait_event_nclk(w, words[2], words.size() > 3 ? eval_number(words[3]) : 3000);
        end
      end
      // write NAME CHANNEL STREAM BEATS [offset=N] [fault=K] [bad=KIND] [wdelay=N] [lead=N] [hold] [partial]
      //       [first=HEX] [last=HEX]
      "write": begin
        int offset;
        int fault;
        int wdelay;
        int lead;
        bit hold;
        bit partial;
        bit first_given;
        bit last_given;
        bit [31:0] first_strobe;
        bit [31:0] last_strobe;
        malform_e malform;
        first_given = 0;
        last_given = 0;
        first_strobe = '1;
        last_strobe = '1;
        offset = -1;
        fault = -1;
        wdelay = 0;
        lead = -1;
        hold = 0;
        partial = 0;
        malform = MALFORM_NONE;
        for (int i = 5; i < words.size(); i++) begin
          string key;
          string value;
          int split;
          split = -1;
          for (int j = 0; j < words[i].len(); j++) begin
            if (words[i].getc(j) == "=") begin
              split = j;
              break;
            end
          end
          key = split < 0 ? words[i] : words[i].substr(0, split - 1);
          value = split < 0 ? "" : words[i].substr(split + 1, words[i].len() - 1);
          case (key)
            "offset": offset = eval_number(value);
            "fault": fault = eval_number(value);
            "wdelay": wdelay = eval_number(value);
            "lead": lead = eval_number(value);
            "hold": hold = 1;
            "partial": partial = 1;
            "first": begin
              first_given = 1;
              if ($sscanf(value, "%h", first_strobe) != 1) begin
                fail($sformatf("%s line %0d: bad strobe '%s'", path, line_number, value));
              end
            end
            "last": begin
              last_given = 1;
              if ($sscanf(value, "%h", last_strobe) != 1) begin
                fail($sformatf("%s line %0d: bad strobe '%s'", path, line_number, value));
              end
            end
            "bad": begin
              case (value)
                "size": malform = MALFORM_SIZE;
                "burst": malform = MALFORM_BURST;
                "len": malform = MALFORM_LEN;
                "cross": malform = MALFORM_CROSS;
                default: fail($sformatf("%s line %0d: unknown kind '%s'", path, line_number, value));
              endcase
            end
            default: fail($sformatf("%s line %0d: unknown option '%s'", path, line_number, key));
          endcase
        end
        w = make_write(eval_number(words[2]) % CH, eval_number(words[3]) % STREAMS, eval_number(words[4]), offset, fault,
                       malform, partial);
        if (first_given) begin
          w.strb[0] = first_strobe;
        end
        if (last_given) begin
          w.strb[w.beats() - 1] = last_strobe;
        end
        w.name = words[1];
        w.hold_ack = hold;
        w.w_delay = wdelay;
        if (lead >= 0) begin
          w.w_after_aw = 0;
          w.aw_delay = lead;
        end
        names[words[1]] = w;
        queue_write(w);
      end
      "ack": begin
        w = named(words[1]);
        if (w != null) begin
          w.ack_now = 1;
        end
      end
      "wait": begin
        wait_mclk(eval_number(words[1]));
      end
      // until NAME EVENT
      "until": begin
        w = named(words[1]);
        if (w != null) begin
          wait_event(w, words[2], words.size() > 3 ? eval_number(words[3]) : 3000);
        end
      end
      // release ACKED PARKED MAX: the parked write's second beat within MAX cycles of the acknowledgment
      "release": begin
        wou_write acked;
        wou_write parked;
        acked = named(words[1]);
        parked = named(words[2]);
        if (acked != null && parked != null) begin
          wait_event(parked, "second");
          wait_event(acked, "ack");
          if (parked.beats_accepted >= 2 && parked.second_mcycle - acked.ack_mcycle > eval_number(words[3])) begin
            fail($sformatf("%s line %0d: %s released %0d cycles after the acknowledgment of %s, limit %0d", path,
                           line_number, parked.describe(), parked.second_mcycle - acked.ack_mcycle, acked.describe(),
                           eval_number(words[3])));
          end
        end
      end
      // parked NAME: the write has not appeared on its port
      "parked": begin
        w = named(words[1]);
        if (w != null) begin
          if (w.appeared) begin
            fail($sformatf("%s line %0d: %s appeared on its port", path, line_number, w.describe()));
          end
        end
      end
      "drain": begin
        wait_settled();
      end
      "mrst": pulse_mrst(real'(eval_number(words[1])));
      "nrst": begin
        counters_known = 0;
        pulse_nrst(real'(eval_number(words[1])));
      end
      "prst": pulse_prst(real'(eval_number(words[1])));
      // both MRST_NS NRST_NS: the two resets fall together, each released after its own length
      "both": begin
        counters_known = 0;
        fork
          pulse_mrst(real'(eval_number(words[1])));
          pulse_nrst(real'(eval_number(words[words.size() > 2 ? 2 : 1])));
        join
      end
      default: begin
        fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, words[0]));
      end
    endcase
  endtask

  task automatic test_directed();
    int file;
    string line;
    string words [$];
    string cases [$];
    power_up();
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) begin
      fail("tests/cases/index.txt cannot be read");
    end else begin
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) > 0) begin
          split_words(line, words);
          if (words.size() > 0) begin
            cases.push_back(words[0]);
          end
        end
      end
      $fclose(file);
    end
    foreach (cases[i]) begin
      reset_knobs();
      run_case({"tests/cases/", cases[i]});
      if (model.errors != 0) begin
        break;
      end
    end
    finish_run();
  endtask

  // MAIN
  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "ordering": seed = 2;
      "errors": seed = 4;
      "backpressure": seed = 5;
      "mrst": seed = 6;
      "nrst": seed = 7;
      "reset_min": seed = 9;
      default: seed = 1;
    endcase
    void'($value$plusargs("seed=%d", seed));
    model = new();
    void'($value$plusargs("trace=%d", model.trace_uid));
    void'($value$plusargs("error_limit=%d", model.error_limit));
    void'($value$plusargs("report_at=%d", report_at));
    void'($value$plusargs("watch=%d", watch));
    void'($value$plusargs("watch_from=%d", watch_from));
    void'($value$plusargs("watch_to=%d", watch_to));
    rng = new(64'(seed));
    noise = new(64'(seed) + 64'd1000);
    for (int c = 0; c < CH; c++) begin
      gen_rng[c] = new(64'(seed) * 64'd16 + 64'(c) + 64'd2000);
    end
    for (int c = 0; c < CH; c++) begin
      aw_valid_q[c] = 1'b0;
      w_valid_q[c] = 1'b0;
      b_ready_q[c] = 1'b0;
      w_ready_q[c] = 1'b0;
      ack_valid_q[c] = 1'b0;
      axi_awid[c] = '0;
      axi_awaddr[c] = '0;
      axi_awlen[c] = '0;
      axi_awsize[c] = '0;
      axi_awburst[c] = '0;
      axi_awuser[c] = '0;
      axi_wdata[c] = '0;
      axi_wstrb[c] = '0;
      axi_wlast[c] = '0;
      ddr_acktag[c] = '0;
      aw_cur[c] = null;
      w_cur[c] = null;
      aw_wait[c] = 0;
      aw_wait_set[c] = 0;
      ready_closed[c] = 1'b1;
      ready_known[c] = 1'b1;
      ready_edges[c] = 0;
      first_aw_wait[c] = 1'b1;
      first_aw_taken[c] = 1'b0;
      first_w_wait[c] = 1'b1;
      first_w_taken[c] = 1'b0;
      lead_beats[c] = 0;
      bready_hold[c] = 0;
    end
    // power-up asserts mrst_n too, so every stream starts with the resynchronization rule
    for (int s = 0; s < STREAMS; s++) begin
      next_seq[s] = 0;
      aw_busy[s] = 0;
      unanswered[s] = 0;
      resync[s] = 1;
      resync_write[s] = null;
    end
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    gate_ctrl_value = 0;
    gate_ctrl_other = 0;
    gate_idle_value = GATE_IDLE_RESET;
    gate_idle_other = GATE_IDLE_RESET;
    reset_knobs();

    // power-up: the resets fall together just after time zero, so that every asynchronous
    // reset sees its edge whatever state the flops start in
    #(0.001);
    mrst_n = 1'b0;
    nrst_n = 1'b0;
    prst_n = 1'b0;
    live = 1'b1;
    case (test_name)
      "workload": begin
        cycle_limit = 12000;
        test_workload();
      end
      "ordering": begin
        cycle_limit = 40000;
        test_ordering();
      end
      "allpark": begin
        cycle_limit = 40000;
        test_allpark();
      end
      "errors": begin
        cycle_limit = 30000;
        test_errors();
      end
      "backpressure": begin
        cycle_limit = 40000;
        test_backpressure();
      end
      "mrst": test_mrst();
      "nrst": test_nrst();
      "prst": test_prst();
      "reset_min": begin
        cycle_limit = 40000;
        test_reset_min();
      end
      "gates": test_gates();
      "apb": begin
        cycle_limit = 40000;
        test_apb();
      end
      "directed": begin
        cycle_limit = 90000;
        test_directed();
      end
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $finish;
      end
    endcase
  end

endmodule
