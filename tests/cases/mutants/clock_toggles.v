// ============================================================================
// clock_toggles.v : clock and reset assumptions of the miter
// ============================================================================

// The clock changes level at every step of the global clock, and the reset
// is held over the first three rising edges.
module clock_toggles (
    input  clock,
    input  reset_n,
    output started
);

    reg       last_clock = 1'b0;
    reg [2:0] rising     = 3'd0;

    always @($global_clock) begin
        last_clock <= clock;
        if (clock && !last_clock && rising != 3'd7) rising <= rising + 3'd1;
    end

    always @* begin
        assume (clock != last_clock);
        if (rising < 3'd3) assume (!reset_n);
    end

    assign started = rising >= 3'd3;

endmodule
