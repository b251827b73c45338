// Four-state check that no control output of the top is unknown after a power-up reset.
`timescale 1ns/1ps
module wou_xcheck_tb;

  localparam int CHANNELS = 8;

  // CLOCKS
  // Odd phases keep every reset release away from a clock edge
  localparam real MCLK_PERIOD = 1.111;
  localparam real NCLK_PERIOD = 1.000;
  localparam real PCLK_PERIOD = 10.0;
  localparam real MCLK_PHASE  = 0.31;
  localparam real NCLK_PHASE  = 0.17;
  localparam real PCLK_PHASE  = 1.30;

  // RESETS
  // Minimum low times of the interface note, all asserted together at power-up
  localparam real MRST_NS = 20.0;
  localparam real NRST_NS = 20.0;
  localparam real PRST_NS = 40.0;

  // CHECK WINDOW
  localparam int SETTLE_CYCLES = 8;    // own-clock cycles after a reset ends before checking
  localparam int IDLE_PCLK     = 32;   // idle pclk cycles checked after the last domain starts

  logic mclk = 1'b0;
  logic nclk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(MCLK_PHASE);
    forever #(MCLK_PERIOD / 2) mclk = ~mclk;
  end

  initial begin
    #(NCLK_PHASE);
    forever #(NCLK_PERIOD / 2) nclk = ~nclk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  logic mrst_n = 1'b0;
  logic nrst_n = 1'b0;
  logic prst_n = 1'b0;

  initial #(MRST_NS) mrst_n = 1'b1;
  initial #(NRST_NS) nrst_n = 1'b1;
  initial #(PRST_NS) prst_n = 1'b1;

  // INPUTS
  // Every input is held at a known idle value: no AXI request, controller ready, no access
  logic [CHANNELS-1:0]        axi_awvalid = '0;
  logic [CHANNELS-1:0][7:0]   axi_awid    = '0;
  logic [CHANNELS-1:0][39:0]  axi_awaddr  = '0;
  logic [CHANNELS-1:0][7:0]   axi_awlen   = '0;
  logic [CHANNELS-1:0][2:0]   axi_awsize  = '0;
  logic [CHANNELS-1:0][1:0]   axi_awburst = '0;
  logic [CHANNELS-1:0][13:0]  axi_awuser  = '0;
  logic [CHANNELS-1:0]        axi_wvalid  = '0;
  logic [CHANNELS-1:0][255:0] axi_wdata   = '0;
  logic [CHANNELS-1:0][31:0]  axi_wstrb   = '0;
  logic [CHANNELS-1:0]        axi_wlast   = '0;
  logic [CHANNELS-1:0]        axi_bready  = '1;
  logic [CHANNELS-1:0]        ddr_wready  = '1;
  logic [CHANNELS-1:0]        ddr_ackvalid = '0;
  logic [CHANNELS-1:0][5:0]   ddr_acktag  = '0;
  logic                       apb_psel    = 1'b0;
  logic                       apb_penable = 1'b0;
  logic                       apb_pwrite  = 1'b0;
  logic [11:0]                apb_paddr   = '0;
  logic [31:0]                apb_pwdata  = '0;
  logic                       scan_en     = 1'b0;
  logic                       test_mode   = 1'b0;
  logic [71:0]                scan_in     = '0;

  // OUTPUTS
  logic [CHANNELS-1:0]        axi_awready;
  logic [CHANNELS-1:0]        axi_wready;
  logic [CHANNELS-1:0]        axi_bvalid;
  logic [CHANNELS-1:0][7:0]   axi_bid;
  logic [CHANNELS-1:0][1:0]   axi_bresp;
  logic [CHANNELS-1:0]        ddr_wvalid;
  logic [CHANNELS-1:0][39:5]  ddr_waddr;
  logic [CHANNELS-1:0][255:0] ddr_wdata;
  logic [CHANNELS-1:0][31:0]  ddr_wstrb;
  logic [CHANNELS-1:0]        ddr_wlast;
  logic [CHANNELS-1:0][5:0]   ddr_wtag;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;
  logic [71:0]                scan_out;

  // DESIGN UNDER TEST
`define XCHECK_CHANNEL_PORTS(c) \
    .axi``c``_awvalid  (axi_awvalid[c]), \
    .axi``c``_awready  (axi_awready[c]), \
    .axi``c``_awid     (axi_awid[c]), \
    .axi``c``_awaddr   (axi_awaddr[c]), \
    .axi``c``_awlen    (axi_awlen[c]), \
    .axi``c``_awsize   (axi_awsize[c]), \
    .axi``c``_awburst  (axi_awburst[c]), \
    .axi``c``_awuser   (axi_awuser[c]), \
    .axi``c``_wvalid   (axi_wvalid[c]), \
    .axi``c``_wready   (axi_wready[c]), \
    .axi``c``_wdata    (axi_wdata[c]), \
    .axi``c``_wstrb    (axi_wstrb[c]), \
    .axi``c``_wlast    (axi_wlast[c]), \
    .axi``c``_bvalid   (axi_bvalid[c]), \
    .axi``c``_bready   (axi_bready[c]), \
    .axi``c``_bid      (axi_bid[c]), \
    .axi``c``_bresp    (axi_bresp[c]), \
    .ddr``c``_wvalid   (ddr_wvalid[c]), \
    .ddr``c``_wready   (ddr_wready[c]), \
    .ddr``c``_waddr    (ddr_waddr[c]), \
    .ddr``c``_wdata    (ddr_wdata[c]), \
    .ddr``c``_wstrb    (ddr_wstrb[c]), \
    .ddr``c``_wlast    (ddr_wlast[c]), \
    .ddr``c``_wtag     (ddr_wtag[c]), \
    .ddr``c``_ackvalid (ddr_ackvalid[c]), \
    .ddr``c``_acktag   (ddr_acktag[c]),

  wou_top dut (
    `XCHECK_CHANNEL_PORTS(0)
    `XCHECK_CHANNEL_PORTS(1)
    `XCHECK_CHANNEL_PORTS(2)
    `XCHECK_CHANNEL_PORTS(3)
    `XCHECK_CHANNEL_PORTS(4)
    `XCHECK_CHANNEL_PORTS(5)
    `XCHECK_CHANNEL_PORTS(6)
    `XCHECK_CHANNEL_PORTS(7)
    .mclk        (mclk),
    .nclk        (nclk),
    .pclk        (pclk),
    .mrst_n      (mrst_n),
    .nrst_n      (nrst_n),
    .prst_n      (prst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );
`undef XCHECK_CHANNEL_PORTS

  // FAILURES
  // Each output is reported once, at the first sample that finds it unknown
  string first_seen[string];

  task automatic unknown(string name, string value);
    if (!first_seen.exists(name)) begin
      first_seen[name] = value;
      $display("FAIL xcheck: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  // CHECK START
  // Each domain is checked from a few of its own cycles after its own reset ends
  logic check_mclk = 1'b0;
  logic check_nclk = 1'b0;
  logic check_pclk = 1'b0;
  int   mclk_samples = 0;
  int   nclk_samples = 0;
  int   pclk_samples = 0;

  initial begin
    wait (mrst_n);
    repeat (SETTLE_CYCLES) @(posedge mclk);
    check_mclk = 1'b1;
  end

  initial begin
    wait (nrst_n);
    repeat (SETTLE_CYCLES) @(posedge nclk);
    check_nclk = 1'b1;
  end

  initial begin
    wait (prst_n);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    check_pclk = 1'b1;
  end

  // SAMPLES
  // Outputs are sampled at the falling edge of their own clock, half a cycle after they change
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always @(negedge nclk) begin
      if (check_nclk) begin
        if ($isunknown(axi_awready[c])) unknown($sformatf("axi%0d_awready", c), $sformatf("%b", axi_awready[c]));
        if ($isunknown(axi_wready[c]))  unknown($sformatf("axi%0d_wready", c), $sformatf("%b", axi_wready[c]));
        if ($isunknown(axi_bvalid[c]))  unknown($sformatf("axi%0d_bvalid", c), $sformatf("%b", axi_bvalid[c]));
        if ($isunknown(axi_bresp[c]))   unknown($sformatf("axi%0d_bresp", c), $sformatf("%b", axi_bresp[c]));
        if (axi_bvalid[c] === 1'b1 && $isunknown(axi_bid[c])) begin
          unknown($sformatf("axi%0d_bid with bvalid", c), $sformatf("%b", axi_bid[c]));
        end
      end
    end

    always @(negedge mclk) begin
      if (check_mclk) begin
        if ($isunknown(ddr_wvalid[c])) unknown($sformatf("ddr%0d_wvalid", c), $sformatf("%b", ddr_wvalid[c]));
        if ($isunknown(ddr_wlast[c]))  unknown($sformatf("ddr%0d_wlast", c), $sformatf("%b", ddr_wlast[c]));
        if (ddr_wvalid[c] === 1'b1) begin
          if ($isunknown(ddr_waddr[c])) unknown($sformatf("ddr%0d_waddr with wvalid", c), $sformatf("%h", ddr_waddr[c]));
          if ($isunknown(ddr_wdata[c])) unknown($sformatf("ddr%0d_wdata with wvalid", c), $sformatf("%h", ddr_wdata[c]));
          if ($isunknown(ddr_wstrb[c])) unknown($sformatf("ddr%0d_wstrb with wvalid", c), $sformatf("%h", ddr_wstrb[c]));
          if ($isunknown(ddr_wtag[c]))  unknown($sformatf("ddr%0d_wtag with wvalid", c), $sformatf("%b", ddr_wtag[c]));
        end
      end
    end
  end

  always @(negedge nclk) begin
    if (check_nclk) nclk_samples++;
  end

  always @(negedge mclk) begin
    if (check_mclk) mclk_samples++;
  end

  always @(negedge pclk) begin
    if (check_pclk) begin
      pclk_samples++;
      if ($isunknown(apb_pready))  unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        unknown("apb_prdata with pready", $sformatf("%h", apb_prdata));
      end
    end
  end

  // VERDICT
  // The idle window runs past the last domain's start, so every domain is sampled for many cycles
  initial begin
    wait (check_mclk && check_nclk && check_pclk);
    repeat (IDLE_PCLK) @(posedge pclk);
    if (mclk_samples < IDLE_PCLK || nclk_samples < IDLE_PCLK || pclk_samples < IDLE_PCLK) begin
      $error("FAIL xcheck: too few samples (mclk %0d, nclk %0d, pclk %0d)", mclk_samples, nclk_samples, pclk_samples);
    end else if (first_seen.size() != 0) begin
      $error("FAIL xcheck: %0d outputs unknown after reset", first_seen.size());
    end else begin
      $display("PASS xcheck: control outputs known over %0d mclk, %0d nclk and %0d pclk cycles after reset",
               mclk_samples, nclk_samples, pclk_samples);
    end
    $finish;
  end

endmodule
