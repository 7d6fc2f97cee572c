`timescale 1ns/1ps

import tcon_model::*;

interface tcon_pins;
  logic CLK = 1'b0;
  logic LCLK = 1'b0;
  logic RCLK = 1'b0;
  logic [26:0] LINK_SYM = {3{SYMBOL_FILL}};
  logic LINK_LOCK = 1'b0;
  logic RST_N = 1'b0;
  logic TEST_MODE = 1'b0;
  logic reset_level = 1'b0;
  logic test_level = 1'b0;
  logic SCAN_EN = 1'b0;
  logic RING_IN = 1'b0;
  wire RING_OUT;
  wire IRQ;
  wire PCLK;
  wire [15:0] PIX;
  wire DE;
  wire HSYNC;
  wire VSYNC;
endinterface

class tcon_bench extends tcon_reference;

  localparam real LCLK_PERIOD = 11.111;
  localparam real RCLK_PERIOD = 100.0;

  // first edges served after RST_N
  localparam int RING_FIRST_EDGE = 4;
  localparam int LINK_FIRST_EDGE = 6;

  // ten engines test every macro at once: 20,480 cycles and about ten guard cycles
  localparam int MBIST_CYCLES_MAX = 20490;
  localparam int BIST_OFFSET_STEP = 4;

  // register map
  localparam bit [7:0] REG_CHIP_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_IRQ_STATUS = 8'h02;
  localparam bit [7:0] REG_IRQ_ENABLE = 8'h03;
  localparam bit [7:0] REG_H_ACTIVE = 8'h04;
  localparam bit [7:0] REG_H_BLANK = 8'h05;
  localparam bit [7:0] REG_H_SYNC_START = 8'h06;
  localparam bit [7:0] REG_H_SYNC_WIDTH = 8'h07;
  localparam bit [7:0] REG_V_ACTIVE = 8'h08;
  localparam bit [7:0] REG_V_BLANK_MIN = 8'h09;
  localparam bit [7:0] REG_V_SYNC_START = 8'h0A;
  localparam bit [7:0] REG_V_SYNC_WIDTH = 8'h0B;
  localparam bit [7:0] REG_LONGEST = 8'h0C;
  localparam bit [7:0] REG_ET_MARGIN = 8'h0D;
  localparam bit [7:0] REG_LINK_CTRL = 8'h0E;
  localparam bit [7:0] REG_STATUS = 8'h10;
  localparam bit [7:0] REG_CRC_R = 8'h11;
  localparam bit [7:0] REG_CRC_G = 8'h12;
  localparam bit [7:0] REG_CRC_B = 8'h13;
  localparam bit [7:0] REG_UPDATE_COUNT = 8'h14;
  localparam bit [7:0] REG_FRAME_COUNT = 8'h15;
  localparam bit [7:0] REG_ECC_CORRECTED = 8'h16;
  localparam bit [7:0] REG_HEADER_ERRORS = 8'h17;
  localparam bit [7:0] REG_FRAMING_ERRORS = 8'h18;
  localparam bit [7:0] REG_LOST_WORDS = 8'h19;
  localparam bit [7:0] REG_CLIPPED = 8'h1A;
  localparam bit [7:0] REG_BIST_CTRL = 8'h20;
  localparam bit [7:0] REG_BIST_STATUS = 8'h21;
  localparam bit [7:0] REG_BIST_FAIL = 8'h22;

  localparam int IRQ_UPDATE_DONE = 0;
  localparam int IRQ_FRAME_START = 1;
  localparam int IRQ_LINK_ERROR = 2;
  localparam int IRQ_BIST_DONE = 3;
  localparam int IRQ_FRAME_VALID = 4;


  virtual tcon_pins pins;
  real clk_period = 11.765;
  string test_name = "workload";

  function new(virtual tcon_pins bench_pins);
    pins = bench_pins;
  endfunction

  // reporting
  int errors = 0;

  // a run ends at its twentieth error, so a broken design does not run into the watchdog
  function void fail(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  function void note(input string text);
    $display("%t note: %s", $realtime, text);
  endfunction

  function realtime cycles(input real count);
    return count * clk_period;
  endfunction

  // tolerances, in core cycles unless named otherwise
  localparam real DECISION_LEAD = 100.0;
  localparam real REQUEST_LATENCY = 150.0;
  localparam real VALID_LATENCY = 150.0;
  localparam real STORE_WINDOW = 200.0;
  localparam real RING_SETTLE_NS = 3600.0;

  // model state
  bit [15:0] ring_register[256];
  bit [15:0] ring_reset_value[256];
  int model_update_count;
  int model_update_extra;
  bit [15:0] model_bist_status;
  bit [15:0] model_bist_fail;
  int open_update = -1;
  int model_ecc_corrected;
  int model_header_errors;
  int model_framing_errors;
  int model_framing_extra;
  int model_lost_min;
  int model_lost_max;
  int model_clipped;
  int model_clipped_extra;
  bit [15:0] model_crc[3];
  bit [15:0] model_crc_alternative[3];
  bit model_crc_known;
  bit model_crc_either;
  int frame_starts;
  realtime frame_start_times[$];
  realtime packet_time[int];
  int update_lost_min[int];
  int update_lost_max[int];

  // last disruption of the core
  localparam int DISRUPT_RESET = 0;
  localparam int DISRUPT_BIST = 1;
  int disrupt_kind = DISRUPT_RESET;
  bit word_logging = 1'b0;
  realtime logged_capture[$];
  realtime disrupt_start_min = -1.0e9;
  realtime disrupt_start_max = -1.0e9;
  realtime disrupt_end_min = -1.0e9;
  realtime disrupt_end_max = -1.0e9;
  realtime disrupt_end_slack = 60.0;
  realtime link_hold_start = 1.0e12;
  realtime link_hold_end = 1.0e12;
  int words_seen[int];
  bit bist_running = 1'b0;
  bit bist_cleared = 1'b0;

  // frame-valid state and its last transition
  int valid_state = 0;
  int valid_previous = 0;
  realtime valid_change_min = -1.0e9;
  realtime valid_change_max = -1.0e9;

  // frame start requests
  typedef struct {
    realtime earliest;
    realtime latest;
    bit maybe;
  } request_t;
  request_t requests[$];

  // early transport
  realtime et_early_ns[int];
  realtime et_late_ns[int];
  bit early_active[int];
  bit overtaken[int];
  bit et_target_armed = 1'b0;
  realtime et_target_request = 1.0e12;

  // interrupt bits: latest event and latest clear
  realtime irq_event_ns[5];
  realtime irq_maybe_ns[5];
  realtime irq_clear_ns[5];

  // display timing as written and as applied at frame starts
  timing_t timing_before;
  timing_t timing_after;
  realtime timing_write_first = -1.0e9;
  realtime timing_settle = -1.0e9;

  function timing_t default_timing();
    timing_t timing;
    timing.h_active = 320;
    timing.h_blank = 80;
    timing.h_sync_start = 8;
    timing.h_sync_width = 32;
    timing.v_active = 240;
    timing.v_blank_min = 25;
    timing.v_sync_start = 2;
    timing.v_sync_width = 4;
    timing.longest = 885;
    return timing;
  endfunction

  function timing_t make_timing(input int h_active, input int h_blank, input int v_active,
                                input int v_blank_min, input int longest);
    timing_t timing;
    timing = default_timing();
    timing.h_active = h_active;
    timing.h_blank = h_blank;
    timing.v_active = v_active;
    timing.v_blank_min = v_blank_min;
    timing.longest = longest;
    timing.h_sync_start = 3;
    timing.h_sync_width = 5;
    timing.v_sync_start = 0;
    timing.v_sync_width = 1;
    if (h_blank >= 40) begin
      timing.h_sync_start = 8;
      timing.h_sync_width = 32;
    end
    if (v_blank_min >= 6) begin
      timing.v_sync_start = 2;
      timing.v_sync_width = 4;
    end
    return timing;
  endfunction

  function void model_reset_core();
    model_update_count = 0;
    model_update_extra = 0;
    model_bist_status = 16'h0000;
    model_bist_fail = 16'h0000;
    open_update = -1;
    model_ecc_corrected = 0;
    model_header_errors = 0;
    model_framing_errors = 0;
    model_framing_extra = 0;
    model_lost_min = 0;
    model_lost_max = 0;
    model_clipped = 0;
    model_clipped_extra = 0;
    model_crc_known = 1'b1;
    model_crc_either = 1'b0;
    model_crc[0] = 16'h0000;
    model_crc[1] = 16'h0000;
    model_crc[2] = 16'h0000;
    frame_starts = 0;
    requests.delete();
  endfunction

  function void model_reset_ring();
    irq_hold = 1'b0;
    irq_enable_ns = $realtime;
    for (int address = 0; address < 256; address++)
      ring_register[address] = ring_reset_value[address];
    for (int irq_bit = 0; irq_bit < 5; irq_bit++) begin
      irq_event_ns[irq_bit] = -1.0e9;
      irq_maybe_ns[irq_bit] = -1.0e9;
      irq_clear_ns[irq_bit] = $realtime;
    end
  endfunction

  task init_registers();
    for (int address = 0; address < 256; address++)
      ring_reset_value[address] = 16'h0000;
    ring_reset_value[REG_CHIP_ID] = 16'h7C01;
    ring_reset_value[REG_H_ACTIVE] = 16'd320;
    ring_reset_value[REG_H_BLANK] = 16'd80;
    ring_reset_value[REG_H_SYNC_START] = 16'd8;
    ring_reset_value[REG_H_SYNC_WIDTH] = 16'd32;
    ring_reset_value[REG_V_ACTIVE] = 16'd240;
    ring_reset_value[REG_V_BLANK_MIN] = 16'd25;
    ring_reset_value[REG_V_SYNC_START] = 16'd2;
    ring_reset_value[REG_V_SYNC_WIDTH] = 16'd4;
    ring_reset_value[REG_LONGEST] = 16'd885;
    ring_reset_value[REG_ET_MARGIN] = 16'd8;
    ring_reset_value[REG_LINK_CTRL] = 16'h0001;
    model_reset_ring();
    model_reset_core();
    timing_before = default_timing();
    timing_after = default_timing();
    store_forget();
  endtask

  function bit implemented(input bit [7:0] address);
    return address <= 8'h0E || (address >= 8'h10 && address <= 8'h1A) || (address >= 8'h20 && address <= 8'h22);
  endfunction

  function void irq_event(input int irq_bit, input realtime when);
    irq_event_ns[irq_bit] = when;
  endfunction

  // an entry against the last disruption: 0 before, 1 at its start, 2 during, 3 at its end, 4 after
  localparam real ENTRY_LATENCY = 24.0;

  function int entry_phase(input realtime capture);
    realtime end_min;
    if (capture > disrupt_end_max + disrupt_end_slack)
      return 4;
    if (capture + cycles(ENTRY_LATENCY) < disrupt_start_min)
      return 0;
    // a held core is released four CLK cycles before PCLK rises again
    end_min = disrupt_end_min;
    if (core_reset_requested && pclk_held && $realtime - cycles(4) > end_min)
      end_min = $realtime - cycles(4);
    if (capture > disrupt_start_max && capture + 60.0 < end_min)
      return 2;
    if (capture <= disrupt_start_max)
      return 1;
    return 3;
  endfunction

  // word loss: 0 kept, 1 lost and counted, 2 either, 3 lost and maybe counted
  function int loss_state(input realtime capture, input int id);
    int word_phase;
    int packet_phase;
    int loss;
    if (capture >= link_hold_start - 400.0 && capture <= link_hold_end)
      return (capture > link_hold_start + 100.0) ? 3 : 2;
    word_phase = entry_phase(capture);
    packet_phase = packet_time.exists(id) ? entry_phase(packet_time[id]) : 4;
    case (word_phase)
      0: loss = 0;
      1: loss = 2;
      2: loss = 1;
      default: loss = (packet_phase <= 2) ? 1 : (packet_phase == 3) ? 2 : 0;
    endcase
    if (loss == 0 && clk_stop_overflow && capture >= clk_stop_start - 100.0 && capture <= clk_stop_end + 300.0)
      loss = 2;
    return loss;
  endfunction

  function void add_request(input realtime earliest, input realtime latest, input bit maybe);
    request_t request;
    request.earliest = earliest;
    request.latest = latest;
    request.maybe = maybe;
    requests.push_back(request);
  endfunction

  function bit request_possible(input realtime now);
    foreach (requests[i])
      if (requests[i].earliest <= now)
        return 1'b1;
    return 1'b0;
  endfunction

  function bit request_certain(input realtime now);
    foreach (requests[i])
      if (!requests[i].maybe && requests[i].latest <= now - cycles(DECISION_LEAD))
        return 1'b1;
    return 1'b0;
  endfunction

  function void consume_requests(input realtime now);
    request_t kept[$];
    foreach (requests[i]) begin
      if (requests[i].earliest > now)
        kept.push_back(requests[i]);
      else if (!requests[i].maybe && requests[i].latest > now - cycles(DECISION_LEAD)) begin
        request_t late;
        late = requests[i];
        late.maybe = 1'b1;
        late.latest = 1.0e12;
        kept.push_back(late);
      end
    end
    requests = kept;
  endfunction

  function int frame_starts_between(input realtime from, input realtime to_ns);
    int count;
    count = 0;
    foreach (frame_start_times[i])
      if (frame_start_times[i] > from && frame_start_times[i] <= to_ns)
        count++;
    return count;
  endfunction

  function void set_valid(input int state, input realtime earliest, input realtime latest);
    valid_previous = valid_state;
    valid_state = state;
    valid_change_min = earliest;
    valid_change_max = latest;
  endfunction

  // 0 black, 1 frame, 2 either, for a pixel shown at a given time
  function int valid_shown(input realtime now);
    if (now >= valid_change_max + cycles(STORE_WINDOW))
      return valid_state;
    if (now < valid_change_min)
      return valid_previous;
    if (valid_state == valid_previous)
      return valid_state;
    return 2;
  endfunction

  // link driver; LCLK runs only while the link is awake
  bit lclk_running = 1'b1;
  bit [15:0] scrambler_state = 16'hFFFF;
  bit scramble_enable = 1'b1;
  bit link_lock_level = 1'b1;
  bit link_auto_sleep = 1'b1;
  bit scrambler_restart = 1'b0;
  int lock_drop_cycles = 0;
  link_symbol_t in_flight[3];
  int in_flight_count = 0;
  realtime last_symbol_ns = 0.0;
  int link_idle_cycles = 0;
  event link_cycle;

  function void link_go();
    lclk_running = 1'b1;
    link_idle_cycles = 0;
  endfunction

  function bit [8:0] encode_symbol(input bit [8:0] symbol);
    bit [7:0] key;
    bit [15:0] next_state;
    bit [8:0] encoded;
    next_state = scrambler_advance(scrambler_state, key);
    if (symbol[8] || !scramble_enable)
      encoded = symbol;
    else
      encoded = {1'b0, symbol[7:0] ^ key};
    scrambler_state = (symbol == SYMBOL_SR) ? 16'hFFFF : next_state;
    return encoded;
  endfunction

  function link_symbol_t idle_symbol();
    link_symbol_t entry;
    entry.symbol = SYMBOL_FILL;
    entry.kind = EVENT_NONE;
    entry.update = -2;
    entry.index = 0;
    entry.value = 64'd0;
    entry.lanes = 4'b0000;
    entry.uncertain = 1'b0;
    return entry;
  endfunction

  // symbols captured at this LCLK edge are those driven after the previous one
  int link_edges = 0;

  realtime link_edge_ns = 0.0;

  function void link_edge();
    realtime now;
    now = $realtime;
    link_edges++;
    link_edge_ns = now;
    for (int i = 0; i < in_flight_count; i++)
      link_capture(in_flight[i], now);
    in_flight_count = 0;
    ->link_cycle;
    if (link_auto_sleep && link_stream.size() == 0 && link_idle_cycles >= 40 && lock_drop_cycles == 0)
      lclk_running = 1'b0;
  endfunction

  // symbols for the next cycle, driven by the caller with a nonblocking assignment at this edge
  bit [26:0] link_symbols = {3{SYMBOL_FILL}};
  bit link_lock_out = 1'b0;

  function void link_drive();
    link_symbol_t entry;
    if (lock_drop_cycles > 0) begin
      lock_drop_cycles--;
      link_lock_out = 1'b0;
      link_symbols = {$urandom} % (1 << 27);
      return;
    end
    link_lock_out = link_lock_level;
    if (scrambler_restart) begin
      scrambler_restart = 1'b0;
      scrambler_state = 16'hFFFF;
    end
    if (link_stream.size() == 0)
      link_idle_cycles++;
    else
      link_idle_cycles = 0;
    for (int slot = 0; slot < 3; slot++) begin
      if (link_stream.size() > 0)
        entry = link_stream.pop_front();
      else
        entry = idle_symbol();
      link_symbols[9 * slot +: 9] = encode_symbol(entry.symbol);
      in_flight[in_flight_count] = entry;
      in_flight_count++;
    end
  endfunction

  // update bookkeeping at the edge that captures each symbol
  bit write_check_enable = 1'b0;
  typedef struct {
    int address;
    bit [63:0] value;
    bit [63:0] known;
    bit [63:0] alternative;
    bit alternative_valid;
    bit optional;
    realtime capture;
    int update;
  } expected_write_t;
  expected_write_t expected_writes[int][$];

  function void link_capture(input link_symbol_t entry, input realtime now);
    if (entry.update != -2)
      last_symbol_ns = now;
    case (entry.kind)
      EVENT_WORD: word_captured(entry, now);
      EVENT_PACKET: packet_captured(entry.update, now);
      EVENT_COMPLETE: update_completed(entry.update, now);
      EVENT_ABORT: begin
        if (entry.update == open_update)
          open_update = -1;
        model_framing_errors++;
        irq_event(IRQ_LINK_ERROR, now);
      end
      EVENT_UNKNOWN_CONTROL: begin
        model_framing_errors++;
        irq_event(IRQ_LINK_ERROR, now);
      end
      EVENT_HEADER_CUT: begin
        model_header_errors++;
        irq_event(IRQ_LINK_ERROR, now);
      end
      EVENT_LOCK_DROP: begin
        lock_drop_cycles = 4;
        if (entry.index != 0) begin
          model_framing_errors++;
          irq_event(IRQ_LINK_ERROR, now);
        end
      end
      default: ;
    endcase
    if (entry.early_request)
      early_request_captured(entry.update, now);
  endfunction

  // the early-transport request, set when the frame memory writes this word
  function void early_request_captured(input int id, input realtime now);
    if (!early_active.exists(id) || !early_active[id])
      return;
    et_early_ns[id] = now;
    et_late_ns[id] = now + cycles(REQUEST_LATENCY);
    add_request(et_early_ns[id], et_late_ns[id], 1'b0);
    if (et_target_armed)
      et_target_request = now;
  endfunction

  function void word_captured(input link_symbol_t entry, input realtime now);
    int loss;
    bit [63:0] stored;
    expected_write_t expected;
    int band;
    if (bist_running && !bist_cleared && bist_finished())
      bist_clear_store();
    loss = loss_state(now, entry.update);
    if (word_logging)
      logged_capture.push_back(now);
    if (!words_seen.exists(entry.update))
      words_seen[entry.update] = 0;
    words_seen[entry.update]++;
    if (loss == 3) begin
      model_lost_max++;
      irq_maybe_ns[IRQ_LINK_ERROR] = now;
      return;
    end
    if (!update_lost_min.exists(entry.update)) begin
      update_lost_min[entry.update] = 0;
      update_lost_max[entry.update] = 0;
    end
    if (loss == 1) begin
      update_lost_min[entry.update]++;
      update_lost_max[entry.update]++;
      model_lost_min++;
      model_lost_max++;
      // words dropped while the core is held are counted once it is released
      if (core_reset_requested)
        irq_maybe_ns[IRQ_LINK_ERROR] = now;
      else
        irq_event(IRQ_LINK_ERROR, now);
      return;
    end
    if (loss == 2) begin
      update_lost_max[entry.update]++;
      model_lost_max++;
      irq_maybe_ns[IRQ_LINK_ERROR] = now;
    end
    stored = store_write(entry.index, entry.value, entry.lanes, now, entry.uncertain || loss == 2);
    if (write_check_enable) begin
      band = entry.index / MACRO_WORDS;
      expected.address = entry.index % MACRO_WORDS;
      expected.value = stored;
      expected.known = lane_mask(store_known[entry.index]);
      expected.alternative = store_alternative[entry.index];
      expected.alternative_valid = store_alternative_valid[entry.index];
      expected.optional = entry.uncertain || loss == 2;
      expected.capture = now;
      expected.update = entry.update;
      expected_writes[band].push_back(expected);
    end
  endfunction

  function bit bist_finished();
    if (tb_pkg::bist_enabled_count != 0)
      return 1'b0;
    for (int band = 0; band < tb_pkg::BANDS; band++)
      if (tb_pkg::march_completed[band] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function void bist_clear_store();
    bist_cleared = 1'b1;
    store_clear(tb_pkg::bist_last_fall_ns);
    // functional access resumes two cycles after the fall
    disrupt_end_min = tb_pkg::bist_last_fall_ns;
    disrupt_end_max = tb_pkg::bist_last_fall_ns;
    disrupt_end_slack = 0.0;
  endfunction

  function void packet_captured(input int id, input realtime now);
    // the packet start was captured three LCLK cycles before its check byte
    packet_time[id] = now - 3.0 * LCLK_PERIOD;
    open_update = updates[id].header_accepted ? id : -1;

    // while the frame is not valid an update after a lead is a normal one
    early_active[id] = updates[id].early && valid_state == 1;
    if (updates[id].early && valid_state == 2)
      note($sformatf("update %0d starts while the frame-valid state is uncertain", id));
    if (!updates[id].header_accepted) begin
      model_header_errors++;
      irq_event(IRQ_LINK_ERROR, now);
    end else if (updates[id].header_corrected) begin
      model_ecc_corrected++;
    end
  endfunction

  // completion against the last disruption
  int deferred_updates[$];
  realtime deferred_times[$];

  function void update_completed(input int id, input realtime now);
    int lost_min;
    int lost_max;
    int packet_phase;
    int end_phase;
    bit counted;
    bit excluded;
    if (id == open_update)
      open_update = -1;
    lost_min = update_lost_min.exists(id) ? update_lost_min[id] : 0;
    lost_max = update_lost_max.exists(id) ? update_lost_max[id] : 0;
    packet_phase = packet_time.exists(id) ? entry_phase(packet_time[id]) : 4;
    end_phase = entry_phase(now);

    // judged once the release is known
    if (core_reset_requested && pclk_held && (packet_phase == 3 || end_phase == 3)) begin
      deferred_updates.push_back(id);
      deferred_times.push_back(now);
      return;
    end
    counted = packet_phase == 4 || (packet_phase == 0 && end_phase == 0);
    excluded = packet_phase == 2 || (packet_phase <= 1 && end_phase >= 2);

    // an end captured while the core is held is dropped with the words, so the CRCs keep their
    // reset value and CLIPPED does not count it
    if (disrupt_kind == DISRUPT_RESET && end_phase == 2) begin
      note($sformatf("update %0d ends while the core is held", id));
      return;
    end

    // an end captured at either edge of a core reset may or may not reach the core
    if (disrupt_kind == DISRUPT_BIST || end_phase == 0 || end_phase == 4) begin
      model_crc_either = 1'b0;
      if (updates[id].clipped)
        model_clipped++;
    end else begin
      model_crc_alternative = model_crc;
      model_crc_either = 1'b1;
      if (updates[id].clipped)
        model_clipped_extra++;
    end
    model_crc[0] = updates[id].crc_red;
    model_crc[1] = updates[id].crc_green;
    model_crc[2] = updates[id].crc_blue;

    if (excluded) begin
      note($sformatf("update %0d ends without completing, the core did not take its packet after the disruption", id));
      return;
    end
    if (!counted) begin
      note($sformatf("update %0d may or may not complete", id));
      model_update_extra++;
      irq_maybe_ns[IRQ_UPDATE_DONE] = now;
      add_request(now, 1.0e12, 1'b1);
      if (updates[id].whole_frame && valid_state != 1 && lost_min == 0) begin
        note($sformatf("update %0d may or may not make the frame valid", id));
        set_valid(2, now, now + cycles(VALID_LATENCY));
        irq_maybe_ns[IRQ_FRAME_VALID] = now;
      end
      return;
    end

    model_update_count++;
    irq_event(IRQ_UPDATE_DONE, now);

    // start request, with the early-transport exception
    if (early_active.exists(id) && early_active[id] && et_late_ns.exists(id) && !overtaken.exists(id)) begin
      if (frame_starts_between(et_late_ns[id] + cycles(DECISION_LEAD), now) > 0)
        ;
      else if (frame_starts_between(et_early_ns[id], now) == 0)
        add_request(now, now + cycles(REQUEST_LATENCY), 1'b0);
      else
        add_request(now, 1.0e12, 1'b1);
    end else begin
      add_request(now, now + cycles(REQUEST_LATENCY), 1'b0);
    end

    // frame valid
    if (updates[id].whole_frame && valid_state != 1) begin
      if (sets_frame_valid(updates[id], lost_max != 0, 1'b1)) begin
        set_valid(1, now, now + cycles(VALID_LATENCY));
        irq_event(IRQ_FRAME_VALID, now);
      end else if (lost_min == 0) begin
        note($sformatf("update %0d may or may not make the frame valid", id));
        set_valid(2, now, now + cycles(VALID_LATENCY));
        irq_maybe_ns[IRQ_FRAME_VALID] = now;
      end
    end
  endfunction

  // ring master
  typedef struct {
    bit write;
    bit [1:0] device;
    bit [7:0] address;
    bit [15:0] data;
    int serve;
    bit [28:0] sent;
    bit [28:0] seen;
    bit done;
    bit broken;
    bit acknowledged;
    realtime value_ns;
    realtime write_ns;
    realtime start_ns;
  } ring_frame_t;
  ring_frame_t ring_frames[$];

  typedef struct {
    bit value;
    int frame;
    int position;
    realtime driven;
  } ring_bit_t;
  ring_bit_t ring_queue[$];
  ring_bit_t ring_flight[$];
  realtime last_reset_fall = -1.0e9;
  bit irq_history[$];
  bit irq_recording = 1'b0;
  bit irq_sample[int];

  function int ring_enqueue(input bit write, input bit [7:0] address, input bit [15:0] data,
                            input int serve = -1, input bit [1:0] device = 2'b01);
    ring_frame_t frame;
    ring_bit_t ring_bit;
    int id;
    frame.write = write;
    frame.device = device;
    frame.address = address;
    frame.data = data;
    frame.serve = (serve >= 0) ? serve : (device == 2'b01 && implemented(address));
    frame.sent[0] = 1'b1;
    frame.sent[1] = write;
    frame.sent[2] = device[1];
    frame.sent[3] = device[0];
    for (int i = 0; i < 8; i++)
      frame.sent[4 + i] = address[7 - i];
    for (int i = 0; i < 16; i++)
      frame.sent[12 + i] = data[15 - i];
    frame.sent[28] = 1'b0;
    frame.seen = '0;
    frame.done = 1'b0;
    frame.broken = 1'b0;
    frame.acknowledged = 1'b0;
    frame.value_ns = 0.0;
    frame.write_ns = 0.0;
    frame.start_ns = 0.0;
    id = ring_frames.size();
    ring_frames.push_back(frame);
    for (int position = 0; position < 29; position++) begin
      ring_bit.value = frame.sent[position];
      ring_bit.frame = id;
      ring_bit.position = position;
      ring_bit.driven = 0.0;
      ring_queue.push_back(ring_bit);
    end
    return id;
  endfunction

  function void ring_judge(input ring_bit_t ring_bit, input bit observed);
    ring_frame_t frame;
    int position;
    bit read_served;
    if (test_mode_active)
      return;
    if (!pins.RST_N || last_reset_fall > ring_bit.driven) begin
      if (tb_pkg::checks_enabled && observed !== 1'b0)
        fail("RING_OUT not 0 during or after chip reset");
      if (ring_bit.frame >= 0)
        ring_frames[ring_bit.frame].broken = 1'b1;
      return;
    end
    if (ring_bit.frame < 0) begin
      if (tb_pkg::checks_enabled && observed !== ring_bit.value)
        fail($sformatf("RING_OUT %b while the ring is idle", observed));
      return;
    end
    frame = ring_frames[ring_bit.frame];
    position = ring_bit.position;
    frame.seen[position] = observed;
    if (position < 12 && observed !== ring_bit.value)
      fail($sformatf("ring frame %0d bit %0d changed in passing", ring_bit.frame, position));
    if (position == 28) begin
      // whole frame judged at its ACK bit
      frame.acknowledged = observed;
      if (frame.serve == 1 && observed !== 1'b1)
        fail($sformatf("ring frame to %02h not acknowledged", frame.address));
      if (frame.serve == 0 && observed !== 1'b0)
        fail($sformatf("ring frame to %02h (device %0d) acknowledged", frame.address, frame.device));
      read_served = !frame.write && observed;
      if (!read_served && frame.seen[27:12] !== frame.sent[27:12])
        fail($sformatf("ring frame to %02h changed its data field in passing", frame.address));
      frame.done = 1'b1;
    end
    ring_frames[ring_bit.frame] = frame;
  endfunction

  // RING_OUT and IRQ are taken just before each rising edge; a bit driven at one edge is
  // sampled at the next, and returns at the third edge after that, so it is judged five edges later
  realtime ring_edge_ns = 0.0;
  bit ring_bit_out = 1'b0;
  event rclk_edge;

  int ring_edges = 0;

  bit ring_out_sampled = 1'b0;
  bit irq_sampled = 1'b0;

  function void ring_edge();
    ring_edge_ns = $realtime;
    ring_edges++;
    irq_history.push_back(irq_sampled);
    if (irq_recording)
      irq_sample[ring_edges] = irq_sampled;
    if (irq_history.size() > 8)
      void'(irq_history.pop_front());
    if (ring_flight.size() >= 5)
      ring_judge(ring_flight.pop_front(), ring_out_sampled);
    // the sample was taken before the bit driven at the last edge reached RING_IN
    if (test_mode_active && ring_echo_checks >= 0) begin
      ring_echo_checks++;
      if (ring_out_sampled !== ring_bit_earlier)
        ring_echo_errors++;
    end
    ring_bit_earlier = ring_bit_out;
    irq_check();
    pclk_check();
    ->rclk_edge;
  endfunction

  // under TEST_MODE the ring runs on CLK, and runs of at least two RCLK periods address no device
  localparam bit [15:0] TEST_RING_PATTERN = 16'b1100_1110_0011_0001;
  int ring_echo_checks = -1;
  bit ring_bit_earlier = 1'b0;
  int ring_echo_errors = 0;

  function void ring_drive();
    ring_bit_t ring_bit;
    if (test_mode_active && ring_echo_checks >= 0) begin
      ring_bit.value = TEST_RING_PATTERN[ring_edges % 16];
      ring_bit.frame = -1;
      ring_bit.position = 0;
    end else if (ring_queue.size() > 0 && pins.RST_N) begin
      ring_bit = ring_queue.pop_front();
    end else begin
      ring_bit.value = 1'b0;
      ring_bit.frame = -1;
      ring_bit.position = 0;
    end
    ring_bit.driven = $realtime;
    if (ring_bit.frame >= 0) begin
      // the model learns of a write only after its ACK, so IRQ is not judged meanwhile
      if (ring_bit.position == 27 && ring_frames[ring_bit.frame].write &&
          ring_frames[ring_bit.frame].address inside {REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE})
        irq_hold = 1'b1;
      if (ring_bit.position == 0)
        ring_frames[ring_bit.frame].start_ns = ring_edge_ns + RCLK_PERIOD;
      if (ring_bit.position == 11)
        ring_frames[ring_bit.frame].value_ns = ring_edge_ns + RCLK_PERIOD;
      if (ring_bit.position == 27)
        ring_frames[ring_bit.frame].write_ns = ring_edge_ns + RCLK_PERIOD;
    end
    ring_bit_out = ring_bit.value;
    ring_flight.push_back(ring_bit);
  endfunction

  // waits on bench events are polled, because a wait on a class event costs every time step
  task ring_wait(input int id);
    while (!ring_frames[id].done && !ring_frames[id].broken)
      #(RCLK_PERIOD);
  endtask

  function bit [15:0] ring_data(input int id);
    bit [15:0] data;
    for (int i = 0; i < 16; i++)
      data[15 - i] = ring_frames[id].seen[12 + i];
    return data;
  endfunction

  function bit [15:0] write_mask(input bit [7:0] address);
    case (address)
      REG_CTRL: return 16'h0003;
      REG_IRQ_ENABLE: return 16'h001F;
      REG_LINK_CTRL: return 16'h0001;
      REG_H_ACTIVE: return 16'h01FF;
      REG_V_ACTIVE, REG_ET_MARGIN: return 16'h00FF;
      REG_H_BLANK, REG_H_SYNC_START, REG_H_SYNC_WIDTH, REG_V_BLANK_MIN, REG_V_SYNC_START, REG_V_SYNC_WIDTH,
      REG_LONGEST: return 16'h03FF;
      default: return 16'h0000;
    endcase
  endfunction

  task ring_write(input bit [7:0] address, input bit [15:0] data, input int serve = -1);
    int id;
    id = ring_enqueue(1'b1, address, data, serve);
    ring_wait(id);
    ring_written(id);
  endtask

  // model side of a served write
  function void ring_written(input int id);
    bit [7:0] address;
    bit [15:0] data;
    irq_hold = 1'b0;
    if (!ring_frames[id].acknowledged || !ring_frames[id].write)
      return;
    address = ring_frames[id].address;
    data = ring_frames[id].data;
    if (address == REG_IRQ_STATUS) begin
      for (int irq_bit = 0; irq_bit < 5; irq_bit++)
        if (data[irq_bit])
          irq_clear_ns[irq_bit] = ring_frames[id].write_ns;
      return;
    end
    if (address == REG_IRQ_ENABLE)
      irq_enable_ns = ring_frames[id].write_ns;
    if (write_mask(address) != 16'h0000)
      ring_register[address] = data & write_mask(address);
  endfunction

  task ring_read(input bit [7:0] address, output bit [15:0] data, output realtime value_ns);
    int id;
    id = ring_enqueue(1'b0, address, 16'h0000);
    ring_wait(id);
    data = ring_data(id);
    value_ns = ring_frames[id].value_ns;
  endtask

  task expect_register(input bit [7:0] address, input bit [15:0] expected, input string name);
    bit [15:0] data;
    realtime value_ns;
    ring_read(address, data, value_ns);
    if (data !== expected)
      fail($sformatf("%s reads %04h, expected %04h", name, data, expected));
  endtask

  task expect_range(input bit [7:0] address, input int low, input int high, input string name);
    bit [15:0] data;
    realtime value_ns;
    ring_read(address, data, value_ns);
    if (data < low || data > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
  endtask

  // macro access log: write order and contents, latencies, scanout reads
  realtime last_read_ns[int];
  realtime last_band_read_ns[tb_pkg::BANDS];
  bit measure_latency = 1'b0;
  int latency_words = 0;
  int latency_max_free = 0;
  int latency_max_any = 0;
  int latency_free_words = 0;
  realtime burst_first_write = 0.0;
  realtime burst_last_write = 0.0;
  int burst_update = -1;
  int burst_words = 0;

  function void check_write(input int band, input tb_pkg::macro_access_t access);
    expected_write_t expected;
    int latency;
    if (!write_check_enable)
      return;
    while (expected_writes[band].size() > 0) begin
      expected = expected_writes[band][0];
      if (expected.address == access.address &&
          ((access.data & expected.known) == (expected.value & expected.known) ||
           (expected.alternative_valid &&
            (access.data & expected.known) == (expected.alternative & expected.known)))) begin
        void'(expected_writes[band].pop_front());
        if (measure_latency) begin
          latency = $rtoi($ceil((access.time_ns - expected.capture) / clk_period - 0.001));
          latency_words++;
          if (latency > latency_max_any)
            latency_max_any = latency;
          if (last_band_read_ns[band] < expected.capture) begin
            latency_free_words++;
            if (latency > latency_max_free)
              latency_max_free = latency;
          end
          if (expected.update == burst_update) begin
            if (burst_words == 0)
              burst_first_write = access.time_ns;
            burst_last_write = access.time_ns;
            burst_words++;
          end
        end
        return;
      end
      if (!expected.optional)
        break;
      void'(expected_writes[band].pop_front());
    end
    if (expected_writes[band].size() > 0)
      fail($sformatf("macro %0d written at word %0d with %h, expected word %0d with %h", band, access.address,
                     access.data, expected_writes[band][0].address, expected_writes[band][0].value));
    else
      fail($sformatf("macro %0d written at word %0d with %h, no write expected", band, access.address, access.data));
  endfunction

  // the log is read at PCLK rises, which stop while the core is held, so it is judged first
  function void flush_expected_writes();
    read_logs();
    for (int band = 0; band < tb_pkg::BANDS; band++)
      expected_writes[band].delete();
  endfunction

  function void read_logs();
    tb_pkg::macro_access_t access;
    for (int band = 0; band < tb_pkg::BANDS; band++) begin
      while (tb_pkg::access_log[band].size() > 0) begin
        access = tb_pkg::access_log[band].pop_front();
        if (access.write) begin
          check_write(band, access);
        end else begin
          last_read_ns[band * MACRO_WORDS + access.address] = access.time_ns;
          last_band_read_ns[band] = access.time_ns;
        end
      end
    end
  endfunction

  task init_reads();
    for (int band = 0; band < tb_pkg::BANDS; band++)
      last_band_read_ns[band] = -1.0e9;
  endtask

  function bit expected_writes_pending();
    for (int band = 0; band < tb_pkg::BANDS; band++)
      foreach (expected_writes[band][i])
        if (!expected_writes[band][i].optional)
          return 1'b1;
    return 1'b0;
  endfunction

  // east outputs, timed in CLK edges so that a stopped CLK is no fault. Besides the change at the
  // second edge after a PCLK rise they may only go to 0, under RST_N or at the PCLK fall that
  // applies a core reset, which is known once PCLK fails to rise four edges later.
  realtime clk_stop_start = -1.0e9;
  realtime clk_stop_end = -1.0e9;
  bit clk_stop_overflow = 1'b0;
  bit test_mode_active = 1'b0;
  bit core_reset_requested = 1'b0;
  bit pclk_held = 1'b1;
  realtime pclk_rise_ns = -1.0e9;
  realtime pclk_fall_ns = -1.0e9;
  int pclk_rise_edge = -100;
  int pclk_fall_edge = -100;
  int pclk_rises = 0;
  int clk_rises = 0;
  realtime clk_rise_ns = -1.0e9;
  bit clk_hold = 1'b0;
  int zero_at_fall_edge = -100;
  bit east_before_reset = 1'b0;
  realtime core_reset_applied_ns = -1.0e9;

  function bit near(input realtime a, input realtime b);
    return (a - b) < 0.01 && (b - a) < 0.01;
  endfunction

  function bit pclk_judged();
    return tb_pkg::checks_enabled && pins.RST_N && !test_mode_active;
  endfunction

  function void pclk_edge();
    if (pclk_judged()) begin
      if (pins.PCLK === 1'b1) begin
        if (!pclk_held && clk_rises - pclk_fall_edge != 4)
          fail($sformatf("PCLK low for %0d CLK cycles", clk_rises - pclk_fall_edge));
        if (pclk_held && clk_rises - pclk_fall_edge < 4)
          fail($sformatf("PCLK low for %0d CLK cycles across a reset", clk_rises - pclk_fall_edge));
        if (!pclk_held && zero_at_fall_edge == pclk_fall_edge)
          fail("east outputs went to 0 at a PCLK fall where no core reset was applied");
        if (pclk_held && core_reset_requested && release_write_ns != 0.0 && $realtime > release_write_ns)
          core_released();
        pclk_held = 1'b0;
        pclk_rises++;
      end else if (clk_rises - pclk_rise_edge != 4) begin
        fail($sformatf("PCLK high for %0d CLK cycles", clk_rises - pclk_rise_edge));
      end
    end
    if (pins.PCLK === 1'b1) begin
      pclk_rise_ns = $realtime;
      pclk_rise_edge = clk_rises;
    end else begin
      pclk_fall_ns = $realtime;
      pclk_fall_edge = clk_rises;
    end
  endfunction

  function void east_change();
    bit allowed;
    bit zero;
    if (!tb_pkg::checks_enabled || test_mode_active)
      return;
    zero = {pins.PIX, pins.DE, pins.HSYNC, pins.VSYNC} === '0;
    allowed = clk_rises == pclk_rise_edge + 2 && near($realtime, clk_rise_ns);
    if (zero && (!pins.RST_N || near($realtime, last_reset_fall)))
      allowed = 1'b1;
    if (zero && core_reset_requested && clk_rises == pclk_fall_edge && near($realtime, pclk_fall_ns)) begin
      allowed = 1'b1;
      zero_at_fall_edge = clk_rises;
    end
    if (!allowed)
      fail($sformatf("east outputs changed %0d CLK edges after the PCLK rise", clk_rises - pclk_rise_edge));
    if (!zero && (!pins.RST_N || pclk_held))
      fail("east outputs not 0 while the core is in reset");
  endfunction

  // PCLK running, or held by a core reset
  function void pclk_check();
    if (!tb_pkg::checks_enabled || test_mode_active)
      return;
    if (!pins.RST_N) begin
      pclk_held = 1'b1;
    end else if (!pclk_held && pins.PCLK === 1'b0 && clk_rises - pclk_fall_edge > 4) begin
      if (core_reset_requested) begin
        pclk_held = 1'b1;
        core_reset_applied_ns = pclk_fall_ns;
        east_before_reset = zero_at_fall_edge == pclk_fall_edge;
        if ({pins.PIX, pins.DE, pins.HSYNC, pins.VSYNC} !== '0)
          fail("east outputs not 0 after the PCLK fall at which the core reset was applied");
      end else begin
        fail("PCLK stopped");
      end
    end
    if (pclk_held && pins.PCLK !== 1'b0 && $realtime - last_reset_fall > 1.0)
      fail("PCLK not 0 while the core is in reset");
    if (pclk_held && pins.RST_N && {pins.PIX, pins.DE, pins.HSYNC, pins.VSYNC} !== '0)
      fail("east outputs not 0 while the core is in reset");
  endfunction

  // IRQ against the model on every RCLK cycle: 1 when an enabled bit is surely set, 0 when every
  // enabled bit is surely clear, and not judged otherwise
  realtime irq_enable_ns = -1.0e9;
  bit irq_hold = 1'b0;

  function int irq_expected(input realtime now);
    bit [4:0] enable;
    bit all_clear;
    enable = ring_register[REG_IRQ_ENABLE][4:0];
    if (irq_hold || now < irq_enable_ns + 2.0 * RCLK_PERIOD || now < clk_stop_end + RING_SETTLE_NS)
      return 2;
    all_clear = 1'b1;
    for (int irq_bit = 0; irq_bit < 5; irq_bit++) begin
      if (!enable[irq_bit])
        continue;
      if (irq_event_ns[irq_bit] >= irq_clear_ns[irq_bit] && irq_event_ns[irq_bit] + RING_SETTLE_NS <= now)
        return 1;
      if (irq_event_ns[irq_bit] + RING_SETTLE_NS >= irq_clear_ns[irq_bit] ||
          irq_maybe_ns[irq_bit] + RING_SETTLE_NS >= irq_clear_ns[irq_bit] ||
          now < irq_clear_ns[irq_bit] + 2.0 * RCLK_PERIOD)
        all_clear = 1'b0;
    end
    return all_clear ? 0 : 2;
  endfunction

  function void irq_check();
    int expected;
    if (!tb_pkg::checks_enabled || test_mode_active)
      return;
    if (!pins.RST_N) begin
      if ($realtime - last_reset_fall > RCLK_PERIOD && irq_sampled !== 1'b0)
        fail("IRQ high while RST_N is low");
      return;
    end
    expected = irq_expected($realtime);
    if (expected != 2 && irq_sampled !== expected[0])
      fail($sformatf("IRQ %b, expected %0d from IRQ_STATUS and IRQ_ENABLE", irq_sampled, expected));
  endfunction

  function void reset_falling();
    last_reset_fall = $realtime;
  endfunction

  function void reset_outputs();
    if (tb_pkg::checks_enabled && ({pins.PIX, pins.DE, pins.HSYNC, pins.VSYNC, pins.PCLK, pins.RING_OUT} !== '0))
      fail("outputs not 0 one nanosecond after RST_N fell");
  endfunction

  // display checker, sampling at each PCLK rise as the panel does
  timing_t active_timing;
  bit display_locked = 1'b0;
  bit first_frame = 1'b1;
  int display_h = 0;
  int display_v = 0;
  int de_low_run = 0;
  bit hsync_previous = 1'b0;
  realtime core_release_ns = 0.0;
  bit frame_shows_target = 1'b0;
  realtime active_changes[$];
  bit active_levels[$];
  int line_events = 0;
  int frame_events = 0;

  int display_errors = 0;
  int pixels_checked = 0;
  int scan_latency_min = 1000;
  int scan_latency_max = -1;
  int scan_latency_samples = 0;
  bit measure_scanout = 1'b0;

  function void display_fail(input string text);
    display_errors++;
    fail(text);
  endfunction

  function int line_length(input timing_t timing);
    return timing.h_active + timing.h_blank;
  endfunction

  function timing_t timing_at_start(input realtime now, output bit known);
    known = 1'b1;
    if (now - cycles(DECISION_LEAD) >= timing_settle)
      return timing_after;
    if (now < timing_write_first)
      return timing_before;
    known = 1'b0;
    return timing_after;
  endfunction

  function void record_active(input realtime now, input bit level);
    active_changes.push_back(now);
    active_levels.push_back(level);
  endfunction

  function void frame_start(input realtime now);
    bit known;
    timing_t timing;
    timing = timing_at_start(now, known);
    if (!known) begin
      note("frame start too close to a timing write, display check resumes at the next frame");
      display_locked = 1'b0;
      de_low_run = 0;
      return;
    end
    active_timing = timing;
    consume_requests(now);
    frame_starts++;
    frame_start_times.push_back(now);
    irq_event(IRQ_FRAME_START, now - cycles(DECISION_LEAD));
    record_active(now, 1'b1);
    frame_shows_target = et_target_armed && et_target_request <= now;
    display_h = 0;
    display_v = 0;
    display_locked = 1'b1;
    first_frame = 1'b0;
    frame_events++;
  endfunction

  function void check_pixel(input realtime now, input bit [15:0] pixel);
    int shown;
    int index;
    int lane;
    bit ok;
    pixels_checked++;
    shown = valid_shown(now);
    if (shown == 0) begin
      if (pixel !== 16'h0000)
        display_fail($sformatf("pixel %0d,%0d is %h while the frame is not valid", display_h, display_v, pixel));
      return;
    end
    index = store_index(display_h, display_v);
    lane = display_h % 4;
    if (frame_shows_target && target_lanes[index][lane])
      ok = target_value[index][16 * lane +: 16] == pixel;
    else
      ok = store_pixel_ok(display_h, display_v, now, cycles(STORE_WINDOW), pixel);
    if (!ok && shown == 2 && pixel == 16'h0000)
      ok = 1'b1;
    if (!ok)
      display_fail($sformatf("pixel %0d,%0d is %h, expected %h%s", display_h, display_v, pixel,
                             (frame_shows_target && target_lanes[index][lane]) ? target_value[index][16 * lane +: 16] :
                             store_pixel(display_h, display_v), frame_shows_target ? " (trailing frame)" : ""));

    // scanout latency: the pad register loads two edges after the PCLK rise before this sample, and
    // the read address register loads two edges before the macro read edge that the model logs, so
    // the latency is the edges from the read edge to the pad load plus two
    if (measure_scanout && lane == 0 && last_read_ns.exists(index)) begin
      realtime load_ns;
      int edges;
      load_ns = now - 6.0 * clk_period;
      if (load_ns - last_read_ns[index] < cycles(64)) begin
        edges = $rtoi((load_ns - last_read_ns[index]) / clk_period + 0.5) + 2;
        scan_latency_samples++;
        if (edges < scan_latency_min)
          scan_latency_min = edges;
        if (edges > scan_latency_max)
          scan_latency_max = edges;
      end
    end
  endfunction

  function void display_sample();
    realtime now;
    bit de_now;
    bit hsync_now;
    bit vsync_now;
    bit [15:0] pixel_now;
    int lines_done;
    bit minimum_done;
    bit longest_done;
    bit expect_de;
    bit expect_hsync;
    bit expect_vsync;
    begin
      now = $realtime;
      read_logs();
      if (!tb_pkg::checks_enabled || !pins.RST_N || test_mode_active)
        return;
      de_now = pins.DE;
      hsync_now = pins.HSYNC;
      vsync_now = pins.VSYNC;
      pixel_now = pins.PIX;
      if (!de_now && pixel_now !== 16'h0000)
        display_fail($sformatf("PIX %h while DE is low", pixel_now));

      // after a reset the timing starts at the first blank line with the reset values, so the
      // first HSYNC fixes the position; after a timing write too close to a frame start the next
      // frame start does, seen as DE rising after more than a line of blank
      if (!display_locked) begin
        if (first_frame && hsync_now && !hsync_previous && !de_now) begin
          active_timing = default_timing();
          display_h = active_timing.h_active + active_timing.h_sync_start;
          display_v = active_timing.v_active;
          display_locked = 1'b1;
          first_frame = 1'b0;
        end else if (!first_frame && de_now && de_low_run > line_length(timing_before) &&
                     de_low_run > line_length(timing_after)) begin
          frame_start(now);
        end else begin
          if (first_frame && de_now)
            display_fail("DE high before the first HSYNC after a reset");
          de_low_run = de_now ? 0 : de_low_run + 1;
          hsync_previous = hsync_now;
          return;
        end
      end else begin
        display_h++;
        if (display_h == line_length(active_timing)) begin
          display_h = 0;
          lines_done = display_v + 1;
          minimum_done = frame_start_rule(active_timing, lines_done) >= 1;
          longest_done = frame_start_rule(active_timing, lines_done) == 2;
          if (lines_done == active_timing.v_active)
            record_active(now, 1'b0);
          if (de_now) begin
            if (lines_done >= active_timing.v_active && !(minimum_done && (request_possible(now) || longest_done)))
              display_fail($sformatf("frame started after %0d lines without a request", lines_done));
            if (lines_done >= active_timing.v_active)
              frame_start(now);
            else
              display_v = lines_done;
          end else begin
            if (minimum_done && longest_done)
              display_fail($sformatf("no frame start after %0d lines (longest interval)", lines_done));
            else if (minimum_done && request_certain(now))
              display_fail($sformatf("no frame start after %0d lines with a request pending", lines_done));
            display_v = lines_done;
          end
          line_events++;
        end
        if (!display_locked) begin
          hsync_previous = hsync_now;
          return;
        end
      end

      hsync_previous = hsync_now;
      {expect_de, expect_hsync, expect_vsync} = panel_controls(active_timing, display_h, display_v);
      if (de_now !== expect_de)
        display_fail($sformatf("DE %b at pixel %0d of line %0d", de_now, display_h, display_v));
      if (hsync_now !== expect_hsync)
        display_fail($sformatf("HSYNC %b at pixel %0d of line %0d", hsync_now, display_h, display_v));
      if (vsync_now !== expect_vsync)
        display_fail($sformatf("VSYNC %b at pixel %0d of line %0d", vsync_now, display_h, display_v));
      if (de_now && expect_de)
        check_pixel(now, pixel_now);
    end
  endfunction

  // state of the display at a given time: 0 blank, 1 active, 2 near a change
  function int active_at(input realtime when);
    int level;
    level = 0;
    foreach (active_changes[i]) begin
      if (active_changes[i] > when - RING_SETTLE_NS && active_changes[i] < when + cycles(DECISION_LEAD))
        return 2;
      if (active_changes[i] <= when)
        level = active_levels[i];
    end
    return level;
  endfunction

  // common steps
  task wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task wait_clk(input int count);
    #(count * clk_period);
  endtask

  task wait_rclk(input int count);
    #(count * RCLK_PERIOD);
  endtask

  function int queue_update(input update_t update);
    int id;
    id = send_update(update);
    link_go();
    return id;
  endfunction

  function update_t rectangle(input int x, input int y, input int width, input int height,
                              input int pattern);
    update_t update;
    update = default_update();
    update.x = x;
    update.y = y;
    update.width = width;
    update.height = height;
    update.pattern = pattern;
    return update;
  endfunction

  function int queue_rectangle(input int x, input int y, input int width, input int height,
                               input int pattern);
    return queue_update(rectangle(x, y, width, height, pattern));
  endfunction

  task wait_link_idle();
    link_go();
    while (link_stream.size() > 0 || lock_drop_cycles > 0)
      #(10.0 * LCLK_PERIOD);
    #(3.0 * LCLK_PERIOD);
  endtask

  task wait_writes_done();
    wait_link_idle();
    wait_clk(250);
    read_logs();
    if (write_check_enable && expected_writes_pending()) begin
      for (int band = 0; band < tb_pkg::BANDS; band++)
        if (expected_writes[band].size() > 0)
          fail($sformatf("macro %0d: %0d words never written, first word %0d", band, expected_writes[band].size(),
                         expected_writes[band][0].address));
      flush_expected_writes();
    end
  endtask

  task wait_words(input int id, input int count);
    link_go();
    while (!words_seen.exists(id) || words_seen[id] < count)
      #(10.0 * LCLK_PERIOD);
  endtask

  task wait_frames(input int count);
    int target;
    target = frame_events + count;
    while (frame_events < target)
      #(500.0);
  endtask

  task wait_lines(input int count);
    int target;
    target = line_events + count;
    while (line_events < target)
      #(RCLK_PERIOD);
  endtask

  task wait_line(input int line);
    do
      wait_lines(1);
    while (display_v != line);
  endtask

  // the whole active part of the current frame has been shown
  task wait_active_shown();
    wait_frames(1);
    while (display_locked && display_v < active_timing.v_active)
      wait_lines(1);
  endtask

  task stop_lclk_after(input int cycles_after);
    link_auto_sleep = 1'b0;
    while ($realtime < last_symbol_ns + (cycles_after - 3) * LCLK_PERIOD)
      #(LCLK_PERIOD);
    while ($realtime < last_symbol_ns + cycles_after * LCLK_PERIOD - 1.0)
      @(link_cycle);
    lclk_running = 1'b0;
    #6.0;
  endtask

  function void link_truncate();
    link_stream.delete();
  endfunction

  task write_timing(input timing_t timing, input bit verify = 1'b1);
    timing_t previous;
    previous = timing_after;
    timing_before = timing_after;
    timing_write_first = $realtime;
    if (timing.h_active != previous.h_active) ring_write(REG_H_ACTIVE, timing.h_active);
    if (timing.h_blank != previous.h_blank) ring_write(REG_H_BLANK, timing.h_blank);
    if (timing.h_sync_start != previous.h_sync_start) ring_write(REG_H_SYNC_START, timing.h_sync_start);
    if (timing.h_sync_width != previous.h_sync_width) ring_write(REG_H_SYNC_WIDTH, timing.h_sync_width);
    if (timing.v_active != previous.v_active) ring_write(REG_V_ACTIVE, timing.v_active);
    if (timing.v_blank_min != previous.v_blank_min) ring_write(REG_V_BLANK_MIN, timing.v_blank_min);
    if (timing.v_sync_start != previous.v_sync_start) ring_write(REG_V_SYNC_START, timing.v_sync_start);
    if (timing.v_sync_width != previous.v_sync_width) ring_write(REG_V_SYNC_WIDTH, timing.v_sync_width);
    if (timing.longest != previous.longest) ring_write(REG_LONGEST, timing.longest);
    timing_after = timing;
    timing_settle = $realtime + 16.0 * RCLK_PERIOD;
    if (verify) begin
      expect_register(REG_H_ACTIVE, timing.h_active, "H_ACTIVE");
      expect_register(REG_H_BLANK, timing.h_blank, "H_BLANK");
      expect_register(REG_H_SYNC_START, timing.h_sync_start, "H_SYNC_START");
      expect_register(REG_H_SYNC_WIDTH, timing.h_sync_width, "H_SYNC_WIDTH");
      expect_register(REG_V_ACTIVE, timing.v_active, "V_ACTIVE");
      expect_register(REG_V_BLANK_MIN, timing.v_blank_min, "V_BLANK_MIN");
      expect_register(REG_V_SYNC_START, timing.v_sync_start, "V_SYNC_START");
      expect_register(REG_V_SYNC_WIDTH, timing.v_sync_width, "V_SYNC_WIDTH");
      expect_register(REG_LONGEST, timing.longest, "LONGEST_INTERVAL");
    end
  endtask

  function void forget_display();
    display_locked = 1'b0;
    first_frame = 1'b1;
    de_low_run = 0;
    hsync_previous = 1'b0;
    frame_shows_target = 1'b0;
  endfunction

  task set_reset_pin(input bit level);
    pins.reset_level = level;
    while (pins.RST_N !== level)
      #1.0;
  endtask

  task set_test_pin(input bit level);
    pins.test_level = level;
    while (pins.TEST_MODE !== level)
      #1.0;
  endtask

  // RST_N held low for a while, at a time that is on no clock edge
  task chip_reset(input real low_ns = 230.0, input bit link_asleep = 1'b0);
    bit checking;
    checking = write_check_enable;
    read_logs();
    write_check_enable = 1'b0;
    set_reset_pin(1'b0);
    if (test_mode_active) begin
      #(low_ns / 2.0);
      set_test_pin(1'b0);
      test_mode_active = 1'b0;
    end
    set_valid(0, $realtime, $realtime);
    disrupt_kind = DISRUPT_RESET;
    disrupt_start_min = $realtime;
    disrupt_start_max = $realtime;
    disrupt_end_min = 1.0e12;
    disrupt_end_max = 1.0e12;
    core_reset_requested = 1'b0;
    bist_running = 1'b0;
    link_truncate();
    ring_queue.delete();
    forget_display();
    #(low_ns);
    model_reset_core();
    model_reset_ring();
    timing_before = default_timing();
    timing_after = default_timing();
    timing_write_first = -1.0e9;
    timing_settle = -1.0e9;
    scramble_enable = 1'b1;
    read_logs();
    flush_expected_writes();
    write_check_enable = checking;
    if (!link_asleep)
      link_go();
    set_reset_pin(1'b1);
    core_release_ns = $realtime;
    disrupt_end_min = $realtime;
    disrupt_end_max = $realtime;
    disrupt_end_slack = (LINK_FIRST_EDGE - 1) * LCLK_PERIOD;
    frame_start_times.delete();
    active_changes.delete();
    active_levels.delete();
  endtask

  // chip reset from time zero, then a first setup over the ring
  task power_up(input timing_t timing, input bit enable_irq = 1'b1);
    #40.3;
    tb_pkg::checks_enabled = 1'b1;
    #200.0;
    model_reset_core();
    disrupt_kind = DISRUPT_RESET;
    disrupt_start_min = 0.0;
    disrupt_start_max = 0.0;
    set_reset_pin(1'b1);
    core_release_ns = $realtime;
    disrupt_end_min = $realtime;
    disrupt_end_max = $realtime;
    disrupt_end_slack = (LINK_FIRST_EDGE - 1) * LCLK_PERIOD;
    wait_rclk(3);
    push_symbol(SYMBOL_SR);
    link_go();
    if (enable_irq)
      ring_write(REG_IRQ_ENABLE, 16'h001F);
    write_timing(timing, 1'b0);
  endtask

  // ring write that disrupts the core
  task disruption_write(input bit [7:0] address, input bit [15:0] data, input int kind,
                        input real latest_cycles);
    int id;
    realtime write_ns;
    read_logs();
    id = ring_enqueue(1'b1, address, data);
    while (ring_frames[id].start_ns == 0.0)
      #(RCLK_PERIOD);
    write_ns = ring_frames[id].start_ns + 27.0 * RCLK_PERIOD;
    disrupt_kind = kind;
    disrupt_start_min = write_ns;
    disrupt_start_max = write_ns + 16.0 * RCLK_PERIOD + cycles(latest_cycles);
    disrupt_end_min = 1.0e12;
    disrupt_end_max = 1.0e12;
    set_valid(0, disrupt_start_min, disrupt_start_max);
    ring_wait(id);
    ring_written(id);
  endtask

  // core soft reset. LOST_WORDS restarts at the PCLK fall that applied it, and words captured just
  // before that fall may also be emptied from the FIFO uncounted.
  // ring write timed to land on an active pixel
  task wait_write_in_active();
    realtime write_ns;
    int pixels;
    int column;
    int line;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      @(rclk_edge);
      if (!display_locked || ring_queue.size() != 0)
        continue;
      write_ns = ring_edge_ns + 29.0 * RCLK_PERIOD;
      pixels = $rtoi((write_ns - pclk_rise_ns) / cycles(8));
      column = (display_h + pixels) % line_length(active_timing);
      line = display_v + (display_h + pixels) / line_length(active_timing);
      if (line < active_timing.v_active - 1 && column >= 2 && column < active_timing.h_active / 2)
        return;
    end
    fail("bench: no ring write found that lands in an active line");
  endtask

  task core_reset_hold(input bit [15:0] control = 16'h0001, input bit in_active = 1'b0);
    realtime limit;
    if (in_active)
      wait_write_in_active();
    core_reset_requested = 1'b1;
    release_write_ns = 0.0;
    logged_capture.delete();
    word_logging = 1'b1;
    disruption_write(REG_CTRL, control, DISRUPT_RESET, 16.0);
    limit = disrupt_start_max + cycles(16);
    while (!pclk_held && $realtime < limit)
      #(RCLK_PERIOD);
    if (!pclk_held)
      fail("PCLK still running after CORE_RESET was set");
    read_logs();
    word_logging = 1'b0;
    disrupt_start_min = core_reset_applied_ns;
    disrupt_start_max = core_reset_applied_ns;
    model_reset_core();
    foreach (logged_capture[i]) begin
      case (entry_phase(logged_capture[i]))
        1: model_lost_max++;
        2: begin
          model_lost_min++;
          model_lost_max++;
        end
        default: ;
      endcase
    end
    irq_maybe_ns[IRQ_LINK_ERROR] = $realtime;
    frame_start_times.delete();
    active_changes.delete();
    active_levels.delete();
    forget_display();

    // a memory test cut short leaves the macros neither all zero nor as they were
    if (bist_running && !bist_cleared)
      store_forget();
    bist_running = 1'b0;
  endtask

  realtime release_write_ns = 0.0;

  // release seen at the first PCLK rise after the hold
  function void core_released();
    core_release_ns = $realtime - cycles(4);
    disrupt_end_min = core_release_ns;
    disrupt_end_max = core_release_ns;
    disrupt_end_slack = 0.0;
    core_reset_requested = 1'b0;
    foreach (deferred_updates[i])
      update_completed(deferred_updates[i], deferred_times[i]);
    deferred_updates.delete();
    deferred_times.delete();
    if (model_lost_min > 0)
      irq_event(IRQ_LINK_ERROR, core_release_ns + 2000.0);
  endfunction

  task core_reset_release(input bit [15:0] control = 16'h0000);
    int id;
    realtime limit;
    release_write_ns = 0.0;
    id = ring_enqueue(1'b1, REG_CTRL, control);
    while (ring_frames[id].start_ns == 0.0)
      #(RCLK_PERIOD);
    release_write_ns = ring_frames[id].start_ns + 27.0 * RCLK_PERIOD;
    disrupt_end_min = release_write_ns;
    ring_wait(id);
    ring_written(id);
    limit = release_write_ns + 16.0 * RCLK_PERIOD + cycles(24);
    while (core_reset_requested && $realtime < limit)
      #(clk_period);
    if (core_reset_requested) begin
      fail("PCLK did not restart after CORE_RESET was cleared");
      core_released();
    end
  endtask

  // memory test
  task bist_start();
    tb_pkg::clear_bist_record();
    bist_running = 1'b1;
    bist_cleared = 1'b0;
    disruption_write(REG_BIST_CTRL, 16'h0001, DISRUPT_BIST, 64.0);
    model_bist_status = 16'h0002;
    model_bist_fail = 16'h0000;
  endtask

  task bist_wait(output int duration, input int pass_mask = 10'h3FF);
    bit [15:0] data;
    realtime value_ns;
    realtime limit;
    limit = $realtime + cycles(43000) + 32.0 * RCLK_PERIOD;
    do begin
      wait_ns(10000.0);
      ring_read(REG_BIST_STATUS, data, value_ns);
    end while (!data[0] && $realtime < limit);
    if (!data[0])
      fail("BIST_STATUS.DONE not set within 43,000 cycles");
    if (!bist_cleared)
      bist_clear_store();
    bist_running = 1'b0;
    irq_event(IRQ_BIST_DONE, tb_pkg::bist_last_fall_ns);
    duration = $rtoi((tb_pkg::bist_last_fall_ns - tb_pkg::bist_first_rise_ns) / clk_period + 0.5) + 3;
    for (int band = 0; band < tb_pkg::BANDS; band++) begin
      if (tb_pkg::march_completed[band] != 1)
        fail($sformatf("macro %0d: March C- ran %0d times", band, tb_pkg::march_completed[band]));
      if (tb_pkg::march_errors[band] != 0)
        fail($sformatf("macro %0d: %0d BIST accesses out of the March C- order", band, tb_pkg::march_errors[band]));
      if (tb_pkg::march_operations[band] != 20480)
        fail($sformatf("macro %0d: %0d BIST operations, expected 20480", band, tb_pkg::march_operations[band]));
    end
    if (tb_pkg::bist_enabled_count != 0)
      fail("A_BIST_EN still high after MBIST");
    model_bist_status = (pass_mask == 10'h3FF) ? 16'h0001 : 16'h0005;
    model_bist_fail = {6'd0, ~pass_mask[9:0]};
    expect_register(REG_BIST_STATUS, model_bist_status, "BIST_STATUS at the end");
    expect_register(REG_BIST_FAIL, model_bist_fail, "BIST_FAIL");
  endtask

  function int saturated(input int count);
    return (count > 16'hFFFF) ? 16'hFFFF : count;
  endfunction

  // counters and CRCs against the model
  task check_counters(input string where);
    bit [15:0] data;
    realtime value_ns;
    int lowest;
    int highest;
    if (model_crc_known) begin
      bit [7:0] crc_address[3];
      crc_address = '{REG_CRC_R, REG_CRC_G, REG_CRC_B};
      for (int colour = 0; colour < 3; colour++) begin
        ring_read(crc_address[colour], data, value_ns);
        if (data !== model_crc[colour] && !(model_crc_either && data === model_crc_alternative[colour]))
          fail($sformatf("%s CRC register %02h reads %04h, expected %04h%s", where, crc_address[colour], data,
                         model_crc[colour], model_crc_either ? $sformatf(" or %04h", model_crc_alternative[colour]) : ""));
      end
    end
    expect_range(REG_UPDATE_COUNT, model_update_count, model_update_count + model_update_extra,
                 {where, " UPDATE_COUNT"});
    expect_register(REG_ECC_CORRECTED, model_ecc_corrected, {where, " ECC_CORRECTED"});
    expect_register(REG_HEADER_ERRORS, model_header_errors, {where, " HEADER_ERRORS"});
    expect_range(REG_FRAMING_ERRORS, model_framing_errors, model_framing_errors + model_framing_extra,
                 {where, " FRAMING_ERRORS"});
    expect_range(REG_LOST_WORDS, saturated(model_lost_min), saturated(model_lost_max), {where, " LOST_WORDS"});
    expect_range(REG_CLIPPED, model_clipped, model_clipped + model_clipped_extra, {where, " CLIPPED"});
    ring_read(REG_FRAME_COUNT, data, value_ns);
    wait_ns(cycles(DECISION_LEAD) + 100.0);
    lowest = frame_starts - frame_starts_between(value_ns - RING_SETTLE_NS, 1.0e12);
    highest = frame_starts - frame_starts_between(value_ns + cycles(DECISION_LEAD), 1.0e12);
    if (data < lowest || data > highest)
      fail($sformatf("%s FRAME_COUNT reads %0d, expected %0d to %0d", where, data, lowest, highest));
  endtask

  // interrupt status against the model, and the IRQ pin against the status
  task check_irq(input string where);
    bit [15:0] data;
    realtime value_ns;
    bit irq_seen;
    ring_read(REG_IRQ_STATUS, data, value_ns);
    for (int irq_bit = 0; irq_bit < 5; irq_bit++) begin
      realtime event_ns;
      realtime clear_ns;
      event_ns = irq_event_ns[irq_bit];
      clear_ns = irq_clear_ns[irq_bit];
      if (event_ns >= clear_ns && event_ns + RING_SETTLE_NS <= value_ns && !data[irq_bit])
        fail($sformatf("%s IRQ_STATUS bit %0d clear after its event", where, irq_bit));
      if (event_ns + RING_SETTLE_NS < clear_ns && irq_maybe_ns[irq_bit] + RING_SETTLE_NS < clear_ns &&
          clear_ns < value_ns && data[irq_bit])
        fail($sformatf("%s IRQ_STATUS bit %0d set with no event", where, irq_bit));
    end
    if (data[15:5] != 0)
      fail($sformatf("%s IRQ_STATUS unused bits %04h", where, data));
    irq_seen = 1'b0;
    foreach (irq_history[i])
      if (irq_history[i] == |(data[4:0] & ring_register[REG_IRQ_ENABLE][4:0]))
        irq_seen = 1'b1;
    if (!irq_seen)
      fail($sformatf("%s IRQ pin disagrees with IRQ_STATUS %04h and IRQ_ENABLE %04h", where, data,
                     ring_register[REG_IRQ_ENABLE]));
  endtask

  task clear_irq();
    ring_write(REG_IRQ_STATUS, 16'h001F);
  endtask

  task check_status(input string where, input int bist_busy = 0, input int pending = 2);
    bit [15:0] data;
    realtime value_ns;
    int active;
    ring_read(REG_STATUS, data, value_ns);
    if (valid_state != 2 && value_ns > valid_change_max + RING_SETTLE_NS && data[0] != valid_state[0])
      fail($sformatf("%s STATUS.FRAME_VALID %b, expected %b", where, data[0], valid_state[0]));
    if (bist_busy != 2 && data[1] != bist_busy[0])
      fail($sformatf("%s STATUS.BIST_BUSY %b", where, data[1]));
    active = active_at(value_ns);
    if (display_locked && active != 2 && data[2] != active[0])
      fail($sformatf("%s STATUS.ACTIVE %b, expected %b", where, data[2], active[0]));
    if (pending != 2 && data[3] != pending[0])
      fail($sformatf("%s STATUS.PENDING %b, expected %b", where, data[3], pending[0]));
    if (data[15:4] != 0)
      fail($sformatf("%s STATUS unused bits %04h", where, data));
  endtask

  task check_all_status(input string where);
    check_counters(where);
    check_status(where);
    check_irq(where);
    expect_register(REG_BIST_STATUS, model_bist_status, {where, " BIST_STATUS"});
    expect_register(REG_BIST_FAIL, model_bist_fail, {where, " BIST_FAIL"});
    expect_register(REG_CHIP_ID, 16'h7C01, {where, " CHIP_ID"});
  endtask

  task check_crc(input int id, input string where);
    expect_register(REG_CRC_R, updates[id].crc_red, {where, " CRC_R"});
    expect_register(REG_CRC_G, updates[id].crc_green, {where, " CRC_G"});
    expect_register(REG_CRC_B, updates[id].crc_blue, {where, " CRC_B"});
  endtask

  // a whole frame at the start of a run, shown once
  task fill_frame(input int pattern);
    update_t update;
    update = default_update();
    update.pattern = pattern;
    void'(queue_update(update));
    wait_writes_done();
    wait_active_shown();
  endtask

  // 1: sustained whole-frame update at the full link rate
  task run_workload();
    timing_t timing;
    update_t update;
    int id;

    timing = make_timing(320, 16, 240, 1, 1000);
    timing.h_sync_start = 4;
    timing.h_sync_width = 8;
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    measure_latency = 1'b1;

    update = default_update();
    update.pattern = 11;
    id = queue_update(update);
    burst_update = id;
    wait_writes_done();
    measure_latency = 1'b0;

    // the completion starts a frame, which must show the whole update
    measure_scanout = 1'b1;
    pixels_checked = 0;
    wait_active_shown();
    measure_scanout = 1'b0;
    if (pixels_checked < 320 * 240)
      fail($sformatf("only %0d pixels checked", pixels_checked));
    check_all_status("workload");
    clear_irq();
    ring_write(REG_IRQ_ENABLE, 16'h0001);
    check_irq("workload after clearing");

    if (burst_words == 19200)
      $display("FIGURE burst_cycles_per_word %0.3f",
               (burst_last_write - burst_first_write) / clk_period / (burst_words - 1));
    else
      fail($sformatf("burst of %0d words measured", burst_words));
    if (latency_free_words > 0)
      $display("FIGURE update_latency_cycles %0d", latency_max_free);
    else
      fail("no uncontended word measured");
    note($sformatf({"update latency over %0d words: %0d cycles at most with no scanout read on the macro ",
                    "(%0d words), %0d over all"},
                   latency_words, latency_max_free, latency_free_words, latency_max_any));
    if (scan_latency_samples > 0) begin
      $display("FIGURE scanout_latency_cycles %0d", scan_latency_max);
      if (scan_latency_min != scan_latency_max)
        fail($sformatf("scanout latency varies from %0d to %0d edges", scan_latency_min, scan_latency_max));
    end else begin
      fail("no scanout read measured");
    end
  endtask

  // 2: memory test during traffic, a planted fault, and no frame-valid from an update held across it
  // MC4 and MC7: MBIST at every fourth CLK offset against the band 0 reads (all 32 would cost a
  // third of the time budget), with band 0 bursts across its start and end. The ring refreshes
  // the core's commands every third RCLK cycle, so writes keep to one residue of three.
  task bist_offset_sweep(input int expected_duration);
    timing_t wide;
    realtime reference;
    realtime write_ns;
    realtime phase;
    realtime fall_ns;
    realtime latency;
    realtime latency_min;
    realtime latency_max;
    int target_edge;
    int duration;
    int id;

    wide = make_timing(320, 16, 24, 1, 30);
    write_timing(wide);
    wait_frames(2);
    latency_min = 1.0e9;
    latency_max = -1.0e9;
    for (int offset = 0; offset < 32; offset += BIST_OFFSET_STEP) begin
      id = queue_rectangle(0, 0, 320, 24, 160 + offset);
      wait_words(id, 200);
      read_logs();
      reference = last_band_read_ns[0];
      target_edge = -1;
      for (int step = 1; step < 240 && target_edge < 0; step++) begin
        if ((ring_edges + step + 29) % 3 != 0)
          continue;
        write_ns = ring_edge_ns + (step + 29) * RCLK_PERIOD;
        phase = (write_ns - reference) / clk_period;
        phase = phase - 32.0 * $floor(phase / 32.0);
        if ($rtoi($floor(phase)) == offset && phase - $floor(phase) > 0.1 && phase - $floor(phase) < 0.9)
          target_edge = ring_edges + step;
      end
      if (target_edge < 0) begin
        fail($sformatf("bench: no RCLK edge for MBIST offset %0d", offset));
        continue;
      end
      while (ring_edges < target_edge)
        @(rclk_edge);
      write_ns = ring_edge_ns + 29.0 * RCLK_PERIOD;
      bist_start();
      if (disrupt_start_min != write_ns)
        fail("bench: MBIST command not written at the intended RCLK edge");
      while (tb_pkg::bist_rises == 0)
        #(RCLK_PERIOD);
      latency = tb_pkg::bist_first_rise_ns - write_ns;
      if (latency > 16.0 * RCLK_PERIOD + cycles(6))
        fail($sformatf("A_BIST_EN rose %0.0f ns after the MBIST command was written", latency));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;

      // bursts across the end and after it
      fall_ns = tb_pkg::bist_first_rise_ns + cycles(expected_duration - 3);
      wait_ns(fall_ns - 3000.0 - $realtime);
      void'(queue_rectangle(0, 4, 320, 6, 200 + offset));
      wait_ns(fall_ns + cycles(4) - $realtime);
      void'(queue_rectangle(0, 12, 320, 2, 240 + offset));
      bist_wait(duration);
      if (duration != expected_duration)
        fail($sformatf("MBIST took %0d cycles at offset %0d, %0d before", duration, offset, expected_duration));
      wait_writes_done();
    end

    // a changed handshake wait shows as a step of 8.5 cycles
    if (latency_max - latency_min > cycles(6))
      fail($sformatf("bench: MBIST start latency varies by %0.1f cycles over the sweep",
                     (latency_max - latency_min) / clk_period));
    check_all_status("after the MBIST offset sweep");
  endtask

  task run_mbist();
    timing_t timing;
    update_t update;
    int id;
    int duration;
    int duration_fault;
    bit [15:0] data;
    realtime value_ns;

    timing = make_timing(32, 16, 24, 2, 60);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    fill_frame(21);
    check_all_status("before MBIST");

    // MBIST while scanout runs and a whole-frame update streams in
    update = default_update();
    update.pattern = 22;
    id = queue_update(update);
    wait_words(id, 2000);
    bist_start();
    wait_rclk(32);
    check_status("MBIST running", 1);
    expect_register(REG_BIST_STATUS, 16'h0002, "BIST_STATUS while running");
    ring_write(REG_BIST_CTRL, 16'h0001);
    bist_wait(duration);
    $display("FIGURE mbist_cycles %0d", duration);
    note($sformatf("the engines ran from %0.1f ns to %0.1f ns", tb_pkg::bist_first_rise_ns, tb_pkg::bist_last_fall_ns));
    if (duration > MBIST_CYCLES_MAX)
      fail($sformatf("MBIST took %0d cycles, more than ten engines need", duration));
    note({"mbist_cycles counts from the first A_BIST_EN rise to the last fall, ",
          "plus the guard cycle before and the two after"});

    // the update cut by MBIST leaves the frame invalid
    wait_writes_done();
    if (model_lost_min == 0)
      fail("no words were lost to MBIST");
    wait_frames(2);
    check_counters("after MBIST");
    check_status("after MBIST");
    check_irq("after MBIST");
    if (valid_state != 0)
      fail("model expects a valid frame after MBIST");

    // planted fault during another burst, so that functional accesses meet the A_BIST_EN changes
    // at another phase
    id = queue_rectangle(0, 0, 320, 40, 24);
    wait_words(id, 700);
    tb_pkg::fault_macro = 6;
    tb_pkg::fault_address = 1234;
    tb_pkg::fault_bit = 37;
    tb_pkg::fault_value = 1'b1;
    bist_start();
    wait_ns(5000.0);
    expect_register(REG_BIST_STATUS, 16'h0002, "BIST_STATUS cleared by a new start");
    expect_register(REG_BIST_FAIL, 16'h0000, "BIST_FAIL cleared by a new start");
    bist_wait(duration_fault, 10'h3FF & ~(10'd1 << 6));
    tb_pkg::fault_macro = -1;
    if (duration_fault != duration)
      fail($sformatf("MBIST took %0d cycles during one burst and %0d during another", duration_fault, duration));
    wait_writes_done();
    check_irq("after the failing MBIST");

    // MC6: MBIST between the last pixel of a whole frame and its EU, which follows MBIST
    update = default_update();
    update.pattern = 25;
    update.hold_end = 1'b1;
    id = queue_update(update);
    wait_link_idle();
    bist_start();
    bist_wait(duration_fault);
    push_symbol(SYMBOL_EU, EVENT_COMPLETE, id);
    wait_writes_done();
    wait_ns(RING_SETTLE_NS);
    check_status("EU after MBIST");
    check_counters("EU after MBIST");
    check_crc(id, "EU after MBIST");

    // a whole frame sent after MBIST makes the frame valid again
    fill_frame(23);
    check_all_status("after refill");
    bist_offset_sweep(duration);

    // a core reset clears the MBIST results, and its release raises no BIST_DONE
    clear_irq();
    core_reset_hold();
    wait_rclk(16);
    expect_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS in core reset");
    expect_register(REG_BIST_FAIL, 16'h0000, "BIST_FAIL in core reset");
    core_reset_release();
    expect_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS right after core reset");
    wait_rclk(20);
    check_status("after core reset");
    expect_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS after core reset");
    expect_register(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after core reset");
    check_irq("after core reset");
  endtask

  // 3: the link sleeps 32 LCLK cycles after the last symbol and every status register is read
  task read_status_asleep(input string where);
    wait_rclk(4);
    check_counters(where);
    check_status(where);
    check_irq(where);
    expect_register(REG_BIST_STATUS, model_bist_status, {where, " BIST_STATUS"});
    expect_register(REG_BIST_FAIL, 16'h0000, {where, " BIST_FAIL"});
    expect_register(REG_CHIP_ID, 16'h7C01, {where, " CHIP_ID"});
    expect_register(REG_LINK_CTRL, ring_register[REG_LINK_CTRL], {where, " LINK_CTRL"});
    if (pins.LCLK !== 1'b0 || lclk_running)
      fail("LCLK ran during the reads");
  endtask

  task run_link_sleep();
    timing_t timing;
    update_t update;
    int id;

    timing = make_timing(48, 16, 48, 2, 60);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    link_auto_sleep = 1'b0;

    // an update, then sleep
    id = queue_rectangle(5, 30, 37, 13, 31);
    wait_link_idle();
    stop_lclk_after(32);
    read_status_asleep("asleep after an update");
    check_crc(id, "asleep after an update");

    // an uncorrectable header, then sleep
    update = rectangle(3, 3, 4, 0, 32);
    update.header_flip = 64'h0000_0000_0010_0100;
    void'(queue_update(update));
    wait_link_idle();
    stop_lclk_after(32);
    read_status_asleep("asleep after a header error");

    // an aborted update, then sleep
    update = rectangle(60, 40, 9, 5, 33);
    update.error = ERROR_EU_EARLY;
    update.error_line = 3;
    void'(queue_update(update));
    wait_link_idle();
    stop_lclk_after(32);
    read_status_asleep("asleep after a framing error");

    // link settings written while LCLK is stopped are taken up once it runs
    ring_write(REG_LINK_CTRL, 16'h0000);
    link_go();
    #(200.0 * LCLK_PERIOD);
    scramble_enable = 1'b0;
    id = queue_rectangle(100, 10, 20, 6, 34);
    wait_link_idle();
    stop_lclk_after(32);
    read_status_asleep("asleep after an unscrambled update");
    check_crc(id, "unscrambled update");
    ring_write(REG_LINK_CTRL, 16'h0001);
    link_go();
    #(200.0 * LCLK_PERIOD);
    scramble_enable = 1'b1;
    push_symbol(SYMBOL_SR);
    id = queue_rectangle(0, 47, 48, 1, 35);
    wait_writes_done();
    wait_frames(1);
    check_counters("link awake again");

    // RST_N while the link sleeps resets the FIFO's write side without LCLK
    stop_lclk_after(32);
    chip_reset(230.0, 1'b1);
    wait_rclk(RING_FIRST_EDGE);
    ring_write(REG_IRQ_ENABLE, 16'h001F);
    wait_ns(5000.0);
    read_logs();
    read_status_asleep("asleep after RST_N");
    link_go();
    #((LINK_FIRST_EDGE + 1) * LCLK_PERIOD);
    push_symbol(SYMBOL_SR);
    id = queue_rectangle(2, 40, 30, 2, 36);
    wait_writes_done();
    wait_ns(RING_SETTLE_NS);
    check_counters("link awake after RST_N");
    check_crc(id, "link awake after RST_N");
  endtask

  // configuration registers store only their field's width
  task check_register_widths(input string where);
    bit [7:0] address;
    for (int index = 0; index < 11; index++) begin
      address = REG_H_ACTIVE + index;
      ring_write(address, 16'hFFFF);
      expect_register(address, write_mask(address), $sformatf("%s register %02h written all ones", where, address));
    end
    ring_write(REG_IRQ_ENABLE, 16'hFFFF);
    expect_register(REG_IRQ_ENABLE, 16'h001F, {where, " IRQ_ENABLE written all ones"});
  endtask

  task restore_registers(input timing_t timing, input bit [15:0] irq_enable, input bit [15:0] et_margin);
    ring_write(REG_H_ACTIVE, timing.h_active);
    ring_write(REG_H_BLANK, timing.h_blank);
    ring_write(REG_H_SYNC_START, timing.h_sync_start);
    ring_write(REG_H_SYNC_WIDTH, timing.h_sync_width);
    ring_write(REG_V_ACTIVE, timing.v_active);
    ring_write(REG_V_BLANK_MIN, timing.v_blank_min);
    ring_write(REG_V_SYNC_START, timing.v_sync_start);
    ring_write(REG_V_SYNC_WIDTH, timing.v_sync_width);
    ring_write(REG_LONGEST, timing.longest);
    ring_write(REG_ET_MARGIN, et_margin);
    ring_write(REG_LINK_CTRL, 16'h0001);
    ring_write(REG_IRQ_ENABLE, irq_enable);
    for (int address = REG_CTRL; address <= REG_LINK_CTRL; address++)
      if (address != REG_IRQ_STATUS)
        expect_register(address, ring_register[address], "register restored");
  endtask

  // one-pixel updates starting right after each PCLK fall where the release can come
  realtime probe_starts[$];

  task release_probe(input int round);
    update_t update;
    int fall_edge;
    realtime fall_ns;
    int capture_edge;
    int candidate;
    while (release_write_ns == 0.0)
      #(RCLK_PERIOD);
    fall_edge = clk_rises + 1;
    while ((fall_edge - pclk_fall_edge) % 8 != 0)
      fall_edge++;
    candidate = 0;
    forever begin
      fall_ns = clk_rise_ns + (fall_edge - clk_rises) * clk_period;
      if (fall_ns > release_write_ns + 16.0 * RCLK_PERIOD)
        break;
      if (fall_ns > release_write_ns) begin
        capture_edge = link_edges + $rtoi($floor((fall_ns - link_edge_ns) / LCLK_PERIOD)) + 1;
        if (capture_edge - link_edges < 2)
          fail("bench: release probe scheduled too late");
        while (link_edges < capture_edge - 2)
          @(link_cycle);
        update = rectangle(64 + 4 * round + (candidate % 4), 2 + candidate / 4, 1, 1, 150 + 20 * round + candidate);
        void'(send_update(update));
        probe_starts.push_back(link_edge_ns + 2.0 * LCLK_PERIOD);
        candidate++;
      end
      fall_edge += 8;
    end
  endtask

  // RCLK edge, at or after a given one, that comes while CLK is low and clear of both CLK edges.
  // A CLK period that divides the RCLK period puts every edge at one phase, so then the first edge
  // is taken as it comes.
  function int edge_in_clk_low(input int earliest);
    realtime phase;
    for (int edge_index = earliest; edge_index < earliest + 2000; edge_index++) begin
      phase = ring_edge_ns_at(edge_index) - clk_rise_ns;
      phase -= clk_period * $floor(phase / clk_period);
      if (phase > clk_period / 2.0 + 0.25 && phase < clk_period - 0.25)
        return edge_index;
    end
    note("no RCLK edge comes while CLK is low at this CLK period");
    return earliest;
  endfunction

  function realtime after_clk_fall(input realtime when);
    realtime phase;
    phase = when - clk_rise_ns;
    return phase - clk_period * $floor(phase / clk_period) - clk_period / 2.0;
  endfunction

  // CORE_RESET written at an RCLK edge between CLK edges while a full-rate burst streams in. The
  // burst is queued a set time ahead of the write, so its position at the write changes each trial.
  task core_reset_in_burst(input int trial);
    realtime lead;
    realtime write_ns;
    int edge_index;
    int frame;
    string where;

    where = $sformatf("core reset %0d in a burst", trial);
    lead = 3000.0 + 530.0 * trial;
    edge_index = edge_in_clk_low(ring_edges + $rtoi(lead / RCLK_PERIOD) + 2);
    write_ns = ring_edge_ns_at(edge_index);
    wait_ns(write_ns - lead - $realtime);
    void'(queue_rectangle(0, 0, 320, 12, 160 + trial));

    while (ring_edges < edge_index - 29)
      @(rclk_edge);
    frame = ring_frames.size();
    core_reset_hold();
    if (ring_frames[frame].write_ns != write_ns)
      fail("bench: CORE_RESET not written at the intended RCLK edge");
    note($sformatf("%s written %0.2f ns after a CLK fall, %0.2f us after the burst was queued", where,
                   after_clk_fall(write_ns), lead / 1000.0));
    core_reset_release();

    // the burst ends after the release, then an update of its own
    void'(queue_rectangle(4 * trial, 20, 6, 3, 170 + trial));
    wait_writes_done();
    check_counters(where);
    check_status(where);
  endtask

  // an update whose SS is captured five RCLK cycles after CORE_RESET is written; the core is
  // released about 300 LCLK cycles after that SS. LCLK runs until after the release, because the
  // count of words dropped in reset can only be written once the FIFO opens again.
  task update_in_core_reset(input update_t update, output int id);
    int frame;
    id = -1;
    frame = ring_frames.size();
    link_auto_sleep = 1'b0;
    fork
      core_reset_hold();
      begin
        while (ring_frames.size() <= frame || ring_frames[frame].write_ns == 0.0)
          #(RCLK_PERIOD);
        wait_ns(ring_frames[frame].write_ns + 5.0 * RCLK_PERIOD - $realtime);
        id = queue_update(update);
      end
    join
    while (!packet_time.exists(id))
      #(LCLK_PERIOD);
    if (packet_time[id] <= core_reset_applied_ns)
      fail("bench: packet start captured before the core reset was applied");
    wait_ns(packet_time[id] + 300.0 * LCLK_PERIOD - $realtime);
    core_reset_release();
    link_go();
    link_auto_sleep = 1'b1;
  endtask

  // 4: core soft reset in mid-burst, an update held across the release, updates right after releases,
  // and core resets during MBIST
  task run_core_reset();
    timing_t timing;
    update_t update;
    int id;
    int held;
    int first_after;

    timing = make_timing(32, 16, 24, 2, 60);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    fill_frame(41);
    check_irq("before core reset");

    // held update: words lost, no completion, CRCs loaded
    update = rectangle(0, 0, 320, 120, 42);
    held = queue_update(update);
    wait_words(held, 1500);
    core_reset_hold(16'h0001, 1'b1);
    if (east_before_reset == 0)
      fail("bench: the core reset did not meet an active pixel");
    wait_rclk(16);
    expect_register(REG_UPDATE_COUNT, 16'h0000, "UPDATE_COUNT in core reset");
    expect_register(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT in core reset");
    expect_register(REG_CRC_R, 16'h0000, "CRC_R in core reset");
    check_status("in core reset");
    check_irq("in core reset");
    expect_register(REG_IRQ_ENABLE, 16'h001F, "IRQ_ENABLE in core reset");
    ring_write(REG_BIST_CTRL, 16'h0001);
    ring_write(REG_CTRL, 16'h0009);
    expect_register(REG_CTRL, 16'h0001, "CTRL after COUNT_CLEAR in core reset");
    core_reset_release();
    wait_writes_done();
    wait_ns(RING_SETTLE_NS);
    check_all_status("after an update held across a core reset");
    check_crc(held, "update held across a core reset");
    if (tb_pkg::bist_rises != 0)
      fail("MBIST started by a write while the core was held in reset");

    // core resets between CLK edges at several burst positions
    for (int trial = 0; trial < 6; trial++)
      core_reset_in_burst(trial);

    // update whose SS is captured in core reset
    clear_irq();
    update_in_core_reset(rectangle(0, 100, 320, 30, 44), id);
    wait_link_idle();
    wait_rclk(40);
    check_crc(id, "update started in core reset");
    expect_register(REG_UPDATE_COUNT, 16'h0000, "UPDATE_COUNT after an update started in core reset");
    expect_register(REG_FRAMING_ERRORS, 16'h0000, "FRAMING_ERRORS after an update started in core reset");
    expect_register(REG_LOST_WORDS, updates[id].words, "LOST_WORDS after an update started in core reset");
    check_status("update started in core reset", 0, 0);
    check_counters("update started in core reset");
    check_irq("update started in core reset");

    // the same with pixels clipped at the right edge
    update_in_core_reset(rectangle(160, 120, 200, 30, 45), id);
    wait_link_idle();
    wait_rclk(40);
    check_crc(id, "clipped update started in core reset");
    expect_register(REG_CLIPPED, 16'd1, "CLIPPED after a clipped update started in core reset");
    check_status("clipped update started in core reset", 0, 0);
    check_counters("clipped update started in core reset");

    // a clipped update that ends before the release
    update_in_core_reset(rectangle(312, 232, 16, 12, 46), id);
    if (last_symbol_ns >= core_release_ns)
      fail("bench: update meant to end in core reset ended after the release");
    wait_rclk(40);
    expect_register(REG_CRC_R, 16'h0000, "CRC_R after an update that ended in core reset");
    expect_register(REG_CRC_G, 16'h0000, "CRC_G after an update that ended in core reset");
    expect_register(REG_CRC_B, 16'h0000, "CRC_B after an update that ended in core reset");
    expect_register(REG_CLIPPED, 16'h0000, "CLIPPED after an update that ended in core reset");
    check_status("update ended in core reset", 0, 0);
    check_counters("update ended in core reset");
    check_irq("update ended in core reset");

    // a whole frame after the release makes the frame valid
    update = default_update();
    update.pattern = 43;
    void'(queue_update(update));
    wait_writes_done();
    wait_active_shown();
    check_all_status("after core reset");

    // more resets, probed after each release
    for (int round = 0; round < 4; round++) begin
      wait_ns(1234.5 + 377.0 * round);
      core_reset_hold();
      wait_rclk(16);
      expect_register(REG_UPDATE_COUNT, 16'h0000, "UPDATE_COUNT in a later core reset");
      if (round == 0) begin
        check_register_widths("in core reset");
        restore_registers(timing, 16'h001F, 16'd8);
      end
      link_auto_sleep = 1'b0;
      link_go();
      probe_starts.delete();
      fork
        core_reset_release();
        release_probe(round);
      join
      first_after = 0;
      foreach (probe_starts[i])
        if (probe_starts[i] > core_release_ns && probe_starts[i] <= core_release_ns + LCLK_PERIOD)
          first_after++;
      if (first_after != 1)
        fail("bench: no update started in the first LCLK cycle after the release");
      wait_writes_done();
      link_auto_sleep = 1'b1;
    end
    check_counters("after updates right after core releases");
    wait_rclk(40);
    check_status("after repeated core resets");
    if (valid_state != 0)
      fail("model expects a valid frame after a core reset");

    // core resets during March C-, early, in the middle elements and near the end
    core_reset_in_mbist(0, 97000.0, 1'b0);
    core_reset_in_mbist(1, 4000.0, 1'b0);
    core_reset_in_mbist(2, 150000.0, 1'b0);
    core_reset_in_mbist(3, 225000.0, 1'b1);
  endtask

  // CORE_RESET written a set time after the MBIST command, while the engines access every macro in
  // every cycle. The macro model's guard check judges the A_BIST_EN fall that the reset causes.
  task core_reset_in_mbist(input int trial, input real offset_ns, input bit shown);
    realtime start_ns;
    int violations;
    int duration;
    int id;
    string where;

    where = $sformatf("core reset %0d in MBIST", trial);
    violations = tb_pkg::guard_violations;
    clear_irq();
    bist_start();
    start_ns = disrupt_start_min;
    wait_ns(start_ns + offset_ns - 28.0 * RCLK_PERIOD - $realtime);
    if (tb_pkg::bist_rises == 0 || tb_pkg::bist_enabled_count == 0)
      fail($sformatf("%s: the engines are not running when CORE_RESET is written", where));
    note($sformatf("%s: CORE_RESET written about %0.1f us after the MBIST command", where, offset_ns / 1000.0));
    core_reset_hold();
    note($sformatf("%s: applied %0.2f us after the MBIST command was written", where,
                   (core_reset_applied_ns - start_ns) / 1000.0));
    if (tb_pkg::bist_enabled_count != 0)
      fail($sformatf("%s: A_BIST_EN still high in core reset", where));
    for (int band = 0; band < tb_pkg::BANDS; band++)
      if (tb_pkg::march_completed[band] != 0)
        fail($sformatf("%s: March C- of macro %0d finished before the reset", where, band));
    if (tb_pkg::guard_violations != violations)
      fail($sformatf("%s: %0d accesses in A_BIST_EN guard cycles at the reset", where,
                     tb_pkg::guard_violations - violations));
    violations = tb_pkg::guard_violations;

    // results cleared in reset and after the release
    wait_rclk(16);
    check_status({where, ", held"}, 0, 0);
    expect_register(REG_BIST_STATUS, 16'h0000, {where, ", held: BIST_STATUS"});
    expect_register(REG_BIST_FAIL, 16'h0000, {where, ", held: BIST_FAIL"});
    core_reset_release();
    wait_rclk(20);
    check_status(where, 0, 0);
    expect_register(REG_BIST_STATUS, 16'h0000, {where, ": BIST_STATUS"});
    expect_register(REG_BIST_FAIL, 16'h0000, {where, ": BIST_FAIL"});
    check_irq(where);

    // a full test passes afterwards
    bist_start();
    bist_wait(duration);
    if (duration > MBIST_CYCLES_MAX)
      fail($sformatf("%s: MBIST took %0d cycles afterwards", where, duration));
    if (tb_pkg::guard_violations != violations)
      fail($sformatf("%s: %0d accesses in A_BIST_EN guard cycles after the release", where,
                     tb_pkg::guard_violations - violations));

    // then an update
    if (shown) begin
      fill_frame(60 + trial);
      check_all_status(where);
    end else begin
      id = queue_rectangle(5 + 40 * trial, 30 + 50 * trial, 51, 7, 60 + trial);
      wait_writes_done();
      wait_ns(RING_SETTLE_NS);
      check_crc(id, where);
      check_counters(where);
      check_status(where, 2);
    end
  endtask

  // 5: link soft reset in the middle of a burst, then an update as soon as the link is released
  task run_link_reset();
    timing_t timing;
    update_t update;
    int id;
    int frame;
    int release_edge;

    timing = make_timing(64, 16, 48, 1, 60);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    link_auto_sleep = 1'b0;
    fill_frame(51);

    update = default_update();
    update.pattern = 52;
    id = queue_update(update);
    wait_words(id, 3000);
    frame = ring_enqueue(1'b1, REG_CTRL, 16'h0002);
    while (ring_frames[frame].start_ns == 0.0)
      #(RCLK_PERIOD);
    link_hold_start = ring_frames[frame].start_ns + 27.0 * RCLK_PERIOD;
    ring_wait(frame);
    ring_written(frame);
    link_truncate();
    model_framing_errors++;
    model_framing_extra = 0;
    irq_event(IRQ_LINK_ERROR, $realtime);
    wait_ns(5000.0);
    check_status("in link reset");
    expect_register(REG_UPDATE_COUNT, 16'd1, "UPDATE_COUNT in link reset");

    // update at the sixth LCLK edge after the release
    frame = ring_enqueue(1'b1, REG_CTRL, 16'h0000);
    while (ring_frames[frame].write_ns == 0.0)
      @(rclk_edge);
    release_edge = link_edges + $rtoi($ceil((ring_frames[frame].write_ns - link_edge_ns) / LCLK_PERIOD));
    while (link_edges < release_edge + LINK_FIRST_EDGE - 3)
      @(link_cycle);
    update = rectangle(7, 20, 50, 20, 53);
    update.start_with_reset = 1'b1;
    id = send_update(update);
    link_hold_end = $realtime;
    while (link_edges < release_edge + LINK_FIRST_EDGE - 2)
      @(link_cycle);
    if (in_flight[0].symbol != SYMBOL_SR || in_flight[1].symbol != SYMBOL_SS ||
        link_edge_ns + LCLK_PERIOD - (LINK_FIRST_EDGE - 1) * LCLK_PERIOD < ring_frames[frame].write_ns ||
        link_edge_ns + LCLK_PERIOD - LINK_FIRST_EDGE * LCLK_PERIOD > ring_frames[frame].write_ns)
      fail("bench: first update after the link release not captured at the intended LCLK edge");
    ring_wait(frame);
    ring_written(frame);
    wait_writes_done();
    wait_active_shown();
    check_all_status("after link reset");
    check_crc(id, "after link reset");

    // link resets between CLK edges at several burst positions
    for (int trial = 0; trial < 16; trial++)
      link_reset_in_burst(trial);
    wait_active_shown();
    check_all_status("after link resets in bursts");
  endtask

  // LINK_RESET written at an RCLK edge between CLK edges while a full-rate burst streams in, so the
  // FIFO's read side is emptied away from a CLK edge. The lead steps by 36.5 LCLK cycles, which
  // moves the write through the eight-cycle pattern of three words in half-cycle steps.
  task link_reset_in_burst(input int trial);
    update_t update;
    realtime lead;
    realtime write_ns;
    int edge_index;
    string where;

    where = $sformatf("link reset %0d in a burst", trial);
    lead = 3000.0 + 36.5 * LCLK_PERIOD * trial;
    edge_index = edge_in_clk_low(ring_edges + $rtoi(lead / RCLK_PERIOD) + 2);
    write_ns = ring_edge_ns_at(edge_index);
    wait_ns(write_ns - lead - $realtime);
    void'(queue_rectangle(0, 8 * (trial % 6), 320, 8, 54 + trial));
    link_hold_start = write_ns;
    link_hold_end = 1.0e12;
    ring_write_at(edge_index, REG_CTRL, 16'h0002);
    link_truncate();
    model_framing_errors++;
    note($sformatf("%s written %0.2f ns after a CLK fall, %0.2f us after the burst was queued", where,
                   after_clk_fall(write_ns), lead / 1000.0));

    // the aborted burst counts once the core reads the next packet start
    ring_write(REG_CTRL, 16'h0000);
    update = rectangle(4 * trial, 40, 12, 3, 70 + trial);
    update.start_with_reset = 1'b1;
    void'(send_update(update));
    link_hold_end = $realtime;
    irq_event(IRQ_LINK_ERROR, $realtime);
    wait_writes_done();
    check_counters(where);
    check_status(where);
  endtask

  // 6: ring soft reset in the middle of link and ring traffic
  task run_ring_reset();
    timing_t timing;
    update_t update;
    int reset_frame;
    int pass_frame;
    int first_frame_served;
    int second_frame_served;
    bit [15:0] data;
    realtime pulse_start;

    timing = make_timing(32, 48, 8, 6, 30);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    ring_write(REG_ET_MARGIN, 16'd5);
    fill_frame(61);
    wait_frames(1);

    // an update streams in while back-to-back ring frames cross the soft reset
    update = rectangle(0, 0, 320, 120, 62);
    void'(queue_update(update));
    wait_ns(2000.0);
    reset_frame = ring_enqueue(1'b1, REG_CTRL, 16'h0004, 2);
    pass_frame = ring_enqueue(1'b0, REG_IRQ_ENABLE, 16'hA5A5, 0);
    first_frame_served = ring_enqueue(1'b0, REG_IRQ_ENABLE, 16'h0000, 1);
    second_frame_served = ring_enqueue(1'b0, REG_H_ACTIVE, 16'h0000, 1);
    ring_wait(reset_frame);
    pulse_start = ring_frames[reset_frame].write_ns;
    model_reset_ring();
    timing_before = timing_after;
    timing_after = default_timing();
    timing_write_first = pulse_start;
    timing_settle = pulse_start + 32.0 * RCLK_PERIOD;
    ring_wait(second_frame_served);
    data = ring_data(first_frame_served);
    if (data !== 16'h0000)
      fail($sformatf("IRQ_ENABLE reads %04h in the first frame after the ring reset", data));
    data = ring_data(second_frame_served);
    if (data !== 16'd320)
      fail($sformatf("H_ACTIVE reads %0d in the frame after the ring reset", data));

    // every ring register back at its reset value, then the display restored before the next frame
    expect_register(REG_CTRL, 16'h0000, "CTRL after the ring reset");
    expect_register(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after the ring reset");
    expect_register(REG_V_ACTIVE, 16'd240, "V_ACTIVE after the ring reset");
    expect_register(REG_V_BLANK_MIN, 16'd25, "V_BLANK_MIN after the ring reset");
    expect_register(REG_LONGEST, 16'd885, "LONGEST_INTERVAL after the ring reset");
    expect_register(REG_ET_MARGIN, 16'd8, "ET_MARGIN after the ring reset");
    expect_register(REG_LINK_CTRL, 16'h0001, "LINK_CTRL after the ring reset");
    expect_register(REG_BIST_CTRL, 16'h0000, "BIST_CTRL after the ring reset");
    if (pins.IRQ !== 1'b0)
      fail("IRQ high with IRQ_ENABLE back at 0");

    // frames at the last pulse edge and the next one
    ring_reset_probe(16, 0);
    ring_reset_probe(17, 1);
    write_timing(timing, 1'b0);
    ring_write(REG_ET_MARGIN, 16'd5);
    ring_write(REG_IRQ_ENABLE, 16'h001F);
    wait_writes_done();
    wait_active_shown();
    check_all_status("after the ring reset");
  endtask

  task ring_reset_probe(input int start_edge, input int serve);
    int reset_frame;
    int probe_frame;
    int target;
    reset_frame = ring_enqueue(1'b1, REG_CTRL, 16'h0004, 1);
    while (ring_frames[reset_frame].write_ns == 0.0)
      @(rclk_edge);
    target = ring_edges + start_edge - 1;
    while (ring_edges < target)
      @(rclk_edge);
    probe_frame = ring_enqueue(1'b0, REG_H_ACTIVE, 16'h0000, serve);
    ring_wait(probe_frame);
    if (ring_frames[probe_frame].start_ns != ring_frames[reset_frame].write_ns + start_edge * RCLK_PERIOD)
      fail("bench: ring reset probe not started at the intended edge");
    if (serve == 1 && ring_data(probe_frame) !== 16'd320)
      fail($sformatf("H_ACTIVE reads %0d in the first frame after the ring reset", ring_data(probe_frame)));
    model_reset_ring();
    timing_before = timing_after;
    timing_after = default_timing();
    timing_write_first = ring_frames[reset_frame].write_ns;
    timing_settle = ring_frames[reset_frame].write_ns + 32.0 * RCLK_PERIOD;
  endtask

  // 7: one- and two-pixel columns over a band at the full link rate with the shortest framing
  // CLK stopped in a burst; all but what the FIFO and the link pipeline hold is surely lost
  localparam int OVERFLOW_HELD_WORDS = 24;

  task clk_stop(input real stop_ns, input int id);
    int seen;
    int stopped;
    seen = words_seen.exists(id) ? words_seen[id] : 0;
    clk_stop_overflow = 1'b1;
    clk_stop_start = $realtime;
    clk_stop_end = 1.0e12;
    clk_hold = 1'b1;
    #(stop_ns);
    clk_hold = 1'b0;
    clk_stop_end = $realtime;
    stopped = words_seen[id] - seen;
    if (stopped > OVERFLOW_HELD_WORDS) begin
      model_lost_min += stopped - OVERFLOW_HELD_WORDS;
      update_lost_min[id] += stopped - OVERFLOW_HELD_WORDS;
      irq_event(IRQ_LINK_ERROR, clk_stop_end);
    end
    note($sformatf("CLK stopped for %0.0f ns, %0d words captured meanwhile", stop_ns, stopped));
  endtask

  // CLK stopped while the link idles with LCLK running. The FIFO then holds nothing, so an update sent
  // meanwhile waits in it and loses no word. Its EU follows the restart, because the model times the
  // completion from the EU.
  task clk_stop_idle(input real stop_ns, input update_t update);
    int id;
    link_auto_sleep = 1'b0;
    wait_link_idle();
    wait_clk(100);
    clk_stop_overflow = 1'b0;
    clk_stop_start = $realtime;
    clk_stop_end = 1.0e12;
    clk_hold = 1'b1;
    wait_ns(stop_ns);
    update.hold_end = 1'b1;
    id = queue_update(update);
    wait_link_idle();
    wait_ns(500.0);
    clk_hold = 1'b0;
    clk_stop_end = $realtime;
    push_symbol(SYMBOL_EU, EVENT_COMPLETE, id);
    wait_writes_done();
    link_auto_sleep = 1'b1;
  endtask

  task run_narrow_columns();
    timing_t timing;
    update_t update;
    int columns[$];
    int widths[$];
    int id;
    int lost_before;
    bit [15:0] lost_words;
    realtime value_ns;

    timing = make_timing(320, 16, 24, 1, 100);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;

    // overflowed whole frame stays invalid
    update = default_update();
    update.pattern = 70;
    id = queue_update(update);
    wait_words(id, 5000);
    clk_stop(4000.0, id);
    wait_writes_done();
    wait_active_shown();
    if (update_lost_min[id] == 0)
      fail("bench: no word surely lost to the stopped CLK");
    check_all_status("after an overflow");
    fill_frame(71);
    lost_before = model_lost_max;

    columns = '{0, 3, 161, 319, 3, 0, 318, 159, 2, 77, 200, 316};
    widths = '{1, 1, 1, 1, 2, 2, 2, 2, 3, 2, 1, 4};
    foreach (columns[i])
      id = queue_rectangle(columns[i], 0, widths[i], 24, 72 + i);
    id = queue_rectangle(255, 0, 2, 240, 90);
    id = queue_rectangle(17, 0, 1, 240, 91);
    wait_writes_done();
    wait_active_shown();
    if (model_lost_max != lost_before)
      fail("model counts lost words in the narrow columns");
    check_all_status("narrow columns");

    // the overflow leaves LOST_WORDS known only within a range, so the held update is judged by its change
    ring_read(REG_LOST_WORDS, lost_words, value_ns);
    clk_stop_idle(2500.0, rectangle(64, 100, 8, 1, 92));
    wait_ns(RING_SETTLE_NS);
    expect_register(REG_LOST_WORDS, lost_words, "LOST_WORDS after an update held across a stopped CLK");
    check_all_status("update held across a stopped CLK");
  endtask

  // 8: clipping at the right and bottom edges, and overlapping rectangles
  task run_clipping();
    timing_t wide;
    timing_t tall;
    update_t update;
    int id;

    wide = make_timing(320, 16, 8, 1, 60);
    tall = make_timing(8, 16, 240, 1, 300);
    power_up(wide);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    fill_frame(81);

    id = queue_rectangle(318, 1, 4, 3, 82);
    wait_writes_done();
    wait_ns(4000.0);
    check_crc(id, "right edge");
    void'(queue_rectangle(300, 4, 40, 2, 83));
    void'(queue_rectangle(0, 238, 8, 4, 84));
    id = queue_rectangle(4000, 2, 200, 1, 85);
    wait_writes_done();
    wait_ns(4000.0);
    check_crc(id, "beyond the right edge");
    void'(queue_rectangle(2, 4090, 6, 10, 86));
    void'(queue_rectangle(100, 300, 3, 2, 87));
    void'(queue_rectangle(310, 6, 4000, 1, 88));
    id = queue_rectangle(10, 3, 0, 2, 89);
    wait_writes_done();
    wait_ns(4000.0);
    check_crc(id, "zero width");
    id = queue_rectangle(10, 3, 5, 0, 90);
    wait_writes_done();
    wait_ns(4000.0);
    check_crc(id, "zero height");
    void'(queue_rectangle(319, 7, 1, 1, 91));
    void'(queue_rectangle(316, 0, 4, 1, 92));

    // overlaps, written in arrival order
    void'(queue_rectangle(20, 2, 50, 4, 93));
    void'(queue_rectangle(30, 3, 20, 4, 94));
    void'(queue_rectangle(21, 2, 3, 1, 95));
    void'(queue_rectangle(22, 5, 1, 2, 96));
    wait_writes_done();
    wait_active_shown();
    check_all_status("clipping");

    // the bottom lines, shown in a narrow and tall frame
    write_timing(tall);
    wait_frames(1);
    void'(queue_rectangle(1, 236, 3, 3, 97));
    wait_writes_done();
    wait_active_shown();
    check_counters("clipping, bottom");
  endtask

  // header cut short; a FILL ending leaves the cut to the next SS
  function void cut_header(input int bytes, input bit [8:0] ending);
    push_symbol(SYMBOL_SS);
    for (int i = 0; i < bytes; i++)
      push_data(8'(17 * i + 5));
    if (ending == SYMBOL_FILL)
      link_stream[$].kind = EVENT_HEADER_CUT;
    else
      push_symbol(ending, EVENT_HEADER_CUT);
  endfunction

  // a run of SS from lane 0 of an LCLK cycle, each cutting the header that the one before opened,
  // then an ignored packet whose SS cuts the last header of the run. An uncorrectable header may end
  // in lane 0 just ahead of the run, so that its report meets three cuts of the next cycle.
  task header_cut_run(input int starts, input bit uncorrectable, input string where);
    bit [63:0] header;
    bit [15:0] count_before;
    bit [15:0] count_after;
    realtime value_ns;
    int model_before;

    wait_link_idle();
    wait_ns(RING_SETTLE_NS);
    ring_read(REG_HEADER_ERRORS, count_before, value_ns);
    model_before = model_header_errors;

    header = header_word(0, 0, 0, 0, 0, starts);
    push_fill((3 - link_stream.size() % 3) % 3);
    // the check byte carries the cut event, which the model counts in HEADER_ERRORS as well
    if (uncorrectable)
      push_packet(header ^ 64'h0000_0100_0000_0001, header_check(header), EVENT_HEADER_CUT, -1);
    for (int i = 0; i < starts; i++)
      push_symbol(SYMBOL_SS, (i == 0) ? EVENT_NONE : EVENT_HEADER_CUT);
    push_symbol(SYMBOL_SS, EVENT_HEADER_CUT);
    for (int i = 0; i < 8; i++)
      push_data(header[8 * i +: 8]);
    push_data(header_check(header));
    push_fill(6);

    wait_link_idle();
    wait_ns(RING_SETTLE_NS);
    ring_read(REG_HEADER_ERRORS, count_after, value_ns);
    if (16'(count_after - count_before) != model_header_errors - model_before)
      fail($sformatf("HEADER_ERRORS rose by %0d after %s, expected %0d", 16'(count_after - count_before), where,
                     model_header_errors - model_before));
  endtask

  // 9: header ECC, framing errors, lock loss, control symbols and link settings
  task run_link_errors();
    timing_t timing;
    update_t update;
    int id;

    timing = make_timing(64, 16, 48, 2, 100);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;

    // an aborted whole frame never makes the frame valid
    update = default_update();
    update.pattern = 100;
    update.error = ERROR_EU_EARLY;
    update.error_line = 10;
    void'(queue_update(update));
    wait_writes_done();
    wait_ns(4000.0);
    check_status("after an aborted whole frame");

    // a whole frame with fill everywhere, scrambler resets, the longest framing and a corrected header
    update = default_update();
    update.pattern = 101;
    update.fill_period = 7;
    update.reset_inside = 1'b1;
    update.framing = 16;
    update.header_flip = 64'h0000_0000_0010_0000;
    void'(queue_update(update));
    wait_writes_done();
    wait_active_shown();

    // single errors in a check bit, in the overall parity and at the last position, then
    // uncorrectable headers
    update = rectangle(1, 1, 9, 3, 102);
    update.check_flip = 8'h08;
    void'(queue_update(update));
    update = rectangle(12, 2, 6, 2, 103);
    update.check_flip = 8'h80;
    void'(queue_update(update));
    update = rectangle(44, 1, 5, 2, 118);
    update.header_flip = 64'd1 << 63;
    void'(queue_update(update));
    update = rectangle(20, 1, 10, 4, 104);
    update.header_flip = 64'h0000_0100_0000_0001;
    void'(queue_update(update));
    update = rectangle(33, 1, 7, 3, 105);
    update.header_flip = (64'd1 << 63) | (64'd1 << 4) | (64'd1 << 0);
    void'(queue_update(update));
    wait_writes_done();
    wait_ns(4000.0);
    check_counters("header errors");

    // framing errors, each aborting its update
    update = rectangle(0, 8, 13, 4, 106);
    update.error = ERROR_LS_INDEX;
    update.error_line = 2;
    void'(queue_update(update));
    update = rectangle(16, 8, 12, 3, 107);
    update.error = ERROR_LE_INDEX;
    update.error_line = 1;
    void'(queue_update(update));
    update = rectangle(30, 8, 9, 5, 108);
    update.error = ERROR_SHORT_LINE;
    update.error_line = 3;
    void'(queue_update(update));
    update = rectangle(42, 8, 7, 3, 109);
    update.error = ERROR_LONG_LINE;
    update.error_line = 0;
    void'(queue_update(update));
    update = rectangle(52, 8, 11, 4, 110);
    update.error = ERROR_CONTROL_IN_LINE;
    update.error_line = 2;
    void'(queue_update(update));
    update = rectangle(0, 16, 20, 4, 111);
    update.error = ERROR_SS_EARLY;
    update.error_line = 2;
    void'(queue_update(update));
    update = rectangle(24, 16, 20, 5, 112);
    update.error = ERROR_EU_EARLY;
    update.error_line = 3;
    void'(queue_update(update));
    wait_writes_done();
    wait_ns(4000.0);
    check_counters("framing errors");

    // lock loss inside an update, then lock loss and an unknown control symbol between updates
    update = rectangle(0, 24, 30, 4, 113);
    update.error = ERROR_LOCK_LOSS;
    update.error_line = 1;
    void'(queue_update(update));
    push_fill(12);
    update = rectangle(32, 24, 30, 4, 114);
    update.start_with_reset = 1'b1;
    update.error = ERROR_UNKNOWN_BETWEEN_LINES;
    update.error_line = 2;
    update.framing = 9;
    void'(queue_update(update));
    push_fill(3);
    push_symbol(SYMBOL_UNKNOWN, EVENT_UNKNOWN_CONTROL, -1);
    push_fill(30);
    push_symbol(SYMBOL_FILL, EVENT_LOCK_DROP, -1, 0);
    push_fill(12);
    update = rectangle(0, 30, 64, 3, 115);
    update.start_with_reset = 1'b1;
    void'(queue_update(update));
    wait_writes_done();
    wait_ns(4000.0);
    check_counters("lock loss and control symbols");

    // unknown control symbols in a header, after a lead and in a line
    update = rectangle(2, 34, 6, 2, 119);
    update.header_unknown_at = 3;
    void'(queue_update(update));
    update = rectangle(10, 34, 5, 2, 120);
    update.lead = 1'b1;
    update.lead_gap = 2;
    update.lead_unknown = 1'b1;
    void'(queue_update(update));
    update = rectangle(20, 34, 12, 3, 121);
    update.error = ERROR_UNKNOWN_IN_LINE;
    update.error_line = 1;
    void'(queue_update(update));

    // headers cut by SS, LE, EU and lost lock
    push_fill(4);
    cut_header(3, SYMBOL_FILL);
    void'(queue_rectangle(40, 34, 4, 1, 122));
    cut_header(5, SYMBOL_LE);
    cut_header(7, SYMBOL_EU);
    push_fill(3);
    push_symbol(SYMBOL_SS);
    for (int i = 0; i < 4; i++)
      push_data(8'(i + 1));
    push_symbol(SYMBOL_FILL, EVENT_LOCK_DROP, -1, 0);
    push_fill(12);
    update = rectangle(48, 34, 8, 2, 123);
    update.start_with_reset = 1'b1;
    void'(queue_update(update));
    wait_writes_done();
    wait_ns(4000.0);
    check_counters("control symbols in headers and lines");

    // several headers cut in one LCLK cycle
    header_cut_run(3, 1'b0, "three SS in one LCLK cycle");
    header_cut_run(6, 1'b0, "six SS over two LCLK cycles");
    header_cut_run(5, 1'b1, "an uncorrectable header and five SS");
    check_counters("headers cut in one LCLK cycle");

    // unknown control symbols at the full rate, up to the check byte of each header. A round is 753
    // symbols, 251 LCLK cycles, which moves the header end by 0.047 of a CLK period, less than one
    // LCLK cycle does, so the 36 rounds meet every phase of LCLK against CLK.
    for (int i = 0; i < 900; i++)
      push_symbol(SYMBOL_UNKNOWN, EVENT_UNKNOWN_CONTROL, -1);
    for (int round = 0; round < 36; round++) begin
      for (int i = 0; i < 717; i++)
        push_symbol(SYMBOL_UNKNOWN, EVENT_UNKNOWN_CONTROL, -1);
      update = rectangle(4 * (round % 18), 100 + round / 18, 4, 1, 150 + round);
      update.header_unknown_every = 1'b1;
      void'(queue_update(update));
      push_fill(2);
    end
    wait_writes_done();
    wait_ns(4000.0);
    check_counters("unknown control symbols at the full rate");

    // descrambling off
    ring_write(REG_LINK_CTRL, 16'h0000);
    link_go();
    link_auto_sleep = 1'b0;
    #(200.0 * LCLK_PERIOD);
    scramble_enable = 1'b0;
    id = queue_rectangle(10, 36, 40, 5, 116);
    wait_writes_done();
    ring_write(REG_LINK_CTRL, 16'h0001);
    #(200.0 * LCLK_PERIOD);
    scramble_enable = 1'b1;
    push_symbol(SYMBOL_SR);
    id = queue_rectangle(11, 42, 30, 3, 117);
    wait_writes_done();
    link_auto_sleep = 1'b1;
    wait_active_shown();
    wait_active_shown();
    check_all_status("link errors");
  endtask

  // 10: refresh between the longest interval and the fastest rate
  task run_refresh();
    timing_t lines;
    timing_t short_frame;
    timing_t full_line;
    realtime period_slow;
    realtime period_fast;
    realtime line_period;
    realtime boundary;
    realtime first;
    int id;

    // frame lengths in lines at the default vertical timing, with short lines
    lines = make_timing(1, 16, 240, 25, 885);
    power_up(lines);
    void'(queue_rectangle(0, 0, 1, 1, 120));
    wait_frames(1);
    first = frame_start_times[$];
    wait_frames(1);
    period_slow = frame_start_times[$] - first;
    $display("refresh: longest interval %0d lines", $rtoi(period_slow / cycles(8 * 17) + 0.5));
    if ($rtoi(period_slow / cycles(8 * 17) + 0.5) != 885)
      fail("longest interval is not 885 lines");

    // a completion in every frame gives the shortest frame
    void'(queue_rectangle(1, 1, 1, 1, 121));
    wait_frames(1);
    first = frame_start_times[$];
    void'(queue_rectangle(1, 2, 1, 1, 122));
    wait_frames(1);
    period_fast = frame_start_times[$] - first;
    $display("refresh: shortest frame %0d lines", $rtoi(period_fast / cycles(8 * 17) + 0.5));
    if ($rtoi(period_fast / cycles(8 * 17) + 0.5) != 265)
      fail("shortest frame is not 265 lines");

    // the default line
    full_line = default_timing();
    full_line.v_active = 2;
    full_line.v_blank_min = 1;
    full_line.longest = 4;
    write_timing(full_line);
    void'(queue_rectangle(1, 3, 1, 1, 123));
    wait_frames(3);
    line_period = (frame_start_times[$] - frame_start_times[frame_start_times.size() - 2]) / 4.0;
    $display("refresh: line %0.3f us, frames of 885 lines at %0.2f Hz and of 265 lines at %0.2f Hz",
             line_period / 1000.0, 1.0e9 / (885.0 * line_period), 1.0e9 / (265.0 * line_period));
    if (1.0e9 / (885.0 * line_period) < 29.9 || 1.0e9 / (885.0 * line_period) > 30.1)
      fail("slowest refresh is not 30 Hz");
    if (1.0e9 / (265.0 * line_period) < 99.5 || 1.0e9 / (265.0 * line_period) > 100.5)
      fail("fastest refresh is not 100 Hz");

    // a completion during active lines is held until the minimum blank ends
    short_frame = make_timing(48, 16, 8, 4, 30);
    write_timing(short_frame);
    wait_frames(2);
    wait_lines(5);
    id = queue_rectangle(2, 2, 3, 2, 122);
    wait_line(short_frame.v_active + 1);
    check_status("completion held", 0, 1);
    wait_frames(1);
    if (frame_start_times[$] - frame_start_times[frame_start_times.size() - 2] >
        cycles(8.0 * 64 * (short_frame.v_active + short_frame.v_blank_min)) + 1.0)
      fail("held completion did not start the frame at the end of the minimum blank");

    // a completion in the minimum blank
    wait_line(short_frame.v_active);
    void'(queue_rectangle(2, 2, 3, 2, 123));
    wait_frames(1);

    // a completion and the longest interval on one line boundary start one frame
    wait_line(short_frame.longest - 1);
    wait_ns(cycles(8.0 * 64 * 0.4));
    void'(queue_rectangle(4, 4, 1, 1, 124));
    wait_frames(1);
    boundary = frame_start_times[$];
    wait_frames(1);
    if (frame_start_times[$] - boundary < cycles(8.0 * 64 * short_frame.longest) - 1.0)
      fail("a second frame started after the completion met the longest interval");
    check_status("refresh", 0, 0);
    check_counters("refresh");
    check_irq("refresh");
    meeting_sweeps();
  endtask

  // model after a plain COUNT_CLEAR
  function void model_count_clear();
    model_update_count = 0;
    model_update_extra = 0;
    model_ecc_corrected = 0;
    model_header_errors = 0;
    model_framing_errors = 0;
    model_framing_extra = 0;
    model_lost_min = 0;
    model_lost_max = 0;
    model_clipped = 0;
    model_clipped_extra = 0;
    frame_starts = 0;
    frame_start_times.delete();
  endfunction

  // a ring write whose last data bit is sampled at a given RCLK edge
  task ring_write_at(input int edge_index, input bit [7:0] address, input bit [15:0] data);
    int id;
    if (ring_edges > edge_index - 29)
      fail("bench: ring write scheduled too late");
    while (ring_edges < edge_index - 29)
      @(rclk_edge);
    id = ring_enqueue(1'b1, address, data);
    ring_wait(id);
    ring_written(id);
    if (ring_frames[id].write_ns != ring_edge_ns_at(edge_index))
      fail("bench: ring write not sampled at the intended edge");
  endtask

  function realtime ring_edge_ns_at(input int edge_index);
    return ring_edge_ns + (edge_index - ring_edges) * RCLK_PERIOD;
  endfunction

  function int ring_edge_after(input realtime when);
    return ring_edges + $rtoi($ceil((when - ring_edge_ns) / RCLK_PERIOD));
  endfunction

  // ring writes meeting an event of the same bit. The edge at which FRAME_START reaches IRQ_STATUS
  // repeats every third trial, so each trial aims at the edge seen three trials before. An event
  // at edge E shows first in the IRQ sample before edge E + 2.
  task meeting_sweeps();
    timing_t fast;
    realtime frame_ns;
    int event_edge;
    int event_delay[$];
    int write_edge;
    int first_high;
    int met;
    int outcome[2];
    bit [15:0] data;
    realtime value_ns;

    fast = make_timing(16, 16, 2, 1, 4);
    write_timing(fast);
    wait_frames(2);
    ring_write(REG_IRQ_ENABLE, 16'h0002);
    irq_hold = 1'b1;
    irq_recording = 1'b1;
    met = 0;
    for (int trial = 0; trial < 12; trial++) begin
      wait_frames(1);
      clear_irq();
      frame_ns = frame_start_times[$] + cycles(8.0 * line_length(fast) * fast.longest);
      write_edge = -1;
      if (trial >= 3) begin
        write_edge = ring_edge_after(frame_ns) + event_delay[trial - 3];
        ring_write_at(write_edge, REG_IRQ_STATUS, 16'h0002);
      end
      while (frame_start_times[$] < frame_ns - 1.0)
        #(RCLK_PERIOD);
      if (frame_start_times[$] - frame_ns > 1.0)
        fail("bench: frame did not start at the longest interval");
      wait_rclk(16);
      first_high = -1;
      for (int edge_index = ring_edge_after(frame_ns - 500.0); edge_index <= ring_edges && first_high < 0; edge_index++)
        if (irq_sample.exists(edge_index) && irq_sample[edge_index] === 1'b1)
          first_high = edge_index;
      if (first_high < 0) begin
        fail($sformatf("FRAME_START of a frame at %0.0f ns never reached IRQ", frame_ns));
        event_delay.push_back(0);
        continue;
      end
      event_edge = first_high - 2;
      if (write_edge >= 0 && first_high < write_edge + 2) begin
        if (irq_sample[write_edge + 2] !== 1'b0)
          fail("IRQ_STATUS.FRAME_START set before a clearing write stayed set");
      end else if (write_edge >= 0 && first_high == write_edge + 2) begin
        met++;
        event_edge = write_edge;
        if (irq_sample[ring_edges] !== 1'b1)
          fail("IRQ_STATUS.FRAME_START cleared after a write met its event");
      end
      event_delay.push_back(event_edge - ring_edge_after(frame_ns));
      irq_sample.delete();
    end
    if (met < 4)
      fail($sformatf("only %0d of 9 clearing writes of IRQ_STATUS met a FRAME_START event", met));
    note($sformatf("%0d clearing writes of IRQ_STATUS met a FRAME_START event", met));
    irq_recording = 1'b0;

    // COUNT_CLEAR against the FRAME_COUNT increment, both outcomes seen
    outcome = '{0, 0};
    for (int trial = 0; trial < 10; trial++) begin
      wait_frames(1);
      frame_ns = frame_start_times[$] + cycles(8.0 * line_length(fast) * fast.longest);
      ring_write_at(ring_edge_after(frame_ns) + trial - 5, REG_CTRL, 16'h0008);
      wait_rclk(20);
      ring_read(REG_FRAME_COUNT, data, value_ns);
      if (frame_start_times[$] < frame_ns - 1.0 || value_ns > frame_ns + cycles(8.0 * line_length(fast) * fast.longest))
        fail("bench: FRAME_COUNT not read in the frame after the clear");
      if (data > 1)
        fail($sformatf("FRAME_COUNT reads %0d after a COUNT_CLEAR at a frame start", data));
      else
        outcome[data]++;
    end
    if (outcome[0] == 0 || outcome[1] == 0)
      fail($sformatf("COUNT_CLEAR sweep did not straddle the frame start (%0d, %0d)", outcome[0], outcome[1]));

    // model resynchronized
    wait_frames(1);
    ring_write(REG_CTRL, 16'h0008);
    model_count_clear();
    clear_irq();
    ring_write(REG_IRQ_ENABLE, 16'h001F);
    irq_hold = 1'b0;
    wait_ns(RING_SETTLE_NS);
    check_counters("after the meeting sweeps");
    check_irq("after the meeting sweeps");
  endtask

  // 11: early transport, scanout trailing the writes, and the cases of the frame memory protocol
  // models (MC1, MC2, MC3, MC5)
  task run_early_transport();
    timing_t timing;
    timing_t wide;
    update_t update;
    int id;

    timing = make_timing(64, 16, 16, 2, 24);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    link_auto_sleep = 1'b0;
    ring_write(REG_ET_MARGIN, 16'd1);

    // MC2: a lead while the frame is not valid gives a normal update, sent so that the minimum
    // blank after the reset ends while it streams in
    wait_ns(450000.0 - $realtime);
    update = default_update();
    update.pattern = 130;
    update.lead = 1'b1;
    update.et_margin = 1;
    void'(queue_update(update));
    wait_writes_done();
    wait_active_shown();

    // a whole-width update timed so that its request comes just before the frame boundary at
    // the end of the minimum blank: the first word of line 2 ends 1323 symbols into the stream,
    // then come the request latency, the decision lead and 0.5 us to spare
    ring_write(REG_ET_MARGIN, 16'd2);
    wait_frames(1);
    wait_line(timing.v_active);
    wait_ns(cycles(8.0 * line_length(timing) * timing.v_blank_min) -
            (441.0 * LCLK_PERIOD + cycles(REQUEST_LATENCY + DECISION_LEAD) + 500.0));
    update = rectangle(0, 0, 320, 16, 131);
    update.lead = 1'b1;
    update.et_margin = 2;
    et_target_armed = 1'b1;
    et_target_request = 1.0e12;
    id = queue_update(update);
    wait_frames(1);
    if (!frame_shows_target)
      fail("early-transport frame did not start after the request");
    wait_active_shown();
    et_target_armed = 1'b0;
    clear_target();
    wait_writes_done();

    // the completion came during the trailing frame, so the next frame waits for the longest interval
    wait_frames(1);
    if (frame_start_times[$] - frame_start_times[frame_start_times.size() - 2] <
        cycles(8.0 * line_length(timing) * timing.longest) - 1.0)
      fail("the early-transport completion started a second frame");

    // MC1: an early-transport update that completes inside a frame, then a normal update that is
    // still arriving when the requested frame starts; its completion requests the next frame
    ring_write(REG_ET_MARGIN, 16'd1);
    wait_lines(3);
    update = rectangle(0, 0, 64, 2, 132);
    update.lead = 1'b1;
    update.lead_gap = 3;
    update.et_margin = 1;
    void'(queue_update(update));
    wait_line(timing.v_active);
    wait_ns(cycles(8.0 * line_length(timing) * timing.v_blank_min) - 1500.0);
    void'(queue_rectangle(0, 0, 320, 1, 133));
    wait_frames(1);
    wait_lines(4);
    check_status("normal update after early transport", 0, 1);
    wait_frames(1);
    wait_active_shown();

    // a rectangle that does not directly follow the lead is a normal update
    wait_line(timing.v_active);
    update = rectangle(0, 0, 320, 16, 134);
    update.lead = 1'b1;
    update.lead_interrupted = 1'b1;
    void'(queue_update(update));
    wait_writes_done();
    wait_active_shown();

    // MC3: the source pauses for four scanout lines inside line 3, so scanout passes the writes;
    // the torn frame may show the old image from there on, and the completion requests a frame
    wait_line(timing.v_active);
    update = rectangle(0, 0, 320, 16, 135);
    update.lead = 1'b1;
    update.et_margin = 1;
    update.pause_line = 3;
    update.pause_symbols = 8100;
    id = queue_update(update);
    overtaken[id] = 1'b1;
    wait_writes_done();
    wait_active_shown();
    wait_active_shown();

    // a trailed update below the shown lines keeps its mark, so its completion starts no frame,
    // although it is paced slower than scanout; its request comes just after a line boundary in
    // the stretched blank
    wait_line(timing.v_active + timing.v_blank_min);
    update = rectangle(0, 32, 320, 16, 137);
    update.lead = 1'b1;
    update.et_margin = 1;
    update.fill_period = 8;
    update.fill_count = 20;
    id = queue_update(update);
    align_request($realtime + cycles(8.0 * line_length(timing)) + 300.0);
    wait_writes_done();
    wait_frames(2);
    if (frame_start_times[$] - frame_start_times[frame_start_times.size() - 2] <
        cycles(8.0 * line_length(timing) * timing.longest) - 1.0)
      fail("the completion of a trailed update started a frame");

    // MC5: a margin of 0 acts as 1, and a source paced at the scanout word rate stays ahead
    wide = make_timing(320, 16, 4, 2, 12);
    write_timing(wide);
    ring_write(REG_ET_MARGIN, 16'd0);
    wait_frames(2);
    wait_line(wide.v_active);
    update = rectangle(0, 0, 320, 3, 136);
    update.lead = 1'b1;
    update.et_margin = 0;
    update.fill_period = 8;
    update.fill_count = 94;
    et_target_armed = 1'b1;
    et_target_request = 1.0e12;
    void'(queue_update(update));
    wait_frames(1);
    if (!frame_shows_target)
      fail("paced early-transport frame did not start after the request");
    wait_active_shown();
    et_target_armed = 1'b0;
    clear_target();
    wait_writes_done();

    link_auto_sleep = 1'b1;
    wait_frames(1);
    check_all_status("early transport");
  endtask

  // FILL ahead of the queued update, so that the word that sets its early-transport request is
  // captured just after a given time; LCLK must be running
  function void align_request(input realtime target);
    int index;
    realtime capture;
    index = -1;
    foreach (link_stream[i])
      if (link_stream[i].early_request && index < 0)
        index = i;
    if (index < 0) begin
      fail("bench: no early-transport request in the link stream");
      return;
    end
    capture = link_edge_ns + (index / 3 + 2) * LCLK_PERIOD;
    for (int i = 0; i < 3 * $rtoi($ceil((target - capture) / LCLK_PERIOD)); i++)
      link_stream.push_front(idle_symbol());
  endfunction

  // 12: chip reset in the middle of traffic, each domain served from its first cycle after release, and
  // RST_N between CLK edges at many points of a burst
  int ring_edges_released;
  int link_edges_released;
  int hsync_pulses;
  int pclk_toggles;

  task run_chip_reset();
    timing_t timing;
    update_t update;
    int id;
    int frame;
    bit [15:0] data;
    realtime value_ns;

    timing = make_timing(32, 16, 24, 2, 60);
    power_up(timing);
    write_check_enable = 1'b1;
    tb_pkg::log_enable = 1'b1;
    fill_frame(141);

    // registers at their reset values, unused bits, other devices and unimplemented addresses
    ring_write(REG_IRQ_ENABLE, 16'hFFFF);
    expect_register(REG_IRQ_ENABLE, 16'h001F, "IRQ_ENABLE unused bits");
    ring_write(REG_CTRL, 16'hFFF0);
    expect_register(REG_CTRL, 16'h0000, "CTRL unused bits");
    ring_write(REG_BIST_CTRL, 16'hFFFE);
    expect_register(REG_BIST_CTRL, 16'h0000, "BIST_CTRL unused bits");
    ring_write(REG_CHIP_ID, 16'h1234);
    expect_register(REG_CHIP_ID, 16'h7C01, "CHIP_ID after a write");
    ring_write(REG_UPDATE_COUNT, 16'h0055);
    expect_register(REG_UPDATE_COUNT, model_update_count, "UPDATE_COUNT after a write");
    begin
      bit [7:0] unused_addresses[6];
      unused_addresses = '{8'h0F, 8'h1B, 8'h1F, 8'h23, 8'h80, 8'hFF};
      foreach (unused_addresses[i]) begin
        frame = ring_enqueue(1'b0, unused_addresses[i], 16'h5A5A, 0);
        frame = ring_enqueue(1'b1, unused_addresses[i], 16'hC3C3, 0);
      end
      for (int device = 0; device < 4; device++) begin
        if (device == 1)
          continue;
        frame = ring_enqueue(1'b0, REG_CHIP_ID, 16'h0F0F, 0, device[1:0]);
        frame = ring_enqueue(1'b1, REG_IRQ_ENABLE, 16'h0000, 0, device[1:0]);
      end
      ring_wait(frame);
    end
    expect_register(REG_IRQ_ENABLE, 16'h001F, "IRQ_ENABLE after writes to other devices");

    // counters cleared by COUNT_CLEAR
    ring_write(REG_CTRL, 16'h0008);
    expect_register(REG_CTRL, 16'h0000, "CTRL after COUNT_CLEAR");
    wait_ns(RING_SETTLE_NS);
    model_update_count = 0;
    model_ecc_corrected = 0;
    model_header_errors = 0;
    model_framing_errors = 0;
    model_lost_min = 0;
    model_lost_max = 0;
    model_clipped = 0;
    frame_starts = 0;
    frame_start_times.delete();
    expect_register(REG_UPDATE_COUNT, 16'h0000, "UPDATE_COUNT after COUNT_CLEAR");
    check_counters("after COUNT_CLEAR");

    // RST_N in the middle of a burst, a ring frame and scanout
    update = default_update();
    update.pattern = 142;
    id = queue_update(update);
    wait_words(id, 2500);
    frame = ring_enqueue(1'b0, REG_H_ACTIVE, 16'h0000, 1);
    wait_rclk(9);
    #(37.7);
    chip_reset(310.0);

    // first served ring frame and update after RST_N
    ring_edges_released = ring_edges;
    link_edges_released = link_edges;
    fork
      begin
        while (ring_edges < ring_edges_released + RING_FIRST_EDGE - 2)
          @(rclk_edge);
        frame = ring_enqueue(1'b0, REG_V_ACTIVE, 16'h0000, 1);
        while (ring_edges < ring_edges_released + RING_FIRST_EDGE - 1)
          @(rclk_edge);
        if (ring_frames[frame].start_ns != ring_edge_ns + RCLK_PERIOD ||
            ring_edges - ring_edges_released != RING_FIRST_EDGE - 1)
          fail("bench: first ring frame not sampled at the intended RCLK edge");
      end
      begin
        while (link_edges < link_edges_released + LINK_FIRST_EDGE - 2)
          @(link_cycle);
        update = default_update();
        update.pattern = 143;
        update.start_with_reset = 1'b1;
        id = send_update(update);
        while (link_edges < link_edges_released + LINK_FIRST_EDGE - 1)
          @(link_cycle);
        if (in_flight[0].symbol != SYMBOL_SR || in_flight[1].symbol != SYMBOL_SS ||
            link_edges - link_edges_released != LINK_FIRST_EDGE - 1)
          fail("bench: first update not captured at the intended LCLK edge");
      end
    join
    ring_wait(frame);
    if (ring_data(frame) !== 16'd240)
      fail($sformatf("V_ACTIVE reads %0d in the first frame after RST_N", ring_data(frame)));
    write_timing(timing);
    ring_write(REG_IRQ_ENABLE, 16'h001F);
    for (int address = 0; address < 8'h23; address++)
      if (implemented(address) && address != REG_IRQ_STATUS && !(address >= REG_STATUS && address <= REG_CLIPPED))
        expect_register(address, ring_register[address], "register after RST_N");
    wait_writes_done();
    wait_active_shown();
    check_all_status("after RST_N");

    // TEST_MODE: CORE_RESET has no effect, then RST_N restores operation
    core_reset_hold(16'h0003);
    if (!pclk_held || {pins.PIX, pins.DE, pins.HSYNC, pins.VSYNC} !== '0)
      fail("core not held by CORE_RESET before TEST_MODE");
    test_mode_active = 1'b1;
    set_test_pin(1'b1);
    hsync_pulses = 0;
    pclk_toggles = 0;
    wait_ns(1.5 * 400.0 * 8.0 * clk_period);
    if (hsync_pulses < 1)
      fail("no HSYNC pulse in 1.5 lines under TEST_MODE with CORE_RESET set");
    if (pclk_toggles < 2)
      fail($sformatf("%0d PCLK edges in 1.5 lines under TEST_MODE with CORE_RESET set", pclk_toggles));
    ring_echo_checks = 0;
    wait_rclk(40);
    if (ring_echo_errors != 0 || ring_echo_checks < 30)
      fail($sformatf("RING_OUT did not follow RING_IN on CLK under TEST_MODE in %0d of %0d RCLK periods",
                     ring_echo_errors, ring_echo_checks));
    ring_echo_checks = -1;
    chip_reset();
    wait_rclk(RING_FIRST_EDGE);
    expect_register(REG_CTRL, 16'h0000, "CTRL after TEST_MODE and RST_N");
    expect_register(REG_CHIP_ID, 16'h7C01, "CHIP_ID after TEST_MODE and RST_N");
    write_timing(timing, 1'b0);
    ring_write(REG_IRQ_ENABLE, 16'h001F);
    update = rectangle(0, 0, 320, 24, 144);
    update.start_with_reset = 1'b1;
    void'(queue_update(update));
    wait_writes_done();
    wait_ns(RING_SETTLE_NS);
    check_all_status("after TEST_MODE");

    // RST_N while CLK is low, at many points of a full-rate burst
    for (int trial = 0; trial < 15; trial++)
      chip_reset_in_burst(trial, timing);
  endtask

  // RST_N dropped by the clock block this long after the next CLK fall, none while negative
  real reset_drop_ns = -1.0;

  // RST_N between CLK edges during a full-rate burst of whole lines, each trial at another word of
  // the burst and another time after the CLK fall. Two trials refill and show the whole frame, so
  // the trials after them also meet scanout reads.
  task chip_reset_in_burst(input int trial, input timing_t timing);
    update_t update;
    int id;
    int words;
    real delay;
    realtime fall_phase;
    bit shown;
    string where;

    where = $sformatf("RST_N %0d in a burst", trial);
    words = 20 + 131 * trial;
    delay = 0.4 + 0.35 * ((7 * trial) % 15);
    shown = trial % 7 == 6;

    id = queue_rectangle(0, 48 * (trial % 4), 320, 48, 160 + trial);
    wait_words(id, words);
    wait_clk(trial % 5);
    note($sformatf("%s: RST_N falls %0.2f ns after the next CLK fall, %0d words into the burst", where, delay,
                   words_seen[id]));
    reset_drop_ns = delay;
    while (reset_drop_ns >= 0.0)
      #1.0;
    fall_phase = after_clk_fall(last_reset_fall);
    if (fall_phase < 0.1 || fall_phase > clk_period / 2.0 - 0.1)
      fail($sformatf("bench: RST_N fell %0.2f ns after a CLK fall, not while CLK was low", fall_phase));
    chip_reset(230.0 + 17.0 * trial);

    // every register at its reset value
    wait_rclk(RING_FIRST_EDGE);
    for (int address = 0; address < 8'h23; address++)
      if (implemented(address))
        expect_register(address, ring_reset_value[address], $sformatf("%s register %02h", where, address));

    // an update after the release is written, counted and, for a whole frame, shown
    if (shown) begin
      write_timing(timing, 1'b0);
      update = default_update();
    end else begin
      update = rectangle(3 + 17 * trial, 200 + 3 * (trial % 10), 37, 5, 0);
    end
    update.pattern = 180 + trial;
    update.start_with_reset = 1'b1;
    id = queue_update(update);
    wait_writes_done();
    if (shown)
      wait_active_shown();
    wait_ns(RING_SETTLE_NS);
    check_crc(id, where);
    check_counters(where);
    check_status(where, 0, shown ? 2 : 1);
    check_irq(where);
  endtask

  // watchdog and run selection

  // simulated time allowed for each run, in microseconds
  function real watchdog_limit(input string name);
    case (name)
      "mbist": return 16000.0;
      "workload": return 14000.0;
      "refresh", "link_errors", "early_transport": return 12000.0;
      "chip_reset": return 14000.0;
      "core_reset", "clipping": return 10000.0;
      default: return 8000.0;
    endcase
  endfunction

  task watchdog();
    #1.0;
    #(watchdog_limit(test_name) * 1000.0);
    $display("BENCH FAIL watchdog after %0.1f us in run %s", watchdog_limit(test_name), test_name);
    $finish;
  endtask

  task main();
    #0.01;
    $display("run %s, CLK period %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload": run_workload();
      "mbist": run_mbist();
      "link_sleep": run_link_sleep();
      "core_reset": run_core_reset();
      "link_reset": run_link_reset();
      "ring_reset": run_ring_reset();
      "narrow_columns": run_narrow_columns();
      "clipping": run_clipping();
      "link_errors": run_link_errors();
      "refresh": run_refresh();
      "early_transport": run_early_transport();
      "chip_reset": run_chip_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_ns(2000.0);
    read_logs();
    if (tb_pkg::guard_violations > 0)
      fail($sformatf("%0d accesses in A_BIST_EN guard cycles", tb_pkg::guard_violations));
    $display("run %s: %0d pixels checked, %0d ring frames, %0d updates", test_name, pixels_checked,
             ring_frames.size(), updates.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endclass

module tcon_tb;
  tcon_pins pins ();
  tcon_bench bench;
  real clk_high = 5.882;
  real clk_low = 5.883;

  // the east and ring outputs reach the interface 1 ps late, so that no netlist block that reads TEST_MODE
  // also writes an interface member; Verilator counts every such write as an event of the bench's virtual
  // interface, and the scan-out muxes on PIX then never settle. PCLK stays on time, so that its edges are
  // seen ahead of the outputs that change with them.
  wire pclk_pin;
  wire [15:0] pix_pins;
  wire de_pin;
  wire hsync_pin;
  wire vsync_pin;
  wire ring_out_pin;
  wire irq_pin;

  assign pins.PCLK = pclk_pin;
  assign #1ps pins.PIX = pix_pins;
  assign #1ps pins.DE = de_pin;
  assign #1ps pins.HSYNC = hsync_pin;
  assign #1ps pins.VSYNC = vsync_pin;
  assign #1ps pins.RING_OUT = ring_out_pin;
  assign #1ps pins.IRQ = irq_pin;

  lemongrass_tcon dut (
    .LCLK(pins.LCLK),
    .LINK_SYM(pins.LINK_SYM),
    .LINK_LOCK(pins.LINK_LOCK),
    .PCLK(pclk_pin),
    .PIX(pix_pins),
    .DE(de_pin),
    .HSYNC(hsync_pin),
    .VSYNC(vsync_pin),
    .CLK(pins.CLK),
    .RST_N(pins.RST_N),
    .TEST_MODE(pins.TEST_MODE),
    .SCAN_EN(pins.SCAN_EN),
    .RCLK(pins.RCLK),
    .RING_IN(pins.RING_IN),
    .RING_OUT(ring_out_pin),
    .IRQ(irq_pin)
  );

  initial begin
    bench = new(pins);
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("period_ns=%f", bench.clk_period));
    tb_pkg::clk_period_ns = bench.clk_period;
    clk_high = $floor(bench.clk_period * 500.0 + 0.5) / 1000.0;
    clk_low = bench.clk_period - clk_high;
    bench.init_registers();
    bench.init_reads();
    fork
      bench.watchdog();
      bench.main();
    join_none
  end

  // clocks; LCLK only while the link is awake, CLK stopped on request
  initial begin
    #0.001;
    forever begin
      #(clk_low);
      while (bench.clk_hold)
        #1.0;
      pins.CLK = 1'b1;
      bench.clk_rises++;
      bench.clk_rise_ns = $realtime;
      #(clk_high) pins.CLK = 1'b0;
    end
  end

  // the bench acts at each rising edge before the design, and drives inputs and samples outputs
  // at the falling edge, which adds no time step. RST_N and TEST_MODE are driven here because a
  // class write through the interface does not reach logic that depends on them alone in every
  // simulator build.
  initial begin
    #3.3;
    forever begin
      // a stopped link is polled, since a wait on a bench event costs every time step
      while (!bench.lclk_running)
        #(100.0);
      pins.LCLK = 1'b1;
      bench.link_edge();
      bench.link_drive();
      #5.556;
      pins.LCLK = 1'b0;
      pins.LINK_SYM = bench.link_symbols;
      pins.LINK_LOCK = bench.link_lock_out;
      #5.555;
    end
  end

  initial begin
    #7.0;
    forever begin
      pins.RCLK = 1'b1;
      bench.ring_edge();
      bench.ring_drive();
      #50.0;
      pins.RCLK = 1'b0;
      bench.ring_out_sampled = pins.RING_OUT;
      bench.irq_sampled = pins.IRQ;
      pins.RING_IN = bench.ring_bit_out;
      pins.RST_N = pins.reset_level;
      pins.TEST_MODE = pins.test_level;
      #50.0;
    end
  end

  always @(pins.PCLK)
    if (bench != null) begin
      bench.pclk_edge();
      bench.pclk_toggles++;
    end

  always @(posedge pins.HSYNC)
    if (bench != null)
      bench.hsync_pulses++;

  always @(pins.PIX or pins.DE or pins.HSYNC or pins.VSYNC)
    if (bench != null)
      bench.east_change();

  always @(posedge pins.PCLK)
    if (bench != null)
      bench.display_sample();

  // a reset between CLK edges is dropped here, because the ring clock block would place it on an RCLK fall
  always @(negedge pins.CLK)
    if (bench != null && bench.reset_drop_ns >= 0.0) begin
      #(bench.reset_drop_ns);
      bench.reset_drop_ns = -1.0;
      pins.reset_level = 1'b0;
      pins.RST_N = 1'b0;
    end

  always @(negedge pins.RST_N) begin
    if (bench != null)
      bench.reset_falling();
    #1.0;
    if (bench != null)
      bench.reset_outputs();
  end

endmodule
