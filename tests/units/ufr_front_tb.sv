// Unit test of the stream input, the FIFO and the reset handshakes.
module ufr_front_tb;

  localparam logic [30:0] P = 31'd2013265921;

  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  real  core_half_ns = 0.4545;

  always #0.625 fab_clk = ~fab_clk;
  always #(core_half_ns) core_clk = ~core_clk;

  // DUT
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         core_request;
  logic         core_acknowledge;
  logic         fabric_request;
  logic         flush_acknowledge;
  logic         result_rst_n;
  logic         logic_rst_n;
  logic         lane_hold;
  logic         fifo_flush;
  logic         fabric_abort;
  logic         write_clear;
  logic         write_valid;
  logic [128:0] write_data;
  logic [4:0]   write_free;
  logic         read_valid;
  logic [128:0] read_data;
  logic         read_ready = 1'b0;

  ufr_core_reset u_core_reset (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_request    (fabric_request),
    .core_acknowledge  (core_acknowledge),
    .core_request      (core_request),
    .flush_acknowledge (flush_acknowledge),
    .result_rst_n      (result_rst_n),
    .logic_rst_n       (logic_rst_n),
    .lane_hold         (lane_hold),
    .fifo_flush        (fifo_flush),
    .fabric_abort      (fabric_abort)
  );

  ufr_stream_in u_stream_in (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .core_request      (core_request),
    .flush_acknowledge (flush_acknowledge),
    .fabric_request    (fabric_request),
    .core_acknowledge  (core_acknowledge),
    .write_clear       (write_clear),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_free        (write_free)
  );

  ufr_async_fifo u_fifo (
    .fab_clk     (fab_clk),
    .core_clk    (core_clk),
    .test_mode   (1'b0),
    .write_clear (write_clear),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_free  (write_free),
    .flush       (fifo_flush),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_ready  (read_ready)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic logic [30:0] reduced(logic [30:0] value);
    return (value >= P) ? value - P : value;
  endfunction

  // The FIFO carries each beat with its fields reduced: all three for a row,
  // TDATA[30:0] for COSET and CHALLENGE, none for the other headers.
  function automatic logic [128:0] stored(logic last, logic [127:0] data);
    logic [128:0] word;
    logic [31:0]  header;
    word   = {last, data};
    header = data[127:96];
    if (header == 32'h0 || header == 32'h3 || (header >= 32'h10 && header <= 32'h23)) word[30:0] = reduced(data[30:0]);
    if (header == 32'h0) begin
      word[62:32] = reduced(data[62:32]);
      word[94:64] = reduced(data[94:64]);
    end
    return word;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    case ($urandom % 6)
      0: data[127:96] = 32'h0;
      1: data[127:96] = 32'h3;
      2: data[127:96] = 32'h10 + $urandom % 20;
      3: data[127:96] = 32'h1;
      default: data[127:96] = 32'h0;
    endcase
    if ($urandom % 3 == 0) data[30:0] = P + 31'($urandom % 16);
    return data;
  endfunction

  // TRAFFIC
  // A beat counts as taken at a fab_clk edge where tvalid and tready were high.
  logic [128:0] sent [$];
  int unsigned  taken = 0;
  int unsigned  read = 0;
  int unsigned  valid_percent = 80;
  int unsigned  ready_percent = 80;
  bit           ready_seen = 1'b0;
  bit           drive = 1'b0;

  always @(negedge fab_clk) begin
    if (s_axis_tvalid && ready_seen) begin
      sent.push_back(stored(s_axis_tlast, s_axis_tdata));
      taken++;
      s_axis_tvalid = 1'b0;
    end
    if (drive && !s_axis_tvalid && ($urandom % 100) < valid_percent) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = random_beat();
      s_axis_tlast  = $urandom % 2;
    end
    ready_seen = s_axis_tready;
  end

  always @(negedge core_clk) begin
    read_ready = ($urandom % 100) < ready_percent;
  end

  always @(posedge core_clk) begin
    if (read_valid && read_ready) begin
      if (sent.size() == 0) begin
        fail("beat read that was never taken");
      end else begin
        logic [128:0] expected;
        expected = sent.pop_front();
        if (read_data !== expected) fail($sformatf("beat %0d: %h, expected %h", read, read_data, expected));
      end
      read++;
    end
  end

  // RESETS
  int unsigned aborts = 0;

  always @(posedge core_clk) begin
    if (fabric_abort) aborts++;
  end

  task automatic wait_empty();
    int guard;
    guard = 0;
    drive = 1'b0;
    while ((sent.size() != 0 || s_axis_tvalid) && guard < 2000) begin
      @(negedge core_clk);
      guard++;
    end
    if (sent.size() != 0) fail($sformatf("%0d beats taken and never read", sent.size()));
  endtask

  // Beats still in flight at a reset are lost on purpose, so the bench
  // forgets them once tready is back.
  task automatic reset_pulse(bit fabric, bit core);
    int cycles;
    @(negedge fab_clk);
    if (fabric) fab_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    repeat (2) @(posedge fab_clk);
    #0.01;
    if (fabric && s_axis_tready) fail("tready high on the second fab_clk edge of a fabric reset");
    #30;
    if (core) begin
      repeat (32) @(posedge core_clk);
    end
    if (s_axis_tready) fail("tready high during a reset");
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    cycles = 0;
    while (!s_axis_tready && cycles < 100) begin
      @(posedge fab_clk);
      #0.01;
      cycles++;
    end
    if (cycles > (core ? 48 : 16)) fail($sformatf("tready back after %0d fab_clk cycles", cycles));
    if (read_valid) fail("output register still valid after the flush");
    sent.delete();
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    #40;
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    wait (s_axis_tready);
    aborts = 0;

    drive = 1'b1;
    repeat (3000) @(negedge fab_clk);
    wait_empty();

    // A slow reader fills the FIFO, a fast one drains it.
    ready_percent = 10;
    valid_percent = 100;
    drive = 1'b1;
    repeat (3000) @(negedge fab_clk);
    ready_percent = 100;
    wait_empty();

    for (int i = 0; i < 12; i++) begin
      ready_percent = 20 + $urandom % 80;
      drive = 1'b1;
      repeat (200 + $urandom % 300) @(negedge fab_clk);
      reset_pulse(i % 3 != 1, i % 3 != 0);
      drive = 1'b1;
      repeat (300) @(negedge fab_clk);
      wait_empty();
    end
    if (aborts != 8) fail($sformatf("%0d fabric aborts for 8 fabric resets", aborts));

    // A slower core clock still keeps order.
    core_half_ns = 0.9;
    drive = 1'b1;
    repeat (3000) @(negedge fab_clk);
    wait_empty();

    $display("%0d beats taken, %0d read", taken, read);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
