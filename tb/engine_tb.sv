module engine_tb;
  import attn_ref_pkg::*;

`ifdef ENGINE_TILES
  localparam int TILES = `ENGINE_TILES;
`else
  localparam int TILES = 16;
`endif
  localparam int PASS_BEATS = 17 * TILES;

  localparam bit [1:0] KEY = 2'd0;
  localparam bit [1:0] CONFIG = 2'd1;
  localparam bit [1:0] QLOAD = 2'd2;
  localparam bit [1:0] TAIL = 2'd3;

  localparam int VECTOR_BEATS = 2048;
  localparam int VECTOR_RESULTS = 2048;

  typedef struct packed {
    bit [63:0] side;
    bit [127:0] value;
    bit [63:0] key;
  } beat_t;

  typedef struct packed {
    bit error;
    bit series_first;
    bit series_end;
    bit pass_start;
  } tag_t;

  typedef struct {
    bit [128:0] beat;
    int pass_number;
    int tile;
    int index;
  } expected_t;

  class stream_pass;
    int head;
    int number;
    attn_pass data;
    int4_row_t query[16];
    bit [15:0] query_scale[16];
  endclass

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
  logic seq_enable = 1'b0;
  wire seq_busy;
  wire seq_done;
  wire seq_error;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // the project's own runs at 12 and 14 tiles define ENGINE_TILES; sign-off's
  // build leaves it undefined and keeps the design's default
`ifdef ENGINE_TILES
  sanderling_attn #(.TILES(TILES)) dut (.*);
`else
  sanderling_attn dut (.*);
