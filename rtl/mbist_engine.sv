module mbist_engine #(
  parameter int BAND_COUNT = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        chip_rst_n,
  input  logic                        core_reset,
  input  logic                        clear,
  input  logic                        run,
  output logic                        finished,
  output logic [BAND_COUNT-1:0]       bist_en,
  output logic [BAND_COUNT-1:0]       bist_men,
  output logic                        bist_wen,
  output logic                        bist_ren,
  output logic [10:0]                 bist_addr,
  output logic                        bist_data,
  input  logic [BAND_COUNT-1:0][63:0] capture_word,
  output logic [BAND_COUNT-1:0]       fail
);

  function automatic int index_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_WIDTH = index_width(BAND_COUNT);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_MARCH,
    ENGINE_DRAIN
  } engine_state_e;

  engine_state_e          state_q;
  logic [INDEX_WIDTH-1:0] band_q;
  logic [2:0]             element_q;
  logic [10:0]            count_q;
  logic                   second_q;
  logic [1:0]             drain_q;

  // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  // odd elements read 0 and write 1, even elements the reverse
  logic        two_ops;
  logic        op_write;
  logic        op_data;
  logic        descending;
  logic [10:0] op_addr;
  logic        last_band;
  logic        last_word;

  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign op_write = element_q == 3'd0 || second_q;
  assign op_data = op_write ? element_q[0] : !element_q[0];
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign op_addr = descending ? ~count_q : count_q;
  assign last_band = band_q == INDEX_WIDTH'(BAND_COUNT - 1);
  assign last_word = count_q == 11'h7FF && (!two_ops || second_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ENGINE_IDLE;
      band_q <= '0;
      element_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
      drain_q <= '0;
      finished <= 1'b0;
    end else begin
      case (state_q)
        ENGINE_IDLE: begin
          if (run) begin
            state_q <= ENGINE_MARCH;
            band_q <= '0;
            finished <= 1'b0;
          end
        end

        ENGINE_MARCH: begin
          if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            count_q <= count_q + 11'd1;
            if (last_word) begin
              element_q <= element_q + 3'd1;
            end
          end
          if (last_word && element_q == LAST_ELEMENT) begin
            state_q <= ENGINE_DRAIN;
            element_q <= '0;
            drain_q <= '0;
          end
        end

        // last read compared before A_BIST_EN falls and the next band starts
        ENGINE_DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (drain_q == 2'd2) begin
            if (last_band) begin
              state_q <= ENGINE_IDLE;
              finished <= 1'b1;
            end else begin
              state_q <= ENGINE_MARCH;
              band_q <= band_q + INDEX_WIDTH'(1);
            end
          end
        end
      endcase
    end
  end

  // A_BIST_EN per band
  logic [BAND_COUNT-1:0] en_next;

  always_comb begin
    en_next = bist_en;
    if (state_q == ENGINE_IDLE && run) begin
      en_next[0] = 1'b1;
    end else if (state_q == ENGINE_DRAIN && drain_q == 2'd2) begin
      en_next[band_q] = 1'b0;
      if (!last_band) begin
        en_next[band_q + INDEX_WIDTH'(1)] = 1'b1;
      end
    end
  end

  // the macro allows no access at the edge before A_BIST_EN changes, so a core reset clears
  // A_BIST_EN only at the first edge at which the operation register is idle
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bist_en <= '0;
    end else if (core_reset) begin
      if (!(|bist_men)) begin
        bist_en <= '0;
      end
    end else begin
      bist_en <= en_next;
    end
  end

  // operation register on the BIST pins. The core reset clears it synchronously rather than
  // through core_rst_n, so that every path into the macros is a timed CLK path
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else if (core_reset) begin
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      for (int slot = 0; slot < BAND_COUNT; slot++) begin
        bist_men[slot] <= state_q == ENGINE_MARCH && band_q == INDEX_WIDTH'(slot);
      end
      bist_wen <= state_q == ENGINE_MARCH && op_write;
      bist_ren <= state_q == ENGINE_MARCH && !op_write;
      bist_addr <= op_addr;
      bist_data <= op_data;
    end
  end

  // compare one cycle after the capture register loads
  logic                  check_q;
  logic                  check_late_q;
  logic                  expect_q;
  logic                  expect_late_q;
  logic [BAND_COUNT-1:0] all_ones;
  logic [BAND_COUNT-1:0] any_ones;
  logic                  mismatch;

  // the expected word is all zeros or all ones, so two reduction trees replace a 64-bit comparator
  always_comb begin
    for (int slot = 0; slot < BAND_COUNT; slot++) begin
      all_ones[slot] = &capture_word[slot];
      any_ones[slot] = |capture_word[slot];
    end
  end

  assign mismatch = expect_late_q ? !all_ones[band_q] : any_ones[band_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      check_late_q <= 1'b0;
      expect_q <= 1'b0;
      expect_late_q <= 1'b0;
      fail <= '0;
    end else begin
      check_q <= bist_ren;
      check_late_q <= check_q;
      expect_q <= bist_data;
      expect_late_q <= expect_q;
      if (clear) begin
        fail <= '0;
      end else if (check_late_q && mismatch) begin
        fail[band_q] <= 1'b1;
      end
    end
  end

endmodule
