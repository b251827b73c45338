// Fabric port stage of one channel: AW, W and B skid buffers on nclk between the top pins and the partition.
module wou_fabric_stage (
  input  logic         nclk,
  input  logic         nrst_n,
  input  logic         mrst_n,
  input  logic         test_mode,

  // FABRIC PINS
  input  logic         fabric_awvalid,
  output logic         fabric_awready,
  input  logic [7:0]   fabric_awid,
  input  logic [39:0]  fabric_awaddr,
  input  logic [7:0]   fabric_awlen,
  input  logic [2:0]   fabric_awsize,
  input  logic [1:0]   fabric_awburst,
  input  logic [13:0]  fabric_awuser,
  input  logic         fabric_wvalid,
  output logic         fabric_wready,
  input  logic [255:0] fabric_wdata,
  input  logic [31:0]  fabric_wstrb,
  input  logic         fabric_wlast,
  output logic         fabric_bvalid,
  input  logic         fabric_bready,
  output logic [7:0]   fabric_bid,
  output logic [1:0]   fabric_bresp,

  // PARTITION PORTS
  output logic         chan_awvalid,
  input  logic         chan_awready,
  output logic [7:0]   chan_awid,
  output logic [39:0]  chan_awaddr,
  output logic [7:0]   chan_awlen,
  output logic [2:0]   chan_awsize,
  output logic [1:0]   chan_awburst,
  output logic [13:0]  chan_awuser,
  output logic         chan_wvalid,
  input  logic         chan_wready,
  output logic [255:0] chan_wdata,
  output logic [31:0]  chan_wstrb,
  output logic         chan_wlast,
  input  logic         chan_bvalid,
  output logic         chan_bready,
  input  logic [7:0]   chan_bid,
  input  logic [1:0]   chan_bresp,
  output logic         chan_nrst_n,
  output logic         chan_mrst_n
);

  localparam logic [1:0] SLVERR = 2'b10;
  localparam int COUNT_BITS = $clog2(wou_pkg::PEND_DEPTH + 2);  // the partition's pending AWs and its B register

  // RESET SYNCHRONIZERS
  logic nclk_rst_n;
  logic mrst_nclk_n;
  logic clear_all;
  logic resets_off;

  wou_rstsync u_nrst_sync (
    .clk        (nclk),
    .rst_n      (nrst_n),
    .test_mode  (test_mode),
    .sync_rst_n (nclk_rst_n)
  );

  wou_rstsync u_mrst_sync (
    .clk        (nclk),
    .rst_n      (mrst_n),
    .test_mode  (test_mode),
    .sync_rst_n (mrst_nclk_n)
  );

  // Both resets together drop everything held: every AW is then null and lost, so it gets no B
  assign clear_all = !nclk_rst_n && !mrst_nclk_n;
  assign resets_off = nclk_rst_n && mrst_nclk_n;

  // PARTITION RESETS
  // The partition's resets are registered copies of the stage's, so that both ends of every handshake
  // between them see a reset at the same nclk edge. Test mode passes the pins, as wou_rstsync does.
  // With both resets asserted (power-up among them) the stage drops everything it holds, so no handshake
  // needs that edge, and the copies clear at once. Synthesis builds no start value; the simulator starts
  // them high, so that the partition's synchronizers see the reset fall before their first clock edge, as
  // their clear acts on the level in silicon. A copy that started low gave no fall, and the partition ran
  // its first edge unreset.
  logic chan_nrst_q;
  logic chan_mrst_q;
  logic any_released_n;

  assign any_released_n = nclk_rst_n || mrst_nclk_n;

  always_ff @(posedge nclk or negedge any_released_n) begin
    if (!any_released_n) begin
      chan_nrst_q <= 1'b0;
      chan_mrst_q <= 1'b0;
    end else begin
      chan_nrst_q <= nclk_rst_n;
      chan_mrst_q <= mrst_nclk_n;
    end
  end

  initial begin
    chan_nrst_q = 1'b1;
    chan_mrst_q = 1'b1;
  end

  assign chan_nrst_n = chan_nrst_q | (test_mode & nrst_n);
  assign chan_mrst_n = chan_mrst_q | (test_mode & mrst_n);

  // ---------------------------------------------------------------------------
  // STATE
  // ---------------------------------------------------------------------------

  // AW buffer: the main entry is the head and drives the partition
  logic         aw_main_valid;
  logic [63:0]  aw_main_fields;    // awid, awaddr, awburst, awuser
  logic [7:0]   aw_main_len;
  logic [2:0]   aw_main_size;
  logic         aw_main_null;
  logic         aw_main_lost;
  logic         aw_skid_valid;
  logic [63:0]  aw_skid_fields;
  logic [7:0]   aw_skid_len;
  logic [2:0]   aw_skid_size;
  logic         aw_skid_null;
  logic         aw_skid_lost;
  logic         aw_head_done;      // the lost head's last beat has been dropped

  // W buffer
  logic         w_main_valid;
  logic [255:0] w_main_data;
  logic [31:0]  w_main_strb;
  logic         w_main_last;
  logic         w_skid_valid;
  logic [255:0] w_skid_data;
  logic [31:0]  w_skid_strb;
  logic         w_skid_last;

  // B buffer
  logic         b_main_valid;
  logic [7:0]   b_main_id;
  logic [1:0]   b_main_resp;
  logic         b_skid_valid;
  logic [7:0]   b_skid_id;
  logic [1:0]   b_skid_resp;

  // Forwarded AWs without a B, forwarded AWs without their last beat, Bs of null AWs to discard
  logic [COUNT_BITS-1:0] pending_count;
  logic [COUNT_BITS-1:0] open_bursts;
  logic [1:0]   discard_count;

  // Handshake registers
  logic         aw_open;
  logic         w_open;
  logic         aw_ready_q;
  logic         w_ready_q;
  logic         aw_offer;
  logic         w_offer;
  logic         b_ready_q;

  // ---------------------------------------------------------------------------
  // HANDSHAKES
  // ---------------------------------------------------------------------------

  logic aw_take;
  logic aw_forward;
  logic aw_retire;
  logic aw_pop;
  logic w_take;
  logic w_forward;
  logic w_drop;
  logic w_pop;
  logic b_take;
  logic b_discard;
  logic b_push_chan;
  logic b_push_lost;
  logic b_push;
  logic b_pop;
  logic head_last_now;

  // The pin handshakes are cut at once by the synchronized resets, because the ready registers can still be
  // high on the first edge of a reset
  assign fabric_awready = aw_ready_q && nclk_rst_n && mrst_nclk_n;
  assign fabric_wready = w_ready_q && nclk_rst_n && mrst_nclk_n;
  assign fabric_bvalid = b_main_valid && nclk_rst_n;
  assign fabric_bid = b_main_id;
  assign fabric_bresp = b_main_resp;

  assign chan_awvalid = aw_offer;
  assign {chan_awid, chan_awaddr, chan_awburst, chan_awuser} = aw_main_fields;
  assign chan_awlen = aw_main_len;
  assign chan_awsize = aw_main_size;
  assign chan_wvalid = w_offer;
  assign chan_wdata = w_main_data;
  assign chan_wstrb = w_main_strb;
  assign chan_wlast = w_main_last;
  assign chan_bready = b_ready_q;

  assign aw_take = fabric_awvalid && fabric_awready;
  assign w_take = fabric_wvalid && fabric_wready;
  assign b_pop = fabric_bvalid && fabric_bready;
  assign aw_forward = chan_awvalid && chan_awready;
  assign w_forward = chan_wvalid && chan_wready;
  assign b_take = chan_bvalid && chan_bready;

  // Beats come in AW order, so with no forwarded burst open the head beat belongs to the AW head. A lost
  // head's beats are dropped up to wlast. A null AW's only beat is the one that the stage made for it.
  assign w_drop = nclk_rst_n && w_main_valid && (open_bursts == '0) && aw_main_valid && aw_main_lost
                  && !aw_head_done;
  assign w_pop = w_forward || w_drop;
  assign head_last_now = w_drop && w_main_last;

  // A lost AW leaves once its last beat is in and, unless it is also null, once the partition has returned
  // every B that it owes, so that the stage's SLVERR follows them
  assign aw_retire = nclk_rst_n && aw_main_valid && aw_main_lost && (aw_head_done || head_last_now)
                     && (aw_main_null || ((pending_count == '0) && !b_skid_valid));
  assign aw_pop = aw_forward || aw_retire;

  assign b_discard = b_take && (discard_count != '0);
  assign b_push_chan = b_take && (discard_count == '0);
  assign b_push_lost = aw_retire && !aw_main_null;
  assign b_push = b_push_chan || b_push_lost;

  // ---------------------------------------------------------------------------
  // AW BUFFER
  // ---------------------------------------------------------------------------

  logic         aw_main_valid_next;
  logic [63:0]  aw_main_fields_next;
  logic [7:0]   aw_main_len_next;
  logic [2:0]   aw_main_size_next;
  logic         aw_main_null_next;
  logic         aw_main_lost_next;
  logic         aw_skid_valid_next;
  logic [63:0]  aw_skid_fields_next;
  logic [7:0]   aw_skid_len_next;
  logic [2:0]   aw_skid_size_next;
  logic         aw_skid_null_next;
  logic         aw_skid_lost_next;
  logic [63:0]  aw_fabric_fields;

  assign aw_fabric_fields = {fabric_awid, fabric_awaddr, fabric_awburst, fabric_awuser};

  always_comb begin
    aw_main_valid_next = aw_main_valid;
    aw_main_fields_next = aw_main_fields;
    aw_main_len_next = aw_main_len;
    aw_main_size_next = aw_main_size;
    aw_main_null_next = aw_main_null;
    aw_main_lost_next = aw_main_lost;
    aw_skid_valid_next = aw_skid_valid;
    aw_skid_fields_next = aw_skid_fields;
    aw_skid_len_next = aw_skid_len;
    aw_skid_size_next = aw_skid_size;
    aw_skid_null_next = aw_skid_null;
    aw_skid_lost_next = aw_skid_lost;

    // Fill and drain
    if (!aw_main_valid || aw_pop) begin
      aw_main_valid_next = aw_skid_valid || aw_take;
      if (aw_skid_valid) begin
        aw_main_fields_next = aw_skid_fields;
        aw_main_len_next = aw_skid_len;
        aw_main_size_next = aw_skid_size;
        aw_main_null_next = aw_skid_null;
        aw_main_lost_next = aw_skid_lost;
      end else begin
        aw_main_fields_next = aw_fabric_fields;
        aw_main_len_next = fabric_awlen;
        aw_main_size_next = fabric_awsize;
        aw_main_null_next = 1'b0;
        aw_main_lost_next = 1'b0;
      end
      aw_skid_valid_next = 1'b0;
    end else if (aw_take) begin
      aw_skid_valid_next = 1'b1;
      aw_skid_fields_next = aw_fabric_fields;
      aw_skid_len_next = fabric_awlen;
      aw_skid_size_next = fabric_awsize;
      aw_skid_null_next = 1'b0;
      aw_skid_lost_next = 1'b0;
    end

    // nrst_n withdraws every held AW as a null write, which the partition sees as malformed
    if (!nclk_rst_n) begin
      aw_main_null_next = 1'b1;
      aw_main_len_next = '0;
      aw_main_size_next = '0;
      aw_skid_null_next = 1'b1;
      aw_skid_len_next = '0;
      aw_skid_size_next = '0;
    end

    // mrst_n loses every held AW, which is then never forwarded
    if (!mrst_nclk_n) begin
      aw_main_lost_next = 1'b1;
      aw_skid_lost_next = 1'b1;
    end

    if (clear_all) begin
      aw_main_valid_next = 1'b0;
      aw_main_null_next = 1'b0;
      aw_main_lost_next = 1'b0;
      aw_skid_valid_next = 1'b0;
      aw_skid_null_next = 1'b0;
      aw_skid_lost_next = 1'b0;
    end
  end

  always_ff @(posedge nclk) begin
    aw_main_valid <= aw_main_valid_next;
    aw_main_fields <= aw_main_fields_next;
    aw_main_len <= aw_main_len_next;
    aw_main_size <= aw_main_size_next;
    aw_main_null <= aw_main_null_next;
    aw_main_lost <= aw_main_lost_next;
    aw_skid_valid <= aw_skid_valid_next;
    aw_skid_fields <= aw_skid_fields_next;
    aw_skid_len <= aw_skid_len_next;
    aw_skid_size <= aw_skid_size_next;
    aw_skid_null <= aw_skid_null_next;
    aw_skid_lost <= aw_skid_lost_next;
  end

  always_ff @(posedge nclk) begin
    if (!nclk_rst_n) begin
      aw_head_done <= 1'b0;
    end else if (aw_pop) begin
      aw_head_done <= 1'b0;
    end else if (head_last_now) begin
      aw_head_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // W BUFFER
  // ---------------------------------------------------------------------------

  logic         w_main_valid_next;
  logic [255:0] w_main_data_next;
  logic [31:0]  w_main_strb_next;
  logic         w_main_last_next;
  logic         w_skid_valid_next;
  logic [255:0] w_skid_data_next;
  logic [31:0]  w_skid_strb_next;
  logic         w_skid_last_next;

  always_comb begin
    w_main_valid_next = w_main_valid;
    w_main_data_next = w_main_data;
    w_main_strb_next = w_main_strb;
    w_main_last_next = w_main_last;
    w_skid_valid_next = w_skid_valid;
    w_skid_data_next = w_skid_data;
    w_skid_strb_next = w_skid_strb;
    w_skid_last_next = w_skid_last;

    // Fill and drain
    if (!w_main_valid || w_pop) begin
      w_main_valid_next = w_skid_valid || w_take;
      if (w_skid_valid) begin
        w_main_data_next = w_skid_data;
        w_main_strb_next = w_skid_strb;
        w_main_last_next = w_skid_last;
      end else begin
        w_main_data_next = fabric_wdata;
        w_main_strb_next = fabric_wstrb;
        w_main_last_next = fabric_wlast;
      end
      w_skid_valid_next = 1'b0;
    end else if (w_take) begin
      w_skid_valid_next = 1'b1;
      w_skid_data_next = fabric_wdata;
      w_skid_strb_next = fabric_wstrb;
      w_skid_last_next = fabric_wlast;
    end

    // nrst_n drops every held beat and puts one zero-strobe last beat in its place for each held AW, in the
    // same entries, so that each null AW finds its own beat at the head. The data is left as it is.
    if (!nclk_rst_n) begin
      w_main_valid_next = aw_main_valid_next;
      w_main_strb_next = '0;
      w_main_last_next = 1'b1;
      w_skid_valid_next = aw_skid_valid_next;
      w_skid_strb_next = '0;
      w_skid_last_next = 1'b1;
    end
  end

  always_ff @(posedge nclk) begin
    w_main_valid <= w_main_valid_next;
    w_main_data <= w_main_data_next;
    w_main_strb <= w_main_strb_next;
    w_main_last <= w_main_last_next;
    w_skid_valid <= w_skid_valid_next;
    w_skid_data <= w_skid_data_next;
    w_skid_strb <= w_skid_strb_next;
    w_skid_last <= w_skid_last_next;
  end

  // ---------------------------------------------------------------------------
  // B BUFFER
  // ---------------------------------------------------------------------------

  logic         b_main_valid_next;
  logic [7:0]   b_main_id_next;
  logic [1:0]   b_main_resp_next;
  logic         b_skid_valid_next;
  logic [7:0]   b_skid_id_next;
  logic [1:0]   b_skid_resp_next;
  logic [7:0]   b_push_id;
  logic [1:0]   b_push_resp;

  // A B that the partition had presented when mrst_n came waits there while its resets are held, and is
  // taken after them. Its write may be lost, so the Bs of every AW forwarded before the reset become
  // SLVERR, like the Bs held in the stage.
  logic [COUNT_BITS-1:0] slverr_count;

  assign b_push_id = b_push_lost ? aw_main_fields[63:56] : chan_bid;
  assign b_push_resp = (b_push_lost || !mrst_nclk_n || (slverr_count != '0)) ? SLVERR : chan_bresp;

  always_comb begin
    b_main_valid_next = b_main_valid;
    b_main_id_next = b_main_id;
    b_main_resp_next = b_main_resp;
    b_skid_valid_next = b_skid_valid;
    b_skid_id_next = b_skid_id;
    b_skid_resp_next = b_skid_resp;

    // Fill and drain
    if (!b_main_valid || b_pop) begin
      b_main_valid_next = b_skid_valid || b_push;
      if (b_skid_valid) begin
        b_main_id_next = b_skid_id;
        b_main_resp_next = b_skid_resp;
      end else begin
        b_main_id_next = b_push_id;
        b_main_resp_next = b_push_resp;
      end
      b_skid_valid_next = 1'b0;
    end else if (b_push) begin
      b_skid_valid_next = 1'b1;
      b_skid_id_next = b_push_id;
      b_skid_resp_next = b_push_resp;
    end

    // While mrst_n is seen, a B held in the skid entry becomes SLVERR, also on the edge that moves it to
    // the output register. A presented B completes unchanged.
    if (!mrst_nclk_n) begin
      if ((!b_main_valid || b_pop) && b_skid_valid) begin
        b_main_resp_next = SLVERR;
      end
      b_skid_resp_next = SLVERR;
    end

    if (!nclk_rst_n) begin
      b_main_valid_next = 1'b0;
      b_main_resp_next = 2'b00;
      b_skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge nclk) begin
    b_main_valid <= b_main_valid_next;
    b_main_id <= b_main_id_next;
    b_main_resp <= b_main_resp_next;
    b_skid_valid <= b_skid_valid_next;
    b_skid_id <= b_skid_id_next;
    b_skid_resp <= b_skid_resp_next;
  end

  // ---------------------------------------------------------------------------
  // COUNTS AND READIES
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] pending_count_next;
  logic [COUNT_BITS-1:0] open_bursts_next;
  logic [1:0] discard_count_next;
  logic       aw_open_next;
  logic       w_open_next;

  always_comb begin
    if (!nclk_rst_n) begin
      pending_count_next = '0;
      open_bursts_next = '0;
      discard_count_next = '0;
    end else begin
      pending_count_next = pending_count + COUNT_BITS'(aw_forward) - COUNT_BITS'(b_take);
      open_bursts_next = open_bursts + COUNT_BITS'(aw_forward) - COUNT_BITS'(w_forward && chan_wlast);
      discard_count_next = discard_count + 2'(aw_forward && aw_main_null) - 2'(b_discard);
    end
  end

  // Bs of the AWs forwarded before mrst_n
  always_ff @(posedge nclk) begin
    if (!nclk_rst_n) begin
      slverr_count <= '0;
    end else if (!mrst_nclk_n) begin
      slverr_count <= pending_count_next;
    end else if (b_take && (slverr_count != '0)) begin
      slverr_count <= slverr_count - 1'b1;
    end
  end

  // After a reset the AW pin opens once the partition's awready has been seen, and the W pin once its
  // awready or wready has been seen, so that beats owed to AWs already in the partition can flow
  assign aw_open_next = resets_off && (aw_open || chan_awready);
  assign w_open_next = resets_off && (w_open || chan_awready || chan_wready);

  // The valids and bready towards the partition fall on the edge that asserts its resets
  always_ff @(posedge nclk) begin
    pending_count <= pending_count_next;
    open_bursts <= open_bursts_next;
    discard_count <= discard_count_next;
    aw_open <= aw_open_next;
    w_open <= w_open_next;
    aw_ready_q <= aw_open_next && !aw_skid_valid_next;
    w_ready_q <= w_open_next && !w_skid_valid_next;
    aw_offer <= aw_open_next && aw_main_valid_next && !aw_main_lost_next;
    w_offer <= resets_off && w_main_valid_next && (open_bursts_next != '0);
    b_ready_q <= resets_off && (!b_skid_valid_next || (discard_count_next != '0));
  end

  // ---------------------------------------------------------------------------
  // INVARIANTS
  // ---------------------------------------------------------------------------

  // The handshake registers copy functions of the buffers, which hold only after the first reset edge
`ifndef SYNTHESIS
  logic checked;

  initial checked = 1'b0;

  always_ff @(posedge nclk) begin
    if (!nclk_rst_n) begin
      checked <= 1'b1;
    end
    if (checked) begin
      assert (aw_offer == (aw_open && aw_main_valid && !aw_main_lost));
      // Both resets clear the partition's copies between edges, ahead of the registers
      if (any_released_n) begin
        assert (w_offer == (chan_nrst_q && chan_mrst_q && w_main_valid && (open_bursts != '0)));
        assert (b_ready_q == (chan_nrst_q && chan_mrst_q && (!b_skid_valid || (discard_count != '0))));
        assert (!aw_open || (chan_nrst_q && chan_mrst_q));
      end
      assert (aw_ready_q == (aw_open && !aw_skid_valid));
      assert (w_ready_q == (w_open && !w_skid_valid));
      assert (!aw_skid_valid || aw_main_valid);
      assert (!w_skid_valid || w_main_valid);
      assert (!b_skid_valid || b_main_valid);
      assert (open_bursts <= pending_count);
      assert (COUNT_BITS'(discard_count) <= pending_count);
      if (aw_forward) begin
        assert (!aw_main_lost);
        assert (!aw_main_null || ((aw_main_size == '0) && (aw_main_len == '0)));
      end
      if (w_forward) begin
        assert (open_bursts != '0);
      end
      if (b_take) begin
        assert (pending_count != '0);
      end
      if (aw_forward && !b_take) begin
        assert (pending_count != '1);
        assert (open_bursts != '1);
      end
      if (aw_forward && aw_main_null && !b_discard) begin
        assert (discard_count != '1);
      end
      assert (!(b_push_chan && b_push_lost));
      if (b_push) begin
        assert (!b_skid_valid);
      end
      if (aw_take) begin
        assert (!aw_skid_valid);
      end
      if (w_take) begin
        assert (!w_skid_valid);
      end
    end
  end
`endif

endmodule
