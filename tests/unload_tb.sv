// Unload timing bench of sanderling_attn, a second bench of the top beside the
// engine bench. It checks when the results of each pass leave, not what they
// hold (the engine bench compares them with the reference model):
//
// * each pass's first and last result beats are transferred no earlier than
//   31 and 17 x TILES + 30 cycles after the beat that captures its banks is
//   accepted, and exactly then when res_ready has been high from 64 cycles
//   before that beat; the first beat is not offered earlier either;
// * with the source always valid and the sink always ready, one-block passes
//   start 129 beats apart for the first three of a series and 17 x TILES + 92
//   cycles apart from then on, and passes of 5 blocks or more never stall;
// * every pass gives 17 x TILES beats, res_last on the last alone, and beat 16
//   of tile t carries t and the pass's head.
//
// The figures are those of the Design plan, section Unload and throughput,
// with the stall of the Interface chapter, section Stalls, and the beat of the
// section Result link. The beat that captures a pass's banks is the last of
// the 64 QLOAD beats of the next pass, or of the 64 TAIL beats after the last
// pass of a series, which carry the pass's last value block.
//
// Runs: +test=ready (no gap, no stall), +test=stalls +seed=N (source gaps,
// sink stalls and a stopped sink).
module unload_tb;

`ifdef UNLOAD_TILES
  localparam int TILES = `UNLOAD_TILES;
`else
  localparam int TILES = 16;
`endif
  localparam int PASS_BEATS = 17 * TILES;
  localparam int FIRST_LATENCY = 31;
  localparam int LAST_LATENCY = 17 * TILES + 30;
  localparam int ONE_BLOCK_INTERVAL = 17 * TILES + 92;

  localparam bit [1:0] KEY = 2'd0;
  localparam bit [1:0] CONFIG = 2'd1;
  localparam bit [1:0] QLOAD = 2'd2;
  localparam bit [1:0] TAIL = 2'd3;

  // bf16 1.0, for every query and key scale
  localparam bit [15:0] SCALE_ONE = 16'h3f80;

  typedef struct packed {
    bit capture;
    bit [63:0] side;
    bit [127:0] value;
    bit [63:0] key;
  } beat_t;

  // design

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic kv_valid = 1'b0;
  wire kv_ready;
  logic [63:0] kv_key = '0;
  logic [127:0] kv_value = '0;
  logic [63:0] kv_side = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [127:0] res_data;
  wire res_last;
  logic seq_enable = 1'b1;
  wire seq_busy;
  wire seq_done;
  wire seq_error;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // the project's runs at 12 and 14 tiles define UNLOAD_TILES; sign-off's
  // build leaves it undefined and keeps the design's default
`ifdef UNLOAD_TILES
  sanderling_attn #(.TILES(TILES)) dut (.*);
`else
  sanderling_attn dut (.*);
