module tcon_core
  import tcon_pkg::*;
#(
  parameter int BIST_ENGINES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        lclk,
  input  logic [26:0] link_sym,
  input  logic        link_lock,
  input  logic        rclk,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        irq,
  output logic        pclk,
  output logic [15:0] pix,
  output logic        de,
  output logic        hsync,
  output logic        vsync
);

  // clock roots; scan shifts every flop on CLK
  logic lclk_root;
  logic rclk_root;

  clock_mux u_lclk_mux (
    .clk0    (lclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (lclk_root)
  );

  clock_mux u_rclk_mux (
    .clk0    (rclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (rclk_root)
  );

  // resets
  logic core_reset_request;
  logic link_reset_request;
  logic ring_reset;
  logic core_reset;
  logic clk_chip_rst_n;
  logic core_rst_n;
  logic ring_chip_rst_n;
  logic ring_rst_n;
  logic link_rst_n;
  logic link_reset_core;
  logic link_rst_n_async;

  // the link reset request crosses into CLK first, so that the FIFO read side is flushing
  // before the write side's pointers are cleared
  bit_sync u_link_reset_sync (
    .clk   (clk),
    .rst_n (clk_chip_rst_n),
    .d     (link_reset_request),
    .q     (link_reset_core)
  );

  assign link_rst_n_async = rst_n && !link_reset_core;

  reset_sync u_clk_chip_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_test  (rst_n),
    .rst_n       (clk_chip_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (!core_reset),
    .test_mode   (test_mode),
    .rst_n_test  (rst_n),
    .rst_n       (core_rst_n)
  );

  reset_sync u_ring_chip_reset (
    .clk         (rclk_root),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_test  (rst_n),
    .rst_n       (ring_chip_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (rclk_root),
    .rst_n_async (rst_n && !ring_reset),
    .test_mode   (test_mode),
    .rst_n_test  (rst_n),
    .rst_n       (ring_rst_n)
  );

  reset_sync u_link_reset (
    .clk         (lclk_root),
    .rst_n_async (link_rst_n_async),
    .test_mode   (test_mode),
    .rst_n_test  (rst_n),
    .rst_n       (link_rst_n)
  );

  logic [2:0] pclk_phase;

  // the status and configuration handshakes keep running through a core reset, so the ring
  // reads the core's reset values and the configuration survives; under TEST_MODE the soft
  // reset of the core has no effect, PCLK included
  core_reset_ctrl u_core_reset_ctrl (
    .clk                (clk),
    .rst_n              (clk_chip_rst_n),
    .core_reset_request (core_reset_request && !test_mode),
    .core_reset         (core_reset),
    .pclk               (pclk),
    .pclk_phase         (pclk_phase)
  );

  // link side
  logic             descramble_enable;
  logic             rect_start;
  logic [11:0]      rect_x;
  logic [11:0]      rect_y;
  logic [11:0]      rect_width;
  logic [11:0]      rect_height;
  logic             rect_early;
  logic             line_start;
  logic             line_first;
  logic [1:0]       pixel_last;
  logic [1:0]       pixel_received;
  logic [1:0]       pixel_valid;
  logic [1:0][15:0] pixel_data;
  logic             update_complete;
  logic             update_abort;
  logic             ecc_corrected_increment;
  logic [2:0]       header_error_increment;
  logic [2:0]       framing_error_increment;

  link_rx u_link_rx (
    .clk                     (lclk_root),
    .rst_n                   (link_rst_n),
    .link_sym                (link_sym),
    .link_lock               (link_lock),
    .descramble_enable       (descramble_enable),
    .update_start            (rect_start),
    .rect_x                  (rect_x),
    .rect_y                  (rect_y),
    .rect_width              (rect_width),
    .rect_height             (rect_height),
    .rect_early              (rect_early),
    .line_start              (line_start),
    .line_first              (line_first),
    .pixel_last              (pixel_last),
    .pixel_received          (pixel_received),
    .pixel_valid             (pixel_valid),
    .pixel_data              (pixel_data),
    .update_complete         (update_complete),
    .update_abort            (update_abort),
    .ecc_corrected_increment (ecc_corrected_increment),
    .header_error_increment  (header_error_increment),
    .framing_error_increment (framing_error_increment)
  );

  localparam int FIFO_DEPTH = 16;

  logic                        fifo_write_valid;
  fifo_entry_t                 fifo_write_entry;
  logic [$clog2(FIFO_DEPTH):0] fifo_write_space;
  logic                        fifo_write_open;
  logic                        fifo_read_valid;
  fifo_entry_t                 fifo_read_entry;
  logic                        fifo_read_ready;

  update_packer #(
    .SPACE_WIDTH ($clog2(FIFO_DEPTH) + 1)
  ) u_update_packer (
    .clk                     (lclk_root),
    .rst_n                   (link_rst_n),
    .update_start            (rect_start),
    .rect_x                  (rect_x),
    .rect_y                  (rect_y),
    .rect_width              (rect_width),
    .rect_height             (rect_height),
    .rect_early              (rect_early),
    .line_start              (line_start),
    .line_first              (line_first),
    .pixel_last              (pixel_last),
    .pixel_received          (pixel_received),
    .pixel_valid             (pixel_valid),
    .pixel_data              (pixel_data),
    .update_complete         (update_complete),
    .update_abort            (update_abort),
    .ecc_corrected_increment (ecc_corrected_increment),
    .header_error_increment  (header_error_increment),
    .framing_error_increment (framing_error_increment),
    .write_valid             (fifo_write_valid),
    .write_entry             (fifo_write_entry),
    .write_space             (fifo_write_space),
    .write_open              (fifo_write_open)
  );

  update_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_update_fifo (
    .test_mode   (test_mode),
    .wclk        (lclk_root),
    .wrst_n      (link_rst_n),
    .write_valid (fifo_write_valid),
    .write_entry (fifo_write_entry),
    .write_space (fifo_write_space),
    .write_open  (fifo_write_open),
    .rclk        (clk),
    .rrst_n      (clk_chip_rst_n),
    .read_flush  (link_reset_core && !test_mode),
    .read_discard (core_reset),
    .read_valid  (fifo_read_valid),
    .read_entry  (fifo_read_entry),
    .read_ready  (fifo_read_ready)
  );

  // frame memory and memory test
  logic         scan_read_valid;
  logic [3:0]   scan_read_band;
  logic [10:0]  scan_read_addr;
  logic [63:0]  scan_read_word;
  logic         update_start;
  logic         update_early;
  logic [7:0]   update_top;
  logic [7:0]   update_height;
  logic [7:0]   written_line;
  logic         written_line_valid;
  logic         update_done;
  logic [15:0]  done_crc_r;
  logic [15:0]  done_crc_g;
  logic [15:0]  done_crc_b;
  logic         frame_valid;
  logic         frame_valid_set;
  link_counts_t count_increment;
  logic         count_increment_valid;
  logic [7:0]   lost_increment;
  logic         clipped_increment;
  logic         framing_increment;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic         bist_hold;
  logic         bist_clear_frame;
  logic         func_idle;
  logic [9:0]   bist_en;
  logic [9:0]   bist_men;
  logic [9:0]   bist_wen;
  logic [9:0]   bist_ren;
  logic [10:0]  bist_addr [10];
  logic [9:0]   bist_data;
  logic [63:0]  capture_word [10];

  frame_memory u_frame_memory (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .read_valid            (fifo_read_valid),
    .read_entry            (fifo_read_entry),
    .read_ready            (fifo_read_ready),
    .scan_read_valid       (scan_read_valid),
    .scan_read_band        (scan_read_band),
    .scan_read_addr        (scan_read_addr),
    .scan_read_word        (scan_read_word),
    .update_start          (update_start),
    .update_early          (update_early),
    .update_top            (update_top),
    .update_height         (update_height),
    .written_line          (written_line),
    .written_line_valid    (written_line_valid),
    .update_done           (update_done),
    .done_crc_r            (done_crc_r),
    .done_crc_g            (done_crc_g),
    .done_crc_b            (done_crc_b),
    .frame_valid           (frame_valid),
    .frame_valid_set       (frame_valid_set),
    .count_increment       (count_increment),
    .count_increment_valid (count_increment_valid),
    .lost_increment        (lost_increment),
    .clipped_increment     (clipped_increment),
    .framing_increment     (framing_increment),
    .bist_hold             (bist_hold),
    .func_idle             (func_idle),
    .bist_en               (bist_en),
    .bist_men              (bist_men),
    .bist_wen              (bist_wen),
    .bist_ren              (bist_ren),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .capture_word          (capture_word),
    .bist_clear_frame      (bist_clear_frame)
  );

  mbist #(
    .BIST_ENGINES (BIST_ENGINES)
  ) u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .chip_rst_n       (clk_chip_rst_n),
    .core_reset       (core_reset),
    .start            (bist_start),
    .func_idle        (func_idle),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail),
    .bist_hold        (bist_hold),
    .bist_clear_frame (bist_clear_frame),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .capture_word     (capture_word)
  );

  // refresh timing and scanout
  timing_config_t timing_config;
  logic           frame_start;
  logic           status_active;
  logic           status_pending;
  logic           pixel_de;
  logic           pixel_hsync;
  logic           pixel_vsync;
  logic [8:0]     pixel_x;
  logic [3:0]     pixel_band;
  logic [4:0]     pixel_row;

  refresh_timing u_refresh_timing (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pclk_phase         (pclk_phase),
    .timing_config      (timing_config),
    .update_start       (update_start),
    .update_early       (update_early),
    .update_top         (update_top),
    .written_line       (written_line),
    .written_line_valid (written_line_valid),
    .update_done        (update_done),
    .frame_valid        (frame_valid),
    .frame_start        (frame_start),
    .status_active      (status_active),
    .status_pending     (status_pending),
    .pixel_de           (pixel_de),
    .pixel_hsync        (pixel_hsync),
    .pixel_vsync        (pixel_vsync),
    .pixel_x            (pixel_x),
    .pixel_band         (pixel_band),
    .pixel_row          (pixel_row)
  );

  scanout u_scanout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pclk_phase      (pclk_phase),
    .pixel_de        (pixel_de),
    .pixel_hsync     (pixel_hsync),
    .pixel_vsync     (pixel_vsync),
    .pixel_x         (pixel_x),
    .pixel_band      (pixel_band),
    .pixel_row       (pixel_row),
    .frame_valid     (frame_valid),
    .bist_busy       (bist_busy),
    .bist_hold       (bist_hold),
    .scan_read_valid (scan_read_valid),
    .scan_read_band  (scan_read_band),
    .scan_read_addr  (scan_read_addr),
    .scan_read_word  (scan_read_word),
    .pix             (pix),
    .de              (de),
    .hsync           (hsync),
    .vsync           (vsync)
  );

  // status and register ring
  logic                count_clear;
  core_status_t        status;
  logic [IRQ_BITS-1:0] status_events;

  core_status u_core_status (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .count_clear           (count_clear),
    .update_done           (update_done),
    .done_crc_r            (done_crc_r),
    .done_crc_g            (done_crc_g),
    .done_crc_b            (done_crc_b),
    .frame_valid           (frame_valid),
    .frame_valid_set       (frame_valid_set),
    .count_increment       (count_increment),
    .count_increment_valid (count_increment_valid),
    .lost_increment        (lost_increment),
    .clipped_increment     (clipped_increment),
    .framing_increment     (framing_increment),
    .frame_start           (frame_start),
    .status_active         (status_active),
    .status_pending        (status_pending),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .status                (status),
    .status_events         (status_events)
  );

  reg_ring u_reg_ring (
    .rclk               (rclk_root),
    .rst_n              (ring_rst_n),
    .chip_rst_n         (ring_chip_rst_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .irq                (irq),
    .ring_reset         (ring_reset),
    .core_reset_request (core_reset_request),
    .link_reset_request (link_reset_request),
    .lclk               (lclk_root),
    .link_rst_n         (link_rst_n),
    .descramble_enable  (descramble_enable),
    .clk                (clk),
    .clk_rst_n          (clk_chip_rst_n),
    .timing_config      (timing_config),
    .count_clear        (count_clear),
    .bist_start         (bist_start),
    .status             (status),
    .status_events      (status_events)
  );

endmodule
