module link_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             symbol_valid,
  input  logic [2:0][7:0]  symbol_byte,
  input  logic [2:0]       symbol_data,
  input  logic [2:0]       symbol_packet,
  input  logic [2:0]       symbol_line_start,
  input  logic [2:0]       symbol_line_end,
  input  logic [2:0]       symbol_update_end,
  input  logic [2:0]       symbol_unknown,

  output logic [1:0]       pixel_valid,
  output logic [1:0][15:0] pixel_data,
  output logic             line_start,
  output logic             line_end,
  output logic [15:0]      line_index,
  output logic             line_odd,
  output logic             terminal_abort,
  output logic             terminal_unknown,
  output logic             terminal_update_end,
  output logic             header_complete,
  output logic             header_follows_packet,
  output logic [71:0]      header_word,
  output logic             trailing_abort,
  output logic             trailing_update_end,
  output logic [1:0]       header_cuts,
  output logic [1:0]       unknown_count,
  output logic             lock_lost
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PACKET_END,
    PHASE_HEADER,
    PHASE_START_LOW,
    PHASE_START_HIGH,
    PHASE_PIXELS,
    PHASE_END_LOW,
    PHASE_END_HIGH
  } phase_e;

  // binary state register: synthesis keeps the RTL's encoding, so that the netlist's state bits pair
  // with the RTL's in the register-by-register comparison
  (* fsm_encoding = "none" *)
  phase_e      phase;
  logic [3:0]  header_count;
  logic        follows_packet;
  logic        low_pending;
  logic [7:0]  low_byte;
  logic [7:0]  index_low;
  logic        end_odd;
  logic        held_valid;
  logic [7:0]  held_byte;

  phase_e           phase_next;
  logic [3:0]       header_count_next;
  logic             follows_packet_next;
  logic             low_pending_next;
  logic [7:0]       low_byte_next;
  logic [7:0]       index_low_next;
  logic             end_odd_next;
  logic             held_valid_next;
  logic [7:0]       held_byte_next;
  logic [71:0]      header_word_next;
  logic [1:0]       pixel_valid_next;
  logic [1:0][15:0] pixel_data_next;
  logic             line_start_next;
  logic             line_end_next;
  logic [15:0]      line_index_next;
  logic             line_odd_next;
  logic             terminal_abort_next;
  logic             terminal_unknown_next;
  logic             terminal_update_end_next;
  logic             header_complete_next;
  logic             header_follows_packet_next;
  logic             trailing_abort_next;
  logic             trailing_update_end_next;
  logic [1:0]       header_cuts_next;
  logic [1:0]       unknown_count_next;
  logic             terminal_seen;
  logic             in_line;
  logic             aborts;
  logic             ends;
  logic [7:0]       data_byte;

  // symbols in arrival order, SR and FILL matching no branch
  always_comb begin
    phase_next = phase;
    header_count_next = header_count;
    follows_packet_next = follows_packet;
    low_pending_next = low_pending;
    low_byte_next = low_byte;
    index_low_next = index_low;
    end_odd_next = end_odd;
    held_valid_next = 1'b0;
    held_byte_next = held_byte;
    header_word_next = header_word;
    pixel_valid_next = '0;
    pixel_data_next = pixel_data;
    line_start_next = 1'b0;
    line_end_next = 1'b0;
    line_index_next = line_index;
    line_odd_next = line_odd;
    terminal_abort_next = 1'b0;
    terminal_unknown_next = 1'b0;
    terminal_update_end_next = 1'b0;
    header_complete_next = 1'b0;
    header_follows_packet_next = header_follows_packet;
    trailing_abort_next = 1'b0;
    trailing_update_end_next = 1'b0;
    header_cuts_next = '0;
    unknown_count_next = '0;
    terminal_seen = 1'b0;

    if (held_valid) begin
      header_word_next[7:0] = held_byte;
    end

    for (int slot = 0; slot < 3; slot++) begin
      in_line = phase_next inside {PHASE_START_LOW, PHASE_START_HIGH, PHASE_PIXELS, PHASE_END_LOW, PHASE_END_HIGH};
      data_byte = symbol_byte[slot];
      aborts = 1'b0;
      ends = 1'b0;

      if (symbol_data[slot]) begin
        case (phase_next)
          PHASE_PACKET_END: begin
            phase_next = PHASE_IDLE;
          end
          PHASE_HEADER: begin
            // the decoder reads the finished header in the next cycle, so the
            // first byte of a header that starts right behind it waits a cycle
            if (header_complete_next && header_count_next == 4'd0) begin
              held_valid_next = 1'b1;
              held_byte_next = data_byte;
            end else begin
              // constant indices only, because Yosys keeps just the first of several writes
              // through a variable part-select whose index changes inside the loop
              for (int position = 0; position < 9; position++) begin
                if (header_count_next == 4'(position)) begin
                  header_word_next[8*position +: 8] = data_byte;
                end
              end
            end
            if (header_count_next == 4'd8) begin
              header_complete_next = 1'b1;
              header_follows_packet_next = follows_packet_next;
              phase_next = PHASE_PACKET_END;
            end
            header_count_next = header_count_next + 4'd1;
          end
          PHASE_START_LOW: begin
            index_low_next = data_byte;
            phase_next = PHASE_START_HIGH;
          end
          PHASE_START_HIGH: begin
            line_start_next = 1'b1;
            line_index_next = {data_byte, index_low_next};
            low_pending_next = 1'b0;
            phase_next = PHASE_PIXELS;
          end
          PHASE_PIXELS: begin
            if (low_pending_next) begin
              if (pixel_valid_next[0]) begin
                pixel_valid_next[1] = 1'b1;
                pixel_data_next[1] = {data_byte, low_byte_next};
              end else begin
                pixel_valid_next[0] = 1'b1;
                pixel_data_next[0] = {data_byte, low_byte_next};
              end
              low_pending_next = 1'b0;
            end else begin
              low_byte_next = data_byte;
              low_pending_next = 1'b1;
            end
          end
          PHASE_END_LOW: begin
            index_low_next = data_byte;
            phase_next = PHASE_END_HIGH;
          end
          PHASE_END_HIGH: begin
            line_end_next = 1'b1;
            line_index_next = {data_byte, index_low_next};
            line_odd_next = end_odd_next;
            phase_next = PHASE_IDLE;
          end
          default: begin
          end
        endcase
      end else if (symbol_line_end[slot] && phase_next == PHASE_PIXELS) begin
        end_odd_next = low_pending_next;
        phase_next = PHASE_END_LOW;
      end else if (symbol_unknown[slot] || symbol_packet[slot] || symbol_line_start[slot] || symbol_line_end[slot] || symbol_update_end[slot]) begin
        aborts = in_line || symbol_packet[slot] || symbol_line_end[slot];
        ends = symbol_update_end[slot] && !in_line;
        if (symbol_unknown[slot]) begin
          unknown_count_next = unknown_count_next + 2'd1;
        end else if (phase_next == PHASE_HEADER) begin
          header_cuts_next = header_cuts_next + 2'd1;
        end

        // only the first end of an update in a cycle counts, and one that
        // follows a finished header applies to the update that header opens
        if (!terminal_seen) begin
          terminal_abort_next = aborts && !header_complete_next;
          trailing_abort_next = aborts && header_complete_next;
          terminal_unknown_next = aborts && symbol_unknown[slot];
          terminal_update_end_next = ends && !header_complete_next;
          trailing_update_end_next = ends && header_complete_next;
        end
        terminal_seen = terminal_seen || aborts || ends;

        if (symbol_packet[slot]) begin
          follows_packet_next = (phase_next == PHASE_PACKET_END);
          header_count_next = 4'd0;
          phase_next = PHASE_HEADER;
        end else if (symbol_line_start[slot]) begin
          phase_next = PHASE_START_LOW;
        end else if (aborts || ends) begin
          phase_next = PHASE_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      header_count <= '0;
      follows_packet <= 1'b0;
      low_pending <= 1'b0;
      end_odd <= 1'b0;
      held_valid <= 1'b0;
      pixel_valid <= '0;
      line_start <= 1'b0;
      line_end <= 1'b0;
      line_odd <= 1'b0;
      terminal_abort <= 1'b0;
      terminal_unknown <= 1'b0;
      terminal_update_end <= 1'b0;
      header_complete <= 1'b0;
      header_follows_packet <= 1'b0;
      trailing_abort <= 1'b0;
      trailing_update_end <= 1'b0;
      header_cuts <= '0;
      unknown_count <= '0;
      lock_lost <= 1'b0;
    end else if (!symbol_valid) begin
      phase <= PHASE_IDLE;
      low_pending <= 1'b0;
      held_valid <= 1'b0;
      pixel_valid <= '0;
      line_start <= 1'b0;
      line_end <= 1'b0;
      terminal_abort <= 1'b0;
      terminal_unknown <= 1'b0;
      terminal_update_end <= 1'b0;
      header_complete <= 1'b0;
      trailing_abort <= 1'b0;
      trailing_update_end <= 1'b0;
      header_cuts <= '0;
      unknown_count <= '0;
      lock_lost <= 1'b1;
    end else begin
      phase <= phase_next;
      header_count <= header_count_next;
      follows_packet <= follows_packet_next;
      low_pending <= low_pending_next;
      end_odd <= end_odd_next;
      held_valid <= held_valid_next;
      pixel_valid <= pixel_valid_next;
      line_start <= line_start_next;
      line_end <= line_end_next;
      line_odd <= line_odd_next;
      terminal_abort <= terminal_abort_next;
      terminal_unknown <= terminal_unknown_next;
      terminal_update_end <= terminal_update_end_next;
      header_complete <= header_complete_next;
      header_follows_packet <= header_follows_packet_next;
      trailing_abort <= trailing_abort_next;
      trailing_update_end <= trailing_update_end_next;
      header_cuts <= header_cuts_next;
      unknown_count <= unknown_count_next;
      lock_lost <= 1'b0;
    end
  end

  // bytes, indexes and the header
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      low_byte <= low_byte_next;
      index_low <= index_low_next;
      held_byte <= held_byte_next;
      header_word <= header_word_next;
      pixel_data <= pixel_data_next;
      line_index <= line_index_next;
    end
  end

endmodule
