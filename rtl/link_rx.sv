module link_rx
  import tcon_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [26:0]      link_sym,
  input  logic             link_lock,
  input  logic             descramble_enable,

  output logic             update_start,
  output logic [11:0]      rect_x,
  output logic [11:0]      rect_y,
  output logic [11:0]      rect_width,
  output logic [11:0]      rect_height,
  output logic             rect_early,
  output logic             line_start,
  output logic             line_first,
  output logic [1:0]       pixel_valid,
  output logic [1:0][15:0] pixel_data,
  output logic [1:0]       pixel_last,
  output logic [1:0]       pixel_received,
  output logic             update_complete,
  output logic             update_abort,
  output logic             ecc_corrected_increment,
  output logic [2:0]       header_error_increment,
  output logic [2:0]       framing_error_increment
);

  logic [26:0]      capture_symbols;
  logic             capture_lock;

  logic             symbol_valid;
  logic [2:0][7:0]  symbol_byte;
  logic [2:0]       symbol_data;
  logic [2:0]       symbol_packet;
  logic [2:0]       symbol_line_start;
  logic [2:0]       symbol_line_end;
  logic [2:0]       symbol_update_end;
  logic [2:0]       symbol_unknown;

  logic [1:0]       parse_pixel_valid;
  logic             parse_line_start;
  logic             parse_line_end;
  logic [15:0]      parse_line_index;
  logic             parse_line_odd;
  logic             parse_terminal_abort;
  logic             parse_terminal_unknown;
  logic             parse_terminal_update_end;
  logic             parse_header_complete;
  logic             parse_header_follows_packet;
  logic [71:0]      parse_header_word;
  logic             parse_trailing_abort;
  logic             parse_trailing_update_end;
  logic [1:0]       parse_header_cuts;
  logic [1:0]       parse_unknown_count;
  logic             parse_lock_lost;

  logic [63:0]      header;
  logic             header_corrected;
  logic             header_uncorrectable;

  logic             decoded_rect;
  logic             decoded_corrected;
  logic             decoded_uncorrectable;
  logic             decoded_open;
  logic             decoded_complete;
  logic             decoded_abort;
  logic             decoded_abort_unknown;
  logic             lead_armed;

  logic             update_open;
  logic             line_open;
  logic [11:0]      lines_done;
  logic [11:0]      pixels_left;
  logic             update_open_next;
  logic             line_open_next;
  logic [11:0]      lines_done_next;
  logic [11:0]      pixels_left_next;
  logic             abort_by_unknown;

  // input capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_lock <= 1'b0;
    end else begin
      capture_lock <= link_lock;
    end
  end

  always_ff @(posedge clk) begin
    capture_symbols <= link_sym;
  end

  link_descrambler u_descrambler (
    .clk(clk),
    .rst_n(rst_n),
    .symbols(capture_symbols),
    .symbols_valid(capture_lock),
    .descramble_enable(descramble_enable),
    .symbol_valid(symbol_valid),
    .symbol_byte(symbol_byte),
    .symbol_data(symbol_data),
    .symbol_packet(symbol_packet),
    .symbol_line_start(symbol_line_start),
    .symbol_line_end(symbol_line_end),
    .symbol_update_end(symbol_update_end),
    .symbol_unknown(symbol_unknown)
  );

  link_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .symbol_valid(symbol_valid),
    .symbol_byte(symbol_byte),
    .symbol_data(symbol_data),
    .symbol_packet(symbol_packet),
    .symbol_line_start(symbol_line_start),
    .symbol_line_end(symbol_line_end),
    .symbol_update_end(symbol_update_end),
    .symbol_unknown(symbol_unknown),
    .pixel_valid(parse_pixel_valid),
    .pixel_data(pixel_data),
    .line_start(parse_line_start),
    .line_end(parse_line_end),
    .line_index(parse_line_index),
    .line_odd(parse_line_odd),
    .terminal_abort(parse_terminal_abort),
    .terminal_unknown(parse_terminal_unknown),
    .terminal_update_end(parse_terminal_update_end),
    .header_complete(parse_header_complete),
    .header_follows_packet(parse_header_follows_packet),
    .header_word(parse_header_word),
    .trailing_abort(parse_trailing_abort),
    .trailing_update_end(parse_trailing_update_end),
    .header_cuts(parse_header_cuts),
    .unknown_count(parse_unknown_count),
    .lock_lost(parse_lock_lost)
  );

  // header decode
  header_ecc u_header_ecc (
    .header_in(parse_header_word[63:0]),
    .check_in(parse_header_word[71:64]),
    .header_out(header),
    .corrected(header_corrected),
    .uncorrectable(header_uncorrectable)
  );

  logic is_rect;

  assign is_rect = parse_header_complete && !header_uncorrectable && (header[3:0] == PACKET_RECT);

  // a control symbol right behind the header acts on the update that the header opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_rect <= 1'b0;
      decoded_open <= 1'b0;
      decoded_complete <= 1'b0;
      decoded_abort <= 1'b0;
      decoded_abort_unknown <= 1'b0;
      decoded_corrected <= 1'b0;
      decoded_uncorrectable <= 1'b0;
      lead_armed <= 1'b0;
    end else begin
      decoded_rect <= is_rect;
      decoded_open <= is_rect && !parse_trailing_abort && !parse_trailing_update_end;
      decoded_complete <= is_rect && parse_trailing_update_end && (header[55:44] == '0);
      decoded_abort <= is_rect && (parse_trailing_abort || (parse_trailing_update_end && (header[55:44] != '0)));
      decoded_abort_unknown <= is_rect && parse_trailing_abort && parse_terminal_unknown;
      decoded_corrected <= parse_header_complete && header_corrected;
      decoded_uncorrectable <= parse_header_complete && header_uncorrectable;
      if (parse_header_complete) begin
        lead_armed <= !header_uncorrectable && (header[3:0] == PACKET_LEAD);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_header_complete) begin
      rect_x <= header[19:8];
      rect_y <= header[31:20];
      rect_width <= header[43:32];
      rect_height <= header[55:44];
      rect_early <= parse_header_follows_packet && lead_armed;
    end
  end

  // line framing, taking the events of a cycle in symbol order. A line end never
  // shares a cycle with a line start or with a header decode, and the line state
  // is cleared whenever no update is open, which keeps these checks shallow.
  logic        index_is_next;
  logic        all_lines_done;
  logic        last_line_done;
  logic        end_ok;
  logic        start_ok;
  logic        open_after_header;
  logic        open_after_end;
  logic        open_after_start;
  logic        open_after_pixels;
  logic        line_ended;
  logic        pixels_wanted;
  logic        first_available;
  logic        second_available;
  logic [1:0]  pixel_abort;
  logic        terminal_abort;
  logic        update_end_seen;

  assign index_is_next = (parse_line_index == {4'd0, lines_done});
  assign all_lines_done = (lines_done == rect_height);
  assign last_line_done = (lines_done + 12'd1 == rect_height);
  assign end_ok = line_open && index_is_next && (pixels_left == '0) && !parse_line_odd;
  assign start_ok = !line_open && index_is_next && !all_lines_done;

  assign open_after_header = update_open || decoded_open;
  assign line_ended = open_after_header && parse_line_end && end_ok;
  assign open_after_end = open_after_header && !(parse_line_end && !end_ok);
  assign line_start = open_after_end && parse_line_start && start_ok;
  assign line_first = (lines_done == '0);
  assign open_after_start = open_after_end && !(parse_line_start && !start_ok);

  assign pixels_wanted = open_after_start && (line_start || line_open);
  assign first_available = line_start ? (rect_width != '0) : (pixels_left != '0);
  assign second_available = line_start ? (rect_width > 12'd1) : (pixels_left > 12'd1);
  assign pixel_valid[0] = pixels_wanted && parse_pixel_valid[0] && first_available;
  assign pixel_valid[1] = pixels_wanted && parse_pixel_valid[1] && second_available;
  assign pixel_received = parse_pixel_valid;
  assign pixel_last[0] = line_start ? (rect_width == 12'd1) : (pixels_left == 12'd1);
  assign pixel_last[1] = line_start ? (rect_width == 12'd2) : (pixels_left == 12'd2);
  assign pixel_abort[0] = pixels_wanted && parse_pixel_valid[0] && !first_available;
  assign pixel_abort[1] = pixels_wanted && parse_pixel_valid[1] && first_available && !second_available;
  assign open_after_pixels = open_after_start && (pixel_abort == '0);

  assign terminal_abort = open_after_pixels && (parse_terminal_abort || parse_lock_lost);
  assign update_end_seen = open_after_pixels && parse_terminal_update_end;

  always_comb begin
    update_complete = decoded_complete || (update_end_seen && (line_ended ? last_line_done : all_lines_done));
    update_abort = decoded_abort
                   || (open_after_header && parse_line_end && !end_ok)
                   || (open_after_end && parse_line_start && !start_ok)
                   || (open_after_start && (pixel_abort != '0))
                   || terminal_abort
                   || (update_end_seen && !update_complete);
    abort_by_unknown = decoded_abort_unknown || (terminal_abort && parse_terminal_unknown);

    update_open_next = open_after_pixels && !terminal_abort && !update_end_seen;
    line_open_next = update_open_next && (line_start || (line_open && !line_ended));
    lines_done_next = !update_open_next ? 12'd0 : line_ended ? lines_done + 12'd1 : lines_done;
    pixels_left_next = (line_start ? rect_width : pixels_left) - 12'(pixel_valid[0]) - 12'(pixel_valid[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_open <= 1'b0;
      line_open <= 1'b0;
      lines_done <= '0;
      pixels_left <= '0;
    end else begin
      update_open <= update_open_next;
      line_open <= line_open_next;
      lines_done <= lines_done_next;
      pixels_left <= pixels_left_next;
    end
  end

  assign update_start = decoded_rect;

  // counts
  assign ecc_corrected_increment = decoded_corrected;
  assign header_error_increment = 3'(decoded_uncorrectable) + 3'(parse_header_cuts);
  assign framing_error_increment = 3'(update_abort) + 3'(parse_unknown_count) - 3'(abort_by_unknown);

endmodule
