// Top of the write-ordering unit: eight channel partitions, the ordering logic and the bank macros.
module wou_top (
  // CLOCKS AND RESETS
  input  logic         mclk,
  input  logic         nclk,
  input  logic         pclk,
  input  logic         mrst_n,
  input  logic         nrst_n,
  input  logic         prst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CHANNEL 0
  input  logic         axi0_awvalid,
  output logic         axi0_awready,
  input  logic [7:0]   axi0_awid,
  input  logic [39:0]  axi0_awaddr,
  input  logic [7:0]   axi0_awlen,
  input  logic [2:0]   axi0_awsize,
  input  logic [1:0]   axi0_awburst,
  input  logic [13:0]  axi0_awuser,
  input  logic         axi0_wvalid,
  output logic         axi0_wready,
  input  logic [255:0] axi0_wdata,
  input  logic [31:0]  axi0_wstrb,
  input  logic         axi0_wlast,
  output logic         axi0_bvalid,
  input  logic         axi0_bready,
  output logic [7:0]   axi0_bid,
  output logic [1:0]   axi0_bresp,
  output logic         ddr0_wvalid,
  input  logic         ddr0_wready,
  output logic [39:5]  ddr0_waddr,
  output logic [255:0] ddr0_wdata,
  output logic [31:0]  ddr0_wstrb,
  output logic         ddr0_wlast,
  output logic [5:0]   ddr0_wtag,
  input  logic         ddr0_ackvalid,
  input  logic [5:0]   ddr0_acktag,

  // CHANNEL 1
  input  logic         axi1_awvalid,
  output logic         axi1_awready,
  input  logic [7:0]   axi1_awid,
  input  logic [39:0]  axi1_awaddr,
  input  logic [7:0]   axi1_awlen,
  input  logic [2:0]   axi1_awsize,
  input  logic [1:0]   axi1_awburst,
  input  logic [13:0]  axi1_awuser,
  input  logic         axi1_wvalid,
  output logic         axi1_wready,
  input  logic [255:0] axi1_wdata,
  input  logic [31:0]  axi1_wstrb,
  input  logic         axi1_wlast,
  output logic         axi1_bvalid,
  input  logic         axi1_bready,
  output logic [7:0]   axi1_bid,
  output logic [1:0]   axi1_bresp,
  output logic         ddr1_wvalid,
  input  logic         ddr1_wready,
  output logic [39:5]  ddr1_waddr,
  output logic [255:0] ddr1_wdata,
  output logic [31:0]  ddr1_wstrb,
  output logic         ddr1_wlast,
  output logic [5:0]   ddr1_wtag,
  input  logic         ddr1_ackvalid,
  input  logic [5:0]   ddr1_acktag,

  // CHANNEL 2
  input  logic         axi2_awvalid,
  output logic         axi2_awready,
  input  logic [7:0]   axi2_awid,
  input  logic [39:0]  axi2_awaddr,
  input  logic [7:0]   axi2_awlen,
  input  logic [2:0]   axi2_awsize,
  input  logic [1:0]   axi2_awburst,
  input  logic [13:0]  axi2_awuser,
  input  logic         axi2_wvalid,
  output logic         axi2_wready,
  input  logic [255:0] axi2_wdata,
  input  logic [31:0]  axi2_wstrb,
  input  logic         axi2_wlast,
  output logic         axi2_bvalid,
  input  logic         axi2_bready,
  output logic [7:0]   axi2_bid,
  output logic [1:0]   axi2_bresp,
  output logic         ddr2_wvalid,
  input  logic         ddr2_wready,
  output logic [39:5]  ddr2_waddr,
  output logic [255:0] ddr2_wdata,
  output logic [31:0]  ddr2_wstrb,
  output logic         ddr2_wlast,
  output logic [5:0]   ddr2_wtag,
  input  logic         ddr2_ackvalid,
  input  logic [5:0]   ddr2_acktag,

  // CHANNEL 3
  input  logic         axi3_awvalid,
  output logic         axi3_awready,
  input  logic [7:0]   axi3_awid,
  input  logic [39:0]  axi3_awaddr,
  input  logic [7:0]   axi3_awlen,
  input  logic [2:0]   axi3_awsize,
  input  logic [1:0]   axi3_awburst,
  input  logic [13:0]  axi3_awuser,
  input  logic         axi3_wvalid,
  output logic         axi3_wready,
  input  logic [255:0] axi3_wdata,
  input  logic [31:0]  axi3_wstrb,
  input  logic         axi3_wlast,
  output logic         axi3_bvalid,
  input  logic         axi3_bready,
  output logic [7:0]   axi3_bid,
  output logic [1:0]   axi3_bresp,
  output logic         ddr3_wvalid,
  input  logic         ddr3_wready,
  output logic [39:5]  ddr3_waddr,
  output logic [255:0] ddr3_wdata,
  output logic [31:0]  ddr3_wstrb,
  output logic         ddr3_wlast,
  output logic [5:0]   ddr3_wtag,
  input  logic         ddr3_ackvalid,
  input  logic [5:0]   ddr3_acktag,

  // CHANNEL 4
  input  logic         axi4_awvalid,
  output logic         axi4_awready,
  input  logic [7:0]   axi4_awid,
  input  logic [39:0]  axi4_awaddr,
  input  logic [7:0]   axi4_awlen,
  input  logic [2:0]   axi4_awsize,
  input  logic [1:0]   axi4_awburst,
  input  logic [13:0]  axi4_awuser,
  input  logic         axi4_wvalid,
  output logic         axi4_wready,
  input  logic [255:0] axi4_wdata,
  input  logic [31:0]  axi4_wstrb,
  input  logic         axi4_wlast,
  output logic         axi4_bvalid,
  input  logic         axi4_bready,
  output logic [7:0]   axi4_bid,
  output logic [1:0]   axi4_bresp,
  output logic         ddr4_wvalid,
  input  logic         ddr4_wready,
  output logic [39:5]  ddr4_waddr,
  output logic [255:0] ddr4_wdata,
  output logic [31:0]  ddr4_wstrb,
  output logic         ddr4_wlast,
  output logic [5:0]   ddr4_wtag,
  input  logic         ddr4_ackvalid,
  input  logic [5:0]   ddr4_acktag,

  // CHANNEL 5
  input  logic         axi5_awvalid,
  output logic         axi5_awready,
  input  logic [7:0]   axi5_awid,
  input  logic [39:0]  axi5_awaddr,
  input  logic [7:0]   axi5_awlen,
  input  logic [2:0]   axi5_awsize,
  input  logic [1:0]   axi5_awburst,
  input  logic [13:0]  axi5_awuser,
  input  logic         axi5_wvalid,
  output logic         axi5_wready,
  input  logic [255:0] axi5_wdata,
  input  logic [31:0]  axi5_wstrb,
  input  logic         axi5_wlast,
  output logic         axi5_bvalid,
  input  logic         axi5_bready,
  output logic [7:0]   axi5_bid,
  output logic [1:0]   axi5_bresp,
  output logic         ddr5_wvalid,
  input  logic         ddr5_wready,
  output logic [39:5]  ddr5_waddr,
  output logic [255:0] ddr5_wdata,
  output logic [31:0]  ddr5_wstrb,
  output logic         ddr5_wlast,
  output logic [5:0]   ddr5_wtag,
  input  logic         ddr5_ackvalid,
  input  logic [5:0]   ddr5_acktag,

  // CHANNEL 6
  input  logic         axi6_awvalid,
  output logic         axi6_awready,
  input  logic [7:0]   axi6_awid,
  input  logic [39:0]  axi6_awaddr,
  input  logic [7:0]   axi6_awlen,
  input  logic [2:0]   axi6_awsize,
  input  logic [1:0]   axi6_awburst,
  input  logic [13:0]  axi6_awuser,
  input  logic         axi6_wvalid,
  output logic         axi6_wready,
  input  logic [255:0] axi6_wdata,
  input  logic [31:0]  axi6_wstrb,
  input  logic         axi6_wlast,
  output logic         axi6_bvalid,
  input  logic         axi6_bready,
  output logic [7:0]   axi6_bid,
  output logic [1:0]   axi6_bresp,
  output logic         ddr6_wvalid,
  input  logic         ddr6_wready,
  output logic [39:5]  ddr6_waddr,
  output logic [255:0] ddr6_wdata,
  output logic [31:0]  ddr6_wstrb,
  output logic         ddr6_wlast,
  output logic [5:0]   ddr6_wtag,
  input  logic         ddr6_ackvalid,
  input  logic [5:0]   ddr6_acktag,

  // CHANNEL 7
  input  logic         axi7_awvalid,
  output logic         axi7_awready,
  input  logic [7:0]   axi7_awid,
  input  logic [39:0]  axi7_awaddr,
  input  logic [7:0]   axi7_awlen,
  input  logic [2:0]   axi7_awsize,
  input  logic [1:0]   axi7_awburst,
  input  logic [13:0]  axi7_awuser,
  input  logic         axi7_wvalid,
  output logic         axi7_wready,
  input  logic [255:0] axi7_wdata,
  input  logic [31:0]  axi7_wstrb,
  input  logic         axi7_wlast,
  output logic         axi7_bvalid,
  input  logic         axi7_bready,
  output logic [7:0]   axi7_bid,
  output logic [1:0]   axi7_bresp,
  output logic         ddr7_wvalid,
  input  logic         ddr7_wready,
  output logic [39:5]  ddr7_waddr,
  output logic [255:0] ddr7_wdata,
  output logic [31:0]  ddr7_wstrb,
  output logic         ddr7_wlast,
  output logic [5:0]   ddr7_wtag,
  input  logic         ddr7_ackvalid,
  input  logic [5:0]   ddr7_acktag
);

  localparam int CHANNELS = wou_pkg::CHANNELS;

  // RESETS
  logic mrst_sync_n;
  logic prst_sync_n;
  logic prst_mclk_n;
  logic nrst_mclk_n;

  wou_rstsync u_mrst_sync (
    .clk        (mclk),
    .rst_n      (mrst_n),
    .test_mode  (test_mode),
    .sync_rst_n (mrst_sync_n)
  );

  wou_rstsync u_prst_sync (
    .clk        (pclk),
    .rst_n      (prst_n),
    .test_mode  (test_mode),
    .sync_rst_n (prst_sync_n)
  );

  wou_rstsync u_prst_mclk_sync (
    .clk        (mclk),
    .rst_n      (prst_n),
    .test_mode  (test_mode),
    .sync_rst_n (prst_mclk_n)
  );

  wou_rstsync u_nrst_mclk_sync (
    .clk        (mclk),
    .rst_n      (nrst_n),
    .test_mode  (test_mode),
    .sync_rst_n (nrst_mclk_n)
  );

  // PARTITION PORTS
  logic [CHANNELS-1:0]        ord_req_valid;
  logic [CHANNELS-1:0][5:0]      ord_req_stream;
  logic [CHANNELS-1:0][7:0]      ord_req_seq;
  logic [CHANNELS-1:0][2:0]      ord_req_beats;
  logic [CHANNELS-1:0]        ord_req_null;
  logic [CHANNELS-1:0]        ord_zero_valid;
  logic [CHANNELS-1:0][5:0]      ord_zero_stream;
  logic [CHANNELS-1:0]        ord_full_valid;
  logic [CHANNELS-1:0][4:0]      ord_full_barrier;
  logic [CHANNELS-1:0]        ord_hq_free;
  logic [CHANNELS-1:0]        ord_dr_free;
  logic [CHANNELS-1:0]        ord_err_aw;
  logic [CHANNELS-1:0]        ord_err_strb;
  logic [CHANNELS-1:0]        bank_wvalid;
  logic [CHANNELS-1:0][6:0]      bank_wline;
  logic [CHANNELS-1:0]        bank_wbeat;
  logic [CHANNELS-1:0][255:0]    bank_wdata;
  logic [CHANNELS-1:0]        bank_rvalid;
  logic [CHANNELS-1:0][6:0]      bank_rline;
  logic [CHANNELS-1:0]        bank_rbeat;
  logic [CHANNELS-1:0]        bank_rfree;
  logic [CHANNELS-1:0]        gate_busy;
  logic [CHANNELS-1:0]        gate_sleep_ack;
  logic [CHANNELS-1:0]        gate_wake;
  logic [CHANNELS-1:0]        ord_gnt_valid;
  logic [CHANNELS-1:0]        ord_gnt_park;
  logic [CHANNELS-1:0][4:0]      ord_gnt_barrier;
  logic [CHANNELS-1:0]        ord_gnt_first;
  logic [CHANNELS-1:0]        ord_rel_valid;
  logic [CHANNELS-1:0][4:0]      ord_rel_barrier;
  logic [CHANNELS-1:0]        ord_rel_read;
  logic [CHANNELS-1:0]        bank_line_valid;
  logic [CHANNELS-1:0][6:0]      bank_line;
  logic [CHANNELS-1:0]        bank_wack;
  logic [CHANNELS-1:0]        bank_wnack;
  logic [CHANNELS-1:0][255:0]    bank_rdata;
  logic [CHANNELS-1:0]        bank_rdata_valid;
  logic [CHANNELS-1:0]        bank_rdata_rel;
  logic [CHANNELS-1:0]        gate_sleep;
  logic [CHANNELS-1:0]        chan_mclk;

  // BANK MACRO CONTROL
  logic [CHANNELS-1:0]        macro_enable;
  logic [CHANNELS-1:0]        macro_write;
  logic [CHANNELS-1:0][7:0]   macro_address;

  // ORDERING LOGIC
  logic [CHANNELS-1:0]        event_valid;
  logic [1:0][CHANNELS-1:0][5:0] event_stream;
  logic [CHANNELS-1:0][5:0]   look_stream;
  logic [CHANNELS-1:0]        look_exists;
  logic [CHANNELS-1:0]        look_open;
  logic [CHANNELS-1:0]        look_here;
  logic [CHANNELS-1:0][4:0]   look_entry;
  logic [CHANNELS-1:0]        released_valid;
  logic [CHANNELS-1:0][5:0]   released_stream;
  logic [CHANNELS-1:0]        release_read;
  logic [CHANNELS-1:0][6:0]   release_line;
  logic [CHANNELS-1:0][7:0]   lines_avail;
  logic [CHANNELS-1:0][2:0]   line_records;
  logic [CHANNELS-1:0]        reserve_valid;
  logic [CHANNELS-1:0][2:0]   reserve_lines;
  logic [CHANNELS-1:0]        reserve_first;
  logic [CHANNELS-1:0][4:0]   reserve_entry;
  logic [CHANNELS-1:0]        capture_valid;
  logic [CHANNELS-1:0][4:0]   capture_entry;
  logic [CHANNELS-1:0][6:0]   capture_line;
  logic [CHANNELS-1:0]        free_valid;
  logic [CHANNELS-1:0][6:0]   free_line;
  logic [CHANNELS-1:0]        order_busy;
  logic [CHANNELS-1:0]        barrier_busy;
  logic [CHANNELS-1:0]        freelist_busy;
  logic [CHANNELS-1:0]        bankctl_busy;
  logic [CHANNELS-1:0]        gate_enable;
  logic                       new_ready;
  logic [4:0]                 new_entry;
  logic                       create_valid;
  logic [4:0]                 create_entry;
  logic [5:0]                 create_stream;
  logic [2:0]                 create_channel;
  logic                       create_chained;
  logic [4:0]                 create_prev;
  logic [5:0]                 arm_stream;
  logic [7:0]                 arm_live;
  logic [7:0]                 gate_ctrl;
  logic [11:0]                gate_idle;
  logic [7:0]                 gate_closed;

  wou_order u_order (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .req_valid       (ord_req_valid),
    .req_stream      (ord_req_stream),
    .req_seq         (ord_req_seq),
    .req_beats       (ord_req_beats),
    .req_null        (ord_req_null),
    .hq_free         (ord_hq_free),
    .gnt_valid       (ord_gnt_valid),
    .gnt_park        (ord_gnt_park),
    .gnt_barrier     (ord_gnt_barrier),
    .gnt_first       (ord_gnt_first),
    .zero_valid      (ord_zero_valid),
    .zero_stream     (ord_zero_stream),
    .event_valid     (event_valid),
    .event_stream    (event_stream),
    .look_stream     (look_stream),
    .look_exists     (look_exists),
    .look_open       (look_open),
    .look_here       (look_here),
    .look_entry      (look_entry),
    .new_ready       (new_ready),
    .new_entry       (new_entry),
    .create_valid    (create_valid),
    .create_entry    (create_entry),
    .create_stream   (create_stream),
    .create_channel  (create_channel),
    .create_chained  (create_chained),
    .create_prev     (create_prev),
    .released_valid  (released_valid),
    .released_stream (released_stream),
    .arm_stream      (arm_stream),
    .arm_live        (arm_live),
    .lines_avail     (lines_avail),
    .line_records    (line_records),
    .reserve_valid   (reserve_valid),
    .reserve_lines   (reserve_lines),
    .reserve_first   (reserve_first),
    .reserve_entry   (reserve_entry),
    .busy            (order_busy)
  );

  wou_barrier u_barrier (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .event_valid     (event_valid),
    .event_stream    (event_stream),
    .early_valid     (ord_zero_valid),
    .full_valid      (ord_full_valid),
    .full_entry      (ord_full_barrier),
    .landing_free    (ord_dr_free),
    .look_stream     (look_stream),
    .look_exists     (look_exists),
    .look_open       (look_open),
    .look_here       (look_here),
    .look_entry      (look_entry),
    .new_ready       (new_ready),
    .new_entry       (new_entry),
    .create_valid    (create_valid),
    .create_entry    (create_entry),
    .create_stream   (create_stream),
    .create_channel  (create_channel),
    .create_chained  (create_chained),
    .create_prev     (create_prev),
    .capture_valid   (capture_valid),
    .capture_entry   (capture_entry),
    .capture_line    (capture_line),
    .rel_valid       (ord_rel_valid),
    .rel_barrier     (ord_rel_barrier),
    .rel_read        (ord_rel_read),
    .release_read    (release_read),
    .release_line    (release_line),
    .released_valid  (released_valid),
    .released_stream (released_stream),
    .arm_stream      (arm_stream),
    .arm_live        (arm_live),
    .busy            (barrier_busy)
  );

  // FREE LISTS
  wou_freelist u_freelist0 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[0]),
    .reserve_lines   (reserve_lines[0]),
    .reserve_first   (reserve_first[0]),
    .reserve_barrier (reserve_entry[0]),
    .free_valid      (free_valid[0]),
    .free_line       (free_line[0]),
    .line_valid      (bank_line_valid[0]),
    .line            (bank_line[0]),
    .capture_valid   (capture_valid[0]),
    .capture_barrier (capture_entry[0]),
    .capture_line    (capture_line[0]),
    .lines_avail     (lines_avail[0]),
    .records         (line_records[0]),
    .busy            (freelist_busy[0])
  );

  wou_freelist u_freelist1 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[1]),
    .reserve_lines   (reserve_lines[1]),
    .reserve_first   (reserve_first[1]),
    .reserve_barrier (reserve_entry[1]),
    .free_valid      (free_valid[1]),
    .free_line       (free_line[1]),
    .line_valid      (bank_line_valid[1]),
    .line            (bank_line[1]),
    .capture_valid   (capture_valid[1]),
    .capture_barrier (capture_entry[1]),
    .capture_line    (capture_line[1]),
    .lines_avail     (lines_avail[1]),
    .records         (line_records[1]),
    .busy            (freelist_busy[1])
  );

  wou_freelist u_freelist2 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[2]),
    .reserve_lines   (reserve_lines[2]),
    .reserve_first   (reserve_first[2]),
    .reserve_barrier (reserve_entry[2]),
    .free_valid      (free_valid[2]),
    .free_line       (free_line[2]),
    .line_valid      (bank_line_valid[2]),
    .line            (bank_line[2]),
    .capture_valid   (capture_valid[2]),
    .capture_barrier (capture_entry[2]),
    .capture_line    (capture_line[2]),
    .lines_avail     (lines_avail[2]),
    .records         (line_records[2]),
    .busy            (freelist_busy[2])
  );

  wou_freelist u_freelist3 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[3]),
    .reserve_lines   (reserve_lines[3]),
    .reserve_first   (reserve_first[3]),
    .reserve_barrier (reserve_entry[3]),
    .free_valid      (free_valid[3]),
    .free_line       (free_line[3]),
    .line_valid      (bank_line_valid[3]),
    .line            (bank_line[3]),
    .capture_valid   (capture_valid[3]),
    .capture_barrier (capture_entry[3]),
    .capture_line    (capture_line[3]),
    .lines_avail     (lines_avail[3]),
    .records         (line_records[3]),
    .busy            (freelist_busy[3])
  );

  wou_freelist u_freelist4 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[4]),
    .reserve_lines   (reserve_lines[4]),
    .reserve_first   (reserve_first[4]),
    .reserve_barrier (reserve_entry[4]),
    .free_valid      (free_valid[4]),
    .free_line       (free_line[4]),
    .line_valid      (bank_line_valid[4]),
    .line            (bank_line[4]),
    .capture_valid   (capture_valid[4]),
    .capture_barrier (capture_entry[4]),
    .capture_line    (capture_line[4]),
    .lines_avail     (lines_avail[4]),
    .records         (line_records[4]),
    .busy            (freelist_busy[4])
  );

  wou_freelist u_freelist5 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[5]),
    .reserve_lines   (reserve_lines[5]),
    .reserve_first   (reserve_first[5]),
    .reserve_barrier (reserve_entry[5]),
    .free_valid      (free_valid[5]),
    .free_line       (free_line[5]),
    .line_valid      (bank_line_valid[5]),
    .line            (bank_line[5]),
    .capture_valid   (capture_valid[5]),
    .capture_barrier (capture_entry[5]),
    .capture_line    (capture_line[5]),
    .lines_avail     (lines_avail[5]),
    .records         (line_records[5]),
    .busy            (freelist_busy[5])
  );

  wou_freelist u_freelist6 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[6]),
    .reserve_lines   (reserve_lines[6]),
    .reserve_first   (reserve_first[6]),
    .reserve_barrier (reserve_entry[6]),
    .free_valid      (free_valid[6]),
    .free_line       (free_line[6]),
    .line_valid      (bank_line_valid[6]),
    .line            (bank_line[6]),
    .capture_valid   (capture_valid[6]),
    .capture_barrier (capture_entry[6]),
    .capture_line    (capture_line[6]),
    .lines_avail     (lines_avail[6]),
    .records         (line_records[6]),
    .busy            (freelist_busy[6])
  );

  wou_freelist u_freelist7 (
    .clk             (mclk),
    .rst_n           (mrst_sync_n),
    .reserve_valid   (reserve_valid[7]),
    .reserve_lines   (reserve_lines[7]),
    .reserve_first   (reserve_first[7]),
    .reserve_barrier (reserve_entry[7]),
    .free_valid      (free_valid[7]),
    .free_line       (free_line[7]),
    .line_valid      (bank_line_valid[7]),
    .line            (bank_line[7]),
    .capture_valid   (capture_valid[7]),
    .capture_barrier (capture_entry[7]),
    .capture_line    (capture_line[7]),
    .lines_avail     (lines_avail[7]),
    .records         (line_records[7]),
    .busy            (freelist_busy[7])
  );

  // BANK CONTROLLERS
  wou_bankctl u_bankctl0 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[0]),
    .park_line     (bank_wline[0]),
    .park_beat     (bank_wbeat[0]),
    .park_ack      (bank_wack[0]),
    .park_nack     (bank_wnack[0]),
    .drain_valid   (bank_rvalid[0]),
    .drain_line    (bank_rline[0]),
    .drain_beat    (bank_rbeat[0]),
    .drain_free    (bank_rfree[0]),
    .release_read  (release_read[0]),
    .release_line  (release_line[0]),
    .macro_enable  (macro_enable[0]),
    .macro_write   (macro_write[0]),
    .macro_address (macro_address[0]),
    .read_valid    (bank_rdata_valid[0]),
    .read_release  (bank_rdata_rel[0]),
    .free_valid    (free_valid[0]),
    .free_line     (free_line[0]),
    .busy          (bankctl_busy[0])
  );

  wou_bankctl u_bankctl1 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[1]),
    .park_line     (bank_wline[1]),
    .park_beat     (bank_wbeat[1]),
    .park_ack      (bank_wack[1]),
    .park_nack     (bank_wnack[1]),
    .drain_valid   (bank_rvalid[1]),
    .drain_line    (bank_rline[1]),
    .drain_beat    (bank_rbeat[1]),
    .drain_free    (bank_rfree[1]),
    .release_read  (release_read[1]),
    .release_line  (release_line[1]),
    .macro_enable  (macro_enable[1]),
    .macro_write   (macro_write[1]),
    .macro_address (macro_address[1]),
    .read_valid    (bank_rdata_valid[1]),
    .read_release  (bank_rdata_rel[1]),
    .free_valid    (free_valid[1]),
    .free_line     (free_line[1]),
    .busy          (bankctl_busy[1])
  );

  wou_bankctl u_bankctl2 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[2]),
    .park_line     (bank_wline[2]),
    .park_beat     (bank_wbeat[2]),
    .park_ack      (bank_wack[2]),
    .park_nack     (bank_wnack[2]),
    .drain_valid   (bank_rvalid[2]),
    .drain_line    (bank_rline[2]),
    .drain_beat    (bank_rbeat[2]),
    .drain_free    (bank_rfree[2]),
    .release_read  (release_read[2]),
    .release_line  (release_line[2]),
    .macro_enable  (macro_enable[2]),
    .macro_write   (macro_write[2]),
    .macro_address (macro_address[2]),
    .read_valid    (bank_rdata_valid[2]),
    .read_release  (bank_rdata_rel[2]),
    .free_valid    (free_valid[2]),
    .free_line     (free_line[2]),
    .busy          (bankctl_busy[2])
  );

  wou_bankctl u_bankctl3 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[3]),
    .park_line     (bank_wline[3]),
    .park_beat     (bank_wbeat[3]),
    .park_ack      (bank_wack[3]),
    .park_nack     (bank_wnack[3]),
    .drain_valid   (bank_rvalid[3]),
    .drain_line    (bank_rline[3]),
    .drain_beat    (bank_rbeat[3]),
    .drain_free    (bank_rfree[3]),
    .release_read  (release_read[3]),
    .release_line  (release_line[3]),
    .macro_enable  (macro_enable[3]),
    .macro_write   (macro_write[3]),
    .macro_address (macro_address[3]),
    .read_valid    (bank_rdata_valid[3]),
    .read_release  (bank_rdata_rel[3]),
    .free_valid    (free_valid[3]),
    .free_line     (free_line[3]),
    .busy          (bankctl_busy[3])
  );

  wou_bankctl u_bankctl4 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[4]),
    .park_line     (bank_wline[4]),
    .park_beat     (bank_wbeat[4]),
    .park_ack      (bank_wack[4]),
    .park_nack     (bank_wnack[4]),
    .drain_valid   (bank_rvalid[4]),
    .drain_line    (bank_rline[4]),
    .drain_beat    (bank_rbeat[4]),
    .drain_free    (bank_rfree[4]),
    .release_read  (release_read[4]),
    .release_line  (release_line[4]),
    .macro_enable  (macro_enable[4]),
    .macro_write   (macro_write[4]),
    .macro_address (macro_address[4]),
    .read_valid    (bank_rdata_valid[4]),
    .read_release  (bank_rdata_rel[4]),
    .free_valid    (free_valid[4]),
    .free_line     (free_line[4]),
    .busy          (bankctl_busy[4])
  );

  wou_bankctl u_bankctl5 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[5]),
    .park_line     (bank_wline[5]),
    .park_beat     (bank_wbeat[5]),
    .park_ack      (bank_wack[5]),
    .park_nack     (bank_wnack[5]),
    .drain_valid   (bank_rvalid[5]),
    .drain_line    (bank_rline[5]),
    .drain_beat    (bank_rbeat[5]),
    .drain_free    (bank_rfree[5]),
    .release_read  (release_read[5]),
    .release_line  (release_line[5]),
    .macro_enable  (macro_enable[5]),
    .macro_write   (macro_write[5]),
    .macro_address (macro_address[5]),
    .read_valid    (bank_rdata_valid[5]),
    .read_release  (bank_rdata_rel[5]),
    .free_valid    (free_valid[5]),
    .free_line     (free_line[5]),
    .busy          (bankctl_busy[5])
  );

  wou_bankctl u_bankctl6 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[6]),
    .park_line     (bank_wline[6]),
    .park_beat     (bank_wbeat[6]),
    .park_ack      (bank_wack[6]),
    .park_nack     (bank_wnack[6]),
    .drain_valid   (bank_rvalid[6]),
    .drain_line    (bank_rline[6]),
    .drain_beat    (bank_rbeat[6]),
    .drain_free    (bank_rfree[6]),
    .release_read  (release_read[6]),
    .release_line  (release_line[6]),
    .macro_enable  (macro_enable[6]),
    .macro_write   (macro_write[6]),
    .macro_address (macro_address[6]),
    .read_valid    (bank_rdata_valid[6]),
    .read_release  (bank_rdata_rel[6]),
    .free_valid    (free_valid[6]),
    .free_line     (free_line[6]),
    .busy          (bankctl_busy[6])
  );

  wou_bankctl u_bankctl7 (
    .clk           (mclk),
    .rst_n         (mrst_sync_n),
    .park_valid    (bank_wvalid[7]),
    .park_line     (bank_wline[7]),
    .park_beat     (bank_wbeat[7]),
    .park_ack      (bank_wack[7]),
    .park_nack     (bank_wnack[7]),
    .drain_valid   (bank_rvalid[7]),
    .drain_line    (bank_rline[7]),
    .drain_beat    (bank_rbeat[7]),
    .drain_free    (bank_rfree[7]),
    .release_read  (release_read[7]),
    .release_line  (release_line[7]),
    .macro_enable  (macro_enable[7]),
    .macro_write   (macro_write[7]),
    .macro_address (macro_address[7]),
    .read_valid    (bank_rdata_valid[7]),
    .read_release  (bank_rdata_rel[7]),
    .free_valid    (free_valid[7]),
    .free_line     (free_line[7]),
    .busy          (bankctl_busy[7])
  );

  // APB REGISTERS
  wou_apb u_apb (
    .pclk        (pclk),
    .prst_n      (prst_sync_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .mclk        (mclk),
    .mrst_n      (mrst_sync_n),
    .prst_m_n    (prst_mclk_n),
    .err_aw      (ord_err_aw),
    .err_strb    (ord_err_strb),
    .gate_ctrl   (gate_ctrl),
    .gate_idle   (gate_idle),
    .gate_status (gate_closed)
  );

  // GATE CONTROLLERS
  wou_clkctl u_clkctl (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .gate_busy      (gate_busy),
    .gate_sleep_ack (gate_sleep_ack),
    .gate_wake      (gate_wake),
    .gate_sleep     (gate_sleep),
    .pending        (order_busy | barrier_busy | freelist_busy | bankctl_busy),
    .nclk_reset     (!nrst_mclk_n),
    .force_open     (gate_ctrl),
    .idle_limit     (gate_idle),
    .gate_closed    (gate_closed),
    .gate_enable    (gate_enable)
  );

  // CHANNEL PARTITIONS
  // No parameter is passed, because the hold-queue depth and the credits of wou_order both come from wou_pkg.
  wou_chan u_chan0 (
    .mclk             (chan_mclk[0]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .axi_awvalid      (axi0_awvalid),
    .axi_awready      (axi0_awready),
    .axi_awid         (axi0_awid),
    .axi_awaddr       (axi0_awaddr),
    .axi_awlen        (axi0_awlen),
    .axi_awsize       (axi0_awsize),
    .axi_awburst      (axi0_awburst),
    .axi_awuser       (axi0_awuser),
    .axi_wvalid       (axi0_wvalid),
    .axi_wready       (axi0_wready),
    .axi_wdata        (axi0_wdata),
    .axi_wstrb        (axi0_wstrb),
    .axi_wlast        (axi0_wlast),
    .axi_bvalid       (axi0_bvalid),
    .axi_bready       (axi0_bready),
    .axi_bid          (axi0_bid),
    .axi_bresp        (axi0_bresp),
    .ddr_wvalid       (ddr0_wvalid),
    .ddr_wready       (ddr0_wready),
    .ddr_waddr        (ddr0_waddr),
    .ddr_wdata        (ddr0_wdata),
    .ddr_wstrb        (ddr0_wstrb),
    .ddr_wlast        (ddr0_wlast),
    .ddr_wtag         (ddr0_wtag),
    .ddr_ackvalid     (ddr0_ackvalid),
    .ddr_acktag       (ddr0_acktag),
    .ord_req_valid    (ord_req_valid[0]),
    .ord_req_stream   (ord_req_stream[0]),
    .ord_req_seq      (ord_req_seq[0]),
    .ord_req_beats    (ord_req_beats[0]),
    .ord_req_null     (ord_req_null[0]),
    .ord_gnt_valid    (ord_gnt_valid[0]),
    .ord_gnt_park     (ord_gnt_park[0]),
    .ord_gnt_barrier  (ord_gnt_barrier[0]),
    .ord_gnt_first    (ord_gnt_first[0]),
    .ord_rel_valid    (ord_rel_valid[0]),
    .ord_rel_barrier  (ord_rel_barrier[0]),
    .ord_rel_read     (ord_rel_read[0]),
    .ord_zero_valid   (ord_zero_valid[0]),
    .ord_zero_stream  (ord_zero_stream[0]),
    .ord_full_valid   (ord_full_valid[0]),
    .ord_full_barrier (ord_full_barrier[0]),
    .ord_hq_free      (ord_hq_free[0]),
    .ord_dr_free      (ord_dr_free[0]),
    .ord_err_aw       (ord_err_aw[0]),
    .ord_err_strb     (ord_err_strb[0]),
    .bank_line_valid  (bank_line_valid[0]),
    .bank_line        (bank_line[0]),
    .bank_wvalid      (bank_wvalid[0]),
    .bank_wline       (bank_wline[0]),
    .bank_wbeat       (bank_wbeat[0]),
    .bank_wdata       (bank_wdata[0]),
    .bank_wack        (bank_wack[0]),
    .bank_wnack       (bank_wnack[0]),
    .bank_rvalid      (bank_rvalid[0]),
    .bank_rline       (bank_rline[0]),
    .bank_rbeat       (bank_rbeat[0]),
    .bank_rfree       (bank_rfree[0]),
    .bank_rdata       (bank_rdata[0]),
    .bank_rdata_valid (bank_rdata_valid[0]),
    .bank_rdata_rel   (bank_rdata_rel[0]),
    .gate_busy        (gate_busy[0]),
    .gate_sleep_ack   (gate_sleep_ack[0]),
    .gate_sleep       (gate_sleep[0]),
    .gate_wake        (gate_wake[0])
  );

  wou_chan u_chan1 (
    .mclk             (chan_mclk[1]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .axi_awvalid      (axi1_awvalid),
    .axi_awready      (axi1_awready),
    .axi_awid         (axi1_awid),
    .axi_awaddr       (axi1_awaddr),
    .axi_awlen        (axi1_awlen),
    .axi_awsize       (axi1_awsize),
    .axi_awburst      (axi1_awburst),
    .axi_awuser       (axi1_awuser),
    .axi_wvalid       (axi1_wvalid),
    .axi_wready       (axi1_wready),
    .axi_wdata        (axi1_wdata),
    .axi_wstrb        (axi1_wstrb),
    .axi_wlast        (axi1_wlast),
    .axi_bvalid       (axi1_bvalid),
    .axi_bready       (axi1_bready),
    .axi_bid          (axi1_bid),
    .axi_bresp        (axi1_bresp),
    .ddr_wvalid       (ddr1_wvalid),
    .ddr_wready       (ddr1_wready),
    .ddr_waddr        (ddr1_waddr),
    .ddr_wdata        (ddr1_wdata),
    .ddr_wstrb        (ddr1_wstrb),
    .ddr_wlast        (ddr1_wlast),
    .ddr_wtag         (ddr1_wtag),
    .ddr_ackvalid     (ddr1_ackvalid),
    .ddr_acktag       (ddr1_acktag),
    .ord_req_valid    (ord_req_valid[1]),
    .ord_req_stream   (ord_req_stream[1]),
    .ord_req_seq      (ord_req_seq[1]),
    .ord_req_beats    (ord_req_beats[1]),
    .ord_req_null     (ord_req_null[1]),
    .ord_gnt_valid    (ord_gnt_valid[1]),
    .ord_gnt_park     (ord_gnt_park[1]),
    .ord_gnt_barrier  (ord_gnt_barrier[1]),
    .ord_gnt_first    (ord_gnt_first[1]),
    .ord_rel_valid    (ord_rel_valid[1]),
    .ord_rel_barrier  (ord_rel_barrier[1]),
    .ord_rel_read     (ord_rel_read[1]),
    .ord_zero_valid   (ord_zero_valid[1]),
    .ord_zero_stream  (ord_zero_stream[1]),
    .ord_full_valid   (ord_full_valid[1]),
    .ord_full_barrier (ord_full_barrier[1]),
    .ord_hq_free      (ord_hq_free[1]),
    .ord_dr_free      (ord_dr_free[1]),
    .ord_err_aw       (ord_err_aw[1]),
    .ord_err_strb     (ord_err_strb[1]),
    .bank_line_valid  (bank_line_valid[1]),
    .bank_line        (bank_line[1]),
    .bank_wvalid      (bank_wvalid[1]),
    .bank_wline       (bank_wline[1]),
    .bank_wbeat       (bank_wbeat[1]),
    .bank_wdata       (bank_wdata[1]),
    .bank_wack        (bank_wack[1]),
    .bank_wnack       (bank_wnack[1]),
    .bank_rvalid      (bank_rvalid[1]),
    .bank_rline       (bank_rline[1]),
    .bank_rbeat       (bank_rbeat[1]),
    .bank_rfree       (bank_rfree[1]),
    .bank_rdata       (bank_rdata[1]),
    .bank_rdata_valid (bank_rdata_valid[1]),
    .bank_rdata_rel   (bank_rdata_rel[1]),
    .gate_busy        (gate_busy[1]),
    .gate_sleep_ack   (gate_sleep_ack[1]),
    .gate_sleep       (gate_sleep[1]),
    .gate_wake        (gate_wake[1])
  );

  wou_chan u_chan2 (
    .mclk             (chan_mclk[2]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .axi_awvalid      (axi2_awvalid),
    .axi_awready      (axi2_awready),
    .axi_awid         (axi2_awid),
    .axi_awaddr       (axi2_awaddr),
    .axi_awlen        (axi2_awlen),
    .axi_awsize       (axi2_awsize),
    .axi_awburst      (axi2_awburst),
    .axi_awuser       (axi2_awuser),
    .axi_wvalid       (axi2_wvalid),
    .axi_wready       (axi2_wready),
    .axi_wdata        (axi2_wdata),
    .axi_wstrb        (axi2_wstrb),
    .axi_wlast        (axi2_wlast),
    .axi_bvalid       (axi2_bvalid),
    .axi_bready       (axi2_bready),
    .axi_bid          (axi2_bid),
    .axi_bresp        (axi2_bresp),
    .ddr_wvalid       (ddr2_wvalid),
    .ddr_wready       (ddr2_wready),
    .ddr_waddr        (ddr2_waddr),
    .ddr_wdata        (ddr2_wdata),
    .ddr_wstrb        (ddr2_wstrb),
    .ddr_wlast        (ddr2_wlast),
    .ddr_wtag         (ddr2_wtag),
    .ddr_ackvalid     (ddr2_ackvalid),
    .ddr_acktag       (ddr2_acktag),
    .ord_req_valid    (ord_req_valid[2]),
    .ord_req_stream   (ord_req_stream[2]),
    .ord_req_seq      (ord_req_seq[2]),
    .ord_req_beats    (ord_req_beats[2]),
    .ord_req_null     (ord_req_null[2]),
    .ord_gnt_valid    (ord_gnt_valid[2]),
    .ord_gnt_park     (ord_gnt_park[2]),
    .ord_gnt_barrier  (ord_gnt_barrier[2]),
    .ord_gnt_first    (ord_gnt_first[2]),
    .ord_rel_valid    (ord_rel_valid[2]),
    .ord_rel_barrier  (ord_rel_barrier[2]),
    .ord_rel_read     (ord_rel_read[2]),
    .ord_zero_valid   (ord_zero_valid[2]),
    .ord_zero_stream  (ord_zero_stream[2]),
    .ord_full_valid   (ord_full_valid[2]),
    .ord_full_barrier (ord_full_barrier[2]),
    .ord_hq_free      (ord_hq_free[2]),
    .ord_dr_free      (ord_dr_free[2]),
    .ord_err_aw       (ord_err_aw[2]),
    .ord_err_strb     (ord_err_strb[2]),
    .bank_line_valid  (bank_line_valid[2]),
    .bank_line        (bank_line[2]),
    .bank_wvalid      (bank_wvalid[2]),
    .bank_wline       (bank_wline[2]),
    .bank_wbeat       (bank_wbeat[2]),
    .bank_wdata       (bank_wdata[2]),
    .bank_wack        (bank_wack[2]),
    .bank_wnack       (bank_wnack[2]),
    .bank_rvalid      (bank_rvalid[2]),
    .bank_rline       (bank_rline[2]),
    .bank_rbeat       (bank_rbeat[2]),
    .bank_rfree       (bank_rfree[2]),
    .bank_rdata       (bank_rdata[2]),
    .bank_rdata_valid (bank_rdata_valid[2]),
    .bank_rdata_rel   (bank_rdata_rel[2]),
    .gate_busy        (gate_busy[2]),
    .gate_sleep_ack   (gate_sleep_ack[2]),
    .gate_sleep       (gate_sleep[2]),
    .gate_wake        (gate_wake[2])
  );

  wou_chan u_chan3 (
    .mclk             (chan_mclk[3]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .axi_awvalid      (axi3_awvalid),
    .axi_awready      (axi3_awready),
    .axi_awid         (axi3_awid),
    .axi_awaddr       (axi3_awaddr),
    .axi_awlen        (axi3_awlen),
    .axi_awsize       (axi3_awsize),
    .axi_awburst      (axi3_awburst),
    .axi_awuser       (axi3_awuser),
    .axi_wvalid       (axi3_wvalid),
    .axi_wready       (axi3_wready),
    .axi_wdata        (axi3_wdata),
    .axi_wstrb        (axi3_wstrb),
    .axi_wlast        (axi3_wlast),
    .axi_bvalid       (axi3_bvalid),
    .axi_bready       (axi3_bready),
    .axi_bid          (axi3_bid),
    .axi_bresp        (axi3_bresp),
    .ddr_wvalid       (ddr3_wvalid),
    .ddr_wready       (ddr3_wready),
    .ddr_waddr        (ddr3_waddr),
    .ddr_wdata        (ddr3_wdata),
    .ddr_wstrb        (ddr3_wstrb),
    .ddr_wlast        (ddr3_wlast),
    .ddr_wtag         (ddr3_wtag),
    .ddr_ackvalid     (ddr3_ackvalid),
    .ddr_acktag       (ddr3_acktag),
    .ord_req_valid    (ord_req_valid[3]),
    .ord_req_stream   (ord_req_stream[3]),
    .ord_req_seq      (ord_req_seq[3]),
    .ord_req_beats    (ord_req_beats[3]),
    .ord_req_null     (ord_req_null[3]),
    .ord_gnt_valid    (ord_gnt_valid[3]),
    .ord_gnt_park     (ord_gnt_park[3]),
    .ord_gnt_barrier  (ord_gnt_barrier[3]),
    .ord_gnt_first    (ord_gnt_first[3]),
    .ord_rel_valid    (ord_rel_valid[3]),
    .ord_rel_barrier  (ord_rel_barrier[3]),
    .ord_rel_read     (ord_rel_read[3]),
    .ord_zero_valid   (ord_zero_valid[3]),
    .ord_zero_stream  (ord_zero_stream[3]),
    .ord_full_valid   (ord_full_valid[3]),
    .ord_full_barrier (ord_full_barrier[3]),
    .ord_hq_free      (ord_hq_free[3]),
    .ord_dr_free      (ord_dr_free[3]),
    .ord_err_aw       (ord_err_aw[3]),
    .ord_err_strb     (ord_err_strb[3]),
    .bank_line_valid  (bank_line_valid[3]),
    .bank_line        (bank_line[3]),
    .bank_wvalid      (bank_wvalid[3]),
    .bank_wline       (bank_wline[3]),
    .bank_wbeat       (bank_wbeat[3]),
    .bank_wdata       (bank_wdata[3]),
    .bank_wack        (bank_wack[3]),
    .bank_wnack       (bank_wnack[3]),
    .bank_rvalid      (bank_rvalid[3]),
    .bank_rline       (bank_rline[3]),
    .bank_rbeat       (bank_rbeat[3]),
    .bank_rfree       (bank_rfree[3]),
    .bank_rdata       (bank_rdata[3]),
    .bank_rdata_valid (bank_rdata_valid[3]),
    .bank_rdata_rel   (bank_rdata_rel[3]),
    .gate_busy        (gate_busy[3]),
    .gate_sleep_ack   (gate_sleep_ack[3]),
    .gate_sleep       (gate_sleep[3]),
    .gate_wake        (gate_wake[3])
  );

  wou_chan u_chan4 (
    .mclk             (chan_mclk[4]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32]),
    .axi_awvalid      (axi4_awvalid),
    .axi_awready      (axi4_awready),
    .axi_awid         (axi4_awid),
    .axi_awaddr       (axi4_awaddr),
    .axi_awlen        (axi4_awlen),
    .axi_awsize       (axi4_awsize),
    .axi_awburst      (axi4_awburst),
    .axi_awuser       (axi4_awuser),
    .axi_wvalid       (axi4_wvalid),
    .axi_wready       (axi4_wready),
    .axi_wdata        (axi4_wdata),
    .axi_wstrb        (axi4_wstrb),
    .axi_wlast        (axi4_wlast),
    .axi_bvalid       (axi4_bvalid),
    .axi_bready       (axi4_bready),
    .axi_bid          (axi4_bid),
    .axi_bresp        (axi4_bresp),
    .ddr_wvalid       (ddr4_wvalid),
    .ddr_wready       (ddr4_wready),
    .ddr_waddr        (ddr4_waddr),
    .ddr_wdata        (ddr4_wdata),
    .ddr_wstrb        (ddr4_wstrb),
    .ddr_wlast        (ddr4_wlast),
    .ddr_wtag         (ddr4_wtag),
    .ddr_ackvalid     (ddr4_ackvalid),
    .ddr_acktag       (ddr4_acktag),
    .ord_req_valid    (ord_req_valid[4]),
    .ord_req_stream   (ord_req_stream[4]),
    .ord_req_seq      (ord_req_seq[4]),
    .ord_req_beats    (ord_req_beats[4]),
    .ord_req_null     (ord_req_null[4]),
    .ord_gnt_valid    (ord_gnt_valid[4]),
    .ord_gnt_park     (ord_gnt_park[4]),
    .ord_gnt_barrier  (ord_gnt_barrier[4]),
    .ord_gnt_first    (ord_gnt_first[4]),
    .ord_rel_valid    (ord_rel_valid[4]),
    .ord_rel_barrier  (ord_rel_barrier[4]),
    .ord_rel_read     (ord_rel_read[4]),
    .ord_zero_valid   (ord_zero_valid[4]),
    .ord_zero_stream  (ord_zero_stream[4]),
    .ord_full_valid   (ord_full_valid[4]),
    .ord_full_barrier (ord_full_barrier[4]),
    .ord_hq_free      (ord_hq_free[4]),
    .ord_dr_free      (ord_dr_free[4]),
    .ord_err_aw       (ord_err_aw[4]),
    .ord_err_strb     (ord_err_strb[4]),
    .bank_line_valid  (bank_line_valid[4]),
    .bank_line        (bank_line[4]),
    .bank_wvalid      (bank_wvalid[4]),
    .bank_wline       (bank_wline[4]),
    .bank_wbeat       (bank_wbeat[4]),
    .bank_wdata       (bank_wdata[4]),
    .bank_wack        (bank_wack[4]),
    .bank_wnack       (bank_wnack[4]),
    .bank_rvalid      (bank_rvalid[4]),
    .bank_rline       (bank_rline[4]),
    .bank_rbeat       (bank_rbeat[4]),
    .bank_rfree       (bank_rfree[4]),
    .bank_rdata       (bank_rdata[4]),
    .bank_rdata_valid (bank_rdata_valid[4]),
    .bank_rdata_rel   (bank_rdata_rel[4]),
    .gate_busy        (gate_busy[4]),
    .gate_sleep_ack   (gate_sleep_ack[4]),
    .gate_sleep       (gate_sleep[4]),
    .gate_wake        (gate_wake[4])
  );

  wou_chan u_chan5 (
    .mclk             (chan_mclk[5]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40]),
    .axi_awvalid      (axi5_awvalid),
    .axi_awready      (axi5_awready),
    .axi_awid         (axi5_awid),
    .axi_awaddr       (axi5_awaddr),
    .axi_awlen        (axi5_awlen),
    .axi_awsize       (axi5_awsize),
    .axi_awburst      (axi5_awburst),
    .axi_awuser       (axi5_awuser),
    .axi_wvalid       (axi5_wvalid),
    .axi_wready       (axi5_wready),
    .axi_wdata        (axi5_wdata),
    .axi_wstrb        (axi5_wstrb),
    .axi_wlast        (axi5_wlast),
    .axi_bvalid       (axi5_bvalid),
    .axi_bready       (axi5_bready),
    .axi_bid          (axi5_bid),
    .axi_bresp        (axi5_bresp),
    .ddr_wvalid       (ddr5_wvalid),
    .ddr_wready       (ddr5_wready),
    .ddr_waddr        (ddr5_waddr),
    .ddr_wdata        (ddr5_wdata),
    .ddr_wstrb        (ddr5_wstrb),
    .ddr_wlast        (ddr5_wlast),
    .ddr_wtag         (ddr5_wtag),
    .ddr_ackvalid     (ddr5_ackvalid),
    .ddr_acktag       (ddr5_acktag),
    .ord_req_valid    (ord_req_valid[5]),
    .ord_req_stream   (ord_req_stream[5]),
    .ord_req_seq      (ord_req_seq[5]),
    .ord_req_beats    (ord_req_beats[5]),
    .ord_req_null     (ord_req_null[5]),
    .ord_gnt_valid    (ord_gnt_valid[5]),
    .ord_gnt_park     (ord_gnt_park[5]),
    .ord_gnt_barrier  (ord_gnt_barrier[5]),
    .ord_gnt_first    (ord_gnt_first[5]),
    .ord_rel_valid    (ord_rel_valid[5]),
    .ord_rel_barrier  (ord_rel_barrier[5]),
    .ord_rel_read     (ord_rel_read[5]),
    .ord_zero_valid   (ord_zero_valid[5]),
    .ord_zero_stream  (ord_zero_stream[5]),
    .ord_full_valid   (ord_full_valid[5]),
    .ord_full_barrier (ord_full_barrier[5]),
    .ord_hq_free      (ord_hq_free[5]),
    .ord_dr_free      (ord_dr_free[5]),
    .ord_err_aw       (ord_err_aw[5]),
    .ord_err_strb     (ord_err_strb[5]),
    .bank_line_valid  (bank_line_valid[5]),
    .bank_line        (bank_line[5]),
    .bank_wvalid      (bank_wvalid[5]),
    .bank_wline       (bank_wline[5]),
    .bank_wbeat       (bank_wbeat[5]),
    .bank_wdata       (bank_wdata[5]),
    .bank_wack        (bank_wack[5]),
    .bank_wnack       (bank_wnack[5]),
    .bank_rvalid      (bank_rvalid[5]),
    .bank_rline       (bank_rline[5]),
    .bank_rbeat       (bank_rbeat[5]),
    .bank_rfree       (bank_rfree[5]),
    .bank_rdata       (bank_rdata[5]),
    .bank_rdata_valid (bank_rdata_valid[5]),
    .bank_rdata_rel   (bank_rdata_rel[5]),
    .gate_busy        (gate_busy[5]),
    .gate_sleep_ack   (gate_sleep_ack[5]),
    .gate_sleep       (gate_sleep[5]),
    .gate_wake        (gate_wake[5])
  );

  wou_chan u_chan6 (
    .mclk             (chan_mclk[6]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48]),
    .axi_awvalid      (axi6_awvalid),
    .axi_awready      (axi6_awready),
    .axi_awid         (axi6_awid),
    .axi_awaddr       (axi6_awaddr),
    .axi_awlen        (axi6_awlen),
    .axi_awsize       (axi6_awsize),
    .axi_awburst      (axi6_awburst),
    .axi_awuser       (axi6_awuser),
    .axi_wvalid       (axi6_wvalid),
    .axi_wready       (axi6_wready),
    .axi_wdata        (axi6_wdata),
    .axi_wstrb        (axi6_wstrb),
    .axi_wlast        (axi6_wlast),
    .axi_bvalid       (axi6_bvalid),
    .axi_bready       (axi6_bready),
    .axi_bid          (axi6_bid),
    .axi_bresp        (axi6_bresp),
    .ddr_wvalid       (ddr6_wvalid),
    .ddr_wready       (ddr6_wready),
    .ddr_waddr        (ddr6_waddr),
    .ddr_wdata        (ddr6_wdata),
    .ddr_wstrb        (ddr6_wstrb),
    .ddr_wlast        (ddr6_wlast),
    .ddr_wtag         (ddr6_wtag),
    .ddr_ackvalid     (ddr6_ackvalid),
    .ddr_acktag       (ddr6_acktag),
    .ord_req_valid    (ord_req_valid[6]),
    .ord_req_stream   (ord_req_stream[6]),
    .ord_req_seq      (ord_req_seq[6]),
    .ord_req_beats    (ord_req_beats[6]),
    .ord_req_null     (ord_req_null[6]),
    .ord_gnt_valid    (ord_gnt_valid[6]),
    .ord_gnt_park     (ord_gnt_park[6]),
    .ord_gnt_barrier  (ord_gnt_barrier[6]),
    .ord_gnt_first    (ord_gnt_first[6]),
    .ord_rel_valid    (ord_rel_valid[6]),
    .ord_rel_barrier  (ord_rel_barrier[6]),
    .ord_rel_read     (ord_rel_read[6]),
    .ord_zero_valid   (ord_zero_valid[6]),
    .ord_zero_stream  (ord_zero_stream[6]),
    .ord_full_valid   (ord_full_valid[6]),
    .ord_full_barrier (ord_full_barrier[6]),
    .ord_hq_free      (ord_hq_free[6]),
    .ord_dr_free      (ord_dr_free[6]),
    .ord_err_aw       (ord_err_aw[6]),
    .ord_err_strb     (ord_err_strb[6]),
    .bank_line_valid  (bank_line_valid[6]),
    .bank_line        (bank_line[6]),
    .bank_wvalid      (bank_wvalid[6]),
    .bank_wline       (bank_wline[6]),
    .bank_wbeat       (bank_wbeat[6]),
    .bank_wdata       (bank_wdata[6]),
    .bank_wack        (bank_wack[6]),
    .bank_wnack       (bank_wnack[6]),
    .bank_rvalid      (bank_rvalid[6]),
    .bank_rline       (bank_rline[6]),
    .bank_rbeat       (bank_rbeat[6]),
    .bank_rfree       (bank_rfree[6]),
    .bank_rdata       (bank_rdata[6]),
    .bank_rdata_valid (bank_rdata_valid[6]),
    .bank_rdata_rel   (bank_rdata_rel[6]),
    .gate_busy        (gate_busy[6]),
    .gate_sleep_ack   (gate_sleep_ack[6]),
    .gate_sleep       (gate_sleep[6]),
    .gate_wake        (gate_wake[6])
  );

  wou_chan u_chan7 (
    .mclk             (chan_mclk[7]),
    .nclk             (nclk),
    .mrst_n           (mrst_n),
    .nrst_n           (nrst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56]),
    .axi_awvalid      (axi7_awvalid),
    .axi_awready      (axi7_awready),
    .axi_awid         (axi7_awid),
    .axi_awaddr       (axi7_awaddr),
    .axi_awlen        (axi7_awlen),
    .axi_awsize       (axi7_awsize),
    .axi_awburst      (axi7_awburst),
    .axi_awuser       (axi7_awuser),
    .axi_wvalid       (axi7_wvalid),
    .axi_wready       (axi7_wready),
    .axi_wdata        (axi7_wdata),
    .axi_wstrb        (axi7_wstrb),
    .axi_wlast        (axi7_wlast),
    .axi_bvalid       (axi7_bvalid),
    .axi_bready       (axi7_bready),
    .axi_bid          (axi7_bid),
    .axi_bresp        (axi7_bresp),
    .ddr_wvalid       (ddr7_wvalid),
    .ddr_wready       (ddr7_wready),
    .ddr_waddr        (ddr7_waddr),
    .ddr_wdata        (ddr7_wdata),
    .ddr_wstrb        (ddr7_wstrb),
    .ddr_wlast        (ddr7_wlast),
    .ddr_wtag         (ddr7_wtag),
    .ddr_ackvalid     (ddr7_ackvalid),
    .ddr_acktag       (ddr7_acktag),
    .ord_req_valid    (ord_req_valid[7]),
    .ord_req_stream   (ord_req_stream[7]),
    .ord_req_seq      (ord_req_seq[7]),
    .ord_req_beats    (ord_req_beats[7]),
    .ord_req_null     (ord_req_null[7]),
    .ord_gnt_valid    (ord_gnt_valid[7]),
    .ord_gnt_park     (ord_gnt_park[7]),
    .ord_gnt_barrier  (ord_gnt_barrier[7]),
    .ord_gnt_first    (ord_gnt_first[7]),
    .ord_rel_valid    (ord_rel_valid[7]),
    .ord_rel_barrier  (ord_rel_barrier[7]),
    .ord_rel_read     (ord_rel_read[7]),
    .ord_zero_valid   (ord_zero_valid[7]),
    .ord_zero_stream  (ord_zero_stream[7]),
    .ord_full_valid   (ord_full_valid[7]),
    .ord_full_barrier (ord_full_barrier[7]),
    .ord_hq_free      (ord_hq_free[7]),
    .ord_dr_free      (ord_dr_free[7]),
    .ord_err_aw       (ord_err_aw[7]),
    .ord_err_strb     (ord_err_strb[7]),
    .bank_line_valid  (bank_line_valid[7]),
    .bank_line        (bank_line[7]),
    .bank_wvalid      (bank_wvalid[7]),
    .bank_wline       (bank_wline[7]),
    .bank_wbeat       (bank_wbeat[7]),
    .bank_wdata       (bank_wdata[7]),
    .bank_wack        (bank_wack[7]),
    .bank_wnack       (bank_wnack[7]),
    .bank_rvalid      (bank_rvalid[7]),
    .bank_rline       (bank_rline[7]),
    .bank_rbeat       (bank_rbeat[7]),
    .bank_rfree       (bank_rfree[7]),
    .bank_rdata       (bank_rdata[7]),
    .bank_rdata_valid (bank_rdata_valid[7]),
    .bank_rdata_rel   (bank_rdata_rel[7]),
    .gate_busy        (gate_busy[7]),
    .gate_sleep_ack   (gate_sleep_ack[7]),
    .gate_sleep       (gate_sleep[7]),
    .gate_wake        (gate_wake[7])
  );

  // REGIONAL CLOCK GATES
  wou_icg u_rgate0 (
    .clk         (mclk),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[0])
  );

  wou_icg u_rgate1 (
    .clk         (mclk),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[1])
  );

  wou_icg u_rgate2 (
    .clk         (mclk),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[2])
  );

  wou_icg u_rgate3 (
    .clk         (mclk),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[3])
  );

  wou_icg u_rgate4 (
    .clk         (mclk),
    .enable      (gate_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[4])
  );

  wou_icg u_rgate5 (
    .clk         (mclk),
    .enable      (gate_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[5])
  );

  wou_icg u_rgate6 (
    .clk         (mclk),
    .enable      (gate_enable[6]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[6])
  );

  wou_icg u_rgate7 (
    .clk         (mclk),
    .enable      (gate_enable[7]),
    .test_enable (test_mode),
    .gated_clk   (chan_mclk[7])
  );

  // BANK MACROS
  // Park data goes from the partition's register straight to the write pins, and read data straight back.
  wou_sram u_bank0_lo (
    .clk        (mclk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (bank_wdata[0][127:0]),
    .read_data  (bank_rdata[0][127:0])
  );

  wou_sram u_bank0_hi (
    .clk        (mclk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (bank_wdata[0][255:128]),
    .read_data  (bank_rdata[0][255:128])
  );

  wou_sram u_bank1_lo (
    .clk        (mclk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (bank_wdata[1][127:0]),
    .read_data  (bank_rdata[1][127:0])
  );

  wou_sram u_bank1_hi (
    .clk        (mclk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (bank_wdata[1][255:128]),
    .read_data  (bank_rdata[1][255:128])
  );

  wou_sram u_bank2_lo (
    .clk        (mclk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (bank_wdata[2][127:0]),
    .read_data  (bank_rdata[2][127:0])
  );

  wou_sram u_bank2_hi (
    .clk        (mclk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (bank_wdata[2][255:128]),
    .read_data  (bank_rdata[2][255:128])
  );

  wou_sram u_bank3_lo (
    .clk        (mclk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (bank_wdata[3][127:0]),
    .read_data  (bank_rdata[3][127:0])
  );

  wou_sram u_bank3_hi (
    .clk        (mclk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (bank_wdata[3][255:128]),
    .read_data  (bank_rdata[3][255:128])
  );

  wou_sram u_bank4_lo (
    .clk        (mclk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (bank_wdata[4][127:0]),
    .read_data  (bank_rdata[4][127:0])
  );

  wou_sram u_bank4_hi (
    .clk        (mclk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (bank_wdata[4][255:128]),
    .read_data  (bank_rdata[4][255:128])
  );

  wou_sram u_bank5_lo (
    .clk        (mclk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (bank_wdata[5][127:0]),
    .read_data  (bank_rdata[5][127:0])
  );

  wou_sram u_bank5_hi (
    .clk        (mclk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (bank_wdata[5][255:128]),
    .read_data  (bank_rdata[5][255:128])
  );

  wou_sram u_bank6_lo (
    .clk        (mclk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (macro_address[6]),
    .write_data (bank_wdata[6][127:0]),
    .read_data  (bank_rdata[6][127:0])
  );

  wou_sram u_bank6_hi (
    .clk        (mclk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (macro_address[6]),
    .write_data (bank_wdata[6][255:128]),
    .read_data  (bank_rdata[6][255:128])
  );

  wou_sram u_bank7_lo (
    .clk        (mclk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (macro_address[7]),
    .write_data (bank_wdata[7][127:0]),
    .read_data  (bank_rdata[7][127:0])
  );

  wou_sram u_bank7_hi (
    .clk        (mclk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (macro_address[7]),
    .write_data (bank_wdata[7][255:128]),
    .read_data  (bank_rdata[7][255:128])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in layout.
  assign scan_out[71:64] = '0;

endmodule
