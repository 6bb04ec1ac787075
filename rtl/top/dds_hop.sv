// ============================================================================
// dds_hop.sv : hop strobe acceptance and acknowledge
// ============================================================================

module dds_hop (
    input  logic       clock,
    input  logic       reset_n,
    input  logic       core_ready,
    input  logic       hop_strobe,
    input  logic [7:0] hop_profile,
    input  logic       hop_phase_reset,
    output logic       hop_read,
    output logic [7:0] read_index,
    output logic       read_phase_reset,
    output logic       hop_ack,
    output logic       overrun
);

    logic        strobe_pin;
    logic [7:0]  profile_pin;
    logic        phase_reset_pin;
    logic        accept;
    logic [15:0] ack_line;

    // ------------------------------------------------------------------------
    // Pin registers (H)
    // ------------------------------------------------------------------------

    // Strobes are dropped at the pin while the core drains or is in reset,
    // so they neither load nor count as an overrun.
    always_ff @(posedge clock) begin
        strobe_pin <= hop_strobe && core_ready;
        profile_pin <= hop_profile;
        phase_reset_pin <= hop_phase_reset;
    end

    // one hop in two cycles
    assign accept = strobe_pin && !hop_read;

    // ------------------------------------------------------------------------
    // Spine stage 1 (H+1)
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            hop_read <= 1'b0;
        end else begin
            hop_read <= accept;
        end
    end

    always_ff @(posedge clock) begin
        read_index <= profile_pin;
        read_phase_reset <= phase_reset_pin;
    end

    // sticky overrun
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            overrun <= 1'b0;
        end else if (strobe_pin && hop_read) begin
            overrun <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge (H+2 to H+17)
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            ack_line <= '0;
        end else begin
            ack_line <= {ack_line[14:0], hop_read};
        end
    end

    assign hop_ack = ack_line[15];

endmodule
