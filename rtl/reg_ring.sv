module reg_ring
  import tcon_pkg::*;
(
  input  logic                rclk,
  input  logic                rst_n,
  input  logic                chip_rst_n,
  input  logic                ring_in,
  output logic                ring_out,
  output logic                irq,
  output logic                ring_reset,
  output logic                core_reset_request,
  output logic                link_reset_request,

  input  logic                lclk,
  input  logic                link_rst_n,
  output logic                descramble_enable,

  input  logic                clk,
  input  logic                clk_rst_n,
  output timing_config_t      timing_config,
  output logic                count_clear,
  output logic                bist_start,
  input  core_status_t        status,
  input  logic [IRQ_BITS-1:0] status_events
);

  localparam logic [4:0] LAST_HEADER_BIT = 5'd10;
  localparam logic [4:0] LAST_ADDRESS_BIT = 5'd11;
  localparam logic [4:0] FIRST_DATA_BIT = 5'd12;
  localparam logic [4:0] LAST_DATA_BIT = 5'd27;
  localparam logic [4:0] ACK_BIT = 5'd28;

  // ring registers
  timing_config_t      ring_config;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic                link_descramble;
  core_status_t        status_copy;
  logic [IRQ_BITS-1:0] events_arrived;

  // frame position
  logic       in_frame;
  logic [4:0] position;
  logic       at_start;
  logic       at_header;
  logic       at_address;
  logic       at_data;
  logic       at_last_data;
  logic       at_ack;

  assign at_start = !in_frame && ring_in;
  assign at_header = in_frame && position <= LAST_HEADER_BIT;
  assign at_address = in_frame && position == LAST_ADDRESS_BIT;
  assign at_data = in_frame && position >= FIRST_DATA_BIT && position <= LAST_DATA_BIT;
  assign at_last_data = in_frame && position == LAST_DATA_BIT;
  assign at_ack = in_frame && position == ACK_BIT;

  // address decode on the edge that samples the last address bit
  logic [9:0] header;
  logic       served;
  logic       frame_write;
  logic [1:0] frame_device;
  logic [7:0] frame_address;
  logic       implemented;
  logic [15:0] read_value;
  logic       frame_hit;

  assign frame_write = header[9];
  assign frame_device = header[8:7];
  assign frame_address = {header[6:0], ring_in};
  assign frame_hit = served && frame_device == RING_DEVICE && implemented;

  always_comb begin
    implemented = 1'b1;
    read_value = '0;
    case (frame_address)
      REG_CHIP_ID: read_value = CHIP_ID;
      REG_CTRL: read_value = 16'({link_reset_request, core_reset_request});
      REG_IRQ_STATUS: read_value = 16'(irq_status);
      REG_IRQ_ENABLE: read_value = 16'(irq_enable);
      REG_H_ACTIVE: read_value = 16'(ring_config.h_active);
      REG_H_BLANK: read_value = 16'(ring_config.h_blank);
      REG_H_SYNC_START: read_value = 16'(ring_config.h_sync_start);
      REG_H_SYNC_WIDTH: read_value = 16'(ring_config.h_sync_width);
      REG_V_ACTIVE: read_value = 16'(ring_config.v_active);
      REG_V_BLANK_MIN: read_value = 16'(ring_config.v_blank_min);
      REG_V_SYNC_START: read_value = 16'(ring_config.v_sync_start);
      REG_V_SYNC_WIDTH: read_value = 16'(ring_config.v_sync_width);
      REG_LONGEST_INTERVAL: read_value = 16'(ring_config.longest_interval);
      REG_ET_MARGIN: read_value = 16'(ring_config.et_margin);
      REG_LINK_CTRL: read_value = 16'(link_descramble);
      REG_STATUS: read_value = 16'({status_copy.pending, status_copy.active, status_copy.bist_busy, status_copy.frame_valid});
      REG_CRC_R: read_value = status_copy.crc_r;
      REG_CRC_G: read_value = status_copy.crc_g;
      REG_CRC_B: read_value = status_copy.crc_b;
      REG_UPDATE_COUNT: read_value = status_copy.update_count;
      REG_FRAME_COUNT: read_value = status_copy.frame_count;
      REG_ECC_CORRECTED: read_value = status_copy.ecc_corrected;
      REG_HEADER_ERRORS: read_value = status_copy.header_errors;
      REG_FRAMING_ERRORS: read_value = status_copy.framing_errors;
      REG_LOST_WORDS: read_value = status_copy.lost_words;
      REG_CLIPPED: read_value = status_copy.clipped;
      REG_BIST_CTRL: read_value = '0;
      REG_BIST_STATUS: read_value = 16'({|status_copy.bist_fail, status_copy.bist_busy, status_copy.bist_done});
      REG_BIST_FAIL: read_value = 16'(status_copy.bist_fail);
      default: implemented = 1'b0;
    endcase
  end

  // frame tracking, the shift path and the soft reset count are cleared by RST_N alone, so that
  // frames pass during the ring's own soft reset and the count cannot clear itself
  logic        hit;
  logic        hit_write;
  logic [7:0]  hit_address;
  logic [15:0] data_shift;
  logic        ring_sample;
  logic [1:0]  ring_delay;
  logic [3:0]  reset_count;
  logic        register_write;
  logic [15:0] write_data;
  logic        ring_reset_write;

  assign register_write = at_last_data && hit && hit_write;
  assign write_data = {data_shift[14:0], ring_in};
  assign ring_reset_write = register_write && hit_address == REG_CTRL && write_data[2];

  always_ff @(posedge rclk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      in_frame <= 1'b0;
      position <= '0;
      served <= 1'b0;
      header <= '0;
      hit <= 1'b0;
      hit_write <= 1'b0;
      hit_address <= '0;
      data_shift <= '0;
    end else begin
      if (at_start) begin
        in_frame <= 1'b1;
        position <= 5'd1;
        served <= !ring_reset;
      end else if (at_ack) begin
        in_frame <= 1'b0;
        position <= '0;
      end else if (in_frame) begin
        position <= position + 5'd1;
      end

      if (at_header) begin
        header <= {header[8:0], ring_in};
      end

      if (at_address) begin
        hit <= frame_hit;
        hit_write <= frame_write;
        hit_address <= frame_address;
        data_shift <= read_value;
      end else if (at_data) begin
        data_shift <= {data_shift[14:0], ring_in};
      end
    end
  end

  always_ff @(posedge rclk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ring_sample <= 1'b0;
      ring_delay <= '0;
      ring_out <= 1'b0;
    end else begin
      if (at_data && hit && !hit_write) begin
        ring_sample <= data_shift[15];
      end else if (at_ack && hit) begin
        ring_sample <= 1'b1;
      end else begin
        ring_sample <= ring_in;
      end
      ring_delay <= {ring_delay[0], ring_sample};
      ring_out <= ring_delay[1];
    end
  end

  always_ff @(posedge rclk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      reset_count <= '0;
      ring_reset <= 1'b0;
    end else begin
      ring_reset <= ring_reset_write || reset_count != '0;
      if (ring_reset_write) begin
        reset_count <= 4'd15;
      end else if (reset_count != '0) begin
        reset_count <= reset_count - 4'd1;
      end
    end
  end

  // register writes
  logic write_ctrl;
  logic write_irq_status;
  logic count_clear_write;
  logic bist_start_write;

  assign write_ctrl = register_write && hit_address == REG_CTRL;
  assign write_irq_status = register_write && hit_address == REG_IRQ_STATUS;
  assign count_clear_write = write_ctrl && write_data[3] && !write_data[0];
  assign bist_start_write = register_write && hit_address == REG_BIST_CTRL && write_data[0] && !core_reset_request;

  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_request <= 1'b0;
      link_reset_request <= 1'b0;
      irq_enable <= '0;
      ring_config <= TIMING_DEFAULT;
      link_descramble <= 1'b1;
    end else if (register_write) begin
      case (hit_address)
        REG_CTRL: begin
          core_reset_request <= write_data[0];
          link_reset_request <= write_data[1];
        end
        REG_IRQ_ENABLE: irq_enable <= write_data[IRQ_BITS-1:0];
        REG_H_ACTIVE: ring_config.h_active <= write_data[8:0];
        REG_H_BLANK: ring_config.h_blank <= write_data[9:0];
        REG_H_SYNC_START: ring_config.h_sync_start <= write_data[9:0];
        REG_H_SYNC_WIDTH: ring_config.h_sync_width <= write_data[9:0];
        REG_V_ACTIVE: ring_config.v_active <= write_data[7:0];
        REG_V_BLANK_MIN: ring_config.v_blank_min <= write_data[9:0];
        REG_V_SYNC_START: ring_config.v_sync_start <= write_data[9:0];
        REG_V_SYNC_WIDTH: ring_config.v_sync_width <= write_data[9:0];
        REG_LONGEST_INTERVAL: ring_config.longest_interval <= write_data[9:0];
        REG_ET_MARGIN: ring_config.et_margin <= write_data[7:0];
        REG_LINK_CTRL: link_descramble <= write_data[0];
        default: ;
      endcase
    end
  end

  // interrupt status, where a new event wins over a clearing write
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~write_data[IRQ_BITS-1:0]) | events_arrived;
      end else begin
        irq_status <= irq_status | events_arrived;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // crossings
  // the handshakes take only the chip reset, because a ring reset asserted between their
  // transfers would change a copy that the other side may be taking; the ring reset only
  // holds back the status copy until the ring registers are out of reset
  config_sync u_config_sync (
    .rclk              (rclk),
    .rclk_rst_n        (chip_rst_n),
    .ring_config       (ring_config),
    .count_clear_write (count_clear_write),
    .bist_start_write  (bist_start_write),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .timing_config     (timing_config),
    .count_clear       (count_clear),
    .bist_start        (bist_start)
  );

  status_sync u_status_sync (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .status         (status),
    .status_events  (status_events),
    .rclk           (rclk),
    .rclk_rst_n     (chip_rst_n),
    .rclk_hold      (!rst_n),
    .status_copy    (status_copy),
    .events_arrived (events_arrived)
  );

  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_descramble_sync (
    .clk   (lclk),
    .rst_n (link_rst_n),
    .d     (link_descramble),
    .q     (descramble_enable)
  );

endmodule
