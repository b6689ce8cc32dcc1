// Unit test of the stream decoder against the model's beat files.
module ufr_decoder_tb #(
  parameter int LANES = 8
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic             beat_valid = 1'b0;
  logic [128:0]     beat = '0;
  logic             beat_ready;
  logic             fabric_abort = 1'b0;
  logic             rows_open = 1'b0;
  logic             lanes_free = 1'b1;
  logic             round_start;
  logic             round_abort;
  logic             round_received;
  logic [LANES-1:0] lane_mask;
  logic [30:0]      coset;
  logic             eq_begin;
  logic             eq_abort;
  logic [4:0]       challenge_count;
  logic [20:0]      packet_block_count;
  logic             challenge_valid;
  logic [4:0]       challenge_index;
  logic [30:0]      challenge_value;
  logic             block_dealt;
  logic             row_valid;
  logic [92:0]      row_data;
  logic [2:0]       row_lane;
  logic             row_first;
  logic             row_ready = 1'b1;
  logic             err_protocol;

  ufr_decoder #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .beat_valid         (beat_valid),
    .beat               (beat),
    .beat_ready         (beat_ready),
    .fabric_abort       (fabric_abort),
    .rows_open          (rows_open),
    .lanes_free         (lanes_free),
    .round_start        (round_start),
    .round_abort        (round_abort),
    .round_received     (round_received),
    .lane_mask          (lane_mask),
    .coset              (coset),
    .eq_begin           (eq_begin),
    .eq_abort           (eq_abort),
    .challenge_count    (challenge_count),
    .packet_block_count (packet_block_count),
    .challenge_valid    (challenge_valid),
    .challenge_index    (challenge_index),
    .challenge_value    (challenge_value),
    .block_dealt        (block_dealt),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_lane           (row_lane),
    .row_first          (row_first),
    .row_ready          (row_ready),
    .err_protocol       (err_protocol)
  );

  int errors = 0;
  int unsigned clean_rounds = 0;
  int sweep_counts[5] = '{1, 2, 4, 17, 100};

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $time, message);
  endtask

  // ROUND BOOKKEEPING
  // The bench plays the sequencer: rows open a few cycles after a round
  // starts, and a finished round frees the lanes some cycles later.
  int unsigned rounds_started = 0;
  int unsigned rounds_received = 0;
  int unsigned rows_in_round = 0;
  int unsigned free_delay = 0;
  int unsigned open_delay = 0;
  logic [LANES-1:0] round_mask;
  int               expected_lane;

  function automatic int next_lane(logic [LANES-1:0] mask, int lane);
    for (int i = 1; i <= LANES; i++) begin
      if (mask[(lane + i) % LANES]) return (lane + i) % LANES;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    row_ready <= ($urandom % 4) != 0;

    if (round_start) begin
      rounds_started++;
      rows_in_round = 0;
      round_mask    = lane_mask;
      expected_lane = next_lane(lane_mask, LANES - 1);
      open_delay    = 3 + $urandom % 6;
      rows_open    <= 1'b0;
      lanes_free   <= 1'b0;
    end else if (open_delay != 0) begin
      open_delay--;
      if (open_delay == 0) rows_open <= 1'b1;
    end

    if (round_abort) begin
      rows_open  <= 1'b0;
      lanes_free <= 1'b1;
      open_delay = 0;
    end

    if (row_valid) begin
      if (!rows_open) fail("row dealt before the rows were opened");
      if (!row_ready) fail("row dealt while the row bus was full");
      if (row_lane != 3'(expected_lane)) fail($sformatf("row %0d went to lane %0d, expected %0d", rows_in_round, row_lane, expected_lane));
      if (row_first != (rows_in_round % 8 == 0)) fail($sformatf("row %0d first flag %b", rows_in_round, row_first));
      if (block_dealt != row_first) fail("block_dealt differs from the first-row flag");
      if (row_data != {beat[94:64], beat[62:32], beat[30:0]}) fail("row data differs from the beat fields");
      rows_in_round++;
      if (rows_in_round % 8 == 0) expected_lane = next_lane(round_mask, expected_lane);
    end

    if (round_received) begin
      rounds_received++;
      rows_open <= 1'b0;
      free_delay = 20 + $urandom % 40;
    end else if (free_delay != 0) begin
      free_delay--;
      if (free_delay == 0) lanes_free <= 1'b1;
    end
  end

  // CHALLENGE ORDER
  logic [30:0] challenges_sent [20];
  int          challenge_expected = -1;    // next index of a checked packet

  always @(posedge clk) begin
    if (challenge_valid && challenge_expected >= 0) begin
      if (challenge_index != 5'(challenge_expected)) fail($sformatf("challenge %0d delivered, expected %0d", challenge_index, challenge_expected));
      else if (challenge_value != challenges_sent[challenge_index]) fail($sformatf("challenge %0d value %h, sent %h", challenge_index, challenge_value, challenges_sent[challenge_index]));
      challenge_expected--;
    end
  end

  // BEAT FILES
  task automatic play(string name);
    int file;
    int fields;
    int unsigned last;
    int unsigned flag;
    int unsigned beats = 0;
    logic [127:0] data;
    string line;
    file = $fopen({"tests/cases/rounds/", name, ".beats"}, "r");
    if (file == 0) begin
      fail({"cannot read ", name});
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "%h %d %d", data, last, flag);
      if (fields != 3) continue;
      @(negedge clk);
      beat_valid = 1'b1;
      beat       = {last[0], data};
      do @(posedge clk); while (!beat_ready);
      @(negedge clk);
      beat_valid = 1'b0;
      if (err_protocol !== flag[0]) fail($sformatf("%s beat %0d: err_protocol %b, model %0d", name, beats, err_protocol, flag));
      beats++;
    end
    $fclose(file);
    $display("%s: %0d beats", name, beats);
  endtask

  // DIRECTED BEATS
  task automatic send(logic [31:0] header, logic [31:0] value, bit last);
    @(negedge clk);
    beat_valid = 1'b1;
    beat       = {last, header, 64'b0, value};
    do @(posedge clk); while (!beat_ready);
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  task automatic pulse_fabric_abort();
    @(negedge clk);
    fabric_abort = 1'b1;
    @(negedge clk);
    fabric_abort = 1'b0;
  endtask

  task automatic expect_error(bit value, string what);
    repeat (2) @(negedge clk);
    if (err_protocol !== value) fail($sformatf("%s: err_protocol %b, expected %b", what, err_protocol, value));
  endtask

  // PACKET SWEEP
  task automatic send_row(bit last);
    @(negedge clk);
    beat_valid = 1'b1;
    beat       = {last, 32'h0, $urandom, $urandom, $urandom};
    do @(posedge clk); while (!beat_ready);
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  function automatic int packet_length(int count);
    return 3 + $clog2(count);
  endfunction

  // {TLAST, header, value} of a packet beat
  function automatic logic [64:0] packet_beat(int count, logic [7:0] mask, logic [30:0] coset_value, int position);
    int length = packet_length(count);
    bit last = position == length - 1;
    case (position)
      0: return {last, 32'h1, 32'(count)};
      1: return {last, 32'h2, 24'h0, mask};
      2: return {last, 32'h3, 1'b0, coset_value};
      default: begin
        int index = length - 1 - position;
        return {last, 32'h10 + 32'(index), 1'b0, challenges_sent[index]};
      end
    endcase
  endfunction

  function automatic void draw_challenges();
    for (int k = 0; k < 20; k++) challenges_sent[k] = 31'($urandom);
  endfunction

  task automatic send_packet_beat(int count, logic [7:0] mask, logic [30:0] coset_value, int position);
    logic [64:0] fields = packet_beat(count, mask, coset_value, position);
    send(fields[63:32], fields[31:0], fields[64]);
  endtask

  // The flag keeps its old value until the packet's TLAST beat is taken, and
  // the round that follows must run without a protocol error.
  task automatic clean_round(int count, logic [7:0] mask, bit flagged, string what);
    int unsigned received = rounds_received;
    int unsigned started = rounds_started;
    logic [30:0] coset_value = 31'($urandom);
    int length = packet_length(count);
    draw_challenges();
    challenge_expected = length - 4;
    for (int position = 0; position < length; position++) begin
      send_packet_beat(count, mask, coset_value, position);
      if (position < length - 1 && err_protocol !== flagged) fail($sformatf("%s: err_protocol %b after clean beat %0d, expected %b", what, err_protocol, position, flagged));
    end
    if (err_protocol !== 1'b0) fail($sformatf("%s: err_protocol %b after the clean TLAST beat", what, err_protocol));
    if (rounds_started != started + 1) fail($sformatf("%s: clean packet did not start a round", what));
    if (challenge_expected != -1) fail($sformatf("%s: challenge %0d not delivered", what, challenge_expected));
    if (lane_mask != mask[LANES-1:0]) fail($sformatf("%s: lane mask %h, sent %h", what, lane_mask, mask));
    if (coset != coset_value) fail($sformatf("%s: coset %h, sent %h", what, coset, coset_value));
    challenge_expected = -1;

    for (int row = 0; row < 8 * count; row++) begin
      send_row(row == 8 * count - 1);
      if (err_protocol !== 1'b0) fail($sformatf("%s: err_protocol %b after row %0d", what, err_protocol, row));
    end
    if (rounds_received != received + 1) fail($sformatf("%s: clean round not received", what));
    clean_rounds++;
  endtask

  // Abort a packet after `taken` beats. With `presented` the next beat is on
  // the bus in the abort cycle and must not be taken, and the rest of the
  // packet follows the abort as from a source that missed the reset.
  task automatic abort_packet(int count, int taken, bit presented);
    logic [30:0] coset_value = 31'($urandom);
    logic [64:0] fields;
    string what = $sformatf("N=%0d abort after %0d of %0d beats", count, taken, packet_length(count));
    int unsigned started = rounds_started;
    if (presented) what = {what, " with the next beat presented"};
    draw_challenges();
    for (int position = 0; position < taken; position++) begin
      send_packet_beat(count, 8'h3F, coset_value, position);
    end
    if (err_protocol !== 1'b0) fail($sformatf("%s: err_protocol %b before the abort", what, err_protocol));

    @(negedge clk);
    fabric_abort = 1'b1;
    if (presented) begin
      fields     = packet_beat(count, 8'h3F, coset_value, taken);
      beat_valid = 1'b1;
      beat       = {fields[64], fields[63:32], 64'b0, fields[31:0]};
    end
    @(posedge clk);
    if (beat_ready) fail($sformatf("%s: beat taken in the abort cycle", what));
    @(negedge clk);
    fabric_abort = 1'b0;
    beat_valid   = 1'b0;
    if (err_protocol !== 1'b1) fail($sformatf("%s: err_protocol %b after the abort edge", what, err_protocol));
    repeat (3) @(negedge clk);
    if (err_protocol !== 1'b1) fail($sformatf("%s: err_protocol %b three cycles after the abort edge", what, err_protocol));

    if (presented) begin
      for (int position = taken; position < packet_length(count); position++) begin
        send_packet_beat(count, 8'h3F, coset_value, position);
        if (err_protocol !== 1'b1) fail($sformatf("%s: err_protocol %b after stale beat %0d", what, err_protocol, position));
      end
      if (rounds_started != started) fail($sformatf("%s: discarded packet started a round", what));
    end

    clean_round(count, 8'(1 << (taken % LANES)) | 8'h81, 1'b1, what);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    play("n1");
    play("n3_mask05");
    play("n64_edges");
    play("protocol_abort");
    repeat (100) @(negedge clk);

    // A fabric reset in PACKET discards the packet with an error.
    clean_round(1, 8'hFF, err_protocol, "round before the packet sweep");
    foreach (sweep_counts[i]) begin
      for (int taken = 1; taken < packet_length(sweep_counts[i]); taken++) begin
        abort_packet(sweep_counts[i], taken, 1'b0);
        abort_packet(sweep_counts[i], taken, 1'b1);
      end
    end
    $display("packet sweep: %0d clean rounds", clean_rounds);

    // A fabric reset in ROUND aborts the round with an error.
    send(32'h1, 32'd1, 1'b0);
    send(32'h2, 32'h81, 1'b0);
    send(32'h3, 32'd7, 1'b1);
    expect_error(1'b0, "clean packet");
    wait (rows_open);
    send(32'h0, 32'd1, 1'b0);
    pulse_fabric_abort();
    expect_error(1'b1, "fabric reset in a round");
    if (round_received) fail("aborted round was received");

    // Lanes above LANES are cut from the mask before the zero check.
    send(32'h1, 32'd1, 1'b0);
    send(32'h2, 32'h100, 1'b0);
    expect_error(1'b1, "mask with no lane after the cut");

    repeat (20) @(negedge clk);
    $display("rounds started %0d, received %0d", rounds_started, rounds_received);
    if (rounds_received != 5 + clean_rounds) fail($sformatf("%0d rounds received, expected %0d", rounds_received, 5 + clean_rounds));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
