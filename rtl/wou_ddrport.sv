// Controller write port of one channel, with drain priority, tags and the acknowledgment lookup.
module wou_ddrport #(
  parameter int HIDX = 5
) (
  input  logic            clk,
  input  logic            rst_n,

  // CONTROLLER
  output logic            ddr_wvalid,
  input  logic            ddr_wready,
  output logic [39:5]     ddr_waddr,
  output logic [255:0]    ddr_wdata,
  output logic [31:0]     ddr_wstrb,
  output logic            ddr_wlast,
  output logic [5:0]      ddr_wtag,
  input  logic            ddr_ackvalid,
  input  logic [5:0]      ddr_acktag,

  // BYPASS WRITES
  input  logic            bypass_valid,
  input  logic            bypass_first,
  input  logic            bypass_last,
  input  logic [39:5]     bypass_addr,
  input  logic [255:0]    bypass_data,
  input  logic [31:0]     bypass_strb,
  input  logic [5:0]      bypass_stream,
  input  logic            bypass_blocked,
  output logic            bypass_take,

  // RELEASED HEADERS
  input  logic            head_valid,
  input  logic [HIDX-1:0] head_header,
  output logic            head_done,
  input  logic [39:5]     port_addr,
  input  logic [2:0]      port_len,
  input  logic [31:0]     port_first_strb,
  input  logic [31:0]     port_last_strb,
  input  logic [3:0]      port_zero_from,
  input  logic [5:0]      port_stream,
  input  logic            port_owner,
  output logic            free_valid,
  output logic [HIDX-1:0] free_header,
  input  logic [1:0]      land_available,
  input  logic [255:0]    land_data [2],
  output logic [1:0]      land_take,
  output logic            land_discard,
  input  logic            own_available,
  input  logic [255:0]    own_data,
  output logic            own_take,

  // ACKNOWLEDGMENTS
  output logic            ack_valid,
  output logic [5:0]      ack_stream,

  output logic            idle
);

  // OPEN WRITE
  logic        out_valid;
  logic        open;
  logic        open_drain;
  logic [2:0]  open_beat;
  logic [2:0]  open_len;
  logic [3:0]  open_zero_from;
  logic [31:0] open_first_strb;
  logic [31:0] open_last_strb;
  logic        open_owner;
  logic [39:5] open_addr;
  logic [5:0]  open_tag;

  // TAGS
  logic [63:0] tag_free;
  logic [5:0]  tag_queue [2];
  logic [1:0]  tag_count;
  logic        tag_refill;
  logic [5:0]  tag_lowest;
  logic        tag_ready;
  logic [5:0]  tag_stream [64];
  logic [6:0]  outstanding;

  // DRAIN BEAT
  logic [2:0]   drain_beat;
  logic [2:0]   drain_len;
  logic [3:0]   drain_zero_from;
  logic [31:0]  drain_first_strb;
  logic [31:0]  drain_last_strb;
  logic         drain_owner;
  logic [39:5]  drain_addr;
  logic         drain_from_landing;
  logic         drain_available;
  logic [255:0] drain_data;
  logic [31:0]  drain_strb;
  logic         drain_last;

  assign drain_beat = open ? open_beat : 3'd0;
  assign drain_len = open ? open_len : port_len;
  assign drain_zero_from = open ? open_zero_from : port_zero_from;
  assign drain_first_strb = open ? open_first_strb : port_first_strb;
  assign drain_last_strb = open ? open_last_strb : port_last_strb;
  assign drain_owner = open ? open_owner : port_owner;
  assign drain_addr = open ? open_addr : port_addr;
  assign drain_from_landing = drain_owner && (drain_beat[2:1] == 2'd0);
  assign drain_available = drain_from_landing ? land_available[drain_beat[0]] : own_available;
  assign drain_data = drain_from_landing ? land_data[drain_beat[0]] : own_data;
  assign drain_last = (drain_beat == drain_len);

  always_comb begin
    if ({1'b0, drain_beat} >= drain_zero_from) begin
      drain_strb = '0;
    end else if (drain_beat == '0) begin
      drain_strb = drain_first_strb;
    end else if (drain_last) begin
      drain_strb = drain_last_strb;
    end else begin
      drain_strb = '1;
    end
  end

  // CHOICE OF THE NEXT BEAT
  // The choice uses registered state only; the controller's ready just decides whether it loads
  logic start_drain;
  logic start_bypass;
  logic use_drain;
  logic use_bypass;
  logic load;
  logic starting;
  logic beat_last;

  assign tag_ready = (tag_count != '0);
  assign start_drain = !open && head_valid && drain_available && tag_ready;
  assign start_bypass = !open && !start_drain && bypass_valid && bypass_first && !bypass_blocked && tag_ready;
  assign use_drain = start_drain || (open && open_drain && drain_available);
  assign use_bypass = start_bypass || (open && !open_drain && bypass_valid);
  assign load = (use_drain || use_bypass) && (!out_valid || ddr_wready);
  assign starting = load && !open;
  assign beat_last = use_drain ? drain_last : bypass_last;

  assign bypass_take = load && use_bypass;
  assign own_take = load && use_drain && !drain_from_landing;
  assign land_take[0] = load && use_drain && drain_from_landing && !drain_beat[0];
  assign land_take[1] = load && use_drain && drain_from_landing && drain_beat[0];
  assign land_discard = load && use_drain && drain_owner && (drain_len == '0);
  assign head_done = load && use_drain && drain_last;
  assign free_valid = head_done;
  assign free_header = head_header;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (ddr_wready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ddr_waddr <= use_drain ? drain_addr : bypass_addr;
      ddr_wdata <= use_drain ? drain_data : bypass_data;
      ddr_wstrb <= use_drain ? drain_strb : bypass_strb;
      ddr_wtag <= starting ? tag_queue[0] : open_tag;
    end
  end

  // Last-beat reset, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddr_wlast <= 1'b0;
    end else if (load) begin
      ddr_wlast <= beat_last;
    end
  end

  // The synchronized reset cuts wvalid at once, before the first clock edge of the reset
  assign ddr_wvalid = out_valid && rst_n;

  // OPEN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (load) begin
      open <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      open_beat <= drain_beat + 1'b1;
      open_addr <= drain_addr + 1'b1;
    end
    if (starting) begin
      open_drain <= use_drain;
      open_len <= port_len;
      open_zero_from <= port_zero_from;
      open_first_strb <= port_first_strb;
      open_last_strb <= port_last_strb;
      open_owner <= port_owner;
      open_tag <= tag_queue[0];
      tag_stream[tag_queue[0]] <= use_drain ? port_stream : bypass_stream;
    end
  end

  // TAG QUEUE
  // Two free tags are taken out of the free set ahead, so that a late ready never reaches the encoder
  always_comb begin
    tag_lowest = '0;
    for (int i = 63; i >= 0; i--) begin
      if (tag_free[i]) begin
        tag_lowest = 6'(i);
      end
    end
  end

  assign tag_refill = (tag_count != 2'd2) && (tag_free != '0);

  // ACKNOWLEDGMENT INPUT REGISTER (cycle 0) AND LOOKUP (cycle 1)
  logic       ack_q;
  logic [5:0] ack_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ddr_ackvalid;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag_q <= ddr_acktag;
  end

  assign ack_valid = ack_q;
  assign ack_stream = tag_stream[ack_tag_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= '1;
      tag_count <= '0;
      outstanding <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (tag_refill && (tag_lowest == 6'(i))) begin
          tag_free[i] <= 1'b0;
        end else if (ack_q && (ack_tag_q == 6'(i))) begin
          tag_free[i] <= 1'b1;
        end
      end
      tag_count <= tag_count + 2'(tag_refill) - 2'(starting);
      outstanding <= outstanding + 7'(starting) - 7'(ack_q);
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      tag_queue[0] <= tag_refill && (tag_count == 2'd1) ? tag_lowest : tag_queue[1];
    end else if (tag_refill && (tag_count == 2'd0)) begin
      tag_queue[0] <= tag_lowest;
    end
    if (tag_refill && (tag_count == 2'd1) && !starting) begin
      tag_queue[1] <= tag_lowest;
    end
  end

  assign idle = !out_valid && !open && (outstanding == '0) && !ack_q;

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
      if (ack_q) begin
        assert (!tag_free[ack_tag_q]);
        assert (!((tag_count != '0) && (tag_queue[0] == ack_tag_q)));
        assert (!((tag_count == 2'd2) && (tag_queue[1] == ack_tag_q)));
        assert (outstanding != '0);
      end
      if (starting) begin
        assert (tag_ready);
      end
      if (start_bypass) begin
        assert (bypass_first);
      end
    end
  end
`endif

endmodule
