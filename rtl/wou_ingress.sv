// Channel ingress: AXI write slave on nclk, AW, W and B crossings, and the flush handshake between the clocks.
module wou_ingress (
  input  logic         nclk,
  input  logic         nclk_rst_n,
  input  logic         mrst_nclk_n,
  input  logic         mclk,
  input  logic         mclk_rst_n,

  // AXI WRITE SLAVE (nclk)
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awid,
  input  logic [39:5]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [13:0]  axi_awuser,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         gate_wake,

  // AW TO ADMISSION (mclk)
  output logic         aw_valid,
  output logic [39:5]  aw_addr,
  output logic [7:0]   aw_len,
  output logic [2:0]   aw_size,
  output logic [1:0]   aw_burst,
  output logic [13:0]  aw_user,
  input  logic         aw_pop,

  // W TO ADMISSION
  output logic         w_valid,
  output logic [255:0] w_data,
  output logic [31:0]  w_strb,
  output logic         w_last,
  input  logic         w_pop,

  // RECOVERY AFTER AN NCLK RESET
  output logic         recover_start,
  output logic         recovering,
  output logic         w_final,
  input  logic         admit_empty,

  // B RESULTS
  input  logic         b_push,
  input  logic         b_error,

  input  logic         sleep,
  output logic         idle
);

  localparam int SETTLE = 4;         // own cycles between a pointer clear and the handshake edge that reports it
  localparam int AW_DEPTH_LOG2 = 4;
  localparam int W_DEPTH_LOG2 = 4;
  localparam int PEND_DEPTH = wou_pkg::PEND_DEPTH;    // AWs without a B
  localparam int PEND_LOG2 = $clog2(PEND_DEPTH);
  localparam int OPEN_LIMIT = 32;    // AWs whose wlast has not arrived

  typedef enum logic [1:0] {
    N_HOLD,
    N_ACK,
    N_RUN
  } n_state_t;

  typedef enum logic [2:0] {
    M_FLUSH,
    M_CLEAR,
    M_DROP,
    M_RUN,
    M_RECOVER
  } m_state_t;

  // ---------------------------------------------------------------------------
  // NCLK SIDE
  // ---------------------------------------------------------------------------

  n_state_t    n_state;
  n_state_t    n_state_next;
  logic        n_need;
  logic        n_ack;
  logic [2:0]  n_settle;
  logic        m_flush;
  logic        m_flush_synced;
  logic        n_clear;
  logic        n_doom;

  logic        aw_ready_q;
  logic        w_ready_q;
  logic        aw_accept;
  logic        w_accept;
  logic        w_push;
  logic [AW_DEPTH_LOG2:0] aw_write_used;
  logic [W_DEPTH_LOG2:0]  w_write_used;

  logic [7:0]  pend_id [PEND_DEPTH];
  logic [PEND_LOG2:0] pend_head;
  logic [PEND_LOG2:0] pend_tail;
  logic [PEND_LOG2:0] pend_count;
  logic [PEND_LOG2:0] pend_count_next;
  logic [PEND_LOG2:0] doom_count;
  logic [5:0]  w_open;
  logic [5:0]  w_open_next;
  logic [5:0]  w_drop;

  logic        b_valid_q;
  logic        b_slot_free;
  logic        b_take_doomed;
  logic        b_take_result;
  logic        b_result_error;
  logic        b_nonempty;

  wou_sync u_flush_sync (
    .clk      (nclk),
    .async_in (m_flush),
    .sync_out (m_flush_synced)
  );

  // FLUSH HANDSHAKE, NCLK END
  always_comb begin
    n_state_next = n_state;
    case (n_state)
      N_HOLD:  if (m_flush_synced) n_state_next = N_ACK;
      N_ACK:   if (n_ack && !m_flush_synced) n_state_next = N_RUN;
      N_RUN:   if (m_flush_synced) n_state_next = N_ACK;
      default: n_state_next = N_HOLD;
    endcase
  end

  always_ff @(posedge nclk) begin
    if (!nclk_rst_n) begin
      n_state <= N_HOLD;
      n_need <= 1'b1;
      n_ack <= 1'b0;
      n_settle <= '0;
    end else begin
      n_state <= n_state_next;
      n_need <= (n_state_next == N_HOLD);
      if (n_state_next != N_ACK) begin
        n_settle <= '0;
        n_ack <= 1'b0;
      end else begin
        if (n_settle != 3'(SETTLE)) begin
          n_settle <= n_settle + 1'b1;
        end
        n_ack <= (n_settle == 3'(SETTLE));
      end
    end
  end

  assign n_clear = (n_state == N_ACK);
  assign n_doom = (n_state != N_ACK) && (n_state_next == N_ACK);

  // AW AND W ACCEPTANCE
  // The ready outputs are cut at once by the synchronized reset, so that no transfer completes on the reset edge
  assign axi_awready = aw_ready_q && nclk_rst_n && mrst_nclk_n;
  assign axi_wready = w_ready_q && nclk_rst_n && mrst_nclk_n;
  assign aw_accept = axi_awvalid && axi_awready;
  assign w_accept = axi_wvalid && axi_wready;
  assign w_push = w_accept && (w_drop == '0);

  // The AXI handshakes only select among results computed from registers, to keep the 450 ps input budget
  logic       aw_room_next;
  logic       w_room_next;
  logic       pend_room_next;
  logic       open_room_next;
  logic       open_nonzero_next;
  logic       w_closed;

  assign w_closed = w_accept && axi_wlast;
  assign aw_room_next = aw_accept ? (aw_write_used < (AW_DEPTH_LOG2+1)'((1 << AW_DEPTH_LOG2) - 1))
                                  : (aw_write_used < (AW_DEPTH_LOG2+1)'(1 << AW_DEPTH_LOG2));
  assign w_room_next = w_push ? (w_write_used < (W_DEPTH_LOG2+1)'((1 << W_DEPTH_LOG2) - 1))
                              : (w_write_used < (W_DEPTH_LOG2+1)'(1 << W_DEPTH_LOG2));
  assign pend_room_next = aw_accept ? (pend_count < (PEND_LOG2+1)'(PEND_DEPTH - 1))
                                    : (pend_count < (PEND_LOG2+1)'(PEND_DEPTH));
  assign open_room_next = aw_accept ? (w_open < 6'(OPEN_LIMIT - 1)) : (w_open < 6'(OPEN_LIMIT));
  assign open_nonzero_next = aw_accept || (w_closed ? (w_open != 6'd1) : (w_open != '0));

  always_comb begin
    case ({aw_accept, w_closed})
      2'b10:   w_open_next = w_open + 1'b1;
      2'b01:   w_open_next = w_open - 1'b1;
      default: w_open_next = w_open;
    endcase
  end

  always_comb begin
    case ({aw_accept, b_take_doomed || b_take_result})
      2'b10:   pend_count_next = pend_count + 1'b1;
      2'b01:   pend_count_next = pend_count - 1'b1;
      default: pend_count_next = pend_count;
    endcase
  end

  assign pend_count = pend_tail - pend_head;

  always_ff @(posedge nclk) begin
    if (!nclk_rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      w_open <= '0;
      w_drop <= '0;
      gate_wake <= 1'b1;
    end else begin
      aw_ready_q <= (n_state_next == N_RUN) && aw_room_next && pend_room_next && open_room_next;
      w_ready_q <= (n_state_next == N_RUN) && w_room_next && open_nonzero_next;
      w_open <= w_open_next;
      if (n_doom) begin
        w_drop <= w_open_next;
      end else if (w_closed && (w_drop != '0)) begin
        w_drop <= w_drop - 1'b1;
      end
      gate_wake <= (n_state_next != N_RUN) || (aw_write_used != '0) || aw_accept
                   || (w_write_used != '0) || w_push;
    end
  end

  // PENDING B QUEUE
  always_ff @(posedge nclk) begin
    if (aw_accept) begin
      pend_id[pend_tail[PEND_LOG2-1:0]] <= axi_awid;
    end
  end

  // A doomed AW's B waits for its last W beat, as AXI requires. W follows AW order, so the AWs still
  // owing beats are the youngest w_open of those pending, and the oldest has all its beats when more are
  // pending than open.
  logic head_complete;

  assign head_complete = 6'(pend_count) > w_open;
  assign b_slot_free = !b_valid_q || axi_bready;
  assign b_take_doomed = b_slot_free && (pend_count != '0) && (doom_count != '0) && (n_state != N_HOLD)
                         && head_complete;
  // No OKAY is presented once mrst_n has fallen: every B from then on is SLVERR
  assign b_take_result = b_slot_free && (pend_count != '0) && (doom_count == '0) && (n_state == N_RUN)
                         && b_nonempty && mrst_nclk_n;

  always_ff @(posedge nclk) begin
    if (!nclk_rst_n) begin
      pend_head <= '0;
      pend_tail <= '0;
      doom_count <= '0;
      b_valid_q <= 1'b0;
    end else begin
      if (aw_accept) begin
        pend_tail <= pend_tail + 1'b1;
      end
      if (b_take_doomed || b_take_result) begin
        pend_head <= pend_head + 1'b1;
      end
      if (n_doom) begin
        doom_count <= pend_count_next;
      end else if (b_take_doomed) begin
        doom_count <= doom_count - 1'b1;
      end
      if (b_take_doomed || b_take_result) begin
        b_valid_q <= 1'b1;
      end else if (axi_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge nclk) begin
    if (b_take_doomed || b_take_result) begin
      axi_bid <= pend_id[pend_head[PEND_LOG2-1:0]];
    end
  end

  // Response reset, so that no control output is unknown after reset
  always_ff @(posedge nclk) begin
    if (!nclk_rst_n) begin
      axi_bresp <= 2'b00;
    end else if (b_take_doomed || b_take_result) begin
      axi_bresp <= (b_take_doomed || b_result_error) ? 2'b10 : 2'b00;
    end
  end

  assign axi_bvalid = b_valid_q && nclk_rst_n;

  // ---------------------------------------------------------------------------
  // CROSSINGS
  // ---------------------------------------------------------------------------

  m_state_t    m_state;
  m_state_t    m_state_next;
  logic        m_clear;
  logic [2:0]  m_settle;
  logic [1:0]  final_count;
  logic        n_need_synced;
  logic        n_ack_synced;
  logic        aw_nonempty;
  logic        w_nonempty;
  logic [PEND_LOG2:0] b_write_used;
  logic [61:0] aw_read_word;
  logic [288:0] w_read_word;

  wou_afifo #(.WIDTH(62), .DEPTH_LOG2(AW_DEPTH_LOG2)) u_aw_fifo (
    .write_clk   (nclk),
    .write_clear (n_clear),
    .write_push  (aw_accept),
    .write_data  ({axi_awuser, axi_awburst, axi_awsize, axi_awlen, axi_awaddr[39:5]}),
    .write_used  (aw_write_used),
    .read_clk    (mclk),
    .read_clear  (m_clear),
    .read_pop    (aw_pop),
    .read_data   (aw_read_word),
    .read_nonempty (aw_nonempty)
  );

  wou_afifo #(.WIDTH(289), .DEPTH_LOG2(W_DEPTH_LOG2)) u_w_fifo (
    .write_clk   (nclk),
    .write_clear (n_clear),
    .write_push  (w_push),
    .write_data  ({axi_wlast, axi_wstrb, axi_wdata}),
    .write_used  (w_write_used),
    .read_clk    (mclk),
    .read_clear  (m_clear),
    .read_pop    (w_pop),
    .read_data   (w_read_word),
    .read_nonempty (w_nonempty)
  );

  // B results carry only the error bit: the nclk side keeps the IDs in AW order
  wou_afifo #(.WIDTH(1), .DEPTH_LOG2(PEND_LOG2)) u_b_fifo (
    .write_clk   (mclk),
    .write_clear (m_clear),
    .write_push  (b_push),
    .write_data  (b_error),
    .write_used  (b_write_used),
    .read_clk    (nclk),
    .read_clear  (n_clear),
    .read_pop    (b_take_result),
    .read_data   (b_result_error),
    .read_nonempty (b_nonempty)
  );

  wou_sync #(.WIDTH(2)) u_need_sync (
    .clk      (mclk),
    .async_in ({n_need, n_ack}),
    .sync_out ({n_need_synced, n_ack_synced})
  );

  // ---------------------------------------------------------------------------
  // MCLK SIDE
  // ---------------------------------------------------------------------------

  // FLUSH HANDSHAKE, MCLK END
  always_comb begin
    m_state_next = m_state;
    case (m_state)
      M_RUN:     if (n_need_synced && !sleep) m_state_next = M_RECOVER;
      M_RECOVER: if (w_final && !aw_nonempty && admit_empty) m_state_next = M_FLUSH;
      M_FLUSH:   if (n_ack_synced) m_state_next = M_CLEAR;
      M_CLEAR:   if (m_settle == 3'(SETTLE)) m_state_next = M_DROP;
      M_DROP:    if (!n_ack_synced) m_state_next = M_RUN;
      default:   m_state_next = M_FLUSH;
    endcase
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      m_state <= M_FLUSH;
      m_flush <= 1'b1;
      m_settle <= '0;
      final_count <= '0;
      w_final <= 1'b0;
    end else begin
      m_state <= m_state_next;
      m_flush <= (m_state_next == M_FLUSH) || (m_state_next == M_CLEAR);
      if (m_state_next == M_CLEAR) begin
        m_settle <= m_settle + 1'b1;
      end else begin
        m_settle <= '0;
      end
      // The write pointer seen here is final three cycles after the reset request, because the
      // nclk side stopped writing on the edge that raised it
      if (m_state_next == M_RECOVER) begin
        if (final_count != 2'd3) begin
          final_count <= final_count + 1'b1;
        end
        w_final <= (final_count == 2'd3);
      end else begin
        final_count <= '0;
        w_final <= 1'b0;
      end
    end
  end

  assign m_clear = (m_state == M_CLEAR);
  assign recover_start = (m_state == M_RUN) && n_need_synced && !sleep;
  assign recovering = (m_state == M_RECOVER);

  assign aw_valid = (((m_state == M_RUN) && !sleep) || (m_state == M_RECOVER)) && aw_nonempty;
  assign {aw_user, aw_burst, aw_size, aw_len, aw_addr} = aw_read_word;
  assign w_valid = ((m_state == M_RUN) || (m_state == M_RECOVER)) && w_nonempty;
  assign {w_last, w_strb, w_data} = w_read_word;

  assign idle = (m_state == M_RUN) && !n_need_synced && !aw_nonempty && !w_nonempty;

  // INVARIANTS
  // Checked only once a reset has been seen, since a simulation from a random start state holds
  // none of them before its first reset edge
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (mclk_rst_n && reset_seen && b_push) begin
      assert (m_state == M_RUN);
      assert (b_write_used < (PEND_LOG2+1)'(PEND_DEPTH));
    end
  end
`endif

endmodule
