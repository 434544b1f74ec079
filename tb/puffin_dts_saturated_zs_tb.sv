`timescale 1ns/1ps

module puffin_dts_saturated_zs_tb #(
  parameter int NUM_TILES = 4,
  parameter int BATCHES = 64,
  parameter int EVENTS_PER_BATCH = 6,
  parameter int MIN_PAIRS = 300,          // saturated pairs at each end
  parameter int MIN_SENT = 40,            // saturated candidates sent at each end
  parameter int MIN_HELD_OUT = 60,        // -32768 pairs that a limit below 0x8000 keeps from the output
  parameter int MIN_EDGE = 8              // each of the above at the limit next to its end
);

  import puffin_model_pkg::*;
  import puffin_dts_saturated_zs_pkg::*;

  localparam int SCAN_CHAINS = 2 * NUM_TILES + 5;

  localparam logic [11:0] CUT_THRESHOLD = 12'h000;
  localparam logic [11:0] PAIR_THRESHOLD = 12'h004;
  localparam logic [11:0] PARALLEL_LIMIT = 12'h008;
  localparam logic [11:0] PAIR_Z_LIMIT = 12'h014;

  localparam int HIGH = 0;                // zs of +32767
  localparam int LOW = 1;                 // zs of -32768

  logic clk;
  logic rst_n;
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
  logic pclk;
  logic presetn;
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

  puffin_dts_bench #(.NUM_TILES(NUM_TILES)) bench (.*);

  puffin_dts #(.NUM_TILES(NUM_TILES)) dut (.*);

  // TALLIES
  int events_queued = 0;
  int batches_done = 0;
  bit traffic_done = 0;
  int problems = 0;
  int saturated[2] = '{0, 0};
  int below[2] = '{0, 0};
  int candidates[2] = '{0, 0};
  int sent[2] = '{0, 0};
  int edge_sent[2] = '{0, 0};             // +32767 at 0x7FFF, -32768 at 0x8000
  int held_out = 0;
  int held_out_edge = 0;                  // of them at 0x7FFF
  int limit_events[string];

  function automatic void problem(string message);
    problems++;
    bench.fail({"saturated_zs: ", message});
  endfunction

  function automatic string limit_class(logic [15:0] limit);
    case (limit)
      16'h0000: return "0x0000";
      16'h7FFF: return "0x7FFF";
      16'h8000: return "0x8000";
      16'hFFFF: return "0xFFFF";
      default: return "other";
    endcase
  endfunction

  // PAIR COUNTS
  // The event's pairs are formed as the model forms them, and each saturated pair is followed
  // to the sorter. A pair is sent when its place in the final list, behind earlier pairs of
  // equal or lower chi2 and later pairs of lower chi2, is one of the first eight. A -32768
  // pair below the pair threshold that the window keeps out is counted as held out when it
  // would have been sent with only the real candidates beside it.
  function automatic void count_event(logic [143:0] tracks[$], logic [143:0] vertices[$], logic [15:0] cut,
                                      logic [15:0] pair, logic [15:0] parallel, logic [15:0] limit);
    logic [47:0] vertex_words[16];
    logic [143:0] kept[$];
    logic [15:0] minimum;
    logic [3:0] index;
    bit found;
    logic [15:0] chi2;
    logic [15:0] z;
    bit rejected;
    logic [15:0] pair_chi2[$];
    logic [15:0] pair_z[$];
    bit accepted[$];
    bit passing[$];
    bit outside[$];
    int place;
    int end_index;

    for (int v = 0; v < 16; v++)
      vertex_words[v] = v < vertices.size() ? vertices[v][47:0] : '0;
    foreach (tracks[t]) begin
      model_track_minimum(tracks[t], vertex_words, vertices.size(), minimum, index, found);
      if (found && minimum > cut && kept.size() < 32)
        kept.push_back(tracks[t]);
    end

    for (int i = 0; i < kept.size() - 1; i++) begin
      for (int j = i + 1; j < kept.size(); j++) begin
        model_pair(kept[i], kept[j], parallel, chi2, z, rejected);
        pair_chi2.push_back(chi2);
        pair_z.push_back(z);
        accepted.push_back(!rejected);
        passing.push_back(!rejected && chi2 < pair && model_in_window(z, limit));
        outside.push_back(!rejected && chi2 < pair && !model_in_window(z, limit));
      end
    end

    foreach (pair_z[p]) begin
      if (pair_z[p] == 16'h7FFF)
        end_index = HIGH;
      else if (pair_z[p] == 16'h8000)
        end_index = LOW;
      else
        continue;
      if (accepted[p])
        saturated[end_index]++;
      if (!passing[p] && !outside[p])
        continue;
      below[end_index]++;
      place = 0;
      foreach (pair_z[q])
        if (q != p && passing[q] && (q < p ? pair_chi2[q] <= pair_chi2[p] : pair_chi2[q] < pair_chi2[p]))
          place++;
      if (passing[p]) begin
        candidates[end_index]++;
        if (place < 8) begin
          sent[end_index]++;
          if ((end_index == HIGH && limit == 16'h7FFF) || (end_index == LOW && limit == 16'h8000))
            edge_sent[end_index]++;
        end
      end else if (end_index == LOW && limit < 16'h8000 && place < 8) begin
        held_out++;
        if (limit == 16'h7FFF)
          held_out_edge++;
      end
    end
  endfunction

  // TRAFFIC
  // The bench runs its counts test, whose only APB traffic comes after its last wait for an
  // idle block. Each batch below is queued before the previous one has drained, so that wait
  // stays open until the last batch is out, and the APB master is free for the settings.
  // The sources are held while the settings change with the block idle, so every event is
  // checked against exactly one settings snapshot, the one counted here.
  saturated_zs_stimulus stimulus;

  task automatic run_traffic();
    int number;
    int waits;
    int checked_before;
    int strict_before;
    int saturated_before;
    int expected_sent;
    logic [143:0] tracks[EVENTS_PER_BATCH][$];
    logic [143:0] vertices[EVENTS_PER_BATCH][$];
    logic [15:0] cut;
    logic [15:0] pair;
    logic [15:0] parallel;
    logic [15:0] limit;
    string name;

    number = 256;
    for (int batch = 0; batch < BATCHES; batch++) begin
      do
        @(posedge clk);
      while (bench.track_queue.size() != 0 || bench.vertex_queue.size() != 0);
      bench.track_gap_percent = 100;
      bench.vertex_gap_percent = 100;
      for (int k = 0; k < EVENTS_PER_BATCH; k++) begin
        stimulus.make_saturated_event(tracks[k], vertices[k]);
        bench.push_beats(0, 12'(number + k), tracks[k]);
        bench.push_beats(1, 12'(number + k), vertices[k]);
      end
      number += EVENTS_PER_BATCH;

      do
        @(posedge clk);
      while (bench.expected.size() != 0 || bench.collecting);
      if (batch == 0) begin
        checked_before = bench.events_checked;
        strict_before = bench.events_strict;
        saturated_before = bench.saturated_sent;
      end

      cut = 16'(stimulus.range(64, 640));
      pair = stimulus.pair_threshold();
      parallel = 16'(stimulus.range(0, 64));
      limit = stimulus.z_limit();
      bench.write_setting(CUT_THRESHOLD, cut, waits);
      bench.write_setting(PAIR_THRESHOLD, pair, waits);
      bench.write_setting(PARALLEL_LIMIT, parallel, waits);
      bench.write_setting(PAIR_Z_LIMIT, limit, waits);
      bench.wait_settings_applied();

      for (int k = 0; k < EVENTS_PER_BATCH; k++)
        count_event(tracks[k], vertices[k], cut, pair, parallel, limit);
      events_queued += EVENTS_PER_BATCH;
      name = limit_class(limit);
      limit_events[name] += EVENTS_PER_BATCH;
      batches_done++;
      bench.track_gap_percent = stimulus.range(0, 40);
      bench.vertex_gap_percent = stimulus.range(0, 40);
    end

    do
      @(posedge clk);
    while (bench.track_queue.size() != 0 || bench.vertex_queue.size() != 0 || bench.expected.size() != 0 ||
           bench.collecting);
    traffic_done = 1;

    // every event checked against one snapshot, and the model's saturated beats sent
    expected_sent = sent[HIGH] + sent[LOW];
    if (bench.events_checked - checked_before != events_queued)
      problem($sformatf("%0d events checked, %0d queued", bench.events_checked - checked_before, events_queued));
    if (bench.events_strict - strict_before != events_queued)
      problem($sformatf("only %0d of %0d events checked against one settings snapshot",
                        bench.events_strict - strict_before, events_queued));
    if (bench.saturated_sent - saturated_before != expected_sent)
      problem($sformatf("the bench saw %0d beats with a saturated zs, the pair counts give %0d",
                        bench.saturated_sent - saturated_before, expected_sent));

    report();
    if (saturated[HIGH] < MIN_PAIRS || saturated[LOW] < MIN_PAIRS)
      problem($sformatf("saturated pairs %0d at +32767 and %0d at -32768, at least %0d each required",
                        saturated[HIGH], saturated[LOW], MIN_PAIRS));
    if (sent[HIGH] < MIN_SENT || sent[LOW] < MIN_SENT)
      problem($sformatf("saturated candidates sent %0d at +32767 and %0d at -32768, at least %0d each required",
                        sent[HIGH], sent[LOW], MIN_SENT));
    if (held_out < MIN_HELD_OUT)
      problem($sformatf("%0d -32768 pairs held out by a limit below 0x8000, at least %0d required", held_out,
                        MIN_HELD_OUT));
    if (edge_sent[HIGH] < MIN_EDGE || edge_sent[LOW] < MIN_EDGE || held_out_edge < MIN_EDGE)
      problem($sformatf("%0d +32767 sent at 0x7FFF, %0d -32768 sent at 0x8000 and %0d held out at 0x7FFF, at least %0d each required",
                        edge_sent[HIGH], edge_sent[LOW], held_out_edge, MIN_EDGE));
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed + 5000);
    do
      @(posedge clk);
    while (bench.track_queue.size() == 0);
    if (bench.test_name == "counts")
      run_traffic();
    else
      problem($sformatf("the bench runs test %s, and only counts leaves it the APB master", bench.test_name));
  end

  // REPORT
  function automatic void report();
    string line;
    line = $sformatf("SATURATED_ZS %0d events in %0d batches by %0.1f us, events by limit:", events_queued, batches_done,
                     $realtime / 1000.0);
    foreach (limit_events[name])
      line = {line, $sformatf(" %s %0d", name, limit_events[name])};
    $display("%s", line);
    $display("SATURATED_ZS +32767: %0d pairs, %0d below the pair threshold, %0d candidates, %0d sent, %0d sent at limit 0x7FFF",
             saturated[HIGH], below[HIGH], candidates[HIGH], sent[HIGH], edge_sent[HIGH]);
    $display("SATURATED_ZS -32768: %0d pairs, %0d below the pair threshold, %0d candidates, %0d sent, %0d sent at limit 0x8000",
             saturated[LOW], below[LOW], candidates[LOW], sent[LOW], edge_sent[LOW]);
    $display("SATURATED_ZS -32768 held out by a limit below 0x8000 and otherwise sent: %0d, %0d of them at 0x7FFF",
             held_out, held_out_edge);
  endfunction

  // VERDICT
  final begin
    if (!traffic_done) begin
      report();
      problems++;
      $display("saturated_zs: the run ended after %0d of %0d batches", batches_done, BATCHES);
    end
    if (problems > 0) begin
      $display("saturated_zs: FAIL");
      $error("saturated_zs: %0d problems", problems);
    end else begin
      $display("saturated_zs: PASS");
    end
  end

endmodule
