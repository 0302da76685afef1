`timescale 1ns/1ps

module reset_tile_tb;

    // the tile's reset register takes rst_n, the control flops clear on the
    // next edge, and ul_data is registered once more
    localparam int LATENCY = 2;
    localparam int INPUTS_UNKNOWN = 1;
    localparam int WATCH = 64;

    // clock
    logic clk = 1'b0;

    always #0.46875 clk = ~clk;

    // tile
    logic         rst_n = 1'b1;
    logic         scan_en = 1'b0;
    logic [3:0]   scan_in;
    wire  [3:0]   scan_out;
    logic         bc_valid;
    logic [1:0]   bc_kind;
    logic [63:0]  bc_key;
    logic [15:0]  bc_scale;
    logic [4:0]   bc_vscale;
    logic [3:0]   bc_ktok;
    logic [1:0]   bc_kq;
    logic         bc_khalf;
    logic         bc_krange;
    logic         bc_kfirst;
    logic         bc_kscl;
    logic         bc_qsel;
    logic         bc_tvalid;
    logic [3:0]   bc_ttok;
    logic [1:0]   bc_tq;
    logic         bc_thalf;
    logic         bc_vvalid;
    logic [127:0] bc_value;
    logic [3:0]   bc_vtok;
    logic [1:0]   bc_vq;
    logic         bc_vpfirst;
    logic         bc_vplast;
    logic         bc_vgroup;
    logic         bc_usel;
    logic [4:0]   bc_ubeat;
    wire  [127:0] ul_data;

    attn_tile dut (.*);

    // inputs
    task automatic drive_unknown();
        {bc_valid, bc_kind, bc_key, bc_scale, bc_vscale, bc_ktok, bc_kq, bc_khalf, bc_krange, bc_kfirst,
         bc_kscl, bc_qsel, bc_tvalid, bc_ttok, bc_tq, bc_thalf, bc_vvalid, bc_value, bc_vtok, bc_vq,
         bc_vpfirst, bc_vplast, bc_vgroup, bc_usel, bc_ubeat, scan_in} = 'x;
    endtask

    task automatic drive_idle();
        {bc_kind, bc_key, bc_scale, bc_vscale, bc_ktok, bc_kq, bc_khalf, bc_krange, bc_kfirst,
         bc_kscl, bc_qsel, bc_ttok, bc_tq, bc_thalf, bc_value, bc_vtok, bc_vq,
         bc_vpfirst, bc_vplast, bc_vgroup, bc_ubeat, scan_in} = {$urandom, $urandom, $urandom, $urandom, $urandom,
                                                                   $urandom, $urandom, $urandom, $urandom};
        bc_valid = 1'b0;
        bc_tvalid = 1'b0;
        bc_vvalid = 1'b0;
        bc_usel = 1'b0;
    endtask

    // The inputs stay unknown until the tile's flops clear, one cycle after
    // rst_n rises, because the top's own stages in front of the tile leave their
    // unknown start state on that same edge. scan_en is held low throughout,
    // because a scan flop with an unknown enable can't be reset.
    int reset_cycles;
    int errors;

    initial begin
        errors = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 1;
        $display("tile reset: rst_n low for %0d cycles, ul_data watched for %0d cycles from %0d after reset",
                 reset_cycles, WATCH, LATENCY);
        drive_unknown();

        repeat (4) @(negedge clk);
        rst_n = 1'b0;
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 1; cycle <= LATENCY + WATCH; cycle++) begin
            if (cycle > INPUTS_UNKNOWN)
                drive_idle();
            @(negedge clk);
            if (cycle >= LATENCY) begin
                if ($isunknown(ul_data)) begin
                    if (errors < 8)
                        $error("cycle %0d after reset: ul_data has %0d unknown bits", cycle, count_unknown(ul_data));
                    errors++;
                end else if (ul_data != '0) begin
                    $error("cycle %0d after reset: ul_data is not 0 without an unload request", cycle);
                    errors++;
                end
            end
        end

        if (errors)
            $display("RESET FAIL %0d errors", errors);
        else
            $display("RESET PASS");
        $finish;
    end

    function automatic int count_unknown(logic [127:0] value);
        int count;
        count = 0;
        foreach (value[bit_index])
            count += $isunknown(value[bit_index]);
        return count;
    endfunction

endmodule
