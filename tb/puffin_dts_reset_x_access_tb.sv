`timescale 1ns / 1ps

module puffin_dts_reset_x_access_tb;

  parameter int NUM_TILES = 4;

  localparam int SCAN_CHAINS = 2 * NUM_TILES + 5;
  localparam real CLOCK_PERIOD_NS = 8.316;
  localparam real APB_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int WINDOW_CYCLES = 240;
  localparam int APB_CYCLES = SETTLE_CYCLES + WINDOW_CYCLES;
  localparam int CORE_OUTPUTS = 5;
  localparam int APB_OUTPUTS = 2;
  localparam int ACCESS_LIMIT = 32;            // pclk cycles an access may wait
  localparam int BEAT_LIMIT = 64;              // clk cycles a beat may wait

  localparam logic [11:0] CUT_THRESHOLD = 12'h000;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] PAIR_Z_LIMIT = 12'h014;
  localparam logic [11:0] EVENTS = 12'h020;
  localparam logic [15:0] CUT_DEFAULT = 16'h0100;
  localparam logic [15:0] Z_LIMIT_DEFAULT = 16'hffff;
  localparam logic [15:0] Z_LIMIT_WRITTEN = 16'h1234;

  // One track beat and one vertex beat of event 0
  localparam logic [143:0] TRACK_WORD = {12'd1, 12'd64, 12'd64, 12'd0, 12'd0, 12'd256, 12'd256,
                                         14'd0, 14'd0, 16'd100, 16'd0};
  localparam logic [47:0] VERTEX_WORD = {16'd0, 16'd0, 16'd0};

  // TOP PINS
  // Every input but the clocks and the resets is left unknown until the release.

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trk_valid;
  logic trk_ready;
  logic [143:0] trk_data;
  logic [11:0] trk_event;
  logic trk_first;
  logic trk_last;
  logic trk_empty;
  logic vtx_valid;
  logic vtx_ready;
  logic [47:0] vtx_data;
  logic [11:0] vtx_event;
  logic vtx_first;
  logic vtx_last;
  logic vtx_empty;
  logic cand_valid;
  logic cand_ready;
  logic [63:0] cand_data;
  logic [11:0] cand_event;
  logic cand_empty;
  logic cand_last;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  puffin_dts #(.NUM_TILES(NUM_TILES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_data   (trk_data),
    .trk_event  (trk_event),
    .trk_first  (trk_first),
    .trk_last   (trk_last),
    .trk_empty  (trk_empty),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .vtx_data   (vtx_data),
    .vtx_event  (vtx_event),
    .vtx_first  (vtx_first),
    .vtx_last   (vtx_last),
    .vtx_empty  (vtx_empty),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_event (cand_event),
    .cand_empty (cand_empty),
    .cand_last  (cand_last),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLOCK_PERIOD_NS / 2.0) clk = ~clk;
  always #(APB_PERIOD_NS / 2.0) pclk = ~pclk;

  // CHECKED OUTPUTS

  string core_names [CORE_OUTPUTS] = '{"trk_ready", "vtx_ready", "cand_valid", "cand_last", "cand_empty"};
  string apb_names [APB_OUTPUTS] = '{"pready", "pslverr"};
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [APB_OUTPUTS-1:0] apb_outputs;

  assign core_outputs = {cand_empty, cand_last, cand_valid, vtx_ready, trk_ready};
  assign apb_outputs = {pslverr, pready};

  // RESET

  string unknown_reset;
  event apb_release;
  event core_release;
  int failures;

  initial begin
    if (!$value$plusargs("unknown_reset=%s", unknown_reset)) begin
      unknown_reset = "";
    end
    if (unknown_reset == "rst_n") begin
      rst_n = 1'bx;
    end else if (unknown_reset == "presetn") begin
      presetn = 1'bx;
    end else if (unknown_reset != "") begin
      $fatal(1, "unknown_reset=%s names no reset of the top", unknown_reset);
    end

    // IDLE INPUTS
    // The idle values are driven with the APB release, and the core reset
    // follows at the next falling edge of clk.
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    trk_valid = 1'b0;
    trk_data = '0;
    trk_event = '0;
    trk_first = 1'b0;
    trk_last = 1'b0;
    trk_empty = 1'b0;
    vtx_valid = 1'b0;
    vtx_data = '0;
    vtx_event = '0;
    vtx_first = 1'b0;
    vtx_last = 1'b0;
    vtx_empty = 1'b0;
    cand_ready = 1'b1;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (unknown_reset != "presetn") begin
      presetn = 1'b1;
    end
    -> apb_release;
    @(negedge clk);
    if (unknown_reset != "rst_n") begin
      rst_n = 1'b1;
    end
    -> core_release;
  end

  // APB ACCESSES
  // Each access starts and ends at a falling edge of pclk. pready seen high
  // there ends the access at the next rising edge. A read that ends with
  // pslverr must return 0, any other read the register's value.

  int accesses;
  int access_failures;
  logic [15:0] z_limit_expected;

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                            input logic check_data, input logic [31:0] expected, output logic ended);
    int waited;
    string kind;

    kind = write ? "write" : "read";
    paddr = address;
    pwrite = write;
    pwdata = write ? data : '0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    ended = pready === 1'b1;
    accesses++;

    if (!ended) begin
      access_failures++;
      $display("reset_x: %s of 0x%03h did not end within %0d pclk cycles, pready %b", kind, address,
               ACCESS_LIMIT, pready);
    end else if (pslverr === 1'b1) begin
      $display("reset_x: %s of 0x%03h ended with pslverr after %0d cycles, prdata 0x%08h", kind,
               address, waited + 2, prdata);
      if (!write && prdata !== 32'd0) begin
        access_failures++;
        $display("reset_x: read of 0x%03h with pslverr returned 0x%08h, not 0", address, prdata);
      end
    end else begin
      $display("reset_x: %s of 0x%03h ended after %0d cycles, prdata 0x%08h", kind, address, waited + 2,
               prdata);
      if (!write && check_data && prdata !== expected) begin
        access_failures++;
        $display("reset_x: read of 0x%03h returned 0x%08h, expected 0x%08h", address, prdata, expected);
      end
      if (write && address == PAIR_Z_LIMIT) begin
        z_limit_expected = data[15:0];
      end
    end

    if (ended) begin
      @(posedge pclk);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // The first read is set up in the first pclk cycle after the release, so it
  // waits through the APB logic's own reset and startup. The write follows at
  // once, so it waits for the settings transfer that the APB reset started.
  // The rest are spread over the window. A stuck access ends the sequence.
  task automatic drive_apb();
    logic ended;

    accesses = 0;
    access_failures = 0;
    z_limit_expected = Z_LIMIT_DEFAULT;
    @(apb_release);
    apb_access(CUT_THRESHOLD, 1'b0, '0, 1'b1, {16'd0, CUT_DEFAULT}, ended);
    if (ended) apb_access(STATUS, 1'b0, '0, 1'b0, '0, ended);
    if (ended) apb_access(PAIR_Z_LIMIT, 1'b0, '0, 1'b1, {16'd0, z_limit_expected}, ended);
    if (ended) apb_access(PAIR_Z_LIMIT, 1'b1, {16'hdead, Z_LIMIT_WRITTEN}, 1'b0, '0, ended);
    if (ended) apb_access(PAIR_Z_LIMIT, 1'b0, '0, 1'b1, {16'd0, z_limit_expected}, ended);
    if (ended) apb_idle(16);
    if (ended) apb_access(EVENTS, 1'b0, '0, 1'b1, '0, ended);
    if (ended) apb_idle(32);
    if (ended) apb_access(CUT_THRESHOLD, 1'b0, '0, 1'b1, {16'd0, CUT_DEFAULT}, ended);
    if (ended) apb_idle(32);
    if (ended) apb_access(STATUS, 1'b0, '0, 1'b0, '0, ended);
    if (ended) apb_access(PAIR_Z_LIMIT, 1'b0, '0, 1'b1, {16'd0, z_limit_expected}, ended);
  endtask

  // STREAM BEATS
  // A one-beat track event and a one-beat vertex event, both numbered 0, are
  // offered at the first falling clk edge after the core release and held
  // until taken. They pair into one event with a single empty candidate beat.

  int beat_failures;

  task automatic offer_track();
    int waited;

    @(core_release);
    @(negedge clk);
    trk_data = TRACK_WORD;
    trk_event = '0;
    trk_first = 1'b1;
    trk_last = 1'b1;
    trk_valid = 1'b1;
    waited = 0;
    while (trk_ready !== 1'b1 && waited < BEAT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (trk_ready !== 1'b1) begin
      beat_failures++;
      $display("reset_x: track beat not taken within %0d clk cycles", BEAT_LIMIT);
    end else begin
      $display("reset_x: track beat taken at clk edge %0d after the release", waited + 2);
    end
    @(negedge clk);
    trk_valid = 1'b0;
    trk_first = 1'b0;
    trk_last = 1'b0;
  endtask

  task automatic offer_vertex();
    int waited;

    @(core_release);
    @(negedge clk);
    vtx_data = VERTEX_WORD;
    vtx_event = '0;
    vtx_first = 1'b1;
    vtx_last = 1'b1;
    vtx_valid = 1'b1;
    waited = 0;
    while (vtx_ready !== 1'b1 && waited < BEAT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (vtx_ready !== 1'b1) begin
      beat_failures++;
      $display("reset_x: vertex beat not taken within %0d clk cycles", BEAT_LIMIT);
    end else begin
      $display("reset_x: vertex beat taken at clk edge %0d after the release", waited + 2);
    end
    @(negedge clk);
    vtx_valid = 1'b0;
    vtx_first = 1'b0;
    vtx_last = 1'b0;
  endtask

  // CHECK
  // Core outputs are sampled once a clk cycle from the settled window on, as
  // in the idle bench. APB outputs are sampled once a pclk cycle from the
  // release on, and prdata in every cycle with pready high. Both on the
  // falling edge.

  int core_unknown [CORE_OUTPUTS];
  int core_first [CORE_OUTPUTS];
  int apb_unknown [APB_OUTPUTS];
  int apb_first [APB_OUTPUTS];
  int read_cycles;
  int read_unknown;
  int read_first;
  int last_beats;

  task automatic watch_core();
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = 0;
      core_first[index] = -1;
    end
    last_beats = 0;
    @(core_release);
    repeat (SETTLE_CYCLES) @(negedge clk);
    for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[index])) begin
          core_unknown[index]++;
          if (core_first[index] < 0) begin
            core_first[index] = SETTLE_CYCLES + 1 + cycle;
          end
        end
      end
      if (cand_valid === 1'b1 && cand_last === 1'b1) begin
        last_beats++;
      end
    end
  endtask

  task automatic watch_apb();
    for (int index = 0; index < APB_OUTPUTS; index++) begin
      apb_unknown[index] = 0;
      apb_first[index] = -1;
    end
    read_cycles = 0;
    read_unknown = 0;
    read_first = -1;
    @(apb_release);
    for (int cycle = 0; cycle < APB_CYCLES; cycle++) begin
      @(negedge pclk);
      for (int index = 0; index < APB_OUTPUTS; index++) begin
        if ($isunknown(apb_outputs[index])) begin
          apb_unknown[index]++;
          if (apb_first[index] < 0) begin
            apb_first[index] = 1 + cycle;
          end
        end
      end
      if (pready === 1'b1) begin
        read_cycles++;
        if ($isunknown(prdata)) begin
          read_unknown++;
          if (read_first < 0) begin
            read_first = 1 + cycle;
          end
        end
      end
    end
  endtask

  function automatic int report(string name, int unknown, int cycles, int first, string kind);
    if (unknown == 0) begin
      $display("reset_x: %s known in all %0d %s", name, cycles, kind);
      return 0;
    end
    $display("reset_x: %s UNKNOWN in %0d of %0d %s, first %0d cycles after the release", name,
             unknown, cycles, kind, first);
    return 1;
  endfunction

  initial begin
    beat_failures = 0;
    fork
      watch_core();
      watch_apb();
      drive_apb();
      offer_track();
      offer_vertex();
    join

    // REPORT
    failures = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      failures += report(core_names[index], core_unknown[index], WINDOW_CYCLES, core_first[index], "clk cycles");
    end
    for (int index = 0; index < APB_OUTPUTS; index++) begin
      failures += report(apb_names[index], apb_unknown[index], APB_CYCLES, apb_first[index], "pclk cycles");
    end
    if (read_cycles == 0) begin
      failures++;
      $display("reset_x: no access ended, so prdata was never checked");
    end else begin
      failures += report("prdata", read_unknown, read_cycles, read_first, "pclk cycles with pready high");
    end
    if (last_beats != 1) begin
      failures++;
      $display("reset_x: event 0 gave %0d last candidate beats in the window, expected 1", last_beats);
    end
    failures += access_failures + beat_failures;
    if (failures > 0) begin
      $error("reset_x: FAIL, %0d failures after reset with %0d APB accesses and two stream beats", failures,
             accesses);
    end else begin
      $display("reset_x: PASS, %0d APB accesses and one event, control outputs and read data known",
               accesses);
    end
    $finish;
  end

endmodule
