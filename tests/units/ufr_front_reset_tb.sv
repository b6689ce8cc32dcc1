module ufr_front_reset_tb;

  localparam int ENTRIES = 16;
  localparam int READY_LIMIT = 64;               // fab_clk cycles to s_axis_tready after the pin rises
  localparam logic [31:0] HEADER_TAG = 32'h0000_0005;

  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.625 fab_clk = ~fab_clk;
  always #0.4545 core_clk = ~core_clk;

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
  logic         read_ready;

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
    if (errors <= 40) $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic logic [4:0] to_binary(logic [4:0] gray);
    logic [4:0] binary;
    for (int i = 4; i >= 0; i--) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // FIFO STATE
  // Write pointer and occupancy as the two sides hold them, for coverage only.
  function automatic int write_pointer();
    return int'(to_binary(u_fifo.write_gray));
  endfunction

  function automatic int occupancy();
    return int'(5'(to_binary(u_fifo.write_gray) - to_binary(u_fifo.read_gray)));
  endfunction

  // STREAM SOURCE
  // Every beat carries its own sequence number, and the unknown header keeps
  // the fields unreduced.
  logic [128:0] taken [$];
  int unsigned  sequence_number = 0;
  int unsigned  valid_percent = 100;
  bit           drive = 1'b0;
  bit           ready_seen = 1'b0;

  always @(negedge fab_clk) begin
    if (s_axis_tvalid && ready_seen) begin
      taken.push_back({s_axis_tlast, s_axis_tdata});
      s_axis_tvalid = 1'b0;
    end
    if (drive && !s_axis_tvalid && ($urandom % 100) < valid_percent) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {HEADER_TAG, $urandom, sequence_number, $urandom};
      s_axis_tlast  = $urandom % 2;
      sequence_number++;
    end
    ready_seen = s_axis_tready;
  end

  // CORE READER
  // The reader behaves as the decoder: it takes no beat in the cycle of a
  // fabric abort. The abort and the fall of the core logic reset mark the
  // point after which only beats taken after the reset may appear.
  int          read_percent = 100;
  int          read_target = -1;             // occupancy the reader steers to, -1 for none
  bit          read_choice = 1'b0;
  int unsigned delivered = 0;
  int unsigned cuts = 0;
  logic        logic_rst_n_before = 1'b1;

  assign read_ready = read_choice & ~fabric_abort;

  always @(negedge core_clk) begin
    if (read_target >= 0) begin
      if (occupancy() < read_target) read_choice = 1'b0;
      else if (occupancy() > read_target) read_choice = 1'b1;
      else read_choice = $urandom % 2;
    end else begin
      read_choice = ($urandom % 100) < read_percent;
    end
  end

  always @(posedge core_clk) begin
    if (read_valid && read_ready && logic_rst_n) begin
      if (taken.size() == 0) begin
        fail($sformatf("beat %h delivered, none due", read_data[63:32]));
      end else begin
        logic [128:0] expected;
        expected = taken.pop_front();
        if (read_data !== expected) begin
          fail($sformatf("delivered beat %h (%h), expected beat %h (%h)", read_data[63:32], read_data,
                         expected[63:32], expected));
        end
      end
      delivered++;
    end
    if (fabric_abort || (logic_rst_n_before && !logic_rst_n)) begin
      taken.delete();
      cuts++;
    end
    logic_rst_n_before = logic_rst_n;
  end

  // COVERAGE
  // Bins of write pointer and occupancy at the moment each pin falls.
  bit covered [3][32][ENTRIES + 1];
  int fired [3];

  function automatic int missing(int kind);
    int count;
    count = 0;
    for (int w = 0; w < 32; w++) begin
      for (int k = 0; k <= ENTRIES; k++) begin
        if (!covered[kind][w][k]) count++;
      end
    end
    return count;
  endfunction

  // RESET PULSE
  // kind 0 is a fabric reset, kind 1 a core reset, kind 2 both. The pin falls
  // at a random point of the clock cycles and stays low 30 to 60 ns.
  int slowest_ready = 0;

  task automatic reset_pulse(int kind);
    int cycles;
    int cuts_before;
    covered[kind][write_pointer()][occupancy()] = 1'b1;
    fired[kind]++;
    cuts_before = cuts;
    if (kind != 1) fab_rst_n = 1'b0;
    if (kind != 0) core_rst_n = 1'b0;
    #(30.0 + $urandom_range(30000) / 1000.0);
    if (s_axis_tready) fail("s_axis_tready high during a reset");
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    cycles = 0;
    while (!s_axis_tready && cycles <= READY_LIMIT + 40) begin
      @(posedge fab_clk);
      #0.01;
      cycles++;
    end
    if (cycles > slowest_ready) slowest_ready = cycles;
    if (cycles > READY_LIMIT) fail($sformatf("s_axis_tready back %0d fab_clk cycles after the pin rose", cycles));
    if (cuts == cuts_before) fail("reset without a fabric abort or a core logic reset");
  endtask

  // Beats written after the reset must all come out, and the FIFO must then
  // show all its entries free.
  task automatic drain_check();
    int guard;
    read_target  = -1;
    read_percent = 40 + $urandom % 61;
    drive = 1'b1;
    repeat (40 + $urandom % 40) @(negedge fab_clk);
    drive = 1'b0;
    read_percent = 100;
    guard = 0;
    while ((taken.size() != 0 || s_axis_tvalid) && guard < 1000) begin
      @(negedge fab_clk);
      guard++;
    end
    if (taken.size() != 0) fail($sformatf("%0d beats written after the reset never delivered", taken.size()));
    repeat (8) @(negedge fab_clk);
    if (write_free != 5'(ENTRIES)) fail($sformatf("FIFO idle with %0d entries free", write_free));
    if (read_valid) fail("output register valid in an idle FIFO");
  endtask

  // Steers writer and reader until the pair is seen, then fires the reset at
  // a random point where it still holds, or at the time-out in any state.
  task automatic reach_and_fire(int kind, int pointer, int entries);
    int steps;
    drive         = 1'b1;
    valid_percent = 100;
    read_target   = entries;
    steps         = 0;
    while (!(write_pointer() == pointer && occupancy() == entries && $urandom % 4 == 0) && steps < 40000) begin
      #0.05;
      steps++;
      if (steps % 4000 == 0) valid_percent = 50 + $urandom % 51;
    end
    reset_pulse(kind);
  endtask

  task automatic sweep(int kind);
    for (int pass = 0; pass < 10 && missing(kind) != 0; pass++) begin
      for (int w = 0; w < 32; w++) begin
        for (int k = 0; k <= ENTRIES; k++) begin
          if (!covered[kind][w][k]) begin
            reach_and_fire(kind, w, k);
            drain_check();
          end
        end
      end
    end
  endtask

  initial begin
    #40;
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    wait (s_axis_tready);
    @(negedge fab_clk);

    sweep(0);
    sweep(1);
    for (int i = 0; i < 64; i++) begin
      reach_and_fire(2, $urandom % 32, $urandom % (ENTRIES + 1));
      drain_check();
    end

    $display("fabric resets %0d, bins missing %0d of %0d", fired[0], missing(0), 32 * (ENTRIES + 1));
    $display("core resets %0d, bins missing %0d of %0d", fired[1], missing(1), 32 * (ENTRIES + 1));
    $display("resets of both pins %0d", fired[2]);
    $display("%0d beats sent, %0d delivered, s_axis_tready back within %0d fab_clk cycles", sequence_number,
             delivered, slowest_ready);
    for (int kind = 0; kind < 2; kind++) begin
      for (int w = 0; w < 32; w++) begin
        for (int k = 0; k <= ENTRIES; k++) begin
          if (!covered[kind][w][k]) fail($sformatf("no %s reset at write pointer %0d with %0d entries",
                                                   kind == 0 ? "fabric" : "core", w, k));
        end
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
