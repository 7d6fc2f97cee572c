module mbist
  import tcon_pkg::*;
#(
  parameter int BIST_ENGINES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        core_reset,
  input  logic        start,
  input  logic        func_idle,
  output logic        busy,
  output logic        done,
  output logic [9:0]  fail,
  output logic        bist_hold,
  output logic        bist_clear_frame,
  output logic [9:0]  bist_en,
  output logic [9:0]  bist_men,
  output logic [9:0]  bist_wen,
  output logic [9:0]  bist_ren,
  output logic [10:0] bist_addr [10],
  output logic [9:0]  bist_data,
  input  logic [63:0] capture_word [10]
);

  typedef enum logic [1:0] {
    CONTROL_IDLE,
    CONTROL_WAIT,
    CONTROL_RUN,
    CONTROL_RELEASE
  } control_state_e;

  control_state_e            state_q;
  logic                      run_q;
  logic                      accept;
  logic [BIST_ENGINES-1:0]   finished;

  assign accept = start && state_q == CONTROL_IDLE;

  // the macros allow no access in the cycle before or after A_BIST_EN changes, so A_BIST_EN rises after a cycle
  // without functional access and bist_hold falls two cycles after the last A_BIST_EN falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CONTROL_IDLE;
      run_q <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_hold <= 1'b0;
      bist_clear_frame <= 1'b0;
    end else begin
      run_q <= 1'b0;
      bist_clear_frame <= 1'b0;
      case (state_q)
        CONTROL_IDLE: begin
          if (start) begin
            state_q <= CONTROL_WAIT;
            busy <= 1'b1;
            done <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        CONTROL_WAIT: begin
          if (func_idle) begin
            state_q <= CONTROL_RUN;
            run_q <= 1'b1;
          end
        end

        CONTROL_RUN: begin
          if (!run_q && &finished) begin
            state_q <= CONTROL_RELEASE;
          end
        end

        CONTROL_RELEASE: begin
          state_q <= CONTROL_IDLE;
          busy <= 1'b0;
          done <= 1'b1;
          bist_hold <= 1'b0;
          bist_clear_frame <= 1'b1;
        end
      endcase
    end
  end

  // engine e tests bands e*10/E up to (e+1)*10/E - 1 in turn
  for (genvar engine = 0; engine < BIST_ENGINES; engine++) begin : g_engine
    localparam int FIRST_BAND = engine * BANDS / BIST_ENGINES;
    localparam int BAND_COUNT = (engine + 1) * BANDS / BIST_ENGINES - FIRST_BAND;

    logic [BAND_COUNT-1:0][63:0] engine_capture;
    logic [BAND_COUNT-1:0]       engine_en;
    logic [BAND_COUNT-1:0]       engine_men;
    logic [BAND_COUNT-1:0]       engine_fail;
    logic                        engine_wen;
    logic                        engine_ren;
    logic [10:0]                 engine_addr;
    logic                        engine_data;

    for (genvar slot = 0; slot < BAND_COUNT; slot++) begin : g_slot
      assign engine_capture[slot] = capture_word[FIRST_BAND + slot];
      assign bist_en[FIRST_BAND + slot] = engine_en[slot];
      assign bist_men[FIRST_BAND + slot] = engine_men[slot];
      assign bist_wen[FIRST_BAND + slot] = engine_wen;
      assign bist_ren[FIRST_BAND + slot] = engine_ren;
      assign bist_addr[FIRST_BAND + slot] = engine_addr;
      assign bist_data[FIRST_BAND + slot] = engine_data;
      assign fail[FIRST_BAND + slot] = engine_fail[slot];
    end

    mbist_engine #(
      .BAND_COUNT(BAND_COUNT)
    ) u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .chip_rst_n(chip_rst_n),
      .core_reset(core_reset),
      .clear(accept),
      .run(run_q),
      .finished(finished[engine]),
      .bist_en(engine_en),
      .bist_men(engine_men),
      .bist_wen(engine_wen),
      .bist_ren(engine_ren),
      .bist_addr(engine_addr),
      .bist_data(engine_data),
      .capture_word(engine_capture),
      .fail(engine_fail)
    );
  end

endmodule
