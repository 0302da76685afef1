`timescale 1ns/1ps

module tile_tb;

    import attn_ref_pkg::*;

    localparam int KIND_KEY = 0;
    localparam int KIND_CONFIG = 1;
    localparam int KIND_QLOAD = 2;
    localparam int KIND_TAIL = 3;
    localparam int TAP_DELAY = 12;
    localparam int VALUE_DELAY = 15;
    localparam int BANK_LATENCY = 6;
    localparam int UNLOAD_LATENCY = 2;
    localparam int TILE_COUNT = 16;
    localparam int RESULT_BEATS = 17;
    localparam int OTHER_TILE = 64;
    localparam int MISS_PRINT_LIMIT = 40;

    // a stream beat as the top presents it, value part included
    typedef struct packed {
        bit valid;
        bit [1:0] kind;
        bit [63:0] key;
        bit [15:0] scale;
        bit [4:0] vscale;
        bit [3:0] ktok;
        bit [1:0] kq;
        bit khalf;
        bit krange;
        bit kfirst;
        bit kscl;
        bit qsel;
        bit vvalid;
        bit [127:0] value;
        bit [3:0] vtok;
        bit [1:0] vq;
        bit thalf;
        bit vpfirst;
        bit vplast;
        bit vgroup;
        bit last_value;
        bit [15:0] value_pass;
        bit gate;
        bit [15:0] gate_pass;
    } stream_beat_t;

    // the tile's inputs in one cycle
    typedef struct packed {
        bit rst_n;
        bit valid;
        bit [1:0] kind;
        bit [63:0] key;
        bit [15:0] scale;
        bit [4:0] vscale;
        bit [3:0] ktok;
        bit [1:0] kq;
        bit khalf;
        bit krange;
        bit kfirst;
        bit kscl;
        bit qsel;
        bit tvalid;
        bit [3:0] ttok;
        bit [1:0] tq;
        bit thalf;
        bit vvalid;
        bit [127:0] value;
        bit [3:0] vtok;
        bit [1:0] vq;
        bit vpfirst;
        bit vplast;
        bit vgroup;
        bit usel;
        bit [4:0] ubeat;
    } tile_drive_t;

    class pass_record;
        attn_pass pass;
        int4_row_t query;
        bit [15:0] query_scale;
        int slot;
        attn_tile_model model;
        int ready_cycle = -1;
        bit read_done = 0;
        bit lost = 0;
        bit swept = 0;
        int beats_checked = 0;
        int sweep_checked = 0;
    endclass

    // Stimulus, the top's timing and the scoreboard. They sit in a class because
    // class methods are compiled once, where module functions are expanded at
    // every call.
    class tile_bench;

        // random numbers, the same in every simulator
        bit [31:0] random_state = 32'h2545_f491;

        function bit [31:0] random32();
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            return random_state;
        endfunction

        function int random_range(int low, int high);
            return low + int'(random32() % 32'(high - low + 1));
        endfunction

        function bit chance(int percent);
            return random_range(0, 99) < percent;
        endfunction

        // operands of a concatenation are evaluated in no fixed order, so draws go one a statement
        function bit [63:0] random64();
            bit [63:0] value;
            value[63:32] = random32();
            value[31:0] = random32();
            return value;
        endfunction

        function bit [127:0] random128();
            bit [127:0] value;
            value[127:64] = random64();
            value[63:0] = random64();
            return value;
        endfunction

        // knobs
        int gap_percent = 0;
        int gap_max = 1;
        int long_gap_percent = 0;
        bit junk_lanes = 1;
        bit junk_flags = 0;
        int read_percent = 100;
        int read_delay_max = 0;
        bit read_shuffle = 0;
        int reread_percent = 0;
        int alias_percent = 0;
        bit unload_sweep = 0;
        int sweep_tile = 0;
        int key_exp_low = 116;
        int key_exp_high = 125;
        int query_exp_low = 122;
        int query_exp_high = 127;
        bit negative_scales = 1;
        int value_exp_max = 8;
        int vscale_low = -6;
        int vscale_high = 3;
        bit skip_config = 0;
        bit config_beats = 1;
        bit qload_among_quarters = 0;

        // state
        string test_name = "directed";
        int cycle = 0;
        int check_from = 1 << 30;
        int miss_count = 0;
        int beats_checked = 0;
        int zero_checks = 0;
        int beats_presented = 0;
        int stall_cycles = 0;
        pass_record passes[$];
        stream_beat_t stream[$];
        stream_beat_t delay_line [0:VALUE_DELAY];
        bit request_select [0:3];
        int request_pass [0:3];
        int request_beat [0:3];
        int read_next = 0;
        int read_order[$];
        int read_start = -1;
        bit reads_paused = 0;
        int reset_length = 4;
        bit reset_request = 0;
        int reset_drain = 0;
        int reset_left = 0;
        int reset_last_low = -1;
        bit reset_in_reads = 0;

        function new();
            for (int i = 0; i <= VALUE_DELAY; i++)
                delay_line[i] = '0;
            for (int i = 0; i < 4; i++)
                request_select[i] = 0;
        endfunction

        function void seed(int value);
            random_state = 32'h2545_f491 ^ (32'(value) * 32'h9e37_79b9);
            void'(random32());
        endfunction

        function int add_pass(attn_pass pass, int4_row_t query, bit [15:0] query_scale, int slot);
            pass_record record = new;
            record.pass = pass;
            record.query = query;
            record.query_scale = query_scale;
            record.slot = slot;
            record.model = new;
            record.model.run(pass, query, query_scale);
            passes.push_back(record);
            return passes.size() - 1;
        endfunction

        // fields without meaning in a beat are random only when the knobs say so
        function stream_beat_t blank_beat();
            stream_beat_t beat = '0;
            if (junk_lanes) begin
                beat.key = random64();
                beat.scale = 16'(random32());
                beat.vscale = 5'(random32());
                beat.value = random128();
            end
            if (junk_flags) begin
                beat.kind = 2'(random32());
                {beat.ktok, beat.kq, beat.khalf, beat.krange, beat.kfirst, beat.kscl, beat.qsel} = 11'(random32());
                {beat.vtok, beat.vq, beat.thalf, beat.vpfirst, beat.vplast, beat.vgroup} = 10'(random32());
            end
            return beat;
        endfunction

        function void push_beat(stream_beat_t beat);
            if (gap_percent > 0 && chance(gap_percent))
                repeat (random_range(1, gap_max))
                    stream.push_back(blank_beat());
            if (long_gap_percent > 0 && chance(long_gap_percent))
                repeat (random_range(20, 120))
                    stream.push_back(blank_beat());
            stream.push_back(beat);
        endfunction

        function void carry_value(inout stream_beat_t beat, input int id, input int block, input int n);
            pass_record record = passes[id];
            int token = 16 * block + n / 4;
            int quarter = n % 4;
            beat.vvalid = 1;
            beat.value = record.pass.value[token][128 * quarter +: 128];
            beat.vtok = 4'(n / 4);
            beat.vq = 2'(quarter);
            beat.thalf = block[0];
            beat.vpfirst = block == 0;
            beat.vplast = block == record.pass.blocks() - 1;
            beat.vgroup = !block[0];
            beat.last_value = beat.vplast && n == 63;
            beat.value_pass = 16'(id);
        endfunction

        // the first beat of a pass's last value block waits until the pass before it is read
        function void gate_on(inout stream_beat_t beat, input int id);
            if (id >= 0) begin
                beat.gate = 1;
                beat.gate_pass = 16'(id);
            end
        endfunction

        function void push_config();
            stream_beat_t beat = blank_beat();
            beat.valid = 1;
            beat.kind = KIND_CONFIG;
            beat.vvalid = 0;
            push_beat(beat);
        endfunction

        function void push_qload(int id, int previous);
            pass_record record = passes[id];
            for (int n = 0; n < 64; n++) begin
                stream_beat_t beat = blank_beat();
                int slot = n / 4;
                int quarter = n % 4;
                beat.valid = 1;
                beat.kind = KIND_QLOAD;
                beat.ktok = 4'(slot);
                beat.kq = 2'(quarter);
                beat.qsel = slot == record.slot;
                if (beat.qsel) begin
                    beat.key = record.query[64 * quarter +: 64];
                    if (quarter == 0 || !junk_lanes)
                        beat.scale = record.query_scale;
                end else begin
                    beat.key = random64();
                    beat.scale = 16'(random32());
                end
                beat.vvalid = 0;
                if (previous >= 0) begin
                    carry_value(beat, previous, passes[previous].pass.blocks() - 1, n);
                    if (n == 0)
                        gate_on(beat, previous - 1);
                end
                push_beat(beat);
            end
        endfunction

        // a QLOAD of quarter 0 for this tile, with the pass's own query lanes
        function void push_query_rewrite(int id, bit [15:0] scale);
            stream_beat_t beat = blank_beat();
            beat.valid = 1;
            beat.kind = KIND_QLOAD;
            beat.ktok = 4'(passes[id].slot);
            beat.kq = 2'd0;
            beat.qsel = 1;
            beat.key = passes[id].query[63:0];
            beat.scale = scale;
            beat.vvalid = 0;
            push_beat(beat);
        endfunction

        // With qload_among_quarters, a QLOAD for this tile writes another query scale
        // after quarter 0, 1 or 2 of every key and the pass's own scale after quarter 3.
        // A key takes its query scale on quarter 0, so every score stays the pass's.
        function void push_key_blocks(int id);
            pass_record record = passes[id];
            int blocks = record.pass.blocks();
            bit [15:0] other_scale = {~record.query_scale[15], record.query_scale[14:7] + 8'd8,
                                      record.query_scale[6:0] ^ 7'h40};
            for (int block = 0; block < blocks; block++)
                for (int n = 0; n < 64; n++) begin
                    stream_beat_t beat = blank_beat();
                    int token = 16 * block + n / 4;
                    int quarter = n % 4;
                    beat.valid = 1;
                    beat.kind = KIND_KEY;
                    beat.key = record.pass.key[token][64 * quarter +: 64];
                    if (quarter == 0 || !junk_lanes)
                        beat.scale = record.pass.key_scale[token];
                    beat.kscl = !block[0];
                    if (beat.kscl)
                        beat.vscale = record.pass.value_scale[block / 2][5 * n +: 5];
                    beat.ktok = 4'(n / 4);
                    beat.kq = 2'(quarter);
                    beat.khalf = block[0];
                    beat.krange = record.pass.in_range(token);
                    beat.kfirst = block == 0;
                    beat.vvalid = 0;
                    if (block > 0)
                        carry_value(beat, id, block - 1, n);
                    push_beat(beat);
                    if (qload_among_quarters && quarter == (n / 4) % 3)
                        push_query_rewrite(id, other_scale);
                    if (qload_among_quarters && quarter == 3)
                        push_query_rewrite(id, record.query_scale);
                end
        endfunction

        function void push_tail(int last);
            for (int n = 0; n < 64; n++) begin
                stream_beat_t beat = blank_beat();
                beat.valid = 1;
                beat.kind = KIND_TAIL;
                carry_value(beat, last, passes[last].pass.blocks() - 1, n);
                if (n == 0)
                    gate_on(beat, last - 1);
                push_beat(beat);
            end
        endfunction

        // A tile ignores CONFIG beats, so leaving one out only moves the beats behind it.
        // Without them a QLOAD follows the last key beat of a pass at once.
        function void push_series(int ids[$]);
            for (int i = 0; i < ids.size(); i++) begin
                if (config_beats && !(skip_config && i == 0))
                    push_config();
                push_qload(ids[i], i > 0 ? ids[i - 1] : -1);
                push_key_blocks(ids[i]);
            end
            push_tail(ids[ids.size() - 1]);
        endfunction

        // pass content

        function bit [3:0] random_int4();
            return 4'(random32());
        endfunction

        function bit [15:0] random_bf16(int exp_low, int exp_high);
            bit [15:0] value;
            value[15] = negative_scales ? random32() % 2 == 1 : 1'b0;
            value[14:7] = 8'(random_range(exp_low, exp_high));
            value[6:0] = 7'(random32());
            return value;
        endfunction

        function bit [7:0] random_e4m3(int exp_max);
            bit [7:0] value;
            value[7] = random32() % 2 == 1;
            value[6:3] = 4'(random_range(0, exp_max));
            value[2:0] = 3'(random32());
            return value;
        endfunction

        function int4_row_t random_query();
            int4_row_t query;
            for (int d = 0; d < 64; d++)
                query[4 * d +: 4] = random_int4();
            return query;
        endfunction

        function int4_row_t constant_row(int value);
            int4_row_t row;
            for (int d = 0; d < 64; d++)
                row[4 * d +: 4] = 4'(value);
            return row;
        endfunction

        // a copy keeps the part-select off the dynamic array, which Verilator 5.046 cannot assign
        function void set_vscale(attn_pass pass, int group, int d, int value);
            vscale_row_t row = pass.value_scale[group];
            row[5 * d +: 5] = 5'(value);
            pass.value_scale[group] = row;
        endfunction

        function vscale_row_t random_vscale_row(int low, int high);
            vscale_row_t row;
            for (int d = 0; d < 64; d++)
                row[5 * d +: 5] = 5'(random_range(low, high));
            return row;
        endfunction

        function attn_pass random_pass(int length);
            attn_pass pass = new(length);
            for (int token = 0; token < 16 * pass.blocks(); token++) begin
                for (int d = 0; d < 64; d++) begin
                    pass.key[token][4 * d +: 4] = random_int4();
                    pass.value[token][8 * d +: 8] = random_e4m3(value_exp_max);
                end
                pass.key_scale[token] = random_bf16(key_exp_low, key_exp_high);
            end
            for (int group = 0; group < pass.groups(); group++)
                pass.value_scale[group] = random_vscale_row(vscale_low, vscale_high);
            return pass;
        endfunction

        function int random_pass_id(int length, int slot);
            attn_pass pass = random_pass(length);
            return add_pass(pass, random_query(), random_bf16(query_exp_low, query_exp_high), slot);
        endfunction

        function void default_content();
            key_exp_low = 116;
            key_exp_high = 125;
            query_exp_low = 122;
            query_exp_high = 127;
            value_exp_max = 8;
            vscale_low = -6;
            vscale_high = 3;
        endfunction

        // with a query of ones and a query scale of 1.0, this key scores target (Q8.8) give or take 2^n
        function void set_score(attn_pass pass, int token, int target);
            int n = 0;
            int dot;
            while ((target >>> n) > 448 || (target >>> n) < -512)
                n++;
            dot = target >>> n;
            for (int d = 0; d < 64; d++)
                pass.key[token][4 * d +: 4] = 4'((dot + d + 512) / 64 - 8);
            pass.key_scale[token] = {1'b0, 8'(119 + n), 7'd0};
        endfunction

        function int key_score(int4_row_t query, bit [15:0] query_scale, attn_pass pass, int token);
            return score_of(dot_product(query, pass.key[token]), query_scale, pass.key_scale[token]);
        endfunction

        // checks

        function void report_miss(string text);
            miss_count++;
            if (miss_count <= MISS_PRINT_LIMIT)
                $display("MISS %s cycle %0d: %s", test_name, cycle, text);
        endfunction

        function void compare_beat(int id, int request, bit [127:0] seen);
            pass_record record = passes[id];
            int beat_index = request < RESULT_BEATS ? request : RESULT_BEATS - 1;
            result_beat_t expected = record.model.beat[beat_index];
            string where = $sformatf("pass %0d (L %0d) beat %0d", id, record.pass.length, request);
            beats_checked++;
            record.beats_checked++;
            if (seen == expected)
                return;
            if (beat_index < 16) begin
                for (int i = 0; i < 4; i++)
                    if (seen[32 * i +: 32] != expected[32 * i +: 32])
                        report_miss($sformatf("%s accumulator %0d expected %08h seen %08h", where,
                                              4 * beat_index + i, expected[32 * i +: 32], seen[32 * i +: 32]));
                return;
            end
            if (seen[31:0] != expected[31:0])
                report_miss($sformatf("%s row sum expected %08h seen %08h", where, expected[31:0], seen[31:0]));
            if (seen[47:32] != expected[47:32])
                report_miss($sformatf("%s maximum expected %04h seen %04h", where, expected[47:32], seen[47:32]));
            if (seen[63:48] != expected[63:48])
                report_miss($sformatf("%s bits 63:48 expected %04h seen %04h", where, expected[63:48], seen[63:48]));
            if (seen[127:64] != expected[127:64])
                report_miss($sformatf("%s saturation flags expected %016h seen %016h", where, expected[127:64], seen[127:64]));
        endfunction

        function void check_unload(bit [127:0] data, bit data_unknown);
            int slot = (cycle + UNLOAD_LATENCY) % 4;
            int id = request_pass[slot];
            if (cycle < check_from)
                return;
            if (id >= 0)
                passes[id].sweep_checked++;
            if (data_unknown) begin
                report_miss($sformatf("ul_data unknown: %h", data));
                return;
            end
            if (request_select[slot])
                compare_beat(id, request_beat[slot], data);
            else begin
                zero_checks++;
                if (data != '0)
                    report_miss($sformatf("ul_data expected 0 after an unselected request, seen %h", data));
            end
        endfunction

        // unload reads

        function bit pass_released(int id);
            return passes[id].read_done || passes[id].lost;
        endfunction

        // a sweep reads as the top does: 17 beats of every tile in turn, this tile's at sweep_tile
        function void plan_reads(int id);
            read_order.delete();
            passes[id].swept = unload_sweep;
            if (unload_sweep) begin
                for (int tile = 0; tile < TILE_COUNT; tile++)
                    for (int beat_index = 0; beat_index < RESULT_BEATS; beat_index++)
                        read_order.push_back(tile == sweep_tile ? beat_index : OTHER_TILE + beat_index);
            end else begin
                for (int beat_index = 0; beat_index < RESULT_BEATS; beat_index++)
                    read_order.push_back(beat_index);
                if (read_shuffle)
                    for (int i = 16; i > 0; i--) begin
                        int other = random_range(0, i);
                        int held = read_order[i];
                        read_order[i] = read_order[other];
                        read_order[other] = held;
                    end
                if (reread_percent > 0)
                    while (chance(reread_percent)) begin
                        int place = random_range(0, read_order.size());
                        read_order.insert(place, random_range(0, 16));
                    end
            end
            foreach (read_order[i])
                if (read_order[i] == RESULT_BEATS - 1 && alias_percent > 0 && chance(alias_percent))
                    read_order[i] = random_range(RESULT_BEATS, 31);
            read_start = passes[id].ready_cycle + BANK_LATENCY + random_range(0, read_delay_max);
        endfunction

        // the request of this cycle
        function void unload_step(output bit select, output int id, output int request);
            select = 0;
            id = -1;
            request = 0;
            while (read_next < passes.size()) begin
                if (!passes[read_next].lost)
                    break;
                read_next++;
            end
            if (reads_paused || read_next >= passes.size())
                return;
            if (passes[read_next].ready_cycle < 0)
                return;
            if (read_start < 0)
                plan_reads(read_next);
            if (cycle < read_start || !chance(read_percent))
                return;
            id = read_next;
            request = read_order.pop_front();
            select = request < OTHER_TILE;
            if (read_order.size() == 0) begin
                passes[read_next].read_done = 1;
                read_next++;
                read_start = -1;
            end
        endfunction

        // reset

        function void lose_everything();
            stream.delete();
            for (int i = 0; i <= VALUE_DELAY; i++)
                delay_line[i] = '0;
            foreach (passes[i])
                if (!passes[i].read_done)
                    passes[i].lost = 1;
            read_order.delete();
            read_start = -1;
        endfunction

        // One cycle of the top: the key group now, the tap and value groups from the
        // free-running delay. Returns 1 in the cycle in which the tile leaves reset.
        function bit step(bit [127:0] data, bit data_unknown, output tile_drive_t drive);
            stream_beat_t item;
            stream_beat_t tap;
            stream_beat_t value;
            bit select;
            int id;
            int request;
            int slot;
            bit reset_ended = 0;
            bit tile_in_reset = 0;

            cycle++;
            check_unload(data, data_unknown);

            if (reset_request && reset_left == 0) begin
                if (reset_in_reads) begin
                    reset_left = reset_length;
                    reset_request = 0;
                end else if (!reads_paused) begin
                    reads_paused = 1;
                    reset_drain = UNLOAD_LATENCY + 1;
                end else if (reset_drain > 0)
                    reset_drain--;
                else begin
                    reset_left = reset_length;
                    reset_request = 0;
                end
            end
            drive.rst_n = reset_left == 0;
            if (reset_left > 0) begin
                reset_left--;
                if (reset_left == 0)
                    reset_last_low = cycle;
            end

            // The top's stages are empty in the cycle after reset, and beats come
            // from the next one. In a reset during reads the stages still present
            // the beats and the read of that cycle, as the top's own stages do,
            // which leave reset together with the tile.
            if (reset_last_low >= 0 && cycle == reset_last_low + 1) begin
                if (reset_in_reads)
                    tile_in_reset = 1;
                else
                    lose_everything();
                reads_paused = 0;
                if (check_from > cycle)
                    check_from = cycle + 1;
                reset_ended = 1;
            end

            item = blank_beat();
            if (stream.size() > 0) begin
                if (!stream[0].gate || pass_released(int'(stream[0].gate_pass)))
                    item = stream.pop_front();
                else
                    stall_cycles++;
            end
            if (item.valid)
                beats_presented++;
            for (int i = VALUE_DELAY; i > 0; i--)
                delay_line[i] = delay_line[i - 1];
            delay_line[0] = item;
            tap = delay_line[TAP_DELAY];
            value = delay_line[VALUE_DELAY];

            drive.valid = item.valid;
            drive.kind = item.kind;
            drive.key = item.key;
            drive.scale = item.scale;
            drive.vscale = item.vscale;
            drive.ktok = item.ktok;
            drive.kq = item.kq;
            drive.khalf = item.khalf;
            drive.krange = item.krange;
            drive.kfirst = item.kfirst;
            drive.kscl = item.kscl;
            drive.qsel = item.qsel;
            drive.tvalid = tap.vvalid;
            drive.ttok = tap.vtok;
            drive.tq = tap.vq;
            drive.thalf = tap.thalf;
            drive.vvalid = value.vvalid;
            drive.value = value.value;
            drive.vtok = value.vtok;
            drive.vq = value.vq;
            drive.vpfirst = value.vpfirst;
            drive.vplast = value.vplast;
            drive.vgroup = value.vgroup;
            if (value.vvalid && value.last_value)
                passes[value.value_pass].ready_cycle = cycle;

            slot = cycle % 4;
            unload_step(select, id, request);
            request_select[slot] = select;
            request_pass[slot] = id;
            request_beat[slot] = request;
            drive.usel = select;
            if (id >= 0 || !junk_flags)
                drive.ubeat = 5'(request % OTHER_TILE);
            else
                drive.ubeat = 5'(random32());

            // a read presented while the tile is in reset is not taken
            if (tile_in_reset) begin
                drive.usel = 1;
                request_select[slot] = 0;
                request_pass[slot] = -1;
                lose_everything();
            end
            return reset_ended;
        endfunction

        function bit idle();
            if (stream.size() > 0)
                return 0;
            for (int i = 0; i <= VALUE_DELAY; i++)
                if (delay_line[i].valid || delay_line[i].vvalid)
                    return 0;
            foreach (passes[i])
                if (!passes[i].read_done && !passes[i].lost)
                    return 0;
            return 1;
        endfunction

        function void finish();
            int failed_passes = 0;
            int checked_passes = 0;
            int sweeps = 0;
            foreach (passes[i])
                if (!passes[i].lost) begin
                    checked_passes++;
                    if (passes[i].beats_checked < RESULT_BEATS)
                        failed_passes++;
                    if (passes[i].swept) begin
                        sweeps++;
                        if (passes[i].sweep_checked != TILE_COUNT * RESULT_BEATS)
                            failed_passes++;
                    end
                end
            $display("%s: %0d cycles, %0d passes checked, %0d lost to reset, %0d result beats, %0d unload sweeps, %0d unselected unload cycles, %0d stall cycles, %0d misses",
                     test_name, cycle, checked_passes, passes.size() - checked_passes, beats_checked, sweeps,
                     zero_checks, stall_cycles, miss_count);
            if (failed_passes > 0)
                $display("%0d passes were not read in full", failed_passes);
            if (miss_count == 0 && failed_passes == 0 && checked_passes > 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
        endfunction

        // directed passes

        function void one_token_pass();
            attn_pass pass = random_pass(1);
            int ids[$];
            pass.key[0] = constant_row(1);
            pass.key_scale[0] = 16'h3c80;
            for (int d = 0; d < 64; d++) begin
                pass.value[0][8 * d +: 8] = 8'(d * 37 + 5);
                set_vscale(pass, 0, d, d % 9 - 4);
            end
            ids.push_back(add_pass(pass, constant_row(1), 16'h3f80, 0));
            push_series(ids);
        endfunction

        function void random_series(int lengths[$], int slots[$]);
            int ids[$];
            foreach (lengths[i])
                ids.push_back(random_pass_id(lengths[i], slots[i]));
            push_series(ids);
        endfunction

        // lengths drawn between the bounds, and a slot of -1 drawn too, in a fixed order
        function void drawn_series(int shortest[$], int longest[$], int slots[$]);
            int lengths[$];
            int drawn[$];
            foreach (shortest[i]) begin
                lengths.push_back(random_range(shortest[i], longest[i]));
                drawn.push_back(slots[i] < 0 ? random_range(0, TILE_COUNT - 1) : slots[i]);
            end
            random_series(lengths, drawn);
        endfunction

        // scale exponents at the ends of their range, 0 meaning a zero scale
        function int scale_edge_pass(int length, int slot, int query_exponent);
            int exponents[10] = '{0, 1, 2, 3, 128, 130, 252, 253, 254, 255};
            attn_pass pass = random_pass(length);
            bit [15:0] query_scale = random_bf16(query_exponent, query_exponent);
            for (int token = 0; token < 16 * pass.blocks(); token++) begin
                int exponent = exponents[random_range(0, 9)];
                pass.key_scale[token] = random_bf16(exponent, exponent);
            end
            return add_pass(pass, random_query(), query_scale, slot);
        endfunction

        // keys for the query {4, 7, ..., 7}, whose dot products reach -3556 to 3115
        function int4_row_t edge_query();
            int4_row_t query = constant_row(7);
            query[3:0] = 4'd4;
            return query;
        endfunction

        function void set_dot(attn_pass pass, int token, int dot);
            int first = 0;
            int rest;
            while ((dot - 4 * first) % 7 != 0)
                first++;
            rest = (dot - 4 * first) / 7;
            pass.key[token] = '0;
            pass.key[token][3:0] = 4'(first);
            for (int d = 1; d < 64; d++) begin
                int lane = rest > 7 ? 7 : (rest < -8 ? -8 : rest);
                pass.key[token][4 * d +: 4] = 4'(lane);
                rest -= lane;
            end
        endfunction

        // With a query scale of 1.8125 and keys at 2^-11 every score is exactly 14.5 x dot,
        // so these dots land on rounding ties and on both sides of the Q8.8 limits.
        function int score_tie_pass(int slot);
            int dots[12] = '{2251, -2251, 2259, -2259, 2260, -2260, 2258, 2257, -2261, 2250, 1, -1};
            attn_pass pass = random_pass(16 * 2);
            for (int token = 0; token < 32; token++) begin
                set_dot(pass, token, token < 12 ? dots[token] : random_range(-2400, 2400));
                pass.key_scale[token] = {1'b0, 8'd122, 7'd0};
            end
            return add_pass(pass, edge_query(), {1'b0, 8'd127, 7'd104}, slot);
        endfunction

        // Scores whose unrounded magnitude is 32767 - 2^k plus at least one half, for every k,
        // so each rounds up to below the limit without saturating, and one that rounds up to
        // the limit. With a query scale of 1.0 and a key scale of m x 2^(-7 - shift) a score
        // is dot x m / 2^shift.
        function int score_limit_pass(int slot, bit negative);
            attn_pass pass = random_pass(16 * 2);
            for (int token = 0; token < 32; token++) begin
                int target = token < 15 ? 32767 - (1 << token) : 32767;
                bit found = 0;
                if (token > 15) begin
                    set_dot(pass, token, random_range(-2000, 2000));
                    pass.key_scale[token] = {1'b0, 8'd122, 7'(random32())};
                    continue;
                end
                for (int shift = 4; shift >= 1 && !found; shift--)
                    for (int mantissa = 255; mantissa >= 128 && !found; mantissa--) begin
                        int low = (target << shift) + (1 << (shift - 1));
                        int dot = (low + (1 << (shift - 1)) - 1) / mantissa;
                        if (dot * mantissa >= low && dot <= 3115) begin
                            set_dot(pass, token, negative ? -dot : dot);
                            pass.key_scale[token] = {token % 2 == 1, 8'(126 - shift), 7'(mantissa - 128)};
                            found = 1;
                        end
                    end
                if (!found)
                    report_miss($sformatf("no key scores %0d and a fraction", target));
            end
            return add_pass(pass, edge_query(), {1'b0, 8'd127, 7'd0}, slot);
        endfunction

        // Dot products over their whole range, each key scaled so that its score lands near a
        // target of 17.6 to 27.3, where every bit of the dot product reaches a probability.
        function int wide_dot_pass(int slot);
            attn_pass pass = random_pass(16 * 4);
            for (int token = 0; token < 64; token++) begin
                int dot = token % 8 == 0 ? (token % 16 == 0 ? -3500 : 3100) : random_range(-3500, 3100);
                bit sign = (random_range(0, 9) == 0) ^ (dot < 0);
                int target = random_range(4500, 7000);
                int exponent = 150;
                int mantissa = 127;
                set_dot(pass, token, dot);
                pass.key_scale[token] = {sign, 8'(exponent), 7'(mantissa)};
                while (exponent > 90 && magnitude(key_score(edge_query(), 16'h3f80, pass, token)) > target) begin
                    exponent--;
                    pass.key_scale[token][14:7] = 8'(exponent);
                end
                pass.key_scale[token][14:7] = 8'(exponent + 1);
                while (mantissa > 0 && magnitude(key_score(edge_query(), 16'h3f80, pass, token)) > target) begin
                    mantissa--;
                    pass.key_scale[token][6:0] = 7'(mantissa);
                end
            end
            return add_pass(pass, edge_query(), 16'h3f80, slot);
        endfunction

        function int magnitude(int value);
            return value < 0 ? -value : value;
        endfunction

        // value scales of a new set in every group
        function int new_scales_pass(int length, int slot);
            attn_pass pass = random_pass(length);
            for (int group = 1; group < pass.groups(); group++)
                for (int d = 0; d < 64; d++)
                    while (pass.value_scale[group][5 * d +: 5] == pass.value_scale[group - 1][5 * d +: 5])
                        set_vscale(pass, group, d, random_range(vscale_low, vscale_high));
            return add_pass(pass, random_query(), random_bf16(124, 127), slot);
        endfunction

        // the last key points along the query and holds the block maximum; neighbouring keys differ in scale
        function int query_scale_pass(int length, int exponent, bit [6:0] mantissa);
            int4_row_t query = random_query();
            bit [15:0] query_scale = {1'b0, 8'(exponent), mantissa};
            bit [15:0] previous_scale = 16'h0;
            int last = length - 1;
            int largest;
            attn_pass pass;

            key_exp_low = 244 - exponent;
            key_exp_high = 248 - exponent;
            pass = random_pass(length);
            for (int token = 0; token < length; token++) begin
                while (pass.key_scale[token] == previous_scale)
                    pass.key_scale[token] = random_bf16(key_exp_low, key_exp_high);
                previous_scale = pass.key_scale[token];
            end

            for (int d = 0; d < 64; d++)
                pass.key[last][4 * d +: 4] = query[4 * d + 3] ? 4'h8 : 4'h7;
            pass.key_scale[last] = {1'b0, 8'(236 - exponent), 7'(random32())};
            largest = key_score(query, query_scale, pass, last);
            while (largest < 2048) begin
                pass.key_scale[last][14:7] = pass.key_scale[last][14:7] + 8'd1;
                largest = key_score(query, query_scale, pass, last);
            end
            for (int token = 16 * (pass.blocks() - 1); token < last; token++)
                while (key_score(query, query_scale, pass, token) > largest - 1024)
                    pass.key_scale[token][14:7] = pass.key_scale[token][14:7] - 8'd1;
            return add_pass(pass, query, query_scale, 0);
        endfunction

        // a maximum that rises block to block and across pass boundaries
        function void rising_maximum_series();
            int targets[9] = '{-30700, -30464, -25600, -15360, 0, 768, 10240, 25600, 32767};
            int next_first[3] = '{-20000, 500, 32000};
            int ids[$];
            attn_pass pass;

            pass = random_pass(16 * 9);
            for (int block = 0; block < 9; block++)
                for (int j = 0; j < 16; j++)
                    set_score(pass, 16 * block + j, targets[block] - 64 * random_range(0, 40) * (j % 3));
            ids.push_back(add_pass(pass, constant_row(1), 16'h3f80, 2));

            foreach (next_first[i]) begin
                pass = random_pass(16 * (i + 1) + 3);
                for (int token = 0; token < pass.length; token++)
                    set_score(pass, token, next_first[i] + 300 * (token / 16) - 256 * random_range(0, 12));
                ids.push_back(add_pass(pass, constant_row(1), 16'h3f80, 2));
            end

            // one-block passes alternate high and low
            for (int i = 0; i < 4; i++) begin
                pass = random_pass(9);
                for (int token = 0; token < 9; token++)
                    set_score(pass, token, (i % 2 == 0 ? 20000 : -29000) - 200 * random_range(0, 5));
                ids.push_back(add_pass(pass, constant_row(1), 16'h3f80, 2));
            end
            push_series(ids);
        endfunction

        // masked tail keys that would win the maximum and saturate the accumulators
        function int masked_pass(int length, int slot, bit all_low);
            attn_pass pass = random_pass(length);
            for (int token = length; token < 16 * pass.blocks(); token++) begin
                set_score(pass, token, 32767);
                pass.value[token] = {64{(token % 2 == 0) ? 8'h7f : 8'hff}};
            end
            if (all_low)
                for (int token = 0; token < length; token++)
                    set_score(pass, token, -32768);
            return add_pass(pass, constant_row(1), 16'h3f80, slot);
        endfunction

        // accumulator saturation, sticky flags and their clearing
        function void saturation_series();
            int ids[$];
            attn_pass pass;

            // every token scores 0, so every probability is 1.0 and no shift occurs
            pass = random_pass(40);
            for (int token = 0; token < 48; token++) begin
                set_score(pass, token, 0);
                for (int d = 0; d < 64; d++) begin
                    bit [7:0] value;
                    value = 8'h00;
                    if (d < 16)
                        value = 8'h7f;
                    else if (d < 32)
                        value = 8'hff;
                    else if (d < 40)
                        value = token == 0 ? 8'hff : (token == 1 ? 8'h7f : random_e4m3(3));
                    else if (d < 48)
                        value = token < 8 ? 8'h60 : 8'he0;
                    else
                        value = random_e4m3(6);
                    pass.value[token][8 * d +: 8] = value;
                end
            end
            for (int group = 0; group < 2; group++)
                for (int d = 0; d < 64; d++)
                    set_vscale(pass, group, d, d < 40 ? 15 : (d < 48 ? 10 : random_range(-4, 2)));
            ids.push_back(add_pass(pass, constant_row(1), 16'h3f80, 4));

            // nothing saturates, so every flag clears
            ids.push_back(random_pass_id(20, 4));

            // saturated accumulators shifted by a rising maximum
            pass = random_pass(48);
            for (int token = 0; token < 48; token++) begin
                set_score(pass, token, token < 16 ? 0 : (token < 32 ? 10240 : 10496));
                for (int d = 0; d < 64; d++)
                    pass.value[token][8 * d +: 8] = (token < 16) ? (d % 2 == 0 ? 8'h7f : 8'hff) : random_e4m3(4);
            end
            for (int d = 0; d < 64; d++)
                set_vscale(pass, 0, d, 15);
            ids.push_back(add_pass(pass, constant_row(1), 16'h3f80, 4));

            // the largest value and scale at small probabilities
            pass = random_pass(64);
            for (int token = 0; token < 64; token++) begin
                int whole = random_range(0, 12);
                set_score(pass, token, -256 * whole - random_range(0, 255));
                pass.value[token] = {64{token % 3 == 2 ? 8'hff : 8'h7f}};
            end
            for (int group = 0; group < 2; group++)
                pass.value_scale[group] = random_vscale_row(8, 15);
            ids.push_back(add_pass(pass, constant_row(1), 16'h3f80, 4));

            push_series(ids);
        endfunction

        // one random series, its knobs drawn too
        function void random_traffic();
            int ids[$];
            int count = random_range(1, 4);
            int length;
            int style;

            gap_percent = random_range(0, 40);
            gap_max = random_range(1, 6);
            long_gap_percent = random_range(0, 2);
            read_percent = random_range(30, 100);
            read_delay_max = random_range(0, 40);
            read_shuffle = chance(70);
            reread_percent = random_range(0, 30);
            alias_percent = random_range(0, 30);
            unload_sweep = chance(20);
            sweep_tile = random_range(0, TILE_COUNT - 1);
            for (int i = 0; i < count; i++) begin
                style = random_range(0, 99);
                if (style < 50)
                    length = random_range(1, 48);
                else if (style < 85)
                    length = random_range(49, 200);
                else
                    length = random_range(201, 600);
                style = random_range(0, 99);
                default_content();
                if (style < 10) begin
                    key_exp_low = 0;
                    key_exp_high = 140;
                    query_exp_low = 0;
                    query_exp_high = 255;
                end else if (style < 20) begin
                    value_exp_max = 15;
                    vscale_low = -16;
                    vscale_high = 15;
                end
                ids.push_back(random_pass_id(length, random_range(0, 15)));
            end
            push_series(ids);
        endfunction

    endclass

    // clock

    real period_ns = 0.9375;
    logic clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // tile

    tile_drive_t drive = '0;
    wire [127:0] ul_data;
    wire [3:0] scan_out;

    attn_tile dut (
        .clk(clk),
        .rst_n(drive.rst_n),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out),
        .bc_valid(drive.valid),
        .bc_kind(drive.kind),
        .bc_key(drive.key),
        .bc_scale(drive.scale),
        .bc_vscale(drive.vscale),
        .bc_ktok(drive.ktok),
        .bc_kq(drive.kq),
        .bc_khalf(drive.khalf),
        .bc_krange(drive.krange),
        .bc_kfirst(drive.kfirst),
        .bc_kscl(drive.kscl),
        .bc_qsel(drive.qsel),
        .bc_tvalid(drive.tvalid),
        .bc_ttok(drive.ttok),
        .bc_tq(drive.tq),
        .bc_thalf(drive.thalf),
        .bc_vvalid(drive.vvalid),
        .bc_value(drive.value),
        .bc_vtok(drive.vtok),
        .bc_vq(drive.vq),
        .bc_vpfirst(drive.vpfirst),
        .bc_vplast(drive.vplast),
        .bc_vgroup(drive.vgroup),
        .bc_usel(drive.usel),
        .bc_ubeat(drive.ubeat),
        .ul_data(ul_data)
    );

    // the top, one cycle at each falling edge

    tile_bench bench = new;
    event cycle_done;
    event reset_done;

    always @(negedge clk) begin : top
        tile_drive_t next;
        bit reset_ended;
        reset_ended = bench.step(ul_data, $isunknown(ul_data), next);
        drive <= next;
        if (reset_ended)
            -> reset_done;
        -> cycle_done;
    end

    // run control

    task automatic wait_idle();
        while (!bench.idle())
            @(cycle_done);
        repeat (3)
            @(cycle_done);
    endtask

    task automatic reset_pulse(int length);
        bench.reset_length = length;
        bench.reset_request = 1;
        @(reset_done);
    endtask

    task automatic wait_beats(int count);
        int target = bench.beats_presented + count;
        while (bench.beats_presented < target && bench.stream.size() > 0)
            @(cycle_done);
    endtask

    // tests

    task automatic test_directed();
        bench.junk_lanes = 0;
        bench.one_token_pass();
        wait_idle();

        // block edges
        bench.random_series('{16, 17, 32, 33}, '{0, 5, 15, 9});
        wait_idle();

        // one-block passes back to back
        bench.random_series('{1, 5, 16, 2}, '{0, 3, 6, 9});
        wait_idle();

        // zero and extreme scales
        begin
            int query_exponents[6] = '{0, 2, 1, 255, 3, 254};
            int ids[$];
            foreach (query_exponents[i])
                ids.push_back(bench.scale_edge_pass(bench.random_range(5, 40), 7, query_exponents[i]));
            bench.push_series(ids);
            wait_idle();
        end

        // scores at the rounding ties and limits
        begin
            int ids[$];
            ids.push_back(bench.score_tie_pass(11));
            ids.push_back(bench.score_limit_pass(11, 0));
            ids.push_back(bench.score_limit_pass(11, 1));
            ids.push_back(bench.wide_dot_pass(11));
            ids.push_back(bench.wide_dot_pass(11));
            bench.push_series(ids);
            wait_idle();
        end

        // reads in shuffled order with repeats
        bench.read_shuffle = 1;
        bench.reread_percent = 50;
        bench.alias_percent = 50;
        bench.random_series('{40, 64}, '{12, 1});
        wait_idle();
    endtask

    task automatic test_scales();
        int ids[$];
        bench.key_exp_low = 112;
        bench.key_exp_high = 116;
        bench.value_exp_max = 7;
        bench.vscale_low = -8;
        bench.vscale_high = 2;
        bench.gap_percent = 3;
        bench.gap_max = 3;
        ids.push_back(bench.new_scales_pass(33, 0));
        ids.push_back(bench.new_scales_pass(48, 1));
        bench.push_series(ids);
        wait_idle();
        ids.delete();
        ids.push_back(bench.new_scales_pass(4096, 2));
        bench.push_series(ids);
        wait_idle();
    endtask

    task automatic test_query_scale();
        int lengths[7] = '{16, 32, 48, 16, 64, 16, 32};
        int exponents[7] = '{123, 131, 123, 115, 123, 131, 123};
        bit [6:0] mantissa = 7'(bench.random32());
        int ids[$];
        bench.gap_percent = 0;
        foreach (lengths[i])
            ids.push_back(bench.query_scale_pass(lengths[i], exponents[i], mantissa));
        bench.push_series(ids);
        wait_idle();

        ids.delete();
        bench.config_beats = 0;
        foreach (lengths[i])
            ids.push_back(bench.query_scale_pass(lengths[i], exponents[(i + 1) % 7], mantissa));
        bench.push_series(ids);
        wait_idle();

        // query scale rewritten among the quarters of every key, with gaps
        ids.delete();
        bench.config_beats = 1;
        bench.qload_among_quarters = 1;
        bench.gap_percent = 20;
        bench.gap_max = 3;
        for (int i = 0; i < 3; i++)
            ids.push_back(bench.query_scale_pass(lengths[i], exponents[i + 2], mantissa));
        bench.push_series(ids);
        wait_idle();
        bench.qload_among_quarters = 0;
    endtask

    task automatic test_maximum();
        bench.gap_percent = 10;
        bench.gap_max = 4;
        bench.rising_maximum_series();
        wait_idle();
    endtask

    task automatic test_mask();
        int lengths[10] = '{1, 15, 17, 31, 33, 47, 63, 79, 100, 130};
        int ids[$];
        foreach (lengths[i]) begin
            ids.push_back(bench.masked_pass(lengths[i], i, i == 4));
            if (i == 4 || i == 9) begin
                bench.push_series(ids);
                wait_idle();
                ids.delete();
            end
        end
    endtask

    task automatic test_saturation();
        bench.saturation_series();
        wait_idle();
    endtask

    // each sweep checks all 272 unload cycles of a pass, this tile's 17 beats among them
    task automatic test_unload();
        int tiles[4] = '{0, 15, 6, 9};
        bench.unload_sweep = 1;
        foreach (tiles[i]) begin
            bench.sweep_tile = tiles[i];
            bench.read_percent = i < 2 ? 100 : 60;
            bench.read_delay_max = i < 2 ? 0 : 30;
            bench.alias_percent = i % 2 == 0 ? 0 : 50;
            bench.drawn_series('{1, 17, 1}, '{40, 70, 16}, '{tiles[i], tiles[i], -1});
            if (i % 2 == 1)
                wait_idle();
        end
        wait_idle();
    endtask

    // one-cycle resets in mid-traffic, each followed at once by a new series
    task automatic test_reset();
        int positions[8] = '{0, 1, 30, 65, 100, 160, 300, 420};
        foreach (positions[i]) begin
            bench.drawn_series('{1, 17, 1}, '{40, 64, 20}, '{-1, -1, -1});
            wait_beats(positions[i]);
            reset_pulse(1);

            // the first beat after reset is a QLOAD for this tile on every other turn
            bench.skip_config = i % 2 == 0;
            bench.drawn_series('{1, 1}, '{48, 48}, '{i % 2 == 0 ? 0 : -1, -1});
            bench.skip_config = 0;
            if (i % 3 == 2)
                wait_idle();
        end
        wait_idle();

        // resets while the top reads the banks and the broadcast carries beats
        bench.reset_in_reads = 1;
        for (int i = 0; i < 6; i++) begin
            int checked;
            bench.drawn_series('{1, 17, 1}, '{40, 64, 20}, '{-1, -1, -1});
            checked = bench.beats_checked;
            while (bench.beats_checked < checked + 3 + 5 * i)
                @(cycle_done);
            reset_pulse(1);
            bench.skip_config = i % 2 == 0;
            bench.drawn_series('{1, 1}, '{48, 48}, '{i % 2 == 0 ? 0 : -1, -1});
            bench.skip_config = 0;
        end
        wait_idle();
        bench.reset_in_reads = 0;
    endtask

    task automatic test_random(int cycles);
        while (bench.cycle < cycles) begin
            bench.random_traffic();
            if (bench.chance(60))
                wait_idle();
            else
                wait_beats(bench.random_range(0, 200));
        end
        wait_idle();
    endtask

    // main

    initial begin : main
        automatic int seed = 1;
        automatic int junk = 0;
        automatic int cycles = 40000;
        automatic int watchdog_cycles = 200000;

        void'($value$plusargs("test=%s", bench.test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("junk=%d", junk));
        void'($value$plusargs("cycles=%d", cycles));
        bench.seed(seed);
        bench.junk_flags = junk != 0;
        if (watchdog_cycles < cycles + 100000)
            watchdog_cycles = cycles + 100000;

        fork
            begin
                while (bench.cycle < watchdog_cycles)
                    @(cycle_done);
                $display("watchdog: %s still running after %0d cycles", bench.test_name, bench.cycle);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        reset_pulse(bench.test_name == "reset" ? 1 : 4);

        case (bench.test_name)
            "directed": test_directed();
            "scales": test_scales();
            "query_scale": test_query_scale();
            "maximum": test_maximum();
            "mask": test_mask();
            "saturation": test_saturation();
            "unload": test_unload();
            "reset": test_reset();
            "random": test_random(cycles);
            default: begin
                $display("unknown test %s", bench.test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase

        bench.finish();
        $finish;
    end

endmodule
