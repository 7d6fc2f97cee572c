module core_status
  import tcon_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                count_clear,

  input  logic                update_done,
  input  logic [15:0]         done_crc_r,
  input  logic [15:0]         done_crc_g,
  input  logic [15:0]         done_crc_b,
  input  logic                frame_valid,
  input  logic                frame_valid_set,
  input  link_counts_t        count_increment,
  input  logic                count_increment_valid,
  input  logic [7:0]          lost_increment,
  input  logic                clipped_increment,
  input  logic                framing_increment,

  input  logic                frame_start,
  input  logic                status_active,
  input  logic                status_pending,

  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic [9:0]          bist_fail,

  output core_status_t        status,
  output logic [IRQ_BITS-1:0] status_events
);

  localparam int UPDATE = 0;
  localparam int FRAME = 1;
  localparam int ECC = 2;
  localparam int HEADER = 3;
  localparam int FRAMING = 4;
  localparam int LOST = 5;
  localparam int CLIPPED = 6;
  localparam int COUNTERS = 7;

  // increments, registered with the clear so that both meet in one cycle
  logic [16:0] increment [COUNTERS];
  logic       clear_q;
  link_counts_t link_counts;

  assign link_counts = count_increment_valid ? count_increment : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        increment[index] <= '0;
      end
      clear_q <= 1'b0;
    end else begin
      increment[UPDATE] <= 17'(update_done);
      increment[FRAME] <= 17'(frame_start);
      increment[ECC] <= 17'(link_counts.ecc_corrected);
      increment[HEADER] <= 17'(link_counts.header_errors);
      increment[FRAMING] <= 17'(link_counts.framing_errors) + 17'(framing_increment);
      increment[LOST] <= 17'(link_counts.lost_words) + 17'(lost_increment);
      increment[CLIPPED] <= 17'(clipped_increment);
      clear_q <= count_clear;
    end
  end

  // saturating counters
  logic [15:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [17:0] sum;

    assign sum = 18'(counter[index]) + 18'(increment[index]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (clear_q) begin
        counter[index] <= increment[index][16] ? 16'hFFFF : increment[index][15:0];
      end else if (sum[17:16] != 2'b00) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= sum[15:0];
      end
    end
  end

  // status bits and events
  logic       frame_valid_q;
  logic       busy_q;
  logic       active_q;
  logic       pending_q;
  logic       done_q;
  logic [9:0] fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid_q <= 1'b0;
      busy_q <= 1'b0;
      active_q <= 1'b0;
      pending_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= '0;
      status_events <= '0;
    end else begin
      frame_valid_q <= frame_valid;
      busy_q <= bist_busy;
      active_q <= status_active;
      pending_q <= status_pending;
      done_q <= bist_done;
      fail_q <= bist_fail;
      status_events[IRQ_UPDATE_DONE] <= update_done;
      status_events[IRQ_FRAME_START] <= frame_start;
      status_events[IRQ_LINK_ERROR] <= |{increment[HEADER], increment[FRAMING], increment[LOST]};
      status_events[IRQ_BIST_DONE] <= bist_done && !done_q;
      status_events[IRQ_FRAME_VALID] <= frame_valid_set;
    end
  end

  always_comb begin
    status.frame_valid = frame_valid_q;
    status.bist_busy = busy_q;
    status.active = active_q;
    status.pending = pending_q;
    status.bist_done = done_q;
    status.bist_fail = fail_q;
    status.crc_r = done_crc_r;
    status.crc_g = done_crc_g;
    status.crc_b = done_crc_b;
    status.update_count = counter[UPDATE];
    status.frame_count = counter[FRAME];
    status.ecc_corrected = counter[ECC];
    status.header_errors = counter[HEADER];
    status.framing_errors = counter[FRAMING];
    status.lost_words = counter[LOST];
    status.clipped = counter[CLIPPED];
  end

endmodule
