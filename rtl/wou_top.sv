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
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out,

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

  // FABRIC PORT STAGES TO PARTITIONS
  logic [CHANNELS-1:0]          chan_awvalid;
  logic [CHANNELS-1:0]          chan_awready;
  logic [CHANNELS-1:0][7:0]     chan_awid;
  logic [CHANNELS-1:0][39:0]    chan_awaddr;
  logic [CHANNELS-1:0][7:0]     chan_awlen;
  logic [CHANNELS-1:0][2:0]     chan_awsize;
  logic [CHANNELS-1:0][1:0]     chan_awburst;
  logic [CHANNELS-1:0][13:0]    chan_awuser;
  logic [CHANNELS-1:0]          chan_wvalid;
  logic [CHANNELS-1:0]          chan_wready;
  logic [CHANNELS-1:0][255:0]   chan_wdata;
  logic [CHANNELS-1:0][31:0]    chan_wstrb;
  logic [CHANNELS-1:0]          chan_wlast;
  logic [CHANNELS-1:0]          chan_bvalid;
  logic [CHANNELS-1:0]          chan_bready;
  logic [CHANNELS-1:0][7:0]     chan_bid;
  logic [CHANNELS-1:0][1:0]     chan_bresp;
  logic [CHANNELS-1:0]          chan_nrst_n;
  logic [CHANNELS-1:0]          chan_mrst_n;

  // BANK MACRO CONTROL
  logic [CHANNELS-1:0]        macro_enable;
  logic [CHANNELS-1:0]        macro_write;
  logic [CHANNELS-1:0][7:0]   macro_address;

  // ORDERING LOGIC
  logic [CHANNELS-1:0]        event_valid;
  logic [1:0][CHANNELS-1:0][5:0] event_stream;
  logic [CHANNELS-1:0][5:0]   look_stream;
  logic [CHANNELS-1:0]        look_exists;
  logic [CHANNELS-1:0]        look_link;
  logic [CHANNELS-1:0]        look_open;
  logic [CHANNELS-1:0]        look_here;
  logic [CHANNELS-1:0][4:0]   look_entry;
  logic [CHANNELS-1:0][5:0]   look_behind_stream;
  logic [CHANNELS-1:0]        look_behind_exists;
  logic [CHANNELS-1:0]        look_behind_link;
  logic [CHANNELS-1:0]        look_behind_open;
  logic [CHANNELS-1:0]        look_behind_here;
  logic [CHANNELS-1:0][4:0]   look_behind_entry;
  logic [CHANNELS-1:0]        released_valid;
  logic [CHANNELS-1:0][5:0]   released_stream;
  logic [CHANNELS-1:0]        release_read;
  logic [CHANNELS-1:0][6:0]   release_line;
  logic [CHANNELS-1:0]        released_single;
  logic [CHANNELS-1:0][7:0]   lines_avail;
  logic [CHANNELS-1:0][2:0]   line_records;
  logic [CHANNELS-1:0]        reserve_valid;
  logic [CHANNELS-1:0][2:0]   reserve_lines;
  logic [CHANNELS-1:0]        reserve_first;
  logic [CHANNELS-1:0][4:0]   reserve_entry;
  logic [CHANNELS-1:0]        reserve_single;
  logic [CHANNELS-1:0]        capture_valid;
  logic [CHANNELS-1:0][4:0]   capture_entry;
  logic [CHANNELS-1:0][6:0]   capture_line;
  logic [CHANNELS-1:0]        capture_single;
  logic [CHANNELS-1:0]        free_valid;
  logic [CHANNELS-1:0][6:0]   free_line;
  logic [CHANNELS-1:0]        order_busy;
  logic [CHANNELS-1:0]        barrier_busy;
  logic [CHANNELS-1:0]        freelist_busy;
  logic [CHANNELS-1:0]        bankctl_busy;
  logic [CHANNELS-1:0]        gate_enable;
  logic [1:0]                 new_ready;
  logic [1:0][4:0]            new_entry;
  logic [1:0]                 create_valid;
  logic [1:0][4:0]            create_entry;
  logic [1:0][5:0]            create_stream;
  logic [1:0][2:0]            create_channel;
  logic [1:0]                 create_chained;
  logic [1:0][4:0]            create_prev;
  logic [1:0][5:0]            arm_stream;
  logic [1:0][7:0]            arm_live;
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
    .look_link       (look_link),
    .look_open       (look_open),
    .look_here       (look_here),
    .look_entry      (look_entry),
    .look_behind_stream (look_behind_stream),
    .look_behind_exists (look_behind_exists),
    .look_behind_link   (look_behind_link),
    .look_behind_open   (look_behind_open),
    .look_behind_here   (look_behind_here),
    .look_behind_entry  (look_behind_entry),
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
    .reserve_single  (reserve_single),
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
    .look_link       (look_link),
    .look_open       (look_open),
    .look_here       (look_here),
    .look_entry      (look_entry),
    .look_behind_stream (look_behind_stream),
    .look_behind_exists (look_behind_exists),
    .look_behind_link   (look_behind_link),
    .look_behind_open   (look_behind_open),
    .look_behind_here   (look_behind_here),
    .look_behind_entry  (look_behind_entry),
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
    .capture_single  (capture_single),
    .rel_valid       (ord_rel_valid),
    .rel_barrier     (ord_rel_barrier),
    .rel_read        (ord_rel_read),
    .release_read    (release_read),
    .release_line    (release_line),
    .released_valid  (released_valid),
    .released_stream (released_stream),
    .released_single (released_single),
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
    .reserve_single  (reserve_single[0]),
    .free_valid      (free_valid[0]),
    .free_line       (free_line[0]),
    .line_valid      (bank_line_valid[0]),
    .line            (bank_line[0]),
    .capture_valid   (capture_valid[0]),
    .capture_barrier (capture_entry[0]),
    .capture_line    (capture_line[0]),
    .capture_single  (capture_single[0]),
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
    .reserve_single  (reserve_single[1]),
    .free_valid      (free_valid[1]),
    .free_line       (free_line[1]),
    .line_valid      (bank_line_valid[1]),
    .line            (bank_line[1]),
    .capture_valid   (capture_valid[1]),
    .capture_barrier (capture_entry[1]),
    .capture_line    (capture_line[1]),
    .capture_single  (capture_single[1]),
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
    .reserve_single  (reserve_single[2]),
    .free_valid      (free_valid[2]),
    .free_line       (free_line[2]),
    .line_valid      (bank_line_valid[2]),
    .line            (bank_line[2]),
    .capture_valid   (capture_valid[2]),
    .capture_barrier (capture_entry[2]),
    .capture_line    (capture_line[2]),
    .capture_single  (capture_single[2]),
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
    .reserve_single  (reserve_single[3]),
    .free_valid      (free_valid[3]),
    .free_line       (free_line[3]),
    .line_valid      (bank_line_valid[3]),
    .line            (bank_line[3]),
    .capture_valid   (capture_valid[3]),
    .capture_barrier (capture_entry[3]),
    .capture_line    (capture_line[3]),
    .capture_single  (capture_single[3]),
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
    .reserve_single  (reserve_single[4]),
    .free_valid      (free_valid[4]),
    .free_line       (free_line[4]),
    .line_valid      (bank_line_valid[4]),
    .line            (bank_line[4]),
    .capture_valid   (capture_valid[4]),
    .capture_barrier (capture_entry[4]),
    .capture_line    (capture_line[4]),
    .capture_single  (capture_single[4]),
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
    .reserve_single  (reserve_single[5]),
    .free_valid      (free_valid[5]),
    .free_line       (free_line[5]),
    .line_valid      (bank_line_valid[5]),
    .line            (bank_line[5]),
    .capture_valid   (capture_valid[5]),
    .capture_barrier (capture_entry[5]),
    .capture_line    (capture_line[5]),
    .capture_single  (capture_single[5]),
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
    .reserve_single  (reserve_single[6]),
    .free_valid      (free_valid[6]),
    .free_line       (free_line[6]),
    .line_valid      (bank_line_valid[6]),
    .line            (bank_line[6]),
    .capture_valid   (capture_valid[6]),
    .capture_barrier (capture_entry[6]),
    .capture_line    (capture_line[6]),
    .capture_single  (capture_single[6]),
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
    .reserve_single  (reserve_single[7]),
    .free_valid      (free_valid[7]),
    .free_line       (free_line[7]),
    .line_valid      (bank_line_valid[7]),
    .line            (bank_line[7]),
    .capture_valid   (capture_valid[7]),
    .capture_barrier (capture_entry[7]),
    .capture_line    (capture_line[7]),
    .capture_single  (capture_single[7]),
    .lines_avail     (lines_avail[7]),
    .records         (line_records[7]),
    .busy            (freelist_busy[7])
  );

  // BANK CONTROLLERS
  wou_bankctl u_bankctl0 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[0]),
    .park_line      (bank_wline[0]),
    .park_beat      (bank_wbeat[0]),
    .park_ack       (bank_wack[0]),
    .park_nack      (bank_wnack[0]),
    .drain_valid    (bank_rvalid[0]),
    .drain_line     (bank_rline[0]),
    .drain_beat     (bank_rbeat[0]),
    .drain_free     (bank_rfree[0]),
    .release_read   (release_read[0]),
    .release_line   (release_line[0]),
    .release_single (released_single[0]),
    .macro_enable   (macro_enable[0]),
    .macro_write    (macro_write[0]),
    .macro_address  (macro_address[0]),
    .read_valid     (bank_rdata_valid[0]),
    .read_release   (bank_rdata_rel[0]),
    .free_valid     (free_valid[0]),
    .free_line      (free_line[0]),
    .busy           (bankctl_busy[0])
  );

  wou_bankctl u_bankctl1 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[1]),
    .park_line      (bank_wline[1]),
    .park_beat      (bank_wbeat[1]),
    .park_ack       (bank_wack[1]),
    .park_nack      (bank_wnack[1]),
    .drain_valid    (bank_rvalid[1]),
    .drain_line     (bank_rline[1]),
    .drain_beat     (bank_rbeat[1]),
    .drain_free     (bank_rfree[1]),
    .release_read   (release_read[1]),
    .release_line   (release_line[1]),
    .release_single (released_single[1]),
    .macro_enable   (macro_enable[1]),
    .macro_write    (macro_write[1]),
    .macro_address  (macro_address[1]),
    .read_valid     (bank_rdata_valid[1]),
    .read_release   (bank_rdata_rel[1]),
    .free_valid     (free_valid[1]),
    .free_line      (free_line[1]),
    .busy           (bankctl_busy[1])
  );

  wou_bankctl u_bankctl2 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[2]),
    .park_line      (bank_wline[2]),
    .park_beat      (bank_wbeat[2]),
    .park_ack       (bank_wack[2]),
    .park_nack      (bank_wnack[2]),
    .drain_valid    (bank_rvalid[2]),
    .drain_line     (bank_rline[2]),
    .drain_beat     (bank_rbeat[2]),
    .drain_free     (bank_rfree[2]),
    .release_read   (release_read[2]),
    .release_line   (release_line[2]),
    .release_single (released_single[2]),
    .macro_enable   (macro_enable[2]),
    .macro_write    (macro_write[2]),
    .macro_address  (macro_address[2]),
    .read_valid     (bank_rdata_valid[2]),
    .read_release   (bank_rdata_rel[2]),
    .free_valid     (free_valid[2]),
    .free_line      (free_line[2]),
    .busy           (bankctl_busy[2])
  );

  wou_bankctl u_bankctl3 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[3]),
    .park_line      (bank_wline[3]),
    .park_beat      (bank_wbeat[3]),
    .park_ack       (bank_wack[3]),
    .park_nack      (bank_wnack[3]),
    .drain_valid    (bank_rvalid[3]),
    .drain_line     (bank_rline[3]),
    .drain_beat     (bank_rbeat[3]),
    .drain_free     (bank_rfree[3]),
    .release_read   (release_read[3]),
    .release_line   (release_line[3]),
    .release_single (released_single[3]),
    .macro_enable   (macro_enable[3]),
    .macro_write    (macro_write[3]),
    .macro_address  (macro_address[3]),
    .read_valid     (bank_rdata_valid[3]),
    .read_release   (bank_rdata_rel[3]),
    .free_valid     (free_valid[3]),
    .free_line      (free_line[3]),
    .busy           (bankctl_busy[3])
  );

  wou_bankctl u_bankctl4 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[4]),
    .park_line      (bank_wline[4]),
    .park_beat      (bank_wbeat[4]),
    .park_ack       (bank_wack[4]),
    .park_nack      (bank_wnack[4]),
    .drain_valid    (bank_rvalid[4]),
    .drain_line     (bank_rline[4]),
    .drain_beat     (bank_rbeat[4]),
    .drain_free     (bank_rfree[4]),
    .release_read   (release_read[4]),
    .release_line   (release_line[4]),
    .release_single (released_single[4]),
    .macro_enable   (macro_enable[4]),
    .macro_write    (macro_write[4]),
    .macro_address  (macro_address[4]),
    .read_valid     (bank_rdata_valid[4]),
    .read_release   (bank_rdata_rel[4]),
    .free_valid     (free_valid[4]),
    .free_line      (free_line[4]),
    .busy           (bankctl_busy[4])
  );

  wou_bankctl u_bankctl5 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[5]),
    .park_line      (bank_wline[5]),
    .park_beat      (bank_wbeat[5]),
    .park_ack       (bank_wack[5]),
    .park_nack      (bank_wnack[5]),
    .drain_valid    (bank_rvalid[5]),
    .drain_line     (bank_rline[5]),
    .drain_beat     (bank_rbeat[5]),
    .drain_free     (bank_rfree[5]),
    .release_read   (release_read[5]),
    .release_line   (release_line[5]),
    .release_single (released_single[5]),
    .macro_enable   (macro_enable[5]),
    .macro_write    (macro_write[5]),
    .macro_address  (macro_address[5]),
    .read_valid     (bank_rdata_valid[5]),
    .read_release   (bank_rdata_rel[5]),
    .free_valid     (free_valid[5]),
    .free_line      (free_line[5]),
    .busy           (bankctl_busy[5])
  );

  wou_bankctl u_bankctl6 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[6]),
    .park_line      (bank_wline[6]),
    .park_beat      (bank_wbeat[6]),
    .park_ack       (bank_wack[6]),
    .park_nack      (bank_wnack[6]),
    .drain_valid    (bank_rvalid[6]),
    .drain_line     (bank_rline[6]),
    .drain_beat     (bank_rbeat[6]),
    .drain_free     (bank_rfree[6]),
    .release_read   (release_read[6]),
    .release_line   (release_line[6]),
    .release_single (released_single[6]),
    .macro_enable   (macro_enable[6]),
    .macro_write    (macro_write[6]),
    .macro_address  (macro_address[6]),
    .read_valid     (bank_rdata_valid[6]),
    .read_release   (bank_rdata_rel[6]),
    .free_valid     (free_valid[6]),
    .free_line      (free_line[6]),
    .busy           (bankctl_busy[6])
  );

  wou_bankctl u_bankctl7 (
    .clk            (mclk),
    .rst_n          (mrst_sync_n),
    .park_valid     (bank_wvalid[7]),
    .park_line      (bank_wline[7]),
    .park_beat      (bank_wbeat[7]),
    .park_ack       (bank_wack[7]),
    .park_nack      (bank_wnack[7]),
    .drain_valid    (bank_rvalid[7]),
    .drain_line     (bank_rline[7]),
    .drain_beat     (bank_rbeat[7]),
    .drain_free     (bank_rfree[7]),
    .release_read   (release_read[7]),
    .release_line   (release_line[7]),
    .release_single (released_single[7]),
    .macro_enable   (macro_enable[7]),
    .macro_write    (macro_write[7]),
    .macro_address  (macro_address[7]),
    .read_valid     (bank_rdata_valid[7]),
    .read_release   (bank_rdata_rel[7]),
    .free_valid     (free_valid[7]),
    .free_line      (free_line[7]),
    .busy           (bankctl_busy[7])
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

  // FABRIC PORT STAGES
  // Each stage drives its partition's resets, so that both ends of every handshake between them see a
  // reset on the same nclk edge
  wou_fabric_stage u_fabric0 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi0_awvalid),
    .fabric_awready (axi0_awready),
    .fabric_awid    (axi0_awid),
    .fabric_awaddr  (axi0_awaddr),
    .fabric_awlen   (axi0_awlen),
    .fabric_awsize  (axi0_awsize),
    .fabric_awburst (axi0_awburst),
    .fabric_awuser  (axi0_awuser),
    .fabric_wvalid  (axi0_wvalid),
    .fabric_wready  (axi0_wready),
    .fabric_wdata   (axi0_wdata),
    .fabric_wstrb   (axi0_wstrb),
    .fabric_wlast   (axi0_wlast),
    .fabric_bvalid  (axi0_bvalid),
    .fabric_bready  (axi0_bready),
    .fabric_bid     (axi0_bid),
    .fabric_bresp   (axi0_bresp),
    .chan_awvalid   (chan_awvalid[0]),
    .chan_awready   (chan_awready[0]),
    .chan_awid      (chan_awid[0]),
    .chan_awaddr    (chan_awaddr[0]),
    .chan_awlen     (chan_awlen[0]),
    .chan_awsize    (chan_awsize[0]),
    .chan_awburst   (chan_awburst[0]),
    .chan_awuser    (chan_awuser[0]),
    .chan_wvalid    (chan_wvalid[0]),
    .chan_wready    (chan_wready[0]),
    .chan_wdata     (chan_wdata[0]),
    .chan_wstrb     (chan_wstrb[0]),
    .chan_wlast     (chan_wlast[0]),
    .chan_bvalid    (chan_bvalid[0]),
    .chan_bready    (chan_bready[0]),
    .chan_bid       (chan_bid[0]),
    .chan_bresp     (chan_bresp[0]),
    .chan_nrst_n    (chan_nrst_n[0]),
    .chan_mrst_n    (chan_mrst_n[0])
  );

  wou_fabric_stage u_fabric1 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi1_awvalid),
    .fabric_awready (axi1_awready),
    .fabric_awid    (axi1_awid),
    .fabric_awaddr  (axi1_awaddr),
    .fabric_awlen   (axi1_awlen),
    .fabric_awsize  (axi1_awsize),
    .fabric_awburst (axi1_awburst),
    .fabric_awuser  (axi1_awuser),
    .fabric_wvalid  (axi1_wvalid),
    .fabric_wready  (axi1_wready),
    .fabric_wdata   (axi1_wdata),
    .fabric_wstrb   (axi1_wstrb),
    .fabric_wlast   (axi1_wlast),
    .fabric_bvalid  (axi1_bvalid),
    .fabric_bready  (axi1_bready),
    .fabric_bid     (axi1_bid),
    .fabric_bresp   (axi1_bresp),
    .chan_awvalid   (chan_awvalid[1]),
    .chan_awready   (chan_awready[1]),
    .chan_awid      (chan_awid[1]),
    .chan_awaddr    (chan_awaddr[1]),
    .chan_awlen     (chan_awlen[1]),
    .chan_awsize    (chan_awsize[1]),
    .chan_awburst   (chan_awburst[1]),
    .chan_awuser    (chan_awuser[1]),
    .chan_wvalid    (chan_wvalid[1]),
    .chan_wready    (chan_wready[1]),
    .chan_wdata     (chan_wdata[1]),
    .chan_wstrb     (chan_wstrb[1]),
    .chan_wlast     (chan_wlast[1]),
    .chan_bvalid    (chan_bvalid[1]),
    .chan_bready    (chan_bready[1]),
    .chan_bid       (chan_bid[1]),
    .chan_bresp     (chan_bresp[1]),
    .chan_nrst_n    (chan_nrst_n[1]),
    .chan_mrst_n    (chan_mrst_n[1])
  );

  wou_fabric_stage u_fabric2 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi2_awvalid),
    .fabric_awready (axi2_awready),
    .fabric_awid    (axi2_awid),
    .fabric_awaddr  (axi2_awaddr),
    .fabric_awlen   (axi2_awlen),
    .fabric_awsize  (axi2_awsize),
    .fabric_awburst (axi2_awburst),
    .fabric_awuser  (axi2_awuser),
    .fabric_wvalid  (axi2_wvalid),
    .fabric_wready  (axi2_wready),
    .fabric_wdata   (axi2_wdata),
    .fabric_wstrb   (axi2_wstrb),
    .fabric_wlast   (axi2_wlast),
    .fabric_bvalid  (axi2_bvalid),
    .fabric_bready  (axi2_bready),
    .fabric_bid     (axi2_bid),
    .fabric_bresp   (axi2_bresp),
    .chan_awvalid   (chan_awvalid[2]),
    .chan_awready   (chan_awready[2]),
    .chan_awid      (chan_awid[2]),
    .chan_awaddr    (chan_awaddr[2]),
    .chan_awlen     (chan_awlen[2]),
    .chan_awsize    (chan_awsize[2]),
    .chan_awburst   (chan_awburst[2]),
    .chan_awuser    (chan_awuser[2]),
    .chan_wvalid    (chan_wvalid[2]),
    .chan_wready    (chan_wready[2]),
    .chan_wdata     (chan_wdata[2]),
    .chan_wstrb     (chan_wstrb[2]),
    .chan_wlast     (chan_wlast[2]),
    .chan_bvalid    (chan_bvalid[2]),
    .chan_bready    (chan_bready[2]),
    .chan_bid       (chan_bid[2]),
    .chan_bresp     (chan_bresp[2]),
    .chan_nrst_n    (chan_nrst_n[2]),
    .chan_mrst_n    (chan_mrst_n[2])
  );

  wou_fabric_stage u_fabric3 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi3_awvalid),
    .fabric_awready (axi3_awready),
    .fabric_awid    (axi3_awid),
    .fabric_awaddr  (axi3_awaddr),
    .fabric_awlen   (axi3_awlen),
    .fabric_awsize  (axi3_awsize),
    .fabric_awburst (axi3_awburst),
    .fabric_awuser  (axi3_awuser),
    .fabric_wvalid  (axi3_wvalid),
    .fabric_wready  (axi3_wready),
    .fabric_wdata   (axi3_wdata),
    .fabric_wstrb   (axi3_wstrb),
    .fabric_wlast   (axi3_wlast),
    .fabric_bvalid  (axi3_bvalid),
    .fabric_bready  (axi3_bready),
    .fabric_bid     (axi3_bid),
    .fabric_bresp   (axi3_bresp),
    .chan_awvalid   (chan_awvalid[3]),
    .chan_awready   (chan_awready[3]),
    .chan_awid      (chan_awid[3]),
    .chan_awaddr    (chan_awaddr[3]),
    .chan_awlen     (chan_awlen[3]),
    .chan_awsize    (chan_awsize[3]),
    .chan_awburst   (chan_awburst[3]),
    .chan_awuser    (chan_awuser[3]),
    .chan_wvalid    (chan_wvalid[3]),
    .chan_wready    (chan_wready[3]),
    .chan_wdata     (chan_wdata[3]),
    .chan_wstrb     (chan_wstrb[3]),
    .chan_wlast     (chan_wlast[3]),
    .chan_bvalid    (chan_bvalid[3]),
    .chan_bready    (chan_bready[3]),
    .chan_bid       (chan_bid[3]),
    .chan_bresp     (chan_bresp[3]),
    .chan_nrst_n    (chan_nrst_n[3]),
    .chan_mrst_n    (chan_mrst_n[3])
  );

  wou_fabric_stage u_fabric4 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi4_awvalid),
    .fabric_awready (axi4_awready),
    .fabric_awid    (axi4_awid),
    .fabric_awaddr  (axi4_awaddr),
    .fabric_awlen   (axi4_awlen),
    .fabric_awsize  (axi4_awsize),
    .fabric_awburst (axi4_awburst),
    .fabric_awuser  (axi4_awuser),
    .fabric_wvalid  (axi4_wvalid),
    .fabric_wready  (axi4_wready),
    .fabric_wdata   (axi4_wdata),
    .fabric_wstrb   (axi4_wstrb),
    .fabric_wlast   (axi4_wlast),
    .fabric_bvalid  (axi4_bvalid),
    .fabric_bready  (axi4_bready),
    .fabric_bid     (axi4_bid),
    .fabric_bresp   (axi4_bresp),
    .chan_awvalid   (chan_awvalid[4]),
    .chan_awready   (chan_awready[4]),
    .chan_awid      (chan_awid[4]),
    .chan_awaddr    (chan_awaddr[4]),
    .chan_awlen     (chan_awlen[4]),
    .chan_awsize    (chan_awsize[4]),
    .chan_awburst   (chan_awburst[4]),
    .chan_awuser    (chan_awuser[4]),
    .chan_wvalid    (chan_wvalid[4]),
    .chan_wready    (chan_wready[4]),
    .chan_wdata     (chan_wdata[4]),
    .chan_wstrb     (chan_wstrb[4]),
    .chan_wlast     (chan_wlast[4]),
    .chan_bvalid    (chan_bvalid[4]),
    .chan_bready    (chan_bready[4]),
    .chan_bid       (chan_bid[4]),
    .chan_bresp     (chan_bresp[4]),
    .chan_nrst_n    (chan_nrst_n[4]),
    .chan_mrst_n    (chan_mrst_n[4])
  );

  wou_fabric_stage u_fabric5 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi5_awvalid),
    .fabric_awready (axi5_awready),
    .fabric_awid    (axi5_awid),
    .fabric_awaddr  (axi5_awaddr),
    .fabric_awlen   (axi5_awlen),
    .fabric_awsize  (axi5_awsize),
    .fabric_awburst (axi5_awburst),
    .fabric_awuser  (axi5_awuser),
    .fabric_wvalid  (axi5_wvalid),
    .fabric_wready  (axi5_wready),
    .fabric_wdata   (axi5_wdata),
    .fabric_wstrb   (axi5_wstrb),
    .fabric_wlast   (axi5_wlast),
    .fabric_bvalid  (axi5_bvalid),
    .fabric_bready  (axi5_bready),
    .fabric_bid     (axi5_bid),
    .fabric_bresp   (axi5_bresp),
    .chan_awvalid   (chan_awvalid[5]),
    .chan_awready   (chan_awready[5]),
    .chan_awid      (chan_awid[5]),
    .chan_awaddr    (chan_awaddr[5]),
    .chan_awlen     (chan_awlen[5]),
    .chan_awsize    (chan_awsize[5]),
    .chan_awburst   (chan_awburst[5]),
    .chan_awuser    (chan_awuser[5]),
    .chan_wvalid    (chan_wvalid[5]),
    .chan_wready    (chan_wready[5]),
    .chan_wdata     (chan_wdata[5]),
    .chan_wstrb     (chan_wstrb[5]),
    .chan_wlast     (chan_wlast[5]),
    .chan_bvalid    (chan_bvalid[5]),
    .chan_bready    (chan_bready[5]),
    .chan_bid       (chan_bid[5]),
    .chan_bresp     (chan_bresp[5]),
    .chan_nrst_n    (chan_nrst_n[5]),
    .chan_mrst_n    (chan_mrst_n[5])
  );

  wou_fabric_stage u_fabric6 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi6_awvalid),
    .fabric_awready (axi6_awready),
    .fabric_awid    (axi6_awid),
    .fabric_awaddr  (axi6_awaddr),
    .fabric_awlen   (axi6_awlen),
    .fabric_awsize  (axi6_awsize),
    .fabric_awburst (axi6_awburst),
    .fabric_awuser  (axi6_awuser),
    .fabric_wvalid  (axi6_wvalid),
    .fabric_wready  (axi6_wready),
    .fabric_wdata   (axi6_wdata),
    .fabric_wstrb   (axi6_wstrb),
    .fabric_wlast   (axi6_wlast),
    .fabric_bvalid  (axi6_bvalid),
    .fabric_bready  (axi6_bready),
    .fabric_bid     (axi6_bid),
    .fabric_bresp   (axi6_bresp),
    .chan_awvalid   (chan_awvalid[6]),
    .chan_awready   (chan_awready[6]),
    .chan_awid      (chan_awid[6]),
    .chan_awaddr    (chan_awaddr[6]),
    .chan_awlen     (chan_awlen[6]),
    .chan_awsize    (chan_awsize[6]),
    .chan_awburst   (chan_awburst[6]),
    .chan_awuser    (chan_awuser[6]),
    .chan_wvalid    (chan_wvalid[6]),
    .chan_wready    (chan_wready[6]),
    .chan_wdata     (chan_wdata[6]),
    .chan_wstrb     (chan_wstrb[6]),
    .chan_wlast     (chan_wlast[6]),
    .chan_bvalid    (chan_bvalid[6]),
    .chan_bready    (chan_bready[6]),
    .chan_bid       (chan_bid[6]),
    .chan_bresp     (chan_bresp[6]),
    .chan_nrst_n    (chan_nrst_n[6]),
    .chan_mrst_n    (chan_mrst_n[6])
  );

  wou_fabric_stage u_fabric7 (
    .nclk           (nclk),
    .nrst_n         (nrst_n),
    .mrst_n         (mrst_n),
    .test_mode      (test_mode),
    .fabric_awvalid (axi7_awvalid),
    .fabric_awready (axi7_awready),
    .fabric_awid    (axi7_awid),
    .fabric_awaddr  (axi7_awaddr),
    .fabric_awlen   (axi7_awlen),
    .fabric_awsize  (axi7_awsize),
    .fabric_awburst (axi7_awburst),
    .fabric_awuser  (axi7_awuser),
    .fabric_wvalid  (axi7_wvalid),
    .fabric_wready  (axi7_wready),
    .fabric_wdata   (axi7_wdata),
    .fabric_wstrb   (axi7_wstrb),
    .fabric_wlast   (axi7_wlast),
    .fabric_bvalid  (axi7_bvalid),
    .fabric_bready  (axi7_bready),
    .fabric_bid     (axi7_bid),
    .fabric_bresp   (axi7_bresp),
    .chan_awvalid   (chan_awvalid[7]),
    .chan_awready   (chan_awready[7]),
    .chan_awid      (chan_awid[7]),
    .chan_awaddr    (chan_awaddr[7]),
    .chan_awlen     (chan_awlen[7]),
    .chan_awsize    (chan_awsize[7]),
    .chan_awburst   (chan_awburst[7]),
    .chan_awuser    (chan_awuser[7]),
    .chan_wvalid    (chan_wvalid[7]),
    .chan_wready    (chan_wready[7]),
    .chan_wdata     (chan_wdata[7]),
    .chan_wstrb     (chan_wstrb[7]),
    .chan_wlast     (chan_wlast[7]),
    .chan_bvalid    (chan_bvalid[7]),
    .chan_bready    (chan_bready[7]),
    .chan_bid       (chan_bid[7]),
    .chan_bresp     (chan_bresp[7]),
    .chan_nrst_n    (chan_nrst_n[7]),
    .chan_mrst_n    (chan_mrst_n[7])
  );

  // CHANNEL PARTITIONS
  // No parameter is passed, because the hold-queue depth and the credits of wou_order both come from wou_pkg.
  wou_chan u_chan0 (
    .mclk             (chan_mclk[0]),
    .nclk             (nclk),
    .mrst_n           (chan_mrst_n[0]),
    .nrst_n           (chan_nrst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .axi_awvalid      (chan_awvalid[0]),
    .axi_awready      (chan_awready[0]),
    .axi_awid         (chan_awid[0]),
    .axi_awaddr       (chan_awaddr[0]),
    .axi_awlen        (chan_awlen[0]),
    .axi_awsize       (chan_awsize[0]),
    .axi_awburst      (chan_awburst[0]),
    .axi_awuser       (chan_awuser[0]),
    .axi_wvalid       (chan_wvalid[0]),
    .axi_wready       (chan_wready[0]),
    .axi_wdata        (chan_wdata[0]),
    .axi_wstrb        (chan_wstrb[0]),
    .axi_wlast        (chan_wlast[0]),
    .axi_bvalid       (chan_bvalid[0]),
    .axi_bready       (chan_bready[0]),
    .axi_bid          (chan_bid[0]),
    .axi_bresp        (chan_bresp[0]),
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
    .mrst_n           (chan_mrst_n[1]),
    .nrst_n           (chan_nrst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .axi_awvalid      (chan_awvalid[1]),
    .axi_awready      (chan_awready[1]),
    .axi_awid         (chan_awid[1]),
    .axi_awaddr       (chan_awaddr[1]),
    .axi_awlen        (chan_awlen[1]),
    .axi_awsize       (chan_awsize[1]),
    .axi_awburst      (chan_awburst[1]),
    .axi_awuser       (chan_awuser[1]),
    .axi_wvalid       (chan_wvalid[1]),
    .axi_wready       (chan_wready[1]),
    .axi_wdata        (chan_wdata[1]),
    .axi_wstrb        (chan_wstrb[1]),
    .axi_wlast        (chan_wlast[1]),
    .axi_bvalid       (chan_bvalid[1]),
    .axi_bready       (chan_bready[1]),
    .axi_bid          (chan_bid[1]),
    .axi_bresp        (chan_bresp[1]),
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
    .mrst_n           (chan_mrst_n[2]),
    .nrst_n           (chan_nrst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .axi_awvalid      (chan_awvalid[2]),
    .axi_awready      (chan_awready[2]),
    .axi_awid         (chan_awid[2]),
    .axi_awaddr       (chan_awaddr[2]),
    .axi_awlen        (chan_awlen[2]),
    .axi_awsize       (chan_awsize[2]),
    .axi_awburst      (chan_awburst[2]),
    .axi_awuser       (chan_awuser[2]),
    .axi_wvalid       (chan_wvalid[2]),
    .axi_wready       (chan_wready[2]),
    .axi_wdata        (chan_wdata[2]),
    .axi_wstrb        (chan_wstrb[2]),
    .axi_wlast        (chan_wlast[2]),
    .axi_bvalid       (chan_bvalid[2]),
    .axi_bready       (chan_bready[2]),
    .axi_bid          (chan_bid[2]),
    .axi_bresp        (chan_bresp[2]),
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
    .mrst_n           (chan_mrst_n[3]),
    .nrst_n           (chan_nrst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .axi_awvalid      (chan_awvalid[3]),
    .axi_awready      (chan_awready[3]),
    .axi_awid         (chan_awid[3]),
    .axi_awaddr       (chan_awaddr[3]),
    .axi_awlen        (chan_awlen[3]),
    .axi_awsize       (chan_awsize[3]),
    .axi_awburst      (chan_awburst[3]),
    .axi_awuser       (chan_awuser[3]),
    .axi_wvalid       (chan_wvalid[3]),
    .axi_wready       (chan_wready[3]),
    .axi_wdata        (chan_wdata[3]),
    .axi_wstrb        (chan_wstrb[3]),
    .axi_wlast        (chan_wlast[3]),
    .axi_bvalid       (chan_bvalid[3]),
    .axi_bready       (chan_bready[3]),
    .axi_bid          (chan_bid[3]),
    .axi_bresp        (chan_bresp[3]),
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
    .mrst_n           (chan_mrst_n[4]),
    .nrst_n           (chan_nrst_n[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32]),
    .axi_awvalid      (chan_awvalid[4]),
    .axi_awready      (chan_awready[4]),
    .axi_awid         (chan_awid[4]),
    .axi_awaddr       (chan_awaddr[4]),
    .axi_awlen        (chan_awlen[4]),
    .axi_awsize       (chan_awsize[4]),
    .axi_awburst      (chan_awburst[4]),
    .axi_awuser       (chan_awuser[4]),
    .axi_wvalid       (chan_wvalid[4]),
    .axi_wready       (chan_wready[4]),
    .axi_wdata        (chan_wdata[4]),
    .axi_wstrb        (chan_wstrb[4]),
    .axi_wlast        (chan_wlast[4]),
    .axi_bvalid       (chan_bvalid[4]),
    .axi_bready       (chan_bready[4]),
    .axi_bid          (chan_bid[4]),
    .axi_bresp        (chan_bresp[4]),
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
    .mrst_n           (chan_mrst_n[5]),
    .nrst_n           (chan_nrst_n[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40]),
    .axi_awvalid      (chan_awvalid[5]),
    .axi_awready      (chan_awready[5]),
    .axi_awid         (chan_awid[5]),
    .axi_awaddr       (chan_awaddr[5]),
    .axi_awlen        (chan_awlen[5]),
    .axi_awsize       (chan_awsize[5]),
    .axi_awburst      (chan_awburst[5]),
    .axi_awuser       (chan_awuser[5]),
    .axi_wvalid       (chan_wvalid[5]),
    .axi_wready       (chan_wready[5]),
    .axi_wdata        (chan_wdata[5]),
    .axi_wstrb        (chan_wstrb[5]),
    .axi_wlast        (chan_wlast[5]),
    .axi_bvalid       (chan_bvalid[5]),
    .axi_bready       (chan_bready[5]),
    .axi_bid          (chan_bid[5]),
    .axi_bresp        (chan_bresp[5]),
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
    .mrst_n           (chan_mrst_n[6]),
    .nrst_n           (chan_nrst_n[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48]),
    .axi_awvalid      (chan_awvalid[6]),
    .axi_awready      (chan_awready[6]),
    .axi_awid         (chan_awid[6]),
    .axi_awaddr       (chan_awaddr[6]),
    .axi_awlen        (chan_awlen[6]),
    .axi_awsize       (chan_awsize[6]),
    .axi_awburst      (chan_awburst[6]),
    .axi_awuser       (chan_awuser[6]),
    .axi_wvalid       (chan_wvalid[6]),
    .axi_wready       (chan_wready[6]),
    .axi_wdata        (chan_wdata[6]),
    .axi_wstrb        (chan_wstrb[6]),
    .axi_wlast        (chan_wlast[6]),
    .axi_bvalid       (chan_bvalid[6]),
    .axi_bready       (chan_bready[6]),
    .axi_bid          (chan_bid[6]),
    .axi_bresp        (chan_bresp[6]),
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
    .mrst_n           (chan_mrst_n[7]),
    .nrst_n           (chan_nrst_n[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56]),
    .axi_awvalid      (chan_awvalid[7]),
    .axi_awready      (chan_awready[7]),
    .axi_awid         (chan_awid[7]),
    .axi_awaddr       (chan_awaddr[7]),
    .axi_awlen        (chan_awlen[7]),
    .axi_awsize       (chan_awsize[7]),
    .axi_awburst      (chan_awburst[7]),
    .axi_awuser       (chan_awuser[7]),
    .axi_wvalid       (chan_wvalid[7]),
    .axi_wready       (chan_wready[7]),
    .axi_wdata        (chan_wdata[7]),
    .axi_wstrb        (chan_wstrb[7]),
    .axi_wlast        (chan_wlast[7]),
    .axi_bvalid       (chan_bvalid[7]),
    .axi_bready       (chan_bready[7]),
    .axi_bid          (chan_bid[7]),
    .axi_bresp        (chan_bresp[7]),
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
  assign scan_out[79:64] = '0;

endmodule
