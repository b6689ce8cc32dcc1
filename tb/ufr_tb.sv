// Self-checking top-level testbench of the first-round unit.
module ufr_tb;

  // FIELD
  localparam longint unsigned P = 64'd2013265921;
  localparam longint unsigned OMEGA = 64'd1592366214;
  localparam longint unsigned MAX_31 = 64'h7fff_ffff;

  // DESIGN SIZE
  localparam int LANES = 6;                       // kept equal to the design's default
  localparam int SCAN_CHAINS = 4 * LANES + 2;
  localparam int unsigned MAX_BLOCKS = 32'd1 << 20;
  localparam logic [31:0] ALL_LANES = (32'd1 << LANES) - 1;
  localparam logic [31:0] LAST_LANE = 32'd1 << (LANES - 1);
  localparam logic [31:0] ABOVE_LANES = 32'd3 << LANES;
  localparam int LANE_ROWS = 16 * 8;              // rows a lane can hold before it stalls the stream
  localparam real DRIVE_NS = 0.05;                // inputs change this long after their clock edge

  // STREAM HEADERS
  localparam logic [31:0] HEADER_ROW = 32'h0000_0000;
  localparam logic [31:0] HEADER_BLOCK_COUNT = 32'h0000_0001;
  localparam logic [31:0] HEADER_LANE_MASK = 32'h0000_0002;
  localparam logic [31:0] HEADER_COSET = 32'h0000_0003;
  localparam logic [31:0] HEADER_CHALLENGE = 32'h0000_0010;

  // RESET TIMING
  localparam real RESET_NS = 30.0;               // minimum length at the pins
  localparam int FAB_PERIOD_PS = 1250;
  localparam int READY_LIMIT = 64;               // fab_clk cycles to s_axis_tready after the last pin rises
  localparam int RESULT_LOW_EDGE = 4;            // res_valid low when sampled at this core_clk edge of a core reset
  localparam real CORE_READY_LOW_NS = 12.0;      // core reset handshake must have dropped s_axis_tready by then
  localparam real CORE_ERROR_LOW_NS = 20.0;      // err_protocol cleared by then

  // RESULT TIMING
  // Edges of core_clk after the fab_clk edge that takes the last row of a one-block round on lane 0, up to
  // the edge that samples its first word, with the lanes idle. The window is release 1.0's, measured over
  // 1,200 such rounds at random phases of the two clocks.
  localparam int FIRST_WORD_MIN = 151;
  localparam int FIRST_WORD_MAX = 154;

  // PINS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready = 1'b0;
  logic err_protocol;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hopen_ufr dut (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .err_protocol  (err_protocol),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int unsigned seed = 1;
  int max_errors = 1;
  int errors = 0;
  real watchdog_us = 100.0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  // The simulator completes the time step after $finish, so a second call must print nothing.
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  // RANDOM SOURCES
  logic [63:0] stimulus_state;
  logic [63:0] driver_state;
  logic [63:0] sink_state;

  function automatic logic [63:0] xorshift(logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [31:0] stimulus_random();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state[47:16];
  endfunction

  function automatic logic [31:0] driver_random();
    driver_state = xorshift(driver_state);
    return driver_state[47:16];
  endfunction

  function automatic logic [31:0] sink_random();
    sink_state = xorshift(sink_state);
    return sink_state[47:16];
  endfunction

  function automatic int unsigned stimulus_range(int unsigned low, int unsigned high);
    return low + (stimulus_random() % (high - low + 1));
  endfunction

  // CLOCKS
  real core_period_ns = 0.909;
  int core_period_ps;
  int core_high_ps;
  int core_low_ps;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit on_rising_edge(longint time_ps);
    bit core_edge;
    bit fab_edge;
    core_edge = time_ps >= core_low_ps && ((time_ps - core_low_ps) % core_period_ps) == 0;
    fab_edge = time_ps >= FAB_PERIOD_PS / 2 && ((time_ps - FAB_PERIOD_PS / 2) % FAB_PERIOD_PS) == 0;
    return core_edge || fab_edge;
  endfunction

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0);
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    forever begin
      #(FAB_PERIOD_PS / 2000.0);
      fab_clk = ~fab_clk;
    end
  end

  longint unsigned core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // FIELD ARITHMETIC
  function automatic longint unsigned mul_mod(longint unsigned a, longint unsigned b);
    return (a * b) % P;
  endfunction

  function automatic longint unsigned add_mod(longint unsigned a, longint unsigned b);
    longint unsigned sum;
    sum = a + b;
    return sum >= P ? sum - P : sum;
  endfunction

  function automatic longint unsigned sub_mod(longint unsigned a, longint unsigned b);
    return a >= b ? a - b : a + P - b;
  endfunction

  function automatic longint unsigned pow_mod(longint unsigned base, longint unsigned exponent);
    longint unsigned result;
    result = 1;
    base = base % P;
    while (exponent != 0) begin
      if (exponent[0]) result = mul_mod(result, base);
      base = mul_mod(base, base);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic longint unsigned inv_mod(longint unsigned a);
    return pow_mod(a, P - 2);
  endfunction

  function automatic longint unsigned field_of(logic [31:0] value);
    longint unsigned x;
    x = {33'd0, value[30:0]};
    return x >= P ? x - P : x;
  endfunction

  function automatic int ceil_log2(longint unsigned value);
    int n;
    n = 0;
    while ((64'd1 << n) < value) n++;
    return n;
  endfunction

  // REFERENCE MODEL
  typedef enum int {STATE_IDLE, STATE_PACKET, STATE_ROUND, STATE_DONE} decoder_state_t;

  decoder_state_t model_state = STATE_IDLE;
  bit model_err = 1'b0;
  bit model_err_known = 1'b1;
  bit packet_dirty;                               // this packet's BLOCK_COUNT aborted or rejected something
  int packet_index;
  int unsigned packet_blocks;
  int packet_challenges;
  longint unsigned packet_coset;
  logic [LANES-1:0] packet_mask;
  longint unsigned packet_r [20];

  int round_number = 0;
  int unsigned round_blocks;
  longint unsigned round_coset;
  longint unsigned round_r [20];
  int unsigned round_rows;
  longint unsigned block_values [3][8];
  longint unsigned round_sum [8];
  longint unsigned basis [8][8];                  // basis[j][i] = L_i(g * omega^j)

  logic [51:0] expected_words [$];                // {round[15:0], point[2:0], last, data[31:0]}
  longint unsigned case_results [$][8];
  bit case_errors [$];
  int words_received = 0;
  int rows_accepted = 0;
  int rounds_completed = 0;

  function automatic longint unsigned eq_weight(int unsigned block);
    longint unsigned weight;
    weight = 1;
    for (int k = 0; k < 20; k++) begin
      if (block[k]) weight = mul_mod(weight, round_r[k]);
      else weight = mul_mod(weight, sub_mod(1, round_r[k]));
    end
    return weight;
  endfunction

  task automatic build_basis(longint unsigned coset);
    longint unsigned domain [8];
    longint unsigned x;
    longint unsigned numerator;
    longint unsigned denominator;
    for (int i = 0; i < 8; i++) domain[i] = pow_mod(OMEGA, i);
    for (int j = 0; j < 8; j++) begin
      x = mul_mod(coset, domain[j]);
      for (int i = 0; i < 8; i++) begin
        numerator = 1;
        denominator = 1;
        for (int m = 0; m < 8; m++) begin
          if (m != i) begin
            numerator = mul_mod(numerator, sub_mod(x, domain[m]));
            denominator = mul_mod(denominator, sub_mod(domain[i], domain[m]));
          end
        end
        basis[j][i] = mul_mod(numerator, inv_mod(denominator));
      end
    end
  endtask

  task automatic add_block(int unsigned block);
    longint unsigned weight;
    longint unsigned value [3];
    longint unsigned term;
    weight = eq_weight(block);
    for (int j = 0; j < 8; j++) begin
      for (int column = 0; column < 3; column++) begin
        value[column] = 0;
        for (int i = 0; i < 8; i++) begin
          value[column] = add_mod(value[column], mul_mod(block_values[column][i], basis[j][i]));
        end
      end
      term = sub_mod(mul_mod(value[0], value[1]), value[2]);
      round_sum[j] = add_mod(round_sum[j], mul_mod(weight, term));
    end
  endtask

  task automatic model_error();
    model_err = 1'b1;
    model_err_known = 1'b1;
  endtask

  task automatic model_reject();
    model_error();
    model_state = STATE_IDLE;
  endtask

  task automatic model_accept_packet();
    round_number++;
    round_blocks = packet_blocks;
    round_coset = packet_coset;
    for (int k = 0; k < 20; k++) round_r[k] = k < packet_challenges ? packet_r[k] : 0;
    build_basis(round_coset);
    for (int j = 0; j < 8; j++) round_sum[j] = 0;
    round_rows = 0;
    if (!packet_dirty) begin
      model_err = 1'b0;
      model_err_known = 1'b1;
    end
    model_state = STATE_ROUND;
  endtask

  // Word k of a round carries point j = k with its three bits reversed, and the mapping is its own inverse.
  function automatic int bit_reversed(int value);
    return {value[0], value[1], value[2]};
  endfunction

  longint last_row_ps [int];                      // time of each round's last row

  task automatic model_complete_round();
    if (case_results.size() != 0) begin
      for (int j = 0; j < 8; j++) begin
        if (round_sum[j] != case_results[0][j]) begin
          fail($sformatf("round %0d word %0d: bench reference %08h, case file %08h", round_number, j,
                         round_sum[j], case_results[0][j]));
        end
      end
      void'(case_results.pop_front());
    end
    for (int word = 0; word < 8; word++) begin
      int j;
      j = bit_reversed(word);
      expected_words.push_back({round_number[15:0], j[2:0], word == 7, round_sum[j][31:0]});
    end
    last_row_ps[round_number] = now_ps();
    rounds_completed++;
    model_state = STATE_DONE;
  endtask

  task automatic model_packet_beat(logic [31:0] header, logic [31:0] value, logic last);
    logic [31:0] expected_header;
    int last_index;
    last_index = 2 + packet_challenges;
    if (packet_index == 1) expected_header = HEADER_LANE_MASK;
    else if (packet_index == 2) expected_header = HEADER_COSET;
    else expected_header = HEADER_CHALLENGE + 32'(packet_challenges - 1 - (packet_index - 3));
    if (header != expected_header) begin
      model_reject();
    end else if (packet_index == 1 && value[LANES-1:0] == 0) begin
      model_reject();
    end else if (last != (packet_index == last_index)) begin
      model_reject();
    end else begin
      if (packet_index == 1) packet_mask = value[LANES-1:0];
      else if (packet_index == 2) packet_coset = field_of(value);
      else packet_r[packet_challenges - 1 - (packet_index - 3)] = field_of(value);
      if (packet_index == last_index) model_accept_packet();
      packet_index++;
    end
  endtask

  task automatic model_round_beat(logic [127:0] data, logic last);
    bit last_row;
    int unsigned slot;
    if (data[127:96] != HEADER_ROW) begin
      model_reject();
      return;
    end
    last_row = round_rows == 8 * round_blocks - 1;
    if (last != last_row) begin
      model_reject();
      return;
    end
    slot = round_rows % 8;
    block_values[0][slot] = field_of(data[31:0]);
    block_values[1][slot] = field_of(data[63:32]);
    block_values[2][slot] = field_of(data[95:64]);
    round_rows++;
    if (slot == 7) add_block(round_rows / 8 - 1);
    if (last_row) model_complete_round();
  endtask

  task automatic model_beat(logic [127:0] data, logic last);
    logic [31:0] header;
    logic [31:0] value;
    header = data[127:96];
    value = data[31:0];
    if (header == HEADER_ROW) rows_accepted++;

    // A BLOCK_COUNT beat starts a packet in any state
    if (header == HEADER_BLOCK_COUNT) begin
      packet_dirty = 1'b0;
      if (model_state == STATE_ROUND || model_state == STATE_PACKET) begin
        model_error();
        packet_dirty = 1'b1;
      end
      packet_blocks = value;
      packet_index = 1;
      if (value == 0 || value > MAX_BLOCKS || last) begin
        model_reject();
      end else begin
        packet_challenges = ceil_log2(value);
        model_state = STATE_PACKET;
      end
      return;
    end

    case (model_state)
      STATE_IDLE: model_error();
      STATE_DONE: model_error();
      STATE_PACKET: model_packet_beat(header, value, last);
      STATE_ROUND: model_round_beat(data, last);
      default: model_error();
    endcase
  endtask

  // STIMULUS
  logic [128:0] beat_queue [$];                   // {tlast, tdata}
  int value_mode = 0;                             // 1 mixes in the field's edge values

  function automatic logic [31:0] field_value();
    logic [31:0] x;
    logic [31:0] pick;
    x = stimulus_random();
    if (value_mode == 1) begin
      pick = stimulus_random();
      case (pick[3:0])
        4'd0, 4'd1: x[30:0] = 31'd0;
        4'd2, 4'd3: x[30:0] = 31'(P - 1);
        4'd4, 4'd5: x[30:0] = 31'(P);
        4'd6, 4'd7: x[30:0] = 31'(MAX_31);
        4'd8: x[30:0] = 31'd1;
        default: ;
      endcase
    end
    return x;
  endfunction

  task automatic push_config(logic [31:0] header, logic [31:0] value, logic last);
    beat_queue.push_back({last, header, stimulus_random(), stimulus_random(), value});
  endtask

  task automatic push_row(logic last);
    beat_queue.push_back({last, HEADER_ROW, field_value(), field_value(), field_value()});
  endtask

  task automatic push_rows(int count, bit last_on_final);
    for (int i = 0; i < count; i++) push_row(last_on_final && i == count - 1);
  endtask

  task automatic push_packet(int unsigned blocks, logic [31:0] mask, logic [31:0] coset);
    int n;
    n = ceil_log2(blocks);
    push_config(HEADER_BLOCK_COUNT, blocks, 1'b0);
    push_config(HEADER_LANE_MASK, mask, 1'b0);
    push_config(HEADER_COSET, coset, n == 0);
    for (int k = n - 1; k >= 0; k--) begin
      push_config(HEADER_CHALLENGE + 32'(k), field_value(), k == 0);
    end
  endtask

  task automatic push_round(int unsigned blocks, logic [31:0] mask, logic [31:0] coset);
    push_packet(blocks, mask, coset);
    push_rows(8 * blocks, 1'b1);
  endtask

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    mask = stimulus_random() & ALL_LANES;
    return mask == 0 ? 32'h01 : mask;
  endfunction

  // STREAM DRIVER
  int valid_percent = 100;
  bit beat_offered = 1'b0;                        // a beat is on the port or about to be
  bit driver_hold = 1'b0;
  bit driver_flush = 1'b0;
  int mark_start_row = -1;
  int mark_end_row = -1;
  longint unsigned mark_start_cycle;
  longint unsigned mark_end_cycle;
  realtime mark_start_time;
  realtime mark_end_time;

  // RESET MONITOR
  bit core_reset_active = 1'b0;
  bit fab_reset_active = 1'b0;
  realtime reset_fall_time;
  int fab_edges_since_fall;
  int core_edges_since_fall;
  bit await_ready = 1'b0;
  int ready_limit;
  int fab_edges_since_rise;
  int reset_pulses = 0;
  int slowest_ready = 0;
  int words_flushed = 0;
  int beats_lost = 0;

  task automatic accept_beat(logic [127:0] data, logic last);
    model_beat(data, last);
    if (case_errors.size() != 0) begin
      if (model_err != case_errors[0]) begin
        fail($sformatf("err_protocol after a case beat: bench reference %b, case file %b", model_err,
                       case_errors[0]));
      end
      void'(case_errors.pop_front());
    end
    if (data[127:96] == HEADER_ROW) begin
      if (rows_accepted == mark_start_row) begin
        mark_start_cycle = core_cycle;
        mark_start_time = $realtime;
      end
      if (rows_accepted == mark_end_row) begin
        mark_end_cycle = core_cycle;
        mark_end_time = $realtime;
      end
    end
  endtask

  always @(posedge fab_clk) begin
    logic [128:0] beat;

    // reset windows
    if (core_reset_active || fab_reset_active) fab_edges_since_fall++;
    if (checks_on && fab_reset_active && fab_edges_since_fall >= 3 && s_axis_tready) begin
      fail($sformatf("s_axis_tready high %0d fab_clk edges into a fabric reset", fab_edges_since_fall));
    end
    if (checks_on && core_reset_active && $realtime - reset_fall_time >= CORE_READY_LOW_NS && s_axis_tready) begin
      fail($sformatf("s_axis_tready high %0.1f ns into a core reset", $realtime - reset_fall_time));
    end
    if (await_ready) begin
      fab_edges_since_rise++;
      if (s_axis_tready) begin
        await_ready = 1'b0;
        if (fab_edges_since_rise > slowest_ready) slowest_ready = fab_edges_since_rise;
      end else if (fab_edges_since_rise > ready_limit) begin
        fail($sformatf("s_axis_tready still low %0d fab_clk cycles after reset", ready_limit - 1));
        await_ready = 1'b0;
      end
    end

    // handshake
    if (s_axis_tvalid && s_axis_tready) begin
      accept_beat(s_axis_tdata, s_axis_tlast);
      beat_offered = 1'b0;
      if (driver_flush) beats_lost++;
    end

    // next beat
    if (driver_flush) begin
      beat_queue.delete();
      beat_offered = 1'b0;
      s_axis_tvalid <= #(DRIVE_NS) 1'b0;
      driver_flush = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (!driver_hold && beat_queue.size() != 0 && (valid_percent >= 100 || (driver_random() % 100) < valid_percent)) begin
        beat = beat_queue.pop_front();
        beat_offered = 1'b1;
        s_axis_tdata <= #(DRIVE_NS) beat[127:0];
        s_axis_tlast <= #(DRIVE_NS) beat[128];
        s_axis_tvalid <= #(DRIVE_NS) 1'b1;
      end else begin
        s_axis_tvalid <= #(DRIVE_NS) 1'b0;
        s_axis_tdata <= #(DRIVE_NS) {4{driver_random()}};
        s_axis_tlast <= #(DRIVE_NS) driver_random() % 2 == 0;
      end
    end
  end

  // RESULT SINK
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit stall_check_on = 1'b1;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data;
  logic previous_last;

  // word timing
  bit first_known = 1'b0;                         // the round's first word found the output register empty
  bit word_shown = 1'b0;                          // the next expected word is on the port
  bit word_late = 1'b0;
  longint first_cycle;
  longint shown_cycle;
  longint previous_transfer = 0;
  int timed_rounds = 0;
  bit window_rounds [int];                        // rounds whose first word is held to the window
  int window_count = 0;
  int window_least = 0;
  int window_most = 0;

  // stall plans
  int stall_plans [$];                            // eight a round, cycles of res_ready low from each word's first
  int plan [8];
  int plan_round = -1;
  bit log_transfers = 1'b0;
  longint transfer_cycles [$];

  function automatic int word_offset(int word);
    return word == 0 ? 0 : word + 3;
  endfunction

  // A word is due at its table row or in the cycle after the word before it leaves, whichever is later.
  function automatic longint word_due(int word);
    longint due;
    due = first_cycle + word_offset(word);
    if (previous_transfer + 1 > due) due = previous_transfer + 1;
    return due;
  endfunction

  function automatic int core_edges_after(longint from_ps, longint to_ps);
    return int'((to_ps - core_low_ps) / core_period_ps - (from_ps - core_low_ps) / core_period_ps);
  endfunction

  // The first word of a round sets F when the output register was empty in the cycle before. Otherwise F is
  // hidden behind the previous round's last word, and the due cycles are only upper bounds.
  task automatic check_word_timing();
    logic [51:0] next;
    int word;
    int round;
    int edges;
    longint cycle;
    longint due;
    if (expected_words.size() == 0) return;
    cycle = longint'(core_cycle);
    next = expected_words[0];
    word = bit_reversed(next[35:33]);
    round = next[51:36];
    if (word == 0) begin
      if (res_valid && !word_shown) begin
        word_shown = 1'b1;
        word_late = 1'b0;
        shown_cycle = cycle;
        first_cycle = cycle;
        first_known = !previous_valid;
        if (first_known) timed_rounds++;
        if (first_known && window_rounds.exists(round) && last_row_ps.exists(round)) begin
          edges = core_edges_after(last_row_ps[round], now_ps());
          if (window_count == 0 || edges < window_least) window_least = edges;
          if (window_count == 0 || edges > window_most) window_most = edges;
          window_count++;
          if (edges < FIRST_WORD_MIN || edges > FIRST_WORD_MAX) begin
            fail($sformatf("round %0d: first word %0d core_clk edges after the last row, expected %0d to %0d",
                           round, edges, FIRST_WORD_MIN, FIRST_WORD_MAX));
          end
        end
      end
      return;
    end
    due = word_due(word);
    if (res_valid && !word_shown) begin
      word_shown = 1'b1;
      shown_cycle = cycle;
      if (first_known && cycle < due) begin
        fail($sformatf("round %0d word %0d (point %0d): valid from F+%0d, expected F+%0d", round, word,
                       next[35:33], cycle - first_cycle, due - first_cycle));
      end
    end else if (!res_valid && cycle >= due && !word_late) begin
      word_late = 1'b1;
      fail($sformatf("round %0d word %0d (point %0d): not valid at F+%0d", round, word, next[35:33],
                     cycle - first_cycle));
    end
  endtask

  task automatic take_word(logic [31:0] data, logic last);
    logic [51:0] expected;
    if (expected_words.size() == 0) begin
      fail($sformatf("unexpected result word %08h (res_last %b)", data, last));
      return;
    end
    expected = expected_words.pop_front();
    words_received++;
    if (data !== expected[31:0] || last !== expected[32]) begin
      fail($sformatf("round %0d word %0d (point %0d): res_data %08h res_last %b, expected %08h res_last %b",
                     expected[51:36], bit_reversed(expected[35:33]), expected[35:33], data, last, expected[31:0],
                     expected[32]));
    end
  endtask

  // A plan is taken up by the next round whose words are expected, before its first word appears.
  function automatic bit sink_ready();
    int word;
    longint cycles;
    longint next_cycle;
    longint due;
    if (ready_hold) return 1'b0;
    if (expected_words.size() != 0 && plan_round >= 0 && expected_words[0][51:36] == 16'(plan_round)) begin
      word = bit_reversed(expected_words[0][35:33]);
      cycles = plan[word];
      next_cycle = longint'(core_cycle) + 1;
      if (word_shown) return next_cycle - shown_cycle >= cycles;
      if (word == 0 || !first_known) return cycles <= 0;
      due = word_due(word);
      if (next_cycle < due) return cycles >= 0;
      return next_cycle - due >= cycles;
    end
    if (ready_percent >= 100) return 1'b1;
    return (sink_random() % 100) < ready_percent;
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (stall_check_on && previous_valid && !previous_ready) begin
        if (!res_valid) fail("res_valid fell without a transfer");
        else if (res_data !== previous_data || res_last !== previous_last) fail("result word changed while stalled");
      end
      if (core_reset_active) begin
        core_edges_since_fall++;
        if (core_edges_since_fall >= RESULT_LOW_EDGE && res_valid) begin
          fail($sformatf("res_valid high at core_clk edge %0d of a core reset", core_edges_since_fall));
        end
        if ($realtime - reset_fall_time >= CORE_ERROR_LOW_NS && err_protocol) begin
          fail("err_protocol high late in a core reset");
        end
      end
      if (!core_reset_active) check_word_timing();
      if (res_valid && res_ready) begin
        take_word(res_data, res_last);
        previous_transfer = longint'(core_cycle);
        word_shown = 1'b0;
        word_late = 1'b0;
        if (log_transfers) transfer_cycles.push_back(core_cycle);
      end
    end
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_last = res_last;
    if (stall_plans.size() != 0 && expected_words.size() != 0 && expected_words[0][35:33] == 3'd0
        && expected_words[0][51:36] != 16'(plan_round)) begin
      foreach (plan[k]) plan[k] = stall_plans.pop_front();
      plan_round = expected_words[0][51:36];
    end
    res_ready <= #(DRIVE_NS) sink_ready();
  end

  // COMMON STEPS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic settle(int limit = 40000);
    int waited;
    waited = 0;
    while ((beat_queue.size() != 0 || beat_offered) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    while (expected_words.size() != 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("time-out after %0d core cycles: %0d beats unsent, %0d result words outstanding",
                     limit, beat_queue.size(), expected_words.size()));
      return;
    end
    wait_core(120);
    if (expected_words.size() != 0) fail($sformatf("%0d result words outstanding", expected_words.size()));

    // A beat can wait in the FIFO for as long as one lane needs to work off its backlog (16 blocks of 96
    // cycles), so the flag gets that long to reach its expected value.
    waited = 0;
    while (model_err_known && err_protocol !== model_err && waited < 2500) begin
      @(posedge core_clk);
      waited++;
    end
    if (model_err_known && err_protocol !== model_err) begin
      fail($sformatf("err_protocol is %b, expected %b", err_protocol, model_err));
    end
  endtask

  task automatic clean_round(int unsigned blocks, logic [31:0] mask);
    push_round(blocks, mask, field_value());
    settle();
  endtask

  task automatic wait_rows(int target_round, int unsigned rows, int limit = 20000);
    int waited;
    waited = 0;
    while (!(round_number == target_round && model_state == STATE_ROUND && round_rows >= rows) && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("time-out waiting for %0d rows of round %0d", rows, round_number));
  endtask

  task automatic reset_model_for(bit core, bit fab);
    if (core) begin
      model_state = STATE_IDLE;
      model_err = 1'b0;
      model_err_known = 1'b1;
    end else if (fab) begin
      case (model_state)
        STATE_ROUND: model_reject();
        STATE_PACKET: begin
          model_state = STATE_IDLE;
          model_err_known = 1'b0;
        end
        default: ;
      endcase
    end
  endtask

  // Asserts the chosen resets for the minimum length at an offset after a clock edge. The next beats, when
  // recover is set, are offered from the last fab_clk cycle of the reset so that the first beat is ready
  // in the first cycle after the reset ends.
  task automatic pulse_reset(bit core, bit fab, bit align_to_core, int offset_ps, bit recover);
    longint target_ps;
    if (align_to_core) @(posedge core_clk);
    else @(posedge fab_clk);
    target_ps = now_ps() + offset_ps;
    while (on_rising_edge(target_ps)) target_ps++;
    #((target_ps - now_ps()) / 1000.0);
    hold_reset(core, fab, recover);
  endtask

  task automatic hold_reset(bit core, bit fab, bit recover);
    // assert
    reset_fall_time = $realtime;
    await_ready = 1'b0;
    fab_edges_since_fall = 0;
    core_edges_since_fall = 0;
    core_reset_active = core;
    fab_reset_active = fab;
    if (core) begin
      core_rst_n = 1'b0;
      stall_check_on = 1'b0;
    end
    if (fab) fab_rst_n = 1'b0;
    driver_hold = 1'b1;
    driver_flush = 1'b1;
    wait (driver_flush == 1'b0);
    reset_model_for(core, fab);

    // recovery beats
    #(reset_fall_time + RESET_NS - 1.3 - $realtime);
    if (recover) begin
      push_round(2, random_mask(), field_value());
    end
    driver_hold = 1'b0;

    // release
    #(reset_fall_time + RESET_NS - $realtime);
    if (core) core_rst_n = 1'b1;
    if (fab) fab_rst_n = 1'b1;
    core_reset_active = 1'b0;
    fab_reset_active = 1'b0;
    reset_pulses++;
    if (core) begin
      words_flushed += expected_words.size();
      expected_words.delete();
      previous_valid = 1'b0;
      stall_check_on = 1'b1;
      word_shown = 1'b0;
      first_known = 1'b0;
      stall_plans.delete();
      plan_round = -1;
    end
    fab_edges_since_rise = 0;
    ready_limit = READY_LIMIT + 1;
    await_ready = 1'b1;
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_NS + 10.0);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fab_edges_since_rise = 0;
    ready_limit = READY_LIMIT + 1;
    await_ready = 1'b1;
    wait_core(4);
    checks_on = 1'b1;
  endtask

  task automatic print_window(string name, realtime start_time, realtime end_time);
    $display("FIGURE %s_start_ns %0d", name, longint'(start_time));
    $display("FIGURE %s_end_ns %0d", name, longint'(end_time));
  endtask

  // WORKLOAD
  // The window opens at the first stall of the stream after the lanes could have absorbed their full
  // backlog, so that the lanes and not the fabric set the rate, and it closes at the round's last row.
  task automatic run_workload();
    int measured_rows;
    int unsigned big_blocks;
    big_blocks = LANES >= 8 ? 2048 : 1024;
    push_round(24, ALL_LANES, field_value());
    push_round(64, ALL_LANES, field_value());
    push_round(big_blocks, ALL_LANES, field_value());
    wait_rows(3, LANES * LANE_ROWS);
    while (!(s_axis_tvalid && !s_axis_tready)) @(posedge fab_clk);
    mark_start_row = rows_accepted + 1;
    mark_end_row = 8 * (24 + 64 + big_blocks);
    settle();
    measured_rows = mark_end_row - mark_start_row;
    if (measured_rows < 2000) fail($sformatf("steady-state window of %0d rows is too short", measured_rows));
    $display("steady state from row %0d to row %0d of %0d", mark_start_row, mark_end_row, rows_accepted);
    $display("FIGURE cycles_per_krow %0d",
             (1000 * (mark_end_cycle - mark_start_cycle) + measured_rows / 2) / measured_rows);
    print_window("workload", mark_start_time, mark_end_time);
  endtask

  // IDLE
  task automatic run_idle();
    realtime idle_start;
    clean_round(8, ALL_LANES);
    push_packet(160, ALL_LANES, field_value());
    settle();
    idle_start = $realtime;
    wait_core(4000);
    print_window("idle", idle_start, $realtime);

    // a pause in the middle of the round must not let the weights run ahead
    push_rows(8 * 80, 1'b0);
    settle();
    wait_core(2500);
    push_rows(8 * 80, 1'b1);
    settle();
  endtask

  // TWO LANES
  task automatic run_two_lane();
    mark_start_row = 2 * LANE_ROWS + 64;
    mark_end_row = 8 * 80;
    push_round(80, 32'h03, field_value());
    settle();
    print_window("two_lane", mark_start_time, mark_end_time);
  endtask

  // RESETS
  task automatic sweep_reset(bit core, bit fab, bit align_to_core, int steps);
    int period_ps;
    period_ps = align_to_core ? core_period_ps : FAB_PERIOD_PS;
    for (int step = 0; step < steps; step++) begin
      push_round(1, random_mask(), field_value());
      push_round(16, random_mask(), field_value());
      wait_rows(round_number + 2, stimulus_range(6, 30));
      pulse_reset(core, fab, align_to_core, 7 + step * period_ps / steps, 1'b1);
      settle();
    end
  endtask

  task automatic run_resets();
    ready_percent = 40;
    sweep_reset(1'b0, 1'b1, 1'b0, 10);
    sweep_reset(1'b1, 1'b0, 1'b1, 10);
    sweep_reset(1'b1, 1'b1, 1'b0, 5);
    sweep_reset(1'b1, 1'b1, 1'b1, 5);
    ready_percent = 100;

    // masked lanes through a core reset
    push_round(16, 32'h03, field_value());
    wait_rows(round_number + 1, 40);
    pulse_reset(1'b1, 1'b0, 1'b0, stimulus_range(0, 1249), 1'b0);
    settle();
    clean_round(12, ALL_LANES);

    // aborted round, then a core reset with every lane idle
    push_packet(16, ALL_LANES, field_value());
    push_rows(40, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    settle();
    pulse_reset(1'b1, 1'b0, 1'b1, stimulus_range(0, 900), 1'b0);
    settle();
    clean_round(8, ALL_LANES);

    // both resets with one lane enabled
    push_round(16, 32'h10, field_value());
    wait_rows(round_number + 1, 20);
    pulse_reset(1'b1, 1'b1, 1'b0, stimulus_range(0, 1249), 1'b0);
    settle();
    clean_round(9, ALL_LANES);

    // fabric reset while results are delivered
    ready_hold = 1'b1;
    push_round(4, random_mask(), field_value());
    while (!res_valid) @(posedge core_clk);
    ready_hold = 1'b0;
    ready_percent = 30;
    while (words_received % 8 < 2) @(posedge core_clk);
    pulse_reset(1'b0, 1'b1, 1'b0, stimulus_range(0, 1249), 1'b0);
    ready_percent = 100;
    settle();

    // fabric reset after the last row, with the lanes still busy
    push_round(6, ALL_LANES, field_value());
    while (beat_queue.size() != 0 || beat_offered) @(posedge core_clk);
    wait_core(40);
    pulse_reset(1'b0, 1'b1, 1'b0, stimulus_range(0, 1249), 1'b0);
    settle();

    // fabric reset inside a packet
    valid_percent = 15;
    push_packet(4096, ALL_LANES, field_value());
    while (!(model_state == STATE_PACKET && packet_index >= 5)) @(posedge fab_clk);
    valid_percent = 100;
    pulse_reset(1'b0, 1'b1, 1'b0, stimulus_range(0, 1249), 1'b1);
    settle();

    // core resets in quick succession, the second one landing in each step of the first one's release
    for (int gap = 0; gap < 10; gap++) begin
      push_round(16, random_mask(), field_value());
      wait_rows(round_number + 1, 12);
      pulse_reset(1'b1, 1'b0, 1'b1, 7, 1'b0);
      #(gap < 9 ? 11.0 + gap : 30.0);
      pulse_reset(1'b1, gap % 3 == 2, 1'b1, 7, 1'b1);
      settle();
    end

    // fabric reset while rows arrive
    push_round(8, ALL_LANES, field_value());
    wait_rows(round_number + 1, 20);
    pulse_reset(1'b0, 1'b1, 1'b1, stimulus_range(0, 900), 1'b0);
    settle();
    if (model_err != 1'b1 || !model_err_known) fail("model lost the abort of the reset round");
    clean_round(3, random_mask());
    $display("%0d reset pulses, %0d beats taken in the first fab_clk edge of a reset, %0d result words cut by core resets",
             reset_pulses, beats_lost, words_flushed);
    $display("s_axis_tready back at most %0d fab_clk edges after the pins rose", slowest_ready);
  endtask

  // PROTOCOL ERRORS
  task automatic run_protocol();
    valid_percent = 60;
    ready_percent = 70;
    clean_round(2, ALL_LANES);

    // zero mask, then a mask of absent lanes
    push_round(3, 32'h00, field_value());
    settle();
    clean_round(2, random_mask());
    push_round(3, ABOVE_LANES, field_value());
    settle();
    clean_round(3, random_mask());

    // block count out of range
    push_round(0, ALL_LANES, field_value());
    settle();
    clean_round(1, random_mask());
    push_config(HEADER_BLOCK_COUNT, MAX_BLOCKS + 1, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    push_rows(8, 1'b1);
    settle();
    clean_round(2, random_mask());
    push_config(HEADER_BLOCK_COUNT, 32'h8000_0001, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b1);
    settle();
    clean_round(1, random_mask());

    // counts above the limit whose low bits alone would give a short legal packet
    push_config(HEADER_BLOCK_COUNT, 2 * MAX_BLOCKS + 1, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b1);
    push_rows(8, 1'b1);
    settle();
    clean_round(1, random_mask());
    push_config(HEADER_BLOCK_COUNT, MAX_BLOCKS + 1, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b1);
    push_rows(8, 1'b1);
    settle();
    clean_round(1, random_mask());

    // the largest block count is legal and its packet clears the flag
    push_rows(1, 1'b0);
    settle();
    push_packet(MAX_BLOCKS, ALL_LANES, field_value());
    settle();
    push_rows(8, 1'b0);
    clean_round(2, random_mask());
    clean_round(1, random_mask());

    // TLAST on a block count
    push_config(HEADER_BLOCK_COUNT, 2, 1'b1);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    push_config(HEADER_CHALLENGE + 0, field_value(), 1'b1);
    push_rows(16, 1'b1);
    settle();
    clean_round(2, random_mask());

    // row with no configuration
    push_rows(3, 1'b0);
    push_rows(1, 1'b1);
    settle();
    clean_round(2, random_mask());

    // early TLAST in a packet and in a round
    push_config(HEADER_BLOCK_COUNT, 4, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b1);
    push_config(HEADER_CHALLENGE + 1, field_value(), 1'b0);
    push_config(HEADER_CHALLENGE + 0, field_value(), 1'b1);
    push_rows(32, 1'b1);
    settle();
    clean_round(2, random_mask());
    push_packet(3, ALL_LANES, field_value());
    push_rows(10, 1'b1);
    push_rows(14, 1'b1);
    settle();
    clean_round(3, random_mask());

    // missing TLAST in a packet and in a round
    push_config(HEADER_BLOCK_COUNT, 2, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    push_config(HEADER_CHALLENGE + 0, field_value(), 1'b0);
    push_rows(16, 1'b1);
    settle();
    clean_round(2, random_mask());
    push_packet(2, ALL_LANES, field_value());
    push_rows(16, 1'b0);
    settle();
    clean_round(2, random_mask());

    // block count mid-round leaves the flag set
    push_packet(4, ALL_LANES, field_value());
    push_rows(12, 1'b0);
    push_round(2, random_mask(), field_value());
    settle();
    clean_round(3, random_mask());

    // other configuration beat mid-round
    push_packet(3, ALL_LANES, field_value());
    push_rows(9, 1'b0);
    push_config(HEADER_CHALLENGE + 0, field_value(), 1'b0);
    push_rows(15, 1'b1);
    settle();
    clean_round(2, random_mask());

    // unknown headers in each state
    push_config(32'h0000_0007, field_value(), 1'b1);
    settle();
    clean_round(1, random_mask());
    push_config(HEADER_BLOCK_COUNT, 2, 1'b0);
    push_config(32'h0000_0040, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    push_config(HEADER_CHALLENGE + 0, field_value(), 1'b1);
    push_rows(16, 1'b1);
    settle();
    clean_round(2, random_mask());
    push_packet(2, ALL_LANES, field_value());
    push_rows(5, 1'b0);
    push_config(32'habc0_0000, field_value(), 1'b0);
    push_rows(11, 1'b1);
    settle();
    clean_round(2, random_mask());

    // packet restarted by a block count
    push_config(HEADER_BLOCK_COUNT, 8, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_round(2, random_mask(), field_value());
    settle();
    clean_round(2, random_mask());

    // beats out of order
    push_config(HEADER_BLOCK_COUNT, 4, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_CHALLENGE + 1, field_value(), 1'b0);
    push_config(HEADER_CHALLENGE + 0, field_value(), 1'b1);
    settle();
    clean_round(1, random_mask());
    push_config(HEADER_BLOCK_COUNT, 4, 1'b0);
    push_config(HEADER_LANE_MASK, ALL_LANES, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    push_config(HEADER_CHALLENGE + 0, field_value(), 1'b0);
    push_config(HEADER_CHALLENGE + 1, field_value(), 1'b1);
    push_rows(32, 1'b1);
    settle();
    clean_round(4, random_mask());

    // rows after a finished round, while it drains and after
    push_round(4, random_mask(), field_value());
    push_rows(1, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    settle();
    clean_round(2, random_mask());
    push_round(2, random_mask(), field_value());
    settle();
    push_rows(2, 1'b0);
    settle();
    clean_round(1, random_mask());

    // abort with lanes holding partial blocks, then a lane masked off and back on
    valid_percent = 100;
    push_packet(40, ALL_LANES, field_value());
    push_rows(8 * 21 + 3, 1'b0);
    push_config(HEADER_COSET, field_value(), 1'b0);
    settle();
    clean_round(12, ALL_LANES & ~(32'd1 << (21 % LANES)));
    clean_round(12, ALL_LANES);

    // Abort beats swept over 16 row positions of a long round at the full rate, so that an abort meets every
    // cycle of two weight issues. The round after each abort gives every lane its first block.
    for (int position = 0; position < 16; position++) begin
      for (int kind = 0; kind < 2; kind++) begin
        push_packet(64, ALL_LANES, field_value());
        push_rows(8 * 12 + position, 1'b0);
        if (kind == 1) push_config(HEADER_COSET, field_value(), 1'b0);
        push_round(LANES + 2, ALL_LANES, field_value());
        settle();
      end
    end
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    valid_percent = 70;
    ready_percent = 20;
    push_round(3, random_mask(), field_value());
    push_round(9, random_mask(), field_value());
    push_round(1, random_mask(), field_value());
    push_round(6, random_mask(), field_value());
    fork
      begin
        wait_core(300);
        ready_hold = 1'b1;
        wait_core(1500);
        ready_hold = 1'b0;
        wait_core(200);
        ready_hold = 1'b1;
        wait_core(2000);
        ready_hold = 1'b0;
      end
    join_none
    wait_core(4100);
    settle();

    // rounds stacked behind a full output buffer
    valid_percent = 100;
    ready_hold = 1'b1;
    push_round(5, ALL_LANES, field_value());
    push_round(2, random_mask(), field_value());
    push_round(4, random_mask(), field_value());
    wait_core(3000);
    ready_hold = 1'b0;
    ready_percent = 50;
    settle();
  endtask

  // FIELD AND SIZE EDGES
  task automatic run_edges();
    value_mode = 1;
    push_round(1, ALL_LANES, 32'd0);
    push_round(3, 32'h01, 32'(P));
    push_round(5, LAST_LANE, 32'(P - 1));
    push_round(17, 32'h5a & ALL_LANES, 32'(MAX_31));
    push_round(2, (32'd1 << LANES) | 32'h01, 32'd1);
    push_round(6, ALL_LANES, 32'h8000_0000);
    push_round(33, ALL_LANES, 32'(OMEGA));
    settle();
    value_mode = 0;
    push_round(260, ALL_LANES, field_value());
    push_round(3, ALL_LANES, field_value());
    push_round(7, (32'hc3 & ALL_LANES) | LAST_LANE, field_value());
    settle();
    value_mode = 1;
    push_round(16, 32'h24, field_value());
    push_round(1, 32'h01, 32'h8000_0000 | 32'(P));
    settle();

    // one lane takes a long round behind its full weight queue
    value_mode = 0;
    push_round(40, LAST_LANE, field_value());
    push_round(9, ALL_LANES & ~LAST_LANE, field_value());
    settle();

    // the same on a north lane, whose station must hold each weight until the block's first row is in
    push_round(40, 32'h02, field_value());
    settle();
  endtask

  // MODEL CASES
  // Replays the generated stream cases and holds the bench reference to the model's results and error
  // flags, beat by beat, before the design is compared with the reference as usual.
  task automatic play_case(string name);
    int file;
    int count;
    string line;
    logic [127:0] data;
    int last;
    int error_flag;
    longint unsigned words [8];
    file = $fopen({"tests/cases/rounds/", name, ".beats"}, "r");
    if (file == 0) begin
      fail($sformatf("tests/cases/rounds/%s.beats cannot be read", name));
      return;
    end
    void'($fgets(line, file));
    count = 0;
    while ($fscanf(file, "%h %d %d", data, last, error_flag) == 3) begin
      beat_queue.push_back({last[0], data});
      case_errors.push_back(error_flag[0]);
      count++;
    end
    $fclose(file);
    file = $fopen({"tests/cases/rounds/", name, ".results"}, "r");
    if (file == 0) begin
      fail($sformatf("tests/cases/rounds/%s.results cannot be read", name));
      return;
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", words[0], words[1], words[2], words[3], words[4], words[5],
                   words[6], words[7]) == 8) begin
      case_results.push_back(words);
    end
    $fclose(file);
    if (count == 0) fail($sformatf("case %s holds no beats", name));
    settle();
    if (case_errors.size() != 0 || case_results.size() != 0) begin
      fail($sformatf("case %s: %0d error flags and %0d result lines not reached", name, case_errors.size(),
                     case_results.size()));
    end
    case_errors.delete();
    case_results.delete();
  endtask

  task automatic run_cases();
    string names [4] = '{"n1", "n3_mask05", "n64_edges", "protocol_abort"};
    ready_percent = 60;
    foreach (names[i]) begin
      play_case(names[i]);
      pulse_reset(1'b1, 1'b0, 1'b0, stimulus_range(0, 1249), 1'b0);
      settle();
    end
  endtask

  // RANDOM MIX
  task automatic push_faulty_round(int unsigned blocks, logic [31:0] mask);
    int fault;
    fault = stimulus_range(0, 4);
    case (fault)
      0: begin
        push_packet(blocks, mask, field_value());
        push_rows(stimulus_range(1, 8 * blocks), 1'b0);
        push_config(HEADER_COSET, field_value(), 1'b0);
      end
      1: begin
        push_packet(blocks, mask, field_value());
        push_rows(stimulus_range(1, 8 * blocks - 1), 1'b1);
      end
      2: begin
        push_packet(blocks, mask, field_value());
        push_rows(8 * blocks, 1'b0);
      end
      3: push_round(blocks, 32'h0, field_value());
      default: begin
        push_packet(blocks, mask, field_value());
        push_rows(stimulus_range(0, 8 * blocks - 1), 1'b0);
      end
    endcase
  endtask

  task automatic run_mixed();
    int unsigned blocks;
    for (int batch = 0; batch < 8; batch++) begin
      valid_percent = stimulus_range(40, 100);
      ready_percent = stimulus_range(10, 100);
      for (int round = 0; round < 4; round++) begin
        blocks = stimulus_range(0, 3) == 0 ? stimulus_range(17, 48) : stimulus_range(1, 12);
        if (stimulus_range(0, 5) == 0) push_faulty_round(blocks, random_mask());
        else push_round(blocks, random_mask(), field_value());
      end
      settle();
    end
  endtask

  // RESULT ORDER
  task automatic push_plan(int word, int cycles);
    for (int k = 0; k < 8; k++) stall_plans.push_back(k == word ? cycles : 0);
  endtask

  task automatic push_stalls(int stalls [8]);
    foreach (stalls[k]) stall_plans.push_back(stalls[k]);
  endtask

  // Returns in the second half of the first cycle in which the word is on the port.
  task automatic wait_word(int round, int word, int limit = 5000);
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge core_clk);
      if (res_valid && expected_words.size() != 0 && expected_words[0][51:36] == 16'(round)
          && bit_reversed(expected_words[0][35:33]) == word) begin
        return;
      end
    end
    fail($sformatf("time-out waiting for word %0d of round %0d", word, round));
  endtask

  task automatic wait_last_row(int round, int limit = 5000);
    for (int waited = 0; waited < limit && !last_row_ps.exists(round); waited++) @(posedge core_clk);
    if (!last_row_ps.exists(round)) fail($sformatf("time-out waiting for the last row of round %0d", round));
  endtask

  task automatic reset_off_edge();
    #0.011;
    while (on_rising_edge(now_ps())) #0.001;
  endtask

  task automatic run_order();
    int round;
    int stalls [8];
    int lengths [3] = '{1, 2, 5};

    // first word after the last row, one block on lane 0 at many phases of the two clocks
    for (int trial = 0; trial < 12; trial++) begin
      window_rounds[round_number + 1] = 1'b1;
      push_round(1, ALL_LANES, field_value());
      settle();
      wait_core(stimulus_range(0, 11));
    end
    $display("first word %0d to %0d core_clk edges after the last row in %0d rounds", window_least, window_most,
             window_count);
    if (window_count != 12) fail($sformatf("%0d of 12 rounds measured from the last row", window_count));

    // res_ready low from the first cycle of one word
    for (int word = 0; word < 8; word++) begin
      foreach (lengths[i]) begin
        push_plan(word, lengths[i]);
        push_round(1, random_mask(), field_value());
      end
    end
    settle();

    // res_ready low at every word, then low while the register waits for word 1
    stalls = '{1, 1, 1, 1, 1, 1, 1, 1};
    push_stalls(stalls);
    push_round(1, random_mask(), field_value());
    stalls = '{3, 2, 3, 2, 3, 2, 3, 2};
    push_stalls(stalls);
    push_round(1, random_mask(), field_value());
    stalls = '{2, -1, 0, 0, 0, 0, 0, 0};
    push_stalls(stalls);
    push_round(1, random_mask(), field_value());
    for (int trial = 0; trial < 4; trial++) begin
      foreach (stalls[k]) stalls[k] = stimulus_range(0, 4);
      push_stalls(stalls);
      push_round(1, random_mask(), field_value());
    end
    settle();

    // The next round's rows follow at once. Holding word 7 lets that round drain behind it, so its words must
    // leave in the cycles right after. Holding an earlier word keeps the buffer busy and the drain waits.
    for (int word = 0; word < 8; word++) begin
      round = round_number + 1;
      push_plan(word, 3);
      push_round(2, random_mask(), field_value());
      push_round(1, ALL_LANES, field_value());
      wait_word(round, word);
      ready_hold = 1'b1;
      wait_last_row(round + 1);
      wait_core(FIRST_WORD_MAX + 40);
      transfer_cycles.delete();
      log_transfers = 1'b1;
      ready_hold = 1'b0;
      settle();
      log_transfers = 1'b0;
      if (transfer_cycles.size() != 16 - word) begin
        fail($sformatf("%0d words after the hold at word %0d, expected %0d", transfer_cycles.size(), word,
                       16 - word));
      end else begin
        for (int i = 1; i < (word == 7 ? 9 : 8 - word); i++) begin
          if (transfer_cycles[i] != transfer_cycles[0] + i) begin
            fail($sformatf("hold at word %0d: word %0d after it left %0d cycles later, expected %0d", word, i,
                           transfer_cycles[i] - transfer_cycles[0], i));
          end
        end
      end
    end

    // core reset while each word is on the port, first flowing and then held
    for (int held = 0; held < 2; held++) begin
      for (int word = 0; word < 8; word++) begin
        round = round_number + 1;
        push_plan(word, held ? 40 : 0);
        push_round(1, random_mask(), field_value());
        wait_word(round, word);
        if (held) begin
          pulse_reset(1'b1, 1'b0, 1'b1, stimulus_range(0, 30 * core_period_ps), 1'b1);
        end else begin
          reset_off_edge();
          hold_reset(1'b1, 1'b0, 1'b1);
        end
        settle();
      end
    end

    // a fabric reset alone keeps the words and their timing
    for (int word = 0; word < 8; word++) begin
      round = round_number + 1;
      push_plan(word, 20);
      push_round(1, random_mask(), field_value());
      wait_word(round, word);
      reset_off_edge();
      hold_reset(1'b0, 1'b1, 1'b1);
      settle();
    end
    $display("%0d rounds timed from their first word, %0d reset pulses", timed_rounds, reset_pulses);
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    stimulus_state = {32'h9e37_79b9, seed} ^ 64'h0123_4567_89ab_cdef;
    driver_state = {seed, 32'h85eb_ca6b};
    sink_state = {32'hc2b2_ae35, ~seed};
    case (test_name)
      "workload": watchdog_us = 60.0;
      "resets": watchdog_us = 60.0;
      "protocol": watchdog_us = 60.0;
      "mixed": watchdog_us = 60.0;
      "order": watchdog_us = 60.0;
      default: watchdog_us = 30.0;
    endcase

    // reference self-check
    if (pow_mod(OMEGA, 4) != P - 1 || pow_mod(31, (P - 1) / 8) != OMEGA) fail("field constants are inconsistent");

    initial_reset();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "two_lane": run_two_lane();
      "resets": run_resets();
      "protocol": run_protocol();
      "backpressure": run_backpressure();
      "edges": run_edges();
      "cases": run_cases();
      "mixed": run_mixed();
      "order": run_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    $display("test %s: %0d rounds, %0d rows, %0d result words, %0d core cycles",
             test_name, rounds_completed, rows_accepted, words_received, core_cycle);
    finish_run();
  end

endmodule
