module config_sync
  import tcon_pkg::*;
(
  input  logic           rclk,
  input  logic           rclk_rst_n,
  input  timing_config_t ring_config,
  input  logic           count_clear_write,
  input  logic           bist_start_write,

  input  logic           clk,
  input  logic           clk_rst_n,
  output timing_config_t timing_config,
  output logic           count_clear,
  output logic           bist_start
);

  // a new copy is sent as soon as the last one is acknowledged, so the core side is refreshed
  // every few RCLK cycles and recovers by itself after a reset of either side
  logic           request_toggle;
  logic           acknowledge_toggle;
  logic           request_seen;
  logic           acknowledge_seen;
  timing_config_t held_config;
  logic           held_count_clear;
  logic           held_bist_start;
  logic           pending_count_clear;
  logic           pending_bist_start;
  logic           send;

  // ring side
  bit_sync u_acknowledge_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  assign send = acknowledge_seen == request_toggle;

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      request_toggle <= 1'b0;
      held_config <= TIMING_DEFAULT;
      held_count_clear <= 1'b0;
      held_bist_start <= 1'b0;
      pending_count_clear <= 1'b0;
      pending_bist_start <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
      held_config <= ring_config;
      held_count_clear <= pending_count_clear || count_clear_write;
      held_bist_start <= pending_bist_start || bist_start_write;
      pending_count_clear <= 1'b0;
      pending_bist_start <= 1'b0;
    end else begin
      pending_count_clear <= pending_count_clear || count_clear_write;
      pending_bist_start <= pending_bist_start || bist_start_write;
    end
  end

  // core side
  bit_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  logic take;

  assign take = request_seen != acknowledge_toggle;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      acknowledge_toggle <= 1'b0;
      timing_config <= TIMING_DEFAULT;
      count_clear <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      count_clear <= take && held_count_clear;
      bist_start <= take && held_bist_start;
      if (take) begin
        acknowledge_toggle <= request_seen;
        timing_config <= held_config;
      end
    end
  end

endmodule
