module frame_memory
  import tcon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         read_valid,
  input  fifo_entry_t  read_entry,
  output logic         read_ready,

  input  logic         scan_read_valid,
  input  logic [3:0]   scan_read_band,
  input  logic [10:0]  scan_read_addr,
  output logic [63:0]  scan_read_word,

  output logic         update_start,
  output logic         update_early,
  output logic [7:0]   update_top,
  output logic [7:0]   update_height,
  output logic [7:0]   written_line,
  output logic         written_line_valid,
  output logic         update_done,
  output logic [15:0]  done_crc_r,
  output logic [15:0]  done_crc_g,
  output logic [15:0]  done_crc_b,
  output logic         frame_valid,
  output logic         frame_valid_set,
  output link_counts_t count_increment,
  output logic         count_increment_valid,
  output logic [7:0]   lost_increment,
  output logic         clipped_increment,
  output logic         framing_increment,

  input  logic         bist_hold,
  output logic         func_idle,
  input  logic [9:0]   bist_en,
  input  logic [9:0]   bist_men,
  input  logic [9:0]   bist_wen,
  input  logic [9:0]   bist_ren,
  input  logic [10:0]  bist_addr [10],
  input  logic [9:0]   bist_data,
  output logic [63:0]  capture_word [10],
  input  logic         bist_clear_frame
);

  localparam int CHANNEL_BANDS = 5;

  // entry decode
  word_payload_t   word;
  start_payload_t  start_fields;
  end_payload_t    end_fields;
  status_payload_t status_fields;

  assign word = read_entry.payload;
  assign start_fields = read_entry.payload;
  assign end_fields = read_entry.payload;
  assign status_fields = read_entry.payload;

  logic is_word;
  logic take_start;
  logic take_end;
  logic take_status;
  logic take_word;

  assign is_word = read_entry.kind == ENTRY_WORD;
  assign take_word = read_valid && read_ready && is_word;
  assign take_start = read_valid && read_entry.kind == ENTRY_START;
  assign take_end = read_valid && read_entry.kind == ENTRY_END;
  assign take_status = read_valid && read_entry.kind == ENTRY_STATUS;

  // arbitration, read first
  logic update_open_q;
  logic update_writable_q;
  logic read_request;
  logic write_wait;
  logic write_go;

  assign read_request = scan_read_valid && !bist_hold;
  assign write_wait = read_request && scan_read_band == word.band;
  assign read_ready = !(is_word && update_writable_q && write_wait);
  assign write_go = take_word && update_writable_q && !bist_hold;

  logic [9:0] read_select;
  logic [9:0] write_select;

  always_comb begin
    for (int band = 0; band < BANDS; band++) begin
      read_select[band] = read_request && scan_read_band == 4'(band);
      write_select[band] = write_go && word.band == 4'(band);
    end
  end

  // write bus register, one per channel
  // a single word is written per cycle, so the macros of a channel share DIN and BM
  logic        write_channel;
  logic [63:0] channel_data [2];
  logic [3:0]  channel_mask [2];

  assign write_channel = word.band >= 4'(CHANNEL_BANDS);

  for (genvar channel = 0; channel < 2; channel++) begin : g_write_bus
    logic [63:0] data_q;
    logic [3:0]  mask_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        mask_q <= '0;
      end else if (write_go && write_channel == 1'(channel)) begin
        data_q <= word.data;
        mask_q <= word.pixel_mask;
      end
    end

    assign channel_data[channel] = data_q;
    assign channel_mask[channel] = mask_q;
  end

  // macro bands
  logic [9:0] band_access;
  logic [9:0] band_read;
  logic [9:0] read_issued_q;
  logic [9:0] read_captured_q;

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    localparam int CHANNEL = band / CHANNEL_BANDS;

    logic        band_clk;
    logic        band_enable;
    logic        mem_enable_q;
    logic        write_enable_q;
    logic        read_enable_q;
    logic [10:0] addr_q;
    logic [63:0] write_mask;
    logic [63:0] dout;
    logic [63:0] capture_q;

    // clock runs for a new access, the macro edge, the capture edge and the whole BIST window
    assign band_enable = read_select[band] || write_select[band] || mem_enable_q || read_issued_q[band] || bist_en[band];

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(band_enable),
      .test_enable(test_mode),
      .gated_clk(band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable_q <= 1'b0;
        write_enable_q <= 1'b0;
        read_enable_q <= 1'b0;
        addr_q <= '0;
      end else begin
        mem_enable_q <= read_select[band] || write_select[band];
        write_enable_q <= write_select[band];
        read_enable_q <= read_select[band];
        addr_q <= read_select[band] ? scan_read_addr : word.addr;
      end
    end

    assign write_mask = {{16{channel_mask[CHANNEL][3]}}, {16{channel_mask[CHANNEL][2]}},
                         {16{channel_mask[CHANNEL][1]}}, {16{channel_mask[CHANNEL][0]}}};

    frame_sram u_macro (
      .clk(band_clk),
      .mem_enable(mem_enable_q),
      .write_enable(write_enable_q),
      .read_enable(read_enable_q),
      .addr(addr_q),
      .write_data(channel_data[CHANNEL]),
      .write_mask(write_mask),
      .read_data(dout),
      .bist_enable(bist_en[band]),
      .bist_mem_enable(bist_men[band]),
      .bist_write_enable(bist_wen[band]),
      .bist_read_enable(bist_ren[band]),
      .bist_addr(bist_addr[band]),
      .bist_data(bist_data[band])
    );

    // no logic between DOUT and the capture register, because the access leaves about 1.8 ns of the cycle
    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= dout;
      end
    end

    assign capture_word[band] = capture_q;
    assign band_access[band] = mem_enable_q;
    assign band_read[band] = read_enable_q;
  end

  assign func_idle = !(|band_access);

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= '0;
      read_captured_q <= '0;
    end else begin
      read_issued_q <= band_read;
      read_captured_q <= read_issued_q;
    end
  end

  logic [63:0] channel_select [2];
  logic [63:0] channel_word [2];
  logic [1:0]  channel_valid;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      channel_select[channel] = '0;
      for (int slot = 0; slot < CHANNEL_BANDS; slot++) begin
        channel_select[channel] |= {64{read_captured_q[channel * CHANNEL_BANDS + slot]}}
                                   & capture_word[channel * CHANNEL_BANDS + slot];
      end
    end
  end

  // channel mux register at the east end of each channel
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic        channel_read;
    logic        valid_q;
    logic [63:0] word_q;

    assign channel_read = |read_captured_q[channel * CHANNEL_BANDS +: CHANNEL_BANDS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        word_q <= '0;
      end else begin
        valid_q <= channel_read;
        if (channel_read) begin
          word_q <= channel_select[channel];
        end
      end
    end

    assign channel_valid[channel] = valid_q;
    assign channel_word[channel] = word_q;
  end

  // channel select register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read_word <= '0;
    end else if (channel_valid[0]) begin
      scan_read_word <= channel_word[0];
    end else if (channel_valid[1]) begin
      scan_read_word <= channel_word[1];
    end
  end

  // line of the word written
  logic       word_written_q;
  logic [3:0] written_band_q;
  logic [6:0] written_row_q;
  logic [7:0] line_base;
  logic [4:0] line_offset;

  assign line_base = {written_band_q, 4'b0000} + {1'b0, written_band_q, 3'b000};
  assign line_offset = 5'(written_row_q / 7'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_written_q <= 1'b0;
      written_band_q <= '0;
      written_row_q <= '0;
      written_line_valid <= 1'b0;
      written_line <= '0;
    end else begin
      word_written_q <= write_go;
      if (write_go) begin
        written_band_q <= word.band;
        written_row_q <= word.addr[10:4];
      end
      written_line_valid <= word_written_q;
      if (word_written_q) begin
        written_line <= line_base + 8'(line_offset);
      end
    end
  end

  // update framing
  logic update_full_frame_q;
  logic update_link_lost_q;
  logic end_complete;

  assign end_complete = update_writable_q && update_full_frame_q && !update_link_lost_q
                        && end_fields.counts.lost_words == '0 && !end_fields.unstarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_open_q <= 1'b0;
      update_writable_q <= 1'b0;
      update_full_frame_q <= 1'b0;
      update_link_lost_q <= 1'b0;
    end else begin
      if (take_start) begin
        update_open_q <= 1'b1;
        update_writable_q <= !bist_hold;
        update_full_frame_q <= start_fields.full_frame;
        update_link_lost_q <= 1'b0;
      end
      if (take_end || (take_status && status_fields.aborted)) begin
        update_open_q <= 1'b0;
        update_writable_q <= 1'b0;
      end
      if (take_status && status_fields.counts.lost_words != '0) begin
        update_link_lost_q <= 1'b1;
      end
      // the rest of an update cut by MBIST is discarded
      if (bist_hold) begin
        update_writable_q <= 1'b0;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_start <= 1'b0;
      update_early <= 1'b0;
      update_top <= '0;
      update_height <= '0;
      update_done <= 1'b0;
      done_crc_r <= '0;
      done_crc_g <= '0;
      done_crc_b <= '0;
      frame_valid <= 1'b0;
      frame_valid_set <= 1'b0;
      count_increment <= '0;
      count_increment_valid <= 1'b0;
      lost_increment <= '0;
      clipped_increment <= 1'b0;
      framing_increment <= 1'b0;
    end else begin
      update_start <= take_start && !bist_hold;
      if (take_start && !bist_hold) begin
        update_early <= start_fields.early;
        update_top <= start_fields.y;
        update_height <= start_fields.height;
      end

      update_done <= take_end && update_writable_q && !end_fields.unstarted;
      if (take_end) begin
        done_crc_r <= end_fields.crc_r;
        done_crc_g <= end_fields.crc_g;
        done_crc_b <= end_fields.crc_b;
      end

      frame_valid_set <= take_end && end_complete;
      if (take_end && end_complete) begin
        frame_valid <= 1'b1;
      end else if (bist_clear_frame) begin
        frame_valid <= 1'b0;
      end

      count_increment_valid <= take_end || take_status;
      if (take_end) begin
        count_increment <= end_fields.counts;
      end else if (take_status) begin
        count_increment <= status_fields.counts;
      end

      lost_increment <= {7'd0, take_word && !write_go};
      clipped_increment <= take_end && end_fields.clipped;
      framing_increment <= take_start && update_open_q;
    end
  end

endmodule
