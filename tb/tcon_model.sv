package tcon_model;

  localparam int FRAME_WIDTH = 320;
  localparam int FRAME_HEIGHT = 240;
  localparam int BANDS = 10;
  localparam int BAND_LINES = 24;
  localparam int LINE_WORDS = 80;
  localparam int MACRO_WORDS = 2048;
  localparam int STORE_WORDS = BANDS * MACRO_WORDS;

  // link symbols, control flag in bit 8
  localparam bit [8:0] SYMBOL_SR = 9'h11C;
  localparam bit [8:0] SYMBOL_FILL = 9'h1F7;
  localparam bit [8:0] SYMBOL_SS = 9'h15C;
  localparam bit [8:0] SYMBOL_LS = 9'h1FB;
  localparam bit [8:0] SYMBOL_LE = 9'h1FD;
  localparam bit [8:0] SYMBOL_EU = 9'h1FE;
  localparam bit [8:0] SYMBOL_UNKNOWN = 9'h17C;

  localparam int TYPE_RECTANGLE = 1;
  localparam int TYPE_LEAD = 2;

  typedef enum int {
    EVENT_NONE,
    EVENT_WORD,
    EVENT_PACKET,
    EVENT_COMPLETE,
    EVENT_ABORT,
    EVENT_LOCK_DROP,
    EVENT_UNKNOWN_CONTROL,
    EVENT_HEADER_CUT
  } event_kind_t;

  typedef enum int {
    ERROR_NONE,
    ERROR_LS_INDEX,
    ERROR_LE_INDEX,
    ERROR_SHORT_LINE,
    ERROR_LONG_LINE,
    ERROR_CONTROL_IN_LINE,
    ERROR_SS_EARLY,
    ERROR_EU_EARLY,
    ERROR_LOCK_LOSS,
    ERROR_UNKNOWN_BETWEEN_LINES,
    ERROR_UNKNOWN_IN_LINE
  } link_error_t;

  typedef struct {
    bit [8:0] symbol;
    event_kind_t kind;
    int update;
    int index;
    bit [63:0] value;
    bit [3:0] lanes;
    bit uncertain;
    bit early_request;
  } link_symbol_t;

  typedef struct {
    int kind;
    int x;
    int y;
    int width;
    int height;
    int sequence_number;
    bit lead;
    int lead_gap;
    bit lead_interrupted;
    bit lead_unknown;
    int header_unknown_at;
    bit header_unknown_every;
    int framing;
    int fill_period;
    int fill_count;
    int pause_line;
    int pause_symbols;
    bit hold_end;
    bit reset_inside;
    bit start_with_reset;
    int pattern;
    bit [63:0] header_flip;
    bit [7:0] check_flip;
    link_error_t error;
    int error_line;
    int et_margin;
    // results of the generator
    bit header_accepted;
    bit header_corrected;
    bit completes;
    bit aborted;
    bit clipped;
    bit whole_frame;
    bit early;
    bit [15:0] crc_red;
    bit [15:0] crc_green;
    bit [15:0] crc_blue;
    int words;
  } update_t;

  typedef struct {
    int h_active;
    int h_blank;
    int h_sync_start;
    int h_sync_width;
    int v_active;
    int v_blank_min;
    int v_sync_start;
    int v_sync_width;
    int longest;
  } timing_t;

  // DE, HSYNC and VSYNC at pixel h of line v of a frame; a sync starts the given number of
  // pixels or lines after the end of the active part
  function automatic bit [2:0] panel_controls(input timing_t timing, input int h, input int v);
    bit de;
    bit hsync;
    bit vsync;
    de = v < timing.v_active && h < timing.h_active;
    hsync = h >= timing.h_active + timing.h_sync_start &&
            h < timing.h_active + timing.h_sync_start + timing.h_sync_width;
    vsync = v >= timing.v_active + timing.v_sync_start &&
            v < timing.v_active + timing.v_sync_start + timing.v_sync_width;
    return {de, hsync, vsync};
  endfunction

  // frame start at the boundary after a number of lines: 0 not allowed, 1 with a pending request,
  // 2 in any case
  function automatic int frame_start_rule(input timing_t timing, input int lines_done);
    if (lines_done < timing.v_active + timing.v_blank_min)
      return 0;
    if (lines_done >= timing.longest)
      return 2;
    return 1;
  endfunction

  // a completed update sets the frame valid when it covers the frame, lost no words and its
  // packet came after the last core reset or MBIST
  function automatic bit sets_frame_valid(input update_t update, input bit words_lost, input bit packet_after_reset);
    return update.whole_frame && !words_lost && packet_after_reset;
  endfunction

  // scrambler: eight LFSR steps per symbol, first output into data bit 0
  function automatic bit [15:0] scrambler_advance(input bit [15:0] state, output bit [7:0] key);
    for (int step = 0; step < 8; step++) begin
      key[step] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h0039 : 16'h0000);
    end
    return state;
  endfunction

  // header SEC-DED: header bits at the codeword positions that are not powers of two
  function automatic bit [6:0] header_syndrome_bits(input bit [63:0] header);
    bit [6:0] check;
    int index;
    check = '0;
    index = 0;
    for (int position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (header[index])
          check ^= position[6:0];
        index++;
      end
    end
    return check;
  endfunction

  function automatic bit [7:0] header_check(input bit [63:0] header);
    bit [6:0] check;
    check = header_syndrome_bits(header);
    return {(^header) ^ (^check), check};
  endfunction

  // receiver outcome: 0 accepted, 1 accepted after correction, 2 uncorrectable
  function automatic int header_outcome(input bit [63:0] header, input bit [7:0] check);
    bit [6:0] syndrome;
    bit parity;
    syndrome = header_syndrome_bits(header) ^ check[6:0];
    parity = (^header) ^ (^check);
    if (!parity)
      return (syndrome == 0) ? 0 : 2;
    return (syndrome <= 71) ? 1 : 2;
  endfunction

  function automatic bit [63:0] header_word(input int kind, input int x, input int y, input int width,
                                            input int height, input int sequence_number);
    bit [63:0] header;
    header[3:0] = kind[3:0];
    header[7:4] = 4'd0;
    header[19:8] = x[11:0];
    header[31:20] = y[11:0];
    header[43:32] = width[11:0];
    header[55:44] = height[11:0];
    header[63:56] = sequence_number[7:0];
    return header;
  endfunction

  function automatic bit [15:0] crc_byte(input bit [15:0] crc, input bit [7:0] data);
    bit feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ data[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [15:0] pixel_value(input int pattern, input int column, input int line);
    bit [31:0] hash;
    hash = pattern * 32'h9E3779B1 ^ column * 32'h85EBCA77 ^ line * 32'hC2B2AE3D ^ 32'h5BD1E995;
    hash ^= hash >> 15;
    hash *= 32'h2C1B3C6D;
    hash ^= hash >> 12;
    hash *= 32'h297A2D39;
    hash ^= hash >> 15;
    return hash[15:0];
  endfunction

  function automatic int store_index(input int x, input int y);
    return (y / BAND_LINES) * MACRO_WORDS + (y % BAND_LINES) * LINE_WORDS + x / 4;
  endfunction

  function automatic bit [63:0] lane_mask(input bit [3:0] lanes);
    bit [63:0] mask;
    for (int lane = 0; lane < 4; lane++)
      mask[16 * lane +: 16] = lanes[lane] ? 16'hFFFF : 16'h0000;
    return mask;
  endfunction

  function automatic update_t default_update();
    update_t update;
    update.kind = TYPE_RECTANGLE;
    update.x = 0;
    update.y = 0;
    update.width = FRAME_WIDTH;
    update.height = FRAME_HEIGHT;
    update.sequence_number = 0;
    update.lead = 1'b0;
    update.lead_gap = 0;
    update.lead_interrupted = 1'b0;
    update.lead_unknown = 1'b0;
    update.header_unknown_at = -1;
    update.header_unknown_every = 1'b0;
    update.framing = 6;
    update.fill_period = 0;
    update.fill_count = 1;
    update.pause_line = -1;
    update.pause_symbols = 0;
    update.hold_end = 1'b0;
    update.reset_inside = 1'b0;
    update.start_with_reset = 1'b0;
    update.pattern = 1;
    update.header_flip = 64'd0;
    update.check_flip = 8'd0;
    update.error = ERROR_NONE;
    update.error_line = 0;
    update.et_margin = 8;
    update.header_accepted = 1'b0;
    update.header_corrected = 1'b0;
    update.completes = 1'b0;
    update.aborted = 1'b0;
    update.clipped = 1'b0;
    update.whole_frame = 1'b0;
    update.early = 1'b0;
    update.crc_red = 16'hFFFF;
    update.crc_green = 16'hFFFF;
    update.crc_blue = 16'hFFFF;
    update.words = 0;
    return update;
  endfunction

  // frame store and link stream of the reference model
  class tcon_reference;

    static link_symbol_t link_stream[$];
    static update_t updates[$];

    // frame store with a short history, so a pixel shown while its word is being replaced may
    // carry either value
    static bit [63:0] store_value[STORE_WORDS];
    static bit [63:0] store_previous[STORE_WORDS];
    static bit [63:0] store_older[STORE_WORDS];
    static realtime store_time[STORE_WORDS];
    static realtime store_previous_time[STORE_WORDS];
    static bit [63:0] store_alternative[STORE_WORDS];
    static bit store_alternative_valid[STORE_WORDS];
    static bit [3:0] store_known[STORE_WORDS];

    // contents an early-transport update leaves behind
    static bit [63:0] target_value[STORE_WORDS];
    static bit [3:0] target_lanes[STORE_WORDS];

    static function void store_forget();
      for (int index = 0; index < STORE_WORDS; index++) begin
        store_known[index] = 4'b0000;
        store_alternative_valid[index] = 1'b0;
        store_time[index] = -1.0e9;
        store_previous_time[index] = -1.0e9;
        target_lanes[index] = 4'b0000;
      end
    endfunction

    static function void store_clear(input realtime now);
      for (int index = 0; index < STORE_WORDS; index++) begin
        store_older[index] = store_previous[index];
        store_previous[index] = store_value[index];
        store_previous_time[index] = store_time[index];
        store_value[index] = 64'd0;
        store_time[index] = now;
        store_known[index] = 4'b1111;
        store_alternative_valid[index] = 1'b0;
      end
    endfunction

    // returns the stored word after the write
    static function bit [63:0] store_write(input int index, input bit [63:0] value, input bit [3:0] lanes,
                                           input realtime now, input bit uncertain);
      bit [63:0] mask;
      bit [63:0] merged;
      mask = lane_mask(lanes);
      merged = (store_value[index] & ~mask) | (value & mask);
      if (store_alternative_valid[index]) begin
        if (lanes == 4'b1111)
          store_alternative_valid[index] = 1'b0;
        else
          store_alternative[index] = (store_alternative[index] & ~mask) | (value & mask);
      end
      if (uncertain && !store_alternative_valid[index]) begin
        store_alternative[index] = store_value[index];
        store_alternative_valid[index] = 1'b1;
      end
      store_older[index] = store_previous[index];
      store_previous[index] = store_value[index];
      store_previous_time[index] = store_time[index];
      store_value[index] = merged;
      store_time[index] = now;
      store_known[index] |= lanes;
      return merged;
    endfunction

    static function bit store_pixel_ok(input int x, input int y, input realtime now, input realtime window,
                                       input bit [15:0] observed);
      int index;
      int lane;
      index = store_index(x, y);
      lane = x % 4;
      if (!store_known[index][lane])
        return 1'b1;
      if (store_value[index][16 * lane +: 16] == observed)
        return 1'b1;
      if (now < store_time[index] + window && store_previous[index][16 * lane +: 16] == observed)
        return 1'b1;
      if (now < store_previous_time[index] + window && store_older[index][16 * lane +: 16] == observed)
        return 1'b1;
      if (store_alternative_valid[index] && store_alternative[index][16 * lane +: 16] == observed)
        return 1'b1;
      return 1'b0;
    endfunction

    static function bit [15:0] store_pixel(input int x, input int y);
      int index;
      index = store_index(x, y);
      return store_value[index][16 * (x % 4) +: 16];
    endfunction

    static function void push_symbol(input bit [8:0] symbol, input event_kind_t kind = EVENT_NONE,
                                     input int update = -1, input int index = 0, input bit [63:0] value = 64'd0,
                                     input bit [3:0] lanes = 4'b0000, input bit uncertain = 1'b0);
      link_symbol_t entry;
      entry.symbol = symbol;
      entry.kind = kind;
      entry.update = update;
      entry.index = index;
      entry.value = value;
      entry.lanes = lanes;
      entry.uncertain = uncertain;
      entry.early_request = 1'b0;
      link_stream.push_back(entry);
    endfunction

    static function void push_data(input bit [7:0] data);
      push_symbol({1'b0, data});
    endfunction

    static function void push_fill(input int count);
      for (int i = 0; i < count; i++)
        push_symbol(SYMBOL_FILL);
    endfunction

    // optional unknown control symbol before one header byte, or before every byte and the check byte
    static function void push_packet(input bit [63:0] header, input bit [7:0] check, input event_kind_t kind,
                                     input int update, input int unknown_at = -1, input bit unknown_every = 1'b0);
      push_symbol(SYMBOL_SS);
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (byte_index == unknown_at || unknown_every)
          push_symbol(SYMBOL_UNKNOWN, EVENT_UNKNOWN_CONTROL, -1);
        push_data(header[8 * byte_index +: 8]);
      end
      if (unknown_every)
        push_symbol(SYMBOL_UNKNOWN, EVENT_UNKNOWN_CONTROL, -1);
      push_symbol({1'b0, check}, kind, update);
    endfunction

    // builds the symbols of one update and appends them to the link stream
    static function int send_update(input update_t update);
      int id;
      bit [63:0] header;
      bit [7:0] check;
      int outcome;
      int lines;
      int pixels;
      bit [15:0] pixel;
      int data_count;
      int x;
      int y;
      int index;
      bit [63:0] word_value;
      bit [3:0] word_lanes;
      bit line_uncertain;
      bit word_done;
      bit [15:0] red_crc;
      bit [15:0] green_crc;
      bit [15:0] blue_crc;
      int request_line;
      bit request_pending;
      bit stop;

      id = updates.size();
      header = header_word(update.kind, update.x, update.y, update.width, update.height, update.sequence_number);
      check = header_check(header);
      outcome = header_outcome(header ^ update.header_flip, check ^ update.check_flip);
      update.header_accepted = (outcome != 2);
      update.header_corrected = (outcome == 1);
      update.clipped = update.width > 0 && update.height > 0 &&
                       (update.x + update.width > FRAME_WIDTH || update.y + update.height > FRAME_HEIGHT);
      update.whole_frame = update.x == 0 && update.y == 0 && update.width == FRAME_WIDTH &&
                           update.height == FRAME_HEIGHT;
      update.early = update.lead && !update.lead_interrupted && update.header_accepted;
      update.completes = update.header_accepted &&
                         (update.error == ERROR_NONE || update.error == ERROR_UNKNOWN_BETWEEN_LINES);
      update.aborted = update.header_accepted && !update.completes;
      update.words = 0;
      red_crc = 16'hFFFF;
      green_crc = 16'hFFFF;
      blue_crc = 16'hFFFF;
      // the early-transport request comes with the first word written on line Y + ET_MARGIN or below,
      // a margin of 0 acting as 1
      request_line = (update.et_margin < 1) ? 1 : update.et_margin;
      request_pending = update.early;

      if (update.start_with_reset)
        push_symbol(SYMBOL_SR);
      if (update.lead) begin
        bit [63:0] lead_header;
        lead_header = header_word(TYPE_LEAD, 0, 0, 0, 0, update.sequence_number);
        push_packet(lead_header, header_check(lead_header), EVENT_NONE, -1);
        for (int i = 0; i < update.lead_gap; i++)
          push_symbol((i == 1) ? SYMBOL_SR : SYMBOL_FILL);
        if (update.lead_unknown)
          push_symbol(SYMBOL_UNKNOWN, EVENT_UNKNOWN_CONTROL, -1);
        if (update.lead_interrupted) begin
          bit [63:0] other_header;
          other_header = header_word(5, 0, 0, 0, 0, update.sequence_number);
          push_packet(other_header, header_check(other_header), EVENT_NONE, -1);
        end
      end
      push_packet(header ^ update.header_flip, check ^ update.check_flip, EVENT_PACKET, id, update.header_unknown_at,
                  update.header_unknown_every);

      lines = update.height;
      if (update.error == ERROR_SS_EARLY || update.error == ERROR_EU_EARLY)
        lines = update.error_line;
      stop = 1'b0;

      for (int line = 0; line < lines && !stop; line++) begin
        y = update.y + line;
        pixels = update.width;
        line_uncertain = update.header_accepted && update.error_line == line &&
                         (update.error == ERROR_LE_INDEX || update.error == ERROR_SHORT_LINE ||
                          update.error == ERROR_LONG_LINE || update.error == ERROR_CONTROL_IN_LINE ||
                          update.error == ERROR_UNKNOWN_IN_LINE || update.error == ERROR_LOCK_LOSS);
        if (update.error_line == line) begin
          if (update.error == ERROR_SHORT_LINE)
            pixels = update.width - 1;
          if (update.error == ERROR_LONG_LINE)
            pixels = update.width + 1;
          if (update.error == ERROR_CONTROL_IN_LINE || update.error == ERROR_UNKNOWN_IN_LINE ||
              update.error == ERROR_LOCK_LOSS)
            pixels = update.width / 2;
        end

        // framing ahead of the line, counted from the previous line's last pixel byte
        if (line > 0) begin
          for (int i = 0; i < update.framing - 6; i++) begin
            if (update.error == ERROR_UNKNOWN_BETWEEN_LINES && update.error_line == line && i == 0)
              push_symbol(SYMBOL_UNKNOWN, EVENT_UNKNOWN_CONTROL, id);
            else
              push_symbol(SYMBOL_FILL);
          end
        end
        push_symbol(SYMBOL_LS);
        if (update.error == ERROR_LS_INDEX && update.error_line == line) begin
          push_data(8'(line + 1));
          push_symbol({1'b0, 8'((line + 1) >> 8)}, update.header_accepted ? EVENT_ABORT : EVENT_NONE, id);
          stop = 1'b1;
          continue;
        end
        push_data(line[7:0]);
        push_data(line[15:8]);

        data_count = 0;
        word_lanes = 4'b0000;
        word_value = 64'd0;
        index = -1;
        for (int column = 0; column < pixels; column++) begin
          bit in_rectangle;
          pixel = pixel_value(update.pattern, column, line);
          x = update.x + column;
          in_rectangle = column < update.width;
          if (in_rectangle) begin
            red_crc = crc_byte(red_crc, {pixel[15:11], 3'b000});
            green_crc = crc_byte(green_crc, {pixel[10:5], 2'b00});
            blue_crc = crc_byte(blue_crc, {pixel[4:0], 3'b000});
          end
          word_done = 1'b0;
          if (in_rectangle && x < FRAME_WIDTH && y < FRAME_HEIGHT && update.header_accepted) begin
            index = store_index(x, y);
            word_lanes[x % 4] = 1'b1;
            word_value[16 * (x % 4) +: 16] = pixel;
            word_done = (x % 4 == 3) || column == pixels - 1 || column == update.width - 1 || x == FRAME_WIDTH - 1;
          end

          push_data(pixel[7:0]);
          data_count++;
          if (update.fill_period > 0 && data_count % update.fill_period == 0)
            push_fill(update.fill_count);
          if (update.reset_inside && line == 0 && column == update.width / 2)
            push_symbol(SYMBOL_SR);
          if (line == update.pause_line && column == update.width / 2)
            push_fill(update.pause_symbols);

          if (word_done) begin
            push_symbol({1'b0, pixel[15:8]}, EVENT_WORD, id, index, word_value, word_lanes, line_uncertain);
            if (request_pending && line >= request_line) begin
              link_stream[$].early_request = 1'b1;
              request_pending = 1'b0;
            end
            update.words++;
            word_lanes = 4'b0000;
            word_value = 64'd0;
          end else begin
            push_data(pixel[15:8]);
          end
          data_count++;
          if (update.fill_period > 0 && data_count % update.fill_period == 0)
            push_fill(update.fill_count);
        end

        if (update.error_line == line && update.error == ERROR_LONG_LINE) begin
          link_stream[$].kind = EVENT_ABORT;
          link_stream[$].update = id;
          stop = 1'b1;
          continue;
        end
        if (update.error_line == line && update.error == ERROR_CONTROL_IN_LINE) begin
          push_symbol(SYMBOL_LS, update.header_accepted ? EVENT_ABORT : EVENT_NONE, id);
          stop = 1'b1;
          continue;
        end
        // an unknown control symbol inside a line aborts and counts once
        if (update.error_line == line && update.error == ERROR_UNKNOWN_IN_LINE) begin
          push_symbol(SYMBOL_UNKNOWN, update.header_accepted ? EVENT_ABORT : EVENT_UNKNOWN_CONTROL, id);
          stop = 1'b1;
          continue;
        end
        if (update.error_line == line && update.error == ERROR_LOCK_LOSS) begin
          push_symbol(SYMBOL_FILL, EVENT_LOCK_DROP, id, update.header_accepted);
          stop = 1'b1;
          continue;
        end

        push_symbol(SYMBOL_LE);
        if (update.error == ERROR_LE_INDEX && update.error_line == line) begin
          push_data(8'(line + 1));
          push_symbol({1'b0, 8'((line + 1) >> 8)}, update.header_accepted ? EVENT_ABORT : EVENT_NONE, id);
          stop = 1'b1;
          continue;
        end
        if (update.error == ERROR_SHORT_LINE && update.error_line == line) begin
          push_data(line[7:0]);
          push_symbol({1'b0, line[15:8]}, update.header_accepted ? EVENT_ABORT : EVENT_NONE, id);
          stop = 1'b1;
          continue;
        end
        push_data(line[7:0]);
        push_data(line[15:8]);
      end

      if (!stop) begin
        if (update.error == ERROR_SS_EARLY) begin
          if (update.header_accepted) begin
            link_stream[$].kind = EVENT_ABORT;
            link_stream[$].update = id;
          end
        end else if (update.error == ERROR_EU_EARLY) begin
          push_symbol(SYMBOL_EU, update.header_accepted ? EVENT_ABORT : EVENT_NONE, id);
        end else begin
          // a held end is sent later by the caller
          if (!update.hold_end)
            push_symbol(SYMBOL_EU, update.completes ? EVENT_COMPLETE : EVENT_NONE, id);
        end
      end

      update.crc_red = red_crc;
      update.crc_green = green_crc;
      update.crc_blue = blue_crc;
      updates.push_back(update);

      // what an early-transport update leaves in the frame store
      if (update.early) begin
        for (int line = 0; line < update.height; line++) begin
          for (int column = 0; column < update.width; column++) begin
            x = update.x + column;
            y = update.y + line;
            if (x < FRAME_WIDTH && y < FRAME_HEIGHT) begin
              index = store_index(x, y);
              target_lanes[index][x % 4] = 1'b1;
              target_value[index][16 * (x % 4) +: 16] = pixel_value(update.pattern, column, line);
            end
          end
        end
      end
      return id;
    endfunction

    static function void clear_target();
      for (int index = 0; index < STORE_WORDS; index++)
        target_lanes[index] = 4'b0000;
    endfunction

  endclass

endpackage
