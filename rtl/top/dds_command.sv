// ============================================================================
// dds_command.sv : core side of the command crossing
// ============================================================================

module dds_command (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         hresetn,
    input  logic         command_request,
    input  logic [1:0]   command_type,
    input  logic [9:0]   command_address,
    input  logic [127:0] command_data,
    output logic         command_ack,
    output logic         command_error,
    input  logic         hop_read,
    output logic [3:0]   run_word,
    output logic [3:0]   run_stage1,
    output logic         coef_write_stage1,
    output logic [6:0]   coef_address,
    output logic [63:0]  coef_data,
    output logic [3:0]   profile_request,
    output logic [7:0]   profile_index,
    output logic [127:0] profile_data
);

    localparam logic [1:0] CONTROL     = 2'd0;
    localparam logic [1:0] COEFFICIENT = 2'd1;
    localparam logic [1:0] PROFILE     = 2'd2;

    logic         request_sync;
    logic         fabric_reset_n;
    logic         start;
    logic         finish;
    logic         busy;
    logic         capture_clock;
    logic [1:0]   captured_type;
    logic [7:0]   captured_address;
    logic [127:0] captured_data;
    logic [3:0]   profile_pending;
    logic [4:0]   idle_count;
    logic         table_idle;

    dds_sync2 u_request_sync (
        .clock    (clock),
        .data_in  (command_request),
        .data_out (request_sync)
    );

    dds_sync2 u_fabric_reset_sync (
        .clock    (clock),
        .data_in  (hresetn),
        .data_out (fabric_reset_n)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // A request is new when it is seen high with the acknowledge low: the
    // acknowledge drops only after the request has fallen.
    assign start = request_sync && !busy && !command_ack;

    dds_clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    // The fabric holds these words stable from before the request rises
    // until the acknowledge returns.
    always_ff @(posedge capture_clock) begin
        captured_type <= command_type;
        captured_address <= command_address[7:0];
        captured_data <= command_data;
    end

    // ------------------------------------------------------------------------
    // Execution and answer
    // ------------------------------------------------------------------------

    // A profile write waits for a cycle in which no hop reads the SRAMs. The
    // slices take the same decision from the same hop_read.
    assign finish = busy && !(profile_pending != '0 && hop_read);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            busy <= 1'b0;
            command_ack <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
            end
            if (finish) begin
                command_ack <= 1'b1;
            end else if (!request_sync) begin
                command_ack <= 1'b0;
            end
        end
    end

    // held with the acknowledge
    always_ff @(posedge clock) begin
        if (finish) begin
            command_error <= captured_type == COEFFICIENT && !table_idle;
        end
    end

    // ------------------------------------------------------------------------
    // Run word
    // ------------------------------------------------------------------------

    // A fabric reset stops every channel, even against a control command
    // that is still crossing.
    always_ff @(posedge clock) begin
        if (!reset_n || !fabric_reset_n) begin
            run_word <= '0;
        end else if (busy && captured_type == CONTROL) begin
            run_word <= captured_address[3:0];
        end
    end

    always_ff @(posedge clock) begin
        run_stage1 <= run_word;
    end

    // cycles since the last channel stopped, saturating at 16
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            idle_count <= 5'd16;
        end else if (run_word != '0) begin
            idle_count <= '0;
        end else if (!idle_count[4]) begin
            idle_count <= idle_count + 5'd1;
        end
    end

    assign table_idle = idle_count[4];

    // ------------------------------------------------------------------------
    // Table and profile writes
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        coef_write_stage1 <= busy && captured_type == COEFFICIENT && table_idle;
    end

    assign coef_address = captured_address[6:0];
    assign coef_data = captured_data[63:0];

    // The request of each slice comes straight from a register, because it
    // crosses the spine.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            profile_pending <= '0;
        end else if (start) begin
            for (int channel = 0; channel < 4; channel++) begin
                profile_pending[channel] <= command_type == PROFILE && command_address[9:8] == 2'(channel);
            end
        end else if (finish) begin
            profile_pending <= '0;
        end
    end

    assign profile_request = profile_pending;

    assign profile_index = captured_address[7:0];
    assign profile_data = captured_data;

endmodule