`endif

  real period_ns = 0.9375;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // run state

  string test_name = "ready";
  int unsigned cycle = 0;
  int cycle_limit = 60000;
  int failures = 0;
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
    $finish;
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("error: cycle %0d: %s", cycle, text);
    if (failures >= 10)
      finish_run();
  endfunction

  // random numbers: one generator for the data, one for the handshakes

  longint unsigned data_state = 64'h2545f4914f6cdd1d;
  longint unsigned traffic_state = 64'h9e3779b97f4a7c15;

  function automatic bit [63:0] next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bit [63:0] random64();
    return next_random(data_state);
  endfunction

  function automatic int traffic_range(int low, int high);
    return low + int'(next_random(traffic_state) % 64'(high - low + 1));
  endfunction

  // 16 E4M3 values with exponents of at most 7, so never NaN
  function automatic bit [127:0] random_values();
    bit [127:0] lanes = {random64(), random64()};
    for (int i = 0; i < 16; i++)
      lanes[8 * i + 6] = 1'b0;
    return lanes;
  endfunction

  // stream

  beat_t stream[$];
  int pass_heads[$];
  int pass_blocks[$];

  function automatic beat_t make_beat(bit [1:0] kind);
    beat_t beat = '0;
    beat.key = random64();
    beat.side[1:0] = kind;
    return beat;
  endfunction

  // a series of passes of the given lengths in tokens, with its TAIL block
  function automatic void add_series(int lengths[$], int first_head);
    for (int p = 0; p < lengths.size(); p++) begin
      int blocks = (lengths[p] + 15) / 16;
      beat_t beat = make_beat(CONFIG);
      beat.side[15:8] = 8'(first_head + p);
      beat.side[31:16] = 16'(lengths[p]);
      beat.side[47:32] = 16'(blocks);
      stream.push_back(beat);
      pass_heads.push_back((first_head + p) % 256);
      pass_blocks.push_back(blocks);
      // the QLOAD beats carry the last value block of the pass before
      for (int n = 0; n < 64; n++) begin
        beat = make_beat(QLOAD);
        if (n % 4 == 0)
          beat.side[17:2] = SCALE_ONE;
        beat.side[21:18] = 4'(n / 4);
        beat.side[23:22] = 2'(n % 4);
        if (p > 0) begin
          beat.value = random_values();
          beat.capture = n == 63;
        end
        stream.push_back(beat);
      end
      for (int b = 0; b < blocks; b++)
        for (int n = 0; n < 64; n++) begin
          beat = make_beat(KEY);
          if (n % 4 == 0)
            beat.side[17:2] = SCALE_ONE;
          if (b > 0)
            beat.value = random_values();
          stream.push_back(beat);
        end
    end
    for (int n = 0; n < 64; n++) begin
      beat_t beat = make_beat(TAIL);
      beat.value = random_values();
      beat.capture = n == 63;
      stream.push_back(beat);
    end
  endfunction

  // handshakes

  int sent = 0;
  int gap_permille = 0;
  int gap_high = 1;
  int gap_left = 0;
  int stall_permille = 0;
  int stall_high = 1;
  int stall_left = 0;
  bit sink_stopped = 1'b0;
  bit offer_taken = 1'b0;
  bit started = 1'b0;

  // checks

  int capture_edges[$];
  int config_edges[$];
  int pass_capture = -1;
  int result_index = 0;
  int pass_index = 0;
  bit first_offered = 1'b0;
  int sink_low_last = -1000;
  int latencies_checked = 0;
  int latencies_exact = 0;
  int intervals_checked = 0;

  function automatic void accept_beat(int edge_number);
    beat_t beat = stream[sent];
    sent++;
    if (beat.side[1:0] == CONFIG)
      config_edges.push_back(edge_number);
    if (beat.capture)
      capture_edges.push_back(edge_number);
  endfunction

  function automatic void check_latency(string which, int edge_number, int nominal);
    int latency = edge_number - pass_capture;
    bit sink_ready = sink_low_last < pass_capture - 64;
    string bound = sink_ready ? "" : "at least ";
    latencies_checked++;
    if (sink_ready)
      latencies_exact++;
    if (latency < nominal || (sink_ready && latency != nominal))
      fail($sformatf("%s result beat of pass %0d left %0d cycles after the beat that captures its banks, expected %s%0d",
                     which, pass_index, latency, bound, nominal));
  endfunction

  // the first beat of a pass is not offered before the first transfer could be
  function automatic void check_offer(int edge_number);
    if (res_valid !== 1'b1 || result_index != 0 || first_offered)
      return;
    first_offered = 1'b1;
    if (pass_index >= pass_heads.size())
      fail($sformatf("result beat offered at edge %0d with no pass outstanding", edge_number));
    else if (capture_edges.size() == 0)
      fail($sformatf("first result beat of pass %0d offered at edge %0d before the beat that captures its banks",
                     pass_index, edge_number));
    else if (edge_number - capture_edges[0] < FIRST_LATENCY)
      fail($sformatf("first result beat of pass %0d offered %0d cycles after the beat that captures its banks, expected at least %0d",
                     pass_index, edge_number - capture_edges[0], FIRST_LATENCY));
  endfunction

  function automatic void accept_result(int edge_number);
    int tile = result_index / 17;
    int k = result_index % 17;
    if (pass_index >= pass_heads.size()) begin
      fail($sformatf("result beat accepted at edge %0d with no pass outstanding", edge_number));
      return;
    end
    if (result_index == 0) begin
      if (capture_edges.size() == 0) begin
        fail($sformatf("first result beat of pass %0d at edge %0d before the beat that captures its banks", pass_index, edge_number));
        pass_capture = -1;
      end else begin
        pass_capture = capture_edges.pop_front();
        check_latency("first", edge_number, FIRST_LATENCY);
      end
    end
    if (res_last !== (result_index == PASS_BEATS - 1))
      fail($sformatf("res_last is %b on beat %0d of tile %0d of pass %0d", res_last, k, tile, pass_index));
    if (k == 16 && (res_data[51:48] !== 4'(tile) || res_data[59:52] !== 8'(pass_heads[pass_index])))
      fail($sformatf("beat 16 of tile %0d of pass %0d carries query index %0d and head %h, expected %0d and %h",
                     tile, pass_index, res_data[51:48], res_data[59:52], tile, 8'(pass_heads[pass_index])));
    if (result_index == PASS_BEATS - 1) begin
      if (pass_capture >= 0)
        check_latency("last", edge_number, LAST_LATENCY);
      pass_index++;
      result_index = 0;
      first_offered = 1'b0;
    end else
      result_index++;
  endfunction

  // inputs for the next rising edge, set at each falling edge
  function automatic void step();
    int next_edge;
    cycle++;
    next_edge = int'(cycle) + 1;

    if (started) begin
      if (!kv_valid || offer_taken) begin
        if (gap_left > 0) begin
          gap_left--;
          kv_valid = 1'b0;
        end else if (sent < stream.size()) begin
          kv_valid = 1'b1;
          {kv_side, kv_value, kv_key} = stream[sent][255:0];
        end else
          kv_valid = 1'b0;
      end
      offer_taken = kv_valid && kv_ready === 1'b1;
      if (offer_taken) begin
        accept_beat(next_edge);
        if (gap_permille > 0 && traffic_range(0, 999) < gap_permille)
          gap_left = traffic_range(1, gap_high);
      end
    end

    if (sink_stopped)
      res_ready = 1'b0;
    else if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end else if (stall_permille > 0 && traffic_range(0, 999) < stall_permille) begin
      stall_left = traffic_range(0, stall_high - 1);
      res_ready = 1'b0;
    end else
      res_ready = 1'b1;
    if (!res_ready)
      sink_low_last = next_edge;

    if (started) begin
      check_offer(next_edge);
      if (res_valid === 1'b1 && res_ready)
        accept_result(next_edge);
    end

    if (int'(cycle) > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles; %0d of %0d beats sent, %0d of %0d passes unloaded",
                     cycle, sent, stream.size(), pass_index, pass_heads.size()));
      finish_run();
    end
  endfunction

  always @(negedge clk)
    step();

  // test steps

  task automatic drain(string what);
    int start = int'(cycle);
    while (sent < stream.size() || pass_index < pass_heads.size()) begin
      @(posedge clk);
      if (int'(cycle) - start > 30000) begin
        fail($sformatf("%s did not drain: %0d of %0d beats sent, %0d of %0d passes unloaded",
                       what, sent, stream.size(), pass_index, pass_heads.size()));
        finish_run();
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // intervals between the CONFIG beats of the passes of the last series
  function automatic void check_intervals(string what, int first_pass, int expected[$]);
    for (int i = 0; i < expected.size(); i++) begin
      int p = first_pass + i + 1;
      int interval = config_edges[p] - config_edges[p - 1];
      intervals_checked++;
      if (interval != expected[i])
        fail($sformatf("%s: pass %0d started %0d cycles after the one before, expected %0d",
                       what, p - first_pass, interval, expected[i]));
    end
  endfunction

  task automatic test_ready();
    int first;
    int lengths[$];
    int expected[$];

    // one-block passes: the first three 129 beats apart, then paced by the
    // unload, since the last value block of each waits for the unload of the
    // pass two before it
    first = pass_heads.size();
    lengths = '{16, 1, 9, 16, 3, 12};
    add_series(lengths, 8'h40);
    drain("one-block passes");
    expected = '{129, 129, ONE_BLOCK_INTERVAL, ONE_BLOCK_INTERVAL, ONE_BLOCK_INTERVAL};
    check_intervals("one-block passes", first, expected);

    // passes of 5 blocks or more never stall with a ready sink
    first = pass_heads.size();
    lengths = '{80, 65, 96, 80};
    add_series(lengths, 8'h80);
    drain("passes of 5 and 6 blocks");
    expected.delete();
    for (int p = first; p < first + 3; p++)
      expected.push_back(65 + 64 * pass_blocks[p]);
    check_intervals("passes of 5 and 6 blocks", first, expected);

    // passes of 2 to 4 blocks, latencies alone
    lengths = '{20, 40, 64, 33, 17};
    add_series(lengths, 8'hc0);
    drain("passes of 2 to 4 blocks");

    if (latencies_exact != latencies_checked || latencies_checked != 2 * pass_heads.size())
      fail($sformatf("%0d latencies checked, %0d exact, for %0d passes with the sink always ready",
                     latencies_checked, latencies_exact, pass_heads.size()));
  endtask

  task automatic test_stalls();
    int lengths[$];
    gap_permille = 150;
    gap_high = 12;
    stall_permille = 200;
    stall_high = 24;
    for (int s = 0; s < 3; s++) begin
      lengths.delete();
      for (int p = 0; p < 1 + traffic_range(0, 2); p++)
        lengths.push_back(traffic_range(1, 100));
      add_series(lengths, 16 * s);
    end
    drain("series with gaps and stalls");

    // a stopped sink fills the FIFO and holds the stream; the results then
    // leave with a sink that is ready again
    gap_permille = 0;
    stall_permille = 0;
    sink_stopped = 1'b1;
    lengths = '{16, 5, 30};
    add_series(lengths, 8'h70);
    repeat (800) @(posedge clk);
    sink_stopped = 1'b0;
    drain("passes behind a stopped sink");

    // a slow sink
    stall_permille = 600;
    stall_high = 6;
    lengths = '{40, 8, 70};
    add_series(lengths, 8'h90);
    drain("passes with a slow sink");
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      data_state ^= 64'(seed) * 64'hd1342543de82ef95;
      traffic_state ^= 64'(seed) * 64'h94d049bb133111eb;
    end

    // a reset of four cycles, then the stream from the cycle kv_ready rises
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    begin
      int waited = 0;
      while (kv_ready !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > 20) begin
          fail("kv_ready did not rise after the reset");
          finish_run();
        end
      end
    end
    started = 1'b1;

    case (test_name)
      "ready": test_ready();
      "stalls": test_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d passes unloaded, %0d latencies checked (%0d exact with the sink ready), %0d intervals checked, %0d cycles",
             test_name, pass_index, latencies_checked, latencies_exact, intervals_checked, cycle);
    if (pass_index == 0 || latencies_checked == 0)
      fail("nothing was checked");
    finish_run();
  end

endmodule
