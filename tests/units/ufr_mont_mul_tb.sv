`timescale 1ns/1ps

module ufr_mont_mul_tb;

  localparam longint unsigned MODULUS = 64'd2013265921;
  localparam int TAG_WIDTH = 8;
  localparam int LATENCY = 4;
  localparam int PRODUCTS = 200000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [30:0]          a = '0;
  logic [30:0]          b = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [30:0]          y;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 busy;

  ufr_mont_mul #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .y         (y),
    .out_tag   (out_tag),
    .busy      (busy)
  );

  always #0.4545 clk = ~clk;

  // EXPECTED RESULTS BY ISSUE CYCLE
  logic [30:0]          issued_a [$];
  logic [30:0]          issued_b [$];
  logic [TAG_WIDTH-1:0] issued_tag [$];
  logic                 issued_valid [$];
  int                   errors = 0;
  int                   checked = 0;
  int                   pairs_from_file = 0;
  logic [30:0]          issued_expected [$];
  logic                 issued_has_expected [$];
  logic [30:0]          next_expected = '0;
  logic                 next_has_expected = 1'b0;
  logic [30:0]          pending_expected = '0;
  logic                 pending_has_expected = 1'b0;

  function automatic logic [30:0] edge_value(int index);
    case (index % 8)
      0: return 31'd0;
      1: return 31'd1;
      2: return 31'(MODULUS - 1);
      3: return 31'(MODULUS);
      4: return 31'h7FFF_FFFF;
      5: return 31'(MODULUS + 1);
      6: return 31'd268435454;
      default: return 31'h4000_0000;
    endcase
  endfunction

  // y * 2^32 must equal a * b mod p, with y canonical.
  function automatic bit correct(logic [30:0] x, logic [30:0] z, logic [30:0] result);
    longint unsigned product;
    longint unsigned scaled;
    product = (longint'(x) * longint'(z)) % MODULUS;
    scaled = (longint'(result) << 32) % MODULUS;
    return (64'(result) < MODULUS) && (product == scaled);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (issued_valid.size() == LATENCY) begin
        if (busy !== (issued_valid[0] | issued_valid[1] | issued_valid[2] | issued_valid[3])) begin
          $display("ERROR busy mismatch");
          errors++;
        end
        if (out_valid !== issued_valid[0]) begin
          $display("ERROR valid mismatch: got %b, expected %b", out_valid, issued_valid[0]);
          errors++;
        end else if (out_valid) begin
          checked++;
          if (out_tag !== issued_tag[0] || !correct(issued_a[0], issued_b[0], y)
              || (issued_has_expected[0] && y !== issued_expected[0])) begin
            if (errors < 10) begin
              $display("ERROR a=%0d b=%0d y=%0d tag=%0d expected tag %0d",
                       issued_a[0], issued_b[0], y, out_tag, issued_tag[0]);
            end
            errors++;
          end
        end
        void'(issued_a.pop_front());
        void'(issued_b.pop_front());
        void'(issued_tag.pop_front());
        void'(issued_valid.pop_front());
        void'(issued_expected.pop_front());
        void'(issued_has_expected.pop_front());
      end
      issued_a.push_back(a);
      issued_b.push_back(b);
      issued_tag.push_back(in_tag);
      issued_valid.push_back(in_valid);
      issued_expected.push_back(pending_expected);
      issued_has_expected.push_back(pending_has_expected);
    end
  end

  // Inputs change on the falling edge, away from the sampling edge.
  task automatic issue(logic valid, logic [30:0] x, logic [30:0] z);
    @(negedge clk);
    pending_expected = next_expected;
    pending_has_expected = next_has_expected;
    in_valid = valid;
    a = x;
    b = z;
    in_tag = in_tag + 1'b1;
  endtask

  // PAIRS FROM THE MODEL
  task automatic file_pairs();
    int file;
    string line;
    logic [31:0] x;
    logic [31:0] z;
    logic [31:0] expected;
    file = $fopen("tests/cases/mont_pairs.txt", "r");
    if (file == 0) begin
      $display("ERROR tests/cases/mont_pairs.txt not found");
      errors++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", x, z, expected) != 3) begin
        $display("ERROR unreadable line in tests/cases/mont_pairs.txt: %s", line);
        errors++;
        continue;
      end
      next_expected = expected[30:0];
      next_has_expected = 1'b1;
      issue(1'b1, x[30:0], z[30:0]);
      next_has_expected = 1'b0;
      pairs_from_file++;
    end
    $fclose(file);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // edge values, every pair
    for (int i = 0; i < 64; i++) begin
      issue(1'b1, edge_value(i / 8), edge_value(i));
    end

    // random values with gaps
    for (int i = 0; i < PRODUCTS; i++) begin
      issue(($urandom % 4) != 0, 31'($urandom), 31'($urandom));
    end

    // back to back, then the model's pairs
    for (int i = 0; i < 1000; i++) begin
      issue(1'b1, 31'($urandom % MODULUS), 31'($urandom % MODULUS));
    end
    file_pairs();

    issue(1'b0, '0, '0);
    repeat (LATENCY + 2) @(posedge clk);
    if (busy) begin
      $display("ERROR busy after the pipeline drained");
      errors++;
    end

    $display("checked %0d products, %0d from the model's file, %0d errors", checked, pairs_from_file, errors);
    if (errors == 0 && checked > PRODUCTS / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
