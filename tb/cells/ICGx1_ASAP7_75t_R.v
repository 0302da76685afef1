// simulation model of the kit's clock gate, for the project's own simulations

// Every gate of the design takes the same clock, so a gated clock that rises
// in the time step in which another falls comes from an inverted clock pin.
// The gates share the times of the last edges to see it.
package clock_gate_edges;
    realtime last_rise = 0.0;
    realtime last_fall = 0.0;
endpackage

// verilator lint_off LATCH
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

    // a gated clock that leaves or enters an unknown state is no edge
    reg gated_before;

    always @(GCLK) begin
        if ($realtime > 0.0 && gated_before === 1'b0 && GCLK === 1'b1) begin
            if (clock_gate_edges::last_fall == $realtime)
                $error("the gated clock rises where another gate's falls");
            clock_gate_edges::last_rise = $realtime;
        end
        if ($realtime > 0.0 && gated_before === 1'b1 && GCLK === 1'b0) begin
            if (clock_gate_edges::last_rise == $realtime)
                $error("the gated clock falls where another gate's rises");
            clock_gate_edges::last_fall = $realtime;
        end
        gated_before = GCLK;
    end

endmodule
