module update_fifo
  import tcon_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     test_mode,

  input  logic                     wclk,
  input  logic                     wrst_n,
  input  logic                     write_valid,
  input  fifo_entry_t              write_entry,
  output logic [$clog2(DEPTH):0]   write_space,
  output logic                     write_open,

  input  logic                     rclk,
  input  logic                     rrst_n,
  input  logic                     read_flush,
  input  logic                     read_discard,
  output logic                     read_valid,
  output fifo_entry_t              read_entry,
  input  logic                     read_ready
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] binary_to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int index = POINTER_WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] read_pointer_seen;
  logic                     write_accept;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic                     read_open;
  logic                     read_load;
  logic                     flush_seen;
  logic                     read_clk;

  wire  fifo_entry_t        storage [DEPTH];

  // write side
  gray_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk(wclk),
    .rst_n(wrst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // the writer stays closed after any reset, and through a core reset, until the reader is open
  bit_sync u_open_sync (
    .clk(wclk),
    .rst_n(wrst_n),
    .d(read_open),
    .q(write_open)
  );

  assign read_pointer_seen = gray_to_binary(read_gray_seen);
  assign write_space = POINTER_WIDTH'(DEPTH) - (write_pointer - read_pointer_seen);
  assign write_accept = write_valid && write_open && (write_space != '0);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= binary_to_gray(write_pointer + 1'b1);
    end
  end

  // storage rows, one clock gate each
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_clk;
    fifo_entry_t row_entry;

    clock_gate u_gate (
      .clk(wclk),
      .enable(write_accept && (write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(row))),
      .test_enable(test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= write_entry;
    end

    assign storage[row] = row_entry;
  end

  // read side
  gray_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk(rclk),
    .rst_n(rrst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // soft resets reach the read side as synchronous levels. A flush (link reset) follows the
  // write side into reset: loads stop at once and the pointers return to zero at the second
  // edge, by when the write side is in reset and no longer samples them. A discard (core reset)
  // keeps the pointers, which the write side still samples, and empties the FIFO one entry per
  // cycle so that the Gray pointer changes one bit at a time.
  assign read_load = !read_flush && (read_gray != write_gray_seen) && (!read_valid || read_ready || read_discard);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_open <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      read_open <= !read_flush && !read_discard;
      flush_seen <= read_flush;
      if (read_flush) begin
        read_valid <= 1'b0;
        if (flush_seen) begin
          read_pointer <= '0;
          read_gray <= '0;
        end
      end else if (read_load) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= binary_to_gray(read_pointer + 1'b1);
        read_valid <= !read_discard;
      end else if (read_ready || read_discard) begin
        read_valid <= 1'b0;
      end
    end
  end

  // read register
  clock_gate u_read_gate (
    .clk(rclk),
    .enable(read_load),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= storage[read_pointer[INDEX_WIDTH-1:0]];
  end

  // each side's outputs may change only at its own clock edge while that side is out of reset.
  // The checks take this module's resets, because the chip reset clears the read side directly
  // and reaches the frame memory only through the core reset sequencer, a little later
  always @(write_open, write_space) begin
    if (wrst_n) begin
      assert final (wclk);
    end
  end

  always @(read_valid, read_entry) begin
    if (rrst_n) begin
      assert final (rclk);
    end
  end

endmodule
