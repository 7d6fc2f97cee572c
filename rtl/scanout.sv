module scanout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  pclk_phase,

  input  logic        pixel_de,
  input  logic        pixel_hsync,
  input  logic        pixel_vsync,
  input  logic [8:0]  pixel_x,
  input  logic [3:0]  pixel_band,
  input  logic [4:0]  pixel_row,

  input  logic        frame_valid,
  input  logic        bist_busy,
  input  logic        bist_hold,

  output logic        scan_read_valid,
  output logic [3:0]  scan_read_band,
  output logic [10:0] scan_read_addr,
  input  logic [63:0] scan_read_word,

  output logic [15:0] pix,
  output logic        de,
  output logic        hsync,
  output logic        vsync
);

  // the pad registers load on the edge that starts phase 2 and the read address register
  // seven edges earlier, at the start of phase 3 in the slot before. the output constraints
  // rely on the pad registers loading in phase 2 only
  logic issue;
  logic select;
  logic launch;

  assign issue = pclk_phase == 3'd2;
  assign select = pclk_phase == 3'd0;
  assign launch = pclk_phase == 3'd1;

  // read issue
  logic        word_start;
  logic        read_now;
  logic [10:0] word_addr;

  assign word_start = pixel_de && pixel_x[1:0] == 2'b00;
  assign read_now = word_start && !bist_hold;
  assign word_addr = {pixel_row, 6'b000000} + {2'b00, pixel_row, 4'b0000} + {4'b0000, pixel_x[8:2]};

  logic slot_de;
  logic slot_hsync;
  logic slot_vsync;
  logic slot_word_start;
  logic slot_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read_valid <= 1'b0;
      scan_read_band <= '0;
      scan_read_addr <= '0;
      slot_de <= 1'b0;
      slot_hsync <= 1'b0;
      slot_vsync <= 1'b0;
      slot_word_start <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      scan_read_valid <= issue && read_now;
      if (issue && read_now) begin
        scan_read_band <= pixel_band;
        scan_read_addr <= word_addr;
      end
      if (issue) begin
        slot_de <= pixel_de;
        slot_hsync <= pixel_hsync;
        slot_vsync <= pixel_vsync;
        slot_word_start <= word_start;
        slot_read <= read_now;
      end
    end
  end

  // pixel select
  logic [63:0] pixel_word;
  logic        word_valid;

  always_ff @(posedge clk) begin
    if (select) begin
      if (slot_read) begin
        pixel_word <= scan_read_word;
      end else if (slot_de) begin
        pixel_word <= {16'h0000, pixel_word[63:16]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (select && slot_word_start) begin
      word_valid <= slot_read;
    end
  end

  // east output registers
  logic show_pixel;

  assign show_pixel = slot_de && word_valid && frame_valid && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix <= '0;
      de <= 1'b0;
      hsync <= 1'b0;
      vsync <= 1'b0;
    end else if (launch) begin
      pix <= show_pixel ? pixel_word[15:0] : 16'h0000;
      de <= slot_de;
      hsync <= slot_hsync;
      vsync <= slot_vsync;
    end
  end

endmodule
