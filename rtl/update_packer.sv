module update_packer
  import tcon_pkg::*;
#(
  parameter int SPACE_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   update_start,
  input  logic [11:0]            rect_x,
  input  logic [11:0]            rect_y,
  input  logic [11:0]            rect_width,
  input  logic [11:0]            rect_height,
  input  logic                   rect_early,
  input  logic                   line_start,
  input  logic                   line_first,
  input  logic [1:0]             pixel_valid,
  input  logic [1:0][15:0]       pixel_data,
  input  logic [1:0]             pixel_last,
  input  logic [1:0]             pixel_received,
  input  logic                   update_complete,
  input  logic                   update_abort,
  input  logic                   ecc_corrected_increment,
  input  logic [2:0]             header_error_increment,
  input  logic [2:0]             framing_error_increment,

  output logic                   write_valid,
  output fifo_entry_t            write_entry,
  input  logic [SPACE_WIDTH-1:0] write_space,
  input  logic                   write_open
);

  localparam logic [2:0] STATUS_HOLDOFF = 3'd7;

  typedef struct packed {
    logic [3:0]  band;
    logic [4:0]  row;
    logic [6:0]  column;
    logic [3:0]  mask;
    logic [63:0] data;
  } packed_word_t;

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    logic        feedback;
    next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = next[15] ^ data[bit_index];
      next = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [47:0] crc_pixel(input logic [47:0] crc, input logic [15:0] pixel);
    return {crc_byte(crc[47:32], {pixel[15:11], 3'b000}),
            crc_byte(crc[31:16], {pixel[10:5], 2'b00}),
            crc_byte(crc[15:0], {pixel[4:0], 3'b000})};
  endfunction

  function automatic logic [3:0] band_of(input logic [7:0] line);
    logic [3:0] band;
    band = 4'd0;
    for (int index = 1; index < BANDS; index++) begin
      if (line >= 8'(BAND_LINES * index)) begin
        band = 4'(index);
      end
    end
    return band;
  endfunction

  function automatic logic [4:0] row_of(input logic [7:0] line, input logic [3:0] band);
    return 5'(line - 8'(band * 8'(BAND_LINES)));
  endfunction

  function automatic logic [3:0] saturate4(input logic [3:0] count, input logic [2:0] increment);
    logic [4:0] sum;
    sum = 5'(count) + 5'(increment);
    return (sum > 5'd15) ? 4'd15 : sum[3:0];
  endfunction

  // the lost-word count must hold a whole core reset's worth of dropped words, because
  // the FIFO stays closed and no entry can carry the count out meanwhile
  function automatic logic [15:0] saturate16(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = 17'(count) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // rectangle after clipping
  logic        rect_filled;
  logic        clipped_right;
  logic        clipped_bottom;
  logic        visible;
  logic [8:0]  clip_width;
  logic [7:0]  clip_height;
  logic        clipped;
  logic        full_frame;
  logic [3:0]  top_band;
  logic [4:0]  top_row;

  assign rect_filled = (rect_width != '0) && (rect_height != '0);
  assign clipped_right = (13'(rect_x) + 13'(rect_width)) > 13'(FRAME_WIDTH);
  assign clipped_bottom = (13'(rect_y) + 13'(rect_height)) > 13'(FRAME_HEIGHT);
  assign visible = rect_filled && (rect_x < 12'(FRAME_WIDTH)) && (rect_y < 12'(FRAME_HEIGHT));
  assign clip_width = !visible ? 9'd0 : clipped_right ? 9'(FRAME_WIDTH - 32'(rect_x)) : rect_width[8:0];
  assign clip_height = !visible ? 8'd0 : clipped_bottom ? 8'(FRAME_HEIGHT - 32'(rect_y)) : rect_height[7:0];
  assign clipped = rect_filled && (clipped_right || clipped_bottom);
  assign full_frame = (rect_x == '0) && (rect_y == '0) && (rect_width == 12'(FRAME_WIDTH)) && (rect_height == 12'(FRAME_HEIGHT));
  assign top_band = band_of(rect_y[7:0]);
  assign top_row = row_of(rect_y[7:0], top_band);

  // line position, counting on past the frame edges
  logic [12:0] line_y;
  logic [3:0]  line_band;
  logic [4:0]  line_row;
  logic        line_inside;
  logic [12:0] next_x;

  logic [12:0] line_y_now;
  logic [3:0]  line_band_now;
  logic [4:0]  line_row_now;
  logic        line_inside_now;
  logic [12:0] x_now;
  logic        start_row_inside;
  logic [1:0]  start_inside;
  logic [1:0]  open_inside;
  logic [1:0]  start_closes;
  logic [1:0]  open_closes;

  always_comb begin
    line_y_now = line_y;
    line_band_now = line_band;
    line_row_now = line_row;
    line_inside_now = line_inside;
    x_now = next_x;
    if (line_start) begin
      if (line_first) begin
        line_y_now = 13'(rect_y);
        line_band_now = top_band;
        line_row_now = top_row;
      end else begin
        line_y_now = line_y + 13'd1;
        line_band_now = (line_row == 5'(BAND_LINES - 1)) ? line_band + 4'd1 : line_band;
        line_row_now = (line_row == 5'(BAND_LINES - 1)) ? 5'd0 : line_row + 5'd1;
      end
      line_inside_now = start_row_inside;
      x_now = 13'(rect_x);
    end
  end

  // pixels that land in the frame
  logic [1:0]       pixel_inside;
  logic [1:0]       pixel_closes;
  logic [1:0][1:0]  pixel_lane;
  logic [1:0][6:0]  pixel_column;
  logic [8:0]       second_x;

  assign second_x = line_start ? rect_x[8:0] + 9'd1 : next_x[8:0] + 9'd1;
  assign pixel_lane[0] = x_now[1:0];
  assign pixel_lane[1] = second_x[1:0];
  assign pixel_column[0] = x_now[8:2];
  assign pixel_column[1] = second_x[8:2];

  // edge tests for a starting line and for an open one, selected by the late line
  // start. The right frame edge falls on a word boundary and needs no test of its own.
  assign start_row_inside = line_first ? (rect_y < 12'(FRAME_HEIGHT)) : (line_y < 13'(FRAME_HEIGHT - 1));
  assign start_inside[0] = start_row_inside && (rect_x < 12'(FRAME_WIDTH));
  assign start_inside[1] = start_row_inside && (rect_x < 12'(FRAME_WIDTH - 1));
  assign open_inside[0] = line_inside && (next_x < 13'(FRAME_WIDTH));
  assign open_inside[1] = line_inside && (next_x < 13'(FRAME_WIDTH - 1));
  assign start_closes[0] = (rect_x[1:0] == 2'd3);
  assign start_closes[1] = (rect_x[1:0] == 2'd2);
  assign open_closes[0] = (next_x[1:0] == 2'd3);
  assign open_closes[1] = (next_x[1:0] == 2'd2);

  assign pixel_inside = pixel_valid & (line_start ? start_inside : open_inside);
  assign pixel_closes = pixel_last | (line_start ? start_closes : open_closes);

  // the spill register holds a finished word older than the one in the word register
  packed_word_t word;
  logic         word_valid;
  logic         word_complete;
  packed_word_t spill;
  logic         spill_valid;

  packed_word_t word_next;
  logic         word_valid_next;
  logic         word_complete_next;
  packed_word_t spill_next;
  logic         spill_valid_next;

  // update and close state
  logic        started;
  logic        close_pending;
  logic        close_complete;
  logic        end_clipped;
  logic [47:0] crc;
  logic        crc_fresh;

  // link counts since the last END or STATUS entry
  link_counts_t counts;
  logic [2:0]   holdoff;

  // write port
  logic         close_ready;
  logic         settling;
  logic         start_allowed;
  logic         word_ready;
  logic         room;
  logic         close_write;
  logic         close_resolved;
  logic         start_write;
  logic         take_spill;
  logic         take_word;
  logic         word_write;
  logic         counts_waiting;
  logic         counts_high;
  logic         status_due;
  logic         status_write;
  logic [1:0]   lost_increment;
  logic         conflict_lost;
  packed_word_t port_word;

  assign close_ready = close_pending && !word_valid && !spill_valid && !settling;
  assign word_ready = word_valid && word_complete;
  assign start_allowed = !close_pending && !spill_valid && !word_ready;
  assign room = write_open && (write_space >= SPACE_WIDTH'(2));

  // counts go out at most every eight cycles, or at once when a field is half full
  assign counts_waiting = (counts.ecc_corrected != '0) || (counts.header_errors != '0) || (counts.framing_errors != '0)
                          || (counts.lost_words != '0);
  assign counts_high = counts.ecc_corrected[3] || counts.header_errors[3] || counts.framing_errors[3] || counts.lost_words[15];
  assign status_due = counts_waiting && ((holdoff == '0) || counts_high) && !close_pending;

  always_comb begin
    close_write = 1'b0;
    close_resolved = 1'b0;
    start_write = 1'b0;
    take_spill = 1'b0;
    take_word = 1'b0;
    status_write = 1'b0;
    if (close_ready) begin
      // the last free entry is reserved for closes, which wait only while the reader is stalled
      close_write = write_open && (write_space != '0);
      close_resolved = close_write || !write_open;
    end else if (update_start) begin
      start_write = start_allowed && room;
    end else if (spill_valid) begin
      take_spill = 1'b1;
    end else if (word_ready) begin
      take_word = 1'b1;
    end else if (status_due) begin
      status_write = room;
    end
  end

  assign port_word = take_spill ? spill : word;
  assign word_write = (take_spill || take_word) && room && started;

  // word and spill next state, as a queue of at most two words
  packed_word_t queue [4];
  logic [3:0]   queue_complete;
  logic [1:0]   queue_length;
  logic [1:0]   tail;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      queue[index] = word;
    end
    queue_complete = '0;
    queue_length = '0;

    if (word_valid && !take_word) begin
      queue_complete[0] = word_complete;
      queue_length = 2'd1;
    end

    for (int pixel = 0; pixel < 2; pixel++) begin
      tail = queue_length - 2'd1;
      if (pixel_inside[pixel]) begin
        if ((queue_length == 2'd0) || queue_complete[tail]) begin
          tail = queue_length;
          for (int entry = 0; entry < 4; entry++) begin
            if (tail == 2'(entry)) begin
              queue[entry].band = line_band_now;
              queue[entry].row = line_row_now;
              queue[entry].column = pixel_column[pixel];
              queue[entry].mask = '0;
            end
          end
          queue_length = queue_length + 2'd1;
        end
        // constant indices only: Yosys keeps just the first of several writes through a
        // variable part-select whose index changes inside the loop
        for (int entry = 0; entry < 4; entry++) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (tail == 2'(entry) && pixel_lane[pixel] == 2'(lane)) begin
              queue[entry].mask[lane] = 1'b1;
              queue[entry].data[16*lane +: 16] = pixel_data[pixel];
            end
          end
          if (tail == 2'(entry)) begin
            queue_complete[entry] = pixel_closes[pixel];
          end
        end
      end
    end

    // no symbol stream gives three words in one cycle. The newest would be lost and counted.
    conflict_lost = (queue_length == 2'd3);
    spill_valid_next = queue_length[1];
    spill_next = queue[0];
    word_valid_next = (queue_length != 2'd0);
    word_next = queue_length[1] ? queue[1] : queue[0];
    word_complete_next = (queue_length[1] ? queue_complete[1] : queue_complete[0]) || update_complete || update_abort;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_complete <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      word_complete <= word_complete_next;
      spill_valid <= spill_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    word <= word_next;
    spill <= spill_next;
  end

  // line position registers
  always_ff @(posedge clk) begin
    line_y <= line_y_now;
    line_band <= line_band_now;
    line_row <= line_row_now;
    line_inside <= line_inside_now;
    next_x <= x_now + 13'(pixel_valid[0]) + 13'(pixel_valid[1]);
  end

  // colour CRCs. Every pixel received between the header and the end of an update
  // belongs to it whenever the update completes, so the CRCs need none of the late
  // framing checks.
  logic [47:0] crc_base;
  logic [47:0] crc_first;
  logic [47:0] crc_second;
  logic        crc_window;
  logic [1:0]  crc_pixel_valid;

  assign crc_pixel_valid = pixel_received & {2{crc_window || update_start}};
  assign crc_base = (crc_fresh || update_start) ? {3{16'hFFFF}} : crc;
  assign crc_first = crc_pixel(crc_base, pixel_data[0]);
  assign crc_second = crc_pixel(crc_first, pixel_data[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_window <= 1'b0;
      crc_fresh <= 1'b0;
    end else begin
      if (update_complete || update_abort) begin
        crc_window <= 1'b0;
      end else if (update_start) begin
        crc_window <= 1'b1;
      end
      if (crc_pixel_valid[0]) begin
        crc_fresh <= 1'b0;
      end else if (update_start) begin
        crc_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crc_pixel_valid[1]) begin
      crc <= crc_second;
    end else if (crc_pixel_valid[0]) begin
      crc <= crc_first;
    end
  end

  // update state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      close_pending <= 1'b0;
      close_complete <= 1'b0;
      end_clipped <= 1'b0;
    end else begin
      if (update_start) begin
        started <= start_write;
        end_clipped <= clipped;
      end
      if (update_complete || update_abort) begin
        close_pending <= 1'b1;
        close_complete <= update_complete;
      end else if (close_resolved) begin
        close_pending <= 1'b0;
      end
    end
  end

  // counts trail the events by a cycle, and a close entry waits until they are in
  link_counts_t increment;
  logic         carry;

  assign lost_increment = 2'(word_write != (take_spill || take_word)) + 2'(conflict_lost);
  assign carry = close_write || status_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      settling <= 1'b0;
      counts <= '0;
      holdoff <= '0;
    end else begin
      increment.ecc_corrected <= 4'(ecc_corrected_increment);
      increment.header_errors <= 4'(header_error_increment);
      increment.framing_errors <= 4'(framing_error_increment);
      increment.lost_words <= 16'(lost_increment);
      settling <= take_spill || take_word || update_complete || update_abort;
      counts.ecc_corrected <= saturate4(carry ? 4'd0 : counts.ecc_corrected, increment.ecc_corrected[2:0]);
      counts.header_errors <= saturate4(carry ? 4'd0 : counts.header_errors, increment.header_errors[2:0]);
      counts.framing_errors <= saturate4(carry ? 4'd0 : counts.framing_errors, increment.framing_errors[2:0]);
      counts.lost_words <= saturate16(carry ? 16'd0 : counts.lost_words, increment.lost_words[1:0]);
      if (status_write) begin
        holdoff <= STATUS_HOLDOFF;
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // entry
  start_payload_t  start_fields;
  word_payload_t   word_fields;
  end_payload_t    end_fields;
  status_payload_t status_fields;

  always_comb begin
    start_fields = '0;
    start_fields.early = rect_early;
    start_fields.full_frame = full_frame;
    start_fields.x = visible ? rect_x[8:0] : 9'd0;
    start_fields.y = visible ? rect_y[7:0] : 8'd0;
    start_fields.width = clip_width;
    start_fields.height = visible ? clip_height : 8'd0;

    word_fields.band = port_word.band;
    word_fields.addr = 11'(port_word.row) * 11'(WORDS_PER_LINE) + 11'(port_word.column);
    word_fields.pixel_mask = port_word.mask;
    word_fields.data = port_word.data;

    end_fields = '0;
    end_fields.clipped = end_clipped;
    end_fields.unstarted = !started;
    end_fields.counts = counts;
    end_fields.crc_r = crc_fresh ? 16'hFFFF : crc[47:32];
    end_fields.crc_g = crc_fresh ? 16'hFFFF : crc[31:16];
    end_fields.crc_b = crc_fresh ? 16'hFFFF : crc[15:0];

    status_fields = '0;
    status_fields.aborted = close_ready;
    status_fields.counts = counts;

    write_entry.kind = ENTRY_STATUS;
    write_entry.payload = PAYLOAD_WIDTH'(status_fields);
    // a completed update ends with END even when its START was dropped, so that its CRCs and
    // clipping flag reach the core
    if (close_ready && close_complete) begin
      write_entry.kind = ENTRY_END;
      write_entry.payload = PAYLOAD_WIDTH'(end_fields);
    end else if (!close_ready && update_start) begin
      write_entry.kind = ENTRY_START;
      write_entry.payload = PAYLOAD_WIDTH'(start_fields);
    end else if (take_spill || take_word) begin
      write_entry.kind = ENTRY_WORD;
      write_entry.payload = PAYLOAD_WIDTH'(word_fields);
    end
  end

  assign write_valid = close_write || start_write || word_write || status_write;

endmodule
