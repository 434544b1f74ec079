`timescale 1ns / 1ps

// Pair arithmetic against its release 1.1 version, output by output, every cycle.
module puffin_pair_math_unit_tb #(
  parameter int RANDOM_PAIRS = 100_000
);

  localparam int LATENCY = 27;

  logic         clk;
  logic         rst_n;
  logic         pair_valid;
  logic [131:0] first_track;
  logic [131:0] second_track;
  logic [31:0]  pair_tag;
  logic [15:0]  parallel_limit;
  logic [15:0]  pair_z_limit;

  logic         busy [2];
  logic         result_valid [2];
  logic         result_rejected [2];
  logic         result_inside [2];
  logic [15:0]  result_chi2 [2];
  logic [15:0]  result_zs [2];
  logic [31:0]  result_tag [2];

  puffin_pair_math dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pair_valid      (pair_valid),
    .first_track     (first_track),
    .second_track    (second_track),
    .pair_tag        (pair_tag),
    .parallel_limit  (parallel_limit),
    .pair_z_limit    (pair_z_limit),
    .busy            (busy[0]),
    .result_valid    (result_valid[0]),
    .result_rejected (result_rejected[0]),
    .result_inside   (result_inside[0]),
    .result_chi2     (result_chi2[0]),
    .result_zs       (result_zs[0]),
    .result_tag      (result_tag[0])
  );

  puffin_pair_math_release release_1_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pair_valid      (pair_valid),
    .first_track     (first_track),
    .second_track    (second_track),
    .pair_tag        (pair_tag),
    .parallel_limit  (parallel_limit),
    .pair_z_limit    (pair_z_limit),
    .busy            (busy[1]),
    .result_valid    (result_valid[1]),
    .result_rejected (result_rejected[1]),
    .result_inside   (result_inside[1]),
    .result_chi2     (result_chi2[1]),
    .result_zs       (result_zs[1]),
    .result_tag      (result_tag[1])
  );

  // STIMULUS
  // The slopes of track i sweep every 14-bit value against a slope of 0, one
  // axis at a time, so that each slope difference and its square occur once;
  // then random pairs, with gaps, run under random limits.
  int unsigned seed;
  int          cycles;
  int          compared;
  int          mismatches;
  logic        started;

  function automatic logic [131:0] random_track();
    logic [131:0] track;
    for (int word = 0; word < 5; word++) begin
      track[word * 32 +: 32] = $urandom();
    end
    return track;
  endfunction

  task automatic next_pair(input logic valid);
    pair_valid = valid;
    first_track = random_track();
    second_track = random_track();
    pair_tag = $urandom();
  endtask

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    started = 1'b0;
    parallel_limit = 16'd64;
    pair_z_limit = 16'hFFFF;
    next_pair(1'b0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;

    for (int axis = 0; axis < 2; axis++) begin
      for (int value = 0; value < 16384; value++) begin
        @(negedge clk);
        next_pair(1'b1);
        first_track[32 + axis * 14 +: 14] = 14'(value);
        second_track[32 + axis * 14 +: 14] = 14'd0;
      end
    end

    for (int pair = 0; pair < RANDOM_PAIRS; pair++) begin
      @(negedge clk);
      if (pair % 1000 == 0) begin
        parallel_limit = 16'($urandom_range(0, 4096));
        pair_z_limit = $urandom();
      end
      next_pair(($urandom() % 8) != 0);
    end

    @(negedge clk);
    next_pair(1'b0);
    repeat (LATENCY + 4) @(negedge clk);

    $display("unit run: %0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches == 0 && compared > 32768 + RANDOM_PAIRS) begin
      $display("UNIT RUN PASS");
    end else begin
      $display("UNIT RUN FAIL");
      $error("pair arithmetic differs from release 1.1");
    end
    $finish;
  end

  // CHECK
  // Registers without a reset hold unknown values until the pipeline has
  // flushed, in both versions alike, so the compare starts LATENCY cycles
  // after the first pair enters.
  always @(posedge clk) begin
    if (started) begin
      cycles <= cycles + 1;
    end
  end

  initial begin
    cycles = 0;
    compared = 0;
    mismatches = 0;
  end

  always @(negedge clk) begin
    if (started && cycles > LATENCY + 1) begin
      compared++;
      if (busy[0] !== busy[1] || result_valid[0] !== result_valid[1]
          || result_rejected[0] !== result_rejected[1] || result_inside[0] !== result_inside[1]
          || result_chi2[0] !== result_chi2[1] || result_zs[0] !== result_zs[1]
          || result_tag[0] !== result_tag[1]) begin
        mismatches++;
        if (mismatches <= 3) begin
          $display("MISMATCH cycle %0d: valid %b/%b rejected %b/%b inside %b/%b chi2 %h/%h zs %h/%h tag %h/%h",
                   cycles, result_valid[0], result_valid[1], result_rejected[0], result_rejected[1],
                   result_inside[0], result_inside[1], result_chi2[0], result_chi2[1],
                   result_zs[0], result_zs[1], result_tag[0], result_tag[1]);
        end
      end
    end
  end

endmodule
