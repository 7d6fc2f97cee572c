module refresh_timing
  import tcon_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [2:0]     pclk_phase,
  input  timing_config_t timing_config,

  input  logic           update_start,
  input  logic           update_early,
  input  logic [7:0]     update_top,
  input  logic [7:0]     written_line,
  input  logic           written_line_valid,
  input  logic           update_done,
  input  logic           frame_valid,

  output logic           frame_start,
  output logic           status_active,
  output logic           status_pending,

  output logic           pixel_de,
  output logic           pixel_hsync,
  output logic           pixel_vsync,
  output logic [8:0]     pixel_x,
  output logic [3:0]     pixel_band,
  output logic [4:0]     pixel_row
);

  // the counters step on the edge that starts phase 0 and the pixel outputs follow two edges
  // later, after the line flags have settled on the new counts
  logic advance;
  logic publish;

  assign advance = pclk_phase == 3'd7;
  assign publish = pclk_phase == 3'd1;

  // configuration of the running frame and its limits
  timing_config_t active;
  logic [10:0]    line_last_x;
  logic [10:0]    hsync_first_x;
  logic [11:0]    hsync_end_x;
  logic [10:0]    vsync_first_line;
  logic [11:0]    vsync_end_line;
  logic [11:0]    minimum_lines;

  assign line_last_x = 11'(active.h_active) + 11'(active.h_blank) - 11'd1;
  assign hsync_first_x = 11'(active.h_active) + 11'(active.h_sync_start);
  assign hsync_end_x = 12'(hsync_first_x) + 12'(active.h_sync_width);
  assign vsync_first_line = 11'(active.v_active) + 11'(active.v_sync_start);
  assign vsync_end_line = 12'(vsync_first_line) + 12'(active.v_sync_width);
  assign minimum_lines = 12'(active.v_active) + 12'(active.v_blank_min);

  // counters
  logic [10:0] h_count;
  logic [10:0] v_count;
  logic [4:0]  row;
  logic [3:0]  band;

  // line boundary flags, settled long before the next advance
  logic line_last;
  logic line_active;
  logic blank_done;
  logic longest_done;

  logic [11:0] lines_done;

  assign lines_done = 12'(v_count) + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last <= 1'b0;
      line_active <= 1'b0;
      blank_done <= 1'b0;
      longest_done <= 1'b0;
    end else begin
      line_last <= h_count == line_last_x;
      line_active <= v_count < 11'(active.v_active);
      blank_done <= lines_done >= minimum_lines;
      longest_done <= lines_done >= 12'(active.longest_interval);
    end
  end

  // start requests
  logic pending;
  logic set_request;
  logic start_now;
  logic done_request;
  logic early_request;

  assign set_request = done_request || early_request;
  assign start_now = advance && line_last && blank_done && (pending || set_request || longest_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start_now) begin
      pending <= 1'b0;
    end else if (set_request) begin
      pending <= 1'b1;
    end
  end

  // early transport
  // There is no early transport while the frame is invalid, so the update that makes it valid is
  // always followed by a frame that shows it. An update is trailed once a frame starts after its
  // early request; if scanout then reaches a line that is not written yet, the mark is dropped
  // and the completion requests a frame as usual.
  logic       early_update;
  logic       early_waiting;
  logic       early_requested;
  logic       early_trailed;
  logic [8:0] early_threshold;
  logic [7:0] last_written;
  logic       overtaken;

  assign early_request = early_waiting && written_line_valid && 9'(written_line) >= early_threshold;
  assign done_request = update_done && !(early_update && early_requested && early_trailed);
  assign overtaken = line_active && 8'(v_count) >= last_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written <= '0;
    end else if (update_start) begin
      last_written <= update_top;
    end else if (written_line_valid) begin
      last_written <= written_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_update <= 1'b0;
      early_waiting <= 1'b0;
      early_requested <= 1'b0;
      early_trailed <= 1'b0;
      early_threshold <= '0;
    end else if (update_start) begin
      early_update <= update_early && frame_valid;
      early_waiting <= update_early && frame_valid;
      early_requested <= 1'b0;
      early_trailed <= 1'b0;
      early_threshold <= 9'(update_top) + ((timing_config.et_margin == '0) ? 9'd1 : 9'(timing_config.et_margin));
    end else if (update_done) begin
      early_update <= 1'b0;
      early_waiting <= 1'b0;
      early_requested <= 1'b0;
      early_trailed <= 1'b0;
    end else if (early_request) begin
      early_waiting <= 1'b0;
      early_requested <= 1'b1;
      early_trailed <= start_now;
    end else if (early_requested && start_now) begin
      early_trailed <= 1'b1;
    end else if (early_trailed && overtaken) begin
      early_trailed <= 1'b0;
    end
  end

  // counters and frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_count <= '0;
      v_count <= 11'(FRAME_HEIGHT);
      row <= '0;
      band <= '0;
      active <= TIMING_DEFAULT;
    end else if (advance) begin
      if (!line_last) begin
        h_count <= h_count + 11'd1;
      end else if (start_now) begin
        h_count <= '0;
        v_count <= '0;
        row <= '0;
        band <= '0;
        active <= timing_config;
      end else begin
        h_count <= '0;
        v_count <= v_count + 11'd1;
        if (line_active) begin
          if (row == 5'd23) begin
            row <= '0;
            band <= band + 4'd1;
          end else begin
            row <= row + 5'd1;
          end
        end
      end
    end
  end

  // pixel of the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_de <= 1'b0;
      pixel_hsync <= 1'b0;
      pixel_vsync <= 1'b0;
      pixel_x <= '0;
      pixel_band <= '0;
      pixel_row <= '0;
    end else if (publish) begin
      pixel_de <= line_active && h_count < 11'(active.h_active);
      pixel_hsync <= h_count >= hsync_first_x && 12'(h_count) < hsync_end_x;
      pixel_vsync <= v_count >= vsync_first_line && 12'(v_count) < vsync_end_line;
      pixel_x <= h_count[8:0];
      pixel_band <= band;
      pixel_row <= row;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      status_active <= 1'b0;
    end else begin
      frame_start <= start_now;
      status_active <= line_active;
    end
  end

  assign status_pending = pending;

endmodule
