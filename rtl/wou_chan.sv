// Channel partition of the write-ordering unit.
module wou_chan #(
  parameter int HOLD_DEPTH = wou_pkg::HOLD_DEPTH
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         mclk,
  input  logic         nclk,
  input  logic         mrst_n,
  input  logic         nrst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // AXI WRITE SLAVE (nclk)
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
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

  // CONTROLLER WRITE PORT (mclk)
  output logic         ddr_wvalid,
  input  logic         ddr_wready,
  output logic [39:5]  ddr_waddr,
  output logic [255:0] ddr_wdata,
  output logic [31:0]  ddr_wstrb,
  output logic         ddr_wlast,
  output logic [5:0]   ddr_wtag,
  input  logic         ddr_ackvalid,
  input  logic [5:0]   ddr_acktag,

  // ADMISSION
  output logic         ord_req_valid,
  output logic [5:0]   ord_req_stream,
  output logic [7:0]   ord_req_seq,
  output logic [2:0]   ord_req_beats,
  output logic         ord_req_null,
  input  logic         ord_gnt_valid,
  input  logic         ord_gnt_park,
  input  logic [4:0]   ord_gnt_barrier,
  input  logic         ord_gnt_first,

  // RELEASE AND EVENTS
  input  logic         ord_rel_valid,
  input  logic [4:0]   ord_rel_barrier,
  input  logic         ord_rel_read,
  output logic         ord_zero_valid,
  output logic [5:0]   ord_zero_stream,
  output logic         ord_full_valid,
  output logic [4:0]   ord_full_barrier,
  output logic         ord_hq_free,
  output logic         ord_dr_free,
  output logic         ord_err_aw,
  output logic         ord_err_strb,

  // BANK PORT
  input  logic         bank_line_valid,
  input  logic [6:0]   bank_line,
  output logic         bank_wvalid,
  output logic [6:0]   bank_wline,
  output logic         bank_wbeat,
  output logic [255:0] bank_wdata,
  input  logic         bank_wack,
  input  logic         bank_wnack,
  output logic         bank_rvalid,
  output logic [6:0]   bank_rline,
  output logic         bank_rbeat,
  output logic         bank_rfree,
  input  logic [255:0] bank_rdata,
  input  logic         bank_rdata_valid,
  input  logic         bank_rdata_rel,

  // SLEEP HANDSHAKE
  output logic         gate_busy,
  output logic         gate_sleep_ack,
  input  logic         gate_sleep,
  output logic         gate_wake
);

  localparam int HIDX = $clog2(HOLD_DEPTH);

  // RESET SYNCHRONIZERS
  logic mclk_rst_n;
  logic nclk_rst_n;

  wou_rstsync u_mclk_reset (
    .clk        (mclk),
    .rst_n      (mrst_n),
    .test_mode  (test_mode),
    .sync_rst_n (mclk_rst_n)
  );

  wou_rstsync u_nclk_reset (
    .clk        (nclk),
    .rst_n      (nrst_n),
    .test_mode  (test_mode),
    .sync_rst_n (nclk_rst_n)
  );

  // mrst_n seen on nclk: closes the AXI readies as soon as the mclk logic enters reset
  logic mrst_nclk_n;

  wou_rstsync u_mrst_nclk (
    .clk        (nclk),
    .rst_n      (mrst_n),
    .test_mode  (test_mode),
    .sync_rst_n (mrst_nclk_n)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // INPUT REGISTERS OF THE TOP'S MESSAGES
  logic       gnt_valid;
  logic       gnt_park;
  logic [4:0] gnt_barrier;
  logic       gnt_first;
  logic       rel_valid;
  logic [4:0] rel_barrier;
  logic       rel_read;
  logic       line_valid;
  logic [6:0] line;
  logic       wack;
  logic       wnack;
  logic       sleep;

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      gnt_valid <= 1'b0;
      rel_valid <= 1'b0;
      line_valid <= 1'b0;
      wack <= 1'b0;
      wnack <= 1'b0;
      sleep <= 1'b0;
    end else begin
      gnt_valid <= ord_gnt_valid;
      rel_valid <= ord_rel_valid;
      line_valid <= bank_line_valid;
      wack <= bank_wack;
      wnack <= bank_wnack;
      sleep <= gate_sleep;
    end
  end

  always_ff @(posedge mclk) begin
    gnt_park <= ord_gnt_park;
    gnt_barrier <= ord_gnt_barrier;
    gnt_first <= ord_gnt_first;
    rel_barrier <= ord_rel_barrier;
    rel_read <= ord_rel_read;
    line <= bank_line;
  end

  // INGRESS
  logic         aw_valid;
  logic [39:5]  aw_addr;
  logic [7:0]   aw_len;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic [13:0]  aw_user;
  logic         aw_pop;
  logic         w_valid;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;
  logic         w_pop;
  logic         recover_start;
  logic         recovering;
  logic         w_final;
  logic         admit_empty;
  logic         b_push;
  logic         b_error;
  logic         ingress_idle;

  wou_ingress u_ingress (
    .nclk          (nclk),
    .nclk_rst_n    (nclk_rst_n),
    .mrst_nclk_n   (mrst_nclk_n),
    .mclk          (mclk),
    .mclk_rst_n    (mclk_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr[39:5]),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awuser    (axi_awuser),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .gate_wake     (gate_wake),
    .aw_valid      (aw_valid),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .aw_size       (aw_size),
    .aw_burst      (aw_burst),
    .aw_user       (aw_user),
    .aw_pop        (aw_pop),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .w_pop         (w_pop),
    .recover_start (recover_start),
    .recovering    (recovering),
    .w_final       (w_final),
    .admit_empty   (admit_empty),
    .b_push        (b_push),
    .b_error       (b_error),
    .sleep         (sleep),
    .idle          (ingress_idle)
  );

  // ADMISSION
  logic            bypass_add_valid;
  logic [5:0]      bypass_add_stream;
  logic            create_valid;
  logic [39:5]     create_addr;
  logic [2:0]      create_len;
  logic [5:0]      create_stream;
  logic [4:0]      create_barrier;
  logic            create_first;
  logic [HIDX-1:0] create_slot;
  logic [HIDX-1:0] lines_header;
  logic [HIDX-1:0] lines_header_q;
  logic [27:0]     lines_q;
  logic [2:0]      lines_count_q;
  logic            arrive_valid;
  logic [HIDX-1:0] arrive_header;
  logic [2:0]      arrive_index;
  logic            strobe_valid;
  logic [HIDX-1:0] strobe_header;
  logic [2:0]      strobe_beat;
  logic [31:0]     strobe_value;
  logic            strobe_zero_start;
  logic            park_valid;
  logic [255:0]    park_data;
  logic [7:0]      park_row;
  logic [HIDX-1:0] park_header;
  logic            park_ready;
  logic            bypass_valid;
  logic            bypass_first;
  logic            bypass_last;
  logic [39:5]     bypass_addr;
  logic [255:0]    bypass_data;
  logic [31:0]     bypass_strb;
  logic [5:0]      bypass_stream;
  logic            bypass_take;
  logic            admit_idle;

  wou_admit #(.HIDX(HIDX)) u_admit (
    .clk               (mclk),
    .rst_n             (mclk_rst_n),
    .aw_valid          (aw_valid),
    .aw_addr           (aw_addr),
    .aw_len            (aw_len),
    .aw_size           (aw_size),
    .aw_burst          (aw_burst),
    .aw_user           (aw_user),
    .aw_pop            (aw_pop),
    .w_valid           (w_valid),
    .w_data            (w_data),
    .w_strb            (w_strb),
    .w_last            (w_last),
    .w_pop             (w_pop),
    .recover_start     (recover_start),
    .recovering        (recovering),
    .w_final           (w_final),
    .queue_empty       (admit_empty),
    .b_push            (b_push),
    .b_error           (b_error),
    .ord_req_valid     (ord_req_valid),
    .ord_req_stream    (ord_req_stream),
    .ord_req_seq       (ord_req_seq),
    .ord_req_beats     (ord_req_beats),
    .ord_req_null      (ord_req_null),
    .gnt_valid         (gnt_valid),
    .gnt_park          (gnt_park),
    .gnt_barrier       (gnt_barrier),
    .gnt_first         (gnt_first),
    .ord_err_aw        (ord_err_aw),
    .ord_err_strb      (ord_err_strb),
    .bypass_add_valid  (bypass_add_valid),
    .bypass_add_stream (bypass_add_stream),
    .create_valid      (create_valid),
    .create_addr       (create_addr),
    .create_len        (create_len),
    .create_stream     (create_stream),
    .create_barrier    (create_barrier),
    .create_first      (create_first),
    .create_slot       (create_slot),
    .lines_header      (lines_header),
    .lines_header_q    (lines_header_q),
    .lines_q           (lines_q),
    .lines_count_q     (lines_count_q),
    .arrive_valid      (arrive_valid),
    .arrive_header     (arrive_header),
    .arrive_index      (arrive_index),
    .arrive_line       (line),
    .strobe_valid      (strobe_valid),
    .strobe_header     (strobe_header),
    .strobe_beat       (strobe_beat),
    .strobe_value      (strobe_value),
    .strobe_zero_start (strobe_zero_start),
    .park_valid        (park_valid),
    .park_data         (park_data),
    .park_row          (park_row),
    .park_header       (park_header),
    .park_ready        (park_ready),
    .bypass_valid      (bypass_valid),
    .bypass_first      (bypass_first),
    .bypass_last       (bypass_last),
    .bypass_addr       (bypass_addr),
    .bypass_data       (bypass_data),
    .bypass_strb       (bypass_strb),
    .bypass_stream     (bypass_stream),
    .bypass_take       (bypass_take),
    .idle              (admit_idle)
  );

  // SEQUENCE TRACKER
  logic       release_valid;
  logic [5:0] release_stream;
  logic [5:0] release_count;
  logic       ack_valid;
  logic [5:0] ack_stream;
  logic       seqtrk_idle;

  wou_seqtrk u_seqtrk (
    .clk             (mclk),
    .rst_n           (mclk_rst_n),
    .bypass_valid    (bypass_add_valid),
    .bypass_stream   (bypass_add_stream),
    .release_valid   (release_valid),
    .release_stream  (release_stream),
    .release_count   (release_count),
    .ack_valid       (ack_valid),
    .ack_stream      (ack_stream),
    .ord_zero_valid  (ord_zero_valid),
    .ord_zero_stream (ord_zero_stream),
    .idle            (seqtrk_idle)
  );

  // HOLD QUEUE
  logic            written_valid;
  logic [HIDX-1:0] written_header;
  logic            order_room;
  logic            order_push;
  logic [HIDX-1:0] order_header;
  logic [HIDX-1:0] reader_header;
  logic [27:0]     reader_lines;
  logic [2:0]      reader_len;
  logic            reader_owner;
  logic [HIDX-1:0] head_header;
  logic [39:5]     port_addr;
  logic [2:0]      port_len;
  logic [31:0]     port_first_strb;
  logic [31:0]     port_last_strb;
  logic [3:0]      port_zero_from;
  logic [5:0]      port_stream;
  logic            port_owner;
  logic            free_valid;
  logic [HIDX-1:0] free_header;
  logic            bypass_blocked;
  logic            holdq_idle;

  wou_holdq #(.HOLD_DEPTH(HOLD_DEPTH), .HIDX(HIDX)) u_holdq (
    .clk               (mclk),
    .rst_n             (mclk_rst_n),
    .create_valid      (create_valid),
    .create_addr       (create_addr),
    .create_len        (create_len),
    .create_stream     (create_stream),
    .create_barrier    (create_barrier),
    .create_first      (create_first),
    .create_slot       (create_slot),
    .rel_valid         (rel_valid),
    .rel_barrier       (rel_barrier),
    .rel_read          (rel_read),
    .release_valid     (release_valid),
    .release_stream    (release_stream),
    .release_count     (release_count),
    .line_valid        (line_valid),
    .line              (line),
    .lines_header      (lines_header),
    .lines_header_q    (lines_header_q),
    .lines_q           (lines_q),
    .lines_count_q     (lines_count_q),
    .arrive_valid      (arrive_valid),
    .arrive_header     (arrive_header),
    .arrive_index      (arrive_index),
    .strobe_valid      (strobe_valid),
    .strobe_header     (strobe_header),
    .strobe_beat       (strobe_beat),
    .strobe_value      (strobe_value),
    .strobe_zero_start (strobe_zero_start),
    .written_valid     (written_valid),
    .written_header    (written_header),
    .ord_full_valid    (ord_full_valid),
    .ord_full_barrier  (ord_full_barrier),
    .order_room        (order_room),
    .order_push        (order_push),
    .order_header      (order_header),
    .reader_header     (reader_header),
    .reader_lines      (reader_lines),
    .reader_len        (reader_len),
    .reader_owner      (reader_owner),
    .port_header       (head_header),
    .port_addr         (port_addr),
    .port_len          (port_len),
    .port_first_strb   (port_first_strb),
    .port_last_strb    (port_last_strb),
    .port_zero_from    (port_zero_from),
    .port_stream       (port_stream),
    .port_owner        (port_owner),
    .free_valid        (free_valid),
    .free_header       (free_header),
    .ord_hq_free       (ord_hq_free),
    .bypass_stream     (bypass_stream),
    .bypass_blocked    (bypass_blocked),
    .idle              (holdq_idle)
  );

  // PARK AND DRAIN PORT
  logic         head_valid;
  logic         head_done;
  logic [1:0]   land_available;
  logic [255:0] land_data [2];
  logic [1:0]   land_take;
  logic         land_discard;
  logic         own_available;
  logic [255:0] own_data;
  logic         own_take;
  logic         park_idle;

  wou_park #(.HIDX(HIDX)) u_park (
    .clk              (mclk),
    .rst_n            (mclk_rst_n),
    .park_valid       (park_valid),
    .park_data        (park_data),
    .park_row         (park_row),
    .park_header      (park_header),
    .park_ready       (park_ready),
    .bank_wvalid      (bank_wvalid),
    .bank_wline       (bank_wline),
    .bank_wbeat       (bank_wbeat),
    .bank_wdata       (bank_wdata),
    .wack             (wack),
    .wnack            (wnack),
    .written_valid    (written_valid),
    .written_header   (written_header),
    .order_push       (order_push),
    .order_header     (order_header),
    .order_room       (order_room),
    .reader_header    (reader_header),
    .reader_lines     (reader_lines),
    .reader_len       (reader_len),
    .reader_owner     (reader_owner),
    .bank_rvalid      (bank_rvalid),
    .bank_rline       (bank_rline),
    .bank_rbeat       (bank_rbeat),
    .bank_rfree       (bank_rfree),
    .bank_rdata       (bank_rdata),
    .bank_rdata_valid (bank_rdata_valid),
    .bank_rdata_rel   (bank_rdata_rel),
    .ord_dr_free      (ord_dr_free),
    .head_valid       (head_valid),
    .head_header      (head_header),
    .head_done        (head_done),
    .land_available   (land_available),
    .land_data        (land_data),
    .land_take        (land_take),
    .land_discard     (land_discard),
    .own_available    (own_available),
    .own_data         (own_data),
    .own_take         (own_take),
    .idle             (park_idle)
  );

  // CONTROLLER PORT
  logic ddrport_idle;

  wou_ddrport #(.HIDX(HIDX)) u_ddrport (
    .clk             (mclk),
    .rst_n           (mclk_rst_n),
    .ddr_wvalid      (ddr_wvalid),
    .ddr_wready      (ddr_wready),
    .ddr_waddr       (ddr_waddr),
    .ddr_wdata       (ddr_wdata),
    .ddr_wstrb       (ddr_wstrb),
    .ddr_wlast       (ddr_wlast),
    .ddr_wtag        (ddr_wtag),
    .ddr_ackvalid    (ddr_ackvalid),
    .ddr_acktag      (ddr_acktag),
    .bypass_valid    (bypass_valid),
    .bypass_first    (bypass_first),
    .bypass_last     (bypass_last),
    .bypass_addr     (bypass_addr),
    .bypass_data     (bypass_data),
    .bypass_strb     (bypass_strb),
    .bypass_stream   (bypass_stream),
    .bypass_blocked  (bypass_blocked),
    .bypass_take     (bypass_take),
    .head_valid      (head_valid),
    .head_header     (head_header),
    .head_done       (head_done),
    .port_addr       (port_addr),
    .port_len        (port_len),
    .port_first_strb (port_first_strb),
    .port_last_strb  (port_last_strb),
    .port_zero_from  (port_zero_from),
    .port_stream     (port_stream),
    .port_owner      (port_owner),
    .free_valid      (free_valid),
    .free_header     (free_header),
    .land_available  (land_available),
    .land_data       (land_data),
    .land_take       (land_take),
    .land_discard    (land_discard),
    .own_available   (own_available),
    .own_data        (own_data),
    .own_take        (own_take),
    .ack_valid       (ack_valid),
    .ack_stream      (ack_stream),
    .idle            (ddrport_idle)
  );

  // SLEEP HANDSHAKE
  // The acknowledgment rises only while every unit is idle and every valid output is low
  logic idle;

  assign idle = ingress_idle && admit_idle && seqtrk_idle && holdq_idle && park_idle && ddrport_idle
                && !gnt_valid && !rel_valid && !line_valid && !wack && !wnack;

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      gate_busy <= 1'b1;
      gate_sleep_ack <= 1'b0;
    end else begin
      gate_busy <= !idle;
      gate_sleep_ack <= sleep && idle;
    end
  end

endmodule
