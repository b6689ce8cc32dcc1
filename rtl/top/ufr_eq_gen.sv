// Equality weights of a round's blocks on one Montgomery multiplier.
module ufr_eq_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        begin_packet,     // BLOCK_COUNT beat: drop the old round, take the counts
  input  logic [4:0]  challenge_count,  // n = ceil(log2 N), with begin_packet
  input  logic [20:0] block_count,      // N, with begin_packet
  input  logic        abort_round,      // drop the round and every product in flight
  input  logic        challenge_valid,  // challenges arrive highest index first
  input  logic [4:0]  challenge_index,
  input  logic [30:0] challenge_value,  // canonical
  input  logic        block_dealt,      // first row of the next block has entered the row bus
  output logic        weight_valid,
  output logic [30:0] weight,           // eq(r, b) * R^2 mod p, in block order
  input  logic        weight_ready
);

  localparam logic [30:0] P_PLUS_ONE = 31'd2013265922;
  localparam logic [30:0] CHAIN_SEED = 31'd1594805142;  // R^22 mod p

  // The product kind travels one-hot in the tag, so a returning product
  // steers the next issue through one gate.
  localparam logic [2:0] TAG_CHAIN  = 3'b001;
  localparam logic [2:0] TAG_TABLE  = 3'b010;
  localparam logic [2:0] TAG_WEIGHT = 3'b100;

  // The table holds t * R^-3 after three products and the chain h * R^6 after
  // sixteen, so one product of the two gives eq * R^2.
  function automatic logic [30:0] factor(input logic [30:0] value, input logic select, input logic used);
    if (!used) begin
      factor = {30'b0, ~select};
    end else if (select) begin
      factor = value;
    end else begin
      factor = P_PLUS_ONE - value;
    end
  endfunction

  // INPUT REGISTER
  // Every input is registered first, so no gated register below samples a
  // port directly.
  logic        begin_packet_q;
  logic [4:0]  challenge_count_q;
  logic [20:0] block_count_q;
  logic        abort_round_q;
  logic        challenge_valid_q;
  logic [4:0]  challenge_index_q;
  logic [30:0] challenge_value_q;
  logic        block_dealt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_packet_q    <= 1'b0;
      abort_round_q     <= 1'b0;
      challenge_valid_q <= 1'b0;
      block_dealt_q     <= 1'b0;
    end else begin
      begin_packet_q    <= begin_packet;
      abort_round_q     <= abort_round;
      challenge_valid_q <= challenge_valid;
      block_dealt_q     <= block_dealt;
    end
    challenge_count_q <= challenge_count;
    block_count_q     <= block_count;
    challenge_index_q <= challenge_index;
    challenge_value_q <= challenge_value;
  end

  // FLUSH
  logic flush;
  logic multiplier_rst_n;

  assign flush            = begin_packet_q | abort_round_q;
  assign multiplier_rst_n = rst_n & ~flush;

  // ROUND COUNTS
  logic        count_gated_clk;
  logic [4:0]  count_n;
  logic [15:0] last_high;
  logic [20:0] block_count_minus_one;
  logic [15:0] block_high;

  assign block_count_minus_one = block_count_q - 21'd1;
  assign block_high            = block_count_minus_one[19:4];

  ufr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (begin_packet_q),
    .test_enable (test_mode),
    .gated_clk   (count_gated_clk)
  );

  always_ff @(posedge count_gated_clk) begin
    count_n   <= challenge_count_q;
    last_high <= block_high;
  end

  // CHALLENGE REGISTERS
  logic [30:0] challenge [20];
  logic [4:0]  final_floor;  // challenges at or above this index are final

  for (genvar k = 0; k < 20; k++) begin : g_challenge
    logic        write;
    logic        gated_clk;
    logic [30:0] stored;

    assign write = challenge_valid_q & (challenge_index_q == 5'(k));

    ufr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= challenge_value_q;
    end

    assign challenge[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_floor <= 5'd20;
    end else if (begin_packet_q) begin
      final_floor <= challenge_count_q;
    end else if (challenge_valid_q) begin
      final_floor <= challenge_index_q;
    end
  end

  // MULTIPLIER
  logic        issue_valid;
  logic [30:0] issue_a;
  logic [30:0] issue_b;
  logic [6:0]  issue_tag;
  logic        result_valid;
  logic [30:0] result;
  logic [6:0]  result_tag;
  logic        multiplier_busy;
  logic        multiplier_gated_clk;
  logic        multiplier_enable;

  ufr_clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (multiplier_enable),
    .test_enable (test_mode),
    .gated_clk   (multiplier_gated_clk)
  );

  ufr_mont_mul #(
    .TAG_WIDTH (7)
  ) u_mul (
    .clk       (multiplier_gated_clk),
    .rst_n     (multiplier_rst_n),
    .in_valid  (issue_valid),
    .a         (issue_a),
    .b         (issue_b),
    .in_tag    (issue_tag),
    .out_valid (result_valid),
    .y         (result),
    .out_tag   (result_tag),
    .busy      (multiplier_busy)
  );

  logic chain_result;
  logic table_result;
  logic weight_result;

  assign chain_result  = result_valid & result_tag[4];
  assign table_result  = result_valid & result_tag[5];
  assign weight_result = result_valid & result_tag[6];

  // HIGH-BIT PRODUCT CHAIN
  // One chain of 16 dependent products per group of 16 blocks, factors for
  // challenges 19 down to 4, so the first chain follows the challenges in.
  // A step issues in the cycle its predecessor returns, straight from the
  // multiplier output, so a chain takes 64 cycles.
  logic        live;
  logic        chain_active;
  logic        chain_wait;
  logic [4:0]  chain_step;   // next factor to issue, 3 when all are issued
  logic [16:0] chain_high;
  logic [30:0] chain_product;
  logic        chain_more;   // chain_step != 3: factors left to issue
  logic [30:0] chain_value;  // challenge[chain_step], one cycle late
  logic        chain_value_select;
  logic        chain_value_used;
  logic        chain_value_ok;
  logic [30:0] chain_factor;
  logic        chain_factor_ok;
  logic        chain_restart;
  logic        chain_issue;
  logic        chain_done;
  logic [16:0] weight_high;
  logic [30:0] high_product [2];
  logic [1:0]  high_valid;
  logic [3:0]  chain_bit;

  assign chain_bit     = 4'(chain_step - 5'd4);
  assign chain_done    = chain_result & ~chain_more;
  assign chain_restart = live & ~chain_active & (chain_high <= {1'b0, last_high})
                       & (chain_high <= weight_high + 17'd1);
  assign chain_issue   = chain_active & chain_factor_ok & chain_more
                       & (~chain_wait | chain_result) & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live            <= 1'b0;
      chain_active    <= 1'b0;
      chain_wait      <= 1'b0;
      chain_step      <= 5'd19;
      chain_more      <= 1'b1;
      chain_value_ok  <= 1'b0;
      chain_factor_ok <= 1'b0;
    end else if (flush) begin
      live            <= begin_packet_q;
      chain_active    <= begin_packet_q;
      chain_wait      <= 1'b0;
      chain_step      <= 5'd19;
      chain_more      <= 1'b1;
      chain_value_ok  <= 1'b0;
      chain_factor_ok <= 1'b0;
    end else begin
      if (chain_issue) begin
        chain_wait <= 1'b1;
        chain_step <= chain_step - 5'd1;
        chain_more <= chain_step != 5'd4;
      end else if (chain_result) begin
        chain_wait <= 1'b0;
      end

      if (chain_done) begin
        chain_active <= 1'b0;
      end else if (chain_restart) begin
        chain_active <= 1'b1;
        chain_step   <= 5'd19;
        chain_more   <= 1'b1;
      end

      // The factor comes in two register stages: the challenge that
      // chain_step selects, then the factor built from it. It is usable
      // from the third cycle after a step change, while the product of the
      // step before it takes four cycles to return, so a chain still takes
      // 64 cycles. Each stage is valid only if chain_step held still.
      chain_value_ok  <= chain_active & ~chain_issue & (chain_step >= final_floor);
      chain_factor_ok <= chain_active & ~chain_issue & chain_value_ok;
    end
  end

  // chain_high, table_in_flight and weight_block change only on a reset, a
  // flush, an issue or a returning product, which the multiplier gate's
  // enable covers, so they are clocked behind that gate.
  always_ff @(posedge multiplier_gated_clk) begin
    if (!rst_n || flush) begin
      chain_high <= 17'd0;
    end else if (chain_done) begin
      chain_high <= chain_high + 17'd1;
    end
  end

  logic chain_gated_clk;

  ufr_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (flush | chain_result | chain_restart | chain_active),
    .test_enable (test_mode),
    .gated_clk   (chain_gated_clk)
  );

  always_ff @(posedge chain_gated_clk) begin
    if (flush | chain_restart) begin
      chain_product <= CHAIN_SEED;
    end else if (chain_result) begin
      chain_product <= result;
    end

    chain_value        <= challenge[chain_step];
    chain_value_select <= chain_high[{1'b0, chain_bit}];
    chain_value_used   <= chain_step < count_n;
    chain_factor       <= factor(chain_value, chain_value_select, chain_value_used);
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_high
    logic write;
    logic gated_clk;

    assign write = chain_done & (chain_high[0] == 1'(slot));

    ufr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    logic [30:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= result;
    end

    assign high_product[slot] = stored;
  end

  // LOW TABLE
  // Built in place one challenge at a time, r_3 first. Entry s ends up with
  // the weight factor of low bits l = bit-reverse(s). Each level issues the
  // upper half first, so an entry is always read before it is overwritten.
  logic [30:0] table_entry [16];
  logic [2:0]  table_level;  // 0 to 3 building, 4 done
  logic [3:0]  table_issue_index;
  logic [4:0]  table_in_flight;
  logic [1:0]  table_challenge;
  logic        table_final;
  logic        table_level_done;
  logic        table_can_issue;
  logic        table_issue;
  logic        table_first_write;
  logic [3:0]  table_half;
  logic        table_select;
  logic [3:0]  table_source;
  logic [3:0]  table_target;
  logic [30:0] table_factor;
  logic [30:0] table_start_low;   // level 0 writes both factors of r_3 at once
  logic [30:0] table_start_high;

  assign table_challenge   = 2'(3 - table_level);
  assign table_final       = {3'b0, table_challenge} >= final_floor;
  assign table_half        = 4'd1 << table_level;
  assign table_select      = table_issue_index < table_half;
  assign table_source      = table_issue_index & (table_half - 4'd1);
  assign table_target      = table_source | (table_select ? table_half : 4'd0);
  assign table_factor      = factor(challenge[{3'b0, table_challenge}], table_select, {3'b0, table_challenge} < count_n);
  // Level 0 always takes r_3, so the start entries read it directly rather
  // than through the level's challenge select.
  assign table_start_low   = factor(challenge[3], 1'b0, 5'd3 < count_n);
  assign table_start_high  = factor(challenge[3], 1'b1, 5'd3 < count_n);
  assign table_first_write = (table_level == 3'd0) & table_final & ~flush;
  assign table_level_done  = (table_issue_index == 4'(2 * table_half - 1));
  assign table_can_issue   = (table_level != 3'd0) & (table_level != 3'd4) & table_final
                           & ~((table_issue_index == 4'd0) & (table_in_flight != 5'd0));
  assign table_issue       = table_can_issue & ~chain_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_level       <= 3'd4;
      table_issue_index <= 4'd0;
    end else if (flush) begin
      table_level       <= begin_packet_q ? 3'd0 : 3'd4;
      table_issue_index <= 4'd0;
    end else begin
      if (table_first_write) begin
        table_level <= 3'd1;
      end else if (table_issue) begin
        if (table_level_done) begin
          table_level       <= table_level + 3'd1;
          table_issue_index <= 4'd0;
        end else begin
          table_issue_index <= table_issue_index + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge multiplier_gated_clk) begin
    if (!rst_n || flush) begin
      table_in_flight <= 5'd0;
    end else begin
      table_in_flight <= table_in_flight + 5'(table_issue) - 5'(table_result);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_table
    logic write;
    logic gated_clk;

    assign write = (table_result & (result_tag[3:0] == 4'(entry)))
                 | ((entry < 2) & table_first_write);

    ufr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    logic [30:0] stored;

    always_ff @(posedge gated_clk) begin
      if (table_result) begin
        stored <= result;
      end else begin
        stored <= (entry == 1) ? table_start_high : table_start_low;
      end
    end

    assign table_entry[entry] = stored;
  end

  // WEIGHT ISSUE
  logic [20:0] weight_block;
  logic [20:0] credits;
  logic        weight_pending;
  logic        weight_issue;
  logic [3:0]  weight_entry;

  assign weight_high  = weight_block[20:4];
  assign weight_entry = {weight_block[0], weight_block[1], weight_block[2], weight_block[3]};
  assign weight_issue = (table_level == 3'd4) & (table_in_flight == 5'd0) & high_valid[weight_block[4]] & (credits != 21'd0)
                      & ~weight_pending & ~chain_issue & ~table_issue & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credits        <= 21'd0;
      weight_pending <= 1'b0;
      weight_valid   <= 1'b0;
      high_valid     <= 2'b00;
    end else begin
      credits <= credits + 21'(block_dealt_q) - 21'(weight_issue);

      if (weight_issue) begin
        weight_pending <= 1'b1;
      end else if (weight_valid & weight_ready) begin
        weight_pending <= 1'b0;
      end

      if (weight_result) begin
        weight_valid <= 1'b1;
      end else if (weight_ready) begin
        weight_valid <= 1'b0;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (chain_done & (chain_high[0] == 1'(slot))) begin
          high_valid[slot] <= 1'b1;
        end else if (weight_issue & (weight_block[3:0] == 4'd15) & (weight_block[4] == 1'(slot))) begin
          high_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge multiplier_gated_clk) begin
    if (!rst_n || flush) begin
      weight_block <= 21'd0;
    end else if (weight_issue) begin
      weight_block <= weight_block + 21'd1;
    end
  end

  logic weight_gated_clk;

  ufr_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_result),
    .test_enable (test_mode),
    .gated_clk   (weight_gated_clk)
  );

  always_ff @(posedge weight_gated_clk) begin
    weight <= result;
  end

  // OPERAND SELECT
  // Table products issue only while the table is built and weights only
  // after it, so the table level alone selects between their operands. The
  // chain's issue comes from the returning product and is applied last.
  logic       table_building;
  logic [3:0] entry_select;

  assign table_building = ~table_level[2];
  assign entry_select   = table_building ? table_source : weight_entry;
  assign issue_valid  = chain_issue | table_issue | weight_issue;

  // The multiplier's gate opens on a superset of issue_valid that is built
  // from registers alone: each issue term without the terms that come from
  // the multiplier's result or from the other issues. The enable path then
  // stays short against the gate's early clock. The testbench checks that
  // issue_valid never rises with the gate closed.
  assign multiplier_enable = (chain_active & chain_factor_ok & chain_more)
                           | ((table_level != 3'd0) & (table_level != 3'd4))
                           | ((table_level == 3'd4) & (table_in_flight == 5'd0) & high_valid[weight_block[4]]
                              & (credits != 21'd0) & ~weight_pending)
                           | multiplier_busy | ~multiplier_rst_n;
  assign issue_a      = ~chain_issue ? table_entry[entry_select]
                      : chain_wait ? result : chain_product;

  always_comb begin
    if (chain_issue) begin
      issue_b   = chain_factor;
      issue_tag = {TAG_CHAIN, 4'd0};
    end else if (table_building) begin
      issue_b   = table_factor;
      issue_tag = {TAG_TABLE, table_target};
    end else begin
      issue_b   = high_product[weight_block[4]];
      issue_tag = {TAG_WEIGHT, 4'd0};
    end
  end

endmodule
