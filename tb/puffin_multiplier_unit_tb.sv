`timescale 1ns / 1ps

module puffin_multiplier_unit_tb #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int DROP     = 0,
  parameter bit SQUARE   = 1'b0,
  parameter int RANDOM_OPERANDS = 100_000
);

  localparam int RESULT_WIDTH = A_WIDTH + B_WIDTH - DROP;
  localparam int LATENCY = 2;
  localparam bit EXHAUSTIVE = SQUARE && A_WIDTH <= 16;

  logic                    clk;
  logic [A_WIDTH-1:0]      a;
  logic [B_WIDTH-1:0]      b;
  logic [RESULT_WIDTH-1:0] product;

  puffin_multiplier #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH),
    .A_SIGNED (A_SIGNED),
    .B_SIGNED (B_SIGNED),
    .DROP     (DROP),
    .SQUARE   (SQUARE)
  ) dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // REFERENCE
  // Both operands fit a longint with their signs, as does their product.
  function automatic logic [RESULT_WIDTH-1:0] plain_product(input logic [A_WIDTH-1:0] a_value,
                                                           input logic [B_WIDTH-1:0] b_value);
    longint a_number;
    longint b_number;
    longint full;

    a_number = longint'(a_value);
    if (A_SIGNED && a_value[A_WIDTH-1])
      a_number = a_number - (longint'(1) <<< A_WIDTH);
    b_number = longint'(b_value);
    if (B_SIGNED && b_value[B_WIDTH-1])
      b_number = b_number - (longint'(1) <<< B_WIDTH);
    full = a_number * b_number;
    return RESULT_WIDTH'(full >>> DROP);
  endfunction

  // CHECK
  // The product of the operands that a clock edge takes shows two edges later.
  logic [RESULT_WIDTH-1:0] expected [LATENCY];
  logic [A_WIDTH-1:0]      expected_a [LATENCY];
  logic [B_WIDTH-1:0]      expected_b [LATENCY];
  bit                      expected_valid [LATENCY];
  bit                      driving;
  int                      checks;
  int                      errors;

  initial begin
    for (int stage = 0; stage < LATENCY; stage++)
      expected_valid[stage] = 1'b0;
    driving = 1'b0;
    checks = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    if (expected_valid[LATENCY-1]) begin
      checks <= checks + 1;
      if (product !== expected[LATENCY-1]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("MISMATCH a=%h b=%h product=%h expected=%h", expected_a[LATENCY-1], expected_b[LATENCY-1],
                   product, expected[LATENCY-1]);
      end
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected[stage] <= expected[stage-1];
      expected_a[stage] <= expected_a[stage-1];
      expected_b[stage] <= expected_b[stage-1];
      expected_valid[stage] <= expected_valid[stage-1];
    end
    expected[0] <= plain_product(a, b);
    expected_a[0] <= a;
    expected_b[0] <= b;
    expected_valid[0] <= driving;
  end

  // STIMULUS
  // A square takes b from a, which the module's parameters promise.
  task automatic apply(input logic [A_WIDTH-1:0] a_value, input logic [B_WIDTH-1:0] b_value);
    @(negedge clk);
    a = a_value;
    b = SQUARE ? B_WIDTH'(a_value) : b_value;
    driving = 1'b1;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Zero, one, all ones, the largest and the smallest value, and each power
  // of two with its negative for a signed operand.
  function automatic void add_corners(ref logic [63:0] corners[$], input int width, input bit is_signed);
    logic [63:0] mask;

    mask = (width == 64) ? '1 : (64'd1 << width) - 64'd1;
    corners.push_back(64'd0);
    corners.push_back(64'd1);
    corners.push_back(mask);
    corners.push_back(is_signed ? mask >> 1 : mask);
    corners.push_back(is_signed ? 64'd1 << (width - 1) : 64'd0);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      corners.push_back(64'd1 << bit_index);
      if (is_signed)
        corners.push_back((~(64'd1 << bit_index) + 64'd1) & mask);
    end
  endfunction

  logic [63:0] a_corners[$];
  logic [63:0] b_corners[$];
  int expected_checks;

  initial begin
    add_corners(a_corners, A_WIDTH, A_SIGNED);
    add_corners(b_corners, B_WIDTH, B_SIGNED);
    expected_checks = 0;

    // CORNERS
    foreach (a_corners[a_index]) begin
      if (SQUARE) begin
        apply(A_WIDTH'(a_corners[a_index]), '0);
        expected_checks++;
      end else begin
        foreach (b_corners[b_index]) begin
          apply(A_WIDTH'(a_corners[a_index]), B_WIDTH'(b_corners[b_index]));
          expected_checks++;
        end
      end
    end

    // EVERY SQUARE
    if (EXHAUSTIVE) begin
      for (longint value = 0; value < (longint'(1) <<< A_WIDTH); value++) begin
        apply(A_WIDTH'(value), '0);
        expected_checks++;
      end
    end

    // RANDOM OPERANDS
    repeat (RANDOM_OPERANDS) begin
      apply(A_WIDTH'(random_word()), B_WIDTH'(random_word()));
      expected_checks++;
    end

    @(negedge clk);
    driving = 1'b0;
    repeat (LATENCY + 1) @(negedge clk);

    $display("unit run: A_WIDTH=%0d B_WIDTH=%0d A_SIGNED=%0d B_SIGNED=%0d DROP=%0d SQUARE=%0d: %0d products, %0d corners, %0s, %0d random, %0d errors",
             A_WIDTH, B_WIDTH, A_SIGNED, B_SIGNED, DROP, SQUARE, checks,
             SQUARE ? a_corners.size() : a_corners.size() * b_corners.size(),
             EXHAUSTIVE ? "every square" : "no exhaustive part", RANDOM_OPERANDS, errors);
    if (errors == 0 && checks == expected_checks) begin
      $display("UNIT RUN PASS");
    end else begin
      $display("UNIT RUN FAIL");
      $error("%0d mismatches in %0d of %0d products", errors, checks, expected_checks);
    end
    $finish;
  end

endmodule
