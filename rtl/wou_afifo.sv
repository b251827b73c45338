// Asynchronous FIFO with Gray-coded pointers and flop storage written on the write clock.
module wou_afifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  // WRITE SIDE
  input  logic                write_clk,
  input  logic                write_clear,
  input  logic                write_push,
  input  logic [WIDTH-1:0]    write_data,
  output logic [DEPTH_LOG2:0] write_used,

  // READ SIDE
  input  logic                read_clk,
  input  logic                read_clear,
  input  logic                read_pop,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_nonempty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PW-1:0]    write_binary;
  logic [PW-1:0]    write_gray;
  logic [PW-1:0]    read_binary;
  logic [PW-1:0]    read_gray;
  logic [PW-1:0]    write_gray_synced;
  logic [PW-1:0]    read_gray_synced;

  // WRITE POINTER AND STORAGE
  // The pointers have no domain reset: only the flush handshake clears them, while both sides are frozen
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push && !write_clear) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // READ POINTER
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= to_gray(read_binary + 1'b1);
    end
  end

  // Registered non-empty flag: both outcomes of the pop are compared ahead, so that a late pop only selects
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_nonempty <= 1'b0;
    end else begin
      read_nonempty <= read_pop ? (from_gray(write_gray_synced) != read_binary + 1'b1)
                                : (from_gray(write_gray_synced) != read_binary);
    end
  end

  // POINTER CROSSINGS
  wou_sync #(.WIDTH(PW)) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  wou_sync #(.WIDTH(PW)) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign write_used = write_binary - from_gray(read_gray_synced);
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  // INVARIANTS
  // The pointers are arbitrary until the first flush clears them, so each side is checked only after
  // its first clear
`ifndef SYNTHESIS
  logic write_cleared = 1'b0;
  logic read_cleared = 1'b0;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_cleared <= 1'b1;
    end
    if (write_cleared && write_push && !write_clear) begin
      assert (write_used < PW'(DEPTH));
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_cleared <= 1'b1;
    end
    if (read_cleared && read_pop && !read_clear) begin
      assert (read_nonempty);
    end
  end
`endif

endmodule
