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

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    play("n1");
    play("n3_mask05");
    play("n64_edges");
    play("protocol_abort");
    repeat (100) @(negedge clk);

    // A fabric reset in PACKET discards the packet quietly.
    send(32'h1, 32'd2, 1'b0);
    send(32'h2, 32'h3, 1'b0);
    pulse_fabric_abort();
    expect_error(1'b0, "fabric reset in a packet");
    send(32'h3, 32'd5, 1'b0);
    expect_error(1'b1, "coset beat after a discarded packet");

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
    if (rounds_received != 5) fail($sformatf("%0d rounds received, expected 5", rounds_received));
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
