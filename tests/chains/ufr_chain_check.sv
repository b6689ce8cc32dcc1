`timescale 1ns/1ps
// Marker and random-pattern shift through the scan chains of one clock.
module ufr_chain_check #(
  parameter int CHAINS = 4,
  parameter int LIMIT = 2000,                     // longest chain allowed
  parameter logic [63:0] SEED = 64'h2545_f491_4f6c_dd1d
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int SETTLE = 64;                     // constant cycles that show a chain is flushed
  localparam int MARGIN = 64;                     // pattern bits past the chain length
  localparam int SEARCH = LIMIT + MARGIN;         // cycles to wait for a marker
  localparam int CYCLES = 2 * SEARCH + MARGIN;

  // RESULTS
  int stable [CHAINS];
  logic [CHAINS-1:0] rest;
  int length [CHAINS];                            // -1 while the marker is not seen
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  logic [CHAINS-1:0] history [CYCLES + 1];
  logic [CHAINS-1:0] sample;
  logic [CHAINS-1:0] previous;
  logic [63:0] random_state = SEED;

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int i = 0; i < CHAINS; i++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      bits[i] = random_state[40];
    end
    return bits;
  endfunction

  function automatic bit finished(int cycle);
    for (int k = 0; k < CHAINS; k++) begin
      if (stable[k] >= SETTLE && length[k] < 0 && cycle <= SEARCH)
        return 1'b0;
      if (length[k] >= 0 && compared[k] < length[k] + MARGIN)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Inputs change and outputs are sampled on falling edges, half a shift
  // cycle away from the capturing edge.
  initial begin : shift
    int cycle;
    scan_in = '0;
    done = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      stable[k] = 0;
    end
    wait (start === 1'b1);

    // FLUSH
    // Zeros go in for longer than the longest chain allowed. A chain whose
    // output has not been known and constant for the last SETTLE cycles is
    // left out of the rest.
    previous = 'x;
    for (cycle = 0; cycle < SEARCH + SETTLE; cycle++) begin
      @(negedge clk);
      sample = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (!$isunknown(sample[k]) && sample[k] === previous[k])
          stable[k]++;
        else
          stable[k] = 0;
      end
      previous = sample;
    end
    rest = sample;

    // MARKER AND PATTERN
    // A one follows the zeros, and random bits follow the one. The first
    // change of an output from its flushed level is the marker.
    scan_in = '1;
    history[0] = scan_in;
    cycle = 0;
    while (!finished(cycle) && cycle < CYCLES) begin
      @(negedge clk);
      cycle++;
      sample = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (stable[k] < SETTLE)
          continue;
        if (length[k] < 0) begin
          if (sample[k] !== rest[k] && cycle <= SEARCH)
            length[k] = cycle;
        end else begin
          compared[k]++;
          if (sample[k] !== (history[cycle - length[k]][k] ^ length[k][0])) begin
            if (mismatches[k] == 0)
              first_mismatch[k] = cycle - length[k];
            mismatches[k]++;
          end
        end
      end
      scan_in = random_bits();
      history[cycle] = scan_in;
    end
    done = 1'b1;
  end

  // VERDICT
  // Chain k of this clock is the design's chain number.
  function automatic int judge(int k, int number, int expected);
    int errors;
    errors = 0;
    if (stable[k] < SETTLE) begin
      $display("ERROR chain %0d: output not constant after %0d flush cycles, so the chain is broken or over %0d flops",
               number, SEARCH + SETTLE, SEARCH);
      return 1;
    end
    if (length[k] < 0) begin
      $display("ERROR chain %0d: no marker within %0d cycles", number, SEARCH);
      return 1;
    end
    $display("chain %2d: length %4d, stitched %4d, %4d bits compared, %0d wrong", number, length[k], expected,
             compared[k], mismatches[k]);
    $display("FIGURE scan_chain_%0d %0d", number, length[k]);
    if (length[k] > LIMIT) begin
      $display("ERROR chain %0d: %0d flops, over the limit of %0d", number, length[k], LIMIT);
      errors++;
    end
    if (length[k] != expected) begin
      $display("ERROR chain %0d: %0d flops, but the stitch report gives %0d", number, length[k], expected);
      errors++;
    end
    if (compared[k] <= length[k]) begin
      $display("ERROR chain %0d: only %0d pattern bits compared", number, compared[k]);
      errors++;
    end
    if (mismatches[k] != 0) begin
      $display("ERROR chain %0d: %0d bits wrong, the first at pattern bit %0d", number, mismatches[k], first_mismatch[k]);
      errors++;
    end
    return errors;
  endfunction

endmodule
