// Evaluator: weighted A*B - C at the coset points, weight queue, ring bookkeeping and scale table.
module ufr_eval (
  input  logic        clk,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        coset_load,   // cfg_start or reset at the lane port
  input  logic [30:0] cfg_coset,
  input  logic        weight_valid,
  input  logic [30:0] in_weight,    // at the lane port, a cycle ahead of weight_valid
  output logic        block_retire,
  input  logic        ring_alloc,
  input  logic        ring_push,
  output logic        ring_full,
  output logic        ext_ren,
  output logic [6:0]  ext_raddr,
  input  logic [63:0] ext_rdata,
  input  logic [3:0]  scale_addr,
  output logic [30:0] scale_data,
  output logic        scale_ready,
  output logic        term_valid,
  output logic [2:0]  term_point,
  output logic [31:0] term_data,
  output logic        term_last,
  output logic        busy
);

  localparam logic [30:0] MODULUS        = 31'd2013265921;
  localparam logic [30:0] R_SQUARED      = 31'd1172168163;
  localparam logic [30:0] INV8           = 31'd1761607681;   // 1/8
  localparam logic [30:0] INV8_R         = 31'd536870912;    // R/8
  localparam logic [30:0] INV8_R_SQUARED = 31'd1404812221;   // R^2/8
  localparam logic [3:0]  RING_SLOTS     = 4'd10;
  localparam logic [6:0]  LAST_BASE      = 7'd108;
  localparam logic [4:0]  LAST_PHASE     = 5'd17;

  localparam logic [1:0] BUILD_IDLE  = 2'd0;
  localparam logic [1:0] BUILD_COSET = 2'd1;
  localparam logic [1:0] BUILD_MONT  = 2'd2;
  localparam logic [1:0] BUILD_CHAIN = 2'd3;

  logic        unit_enable;
  logic        unit_clk;
  logic        start;
  logic        running;
  logic [4:0]  phase;
  logic [6:0]  base;
  logic [3:0]  read_word;
  logic        issue;
  logic        issue_high;
  logic [1:0]  pair;
  logic        capture_a;
  logic        capture_b;
  logic        capture_c;
  logic        release_slot;
  logic [3:0]  ring_count;
  logic [3:0]  ring_count_next;
  logic [3:0]  ready_count;
  logic [3:0]  write_pointer;
  logic [3:0]  write_next;
  logic        queue_room;
  logic [3:0]  read_pointer;
  logic [4:0]  weight_count;
  logic [30:0] weight_entry [16];
  logic [30:0] weight_block;
  logic [61:0] a_word;
  logic [30:0] b_high;
  logic [61:0] c_word;
  logic [1:0]  build_state;
  logic [30:0] coset;            // g, then g*R once the build has formed it
  logic [30:0] scale_entry [8];

  logic        mul_valid;
  logic [30:0] mul_a;
  logic [30:0] mul_b;
  logic [4:0]  mul_tag;          // {build, second product, point or entry}
  logic        product_valid;
  logic [30:0] product;
  logic [4:0]  product_tag;
  logic        mul_busy;
  logic        product_build;
  logic        product_second;
  logic [2:0]  product_index;
  logic        first_done;
  logic        table_write;
  logic        chain;

  logic [30:0] c_value;
  logic [31:0] difference;
  logic [30:0] wrapped;
  logic [30:0] reduced;

  // UNIT CLOCK
  assign unit_enable = clear | weight_valid | ring_alloc | ring_push | start | running
                     | (build_state != BUILD_IDLE) | mul_busy;

  ufr_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // BLOCK START
  // The next block may start in phase 17, where the weight register has its last use.
  // A slot is read from the cycle of its ring_push, because the first word read
  // (A0) is never the last one written.
  assign start = ~clear & ((ready_count != 4'd0) | ring_push) & (weight_count != 5'd0)
               & (~running | (phase == LAST_PHASE));

  always_ff @(posedge unit_clk) begin
    if (clear) begin
      running <= 1'b0;
      phase   <= '0;
    end else if (start) begin
      running <= 1'b1;
      phase   <= 5'd1;
    end else if (running) begin
      running <= phase != LAST_PHASE;
      phase   <= (phase == LAST_PHASE) ? 5'd0 : phase + 5'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    block_retire <= start;
  end

  // READ SCHEDULE
  // One multiplier takes both products of a point, the weighting 4 cycles after
  // the product, so the products issue in phases 2-5 and 10-13 and the weightings
  // in 6-9 and 14-17. Words are read as A0 B0 A1 B1 C0 A2 C1, a gap, C2 B2 A3 B3,
  // two gaps, C3. Each C word then lands just after the previous pair's last
  // subtraction, which lets one C register serve.
  always_comb begin
    read_word  = 4'd0;
    issue      = 1'b0;
    issue_high = 1'b0;
    pair       = 2'd0;
    capture_a  = 1'b0;
    capture_b  = 1'b0;
    capture_c  = 1'b0;
    if (running) begin
      case (phase)
        5'd1: begin
          read_word = 4'd4;
          capture_a = 1'b1;
        end
        5'd2: begin
          read_word = 4'd1;
          issue     = 1'b1;
          capture_b = 1'b1;
        end
        5'd3: begin
          read_word  = 4'd5;
          issue      = 1'b1;
          issue_high = 1'b1;
          capture_a  = 1'b1;
        end
        5'd4: begin
          read_word = 4'd8;
          issue     = 1'b1;
          pair      = 2'd1;
          capture_b = 1'b1;
        end
        5'd5: begin
          read_word  = 4'd2;
          issue      = 1'b1;
          issue_high = 1'b1;
          pair       = 2'd1;
          capture_c  = 1'b1;
        end
        5'd6: begin
          read_word = 4'd9;
          capture_a = 1'b1;
        end
        5'd7: begin
          capture_c = 1'b1;
        end
        5'd8: begin
          read_word = 4'd10;
        end
        5'd9: begin
          read_word = 4'd6;
          capture_c = 1'b1;
        end
        5'd10: begin
          read_word = 4'd3;
          issue     = 1'b1;
          pair      = 2'd2;
          capture_b = 1'b1;
        end
        5'd11: begin
          read_word  = 4'd7;
          issue      = 1'b1;
          issue_high = 1'b1;
          pair       = 2'd2;
          capture_a  = 1'b1;
        end
        5'd12: begin
          issue     = 1'b1;
          pair      = 2'd3;
          capture_b = 1'b1;
        end
        5'd13: begin
          issue      = 1'b1;
          issue_high = 1'b1;
          pair       = 2'd3;
        end
        5'd14: begin
          read_word = 4'd11;
        end
        5'd15: begin
          capture_c = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign ext_ren      = start | (running & ((phase <= 5'd6) | (phase == 5'd8) | (phase == 5'd9)
                                         | (phase == 5'd10) | (phase == 5'd11) | (phase == 5'd14)));
  assign ext_raddr    = base + 7'(read_word);
  assign release_slot = running & (phase == 5'd14);

  always_ff @(posedge unit_clk) begin
    if (clear) begin
      base <= '0;
    end else if (release_slot) begin
      base <= (base == LAST_BASE) ? 7'd0 : base + 7'd12;
    end
  end

  // RING OCCUPANCY
  assign ring_count_next = ring_count + 4'(ring_alloc) - 4'(release_slot);

  always_ff @(posedge unit_clk) begin
    if (clear) begin
      ring_count  <= '0;
      ring_full   <= 1'b0;
      ready_count <= '0;
    end else begin
      ring_count  <= ring_count_next;
      ring_full   <= ring_count_next == RING_SLOTS;
      ready_count <= ready_count + 4'(ring_push) - 4'(start);
    end
  end

  // WEIGHT QUEUE
  always_ff @(posedge unit_clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      weight_count  <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(weight_valid);
      read_pointer  <= read_pointer + 4'(start);
      weight_count  <= weight_count + 5'(weight_valid) - 5'(start);
    end
  end

  // The queue is the weight's input register. The entry after the last one
  // queued loads the port in every cycle while it is free, valid or not, and
  // weight_valid counts it a cycle later. The gates run on the lane clock,
  // since the unit clock opens only with weight_valid.
  assign write_next = write_pointer + 4'(weight_valid);
  assign queue_room = (weight_count + 5'(weight_valid) - 5'(start)) != 5'd16;

  for (genvar k = 0; k < 16; k++) begin : g_weight
    logic        entry_enable;
    logic        entry_clk;
    logic [30:0] entry;

    assign entry_enable = queue_room & (write_next == 4'(k));

    ufr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_weight;
    end

    assign weight_entry[k] = entry;
  end

  logic weight_clk;

  ufr_clock_gate u_weight_gate (
    .clk         (unit_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_block <= weight_entry[read_pointer];
  end

  // RING DATA REGISTERS
  logic a_clk;
  logic b_clk;
  logic c_clk;

  ufr_clock_gate u_a_gate (
    .clk         (unit_clk),
    .enable      (capture_a),
    .test_enable (test_mode),
    .gated_clk   (a_clk)
  );

  ufr_clock_gate u_b_gate (
    .clk         (unit_clk),
    .enable      (capture_b),
    .test_enable (test_mode),
    .gated_clk   (b_clk)
  );

  ufr_clock_gate u_c_gate (
    .clk         (unit_clk),
    .enable      (capture_c),
    .test_enable (test_mode),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge a_clk) begin
    a_word <= {ext_rdata[62:32], ext_rdata[30:0]};
  end

  always_ff @(posedge b_clk) begin
    b_high <= ext_rdata[62:32];
  end

  always_ff @(posedge c_clk) begin
    c_word <= {ext_rdata[62:32], ext_rdata[30:0]};
  end

  // PRODUCT DECODE
  assign {product_build, product_second, product_index} = product_tag;
  assign first_done  = product_valid & ~product_build & ~product_second;
  assign table_write = product_valid & product_build;
  assign chain       = table_write & (product_index != 3'd0) & (product_index != 3'd7);

  // TABLE BUILD
  // The first products give g*R and the entry for k = 1. Each entry is then
  // multiplied by g*R as it leaves the multiplier.
  always_ff @(posedge unit_clk) begin
    if (clear) begin
      build_state <= BUILD_COSET;
    end else if (build_state == BUILD_COSET) begin
      build_state <= BUILD_MONT;
    end else if (build_state == BUILD_MONT) begin
      build_state <= BUILD_CHAIN;
    end else if (table_write & (product_index == 3'd7)) begin
      build_state <= BUILD_IDLE;
    end
  end

  assign scale_ready = build_state == BUILD_IDLE;

  // g is read only by the first two products of the build, so g*R replaces
  // it when it leaves the multiplier, for the chain. A product that leaves in
  // the cycle of a clear belongs to the build before it and must not replace
  // the new g.
  always_ff @(posedge clk) begin
    if (coset_load) begin
      coset <= cfg_coset;
    end else if (table_write & (product_index == 3'd0) & ~clear) begin
      coset <= product;
    end
  end

  // SCALE TABLE
  // Column C shares the entries for k >= 1 with A and B, since the butterfly
  // gives C its R^-1 through plain twiddles. Only k = 0 differs.
  assign scale_entry[0] = scale_addr[3] ? INV8 : INV8_R;

  for (genvar k = 1; k < 8; k++) begin : g_scale
    logic        entry_enable;
    logic        entry_clk;
    logic [30:0] entry;

    assign entry_enable = table_write & (product_index == 3'(k));

    ufr_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= product;
    end

    assign scale_entry[k] = entry;
  end

  assign scale_data = scale_entry[scale_addr[2:0]];

  // SUBTRACTION OF C
  assign c_value    = product_index[2] ? c_word[61:31] : c_word[30:0];
  assign difference = {1'b0, product} - {1'b0, c_value};
  assign wrapped    = product + MODULUS - c_value;
  assign reduced    = difference[31] ? wrapped : difference[30:0];

  // MULTIPLIER
  always_comb begin
    if (first_done) begin
      mul_valid = 1'b1;
      mul_a     = reduced;
      mul_b     = weight_block;
      mul_tag   = {2'b01, product_index};
    end else if (chain) begin
      mul_valid = 1'b1;
      mul_a     = product;
      mul_b     = coset;
      mul_tag   = {2'b10, product_index + 3'd1};
    end else if (build_state == BUILD_COSET) begin
      mul_valid = 1'b1;
      mul_a     = coset;
      mul_b     = R_SQUARED;
      mul_tag   = 5'b10_000;
    end else if (build_state == BUILD_MONT) begin
      mul_valid = 1'b1;
      mul_a     = coset;
      mul_b     = INV8_R_SQUARED;
      mul_tag   = 5'b10_001;
    end else begin
      mul_valid = issue;
      mul_a     = issue_high ? a_word[61:31] : a_word[30:0];
      mul_b     = issue_high ? b_high : ext_rdata[30:0];
      mul_tag   = {2'b00, issue_high, pair};
    end
  end

  ufr_mont_mul #(.TAG_WIDTH(5)) u_mul (
    .clk       (unit_clk),
    .rst_n     (~clear),
    .in_valid  (mul_valid),
    .a         (mul_a),
    .b         (mul_b),
    .in_tag    (mul_tag),
    .out_valid (product_valid),
    .y         (product),
    .out_tag   (product_tag),
    .busy      (mul_busy)
  );

  // TERM OUTPUT
  assign term_valid = product_valid & ~product_build & product_second;
  assign term_point = product_index;
  assign term_data  = {1'b0, product};
  assign term_last  = product_index == 3'd7;

  assign busy = running | (ready_count != 4'd0) | (weight_count != 5'd0)
              | (build_state != BUILD_IDLE) | mul_busy;

endmodule
