// Butterfly unit: inverse size-8 transform, coset scaling and forward transform of three columns.
module ufr_bfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        word_available,
  output logic        word_fetch,
  input  logic        word_valid,
  input  logic [61:0] word_data,
  output logic [3:0]  scale_addr,
  input  logic [30:0] scale_data,
  input  logic        scale_ready,
  input  logic        ring_full,
  output logic        ring_alloc,
  output logic        ring_push,
  output logic        ext_wen,
  output logic [6:0]  ext_waddr,
  output logic [63:0] ext_wdata,
  output logic        busy
);

  localparam logic [30:0] MODULUS   = 31'd2013265921;
  localparam logic [32:0] MINUS_P   = 33'h1_87FF_FFFF;  // 2^33 - p
  localparam logic [6:0]  LAST_BASE = 7'd108;

  // Stages of the block program. Within a stage the columns follow each other,
  // so an operation reads results issued at least 10 cycles before.
  localparam logic [2:0] INVERSE_4 = 3'd0;
  localparam logic [2:0] INVERSE_2 = 3'd1;
  localparam logic [2:0] INVERSE_1 = 3'd2;
  localparam logic [2:0] SCALE     = 3'd3;
  localparam logic [2:0] FORWARD_1 = 3'd4;
  localparam logic [2:0] FORWARD_2 = 3'd5;
  localparam logic [2:0] FORWARD_4 = 3'd6;

  // Twiddles in Montgomery form, omega^-j * R and omega^j * R.
  function automatic logic [30:0] inverse_twiddle(logic [1:0] j);
    case (j)
      2'd0:    return 31'h0FFF_FFFE;
      2'd1:    return 31'h02EC_07F3;
      2'd2:    return 31'h5BC7_2AF0;
      default: return 31'h3A7A_D672;
    endcase
  endfunction

  // Plain omega^-j for column C, see the multiplier input.
  function automatic logic [30:0] plain_twiddle(logic [1:0] j);
    case (j)
      2'd0:    return 31'h0000_0001;
      2'd1:    return 31'h6B61_5C47;
      2'd2:    return 31'h10FA_A3E0;
      default: return 31'h1916_6B7B;
    endcase
  endfunction

  function automatic logic [30:0] forward_twiddle(logic [1:0] j);
    case (j)
      2'd0:    return 31'h0FFF_FFFE;
      2'd1:    return 31'h3D85_298F;
      2'd2:    return 31'h1C38_D511;
      default: return 31'h7513_F80E;
    endcase
  endfunction

  // FIELD ARITHMETIC
  // Both candidates of a modular sum are formed side by side, the one with p
  // through a carry-save row, so one carry chain sets the delay.
  function automatic logic [30:0] add_mod(logic [30:0] x, logic [30:0] z);
    logic [31:0] sum;
    logic [32:0] row_sum;
    logic [32:0] row_carry;
    logic [32:0] over;
    sum       = {1'b0, x} + {1'b0, z};
    row_sum   = {2'b0, x} ^ {2'b0, z} ^ MINUS_P;
    row_carry = {(({1'b0, x} & {1'b0, z}) | ({1'b0, x} & MINUS_P[31:0]) | ({1'b0, z} & MINUS_P[31:0])), 1'b0};
    over      = row_sum + row_carry;
    return over[32] ? sum[30:0] : over[30:0];
  endfunction

  function automatic logic [30:0] sub_mod(logic [30:0] x, logic [30:0] z);
    logic [31:0] difference;
    logic [31:0] row_sum;
    logic [31:0] row_carry;
    logic [31:0] wrapped;
    difference = {1'b0, x} - {1'b0, z};
    row_sum    = {1'b0, x} ^ {1'b0, MODULUS} ^ ~{1'b0, z};
    row_carry  = {((x & MODULUS) | (x & ~z) | (MODULUS & ~z)), 1'b1};
    wrapped    = row_sum + row_carry;
    return difference[31] ? wrapped[30:0] : difference[30:0];
  endfunction

  // PROGRAM TABLES
  // Positions {top, bottom} of the pair for step k, in the model's order.
  function automatic logic [5:0] pair_of(logic [2:0] stage, logic [2:0] k);
    case (stage)
      INVERSE_4, FORWARD_4: return {1'b0, k[1:0], 1'b1, k[1:0]};
      INVERSE_2, FORWARD_2: return {k[1], 1'b0, k[0], k[1], 1'b1, k[0]};
      SCALE:                return {k, k};
      default:              return {k[1:0], 1'b0, k[1:0], 1'b1};
    endcase
  endfunction

  // Successor {stage, column, step} of one operation in the block program.
  function automatic logic [7:0] program_next(logic [2:0] stage, logic [1:0] column, logic [2:0] step);
    logic       last;
    logic [2:0] next_stage;
    logic [1:0] next_column;
    logic [2:0] next_step;
    last        = (stage == SCALE) ? (step == 3'd7) : (step == 3'd3);
    next_stage  = stage;
    next_column = column;
    next_step   = last ? 3'd0 : step + 3'd1;
    if (last) begin
      next_column = (column == 2'd2) ? 2'd0 : column + 2'd1;
      if (column == 2'd2) begin
        next_stage = (stage == FORWARD_4) ? INVERSE_4 : stage + 3'd1;
      end
    end
    return {next_stage, next_column, next_step};
  endfunction

  function automatic logic [1:0] twiddle_of(logic [2:0] stage, logic [2:0] k);
    case (stage)
      INVERSE_4, FORWARD_4: return k[1:0];
      INVERSE_2, FORWARD_2: return {k[0], 1'b0};
      default:              return 2'd0;
    endcase
  endfunction

  logic        flush;
  logic        unit_enable;
  logic        unit_clk;

  assign flush = clear | ~rst_n;

  // UNIT CLOCK
  // Fetches while the program waits at its start change only the fetch
  // count, so the buffer's word flag opens the clock for them.
  logic at_start;
  logic op_valid;
  logic mul_busy;
  logic ring_written;
  logic [3:0] fetch_count;     // words of the coming block already fetched
  logic fetch_possible;

  assign fetch_possible = word_available & ~(ring_full & (fetch_count == 4'd0));
  assign unit_enable    = flush | word_valid | ~at_start | op_valid | mul_busy | ring_written | ring_push
                        | fetch_possible;

  ufr_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // PROGRAM COUNTER
  // The first stage waits for its buffer word and the scaling for the coset
  // table. A stall only widens the distance to earlier results.
  logic [2:0] stage;
  logic [1:0] column;
  logic [2:0] step;
  logic       step_last;
  logic       issue;
  logic [2:0] next_stage;
  logic [1:0] next_column;
  logic [2:0] next_step;

  assign at_start  = (stage == INVERSE_4) & (column == 2'd0) & (step == 3'd0);
  assign step_last = (stage == SCALE) ? (step == 3'd7) : (step == 3'd3);

  always_comb begin
    case (stage)
      INVERSE_4: issue = word_valid;
      SCALE:     issue = scale_ready;
      default:   issue = 1'b1;
    endcase
  end

  always_comb begin
    if (issue) begin
      {next_stage, next_column, next_step} = program_next(stage, column, step);
    end else begin
      {next_stage, next_column, next_step} = {stage, column, step};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      stage  <= INVERSE_4;
      column <= '0;
      step   <= '0;
    end else begin
      stage  <= next_stage;
      column <= next_column;
      step   <= next_step;
    end
  end

  // WORD FETCH
  // A buffer word arrives two cycles after its fetch, so the first word of a
  // block is fetched a cycle before the last forward butterfly issues and the
  // count stops the fetches at twelve. A block takes its ring slot with the
  // first word, so it starts only while one is free.
  logic fetch_window;
  logic fetch_done;

  assign fetch_window = (next_stage == INVERSE_4)
                      | ((next_stage == FORWARD_4) & (next_column == 2'd2) & (next_step == 3'd3));
  assign fetch_done   = issue & (stage == INVERSE_4) & (column == 2'd2) & step_last;
  assign word_fetch   = ~flush & fetch_window & (fetch_count != 4'd12) & fetch_possible;

  always_ff @(posedge unit_clk) begin
    if (flush | fetch_done) begin
      fetch_count <= '0;
    end else begin
      fetch_count <= fetch_count + 4'(word_fetch);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      ring_alloc <= 1'b0;
    end else begin
      ring_alloc <= issue & at_start;
    end
  end

  // OPERAND SELECT
  // Read positions are registered with the program counter, so the read
  // multiplexers select from flops. A forward butterfly reads its bottom value
  // first, the one that is multiplied.
  // The two positions of a pair differ in one bit, so one has even and one odd
  // parity. Each operand then comes from a 4:1 multiplexer over one parity class
  // (0 3 5 6 or 1 2 4 7, indexed by bits 2:1), followed by a swap. A scaling
  // step reads one position, and only its first operand is used.
  logic [743:0] work;             // value i of column c at 31 * (8c + i)
  logic [30:0]  column_even [3];
  logic [30:0]  column_odd [3];
  logic [2:0]  next_top;
  logic [2:0]  next_bottom;
  logic [2:0]  next_first;
  logic [2:0]  next_second;
  logic [1:0]  read_even;
  logic [1:0]  read_odd;
  logic        first_odd;
  logic [2:0]  op_stage;
  logic [1:0]  op_column;
  logic [2:0]  op_step;
  logic [30:0] op_first;
  logic [30:0] op_second;

  assign {next_top, next_bottom} = pair_of(next_stage, next_step);
  assign next_first  = (next_stage >= FORWARD_1) ? next_bottom : next_top;
  assign next_second = (next_stage >= FORWARD_1) ? next_top : next_bottom;

  for (genvar c = 0; c < 3; c++) begin : g_read
    logic [30:0] even [4];
    logic [30:0] odd [4];

    for (genvar j = 0; j < 4; j++) begin : g_value
      localparam int EVEN = 2 * j + (j == 1 || j == 2);
      localparam int ODD  = 2 * j + (j == 0 || j == 3);

      assign even[j] = work[31*(8*c+EVEN) +: 31];
      assign odd[j]  = work[31*(8*c+ODD) +: 31];
    end

    assign column_even[c] = even[read_even];
    assign column_odd[c]  = odd[read_odd];
  end

  always_ff @(posedge unit_clk) begin
    first_odd <= ^next_first;
    if (^next_first) begin
      read_odd  <= next_first[2:1];
      read_even <= next_second[2:1];
    end else begin
      read_even <= next_first[2:1];
      read_odd  <= next_second[2:1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    op_stage  <= stage;
    op_column <= column;
    op_step   <= step;
    if (stage == INVERSE_4) begin
      op_first  <= word_data[30:0];
      op_second <= word_data[61:31];
    end else if (first_odd) begin
      op_first  <= column_odd[column];
      op_second <= column_even[column];
    end else begin
      op_first  <= column_even[column];
      op_second <= column_odd[column];
    end
  end

  // MULTIPLIER INPUT
  // The inverse butterfly multiplies the difference and passes the sum along,
  // the forward one multiplies the bottom value and passes the top along.
  // Column C takes a plain twiddle on the first multiplication of each value's
  // path (every first-stage butterfly, the upper half in the second stage, the
  // first pair in the third), so its coefficients carry R^-1 and share the scale
  // table of A and B. Coefficient 0 is never multiplied and scales by 1/8.
  logic        op_inverse;
  logic        op_plain;
  logic [30:0] mul_a;
  logic [30:0] mul_b;
  logic [30:0] carried;
  logic        product_valid;
  logic [30:0] product;
  logic [30:0] product_carried;

  assign op_inverse = op_stage <= INVERSE_1;
  assign op_plain   = (op_column == 2'd2)
                    & ((op_stage == INVERSE_4)
                     | ((op_stage == INVERSE_2) & ~op_step[1])
                     | ((op_stage == INVERSE_1) & (op_step[1:0] == 2'd0)));
  assign scale_addr = {op_column == 2'd2, op_step[0], op_step[1], op_step[2]};

  always_comb begin
    if (op_inverse) begin
      mul_a   = sub_mod(op_first, op_second);
      carried = add_mod(op_first, op_second);
    end else begin
      mul_a   = op_first;
      carried = op_second;
    end
    case (op_stage)
      INVERSE_4, INVERSE_2, INVERSE_1: mul_b = op_plain ? plain_twiddle(twiddle_of(op_stage, op_step))
                                                        : inverse_twiddle(twiddle_of(op_stage, op_step));
      SCALE:                           mul_b = scale_data;
      default:                         mul_b = forward_twiddle(twiddle_of(op_stage, op_step));
    endcase
  end

  ufr_mont_mul #(
    .TAG_WIDTH (31)
  ) u_mul (
    .clk       (unit_clk),
    .rst_n     (~flush),
    .in_valid  (op_valid),
    .a         (mul_a),
    .b         (mul_b),
    .in_tag    (carried),
    .out_valid (product_valid),
    .y         (product),
    .out_tag   (product_carried),
    .busy      (mul_busy)
  );

  // BUTTERFLY OUTPUT
  // Results go from the product register straight to the working registers and
  // the ring, 6 cycles after the operation issued. Products leave in issue
  // order, so a second program counter that steps with each product names the
  // operation, in place of a tag through the multiplier.
  logic [2:0]  product_stage;
  logic [1:0]  product_column;
  logic [2:0]  product_step;
  logic [30:0] top_out;
  logic [30:0] bottom_out;
  logic [2:0]  product_top;
  logic [2:0]  product_bottom;
  logic        result_valid;
  logic        result_pair;
  logic        top_odd;
  logic [30:0] even_out;
  logic [30:0] odd_out;
  logic        ring_last;
  logic [6:0]  ring_base;

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      product_stage  <= INVERSE_4;
      product_column <= '0;
      product_step   <= '0;
    end else if (product_valid) begin
      {product_stage, product_column, product_step} <= program_next(product_stage, product_column, product_step);
    end
  end

  always_comb begin
    if (product_stage <= INVERSE_1) begin
      top_out    = product_carried;
      bottom_out = product;
    end else if (product_stage == SCALE) begin
      top_out    = product;
      bottom_out = product;
    end else begin
      top_out    = add_mod(product_carried, product);
      bottom_out = sub_mod(product_carried, product);
    end
  end

  assign {product_top, product_bottom} = pair_of(product_stage, product_step);
  assign result_valid = product_valid & (product_stage != FORWARD_4);
  assign result_pair  = product_stage != SCALE;

  // WORKING REGISTERS
  // Every working register has its own clock gate. As on the read side, the two
  // results of a pair go to positions of opposite parity, so one swap gives
  // each parity class its input and the registers need no multiplexer.
  logic [23:0] work_clk;

  assign top_odd  = ^product_top;
  assign even_out = top_odd ? bottom_out : top_out;
  assign odd_out  = top_odd ? top_out : bottom_out;

  for (genvar c = 0; c < 3; c++) begin : g_column
    for (genvar i = 0; i < 8; i++) begin : g_value
      logic write_top;
      logic write_bottom;

      assign write_top    = product_top == 3'(i);
      assign write_bottom = result_pair & (product_bottom == 3'(i));

      ufr_clock_gate u_gate (
        .clk         (unit_clk),
        .enable      (result_valid & (product_column == 2'(c)) & (write_top | write_bottom)),
        .test_enable (test_mode),
        .gated_clk   (work_clk[8*c+i])
      );

      always_ff @(posedge work_clk[8*c+i]) begin
        work[31*(8*c+i) +: 31] <= (^3'(i)) ? odd_out : even_out;
      end
    end
  end

  // RING WRITE
  // The last stage pairs q and q + 4, which is ring word 12s + 4c + q. The ring
  // is written a cycle before the slot could be read, and ring_push keeps its
  // cycle through ring_written, since the evaluator's start is timed from it.
  assign ext_wen   = product_valid & (product_stage == FORWARD_4);
  assign ext_waddr = ring_base + {3'b0, product_column, product_step[1:0]};
  assign ext_wdata = {1'b0, bottom_out, 1'b0, top_out};
  assign ring_last = ext_wen & (product_column == 2'd2) & (product_step[1:0] == 2'd3);

  always_ff @(posedge unit_clk) begin
    if (flush) begin
      ring_written <= 1'b0;
      ring_push    <= 1'b0;
      ring_base    <= '0;
    end else begin
      ring_written <= ring_last;
      ring_push    <= ring_written;
      if (ring_last) begin
        ring_base <= (ring_base == LAST_BASE) ? 7'd0 : ring_base + 7'd12;
      end
    end
  end

  assign busy = ~at_start | op_valid | mul_busy | ring_written | ring_push;

endmodule
