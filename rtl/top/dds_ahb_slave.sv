// ============================================================================
// dds_ahb_slave.sv : AHB-Lite slave, register file and command requests
// ============================================================================

module dds_ahb_slave (
    input  logic         clock,
    input  logic         hresetn,
    input  logic         scan_en,
    input  logic         hsel,
    input  logic [15:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic         command_request,
    output logic [1:0]   command_type,
    output logic [9:0]   command_address,
    output logic [127:0] command_data,
    input  logic         command_ack,
    input  logic         command_error,
    input  logic         core_rst_n,
    input  logic         core_ready,
    input  logic [3:0]   fraction_error,
    input  logic         hop_overrun,
    input  logic [3:0]   run_word
);

    // word offsets
    localparam logic [3:0] ID       = 4'h0;
    localparam logic [3:0] CTRL     = 4'h1;
    localparam logic [3:0] STATUS   = 4'h2;
    localparam logic [3:0] COEF_LO  = 4'h4;
    localparam logic [3:0] COEF_HI  = 4'h5;
    localparam logic [3:0] COEF_CMD = 4'h6;
    localparam logic [3:0] PROF_W0  = 4'h8;
    localparam logic [3:0] PROF_W1  = 4'h9;
    localparam logic [3:0] PROF_W2  = 4'hA;
    localparam logic [3:0] PROF_W3  = 4'hB;
    localparam logic [3:0] PROF_CMD = 4'hC;

    localparam logic [31:0] ID_VALUE = 32'h4444_5331;

    // command types, as dds_command decodes them
    localparam logic [1:0] CONTROL     = 2'd0;
    localparam logic [1:0] COEFFICIENT = 2'd1;
    localparam logic [1:0] PROFILE     = 2'd2;

    // staging word order
    localparam int COEF_LOW  = 0;
    localparam int COEF_HIGH = 1;
    localparam int PROFILE_0 = 2;

    logic             reset_n;
    logic             hresetn_sync;
    logic             hresetn_seen;
    logic             ack_sync;
    logic             core_rst_n_sync;
    logic             core_ready_sync;
    logic [3:0]       fraction_error_sync;
    logic             hop_overrun_sync;
    logic [3:0]       run_word_sync;
    logic             window;
    logic [3:0]       index;
    logic             transfer;
    logic             mapped;
    logic             writable;
    logic             command;
    logic [1:0]       type_decoded;
    logic [5:0]       staging_select;
    logic             fault;
    logic             error_first;
    logic             error_second;
    logic             command_wait;
    logic             issue;
    logic             answered;
    logic             read_valid;
    logic [3:0]       read_index;
    logic [5:0]       staging_write;
    logic [5:0][31:0] staging;
    logic [3:0]       run_bits;
    logic             request_clock;
    logic [31:0]      status;

    // ------------------------------------------------------------------------
    // Fabric reset
    // ------------------------------------------------------------------------

    dds_sync2 u_hresetn_sync (
        .clock    (clock),
        .data_in  (hresetn),
        .data_out (hresetn_sync)
    );

    // The pin registered high holds the reset off until the synchronizer has
    // seen the release, so a fall just after a release also asserts it through
    // the synchronizer alone.
    always_ff @(posedge clock) begin
        hresetn_seen <= hresetn;
    end

    // The assertion may be asynchronous, so it goes through the synchronizer.
    // The release is synchronous and comes from the pin, so the first transfer
    // after it is taken.
    assign reset_n = hresetn || hresetn_seen || hresetn_sync;

    // ------------------------------------------------------------------------
    // Core flags
    // ------------------------------------------------------------------------

    dds_sync2 u_ack_sync (
        .clock    (clock),
        .data_in  (command_ack),
        .data_out (ack_sync)
    );

    dds_sync2 u_core_rst_n_sync (
        .clock    (clock),
        .data_in  (core_rst_n),
        .data_out (core_rst_n_sync)
    );

    dds_sync2 u_core_ready_sync (
        .clock    (clock),
        .data_in  (core_ready),
        .data_out (core_ready_sync)
    );

    dds_sync2 u_hop_overrun_sync (
        .clock    (clock),
        .data_in  (hop_overrun),
        .data_out (hop_overrun_sync)
    );

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel_sync
        dds_sync2 u_fraction_error_sync (
            .clock    (clock),
            .data_in  (fraction_error[channel]),
            .data_out (fraction_error_sync[channel])
        );

        dds_sync2 u_run_word_sync (
            .clock    (clock),
            .data_in  (run_word[channel]),
            .data_out (run_word_sync[channel])
        );
    end

    // The ERROR window opens as soon as the pin falls, well before the core
    // drains and enters reset, and closes only when the core reports ready.
    assign window = !core_rst_n_sync || !core_ready_sync;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    assign index = haddr[5:2];
    assign transfer = hsel && hready && htrans[1];

    always_comb begin
        mapped = 1'b1;
        writable = 1'b1;
        command = 1'b0;
        type_decoded = PROFILE;
        staging_select = '0;
        case (index)
            ID: begin
                writable = 1'b0;
            end
            CTRL: begin
                command = 1'b1;
                type_decoded = CONTROL;
            end
            STATUS: begin
                writable = 1'b0;
            end
            COEF_LO: begin
                staging_select[COEF_LOW] = 1'b1;
            end
            COEF_HI: begin
                staging_select[COEF_HIGH] = 1'b1;
            end
            COEF_CMD: begin
                command = 1'b1;
                type_decoded = COEFFICIENT;
            end
            PROF_W0: begin
                staging_select[PROFILE_0] = 1'b1;
            end
            PROF_W1: begin
                staging_select[PROFILE_0 + 1] = 1'b1;
            end
            PROF_W2: begin
                staging_select[PROFILE_0 + 2] = 1'b1;
            end
            PROF_W3: begin
                staging_select[PROFILE_0 + 3] = 1'b1;
            end
            PROF_CMD: begin
                command = 1'b1;
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    // Reads of the command registers fail in the window as well.
    assign fault = hsize != 3'b010
                || haddr[1:0] != 2'b00
                || haddr[15:6] != '0
                || !mapped
                || (hwrite && !writable)
                || (command && window);

    // ------------------------------------------------------------------------
    // Data phase and command handshake
    // ------------------------------------------------------------------------

    // A command is raised only once the last acknowledge has fallen, and the
    // window is checked again at that point.
    assign issue = command_wait && !command_request && !ack_sync && !window;
    assign answered = command_wait && command_request && ack_sync;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            error_first <= 1'b0;
            error_second <= 1'b0;
            command_wait <= 1'b0;
            command_request <= 1'b0;
            read_valid <= 1'b0;
            staging_write <= '0;
        end else begin
            error_first <= 1'b0;
            error_second <= error_first;
            read_valid <= 1'b0;
            staging_write <= '0;

            // new transfer
            if (transfer) begin
                if (fault) begin
                    error_first <= 1'b1;
                end else if (hwrite && command) begin
                    command_wait <= 1'b1;
                end else if (hwrite) begin
                    staging_write <= staging_select;
                end else begin
                    read_valid <= 1'b1;
                end
            end

            // command in flight
            if (issue) begin
                command_request <= 1'b1;
            end
            if (command_wait && !command_request && !ack_sync && window) begin
                command_wait <= 1'b0;
                error_first <= 1'b1;
            end
            if (answered) begin
                command_request <= 1'b0;
                command_wait <= 1'b0;
                error_first <= command_error;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (transfer) begin
            read_index <= index;
        end
    end

    // ERROR takes two cycles, the first with the bus held.
    assign hreadyout = !(error_first || command_wait);
    assign hresp = error_first || error_second;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // staging words
    for (genvar word = 0; word < 6; word++) begin : g_staging
        logic        staging_clock;
        logic [31:0] value;

        dds_clock_gate u_gate (
            .clock       (clock),
            .enable      (staging_write[word] || !reset_n),
            .test_enable (scan_en),
            .gated_clock (staging_clock)
        );

        always_ff @(posedge staging_clock) begin
            if (!reset_n) begin
                value <= '0;
            end else begin
                value <= hwdata;
            end
        end

        assign staging[word] = value;
    end

    // run bits, cleared while the window is open
    always_ff @(posedge clock) begin
        if (!reset_n || window) begin
            run_bits <= '0;
        end else if (issue && command_type == CONTROL) begin
            run_bits <= hwdata[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Command words
    // ------------------------------------------------------------------------

    // The command words are not reset: a fabric reset must not change a word
    // that the core may still be capturing.
    always_ff @(posedge clock) begin
        if (transfer && !fault && hwrite && command) begin
            command_type <= type_decoded;
        end
    end

    dds_clock_gate u_request_gate (
        .clock       (clock),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clock (request_clock)
    );

    // The run word of a control command travels in the address field.
    always_ff @(posedge request_clock) begin
        command_address <= hwdata[9:0];
        if (command_type == COEFFICIENT) begin
            command_data[63:0] <= {staging[COEF_HIGH], staging[COEF_LOW]};
        end else begin
            command_data[63:0] <= {staging[PROFILE_0 + 1], staging[PROFILE_0]};
        end
        command_data[127:64] <= {staging[PROFILE_0 + 3], staging[PROFILE_0 + 2]};
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    assign status = {20'd0, run_word_sync, 2'd0, !window, hop_overrun_sync, fraction_error_sync};

    always_comb begin
        hrdata = '0;
        if (read_valid) begin
            case (read_index)
                ID: begin
                    hrdata = ID_VALUE;
                end
                CTRL: begin
                    hrdata = {28'd0, run_bits};
                end
                STATUS: begin
                    hrdata = status;
                end
                COEF_LO: begin
                    hrdata = staging[COEF_LOW];
                end
                COEF_HI: begin
                    hrdata = staging[COEF_HIGH];
                end
                PROF_W0: begin
                    hrdata = staging[PROFILE_0];
                end
                PROF_W1: begin
                    hrdata = staging[PROFILE_0 + 1];
                end
                PROF_W2: begin
                    hrdata = staging[PROFILE_0 + 2];
                end
                PROF_W3: begin
                    hrdata = staging[PROFILE_0 + 3];
                end
                default: begin
                    hrdata = '0;
                end
            endcase
        end
    end

endmodule
