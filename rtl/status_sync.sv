module status_sync
  import tcon_pkg::*;
(
  input  logic                clk,
  input  logic                clk_rst_n,
  input  core_status_t        status,
  input  logic [IRQ_BITS-1:0] status_events,

  input  logic                rclk,
  input  logic                rclk_rst_n,
  input  logic                rclk_hold,
  output core_status_t        status_copy,
  output logic [IRQ_BITS-1:0] events_arrived
);

  // events move into the snapshot when it is taken and stay there until it is acknowledged,
  // because no new snapshot is taken before then
  logic                request_toggle;
  logic                acknowledge_toggle;
  logic                request_seen;
  logic                acknowledge_seen;
  core_status_t        snapshot;
  logic [IRQ_BITS-1:0] snapshot_events;
  logic [IRQ_BITS-1:0] pending_events;
  logic                send;

  // core side
  bit_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  assign send = acknowledge_seen == request_toggle;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_toggle <= 1'b0;
      snapshot <= '0;
      snapshot_events <= '0;
      pending_events <= '0;
    end else if (send) begin
      request_toggle <= !request_toggle;
      snapshot <= status;
      snapshot_events <= pending_events | status_events;
      pending_events <= '0;
    end else begin
      pending_events <= pending_events | status_events;
    end
  end

  // ring side
  bit_sync u_request_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  logic take;

  assign take = (request_seen != acknowledge_toggle) && !rclk_hold;

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      acknowledge_toggle <= 1'b0;
      status_copy <= '0;
      events_arrived <= '0;
    end else begin
      events_arrived <= take ? snapshot_events : '0;
      if (take) begin
        acknowledge_toggle <= request_seen;
        status_copy <= snapshot;
      end
    end
  end

endmodule
