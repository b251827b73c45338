// APB register slave on pclk with its registers held on mclk.
module wou_apb (
  // APB side
  input  logic        pclk,
  input  logic        prst_n,          // synchronized on pclk
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // register side
  input  logic        mclk,
  input  logic        mrst_n,          // synchronized on mclk
  input  logic        prst_m_n,        // prst_n synchronized on mclk

  // error pulses from the partitions
  input  logic [7:0]  err_aw,
  input  logic [7:0]  err_strb,

  // configuration and status
  output logic [7:0]  gate_ctrl,
  output logic [11:0] gate_idle,
  input  logic [7:0]  gate_status
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_GATE_CTRL = 12'h004;
  localparam logic [11:0] ADDR_GATE_IDLE = 12'h008;
  localparam logic [11:0] ADDR_GATE_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERR_AW = 12'h010;
  localparam logic [11:0] ADDR_ERR_STRB = 12'h014;
  localparam logic [11:0] ADDR_ERR_CLEAR = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h574F_0001;

  // PCLK SIDE
  // The address, direction and write data stay in these registers while the request is high,
  // so mclk reads them only after the request has passed its synchronizer.
  logic        request;
  logic        active;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [11:0] hold_wdata;
  logic        ack_p;                  // acknowledge seen on pclk
  logic        answer_valid;
  logic [31:0] answer_data;
  logic        answer_error;

  // mclk answer, qualified by the acknowledge
  logic        ack_m;
  logic [31:0] read_data_m;
  logic        error_m;

  wou_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk      (pclk),
    .async_in (ack_m),
    .sync_out (ack_p)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request <= 1'b0;
      active <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      if (psel && !active && !ack_p) begin
        request <= 1'b1;
        active <= 1'b1;
      end else if (request && ack_p) begin
        request <= 1'b0;
        answer_valid <= 1'b1;
      end else if (answer_valid && psel && penable) begin
        answer_valid <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (psel && !active && !ack_p) begin
      hold_addr <= paddr;
      hold_write <= pwrite;
      hold_wdata <= pwdata[11:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      answer_data <= '0;
      answer_error <= 1'b0;
    end else if (request && ack_p) begin
      answer_data <= read_data_m;
      answer_error <= error_m;
    end
  end

  assign pready = answer_valid;
  assign prdata = answer_data;
  assign pslverr = answer_valid && answer_error;

  // MCLK SIDE
  logic request_m;
  logic act;

  wou_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk      (mclk),
    .async_in (request),
    .sync_out (request_m)
  );

  // Once per request, never in mclk's reset or while the mclk view of prst_n is asserted. A request that
  // prst_n cuts short has fallen here before that view releases, which prst_n's minimum length ensures.
  assign act = request_m && !ack_m && mrst_n && prst_m_n;

  // ACCESS DECODE
  logic        write_ok;
  logic        read_ok;
  logic [31:0] read_value;
  logic [15:0] count_aw;
  logic [15:0] count_strb;

  always_comb begin
    write_ok = 1'b0;
    read_ok = 1'b1;
    read_value = 32'd0;
    case (hold_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_GATE_CTRL: begin
        write_ok = 1'b1;
        read_value = {24'd0, gate_ctrl};
      end
      ADDR_GATE_IDLE: begin
        write_ok = 1'b1;
        read_value = {20'd0, gate_idle};
      end
      ADDR_GATE_STATUS: begin
        read_value = {24'd0, gate_status};
      end
      ADDR_ERR_AW: begin
        read_value = {16'd0, count_aw};
      end
      ADDR_ERR_STRB: begin
        read_value = {16'd0, count_strb};
      end
      ADDR_ERR_CLEAR: begin
        write_ok = 1'b1;
      end
      default: begin
        read_ok = 1'b0;
      end
    endcase
  end

  logic do_write;
  logic clear;

  assign do_write = act && hold_write && write_ok;
  assign clear = do_write && (hold_addr == ADDR_ERR_CLEAR) && hold_wdata[0];

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      gate_ctrl <= '0;
      gate_idle <= 12'h040;
    end else if (do_write) begin
      if (hold_addr == ADDR_GATE_CTRL) begin
        gate_ctrl <= hold_wdata[7:0];
      end
      if (hold_addr == ADDR_GATE_IDLE) begin
        gate_idle <= hold_wdata[11:0];
      end
    end
  end

  // ANSWER
  // No mrst_n reset here, because an acknowledgment already in the pclk synchronizer is taken with this
  // data. The data loads while a request waits rather than on act, so that mrst_n asserting late in a
  // cycle cannot raise the acknowledgment without its data.
  always_ff @(posedge mclk) begin
    if (act) begin
      ack_m <= 1'b1;
    end else if (!request_m) begin
      ack_m <= 1'b0;
    end
  end

  always_ff @(posedge mclk) begin
    if (request_m && !ack_m) begin
      read_data_m <= hold_write ? 32'd0 : read_value;
      error_m <= hold_write ? !write_ok : !read_ok;
    end
  end

  // ERROR COUNTERS
  function automatic logic [3:0] ones(input logic [7:0] pulses);
    ones = '0;
    for (int c = 0; c < 8; c++) begin
      ones = ones + 4'(pulses[c]);
    end
  endfunction

  logic [7:0] err_aw_in;
  logic [7:0] err_strb_in;
  logic [3:0] add_aw;
  logic [3:0] add_strb;

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      err_aw_in <= '0;
      err_strb_in <= '0;
      add_aw <= '0;
      add_strb <= '0;
    end else begin
      err_aw_in <= err_aw;
      err_strb_in <= err_strb;
      add_aw <= ones(err_aw_in);
      add_strb <= ones(err_strb_in);
    end
  end

  logic [16:0] sum_aw;
  logic [16:0] sum_strb;

  assign sum_aw = {1'b0, count_aw} + {13'd0, add_aw};
  assign sum_strb = {1'b0, count_strb} + {13'd0, add_strb};

  always_ff @(posedge mclk) begin
    if (!mrst_n || clear) begin
      count_aw <= '0;
      count_strb <= '0;
    end else begin
      count_aw <= sum_aw[16] ? 16'hFFFF : sum_aw[15:0];
      count_strb <= sum_strb[16] ? 16'hFFFF : sum_strb[15:0];
    end
  end

endmodule
