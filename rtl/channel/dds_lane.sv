// ============================================================================
// dds_lane.sv : one lane column, sine and cosine
// ============================================================================

module dds_lane (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [24:0] phase,
    input  logic        phase_valid,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    output logic [31:0] sample
);

    // ------------------------------------------------------------------------
    // Coefficient write copy (E1)
    // ------------------------------------------------------------------------

    logic        write_clock;
    logic        write_enable_e1;
    logic [6:0]  write_address_e1;
    logic [63:0] write_data_e1;

    dds_clock_gate u_write_gate (
        .clock       (clock),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_address_e1 <= write_address;
        write_data_e1 <= write_data;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_enable_e1 <= 1'b0;
        end else begin
            write_enable_e1 <= write_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Phase copy (E3) and quadrant fold (E4)
    // ------------------------------------------------------------------------

    logic [24:0] phase_e3;
    logic [1:0]  quadrant;
    logic [22:0] folded;
    logic [6:0]  address_e4;
    logic [15:0] offset_e4;
    logic [8:0]  valid_pipe;
    logic [7:0]  sine_negate_pipe;
    logic [7:0]  cosine_negate_pipe;

    always_ff @(posedge clock) begin
        phase_e3 <= phase;
    end

    // The sine mirrors odd quadrants and the cosine even ones, so the cosine
    // takes the complement of the sine's segment and offset.
    assign quadrant = phase_e3[24:23];
    assign folded = phase_e3[22:0] ^ {23{quadrant[0]}};

    always_ff @(posedge clock) begin
        address_e4 <= folded[22:16];
        offset_e4 <= folded[15:0];
    end

    // valid (E3 to E11) and signs (E4 to E11)
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[7:0], phase_valid};
        end
    end

    always_ff @(posedge clock) begin
        sine_negate_pipe <= {sine_negate_pipe[6:0], quadrant[1]};
        cosine_negate_pipe <= {cosine_negate_pipe[6:0], quadrant[1] ^ quadrant[0]};
    end

    // ------------------------------------------------------------------------
    // Coefficient SRAMs (E5)
    // ------------------------------------------------------------------------

    logic [63:0] sine_coefficients;
    logic [63:0] cosine_coefficients;

    dds_sram_128x64 u_sine_table (
        .clock        (clock),
        .enable       (1'b1),
        .write_enable (write_enable_e1),
        .address      (write_enable_e1 ? write_address_e1 : address_e4),
        .write_data   (write_data_e1),
        .read_data    (sine_coefficients)
    );

    dds_sram_128x64 u_cosine_table (
        .clock        (clock),
        .enable       (1'b1),
        .write_enable (write_enable_e1),
        .address      (write_enable_e1 ? write_address_e1 : ~address_e4),
        .write_data   (write_data_e1),
        .read_data    (cosine_coefficients)
    );

    // ------------------------------------------------------------------------
    // Horner evaluation (E6 to E11)
    // ------------------------------------------------------------------------

    logic [15:0] offset_e5;
    logic [15:0] offset_e6;
    logic [15:0] offset_e7;
    logic [15:0] offset_e8;
    logic [14:0] sine_magnitude;
    logic [14:0] cosine_magnitude;

    // One offset pipeline serves both functions, the cosine taking its
    // complement.
    always_ff @(posedge clock) begin
        offset_e5 <= offset_e4;
        offset_e6 <= offset_e5;
        offset_e7 <= offset_e6;
        offset_e8 <= offset_e7;
    end

    dds_horner u_sine (
        .clock        (clock),
        .coefficients (sine_coefficients),
        .x_high       (offset_e5[15:8]),
        .x_middle     (offset_e7[15:4]),
        .x_full       (offset_e8),
        .magnitude    (sine_magnitude)
    );

    dds_horner u_cosine (
        .clock        (clock),
        .coefficients (cosine_coefficients),
        .x_high       (~offset_e5[15:8]),
        .x_middle     (~offset_e7[15:4]),
        .x_full       (~offset_e8),
        .magnitude    (cosine_magnitude)
    );

    // ------------------------------------------------------------------------
    // Sign, zeroing and output register (E12)
    // ------------------------------------------------------------------------

    logic [15:0] sine_sample;
    logic [15:0] cosine_sample;

    assign sine_sample = sine_negate_pipe[7] ? 16'(-{1'b0, sine_magnitude}) : {1'b0, sine_magnitude};
    assign cosine_sample = cosine_negate_pipe[7] ? 16'(-{1'b0, cosine_magnitude}) : {1'b0, cosine_magnitude};

    always_ff @(posedge clock) begin
        if (!reset_n || !valid_pipe[8]) begin
            sample <= '0;
        end else begin
            sample <= {sine_sample, cosine_sample};
        end
    end

endmodule