`endif

  // clock

  real period_ns = 0.9375;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // cases written by the reference model
  bit [259:0] vector_beat [0:VECTOR_BEATS - 1];
  bit [135:0] vector_result [0:VECTOR_RESULTS - 1];

  // the bench's state and steps sit in a class, because the simulator copies a
  // module's own tasks into every caller and the bench then did not compile in 40 minutes
  class engine_bench;

    // drives of the design's inputs, copied to the ports at each falling edge
    logic rst_n = 1'b0;
    logic kv_valid = 1'b0;
    logic [63:0] kv_key = '0;
    logic [127:0] kv_value = '0;
    logic [63:0] kv_side = '0;
    logic res_ready = 1'b0;
    logic seq_enable = 1'b0;

    // random numbers, one generator for the stream and one for the handshakes

    longint unsigned stimulus_state = 64'h2545f4914f6cdd1d;
    longint unsigned traffic_state = 64'h9e3779b97f4a7c15;

    function bit [31:0] random32();
      stimulus_state ^= stimulus_state << 13;
      stimulus_state ^= stimulus_state >> 7;
      stimulus_state ^= stimulus_state << 17;
      return stimulus_state[63:32];
    endfunction

    function bit [31:0] traffic32();
      traffic_state ^= traffic_state << 13;
      traffic_state ^= traffic_state >> 7;
      traffic_state ^= traffic_state << 17;
      return traffic_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    function bit [127:0] random128();
      return {random64(), random64()};
    endfunction

    function bit chance(int permille);
      return random32() % 1000 < 32'(permille);
    endfunction

    function int traffic_range(int low, int high);
      return low + int'(traffic32() % 32'(high - low + 1));
    endfunction

    // run state

    string test_name = "directed";
    int unsigned cycle = 0;
    int cycle_limit = 200000;
    int failures = 0;
    bit finished = 1'b0;

    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, failures);
      $finish;
    endfunction

    function void fail(string text);
      failures++;
      $display("error: cycle %0d: %s", cycle, text);
      if (failures >= 10)
        finish_run();
    endfunction

    // stimulus profile

    int query_exponent_low = 122;
    int query_exponent_high = 125;
    int key_exponent_low = 123;
    int key_exponent_high = 126;
    int value_exponent_low = 3;
    int value_exponent_high = 10;
    int vscale_low = -8;
    int vscale_high = 2;
    int zero_scale_permille = 10;
    bit junk_fields = 1'b1;
    int pass_count = 0;

    function bit [15:0] random_bf16(int low, int high);
      bit [15:0] scale;
      scale[15] = random32()[0];
      scale[14:7] = 8'(random_range(low, high));
      scale[6:0] = random32()[6:0];
      if (chance(zero_scale_permille))
        scale[14:7] = 8'd0;
      return scale;
    endfunction

    function bit [7:0] random_e4m3();
      bit [7:0] code;
      code[7] = random32()[0];
      code[6:3] = 4'(random_range(value_exponent_low, value_exponent_high));
      code[2:0] = random32()[2:0];
      return code;
    endfunction

    function e4m3_row_t random_value_row();
      e4m3_row_t row;
      for (int d = 0; d < 64; d++)
        row[8 * d +: 8] = random_e4m3();
      return row;
    endfunction

    function int4_row_t random_int4_row();
      return {random128(), random128()};
    endfunction

    function bit [63:0] junk64();
      return junk_fields ? random64() : 64'd0;
    endfunction

    function bit [127:0] junk128();
      return junk_fields ? random128() : 128'd0;
    endfunction

    // every dimension of every group gets a scale unlike the one of the group before
    function void random_value_scales(attn_pass data);
      vscale_row_t previous = '0;
      for (int g = 0; g < data.groups(); g++) begin
        vscale_row_t row;
        for (int d = 0; d < 64; d++) begin
          int k;
          do
            k = random_range(vscale_low, vscale_high);
          while (g > 0 && 5'(k) == previous[5 * d +: 5]);
          row[5 * d +: 5] = 5'(k);
        end
        data.value_scale[g] = row;
        previous = row;
      end
    endfunction

    function stream_pass random_pass(int length, int head);
      stream_pass pass = new;
      pass.head = head;
      pass.data = new(length);
      for (int s = 0; s < 16; s++) begin
        pass.query[s] = random_int4_row();
        pass.query_scale[s] = random_bf16(query_exponent_low, query_exponent_high);
      end
      for (int token = 0; token < 16 * pass.data.blocks(); token++) begin
        pass.data.key[token] = random_int4_row();
        pass.data.key_scale[token] = random_bf16(key_exponent_low, key_exponent_high);
        pass.data.value[token] = random_value_row();
      end
      random_value_scales(pass.data);
      return pass;
    endfunction

    // beats

    function beat_t config_beat(int head, int length, int blocks);
      beat_t beat;
      beat.key = junk64();
      beat.value = junk128();
      beat.side = junk64();
      beat.side[1:0] = CONFIG;
      beat.side[15:8] = 8'(head);
      beat.side[31:16] = 16'(length);
      beat.side[47:32] = 16'(blocks);
      return beat;
    endfunction

    function beat_t stray_beat(bit [1:0] kind);
      beat_t beat;
      beat.key = random64();
      beat.value = random128();
      beat.side = random64();
      beat.side[1:0] = kind;
      return beat;
    endfunction

    function bit [127:0] value_quarter(attn_pass data, int block, int n);
      return data.value[16 * block + n / 4][128 * (n % 4) +: 128];
    endfunction

    beat_t staged[$];

    function void stage_series(stream_pass passes[$]);
      for (int p = 0; p < passes.size(); p++) begin
        stream_pass pass = passes[p];
        int blocks = pass.data.blocks();
        staged.push_back(config_beat(pass.head, pass.data.length, blocks));
        for (int n = 0; n < 64; n++) begin
          beat_t beat;
          beat.key = pass.query[n / 4][64 * (n % 4) +: 64];
          beat.side = junk64();
          beat.side[1:0] = QLOAD;
          if (n % 4 == 0)
            beat.side[17:2] = pass.query_scale[n / 4];
          beat.side[21:18] = 4'(n / 4);
          beat.side[23:22] = 2'(n % 4);
          // two statements, because the simulator evaluated both arms of an
          // if with an else here and read passes[-1]
          beat.value = junk128();
          if (p > 0)
            beat.value = value_quarter(passes[p - 1].data, passes[p - 1].data.blocks() - 1, n);
          staged.push_back(beat);
        end
        for (int b = 0; b < blocks; b++)
          for (int n = 0; n < 64; n++) begin
            beat_t beat;
            beat.key = pass.data.key[16 * b + n / 4][64 * (n % 4) +: 64];
            beat.side = junk64();
            beat.side[1:0] = KEY;
            if (n % 4 == 0)
              beat.side[17:2] = pass.data.key_scale[16 * b + n / 4];
            if (b % 2 == 0)
              beat.side[22:18] = pass.data.value_scale[b / 2][5 * n +: 5];
            beat.value = b > 0 ? value_quarter(pass.data, b - 1, n) : junk128();
            staged.push_back(beat);
          end
      end
      for (int n = 0; n < 64; n++) begin
        stream_pass last = passes[passes.size() - 1];
        beat_t beat;
        beat.key = junk64();
        beat.side = junk64();
        beat.side[1:0] = TAIL;
        beat.value = value_quarter(last.data, last.data.blocks() - 1, n);
        staged.push_back(beat);
      end
    endfunction

    // where the beats of a staged series sit, for placing faults
    function int pass_offset(stream_pass passes[$], int p);
      int offset = 0;
      for (int i = 0; i < p; i++)
        offset += 65 + 64 * passes[i].data.blocks();
      return offset;
    endfunction

    function int qload_at(stream_pass passes[$], int p, int n);
      return pass_offset(passes, p) + 1 + n;
    endfunction

    function int key_at(stream_pass passes[$], int p, int block, int n);
      return pass_offset(passes, p) + 65 + 64 * block + n;
    endfunction

    function int tail_at(stream_pass passes[$], int n);
      return pass_offset(passes, passes.size()) + n;
    endfunction

    // decode of the stream as the engine should see it

    typedef enum int {IDLE, LOADING, KEYING, BETWEEN, DRAINING} walk_state_t;

    beat_t stream[$];
    tag_t stream_tag[$];
    expected_t expected[$];
    walk_state_t walk_state = IDLE;
    int walk_count = 0;
    stream_pass walk_current;
    stream_pass walk_previous;
    bit vectors_mode = 1'b0;
    int vector_cursor = 0;
    attn_tile_model tile_model = new;

    function void finish_pass(stream_pass pass);
      for (int t = 0; t < TILES; t++) begin
        tile_model.run(pass.data, pass.query[t], pass.query_scale[t]);
        for (int k = 0; k < 17; k++) begin
          expected_t entry;
          entry.beat = {1'b0, tile_model.beat[k]};
          if (k == 16) begin
            entry.beat[51:48] = 4'(t);
            entry.beat[59:52] = 8'(pass.head);
            entry.beat[128] = t == TILES - 1;
          end
          entry.pass_number = pass.number;
          entry.tile = t;
          entry.index = k;
          if (!vectors_mode)
            expected.push_back(entry);
          else if (vector_cursor >= expected.size())
            fail($sformatf("the result file ends before pass %0d of the package model", pass.number));
          else begin
            if (expected[vector_cursor].beat !== entry.beat)
              fail($sformatf("result file and package model differ at result %0d (pass %0d tile %0d beat %0d): file %h model %h",
                             vector_cursor, pass.number, t, k, expected[vector_cursor].beat, entry.beat));
            expected[vector_cursor].pass_number = pass.number;
            expected[vector_cursor].tile = t;
            expected[vector_cursor].index = k;
            vector_cursor++;
          end
        end
      end
    endfunction

    function void set_value(attn_pass data, int token, int quarter, bit [127:0] lanes);
      e4m3_row_t row = data.value[token];
      row[128 * quarter +: 128] = lanes;
      data.value[token] = row;
    endfunction

    function bit config_good(beat_t beat);
      int length = int'(beat.side[31:16]);
      return length != 0 && int'(beat.side[47:32]) == (length + 15) / 16;
    endfunction

    function stream_pass open_pass(beat_t beat);
      stream_pass pass = new;
      pass.head = int'(beat.side[15:8]);
      pass.number = pass_count++;
      pass.data = new(int'(beat.side[31:16]));
      return pass;
    endfunction

    function void push_beat(beat_t beat);
      tag_t tag = '0;
      bit [1:0] kind = beat.side[1:0];
      case (walk_state)
        IDLE:
          if (kind == CONFIG && config_good(beat)) begin
            walk_current = open_pass(beat);
            tag.series_first = 1'b1;
            tag.pass_start = 1'b1;
            walk_state = LOADING;
            walk_count = 0;
          end else
            tag.error = 1'b1;
        LOADING:
          if (kind == QLOAD) begin
            int slot = walk_count / 4;
            int quarter = walk_count % 4;
            int4_row_t query = walk_current.query[slot];
            query[64 * quarter +: 64] = beat.key;
            walk_current.query[slot] = query;
            if (quarter == 0)
              walk_current.query_scale[slot] = beat.side[17:2];
            if (int'(beat.side[21:18]) != slot || int'(beat.side[23:22]) != quarter)
              tag.error = 1'b1;
            if (walk_previous != null)
              set_value(walk_previous.data, 16 * (walk_previous.data.blocks() - 1) + slot, quarter, beat.value);
            walk_count++;
            if (walk_count == 64) begin
              if (walk_previous != null)
                finish_pass(walk_previous);
              walk_previous = null;
              walk_state = KEYING;
              walk_count = 0;
            end
          end else
            tag.error = 1'b1;
        KEYING:
          if (kind == KEY) begin
            attn_pass data = walk_current.data;
            int block = walk_count / 64;
            int n = walk_count % 64;
            int token = walk_count / 4;
            int4_row_t key = data.key[token];
            key[64 * (n % 4) +: 64] = beat.key;
            data.key[token] = key;
            if (n % 4 == 0)
              data.key_scale[token] = beat.side[17:2];
            if (block % 2 == 0) begin
              vscale_row_t scales = data.value_scale[block / 2];
              scales[5 * n +: 5] = beat.side[22:18];
              data.value_scale[block / 2] = scales;
            end
            if (block > 0)
              set_value(data, token - 16, n % 4, beat.value);
            walk_count++;
            if (walk_count == 64 * data.blocks())
              walk_state = BETWEEN;
          end else
            tag.error = 1'b1;
        BETWEEN:
          if (kind == CONFIG && config_good(beat)) begin
            walk_previous = walk_current;
            walk_current = open_pass(beat);
            tag.pass_start = 1'b1;
            walk_state = LOADING;
            walk_count = 0;
          end else if (kind == TAIL) begin
            walk_state = DRAINING;
            walk_count = 0;
          end else
            tag.error = 1'b1;
        default: ;
      endcase
      if (walk_state == DRAINING && !tag.error) begin
        if (kind == TAIL) begin
          set_value(walk_current.data, 16 * (walk_current.data.blocks() - 1) + walk_count / 4, walk_count % 4, beat.value);
          walk_count++;
          if (walk_count == 64) begin
            finish_pass(walk_current);
            walk_current = null;
            tag.series_end = 1'b1;
            walk_state = IDLE;
          end
        end else
          tag.error = 1'b1;
      end
      stream.push_back(beat);
      stream_tag.push_back(tag);
    endfunction

    function void commit_staged();
      foreach (staged[i])
        push_beat(staged[i]);
      staged.delete();
    endfunction

    function void push_series(stream_pass passes[$]);
      stage_series(passes);
      commit_staged();
    endfunction

    // handshakes, checks and reset

    int sent = 0;
    int gap_permille = 0;
    int gap_low = 1;
    int gap_high = 1;
    int gap_left = 0;
    int stall_permille = 0;
    int stall_high = 1;
    int stall_left = 0;
    bit sink_stopped = 1'b0;
    bit offer_taken = 1'b0;
    bit enable_request = 1'b1;
    bit hold_until_ready = 1'b0;

    int reset_request = 0;
    int reset_left = 8;
    int reset_first = 1;
    int reset_last = 1;
    bit awaiting_ready = 1'b1;
    int ready_rise = -100;
    bit check_first_beat = 1'b0;

    int error_due[$];
    int done_due[$];
    int owed = 0;
    bit series_open = 1'b0;
    bit busy_era = 1'b0;
    int busy_from = 0;
    int era_end = -100;
    int last_accept = -100;
    int last_progress = 0;

    bit last_res_valid = 1'b0;
    bit last_res_taken = 1'b0;
    bit [128:0] last_res_beat;

    int beats_accepted = 0;
    int results_checked = 0;
    int passes_checked = 0;
    int errors_seen = 0;
    int dones_seen = 0;
    int pass_start_edges[$];

    function bit travelling(int edge_number);
      return edge_number >= reset_first && edge_number < reset_first + 4;
    endfunction

    function void flush();
      stream.delete();
      stream_tag.delete();
      sent = 0;
      expected.delete();
      walk_state = IDLE;
      walk_current = null;
      walk_previous = null;
      error_due.delete();
      done_due.delete();
      owed = 0;
      series_open = 1'b0;
      busy_era = 1'b0;
      era_end = int'(cycle);
      gap_left = 0;
      kv_valid = 1'b0;
      offer_taken = 1'b0;
      commit_staged();
    endfunction

    function void end_era_if_idle(int edge_number);
      if (busy_era && owed == 0 && !series_open) begin
        busy_era = 1'b0;
        era_end = edge_number;
      end
    endfunction

    function void accept_beat(int edge_number);
      tag_t tag = stream_tag[sent];
      sent++;
      last_progress = int'(cycle);
      if (edge_number <= reset_first + 4 && edge_number >= reset_first)
        return;
      beats_accepted++;
      last_accept = edge_number;
      if (check_first_beat) begin
        check_first_beat = 1'b0;
        if (edge_number != ready_rise + 1)
          fail($sformatf("first beat after reset accepted at edge %0d, kv_ready rose in cycle %0d", edge_number, ready_rise));
      end
      if (tag.error)
        error_due.push_back(edge_number);
      if (tag.pass_start) begin
        owed += PASS_BEATS;
        pass_start_edges.push_back(edge_number);
      end
      if (tag.series_first) begin
        series_open = 1'b1;
        if (!busy_era) begin
          busy_era = 1'b1;
          busy_from = edge_number + 6;
        end
      end
      if (tag.series_end) begin
        series_open = 1'b0;
        end_era_if_idle(edge_number);
      end
    endfunction

    // a result beat taken while a reset travels to the regions carries
    // nothing defined: it comes from state that the reset has not yet reached
    function void accept_result(int edge_number);
      bit [128:0] seen = {res_last, res_data};
      last_progress = int'(cycle);
      if (travelling(edge_number))
        return;
      if (expected.size() == 0) begin
        fail($sformatf("result beat %h accepted at edge %0d with none expected", seen, edge_number));
        return;
      end
      begin
        expected_t entry = expected.pop_front();
        results_checked++;
        if (seen !== entry.beat)
          fail($sformatf("result of pass %0d tile %0d beat %0d at edge %0d: expected %h seen %h",
                         entry.pass_number, entry.tile, entry.index, edge_number, entry.beat, seen));
        if (entry.beat[128])
          passes_checked++;
      end
      owed--;
      if (res_last === 1'b1)
        done_due.push_back(edge_number);
      end_era_if_idle(edge_number);
    endfunction

    function void check_pulse(logic level, ref int due[$], input int low, input int high, input string name);
      int now = int'(cycle);
      if (level === 1'b1) begin
        if (due.size() == 0)
          fail($sformatf("%s pulse with none expected", name));
        else begin
          int delay = now - due.pop_front();
          if (delay < low || delay > high)
            fail($sformatf("%s came %0d cycles after its cause, expected %0d to %0d", name, delay, low, high));
        end
      end else if (level !== 1'b0)
        fail($sformatf("%s is %b", name, level));
      if (due.size() > 0 && now - due[0] > high) begin
        fail($sformatf("%s missing for the cause at edge %0d", name, due[0]));
        void'(due.pop_front());
      end
    endfunction

    function void observe();
      int now = int'(cycle);
      bit [128:0] seen = {res_last, res_data};

      if (now == reset_first + 4)
        flush();

      // the west strip sees rst_n first and holds the sequencer outputs low from
      // the cycle after it falls
      if (now >= reset_first && now <= reset_last + 4)
        if (seq_busy !== 1'b0 || seq_done !== 1'b0 || seq_error !== 1'b0)
          fail($sformatf("sequencer outputs not low in reset: seq_busy %b seq_done %b seq_error %b", seq_busy, seq_done, seq_error));

      if (now >= reset_first + 4 && now <= reset_last + 4) begin
        if (kv_ready !== 1'b0 || res_valid !== 1'b0 || seq_busy !== 1'b0 || seq_done !== 1'b0 || seq_error !== 1'b0)
          fail($sformatf("outputs not low in reset: kv_ready %b res_valid %b seq_busy %b seq_done %b seq_error %b",
                         kv_ready, res_valid, seq_busy, seq_done, seq_error));
      end else if (awaiting_ready && now > reset_last + 4) begin
        if (res_valid !== 1'b0 || seq_busy !== 1'b0 || seq_done !== 1'b0 || seq_error !== 1'b0)
          fail("outputs not low before kv_ready rose after reset");
        if (kv_ready === 1'b1) begin
          awaiting_ready = 1'b0;
          ready_rise = now;
          if (now - reset_last < 5 || now - reset_last > 7)
            fail($sformatf("kv_ready rose %0d cycles after the last reset cycle, expected 5 to 7", now - reset_last));
        end else if (now - reset_last > 7) begin
          fail("kv_ready did not rise within 7 cycles of reset");
          awaiting_ready = 1'b0;
        end
      end

      if (now >= reset_first && now < reset_first + 4)
        return;
      if (now <= reset_last + 4)
        return;

      check_pulse(seq_error, error_due, 1, 12, "seq_error");
      if (seq_error === 1'b1)
        errors_seen++;
      check_pulse(seq_done, done_due, 2, 6, "seq_done");
      if (seq_done === 1'b1)
        dones_seen++;

      if (busy_era && now >= busy_from && seq_busy !== 1'b1)
        fail($sformatf("seq_busy is %b with a series or results outstanding", seq_busy));
      if (!busy_era && now >= era_end + 6 && now >= last_accept + 12 && seq_busy !== 1'b0)
        fail($sformatf("seq_busy is %b with nothing outstanding", seq_busy));

      if (last_res_valid && !last_res_taken && res_valid === 1'b1 && seen !== last_res_beat)
        fail($sformatf("result beat changed while res_ready was low: %h then %h", last_res_beat, seen));
    endfunction

    function void drive();
      int next_edge = int'(cycle) + 1;

      if (reset_request > 0) begin
        reset_left = reset_request;
        reset_request = 0;
      end
      if (reset_left > 0) begin
        rst_n = 1'b0;
        if (reset_last != next_edge - 1)
          reset_first = next_edge;
        reset_last = next_edge;
        reset_left--;
        awaiting_ready = 1'b1;
      end else
        rst_n = 1'b1;

      seq_enable = enable_request;

      if (!kv_valid || offer_taken) begin
        if (gap_left > 0) begin
          gap_left--;
          kv_valid = 1'b0;
        end else if (sent < stream.size() && !(hold_until_ready && (awaiting_ready || rst_n == 1'b0))) begin
          kv_valid = 1'b1;
          {kv_side, kv_value, kv_key} = stream[sent];
        end else
          kv_valid = 1'b0;
      end
      offer_taken = kv_valid && kv_ready === 1'b1;
      if (offer_taken) begin
        accept_beat(next_edge);
        if (gap_permille > 0 && traffic_range(0, 999) < gap_permille)
          gap_left = traffic_range(gap_low, gap_high);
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

      last_res_valid = res_valid === 1'b1;
      last_res_beat = {res_last, res_data};
      last_res_taken = res_valid === 1'b1 && res_ready;
      if (last_res_taken)
        accept_result(next_edge);
    endfunction

    task step();
      cycle++;
      observe();
      drive();
      if (int'(cycle) > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles; %0d of %0d beats sent, %0d results awaited", cycle, sent, stream.size(), expected.size()));
        finish_run();
      end
      if ((sent < stream.size() && enable_request) || expected.size() > 0)
        if (int'(cycle) - last_progress > 20000) begin
          fail($sformatf("no transfer for 20000 cycles; %0d of %0d beats sent, %0d results awaited", sent, stream.size(), expected.size()));
          finish_run();
        end
    endtask

    // test steps

    task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task drain(string what, int limit = 400000);
      int start = int'(cycle);
      while (sent < stream.size() || expected.size() > 0 || done_due.size() > 0 || error_due.size() > 0) begin
        @(posedge clk);
        if (int'(cycle) - start > limit) begin
          fail($sformatf("%s did not drain: %0d of %0d beats sent, %0d results awaited", what, sent, stream.size(), expected.size()));
          finish_run();
        end
      end
      cycles(24);
      if (seq_busy !== 1'b0)
        fail($sformatf("seq_busy still %b after %s drained", seq_busy, what));
    endtask

    // beats staged beforehand are offered from the cycle the engine enters reset
    task reset_engine(int length);
      if (length > 0)
        reset_request = length;
      @(posedge clk);
      while (reset_left > 0 || int'(cycle) <= reset_last + 4)
        @(posedge clk);
    endtask

    task wait_ready();
      while (awaiting_ready)
        @(posedge clk);
    endtask

    function void traffic(int gaps, int low, int high, int stalls, int stall_length);
      gap_permille = gaps;
      gap_low = low;
      gap_high = high;
      stall_permille = stalls;
      stall_high = stall_length;
    endfunction

    function void stage_random_series(int passes, int shortest, int longest);
      stream_pass series[$];
      for (int p = 0; p < passes; p++) begin
        int length = random_range(shortest, longest);
        if (chance(250))
          length = 16 * ((length + 15) / 16);
        series.push_back(random_pass(length, random_range(0, 255)));
      end
      stage_series(series);
    endfunction

    function void random_series(int passes, int shortest, int longest);
      stage_random_series(passes, shortest, longest);
      commit_staged();
    endfunction

    // index in the stream of beat n after the CONFIG of the p-th pass that starts at or after index from
    function int pass_beat(int from, int p, int n);
      int seen = -1;
      for (int i = from; i < stream.size(); i++) begin
        if (stream_tag[i].pass_start)
          seen++;
        if (seen == p)
          return i + n;
      end
      return stream.size();
    endfunction

    // directed: one small clean series, every handshake open
    task test_directed();
      stream_pass series[$];
      junk_fields = 1'b0;
      zero_scale_permille = 0;
      series.push_back(random_pass(20, 8'h5a));
      series.push_back(random_pass(16, 8'ha5));
      push_series(series);
      drain("directed series");
      junk_fields = 1'b1;
      series.delete();
      series.push_back(random_pass(37, 8'h11));
      push_series(series);
      drain("second series");
    endtask

    // random passes, source gaps and sink stalls
    task test_random();
      traffic(150, 1, 12, 200, 24);
      for (int s = 0; s < 4; s++)
        random_series(random_range(1, 3), 1, 160);
      drain("random series");
      traffic(0, 1, 1, 600, 6);
      random_series(2, 17, 90);
      drain("random series with a slow sink");
      traffic(400, 1, 40, 0, 1);
      random_series(2, 1, 100);
      drain("random series with a gappy source");
    endtask

    // value scales differ in every group, over 33, 48 and 4,096 tokens
    task test_scales();
      stream_pass series[$];
      bit [63:0] signs;
      traffic(20, 1, 8, 20, 8);
      series.push_back(random_pass(33, 1));
      series.push_back(random_pass(48, 2));
      push_series(series);
      series.delete();
      series.push_back(random_pass(4096, 3));
      series.push_back(random_pass(33, 4));
      push_series(series);
      drain("scale groups");

      // large values and scales saturate accumulators at both ends in every lane
      value_exponent_low = 12;
      value_exponent_high = 15;
      vscale_low = 4;
      vscale_high = 15;
      series.delete();
      series.push_back(random_pass(40, 5));
      series.push_back(random_pass(24, 6));
      signs = random64();
      for (int p = 0; p < 2; p++) begin
        for (int token = 0; token < 16 * series[p].data.blocks(); token++) begin
          e4m3_row_t row = series[p].data.value[token];
          for (int d = 0; d < 64; d++)
            row[8 * d + 7] = signs[d] ^ p[0];
          series[p].data.value[token] = row;
        end
      end
      push_series(series);
      drain("saturating scale groups");
      value_exponent_low = 3;
      value_exponent_high = 10;
      vscale_low = -8;
      vscale_high = 2;
    endtask

    // the last key holds tile 0's block maximum while the next pass loads a query scale 2^8 away
    function stream_pass maximum_last_pass(int blocks, int head, int exponent);
      stream_pass pass = random_pass(16 * blocks, head);
      int last = 16 * blocks - 1;
      int key_shift = 124 - exponent;
      int previous_exponent = 0;
      int4_row_t strongest;
      int target;
      int dot;
      int best;

      pass.query_scale[0] = {1'b0, 8'(exponent), pass.query_scale[0][6:0]};
      for (int token = 0; token < last; token++) begin
        int4_row_t key;
        int e;
        for (int d = 0; d < 64; d++)
          key[4 * d +: 4] = 4'(random_range(-2, 1));
        pass.data.key[token] = key;
        do
          e = random_range(118, 125) + key_shift;
        while (e == previous_exponent);
        previous_exponent = e;
        pass.data.key_scale[token] = {random32()[0], 8'(e), random32()[6:0]};
      end

      for (int d = 0; d < 64; d++)
        strongest[4 * d +: 4] = int4_lane(pass.query[0], d) >= 0 ? 4'sd7 : -4'sd8;
      pass.data.key[last] = strongest;
      dot = dot_product(pass.query[0], strongest);
      target = 40 * 256;
      best = -1;
      for (int e = 60; e < 200; e++) begin
        bit [15:0] scale = {1'b0, 8'(e), 7'd0};
        int score = score_of(dot, pass.query_scale[0], scale);
        if (score < 32767 && (best < 0 || (score - target) * (score - target) < (best - target) * (best - target))) begin
          best = score;
          pass.data.key_scale[last] = scale;
        end
      end
      if (pass.data.key_scale[last] == pass.data.key_scale[last - 1])
        pass.data.key_scale[last] = pass.data.key_scale[last] | 16'd1;

      for (int token = 16 * (blocks - 1); token < last; token++)
        while (score_of(dot_product(pass.query[0], pass.data.key[token]), pass.query_scale[0], pass.data.key_scale[token])
               >= score_of(dot, pass.query_scale[0], pass.data.key_scale[last]))
          pass.data.key_scale[token] = pass.data.key_scale[token] - 16'h0100;
      return pass;
    endfunction

    task test_query_scale();
      stream_pass series[$];
      int exponents[8] = '{124, 132, 124, 116, 124, 132, 140, 132};
      traffic(0, 1, 1, 0, 1);
      zero_scale_permille = 0;
      for (int p = 0; p < 8; p++)
        series.push_back(maximum_last_pass(p % 3 == 2 ? 2 : 1, 16 + p, exponents[p]));
      push_series(series);
      drain("query scale series");
      traffic(0, 1, 1, 300, 12);
      series.delete();
      for (int p = 0; p < 5; p++)
        series.push_back(maximum_last_pass(1, 32 + p, exponents[7 - p]));
      push_series(series);
      drain("query scale series with sink stalls");
    endtask

    // a gap before every beat, and series that end with no beat behind them
    task test_gaps();
      traffic(1000, 1, 24, 100, 8);
      random_series(2, 17, 40);
      drain("series with a gap before every beat");
      traffic(1000, 14, 18, 0, 1);
      random_series(1, 20, 40);
      drain("series with gaps around the value delay");
      for (int position = 0; position < 4; position++) begin
        stream_pass series[$];
        int hole;
        series.push_back(random_pass(32, 64 + position));
        series.push_back(random_pass(9, 80 + position));
        stage_series(series);
        traffic(0, 1, 1, 0, 1);
        case (position)
          0: hole = qload_at(series, 1, 0);
          1: hole = key_at(series, 1, 0, 0);
          2: hole = tail_at(series, 0);
          default: hole = tail_at(series, 63);
        endcase
        for (int i = 0; i < staged.size(); i++) begin
          push_beat(staged[i]);
          if (i + 1 == hole) begin
            while (sent < stream.size())
              @(posedge clk);
            cycles(40);
          end
        end
        staged.delete();
        drain("series with one long hole");
      end
    endtask

    // one-cycle resets in mid-traffic, then a beat in the first cycle with kv_ready high
    task test_reset();
      int from;
      traffic(100, 1, 6, 150, 10);
      random_series(3, 30, 70);
      while (results_checked < 40)
        @(posedge clk);
      stage_random_series(2, 20, 50);
      hold_until_ready = 1'b1;
      check_first_beat = 1'b1;
      reset_engine(1);
      wait_ready();
      hold_until_ready = 1'b0;
      drain("series after a reset in the unload");

      traffic(0, 1, 1, 1000, 1);
      from = stream.size();
      random_series(2, 20, 40);
      while (sent < pass_beat(from, 1, 65 + 30))
        @(posedge clk);
      traffic(0, 1, 1, 0, 1);
      stage_random_series(1, 33, 33);
      check_first_beat = 1'b1;
      reset_engine(1);
      drain("series after a reset with the sink stopped and results queued");

      traffic(50, 1, 4, 100, 4);
      random_series(1, 40, 40);
      while (sent < stream.size() - 10)
        @(posedge clk);
      stage_random_series(2, 16, 48);
      reset_engine(1);
      drain("series after a reset in the tail");

      // a reset in each cycle from the last value beat of a pass to its first
      // result beat, while the pass end travels through the value delay and
      // the unload waits for the banks, after which nothing of the pass may
      // come out
      traffic(0, 1, 1, 0, 1);
      for (int offset = 0; offset < 32; offset++) begin
        random_series(1, 16, 16);
        while (sent < stream.size())
          @(posedge clk);
        cycles(offset);
        reset_engine(1);
        wait_ready();
      end
      random_series(1, 20, 20);
      drain("series after resets at the end of a pass");
    endtask

    // CONFIG beats alone at the edges of L and B; a good one opens a pass,
    // which a reset then ends
    task config_edges();
      int lengths[$] = '{1, 15, 16, 17, 31, 32, 33, 255, 256, 257, 4095, 4096, 4097,
                         32767, 32768, 32769, 65519, 65520, 65521, 65535};
      int errors_before = errors_seen;
      int rejected = 0;
      traffic(0, 1, 1, 0, 1);
      for (int i = 0; i < lengths.size() + 30; i++) begin
        int length = i < lengths.size() ? lengths[i] : random_range(1, 65535);
        int blocks = (length + 15) / 16;
        int given;
        case (random_range(0, 6))
          0, 1: given = blocks;
          2: given = blocks + 1;
          3: given = blocks - 1;
          4: given = blocks ^ (1 << random_range(0, 15));
          5: given = (length >> 4) ^ ((1 << random_range(1, 6)) - 1);
          default: given = random_range(0, 65535);
        endcase
        given = given & 16'hffff;
        staged.push_back(config_beat(9, length, given));
        commit_staged();
        while (sent < stream.size())
          @(posedge clk);
        cycles(16);
        if (given == blocks) begin
          reset_engine(1);
          wait_ready();
          cycles(2);
        end else
          rejected++;
      end
      if (errors_seen - errors_before != rejected)
        fail($sformatf("%0d seq_error pulses for %0d rejected CONFIG beats", errors_seen - errors_before, rejected));
      $display("configuration checks: %0d of %0d CONFIG beats rejected", rejected, lengths.size() + 30);
    endtask

    // every row of the decode table, then clean passes
    task test_errors();
      stream_pass series[$];
      traffic(100, 1, 4, 100, 6);
      staged.push_back(stray_beat(KEY));
      staged.push_back(stray_beat(QLOAD));
      staged.push_back(stray_beat(TAIL));
      staged.push_back(config_beat(7, 0, 0));
      staged.push_back(config_beat(7, 40, 2));
      staged.push_back(config_beat(7, 0, 1));
      commit_staged();

      series.push_back(random_pass(45, 0));
      series.push_back(random_pass(30, 1));
      stage_series(series);
      staged[qload_at(series, 0, 9)].side[21:18] = 4'd13;
      staged[qload_at(series, 0, 30)].side[23:22] = 2'd1;
      staged[qload_at(series, 1, 62)].side[21:18] = 4'd2;
      staged.insert(tail_at(series, 20), config_beat(9, 16, 1));
      staged.insert(tail_at(series, 10), stray_beat(KEY));
      staged.insert(tail_at(series, 0), config_beat(9, 0, 0));
      staged.insert(qload_at(series, 1, 0) - 1, stray_beat(QLOAD));
      staged.insert(qload_at(series, 1, 0) - 1, stray_beat(KEY));
      staged.insert(qload_at(series, 1, 0) - 1, config_beat(9, 100, 6));
      staged.insert(qload_at(series, 1, 0) - 1, config_beat(9, 0, 0));
      staged.insert(key_at(series, 0, 2, 5), config_beat(5, 16, 1));
      staged.insert(key_at(series, 0, 1, 40), stray_beat(TAIL));
      staged.insert(key_at(series, 0, 1, 17), stray_beat(QLOAD));
      staged.insert(key_at(series, 0, 0, 0), config_beat(5, 16, 1));
      staged.insert(qload_at(series, 0, 33), stray_beat(TAIL));
      staged.insert(qload_at(series, 0, 20), stray_beat(KEY));
      staged.insert(qload_at(series, 0, 5), config_beat(5, 16, 1));
      commit_staged();

      staged.push_back(stray_beat(TAIL));
      staged.push_back(config_beat(3, 0, 0));
      staged.push_back(stray_beat(TAIL));
      commit_staged();
      drain("series with decode errors");
      if (errors_seen != 26)
        fail($sformatf("%0d seq_error pulses, expected 26", errors_seen));

      traffic(0, 1, 1, 0, 1);
      random_series(2, 10, 50);
      drain("clean series after the errors");

      config_edges();
      random_series(1, 10, 50);
      drain("clean series after the configuration checks");
    endtask

    // one-block passes with their own heads and a slow or stopped sink
    task wait_stuck(int quiet);
      int mark = sent;
      int since = int'(cycle);
      while (int'(cycle) - since < quiet) begin
        @(posedge clk);
        if (sent != mark) begin
          mark = sent;
          since = int'(cycle);
        end
      end
    endtask

    task test_heads();
      stream_pass series[$];
      int from;

      // A, B and C back to back while nothing is read: C's CONFIG is decoded
      // before A's first result beat leaves, so A's beats must still carry A's head
      traffic(0, 1, 1, 0, 1);
      sink_stopped = 1'b1;
      for (int p = 0; p < 3; p++)
        series.push_back(random_pass(16, 8'(8'h3c + 8'h41 * p)));
      from = stream.size();
      push_series(series);
      wait_stuck(200);
      // C's first QLOAD beat carries B's last value block and waits for A's
      // banks, so C's CONFIG is decoded and two beats fill the input buffer
      if (sent != pass_beat(from, 2, 3))
        fail($sformatf("stream stopped after %0d beats with the sink stopped, expected %0d", sent - from, pass_beat(from, 2, 3) - from));
      if (results_checked != 0)
        fail("results accepted with res_ready low");
      sink_stopped = 1'b0;
      traffic(0, 1, 1, 300, 10);
      drain("three one-block passes behind a stopped sink");

      traffic(0, 1, 1, 600, 4);
      series.delete();
      for (int p = 0; p < 8; p++)
        series.push_back(random_pass(random_range(1, 16), 8'(37 * p + 3)));
      push_series(series);
      drain("short passes with a slow sink");

      traffic(200, 1, 3, 300, 40);
      series.delete();
      for (int p = 0; p < 6; p++)
        series.push_back(random_pass(random_range(1, 16), 8'(200 + p)));
      push_series(series);
      drain("short passes with long sink stalls");
    endtask

    // seq_enable is sampled only where a series would start
    task test_enable();
      stream_pass series[$];
      int taken;
      int done_count;
      traffic(0, 1, 1, 0, 1);

      // held low from the start, nothing enters
      // the engine registers seq_enable on its way to the decoder, so it is
      // lowered a few cycles before the first beat is offered
      enable_request = 1'b0;
      cycles(8);
      random_series(2, 20, 40);
      cycles(300);
      if (sent > 2)
        fail($sformatf("%0d beats accepted with seq_enable low, expected at most 2", sent));
      if (sent == 0 || seq_busy !== 1'b1)
        fail($sformatf("seq_busy is %b with %0d beats of a held series accepted", seq_busy, sent));
      if (kv_ready !== 1'b0)
        fail("kv_ready high while the held series waits for seq_enable");
      if (results_checked != 0 || res_valid !== 1'b0)
        fail("results appeared while seq_enable held the series back");
      enable_request = 1'b1;
      drain("series released by seq_enable");

      // a sequencer that lowers seq_enable once pass A runs and waits for A's
      // seq_done before it enables pass B, with A and B in one series
      series.push_back(random_pass(40, 8'h71));
      series.push_back(random_pass(24, 8'h72));
      taken = sent;
      push_series(series);
      while (sent == taken)
        @(posedge clk);
      enable_request = 1'b0;
      done_count = dones_seen;
      taken = int'(cycle);
      while (dones_seen == done_count) begin
        @(posedge clk);
        if (int'(cycle) - taken > 5000) begin
          fail("no seq_done for pass A with seq_enable low in mid-series");
          finish_run();
        end
      end
      if (results_checked % PASS_BEATS != 0 || expected.size() != PASS_BEATS)
        fail($sformatf("seq_done for pass A with %0d results awaited, expected %0d", expected.size(), PASS_BEATS));
      drain("series that lost seq_enable after it started");

      // the next series waits for seq_enable again, and seq_busy stays low
      // until its first beat is offered
      cycles(100);
      if (seq_busy !== 1'b0)
        fail($sformatf("seq_busy is %b with seq_enable low and no beat accepted", seq_busy));
      taken = sent;
      done_count = results_checked;
      random_series(1, 20, 20);
      cycles(300);
      if (seq_busy !== 1'b1)
        fail($sformatf("seq_busy is %b with the first beats of a held series accepted", seq_busy));
      if (results_checked != done_count || res_valid !== 1'b0)
        fail("results appeared with the next series held back");
      if (sent - taken > 2)
        fail($sformatf("%0d beats of the next series accepted with seq_enable low", sent - taken));
      enable_request = 1'b1;
      drain("series after seq_enable returned");
    endtask

    // sustained workload, which also gives the activity for power
    task test_workload();
      stream_pass series[$];
      traffic(0, 1, 1, 0, 1);
      for (int p = 0; p < 3; p++)
        series.push_back(random_pass(4096, 100 + p));
      push_series(series);
      drain("workload");
      if (pass_start_edges.size() != 3)
        fail($sformatf("%0d pass starts seen, expected 3", pass_start_edges.size()));
      else begin
        $display("FIGURE pass_cycles %0d", pass_start_edges[2] - pass_start_edges[1]);
        $display("FIGURE cycles %0d", last_progress - pass_start_edges[0]);
        if (pass_start_edges[2] - pass_start_edges[1] != 16449)
          fail($sformatf("pass_cycles is %0d, expected 16449 with nothing stalled", pass_start_edges[2] - pass_start_edges[1]));
      end
    endtask


    // a function of its own, because written inline after the loop below the
    // comparison read a stale copy of vector_cursor in the simulator
    function void check_model_count(string name, int results);
      if (vector_cursor != results)
        fail($sformatf("%s: the package model gives %0d results, the file %0d", name, vector_cursor, results));
    endfunction

    task replay(string name);
      string stream_file = {"tests/cases/", name, ".stream.hex"};
      string result_file = {"tests/cases/", name, ".result.hex"};
      int beats = 0;
      int results = 0;
      int errors_before = errors_seen;
      int errors_due = 0;

      // a line the file does not reach keeps its marker nibble
      foreach (vector_beat[i])
        vector_beat[i] = {4'hf, 256'd0};
      foreach (vector_result[i])
        vector_result[i] = {8'hff, 128'd0};
      $readmemh(stream_file, vector_beat);
      $readmemh(result_file, vector_result);

      while (results < VECTOR_RESULTS && vector_result[results][135:132] == 4'd0) begin
        expected_t entry;
        entry.beat = vector_result[results][128:0];
        entry.pass_number = -1;
        entry.tile = -1;
        entry.index = results;
        expected.push_back(entry);
        results++;
      end
      vector_cursor = 0;
      while (beats < VECTOR_BEATS && vector_beat[beats][259:256] == 4'd0) begin
        push_beat(vector_beat[beats][255:0]);
        if (stream_tag[stream_tag.size() - 1].error)
          errors_due++;
        beats++;
      end
      if (results == 0 || beats == 0)
        fail($sformatf("%s: %0d beats and %0d results read, the files are missing or empty", name, beats, results));
      if (results == VECTOR_RESULTS || beats == VECTOR_BEATS)
        fail($sformatf("%s is longer than the bench's buffers", name));
      check_model_count(name, results);
      $display("case %s: %0d beats, %0d results, %0d seq_error pulses due", name, beats, results, errors_due);
      drain(name);
      if (errors_seen - errors_before != errors_due)
        fail($sformatf("%s: %0d seq_error pulses, expected %0d", name, errors_seen - errors_before, errors_due));
    endtask

    task test_vectors();
      string names[$] = '{"pass33_groups", "two_pass_qscale", "saturation", "masked_tail", "decode_errors"};
      if (TILES != 16) begin
        fail("the cases are written for 16 tiles");
        return;
      end
      vectors_mode = 1'b1;
      traffic(50, 1, 6, 100, 8);
      foreach (names[i])
        replay(names[i]);
    endtask

    task main();
      int seed = 1;
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", seed)) begin
        stimulus_state ^= 64'(seed) * 64'hd1342543de82ef95;
        traffic_state ^= 64'(seed) * 64'h94d049bb133111eb;
      end
      void'($value$plusargs("cycle_limit=%d", cycle_limit));

      // the reset run starts with the shortest reset, from whatever state
      // the registers start in
      if (test_name == "reset")
        reset_left = 1;
      reset_engine(0);
      wait_ready();
      cycles(4);

      case (test_name)
        "directed": test_directed();
        "random": test_random();
        "scales": test_scales();
        "query_scale": test_query_scale();
        "gaps": test_gaps();
        "reset": test_reset();
        "errors": test_errors();
        "heads": test_heads();
        "enable": test_enable();
        "workload": test_workload();
        "vectors": test_vectors();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      $display("%s: %0d passes, %0d result beats and %0d stream beats checked in %0d cycles",
               test_name, passes_checked, results_checked, beats_accepted, cycle);
      finish_run();
    endtask

  endclass

  engine_bench bench = new;

  // Every output comes from a flop on the rising edge of clk, so none may move
  // while clk is low. A clock gate whose clock pin is inverted would move its
  // flops half a cycle early, which a check at the edges alone can't see.
  always @(kv_ready or res_valid or res_data or res_last or seq_busy or seq_done or seq_error)
    if (clk === 1'b0 && bench.cycle > 0)
      bench.fail("an output changed while clk was low");

  // the design's inputs are written here and not from the class, so that
  // every write wakes the logic that reads them
  always @(negedge clk) begin
    bench.step();
    rst_n = bench.rst_n;
    kv_valid = bench.kv_valid;
    kv_key = bench.kv_key;
    kv_value = bench.kv_value;
    kv_side = bench.kv_side;
    res_ready = bench.res_ready;
    seq_enable = bench.seq_enable;
  end

  initial
    bench.main();

endmodule
