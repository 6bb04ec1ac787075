// ============================================================================
// dds_top_tb.sv : self-checking testbench of the DDS top level
// ============================================================================

`timescale 1ns/1ps

module dds_top_tb;

    import dds_top_tb_pkg::*;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam logic [31:0] ID_VALUE = 32'h4444_5331;

    localparam logic [15:0] ADDR_ID       = 16'h0000;
    localparam logic [15:0] ADDR_CTRL     = 16'h0004;
    localparam logic [15:0] ADDR_STATUS   = 16'h0008;
    localparam logic [15:0] ADDR_COEF_LO  = 16'h0010;
    localparam logic [15:0] ADDR_COEF_HI  = 16'h0014;
    localparam logic [15:0] ADDR_COEF_CMD = 16'h0018;
    localparam logic [15:0] ADDR_PROF_W0  = 16'h0020;
    localparam logic [15:0] ADDR_PROF_W1  = 16'h0024;
    localparam logic [15:0] ADDR_PROF_W2  = 16'h0028;
    localparam logic [15:0] ADDR_PROF_W3  = 16'h002C;
    localparam logic [15:0] ADDR_PROF_CMD = 16'h0030;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_BUSY   = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;

    localparam int  HOP_LATENCY     = 18;
    localparam int  HOP_CONFIRM     = 4;
    localparam int  CORE_RESET_MIN  = 160;
    localparam int  FABRIC_RESET_MIN = 8;
    localparam int  DRAIN_CYCLES    = 128;
    localparam int  FIRST_HOP_AFTER = 6;
    localparam int  STOP_BOUND      = 22;
    localparam int  COMMAND_WAITS   = 16;
    localparam int  STATUS_FABRIC_LAG = 3;
    localparam int  READY_EDGE      = 5;
    localparam int  FABRIC_SWEEP    = 36;
    localparam int  OUTPUTS_ZERO_EDGE = 4;
    localparam int  ACK_CLEAR_LOW   = 2;
    localparam int  ACK_CLEAR_HIGH  = 3;
    localparam longint NEVER        = 64'sd1 << 60;

    localparam int WINDOW_CLOSED    = 0;
    localparam int WINDOW_OPEN      = 1;
    localparam int WINDOW_UNCERTAIN = 2;

    // ========================================================================
    // Ports
    // ========================================================================
    logic         core_clk        = 1'b0;
    logic         fabric_clk      = 1'b0;
    logic         core_rst_n      = 1'b0;
    logic         ahb_hresetn     = 1'b0;
    logic         hop_strobe      = 1'b0;
    logic [7:0]   hop_profile     = '0;
    logic         hop_phase_reset = 1'b0;
    wire          hop_ack;
    logic         ahb_hsel        = 1'b0;
    logic [15:0]  ahb_haddr       = '0;
    logic [1:0]   ahb_htrans      = TRANS_IDLE;
    logic         ahb_hwrite      = 1'b0;
    logic [2:0]   ahb_hsize       = 3'd2;
    logic [31:0]  ahb_hwdata      = '0;
    wire          ahb_hready;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [255:0] mix0_data, mix1_data, mix2_data, mix3_data;
    wire          mix0_valid, mix1_valid, mix2_valid, mix3_valid;
    logic         scan_en         = 1'b0;
    logic [71:0]  scan_in         = '0;
    wire  [71:0]  scan_out;

    logic         foreign_phase   = 1'b0;
    logic         foreign_ready   = 1'b1;

    // The bench is the only master, so HREADY is the slave's own HREADYOUT
    // except while a foreign slave's data phase is simulated.
    assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

    dds_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .hop_strobe      (hop_strobe),
        .hop_profile     (hop_profile),
        .hop_phase_reset (hop_phase_reset),
        .hop_ack         (hop_ack),
        .fabric_clk      (fabric_clk),
        .ahb_hresetn     (ahb_hresetn),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .mix0_data       (mix0_data),
        .mix0_valid      (mix0_valid),
        .mix1_data       (mix1_data),
        .mix1_valid      (mix1_valid),
        .mix2_data       (mix2_data),
        .mix2_valid      (mix2_valid),
        .mix3_data       (mix3_data),
        .mix3_valid      (mix3_valid),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Run settings and clocks
    // ========================================================================
    string  test_name      = "workload";
    int     seed           = 1;
    real    core_period    = 0.909;
    real    fabric_period  = 4.0;
    real    fabric_stretch = 0.0;
    bit     load_holds_phase = 0;
    bit     random_table   = 0;
    bit     verbose        = 0;
    Random  rng;

    int     errors         = 0;

    longint core_cycle     = 0;
    longint fabric_cycle   = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("fabric_ns=%f", fabric_period));
        load_holds_phase = $test$plusargs("load_holds_phase");
        random_table     = $test$plusargs("random_table");
        verbose          = $test$plusargs("verbose");
        rng = new(longint'(seed) * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name[0]));
    end

    initial begin
        real high, low;
        #0;
        high = $floor(core_period * 500.0) / 1000.0;
        low  = core_period - high;
        forever begin
            #(low)  core_clk = 1'b1;
            #(high) core_clk = 1'b0;
        end
    end

    initial begin
        #(1.237);
        forever begin
            #(fabric_period / 2.0) fabric_clk = 1'b1;
            #(fabric_period / 2.0 + fabric_stretch) fabric_clk = 1'b0;
            fabric_stretch = 0.0;
        end
    end

    function automatic longint fabric_in_core(real fabric_cycles);
        return longint'($ceil(fabric_cycles * fabric_period / core_period)) + 1;
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================
    function automatic void fail(input string message);
        errors++;
        $display("ERROR at %0t ps, core cycle %0d, fabric cycle %0d: %s", $time, core_cycle, fabric_cycle, message);
        if (errors >= 12) begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
            $finish;
        end
    endfunction

    function automatic void note(input string message);
        $display("[%0d] %s", core_cycle, message);
    endfunction

    // ========================================================================
    // Reference state
    // ========================================================================
    channel_t    model [CHANNELS];
    logic [63:0] table_word  [128];
    bit          table_known [128];
    int          table_doubt = -1;
    logic [63:0] table_doubt_word;
    int          table_new_seen = 0;
    int          table_old_seen = 0;

    profile_t    profile_value   [CHANNELS][256];
    bit          profile_known   [CHANNELS][256];
    bit          profile_pending [CHANNELS][256];
    profile_t    profile_new     [CHANNELS][256];
    bit          profile_aborted [CHANNELS][256];

    // fabric registers
    logic [31:0] coef_lo = '0, coef_hi = '0;
    logic [31:0] prof_word [4];
    logic [3:0]  ctrl_value = '0;
    logic [3:0]  ctrl_other = '0;
    longint      ctrl_other_until = 0;
    logic [3:0]  run_software = '0;

    // STATUS, bit by bit: the settled value and earlier values still allowed
    typedef struct {
        bit     value;
        longint expiry;
    } past_t;
    bit     status_now  [32];
    past_t  status_past [32][$];
    longint status_free_until [32];

    // core reset and fabric reset bookkeeping, in core cycles
    longint reset_assert_edge   = -1;
    longint reset_release_edge  = -1;
    longint ready_seen_edge     = -1;
    longint fabric_low_core_edge = -1;
    int     fabric_stop_id      = -1;
    longint fabric_release_core = -1;
    bit     core_pin_before     = 1'b1;
    bit     fabric_pin_before   = 1'b1;
    bit     outputs_checked     = 1'b0;

    // pin changes against clock edges, for the window and hop acceptance
    realtime core_edge_at       = -1.0;
    realtime fabric_edge_at     = -1.0;
    realtime core_fell_at       = 0.0;
    realtime ready_rise_at      = -1.0;
    longint  fall_fabric_edge   = 0;
    longint  ready_fabric_edge  = -1;
    longint  release_fabric_edge = -1;
    bit      fall_race          = 0;
    bit      ready_race         = 0;
    bit      assert_race        = 0;
    longint  command_end_fabric = -100;

    // The internal reset is low after core edge t when the pin was
    // registered low at edges t - 2 and t - 130.
    typedef struct {
        longint fall;
        longint rise;
    } internal_t;
    bit        pin_history [256];
    bit        internal_low = 0;
    internal_t internal_resets [$];

    // ========================================================================
    // STATUS expectation
    // ========================================================================
    function automatic void status_set(int position, bit value, longint expiry);
        if (status_now[position] != value) begin
            past_t past;
            past.value = status_now[position];
            past.expiry = expiry;
            status_past[position].push_back(past);
            status_now[position] = value;
        end
    endfunction

    function automatic void status_limit(int position, longint expiry);
        foreach (status_past[position][i])
            if (status_past[position][i].expiry > expiry) status_past[position][i].expiry = expiry;
    endfunction

    function automatic bit status_allows(int position, bit value, longint when);
        if (when < status_free_until[position]) return 1;
        if (value == status_now[position]) return 1;
        foreach (status_past[position][i])
            if (status_past[position][i].value == value && status_past[position][i].expiry > when) return 1;
        return 0;
    endfunction

    function automatic longint status_lag();
        return fabric_in_core(STATUS_FABRIC_LAG + 1) + 8;
    endfunction

    // ========================================================================
    // Run word seen at the outputs
    // ========================================================================
    typedef struct {
        int          id;
        logic [3:0]  word;
        longint      deadline;
        bit          optional;
    } run_change_t;

    logic [3:0]   run_current      = '0;
    run_change_t  run_pending [$];
    longint       stopped_since    = 0;
    longint       run_applied_at [int];
    int           run_change_id    = 0;
    longint       fabric_stop_max  = 0;

    function automatic int run_request(logic [3:0] word, longint deadline, bit optional);
        run_change_t change;
        run_change_id++;
        change.id       = run_change_id;
        change.word     = word;
        change.deadline = deadline;
        change.optional = optional;
        run_pending.push_back(change);
        return change.id;
    endfunction

    function automatic void run_request_deadline(int id, longint deadline);
        foreach (run_pending[i])
            if (run_pending[i].id == id) run_pending[i].deadline = deadline;
    endfunction

    function automatic void run_request_drop(int id);
        for (int i = 0; i < run_pending.size(); i++)
            if (run_pending[i].id == id) begin
                run_pending.delete(i);
                return;
            end
    endfunction

    function automatic void run_request_optional(int id);
        foreach (run_pending[i])
            if (run_pending[i].id == id) begin
                run_pending[i].optional = 1;
                run_pending[i].deadline = NEVER;
            end
    endfunction

    // ========================================================================
    // Hops
    // ========================================================================
    typedef struct {
        longint      at_edge;
        logic [7:0]  index;
        bit          phase_reset;
        bit          maybe;
        bit          measure;
        bit          snapped;
        logic [CHANNELS-1:0] two;
        profile_t    choice0 [CHANNELS];
        profile_t    choice1 [CHANNELS];
        logic [31:0] new_pairs [CHANNELS][LANES][HOP_CONFIRM];
        channel_t    old_model [CHANNELS];
        int          found [CHANNELS][LANES];
        int          confirmed [CHANNELS][LANES];
        int          strayed [CHANNELS][LANES];
        int          twin [CHANNELS][LANES];
    } hop_t;

    typedef struct {
        logic [7:0] index;
        bit         phase_reset;
        bit         measure;
    } strobe_t;

    hop_t     hops [$];
    strobe_t  hop_plan [longint];
    bit       hop_plan_measure [longint];
    longint   last_accepted_edge = -10;
    int       hops_accepted   = 0;
    int       hops_ignored    = 0;
    int       overrun_strobes = 0;
    int       acks_seen       = 0;
    bit       overrun_predicted = 0;
    bit       fault_predicted [CHANNELS];
    int       resolved_new    = 0;
    int       resolved_old    = 0;
    int       latency_max     = 0;
    int       latency_checked = 0;

    // background hops
    bit           hop_background   = 0;
    int           hop_gap_min      = 2;
    int           hop_gap_max      = 12;
    int           hop_reset_percent = 20;
    longint       hop_next_edge    = 0;
    logic [7:0]   hop_indices [$];
    int           hop_prefer       = -1;
    bit           hop_allow_pending = 0;
    int           hop_after_fabric_release = -1;

    // throughput
    bit      count_pairs  = 0;
    longint pair_first [CHANNELS];
    longint pair_last  [CHANNELS];
    longint pair_count [CHANNELS];

    // ========================================================================
    // Sample computation
    // ========================================================================
    function automatic logic [31:0] lane_pair(logic [47:0] phi, output bit unknown);
        logic [6:0] segment_sin, segment_cos;
        segment_sin = sine_segment(phi, 1'b0);
        segment_cos = sine_segment(phi, 1'b1);
        unknown = !table_known[segment_sin] || !table_known[segment_cos];
        return pair_sample(phi, table_word[segment_sin], table_word[segment_cos]);
    endfunction

    function automatic logic [255:0] channel_bus(channel_t channel, output bit unknown);
        logic [255:0] bus;
        bit           lane_unknown;
        bus     = '0;
        unknown = 0;
        if (channel.run) begin
            for (int k = 0; k < LANES; k++) begin
                bus[32*k +: 32] = lane_pair(channel.phase + channel.offset[k], lane_unknown);
                unknown |= lane_unknown;
            end
        end
        return bus;
    endfunction

    function automatic profile_t profile_of(logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
        return profile_t'({w3, w2, w1, w0});
    endfunction

    // ========================================================================
    // Core side: strobes, model and output checks
    // ========================================================================
    logic [255:0] seen_data [CHANNELS];
    logic [3:0]   seen_valid;
    bit           zero_latched = 0;

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        core_edge_at = $realtime;
        if (core_fell_at == $realtime) assert_race = 1;
        if (core_rst_n && reset_release_edge >= 0 && core_cycle == reset_release_edge + READY_EDGE) begin
            ready_rise_at     = $realtime;
            ready_race        = fabric_edge_at == $realtime;
            ready_fabric_edge = ready_race ? fabric_cycle : -1;
        end
        seen_data[0] = mix0_data;
        seen_data[1] = mix1_data;
        seen_data[2] = mix2_data;
        seen_data[3] = mix3_data;
        seen_valid   = {mix3_valid, mix2_valid, mix1_valid, mix0_valid};
        core_pins(core_cycle);
        register_strobe(core_cycle);
        snapshot_hops(core_cycle);
        if (outputs_checked) check_outputs(core_cycle);
        if (outputs_checked && scan_out !== '0) fail($sformatf("scan_out = %h in functional mode", scan_out));
        drive_hop(core_cycle);
    end

    // ------------------------------------------------------------------------
    // Reset pins as the core registers them
    // ------------------------------------------------------------------------
    function automatic void core_pins(longint n);
        if (!core_rst_n && core_pin_before) begin
            reset_assert_edge = n;
            for (int b = 0; b < 5; b++) status_set(b, 0, NEVER);
            for (int b = 8; b < 12; b++) status_set(b, 0, NEVER);
            // The window opens before the drain ends and STATUS follows
            // within three fabric cycles.
            status_set(5, 0, n + DRAIN_CYCLES + 3 + fabric_in_core(STATUS_FABRIC_LAG));
            ctrl_other       = ctrl_value;
            ctrl_other_until = n + DRAIN_CYCLES + 3 + fabric_in_core(1.0);
            ctrl_value       = '0;
            run_software     = '0;
        end
        if (core_rst_n && !core_pin_before) begin
            reset_release_edge = n;
            for (int b = 0; b < 5; b++) status_limit(b, n + 20);
            for (int b = 8; b < 12; b++) status_limit(b, n + 20);
            status_set(5, 1, NEVER);
            overrun_predicted = 0;
            for (int c = 0; c < CHANNELS; c++) fault_predicted[c] = 0;
        end
        core_pin_before = core_rst_n;

        pin_history[n % 256] = core_rst_n;
        if (n >= 130) begin
            bit low = !pin_history[(n - 2) % 256] && !pin_history[(n - 130) % 256];
            if (low && !internal_low) begin
                internal_t period;
                period.fall = n;
                period.rise = NEVER;
                internal_resets.push_back(period);
            end
            if (!low && internal_low && internal_resets.size()) internal_resets[$].rise = n;
            internal_low = low;
        end

        if (!ahb_hresetn && fabric_pin_before) begin
            fabric_low_core_edge = n;
            if (outputs_checked) fabric_stop_id = run_request('0, n + STOP_BOUND, 0);
            for (int b = 8; b < 12; b++) status_set(b, 0, n + STOP_BOUND + status_lag());
        end
        fabric_pin_before = ahb_hresetn;
    endfunction

    // ------------------------------------------------------------------------
    // Hop acceptance
    // ------------------------------------------------------------------------
    function automatic void register_strobe(longint n);
        hop_t hop;
        bit   maybe;
        if (hop_strobe !== 1'b1) return;
        maybe = 0;
        // Core ready falls two edges after the pin is registered low, so a
        // strobe at the third edge is dropped.
        if (!core_rst_n) begin
            if (n - reset_assert_edge <= 1 || (n - reset_assert_edge == 2 && !assert_race)) maybe = 0;
            else if (n - reset_assert_edge <= 3 && assert_race) maybe = 1;
            else begin
                hops_ignored++;
                return;
            end
        end else if (reset_release_edge >= 0 && n < reset_release_edge + FIRST_HOP_AFTER) begin
            hops_ignored++;
            return;
        end else if (last_accepted_edge == n - 1) begin
            overrun_strobes++;
            if (!overrun_predicted) status_set(4, 1, n + status_lag());
            overrun_predicted = 1;
            return;
        end

        hop.at_edge     = n;
        hop.index       = hop_profile;
        hop.phase_reset = hop_phase_reset;
        hop.maybe       = maybe;
        hop.measure     = 0;
        if (hop_plan_measure.exists(n)) begin
            hop.measure = 1;
            hop_plan_measure.delete(n);
        end
        hop.snapped     = 0;
        hop.two         = '0;
        for (int c = 0; c < CHANNELS; c++)
            for (int k = 0; k < LANES; k++) begin
                hop.found[c][k]     = -1;
                hop.confirmed[c][k] = 0;
                hop.strayed[c][k]   = -1;
                hop.twin[c][k]      = -1;
            end
        hops.push_back(hop);
        if (!maybe) begin
            last_accepted_edge = n;
            hops_accepted++;
        end
    endfunction

    // The profile SRAM is read at H + 3, so pending writes are judged there.
    function automatic void snapshot_hops(longint n);
        foreach (hops[i]) begin
            if (!hops[i].snapped && hops[i].at_edge + 3 == n) begin
                for (int c = 0; c < CHANNELS; c++) begin
                    logic [7:0] index = hops[i].index;
                    if (!profile_known[c][index])
                        fail($sformatf("bench: hop at %0d reads unwritten profile %0d of channel %0d", hops[i].at_edge, index, c));
                    hops[i].choice0[c] = profile_value[c][index];
                    hops[i].choice1[c] = profile_new[c][index];
                    hops[i].two[c]     = profile_pending[c][index] || profile_aborted[c][index];
                    if (hops[i].two[c] && !hops[i].maybe
                        && fraction_faulty(hops[i].choice0[c]) != fraction_faulty(hops[i].choice1[c]))
                        status_free_until[c] = NEVER;
                    if (!hops[i].maybe && !hops[i].two[c] && fraction_faulty(hops[i].choice0[c]) && !fault_predicted[c]) begin
                        fault_predicted[c] = 1;
                        status_set(c, 1, n + 2 + status_lag());
                    end
                    if (hops[i].measure) begin
                        channel_t trial;
                        bit unknown;
                        channel_clear(trial);
                        trial = channel_edge(trial, 1'b1, hops[i].choice0[c], 1'b1, 1'b1, 1'b0);
                        for (int j = 0; j < HOP_CONFIRM; j++) begin
                            for (int k = 0; k < LANES; k++)
                                hops[i].new_pairs[c][k][j] = lane_pair(trial.phase + trial.offset[k], unknown);
                            trial = channel_edge(trial, 1'b0, hops[i].choice0[c], 1'b0, 1'b1, load_holds_phase);
                        end
                    end
                end
                hops[i].snapped = 1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Output check, one core cycle behind the edge that launched the outputs
    // ------------------------------------------------------------------------
    function automatic void check_outputs(longint n);
        longint      launch = n - 1;
        longint      m      = n - 13;
        bit          reset_span;
        bit          all_zero;
        bit          ack_expected;
        logic [3:0]  valid_next;

        all_zero = seen_valid == '0 && hop_ack == 1'b0;
        for (int c = 0; c < CHANNELS; c++) if (seen_data[c] != '0) all_zero = 0;

        // The outputs follow the model until the edge after the partitions'
        // reset and are zero from there until the model's own reset, two
        // edges before the internal release. An assertion in the time step
        // of a core edge moves the first zero edge by one either way.
        reset_span = 0;
        foreach (internal_resets[i]) begin
            if (launch >= internal_resets[i].fall + OUTPUTS_ZERO_EDGE - assert_race && launch < internal_resets[i].rise + 10)
                reset_span = 1;
            if (assert_race && launch - internal_resets[i].fall inside {OUTPUTS_ZERO_EDGE - 1, OUTPUTS_ZERO_EDGE})
                reset_span = all_zero;
        end
        zero_latched = reset_span;

        // run word from the valid bits
        if (zero_latched) begin
            valid_next = '0;
            run_current = '0;
        end else begin
            if (seen_valid != run_current) begin
                int match = -1;
                for (int i = 0; i < run_pending.size(); i++) begin
                    if (run_pending[i].word == seen_valid) begin
                        match = i;
                        break;
                    end
                    if (!run_pending[i].optional && run_pending[i].word != run_current) break;
                end
                if (match < 0) begin
                    fail($sformatf("mixC_valid = %b, expected %b%s", seen_valid, run_current,
                                   run_pending.size() ? $sformatf(" or a pending run word %b", run_pending[0].word) : ""));
                end else begin
                    for (int i = 0; i < match; i++) void'(run_pending.pop_front());
                    run_applied_at[run_pending[0].id] = launch;
                    void'(run_pending.pop_front());
                end
                run_current = seen_valid;
                if (run_current == '0) stopped_since = launch;
            end
            while (run_pending.size() && launch > run_pending[0].deadline) begin
                if (run_pending[0].word != run_current && !run_pending[0].optional)
                    fail($sformatf("run word %b not applied by core cycle %0d", run_pending[0].word, run_pending[0].deadline));
                void'(run_pending.pop_front());
            end
            valid_next = run_current;
        end

        // model edge m
        while (internal_resets.size() > 1 && internal_resets[0].rise + 40 < launch) void'(internal_resets.pop_front());
        if (internal_cleared(m)) begin
            for (int c = 0; c < CHANNELS; c++) channel_clear(model[c]);
            run_current   = '0;
            stopped_since = m + 30;
            run_pending.delete();
        end
        advance_model(m, launch, valid_next);

        // outputs launched at m + 12
        if (zero_latched) begin
            if (!all_zero) fail("outputs must stay zero while the core is in reset");
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                bit unknown;
                logic [255:0] expected = channel_bus(model[c], unknown);
                if (table_doubt >= 0) resolve_table(c, expected);
                if (unknown) fail($sformatf("bench: channel %0d reads a table entry that was never written", c));
                if (seen_data[c] !== expected) report_data(c, expected, seen_data[c]);
            end
            ack_expected = 0;
            foreach (hops[i]) if (hops[i].at_edge + HOP_LATENCY - 1 == launch && !hops[i].maybe && !hop_lost(hops[i].at_edge)) ack_expected = 1;
            foreach (hops[i]) if (hops[i].at_edge + HOP_LATENCY - 1 == launch && hops[i].maybe && hop_ack) ack_expected = 1;
            if (hop_ack !== ack_expected)
                fail($sformatf("hop_ack = %b, expected %b", hop_ack, ack_expected));
            if (hop_ack === 1'b1) acks_seen++;
        end

        measure_latency(launch);

        if (count_pairs)
            for (int c = 0; c < CHANNELS; c++)
                if (seen_valid[c]) begin
                    if (pair_first[c] < 0) pair_first[c] = launch;
                    pair_last[c]  = launch;
                    pair_count[c] += LANES;
                end

        while (hops.size() && hops[0].at_edge + HOP_LATENCY + 14 < launch) void'(hops.pop_front());
    endfunction

    function automatic bit internal_cleared(longint m);
        foreach (internal_resets[i]) if (internal_resets[i].rise != NEVER && m == internal_resets[i].rise - 2) return 1;
        return 0;
    endfunction

    // The hop logic is reset at the edges from three after the internal
    // reset falls to two after it rises, which drops the acknowledge of a
    // hop in flight. The load is dropped when it reaches a partition in
    // reset, which is held from two edges after the fall.
    function automatic bit hop_lost(longint at_edge);
        foreach (internal_resets[i])
            if (internal_resets[i].fall + 3 <= at_edge + HOP_LATENCY - 1 && internal_resets[i].rise + 2 >= at_edge + 1) return 1;
        return 0;
    endfunction

    function automatic bit load_lost(longint at_edge);
        foreach (internal_resets[i])
            if (internal_resets[i].fall - 2 <= at_edge && internal_resets[i].rise + 2 >= at_edge + 1) return 1;
        return 0;
    endfunction

    function automatic void report_data(int c, logic [255:0] expected, logic [255:0] got);
        for (int k = 0; k < LANES; k++) begin
            if (expected[32*k +: 32] !== got[32*k +: 32]) begin
                fail($sformatf("mix%0d_data lane %0d: expected cos %h sin %h, got cos %h sin %h (phase %h, valid %b)",
                               c, k, expected[32*k +: 16], expected[32*k+16 +: 16], got[32*k +: 16], got[32*k+16 +: 16],
                               48'(model[c].phase + model[c].offset[k]), seen_valid[c]));
                return;
            end
        end
    endfunction

    // A bus that reads the entry in doubt tells the old word from the new.
    function automatic void resolve_table(int c, inout logic [255:0] expected);
        logic [63:0]  held = table_word[table_doubt];
        logic [255:0] other;
        bit           unknown;
        table_word[table_doubt] = table_doubt_word;
        other = channel_bus(model[c], unknown);
        table_word[table_doubt] = held;
        if (other == expected) return;
        if (seen_data[c] == other) begin
            table_word[table_doubt] = table_doubt_word;
            expected = other;
            table_new_seen++;
            table_doubt = -1;
        end else if (seen_data[c] == expected) begin
            table_old_seen++;
            table_doubt = -1;
        end
    endfunction

    // One accumulator edge, with the loads of hops registered at m - 5.
    function automatic void advance_model(longint m, longint launch, logic [3:0] valid_next);
        int        load_hop = -1;

        // old profile of each measured hop, run on as if the hop never loaded
        foreach (hops[i])
            if (hops[i].measure && hops[i].snapped && m >= hops[i].at_edge + 5)
                for (int c = 0; c < CHANNELS; c++)
                    hops[i].old_model[c] = channel_edge(m == hops[i].at_edge + 5 ? model[c] : hops[i].old_model[c],
                                                        1'b0, '0, 1'b0, valid_next[c], load_holds_phase);

        foreach (hops[i]) begin
            if (hops[i].at_edge + 5 == m && !load_lost(hops[i].at_edge)) begin
                if (!hops[i].maybe || hop_ack === 1'b1) load_hop = i;
                if (hops[i].maybe && hop_ack === 1'b1) begin
                    hops[i].maybe = 0;
                    last_accepted_edge = hops[i].at_edge;
                end
            end
        end

        for (int c = 0; c < CHANNELS; c++) begin
            if (load_hop < 0) begin
                model[c] = channel_edge(model[c], 1'b0, '0, 1'b0, valid_next[c], load_holds_phase);
            end else begin
                hop_t     hop = hops[load_hop];
                profile_t chosen = hop.choice0[c];
                if (hop.two[c]) begin
                    chosen = resolve(c, hop, valid_next[c]);
                    if (status_free_until[c] == NEVER) begin
                        status_free_until[c] = m + status_lag();
                        if (fraction_faulty(chosen)) fault_predicted[c] = 1;
                        status_now[c] = fault_predicted[c];
                        status_past[c].delete();
                    end
                end
                model[c] = channel_edge(model[c], 1'b1, chosen, hop.phase_reset, valid_next[c], load_holds_phase);
            end
        end
    endfunction

    // A hop that met a profile write in flight sees either word. The first
    // sample at the new profile tells which one the SRAM held.
    function automatic profile_t resolve(int c, hop_t hop, bit running);
        channel_t     trial0, trial1;
        logic [255:0] bus0, bus1;
        bit           unknown, match0, match1;
        logic [7:0]   index = hop.index;
        trial0 = channel_edge(model[c], 1'b1, hop.choice0[c], hop.phase_reset, running, load_holds_phase);
        trial1 = channel_edge(model[c], 1'b1, hop.choice1[c], hop.phase_reset, running, load_holds_phase);
        bus0   = channel_bus(trial0, unknown);
        bus1   = channel_bus(trial1, unknown);
        match0 = bus0 == seen_data[c];
        match1 = bus1 == seen_data[c];
        if (!running) begin
            if (hop.choice0[c] != hop.choice1[c])
                fail($sformatf("bench: hop to profile %0d of stopped channel %0d cannot tell the old word from the new", index, c));
            return hop.choice0[c];
        end
        if (match1 && !match0) resolved_new++;
        else if (match0 && !match1) resolved_old++;
        if (match1 && !match0) begin
            if (profile_pending[c][index] || profile_aborted[c][index]) begin
                if (profile_new[c][index] == hop.choice1[c]) begin
                    profile_value[c][index]   = hop.choice1[c];
                    profile_aborted[c][index] = 0;
                    if (!profile_pending[c][index]) profile_new[c][index] = hop.choice1[c];
                end
            end
            return hop.choice1[c];
        end
        if (!match1 && !match0)
            fail($sformatf("profile %0d of channel %0d holds neither the old nor the new word", index, c));
        else if (match0 && match1 && hop.choice0[c] != hop.choice1[c])
            fail($sformatf("bench: profiles of entry %0d, channel %0d, give the same first sample", index, c));
        return hop.choice0[c];
    endfunction

    // First sample of a phase-reset hop, found on every channel and lane.
    // The switch is the first sample that leaves the old profile's samples
    // and equals the new profile's first pair, and the next samples must
    // follow the new profile. A sample that equals both profiles is not
    // taken as the switch, because the old profile can give the new first
    // pair by chance.
    function automatic void measure_latency(longint launch);
        foreach (hops[i]) begin
            int follow = HOP_CONFIRM;
            if (!hops[i].measure || !hops[i].snapped || launch <= hops[i].at_edge) continue;
            if (i + 1 < hops.size() && hops[i + 1].at_edge - hops[i].at_edge < follow)
                follow = int'(hops[i + 1].at_edge - hops[i].at_edge);
            for (int c = 0; c < CHANNELS; c++) begin
                bit           unknown;
                logic [255:0] old_bus;
                if (!seen_valid[c]) continue;
                if (launch - 12 >= hops[i].at_edge + 5) old_bus = channel_bus(hops[i].old_model[c], unknown);
                else old_bus = channel_bus(model[c], unknown);
                for (int k = 0; k < LANES; k++) begin
                    logic [31:0] pair = seen_data[c][32*k +: 32];
                    int          after = int'(launch - hops[i].at_edge + 1);
                    if (hops[i].found[c][k] < 0) begin
                        if (pair == hops[i].new_pairs[c][k][0] && pair != old_bus[32*k +: 32]) begin
                            hops[i].found[c][k]     = after;
                            hops[i].confirmed[c][k] = 1;
                        end else if (pair != old_bus[32*k +: 32] && hops[i].strayed[c][k] < 0) begin
                            hops[i].strayed[c][k] = after;
                        end else if (pair == hops[i].new_pairs[c][k][0] && hops[i].twin[c][k] < 0) begin
                            hops[i].twin[c][k] = after;
                        end
                    end else if (hops[i].confirmed[c][k] > 0 && hops[i].confirmed[c][k] < follow) begin
                        if (pair == hops[i].new_pairs[c][k][hops[i].confirmed[c][k]]) hops[i].confirmed[c][k]++;
                        else hops[i].confirmed[c][k] = -after;
                    end
                end
            end
            if (launch == hops[i].at_edge + HOP_LATENCY + 12) begin
                for (int c = 0; c < CHANNELS; c++)
                    for (int k = 0; k < LANES; k++) begin
                        int found = hops[i].found[c][k];
                        if (found < 0)
                            fail($sformatf("hop at %0d: no switch to the new profile on channel %0d lane %0d%s", hops[i].at_edge, c, k,
                                           hops[i].strayed[c][k] < 0 ? ", only old-profile samples"
                                           : $sformatf(", which left the old profile's samples after %0d cycles", hops[i].strayed[c][k])));
                        else if (found != HOP_LATENCY)
                            fail($sformatf("hop at %0d: first sample on channel %0d lane %0d after %0d cycles, expected %0d",
                                           hops[i].at_edge, c, k, found, HOP_LATENCY));
                        if (found >= 0 && hops[i].strayed[c][k] >= 0)
                            fail($sformatf("hop at %0d: channel %0d lane %0d left the old profile's samples after %0d cycles, before the new first pair at %0d",
                                           hops[i].at_edge, c, k, hops[i].strayed[c][k], found));
                        if (found >= 0 && hops[i].confirmed[c][k] < 0)
                            fail($sformatf("hop at %0d: channel %0d lane %0d gave the new first pair after %0d cycles, but not the new profile's sample after %0d",
                                           hops[i].at_edge, c, k, found, -hops[i].confirmed[c][k]));
                        if (found < 0) continue;
                        if (hops[i].twin[c][k] >= 0)
                            note($sformatf("hop at %0d: channel %0d lane %0d gave the new first pair on the old profile after %0d cycles, and switched after %0d",
                                           hops[i].at_edge, c, k, hops[i].twin[c][k], found));
                        if (found > latency_max) latency_max = found;
                        latency_checked++;
                    end
                hops[i].measure = 0;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Hop stimulus for the next edge
    // ------------------------------------------------------------------------
    function automatic bit index_pending(logic [7:0] index);
        for (int c = 0; c < CHANNELS; c++)
            if (profile_pending[c][index] || profile_aborted[c][index] || !profile_known[c][index]) return 1;
        return 0;
    endfunction

    function automatic void drive_hop(longint n);
        longint  next = n + 1;
        bit      strobe = 0;
        strobe_t plan;

        if (hop_plan.exists(next)) begin
            plan   = hop_plan[next];
            strobe = 1;
            hop_plan.delete(next);
        end else if (hop_after_fabric_release >= 0 && fabric_release_at > $realtime
                     && fabric_release_at <= $realtime + core_period) begin
            // first core edge after the fabric reset ends
            plan.index              = 8'(hop_after_fabric_release);
            plan.phase_reset        = 1'b0;
            plan.measure            = 0;
            strobe                  = 1;
            hop_after_fabric_release = -1;
        end else if (hop_background && next >= hop_next_edge && hop_indices.size() > 0
                     && !hop_plan.exists(next + 1) && !hop_plan.exists(n)) begin
            for (int attempt = 0; attempt < 8 && !strobe; attempt++) begin
                if (hop_prefer >= 0) plan.index = 8'(hop_prefer);
                else plan.index = hop_indices[rng.below(hop_indices.size())];
                if (hop_allow_pending ? !all_known(plan.index) : index_pending(plan.index)) begin
                    if (hop_prefer >= 0) break;
                    continue;
                end
                strobe = 1;
            end
            if (strobe) begin
                hop_prefer        = -1;
                plan.phase_reset  = rng.below(100) < hop_reset_percent;
                plan.measure      = 0;
                hop_next_edge     = next + rng.range(hop_gap_min, hop_gap_max);
            end
        end

        if (strobe) begin
            hop_strobe      <= 1'b1;
            hop_profile     <= plan.index;
            hop_phase_reset <= plan.phase_reset;
            if (plan.measure) hop_plan_measure[next] = 1;
        end else begin
            hop_strobe      <= 1'b0;
            hop_profile     <= 8'(rng.next());
            hop_phase_reset <= rng.below(2) == 1;
        end
    endfunction

    function automatic bit all_known(logic [7:0] index);
        for (int c = 0; c < CHANNELS; c++) if (!profile_known[c][index]) return 0;
        return 1;
    endfunction

    // ========================================================================
    // AHB master
    // ========================================================================
    typedef struct {
        int          id;
        bit          select;
        logic [1:0]  trans;
        bit          write;
        logic [15:0] address;
        logic [2:0]  size;
        logic [31:0] data;
        int          foreign_waits;
    } request_t;

    typedef struct {
        bit          done;
        bit          aborted;
        bit          error;
        logic [31:0] read_data;
        int          waits;
        longint      start_core;
        longint      start_fabric;
        longint      end_core;
        int          run_id;
        logic [63:0] table_word;
    } result_t;

    request_t ahb_queue [$];
    result_t  ahb_result [int];
    int       ahb_next_id = 0;

    bit       address_busy = 0;
    request_t address_request;
    bit       data_busy = 0;
    request_t data_request;
    int       data_waits = 0;
    bit       data_error_first = 0;
    int       foreign_left = 0;
    int       fabric_low_edges = 0;
    bit       fabric_release_wanted = 0;
    int       fabric_release_after = FABRIC_RESET_MIN;
    int       command_waits_max = 0;
    int       prof_waits_max = 0;

    request_t release_posts [$];
    realtime  core_release_at   = -1.0;
    realtime  fabric_release_at = -1.0;

    function automatic int ahb_post(bit write, logic [15:0] address, logic [31:0] data,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = TRANS_NONSEQ,
                                    bit select = 1'b1, int foreign_waits = 0);
        request_t request;
        result_t  result;
        ahb_next_id++;
        request.id            = ahb_next_id;
        request.select        = select;
        request.trans         = trans;
        request.write         = write;
        request.address       = address;
        request.size          = size;
        request.data          = data;
        request.foreign_waits = foreign_waits;
        ahb_queue.push_back(request);
        result.done       = 0;
        result.aborted    = 0;
        result.error      = 0;
        result.read_data  = '0;
        result.waits      = 0;
        result.start_core = -1;
        result.start_fabric = -1;
        result.end_core   = -1;
        result.run_id     = 0;
        result.table_word = '0;
        ahb_result[request.id] = result;
        return request.id;
    endfunction

    function automatic int release_post(bit write, logic [15:0] address, logic [31:0] data);
        int id = ahb_post(write, address, data);
        release_posts.push_back(ahb_queue.pop_back());
        return id;
    endfunction

    task automatic ahb_wait(int id);
        while (!ahb_result[id].done) @(posedge fabric_clk);
    endtask

    task automatic ahb_idle();
        while (ahb_queue.size() || address_busy || data_busy) @(posedge fabric_clk);
    endtask

    task automatic ahb_write(logic [15:0] address, logic [31:0] data);
        int id = ahb_post(1'b1, address, data);
        ahb_wait(id);
    endtask

    task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
        int id = ahb_post(1'b0, address, '0);
        ahb_wait(id);
        data = ahb_result[id].read_data;
    endtask

    always @(posedge fabric_clk) begin
        fabric_cycle = fabric_cycle + 1;
        fabric_edge_at = $realtime;
        if (fall_fabric_edge < 0 && $realtime >= core_fell_at) begin
            fall_fabric_edge = fabric_cycle;
            fall_race        = $realtime == core_fell_at;
        end
        if (ready_rise_at >= 0.0 && ready_fabric_edge < 0 && $realtime >= ready_rise_at) begin
            ready_fabric_edge = fabric_cycle;
            ready_race        = $realtime == ready_rise_at;
        end
        ahb_edge();
    end

    always @(negedge core_rst_n) begin
        core_fell_at      = $realtime;
        fall_race         = fabric_edge_at == $realtime;
        fall_fabric_edge  = fall_race ? fabric_cycle : -1;
        assert_race       = core_edge_at == $realtime;
        ready_rise_at     = -1.0;
        ready_fabric_edge = -1;
        ready_race        = 0;
    end

    always @(posedge core_rst_n)
        if (core_edge_at == $realtime) fail("bench: core_rst_n released in the time step of a core edge");

    function automatic void ahb_abort_all();
        if (data_busy && data_request.select) abort_transfer(data_request);
        if (address_busy) abort_transfer(address_request);
        data_busy        = 0;
        address_busy     = 0;
        data_error_first = 0;
        data_waits       = 0;
        foreign_phase   <= 1'b0;
        foreign_ready   <= 1'b1;
    endfunction

    function automatic void ahb_drive_idle();
        ahb_hsel   <= 1'b0;
        ahb_htrans <= TRANS_IDLE;
        ahb_hwrite <= 1'b0;
        ahb_haddr  <= 16'(rng.next());
        ahb_hsize  <= 3'(rng.next());
    endfunction

    function automatic void ahb_edge();
        bit          ready  = ahb_hready;
        bit          slave_ready = ahb_hreadyout;
        bit          response = ahb_hresp;
        logic [31:0] read_data = ahb_hrdata;
        bit          released = 0;

        // fabric reset
        if (!ahb_hresetn) begin
            fabric_low_edges++;
            ahb_abort_all();
            if (fabric_low_edges >= 4 && (slave_ready !== 1'b1 || response !== 1'b0))
                fail($sformatf("in fabric reset: hreadyout = %b, hresp = %b", slave_ready, response));
            if (fabric_release_wanted && fabric_low_edges + 1 == fabric_release_after)
                fabric_release_at = $realtime + fabric_period;
            if (fabric_release_wanted && fabric_low_edges >= fabric_release_after) begin
                ahb_hresetn <= 1'b1;
                fabric_release_wanted = 0;
                fabric_release_core   = core_cycle;
                release_fabric_edge   = fabric_cycle;
                fabric_registers_reset();
                released = 1;
            end else begin
                ahb_drive_idle();
                return;
            end
        end else begin
            fabric_low_edges = 0;
        end

        if (!released) begin
            // data phase
            if (data_busy && data_request.select
                && (data_request.trans == TRANS_NONSEQ || data_request.trans == TRANS_SEQ)) begin
                if (!slave_ready) begin
                    if (response) begin
                        if (data_error_first) fail("ERROR response: hreadyout low for a second cycle with hresp high");
                        data_error_first = 1;
                    end else begin
                        if (data_error_first) fail("ERROR response: hresp fell before the second cycle");
                        data_waits++;
                        if (data_waits == COMMAND_WAITS + 2)
                            fail($sformatf("transfer to %h: hreadyout low for %0d cycles", data_request.address, data_waits));
                        if (data_waits > 100) begin
                            $display("BENCH FAIL: the slave holds hreadyout low in test %s", test_name);
                            $finish;
                        end
                    end
                end else begin
                    if (response && !data_error_first) fail("ERROR response without its first cycle");
                    if (!response && data_error_first) fail("ERROR response ended with hresp low");
                    complete_transfer(data_request, response, read_data, data_waits);
                    data_busy        = 0;
                    data_error_first = 0;
                    data_waits       = 0;
                end
            end else begin
                if (slave_ready !== 1'b1 || response !== 1'b0)
                    fail($sformatf("no transfer in data phase: hreadyout = %b, hresp = %b", slave_ready, response));
                if (data_busy && data_request.select) begin
                    complete_transfer(data_request, 1'b0, read_data, 0);
                    data_busy = 0;
                end else if (data_busy && ready) begin
                    data_busy = 0;
                end
            end

            // foreign slave wait states
            if (data_busy && !data_request.select) begin
                if (foreign_left > 0) foreign_left--;
                foreign_ready <= foreign_left == 0;
            end else begin
                foreign_phase <= 1'b0;
                foreign_ready <= 1'b1;
            end
        end

        // Transfers held for a core release take the address phase that the
        // slave samples at the first fabric edge after it.
        if (release_posts.size() && !core_rst_n && core_release_at > $realtime
            && core_release_at < $realtime + fabric_period) begin
            while (release_posts.size()) ahb_queue.push_front(release_posts.pop_back());
        end

        // address phase
        if (ready || released || !address_busy) begin
            if (address_busy && !released) begin
                data_request     = address_request;
                data_busy        = 1;
                data_waits       = 0;
                data_error_first = 0;
                start_transfer(data_request);
                if (!data_request.select && data_request.trans == TRANS_NONSEQ) begin
                    foreign_left   = data_request.foreign_waits;
                    foreign_phase <= 1'b1;
                    foreign_ready <= data_request.foreign_waits == 0;
                end else if (!data_request.select) begin
                    data_busy = 0;
                end
                ahb_hwdata <= data_request.write ? data_request.data : 32'(rng.next());
            end else if (!data_busy) begin
                ahb_hwdata <= 32'(rng.next());
            end
            address_busy = 0;
            if (ahb_queue.size()) begin
                address_request = ahb_queue.pop_front();
                address_busy    = 1;
                ahb_hsel   <= address_request.select;
                ahb_htrans <= address_request.trans;
                ahb_hwrite <= address_request.write;
                ahb_haddr  <= address_request.address;
                ahb_hsize  <= address_request.size;
            end else begin
                ahb_drive_idle();
            end
        end
    endfunction

    // Drops the master's outputs at once, as a master with an asynchronous
    // reset does, then lets the driver hold the pin for the given edges.
    task automatic fabric_reset_pulse(real delay_ns, int low_edges);
        @(posedge fabric_clk);
        #(delay_ns);
        fabric_reset_now(low_edges);
    endtask

    task automatic fabric_reset_now(int low_edges);
        ahb_hresetn = 1'b0;
        ahb_hsel    = 1'b0;
        ahb_htrans  = TRANS_IDLE;
        fabric_release_after  = low_edges;
        fabric_release_wanted = 1;
        wait (ahb_hresetn === 1'b1);
    endtask

    // ========================================================================
    // Register model of the slave
    // ========================================================================
    function automatic void fabric_registers_reset();
        coef_lo = '0;
        coef_hi = '0;
        for (int w = 0; w < 4; w++) prof_word[w] = '0;
        ctrl_value       = '0;
        ctrl_other_until = 0;
        run_software     = '0;
        for (int b = 0; b < 32; b++)
            if (status_now[b]) begin
                past_t past;
                past.value = 0;
                past.expiry = core_cycle + status_lag();
                status_past[b].push_back(past);
            end
    endfunction

    function automatic bit command_register(logic [15:0] address);
        return address == ADDR_CTRL || address == ADDR_COEF_CMD || address == ADDR_PROF_CMD;
    endfunction

    function automatic bit mapped(logic [15:0] address);
        case (address)
            ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_COEF_LO, ADDR_COEF_HI, ADDR_COEF_CMD,
            ADDR_PROF_W0, ADDR_PROF_W1, ADDR_PROF_W2, ADDR_PROF_W3, ADDR_PROF_CMD: return 1;
            default: return 0;
        endcase
    endfunction

    function automatic bit decode_error(request_t request);
        if (request.size != 3'd2) return 1;
        if (request.address[1:0] != 2'b00) return 1;
        if (!mapped(request.address)) return 1;
        if (request.write && (request.address == ADDR_ID || request.address == ADDR_STATUS)) return 1;
        return 0;
    endfunction

    // The slave sees the window open before fabric edge X when X is at
    // least two edges past the first fabric edge after core_rst_n falls, and
    // closed again two edges past the first fabric edge after core ready
    // rises. A pin change in the time step of an edge may be taken at either
    // edge, so the boundary then moves by one.
    function automatic int window_before(longint sample);
        int opened;
        if (fall_fabric_edge < 0 || sample < fall_fabric_edge + 2) return WINDOW_CLOSED;
        opened = sample == fall_fabric_edge + 2 && fall_race ? WINDOW_UNCERTAIN : WINDOW_OPEN;
        if (ready_fabric_edge < 0 || sample < ready_fabric_edge + 2) return opened;
        if (sample == ready_fabric_edge + 2 && ready_race) return WINDOW_UNCERTAIN;
        return WINDOW_CLOSED;
    endfunction

    // A read is judged at its address phase. A write is judged there and
    // again where its request would rise, which waits for the acknowledge of
    // the previous command to fall.
    function automatic int command_window(request_t request, longint phase_edge);
        int     first = window_before(phase_edge);
        longint low   = phase_edge + 1;
        longint high  = phase_edge + 1;
        bit     any_open = 0, any_closed = 0;
        if (!request.write || first == WINDOW_OPEN) return first;
        if (command_end_fabric + ACK_CLEAR_LOW > low)  low  = command_end_fabric + ACK_CLEAR_LOW;
        if (command_end_fabric + ACK_CLEAR_HIGH > high) high = command_end_fabric + ACK_CLEAR_HIGH;
        for (longint sample = low; sample <= high; sample++) begin
            int state = window_before(sample);
            if (state != WINDOW_CLOSED) any_open = 1;
            if (state != WINDOW_OPEN) any_closed = 1;
        end
        if (!any_closed) return WINDOW_OPEN;
        if (!any_open && first == WINDOW_CLOSED) return WINDOW_CLOSED;
        return WINDOW_UNCERTAIN;
    endfunction

    function automatic void start_transfer(request_t request);
        ahb_result[request.id].start_core = core_cycle;
        ahb_result[request.id].start_fabric = fabric_cycle;
        if (!request.select || !(request.trans == TRANS_NONSEQ || request.trans == TRANS_SEQ)) return;
        if (decode_error(request) || !request.write) return;

        if (request.address == ADDR_CTRL) begin
            ahb_result[request.id].run_id = run_request(request.data[3:0], NEVER, 0);
            for (int b = 0; b < 4; b++) status_set(8 + b, request.data[b], NEVER);
        end
        if (request.address == ADDR_COEF_CMD) ahb_result[request.id].table_word = {coef_hi, coef_lo};
        if (request.address == ADDR_PROF_CMD) begin
            int         c     = request.data[9:8];
            logic [7:0] index = request.data[7:0];
            profile_pending[c][index] = 1;
            profile_new[c][index]     = profile_of(prof_word[0], prof_word[1], prof_word[2], prof_word[3]);
        end
    endfunction

    function automatic void abort_transfer(request_t request);
        ahb_result[request.id].done    = 1;
        ahb_result[request.id].aborted = 1;
        if (ahb_result[request.id].start_core < 0) return;
        if (!request.select || !(request.trans == TRANS_NONSEQ || request.trans == TRANS_SEQ)) return;
        if (decode_error(request) || !request.write) return;
        if (request.address == ADDR_CTRL) begin
            run_request_optional(ahb_result[request.id].run_id);
            for (int b = 8; b < 12; b++) status_free_until[b] = core_cycle + STOP_BOUND + status_lag();
        end
        if (request.address == ADDR_PROF_CMD) begin
            int         c     = request.data[9:8];
            logic [7:0] index = request.data[7:0];
            profile_pending[c][index] = 0;
            profile_aborted[c][index] = profile_new[c][index] != profile_value[c][index];
        end
        // A table write cut by a fabric reset leaves the old or the new word,
        // and the first sample that reads the entry tells which.
        if (request.address == ADDR_COEF_CMD) begin
            int segment = request.data[6:0];
            if (ahb_result[request.id].table_word != table_word[segment]) begin
                if (table_doubt >= 0 && table_doubt != segment)
                    fail("bench: a second table entry in doubt before the first was resolved");
                table_doubt      = segment;
                table_doubt_word = ahb_result[request.id].table_word;
            end
        end
    endfunction

    function automatic void expect_response(request_t request, bit error, int expected, string what);
        // expected: 0 OKAY, 1 ERROR, 2 either
        if (expected == 0 && error)
            fail($sformatf("%s at %h: ERROR, expected OKAY", what, request.address));
        if (expected == 1 && !error)
            fail($sformatf("%s at %h: OKAY, expected ERROR", what, request.address));
    endfunction

    function automatic void complete_transfer(request_t request, bit error, logic [31:0] read_data, int waits);
        longint start  = ahb_result[request.id].start_core;
        longint finish = core_cycle;
        int     window;
        ahb_result[request.id].done      = 1;
        ahb_result[request.id].error     = error;
        ahb_result[request.id].read_data = read_data;
        ahb_result[request.id].waits     = waits;
        ahb_result[request.id].end_core  = finish;
        if (verbose)
            $display("[%0d] ahb %s %h data %h %s, %0d waits, from %0d", finish, request.write ? "write" : "read ",
                     request.address, request.write ? request.data : read_data, error ? "ERROR" : "OKAY", waits, start);

        if (!request.select || !(request.trans == TRANS_NONSEQ || request.trans == TRANS_SEQ)) begin
            if (error || waits != 0) fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
            return;
        end
        if (waits > COMMAND_WAITS)
            fail($sformatf("transfer to %h held hreadyout low for %0d cycles", request.address, waits));

        if (decode_error(request)) begin
            expect_response(request, error, 1, "illegal transfer");
            return;
        end

        window = command_register(request.address) ? command_window(request, ahb_result[request.id].start_fabric) : WINDOW_CLOSED;
        if (verbose && command_register(request.address))
            $display("[%0d] window %0d at fabric edge %0d (opens %0d, closes %0d)", finish, window,
                     ahb_result[request.id].start_fabric, fall_fabric_edge + 2, ready_fabric_edge + 2);
        if (command_register(request.address) && request.write && waits > 0) command_end_fabric = fabric_cycle;

        if (!request.write) begin
            judge_read(request, error, read_data, waits, window, start);
            return;
        end

        case (request.address)
            ADDR_COEF_LO, ADDR_COEF_HI, ADDR_PROF_W0, ADDR_PROF_W1, ADDR_PROF_W2, ADDR_PROF_W3: begin
                expect_response(request, error, 0, "register write");
                if (waits != 0) fail($sformatf("write to %h: %0d wait states on a fabric register", request.address, waits));
                if (!error) begin
                    case (request.address)
                        ADDR_COEF_LO: coef_lo = request.data;
                        ADDR_COEF_HI: coef_hi = request.data;
                        ADDR_PROF_W0: prof_word[0] = request.data;
                        ADDR_PROF_W1: prof_word[1] = request.data;
                        ADDR_PROF_W2: prof_word[2] = request.data;
                        default:      prof_word[3] = request.data;
                    endcase
                end
            end
            ADDR_CTRL:     judge_ctrl(request, error, waits, window, finish);
            ADDR_COEF_CMD: judge_coef(request, error, waits, window, start);
            ADDR_PROF_CMD: judge_prof(request, error, waits, window);
            default: ;
        endcase
    endfunction

    function automatic void judge_read(request_t request, bit error, logic [31:0] data, int waits, int window, longint start);
        if (command_register(request.address))
            expect_response(request, error, window == WINDOW_CLOSED ? 0 : window == WINDOW_OPEN ? 1 : 2, "command register read");
        else
            expect_response(request, error, 0, "register read");
        if (error) return;
        if (waits != 0) fail($sformatf("read of %h: %0d wait states on a fabric register", request.address, waits));
        case (request.address)
            ADDR_ID:       if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
            ADDR_COEF_LO:  if (data !== coef_lo) fail($sformatf("COEF_LO reads %h, expected %h", data, coef_lo));
            ADDR_COEF_HI:  if (data !== coef_hi) fail($sformatf("COEF_HI reads %h, expected %h", data, coef_hi));
            ADDR_PROF_W0:  if (data !== prof_word[0]) fail($sformatf("PROF_W0 reads %h, expected %h", data, prof_word[0]));
            ADDR_PROF_W1:  if (data !== prof_word[1]) fail($sformatf("PROF_W1 reads %h, expected %h", data, prof_word[1]));
            ADDR_PROF_W2:  if (data !== prof_word[2]) fail($sformatf("PROF_W2 reads %h, expected %h", data, prof_word[2]));
            ADDR_PROF_W3:  if (data !== prof_word[3]) fail($sformatf("PROF_W3 reads %h, expected %h", data, prof_word[3]));
            ADDR_COEF_CMD, ADDR_PROF_CMD:
                           if (data !== '0) fail($sformatf("command register %h reads %h", request.address, data));
            ADDR_CTRL: begin
                bit fine = data === {28'd0, ctrl_value};
                if (start < ctrl_other_until && data === {28'd0, ctrl_other}) fine = 1;
                if (!fine) fail($sformatf("CTRL reads %h, expected %h", data, ctrl_value));
            end
            ADDR_STATUS:   judge_status(data, start, ahb_result[request.id].start_fabric);
            default: ;
        endcase
    endfunction

    // Core ready is the window seen in the data phase.
    function automatic void judge_status(logic [31:0] data, longint when, longint phase_edge);
        int window = window_before(phase_edge + 1);
        for (int b = 0; b < 32; b++) begin
            if (b == 6 || b == 7 || b >= 12) begin
                if (data[b] !== 1'b0) fail($sformatf("STATUS bit %0d reads 1", b));
                continue;
            end
            if (b == 5) begin
                if (window != WINDOW_UNCERTAIN && data[5] !== (window == WINDOW_CLOSED))
                    fail($sformatf("STATUS reads core ready %b at fabric edge %0d (window opens at %0d, closes at %0d)",
                                   data[5], phase_edge, fall_fabric_edge + 2, ready_fabric_edge + 2));
                continue;
            end
            if (!status_allows(b, data[b], when))
                fail($sformatf("STATUS bit %0d reads %b, expected %b (STATUS %h)", b, data[b], status_now[b], data));
            else if (data[b] == status_now[b] && when >= status_free_until[b])
                status_past[b].delete();
        end
        if (data[5] && reset_release_edge > reset_assert_edge && ready_seen_edge < reset_release_edge)
            ready_seen_edge = when;
    endfunction

    function automatic void judge_ctrl(request_t request, bit error, int waits, int window, longint finish);
        int run_id = ahb_result[request.id].run_id;
        if (waits > command_waits_max) command_waits_max = waits;
        expect_response(request, error, window == WINDOW_CLOSED ? 0 : window == WINDOW_OPEN ? 1 : 2, "CTRL write");
        if (error) begin
            if (run_applied_at.exists(run_id)) fail("CTRL write answered ERROR after its run word was applied");
            run_request_drop(run_id);
            for (int b = 0; b < 4; b++) begin
                status_now[8 + b] = run_current[b];
                status_past[8 + b].delete();
            end
            return;
        end
        run_request_deadline(run_id, finish + STOP_BOUND);
        for (int b = 8; b < 12; b++) status_limit(b, finish + status_lag());
        run_software = request.data[3:0];
        if (!core_rst_n && core_cycle < ctrl_other_until) ctrl_other = request.data[3:0];
        else ctrl_value = request.data[3:0];
    endfunction

    // Table writes need every channel stopped for 16 core cycles. From the
    // ports, a stop seen at the outputs at T was applied by T - 14.
    int coef_errors_seen = 0;
    int coef_okays_seen  = 0;

    function automatic void judge_coef(request_t request, bit error, int waits, int window, longint start);
        int expected;
        if (waits > command_waits_max) command_waits_max = waits;
        if (window == WINDOW_OPEN) expected = 1;
        else if (window == WINDOW_UNCERTAIN) expected = 2;
        else if (run_software != '0) expected = 1;
        else if (run_pending.size() == 0 && run_current == '0 && start >= stopped_since + 2) expected = 0;
        else expected = 2;
        expect_response(request, error, expected, "COEF_CMD write");
        if (error) coef_errors_seen++;
        else coef_okays_seen++;
        if (!error) begin
            table_word[request.data[6:0]]  = {coef_hi, coef_lo};
            table_known[request.data[6:0]] = 1;
            if (table_doubt == int'(request.data[6:0])) table_doubt = -1;
        end
    endfunction

    function automatic void judge_prof(request_t request, bit error, int waits, int window);
        int         c     = request.data[9:8];
        logic [7:0] index = request.data[7:0];
        if (waits > command_waits_max) command_waits_max = waits;
        if (waits > prof_waits_max) prof_waits_max = waits;
        expect_response(request, error, window == WINDOW_CLOSED ? 0 : window == WINDOW_OPEN ? 1 : 2, "PROF_CMD write");
        profile_pending[c][index] = 0;
        if (!error) begin
            profile_value[c][index] = profile_new[c][index];
            profile_known[c][index] = 1;
        end
    endfunction

    // ========================================================================
    // Software steps
    // ========================================================================
    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_fabric(int cycles);
        repeat (cycles) @(posedge fabric_clk);
    endtask

    task automatic set_run(logic [3:0] word);
        ahb_write(ADDR_CTRL, {28'(rng.next()), word});
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;
        int polls = 0;
        do begin
            ahb_read(ADDR_STATUS, status);
            polls++;
            if (polls > 200) begin
                fail("STATUS never showed core ready");
                return;
            end
        end while (!status[5]);
    endtask

    task automatic post_profile(int c, logic [7:0] index, profile_t profile);
        logic [127:0] bits = profile;
        void'(ahb_post(1'b1, ADDR_PROF_W0, bits[31:0]));
        void'(ahb_post(1'b1, ADDR_PROF_W1, bits[63:32]));
        void'(ahb_post(1'b1, ADDR_PROF_W2, bits[95:64]));
        void'(ahb_post(1'b1, ADDR_PROF_W3, bits[127:96]));
        void'(ahb_post(1'b1, ADDR_PROF_CMD, {22'(rng.next()), 2'(c), index}));
    endtask

    task automatic write_profile(int c, logic [7:0] index, profile_t profile);
        post_profile(c, index, profile);
        ahb_idle();
    endtask

    task automatic write_table_entry(int segment, logic [63:0] word);
        void'(ahb_post(1'b1, ADDR_COEF_LO, word[31:0]));
        void'(ahb_post(1'b1, ADDR_COEF_HI, word[63:32]));
        void'(ahb_post(1'b1, ADDR_COEF_CMD, {25'(rng.next()), 7'(segment)}));
    endtask

    function automatic logic [63:0] random_coefficients();
        logic [63:0] word;
        word[18:0]  = 19'(rng.next());
        word[39:19] = 21'(rng.next());
        word[53:40] = 14'(rng.next());
        word[63:54] = 10'(rng.next());
        return word;
    endfunction

    logic [63:0] sine_table [128];

    task automatic load_table();
        int file;
        bit from_file = 0;
        if (!random_table) begin
            file = $fopen("tests/cases/sine_table.hex", "r");
            if (file != 0) begin
                $fclose(file);
                $readmemh("tests/cases/sine_table.hex", sine_table);
                from_file = 1;
            end
        end
        if (!from_file) begin
            note("coefficient table: random words");
            for (int s = 0; s < 128; s++) sine_table[s] = random_coefficients();
        end
        for (int s = 0; s < 128; s++) write_table_entry(s, sine_table[s]);
        ahb_idle();
        for (int s = 0; s < 128; s++)
            if (!table_known[s] || table_word[s] !== sine_table[s]) fail($sformatf("table entry %0d not written", s));
    endtask

    // Profile kinds: 0 no fraction, 1 fraction, 2 faulty fraction, 3 sweep
    function automatic profile_t random_profile(int kind);
        profile_t profile;
        profile.ftw       = 48'(rng.next());
        profile.pow       = 16'(rng.next());
        profile.numerator = 32'(rng.next());
        profile.modulus   = 32'(rng.next());
        case (kind)
            0: begin
                profile.modulus = '0;
            end
            1: begin
                if (profile.modulus < 2) profile.modulus = 32'd7;
                if (rng.below(4) == 0) profile.modulus = 32'(rng.range(2, 1000));
                profile.numerator = 32'(rng.next() % longint'(profile.modulus));
            end
            2: begin
                if (profile.modulus == 0) profile.modulus = 32'd5;
                if (profile.numerator < profile.modulus) profile.numerator = profile.modulus + 32'(rng.below(3));
                if (profile.numerator < profile.modulus) profile.numerator = profile.modulus;
            end
            default: begin
                profile.ftw     = 48'h0080_0000_0000 + 48'(rng.next() % 64'h10_0000_0000);
                profile.modulus = '0;
            end
        endcase
        return profile;
    endfunction

    logic [7:0] known_indices [$];

    task automatic define_profiles(int count, int faulty_percent);
        logic [7:0] index;
        bit         used [256];
        known_indices.delete();
        for (int i = 0; i < 256; i++) used[i] = 0;
        for (int i = 0; i < count; i++) begin
            if (i == 0) index = 8'd0;
            else if (i == 1) index = 8'd255;
            else begin
                do index = 8'(rng.next()); while (used[index]);
            end
            used[index] = 1;
            known_indices.push_back(index);
            for (int c = 0; c < CHANNELS; c++) begin
                int kind = rng.below(100) < faulty_percent ? 2 : rng.below(2);
                post_profile(c, index, random_profile(kind));
            end
        end
        ahb_idle();
        hop_indices = known_indices;
    endtask

    task automatic hop_at(longint at_edge, logic [7:0] index, bit phase_reset, bit measure = 0);
        strobe_t plan;
        plan.index       = index;
        plan.phase_reset = phase_reset;
        plan.measure     = measure;
        hop_plan[at_edge] = plan;
    endtask

    // A hop registered two edges from now, away from background strobes.
    task automatic hop_soon(logic [7:0] index, bit phase_reset, bit measure = 0, output longint at_edge);
        @(posedge core_clk);
        #(0.05);
        at_edge = core_cycle + 3;
        hop_next_edge = at_edge + 3;
        hop_at(at_edge, index, phase_reset, measure);
        wait_core(4);
    endtask

    task automatic background(bit on, int gap_min = 2, int gap_max = 12);
        hop_gap_min    = gap_min;
        hop_gap_max    = gap_max;
        hop_next_edge  = core_cycle + 4;
        hop_background = on;
        if (!on) wait_core(HOP_LATENCY + 4);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    function automatic int core_low_edges(real delay_ns);
        return delay_ns > 0.0 ? CORE_RESET_MIN + 1 : CORE_RESET_MIN;
    endfunction

    function automatic int fabric_low_edges_for(real delay_ns);
        return delay_ns > 0.0 ? FABRIC_RESET_MIN + 1 : FABRIC_RESET_MIN;
    endfunction

    // Asserts core_rst_n after a core edge for exactly low_edges edges.
    task automatic core_reset_pulse(int low_edges);
        @(posedge core_clk);
        #(0.05);
        core_rst_n      = 1'b0;
        core_release_at = $realtime + real'(low_edges) * core_period;
        repeat (low_edges) @(posedge core_clk);
        #(0.05);
        core_rst_n = 1'b1;
    endtask

    task automatic start_up();
        for (int c = 0; c < CHANNELS; c++) begin
            channel_clear(model[c]);
            pair_first[c] = -1;
            pair_last[c]  = -1;
            pair_count[c] = 0;
            fault_predicted[c] = 0;
            for (int i = 0; i < 256; i++) begin
                profile_known[c][i]   = 0;
                profile_pending[c][i] = 0;
                profile_aborted[c][i] = 0;
                profile_value[c][i]   = '0;
                profile_new[c][i]     = '0;
            end
        end
        for (int s = 0; s < 128; s++) begin
            table_known[s] = 0;
            table_word[s]  = '0;
        end
        for (int b = 0; b < 32; b++) begin
            status_now[b] = 0;
            status_free_until[b] = 0;
        end
        for (int w = 0; w < 4; w++) prof_word[w] = '0;
        foreach (pin_history[i]) pin_history[i] = 1'b0;

        // both resets from the start, each at its minimum length
        core_rst_n  = 1'b0;
        ahb_hresetn = 1'b0;
        fabric_release_after  = FABRIC_RESET_MIN;
        fabric_release_wanted = 1;
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        #(0.05);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        #(0.05);
        outputs_checked = 1;
        wait_core_ready();
    endtask

    task automatic finish_bench();
        ahb_idle();
        background(0);
        wait_core(40);
        if (hop_plan.size()) fail("bench: planned hops were not driven");
        $display("hops accepted %0d, ignored %0d, overrun strobes %0d, acks %0d; longest command wait %0d fabric cycles",
                 hops_accepted, hops_ignored, overrun_strobes, acks_seen, command_waits_max);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================
    task automatic run_test();
        // Random coefficients reach multiplier and adder bits that the
        // quarter-sine table leaves alone.
        if (test_name inside {"hop_write_stream", "start_stop_phases", "hop_while_stopped", "both_resets"}) random_table = 1;
        case (test_name)
            "workload":           test_workload();
            "hop_write_stream":   test_hop_write_stream();
            "fraction_q7":        test_fraction_q7();
            "start_stop_phases":  test_start_stop_phases();
            "core_reset_alone":   test_core_reset_alone();
            "fabric_reset_alone": test_fabric_reset_alone();
            "both_resets":        test_both_resets();
            "table_write_running": test_table_write_running();
            "hop_while_stopped":  test_hop_while_stopped();
            "ahb_protocol":       test_ahb_protocol();
            "reset_minimum":      test_reset_minimum();
            "horner_probe":       test_horner_probe();
            default:              fail($sformatf("unknown test %s", test_name));
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------
    task automatic after_edge();
        @(posedge core_clk);
        #(0.05);
    endtask

    task automatic read_status(output logic [31:0] status);
        ahb_read(ADDR_STATUS, status);
    endtask

    task automatic check_status_bits(logic [31:0] mask, logic [31:0] value, string what);
        logic [31:0] status;
        read_status(status);
        if ((status & mask) !== value) fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
    endtask

    task automatic start_channels(logic [7:0] index);
        longint at_edge;
        hop_soon(index, 1'b1, 1'b0, at_edge);
        wait_core(HOP_LATENCY + 2);
        set_run(4'hF);
        wait_core(40);
    endtask

    function automatic logic [7:0] any_index();
        return known_indices[rng.below(known_indices.size())];
    endfunction

    // ------------------------------------------------------------------------
    // workload: all channels running, hops, throughput and hop latency
    // ------------------------------------------------------------------------
    task automatic test_workload();
        longint at_edge;
        real    fewest = 1.0e9;
        load_table();
        define_profiles(16, 10);
        hop_soon(known_indices[2], 1'b1, 1'b0, at_edge);
        wait_core(HOP_LATENCY + 4);
        count_pairs = 1;
        set_run(4'hF);
        background(1, 2, 16);
        for (int round = 0; round < 20; round++) begin
            wait_core(rng.range(30, 90));
            hop_background = 0;
            wait_core(HOP_LATENCY + 6);
            hop_soon(any_index(), 1'b1, 1'b1, at_edge);
            wait_core(HOP_LATENCY + 8);
            hop_next_edge  = core_cycle + 2;
            hop_background = 1;
            if (round % 5 == 2) begin
                hop_gap_max = 2;
                wait_core(60);
                hop_gap_max = 16;
            end
            if (round % 7 == 4) check_status_bits(32'h0000_0F20, 32'h0000_0F20, "running");
        end
        background(0);
        count_pairs = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            real pairs = real'(pair_count[c]) / real'(pair_last[c] - pair_first[c] + 1);
            if (pair_first[c] < 0) pairs = 0.0;
            if (pairs < fewest) fewest = pairs;
        end
        $display("FIGURE pairs_per_cycle %0.3f", fewest);
        $display("FIGURE pairs_per_lane_cycle %0.3f", fewest / LANES);
        $display("FIGURE hop_latency_cycles %0d", latency_max);
        if (fewest != real'(LANES)) fail($sformatf("%0.3f pairs a cycle, expected %0d", fewest, LANES));
        if (latency_checked < 20 * CHANNELS * LANES) fail($sformatf("only %0d lane latencies measured", latency_checked));
        if (latency_max != HOP_LATENCY) fail($sformatf("hop latency %0d", latency_max));
        set_run(4'h0);
    endtask

    // ------------------------------------------------------------------------
    // hop_write_stream: hops every second cycle against profile writes
    // ------------------------------------------------------------------------
    task automatic test_hop_write_stream();
        longint at_edge;
        int     id;
        logic [31:0] status;
        load_table();
        define_profiles(12, 0);
        start_channels(known_indices[0]);

        hop_allow_pending = 1;
        background(1, 2, 2);
        for (int write = 0; write < 40; write++) begin
            int         c     = write % CHANNELS;
            logic [7:0] index = any_index();
            if (write % 8 < 4) begin
                write_profile(c, index, random_profile(rng.below(2)));
                hop_prefer = index;
            end else begin
                post_profile(c, index, random_profile(rng.below(2)));
                post_profile((c + 1) % CHANNELS, any_index(), random_profile(rng.below(2)));
                ahb_idle();
            end
            wait_core(rng.range(2, 12));
        end
        hop_allow_pending = 0;
        background(0);
        check_status_bits(32'h10, 32'h0, "no overrun yet");

        // two strobes in consecutive cycles
        after_edge();
        hop_at(core_cycle + 3, any_index(), 1'b0);
        hop_at(core_cycle + 4, any_index(), 1'b1);
        wait_core(HOP_LATENCY + 8);
        wait_fabric(6);
        check_status_bits(32'h10, 32'h10, "overrun after two strobes");

        // three in a row: the third is accepted again
        after_edge();
        hop_at(core_cycle + 3, any_index(), 1'b1);
        hop_at(core_cycle + 4, any_index(), 1'b0);
        hop_at(core_cycle + 5, any_index(), 1'b0);
        wait_core(HOP_LATENCY + 8);
        $display("longest PROF_CMD wait %0d fabric cycles; hops that met a write in flight saw the new word %0d times, the old %0d",
                 prof_waits_max, resolved_new, resolved_old);
        set_run(4'h0);
    endtask

    // ------------------------------------------------------------------------
    // fraction_q7: the fractional accumulator at its limits
    // ------------------------------------------------------------------------
    // Lanes of a profile with FTW = 2^45 - 1 lie an eighth of a turn apart,
    // and an increment of -8 with Q = 7 holds the accumulator still, so
    // lanes 0, 2, 4 and 6 stay a few units from a quadrant edge.
    function automatic profile_t balanced_profile(logic [31:0] modulus, logic [31:0] numerator);
        profile_t profile;
        profile.ftw       = 48'h1FFF_FFFF_FFFF;
        profile.pow       = {2'(rng.next()), 14'd0};
        profile.modulus   = modulus;
        profile.numerator = numerator;
        return profile;
    endfunction

    task automatic test_fraction_q7();
        longint   at_edge;
        profile_t profile;
        logic [7:0] indices [8] = '{8'd10, 8'd11, 8'd12, 8'd13, 8'd14, 8'd15, 8'd16, 8'd17};
        load_table();

        // Segment 0 starts at half scale, so the samples that read it near
        // X = 0 change sign when the phase crosses the quadrant edge, and a
        // phase error of one unit there shows in every sample.
        write_table_entry(0, 64'h0000_0000_0004_0000);
        ahb_idle();

        known_indices.delete();
        foreach (indices[i]) known_indices.push_back(indices[i]);
        for (int c = 0; c < CHANNELS; c++) begin
            // Q = 7 and a wrap in nearly every cycle
            profile = random_profile(0);
            profile.numerator = 32'd2_999_999_999;
            profile.modulus   = 32'd3_000_000_000;
            post_profile(c, 8'd10, profile);
            post_profile(c, 8'd11, balanced_profile(32'd3_000_000_000, 32'd2_999_999_999));
            profile = random_profile(0);
            profile.modulus = 32'hFFFF_FFFF;
            profile.numerator = 32'hFFFF_FFFE;
            post_profile(c, 8'd12, profile);
            profile = random_profile(1);
            if (c == 2) begin
                profile.numerator = 32'd3_000_000_000;
                profile.modulus   = 32'd3_000_000_000;
            end
            post_profile(c, 8'd13, profile);
            profile = random_profile(0);
            profile.numerator = 32'd2;
            profile.modulus   = 32'd3;
            post_profile(c, 8'd14, profile);
            profile = random_profile(0);
            profile.numerator = 32'd0;
            profile.modulus   = 32'd1;
            post_profile(c, 8'd15, profile);
            post_profile(c, 8'd16, random_profile(1));
            profile = random_profile(0);
            profile.numerator = 32'h8000_0001;
            profile.modulus   = 32'h8000_0003;
            post_profile(c, 8'd17, profile);
            // no increment and a quarter unit a cycle
            profile = balanced_profile(32'd32, 32'd1);
            profile.ftw = '0;
            post_profile(c, 8'd18, profile);
        end
        ahb_idle();

        start_channels(8'd10);
        wait_core(2000);
        hop_soon(8'd11, 1'b1, 1'b0, at_edge);
        wait_core(300);
        hop_soon(8'd12, 1'b0, 1'b0, at_edge);
        wait_core(300);
        hop_soon(8'd14, 1'b0, 1'b0, at_edge);
        wait_core(200);
        hop_soon(8'd17, 1'b0, 1'b0, at_edge);
        wait_core(200);
        hop_soon(8'd15, 1'b0, 1'b0, at_edge);
        wait_core(100);
        hop_soon(8'd10, 1'b0, 1'b0, at_edge);
        wait_core(300);

        // loads closer than the division's two stages
        for (int gap = 2; gap <= 6; gap++) begin
            after_edge();
            hop_at(core_cycle + 3, 8'd10, 1'b0);
            hop_at(core_cycle + 3 + gap, 8'd17, 1'b0);
            hop_at(core_cycle + 3 + 2 * gap, 8'd12, 1'b0);
            wait_core(3 * gap + 60);
        end
        check_status_bits(32'h1F, 32'h0, "no fraction error yet");
        hop_soon(8'd13, 1'b0, 1'b0, at_edge);
        wait_core(40);
        wait_fabric(6);
        check_status_bits(32'h1F, 32'h4, "fraction error on channel 2 only");

        // A short run of index 18 leaves the phase a few units above a
        // quadrant edge. Index 11, loaded while stopped, holds it there only
        // if its fraction is ready at the start, so a fraction that waited
        // for two updates after the start would cross the edge.
        set_run(4'h0);
        for (int round = 0; round < 3; round++) begin
            hop_soon(8'd18, 1'b1, 1'b0, at_edge);
            wait_core(HOP_LATENCY + 4);
            void'(ahb_post(1'b1, ADDR_CTRL, 32'hF));
            void'(ahb_post(1'b1, ADDR_CTRL, 32'h0));
            ahb_idle();
            wait_core(30);
            hop_soon(8'd11, 1'b0, 1'b0, at_edge);
            wait_core(40 + 10 * round);
            set_run(4'hF);
            wait_core(100);
            set_run(4'h0);
        end

        // the same balance with other moduli, from below and from above
        for (int round = 0; round < 12; round++) begin
            for (int c = 0; c < CHANNELS; c++) begin
                logic [31:0] modulus;
                case (round % 4)
                    0: modulus = 32'(rng.range(8, 200));
                    1: modulus = 32'(rng.next()) | 32'h4000_0000;
                    2: modulus = 32'(rng.next()) | 32'h8000_0000;
                    default: modulus = 32'(rng.next()) | (32'd1 << rng.below(31)) | 32'd8;
                endcase
                post_profile(c, 8'(20 + round),
                             balanced_profile(modulus, modulus - 32'd1 - 32'(rng.next() % longint'(modulus / 8))));
            end
            ahb_idle();
            if (round % 2 == 0) begin
                set_run(4'hF);
                hop_soon(8'(20 + round), 1'b1, 1'b0, at_edge);
            end else begin
                hop_soon(8'd18, 1'b1, 1'b0, at_edge);
                wait_core(HOP_LATENCY + 4);
                void'(ahb_post(1'b1, ADDR_CTRL, 32'hF));
                void'(ahb_post(1'b1, ADDR_CTRL, 32'h0));
                ahb_idle();
                hop_soon(8'(20 + round), 1'b0, 1'b0, at_edge);
                wait_core(30);
                set_run(4'hF);
            end
            wait_core(250);
            set_run(4'h0);
        end

        // Carry probes: index 11 parks the phase 17 units below a quadrant
        // edge, then a profile with no increment crosses it once Q + W has
        // added up to 17, so the cycle of the sign change shows the first
        // quotients and wraps of each division.
        set_run(4'hF);
        for (int round = 0; round < 24; round++) begin
            logic [7:0] index = 8'(40 + round % 8);
            if (round % 8 == 0) begin
                for (int c = 0; c < CHANNELS; c++) begin
                    for (int k = 0; k < 8; k++) begin
                        logic [31:0] modulus;
                        longint      step = k < 4 ? 2 * (k % 2 + 1) : rng.range(1, 7);
                        if ((k + round / 8) % 2 == 0) modulus = 32'(rng.range(5, 64));
                        else modulus = 32'(rng.next()) | 32'd3;
                        // numerators next to a quotient step, half of them
                        // at M / 4 and M / 2
                        profile = balanced_profile(modulus, 32'(longint'(modulus) * step / 8 + longint'(rng.range(-2, 2))));
                        if (profile.numerator >= profile.modulus) profile.numerator = profile.modulus - 1;
                        profile.ftw = {3'(rng.next()), 45'd0};
                        post_profile(c, 8'(40 + k), profile);
                    end
                end
                ahb_idle();
            end
            hop_soon(8'd11, 1'b1, 1'b0, at_edge);
            wait_core(16);
            hop_soon(index, 1'b0, 1'b0, at_edge);
            wait_core(40);
        end
        set_run(4'h0);
    endtask

    // ------------------------------------------------------------------------
    // start_stop_phases: run words across swept clock phases
    // ------------------------------------------------------------------------
    task automatic test_start_stop_phases();
        logic [3:0] words [$] = '{4'hF, 4'h0, 4'h5, 4'hA, 4'hF, 4'h3, 4'hC, 4'h0, 4'h9, 4'h6, 4'h1, 4'h8};
        int         first_id;
        longint     delay_low = NEVER, delay_high = 0;
        load_table();
        define_profiles(8, 0);
        start_channels(known_indices[1]);
        background(1, 4, 20);
        first_id = run_change_id + 1;
        for (int step = 0; step < 36; step++) begin
            logic [3:0] word = step < words.size() ? words[step] : 4'(rng.next());
            int         id;
            @(posedge fabric_clk);
            fabric_stretch = core_period * real'(step % 12) / 12.0 + 0.011;
            @(posedge fabric_clk);
            id = ahb_post(1'b1, ADDR_CTRL, {28'(rng.next()), word});
            ahb_wait(id);
            wait_core(STOP_BOUND + 2);
            if (run_applied_at.exists(ahb_result[id].run_id)) begin
                longint delay = run_applied_at[ahb_result[id].run_id] - ahb_result[id].end_core;
                if (delay < delay_low)  delay_low  = delay;
                if (delay > delay_high) delay_high = delay;
            end
            wait_core(rng.range(0, 30));
        end
        background(0);
        $display("run word at the outputs %0d to %0d core cycles after the CTRL response", delay_low, delay_high);
        set_run(4'h0);
    endtask

    // ------------------------------------------------------------------------
    // core_reset_alone: core reset in mid-traffic at swept offsets
    // ------------------------------------------------------------------------
    logic [7:0] core_targets [$];

    task automatic test_core_reset_alone();
        profile_t sweep = random_profile(3);
        load_table();
        define_profiles(12, 5);
        // entries under test, away from the background hops
        core_targets.delete();
        for (int index = 100; core_targets.size() < 2; index++)
            if (!(8'(index) inside {known_indices})) core_targets.push_back(8'(index));
        for (int c = 0; c < CHANNELS; c++) begin
            post_profile(c, 8'd99, sweep);
            post_profile(c, core_targets[0], random_profile(1));
            post_profile(c, core_targets[1], random_profile(1));
        end
        ahb_idle();
        start_channels(known_indices[0]);
        // The window opens about two fabric cycles after the assertion, so
        // the sweep starts that far ahead of the transfers and ends once the
        // acknowledge of the second profile write is back.
        for (int offset = -8; offset <= 26; offset++) core_reset_round(offset, 0);
        // two longer resets leave time to read STATUS inside the window
        core_reset_round(6, 90);
        core_reset_round(7, 90);
        set_run(4'h0);
    endtask

    // The first command turns with the offset: a profile write, a table
    // write with the channels stopped, or a run word. A table write refused
    // because the channels run follows the others.
    task automatic core_reset_round(int offset, int longer);
        logic [7:0]  target_a = core_targets[0];
        logic [7:0]  target_b = core_targets[1];
        int          channel_a = (offset + 12) % CHANNELS;
        longint      start_edge, release_edge;
        logic [31:0] value;
        int          ids [$];
        int          id;
        int          kind = (offset + 12) % 3;
        string       first;

        set_run(kind == 1 ? 4'h0 : 4'hF);
        background(1, 2, 10);
        wait_core(20);
        void'(ahb_post(1'b1, ADDR_COEF_LO, 32'(rng.next())));
        void'(ahb_post(1'b1, ADDR_COEF_HI, 32'(rng.next())));
        void'(ahb_post(1'b1, ADDR_PROF_W0, 32'(rng.next())));
        void'(ahb_post(1'b1, ADDR_PROF_W1, 32'(rng.next())));
        void'(ahb_post(1'b1, ADDR_PROF_W2, 32'(rng.next())));
        void'(ahb_post(1'b1, ADDR_PROF_W3, 32'(rng.next())));
        ahb_idle();

        // the transfers are posted three fabric cycles from this edge and
        // sampled about four core cycles later
        @(posedge fabric_clk);
        start_edge = core_cycle + 3 * fabric_in_core(1.0) - 3;
        fork
            begin
                while (core_cycle < start_edge + 4 + offset - 1) @(posedge core_clk);
                #(0.05);
                core_rst_n = 1'b0;
                repeat (CORE_RESET_MIN + longer) @(posedge core_clk);
                #(0.05);
                core_rst_n = 1'b1;
                release_edge = core_cycle + 1;
                if (offset % 2 == 0) hop_at(release_edge + FIRST_HOP_AFTER - 1, any_index(), 1'b0);
                hop_at(release_edge + FIRST_HOP_AFTER, any_index(), 1'b1);
                hop_next_edge = release_edge + FIRST_HOP_AFTER + 3;
            end
        join_none
        wait_fabric(3);
        case (kind)
            0: begin
                first = "PROF_CMD";
                ids.push_back(ahb_post(1'b1, ADDR_PROF_CMD, {22'd0, 2'(channel_a), target_a}));
            end
            1: begin
                first = "COEF_CMD";
                ids.push_back(ahb_post(1'b1, ADDR_COEF_CMD, 32'(rng.below(128))));
            end
            default: begin
                first = "CTRL";
                ids.push_back(ahb_post(1'b1, ADDR_CTRL, {28'(rng.next()), 4'(rng.range(1, 14))}));
            end
        endcase
        ids.push_back(ahb_post(1'b0, ADDR_STATUS, '0));
        ids.push_back(ahb_post(1'b1, ADDR_PROF_W1, 32'(rng.next())));
        ids.push_back(ahb_post(1'b1, ADDR_PROF_CMD, {22'd0, 2'((channel_a + 1) % CHANNELS), target_b}));
        ids.push_back(ahb_post(1'b0, ADDR_STATUS, '0));
        ids.push_back(ahb_post(1'b0, ADDR_CTRL, '0));
        if (kind != 1) ids.push_back(ahb_post(1'b1, ADDR_COEF_CMD, 32'(rng.below(128))));
        foreach (ids[i]) ahb_wait(ids[i]);
        $display("core reset %0d core cycles from the transfers: %s", offset,
                 $sformatf("%s %s, STATUS %h, PROF_CMD %s, CTRL read %s", first,
                           ahb_result[ids[0]].error ? "ERROR" : "OKAY", ahb_result[ids[1]].read_data,
                           ahb_result[ids[3]].error ? "ERROR" : "OKAY", ahb_result[ids[5]].error ? "ERROR" : "OKAY"));

        // inside the window: core resources answer ERROR, writes first
        // because the window is only about 30 core cycles long before the release
        while (core_cycle < reset_assert_edge + DRAIN_CYCLES + 4) @(posedge fabric_clk);
        ids.delete();
        ids.push_back(ahb_post(1'b1, ADDR_CTRL, 32'hF));
        ids.push_back(ahb_post(1'b1, ADDR_PROF_CMD, {22'd0, 2'(channel_a), target_b}));
        ids.push_back(ahb_post(1'b0, ADDR_STATUS, '0));
        ids.push_back(ahb_post(1'b1, ADDR_COEF_CMD, 32'd5));
        ids.push_back(ahb_post(1'b0, ADDR_STATUS, '0));
        ids.push_back(ahb_post(1'b0, ADDR_CTRL, '0));
        for (int i = 0; i < longer / 20; i++) ids.push_back(ahb_post(1'b0, ADDR_STATUS, '0));
        foreach (ids[i]) ahb_wait(ids[i]);
        if (!ahb_result[ids[0]].error) fail("CTRL write inside the core reset window answered OKAY");

        // release, the first acceptable hop, then core ready
        wait (core_rst_n === 1'b1);
        wait_core(FIRST_HOP_AFTER + HOP_LATENCY + 4);
        wait_core_ready();
        ahb_read(ADDR_CTRL, value);
        check_status_bits(32'h0000_0F10, 32'h0, "flags after a core reset");

        // the entries hold what their responses said
        set_run(4'hF);
        wait_core(30);
        if (kind == 1) begin
            hop_soon(8'd99, 1'b0, 1'b0, start_edge);
            wait_core(HOP_LATENCY + 70);
        end
        hop_soon(target_a, 1'b0, 1'b0, start_edge);
        wait_core(30);
        hop_soon(target_b, 1'b1, 1'b0, start_edge);
        wait_core(30);
        background(0);
    endtask

    // ------------------------------------------------------------------------
    // fabric_reset_alone: asynchronous fabric reset with a write in flight
    // ------------------------------------------------------------------------
    task automatic test_fabric_reset_alone();
        profile_t sweep = random_profile(3);
        load_table();
        define_profiles(10, 0);
        for (int c = 0; c < CHANNELS; c++) post_profile(c, 8'd99, sweep);
        ahb_idle();
        start_channels(known_indices[0]);
        for (int round = 0; round < FABRIC_SWEEP; round++) fabric_reset_round(round);
        $display("fabric reset stop at the outputs after at most %0d core cycles (bound %0d)", fabric_stop_max, STOP_BOUND);
        $display("profile writes cut by the reset: %0d entries held the new word, %0d the old one", resolved_new, resolved_old);
        $display("table writes cut by the reset: %0d entries held the new word, %0d the old one", table_new_seen, table_old_seen);
        set_run(4'h0);
    endtask

    // The reset falls one core cycle later in each round, from the address
    // phase of a command to past the acknowledge's return, and the command
    // turns with the round: a profile write, a table write with the channels
    // stopped, one refused because they run, and a run word.
    task automatic fabric_reset_round(int round);
        int          kind = round % 4;
        logic [7:0]  target = 8'(200 + round % 40);
        int          c = round % CHANNELS;
        real         offset = 0.05 + core_period * real'(round);
        longint      at_edge;
        int          id, first_write;

        if (kind == 0) begin
            for (int k = 0; k < CHANNELS; k++) begin
                post_profile(k, target, random_profile(1));
                post_profile(k, target ^ 8'h01, random_profile(1));
            end
            ahb_idle();
        end
        set_run(kind == 1 ? 4'h0 : 4'hF);
        background(1, 3, 12);
        wait_core(40);

        // stage a new word and send it
        case (kind)
            0: begin
                void'(ahb_post(1'b1, ADDR_PROF_W0, 32'(rng.next())));
                void'(ahb_post(1'b1, ADDR_PROF_W1, 32'(rng.next())));
                void'(ahb_post(1'b1, ADDR_PROF_W2, 32'(rng.next())));
                void'(ahb_post(1'b1, ADDR_PROF_W3, {16'(rng.next()), 16'(rng.next() % 32'hFFFF)}));
                ahb_idle();
                id = ahb_post(1'b1, ADDR_PROF_CMD, {22'd0, 2'(c), target});
            end
            1, 2: begin
                void'(ahb_post(1'b1, ADDR_COEF_LO, 32'(rng.next())));
                void'(ahb_post(1'b1, ADDR_COEF_HI, 32'(rng.next())));
                ahb_idle();
                id = ahb_post(1'b1, ADDR_COEF_CMD, 32'(rng.below(128)));
            end
            default: id = ahb_post(1'b1, ADDR_CTRL, {28'(rng.next()), 4'(rng.range(1, 14))});
        endcase
        do begin
            @(posedge fabric_clk);
            #(0.05);
        end while (!(address_busy && address_request.id == id) && ahb_result[id].start_core < 0);

        // first transfers after the release are queued while the pin is low
        fork
            begin
                wait (ahb_hresetn === 1'b0);
                @(posedge fabric_clk);
                if (round % 2 == 0) begin
                    first_write = ahb_post(1'b1, ADDR_CTRL, 32'hF);
                    void'(ahb_post(1'b0, ADDR_CTRL, '0));
                end else begin
                    first_write = ahb_post(1'b1, ADDR_PROF_W2, 32'(rng.next()));
                    void'(ahb_post(1'b0, ADDR_PROF_W2, '0));
                end
                void'(ahb_post(1'b0, ADDR_STATUS, '0));
                void'(ahb_post(1'b0, ADDR_COEF_LO, '0));
            end
        join_none

        // at the minimum of 8 low edges in every third round
        #(offset);
        fabric_reset_now(round % 3 == 0 ? FABRIC_RESET_MIN : fabric_low_edges_for(1.0));
        ahb_idle();
        if (ahb_result[first_write].start_fabric != release_fabric_edge + 1)
            fail($sformatf("first transfer after the fabric release sampled at fabric edge %0d, expected %0d",
                           ahb_result[first_write].start_fabric, release_fabric_edge + 1));
        if (run_applied_at.exists(fabric_stop_id)) begin
            longint stop = run_applied_at[fabric_stop_id] - fabric_low_core_edge;
            if (stop > fabric_stop_max) fabric_stop_max = stop;
        end
        if (round % 2 != 0) set_run(4'hF);
        wait_core(30);
        background(0);

        // A table entry in doubt is read by the sweep within 64 cycles.
        if (kind == 1 || kind == 2) begin
            hop_soon(8'd99, 1'b0, 1'b0, at_edge);
            wait_core(HOP_LATENCY + 70);
            if (table_doubt >= 0) fail($sformatf("table entry %0d not resolved", table_doubt));
        end

        // the entry holds one whole word, the neighbours are unchanged
        if (kind == 0) begin
            hop_soon(target, 1'b0, 1'b0, at_edge);
            wait_core(HOP_LATENCY + 4);
            for (int k = 0; k < CHANNELS; k++)
                if (profile_aborted[k][target]) fail($sformatf("profile %0d of channel %0d not resolved", target, k));
            hop_soon(target ^ 8'h01, 1'b1, 1'b0, at_edge);
            wait_core(HOP_LATENCY + 4);
        end
        hop_soon(8'd0, 1'b0, 1'b0, at_edge);
        wait_core(HOP_LATENCY + 4);
    endtask

    // ------------------------------------------------------------------------
    // reset_minimum: each reset alone and both together at the minimum length
    // ------------------------------------------------------------------------
    // Every round sets the sticky flags first, so that the flags, run bits,
    // registers and phase show whether a reset of the minimum length acted in
    // full. The first transfer and the first hop strobe after each release
    // are placed in its first cycle.
    task automatic test_reset_minimum();
        load_table();
        define_profiles(8, 0);
        for (int c = 0; c < CHANNELS; c++) post_profile(c, 8'd250, random_profile(2));
        ahb_idle();
        start_channels(known_indices[0]);
        for (int round = 0; round < 4; round++) begin
            set_sticky_flags();
            core_reset_minimum(round);
            set_sticky_flags();
            fabric_reset_minimum(round);
            both_resets_minimum(round);
        end
        close_core_resets(122);
        close_core_resets(100);
        $display("table writes cut by a fabric reset: %0d entries held the new word, %0d the old one", table_new_seen, table_old_seen);
        set_run(4'h0);
    endtask

    task automatic set_sticky_flags();
        longint at_edge;
        background(0);
        hop_soon(8'd250, 1'b0, 1'b0, at_edge);
        wait_core(HOP_LATENCY + 4);
        after_edge();
        hop_at(core_cycle + 3, any_index(), 1'b0);
        hop_at(core_cycle + 4, any_index(), 1'b0);
        wait_core(HOP_LATENCY + 6);
        wait_fabric(6);
        check_status_bits(32'h1F, 32'h1F, "sticky flags set");
    endtask

    // STATUS and CTRL reads after a core release show where the window
    // closes, and a CTRL write after them restarts the channels.
    function automatic void post_window_train(bit at_release, int pairs);
        for (int i = 0; i < pairs; i++) begin
            if (at_release) begin
                void'(release_post(1'b0, ADDR_STATUS, '0));
                void'(release_post(1'b0, ADDR_CTRL, '0));
            end else begin
                void'(ahb_post(1'b0, ADDR_STATUS, '0));
                void'(ahb_post(1'b0, ADDR_CTRL, '0));
            end
        end
        if (at_release) void'(release_post(1'b1, ADDR_CTRL, 32'hF));
        else void'(ahb_post(1'b1, ADDR_CTRL, 32'hF));
    endfunction

    // Asserts core_rst_n for exactly the minimum and plans a strobe in the
    // release cycle plus offset, and one at the first edge that takes it.
    task automatic core_reset_minimum_pulse(int offset);
        longint release_edge;
        @(posedge core_clk);
        #(0.05);
        release_edge = core_cycle + 1 + CORE_RESET_MIN;
        hop_at(release_edge + offset, any_index(), 1'b0);
        if (offset != FIRST_HOP_AFTER) hop_at(release_edge + FIRST_HOP_AFTER, any_index(), 1'b1);
        hop_next_edge   = release_edge + FIRST_HOP_AFTER + 3;
        core_rst_n      = 1'b0;
        core_release_at = $realtime + real'(CORE_RESET_MIN) * core_period;
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        #(0.05);
        core_rst_n = 1'b1;
    endtask

    task automatic core_reset_minimum(int round);
        int     first;
        longint first_edge;
        background(1, 2, 10);
        wait_core(20 + 7 * round);
        ahb_idle();
        case (round)
            0:       first = release_post(1'b1, ADDR_CTRL, 32'hF);
            1:       first = release_post(1'b1, ADDR_PROF_W0, 32'(rng.next()));
            2:       first = release_post(1'b0, ADDR_STATUS, '0);
            default: first = release_post(1'b1, ADDR_PROF_CMD, {22'd0, 2'(round), 8'd251});
        endcase
        post_window_train(1'b1, 6);
        core_reset_minimum_pulse(round == 3 ? FIRST_HOP_AFTER - 1 : round);
        @(posedge fabric_clk);
        #(0.01);
        first_edge = fabric_cycle;
        ahb_idle();
        if (ahb_result[first].start_fabric != first_edge)
            fail($sformatf("first transfer after the core release sampled at fabric edge %0d, expected %0d",
                           ahb_result[first].start_fabric, first_edge));
        wait_core(HOP_LATENCY + 8);
        check_status_bits(32'h1F, 32'h0, "sticky flags after a core reset of the minimum length");
        background(0);
    endtask

    task automatic fabric_reset_minimum(int round);
        int  first;
        real delay = 0.3 + 0.9 * real'(round);
        set_run(4'hF);
        background(1, 2, 10);
        void'(ahb_post(1'b1, ADDR_PROF_W1, 32'(rng.next())));
        void'(ahb_post(1'b1, ADDR_COEF_LO, 32'(rng.next())));
        ahb_idle();
        wait_core(30);
        hop_after_fabric_release = any_index();
        fork
            begin
                wait (ahb_hresetn === 1'b0);
                @(posedge fabric_clk);
                first = ahb_post(1'b1, ADDR_CTRL, 32'h5);
                void'(ahb_post(1'b0, ADDR_CTRL, '0));
                void'(ahb_post(1'b0, ADDR_PROF_W1, '0));
                void'(ahb_post(1'b0, ADDR_COEF_LO, '0));
                void'(ahb_post(1'b0, ADDR_STATUS, '0));
            end
        join_none
        fabric_reset_pulse(delay, FABRIC_RESET_MIN);
        ahb_idle();
        if (ahb_result[first].start_fabric != release_fabric_edge + 1)
            fail($sformatf("first transfer after the fabric release sampled at fabric edge %0d, expected %0d",
                           ahb_result[first].start_fabric, release_fabric_edge + 1));
        if (hop_after_fabric_release >= 0) fail("bench: no strobe in the first core cycle after the fabric release");
        wait_core(HOP_LATENCY + 8);
        check_status_bits(32'h1F, 32'h1F, "sticky flags kept through a fabric reset");
        background(0);
    endtask

    // A core reset that follows the last release within 128 core cycles
    // meets pin samples of the last reset in the drain's delay line, so the
    // internal reset falls at once, for 128 cycles less the high time, and
    // again after the drain. The channels run again before it.
    task automatic close_core_resets(int high_cycles);
        longint release_edge;
        set_run(4'hF);
        background(1, 2, 10);
        wait_core(30);
        ahb_idle();
        post_window_train(1'b1, 3);
        core_reset_minimum_pulse(FIRST_HOP_AFTER);
        repeat (high_cycles) @(posedge core_clk);
        #(0.05);
        release_edge = core_cycle + 1 + CORE_RESET_MIN;
        hop_at(release_edge + FIRST_HOP_AFTER, any_index(), 1'b1);
        hop_next_edge   = release_edge + FIRST_HOP_AFTER + 3;
        core_rst_n      = 1'b0;
        core_release_at = $realtime + real'(CORE_RESET_MIN) * core_period;
        post_window_train(1'b1, 3);
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        #(0.05);
        core_rst_n = 1'b1;
        ahb_idle();
        wait_core(HOP_LATENCY + 8);
        check_status_bits(32'h1F, 32'h0, "sticky flags after two close core resets");
        background(0);
    endtask

    // Even rounds assert both resets together, odd rounds release them
    // within a fabric cycle of each other.
    task automatic both_resets_minimum(int round);
        int  first;
        real delay = 0.2 + 1.3 * real'(round);
        set_run(4'hF);
        background(1, 2, 10);
        wait_core(30);
        ahb_idle();
        if (round % 2 == 0) post_window_train(1'b1, 4);
        fork
            begin
                wait (ahb_hresetn === 1'b0);
                @(posedge fabric_clk);
                first = ahb_post(1'b1, ADDR_CTRL, 32'h3);
                void'(ahb_post(1'b1, ADDR_PROF_W2, 32'(rng.next())));
                void'(ahb_post(1'b0, ADDR_PROF_W2, '0));
                if (round % 2 == 1) post_window_train(1'b0, 5);
            end
            core_reset_minimum_pulse(round + 1);
            begin
                if (round % 2 == 1) #(real'(CORE_RESET_MIN) * core_period - real'(FABRIC_RESET_MIN + 1) * fabric_period);
                fabric_reset_pulse(delay, FABRIC_RESET_MIN);
            end
        join
        ahb_idle();
        if (ahb_result[first].start_fabric != release_fabric_edge + 1)
            fail($sformatf("first transfer after both releases sampled at fabric edge %0d, expected %0d",
                           ahb_result[first].start_fabric, release_fabric_edge + 1));
        wait_core(HOP_LATENCY + 8);
        check_status_bits(32'h1F, 32'h0, "sticky flags after both resets");
        background(0);
    endtask

    // ------------------------------------------------------------------------
    // both_resets: both domains together at their minimum lengths
    // ------------------------------------------------------------------------
    task automatic test_both_resets();
        load_table();
        define_profiles(8, 10);
        start_channels(known_indices[0]);
        for (int round = 0; round < 3; round++) begin
            real    delay = 0.13 + 1.7 * real'(round);
            int     first;
            longint release_edge;
            background(1, 2, 9);
            wait_core(80);
            fork
                begin
                    wait (ahb_hresetn === 1'b0);
                    @(posedge fabric_clk);
                    first = ahb_post(1'b1, ADDR_CTRL, 32'hF);
                    void'(ahb_post(1'b0, ADDR_STATUS, '0));
                    void'(ahb_post(1'b0, ADDR_ID, '0));
                end
                begin
                    @(posedge fabric_clk);
                    #(delay);
                    core_rst_n = 1'b0;
                    repeat (core_low_edges(1.0)) @(posedge core_clk);
                    #(0.05);
                    core_rst_n = 1'b1;
                    release_edge = core_cycle + 1;
                    hop_at(release_edge + FIRST_HOP_AFTER, any_index(), 1'b0);
                    hop_next_edge = release_edge + FIRST_HOP_AFTER + 2;
                end
                fabric_reset_pulse(delay - 0.0, fabric_low_edges_for(1.0));
            join
            ahb_idle();
            if (!ahb_result[first].error) fail("CTRL write during a core reset answered OKAY");
            wait_core(FIRST_HOP_AFTER + HOP_LATENCY + 4);
            wait_core_ready();
            check_status_bits(32'h0000_0F30, 32'h20, "after both resets");
            set_run(4'hF);
            wait_core(60);
            background(0);
        end
        set_run(4'h0);
    endtask

    // ------------------------------------------------------------------------
    // table_write_running: table writes refused while any channel runs
    // ------------------------------------------------------------------------
    task automatic test_table_write_running();
        profile_t sweep;
        load_table();
        define_profiles(6, 0);
        sweep = random_profile(3);
        for (int c = 0; c < CHANNELS; c++) post_profile(c, 8'd77, sweep);
        ahb_idle();
        known_indices.push_back(8'd77);
        start_channels(8'd77);

        for (int trial = 0; trial < 4; trial++) begin
            write_table_entry(rng.below(128), random_coefficients());
            ahb_idle();
            wait_core(150);
        end
        for (int c = 0; c < CHANNELS; c++) begin
            set_run(4'(1 << c));
            wait_core(30);
            write_table_entry(rng.below(128), random_coefficients());
            ahb_idle();
            wait_core(30);
        end

        // stops followed by a table write after a growing delay
        table_write_sweep("4.0 ns", 8);

        // A faster fabric clock brings the table write within 16 core cycles
        // of the stop, which software at 250 MHz cannot reach.
        fabric_period = 1.5;
        wait_fabric(4);
        table_write_sweep("1.5 ns", 6);
        fabric_period = 4.0;
        wait_fabric(4);
        set_run(4'h0);
        wait_core(40);
        write_table_entry(3, random_coefficients());
        ahb_idle();
        set_run(4'hF);
        wait_core(100);
        set_run(4'h0);
    endtask

    task automatic table_write_sweep(string clock, int longest);
        int     first_okay = -1;
        int     id;
        longint strobe_edge;
        for (int delay = 0; delay <= longest; delay++) begin
            set_run(4'hF);
            wait_core(40);
            void'(ahb_post(1'b1, ADDR_COEF_LO, 32'(rng.next())));
            void'(ahb_post(1'b1, ADDR_COEF_HI, 32'(rng.next())));
            ahb_idle();
            id = ahb_post(1'b1, ADDR_CTRL, 32'h0);
            if (delay > 0) begin
                ahb_wait(id);
                wait_fabric(delay - 1);
            end
            id = ahb_post(1'b1, ADDR_COEF_CMD, 32'(rng.below(128)));
            ahb_wait(id);
            $display("fabric clock %s: table write %0d fabric cycles after the stop %s (%0d core cycles after the stopped outputs)",
                     clock, delay, ahb_result[id].error ? "ERROR" : "OKAY", ahb_result[id].start_core - stopped_since);
            if (!ahb_result[id].error && first_okay < 0) first_okay = delay;
            if (ahb_result[id].error && first_okay >= 0) fail("table write refused later than an accepted one");
            set_run(4'hF);
            hop_soon(8'd77, 1'b1, 1'b0, strobe_edge);
            wait_core(120);
        end
    endtask

    // ------------------------------------------------------------------------
    // hop_while_stopped: loads and acknowledges with channels stopped
    // ------------------------------------------------------------------------
    task automatic test_hop_while_stopped();
        longint at_edge;
        load_table();
        define_profiles(10, 15);
        hop_soon(known_indices[3], 1'b1, 1'b0, at_edge);
        wait_core(30);
        hop_soon(known_indices[4], 1'b0, 1'b0, at_edge);
        wait_core(30);
        set_run(4'hF);
        wait_core(100);
        set_run(4'h0);
        wait_core(30);
        hop_soon(known_indices[5], 1'b0, 1'b0, at_edge);
        wait_core(10);
        hop_soon(known_indices[6], 1'b1, 1'b0, at_edge);
        wait_core(60);
        set_run(4'hF);
        wait_core(100);

        // part of the channels stopped while hops arrive
        set_run(4'h5);
        background(1, 2, 8);
        wait_core(150);
        set_run(4'hA);
        wait_core(150);
        set_run(4'h0);
        wait_core(200);

        // two strobes in a row while stopped
        background(0);
        after_edge();
        hop_at(core_cycle + 3, known_indices[7], 1'b0);
        hop_at(core_cycle + 4, known_indices[8], 1'b0);
        wait_core(HOP_LATENCY + 6);
        wait_fabric(6);
        check_status_bits(32'h10, 32'h10, "overrun while stopped");

        // a start while hops keep coming
        background(1, 2, 5);
        for (int i = 0; i < 4; i++) begin
            set_run(4'hF);
            wait_core(rng.range(10, 80));
            set_run(4'h0);
            wait_core(rng.range(10, 80));
        end
        background(0);
    endtask

    // ------------------------------------------------------------------------
    // horner_probe: table words on rounding and carry edges
    // ------------------------------------------------------------------------
    // A profile with FTW a multiple of 2^45 has no increment, so it holds
    // the phase that a moving profile left and every evaluator reads one
    // segment at one offset. Those segments get words whose floors lie on an
    // edge, or whose final sum has a long carry, so that a fault in one
    // product or adder bit changes the sample. Every channel loads the same
    // profiles, and the first lane planned turns with the round.
    task automatic test_horner_probe();
        profile_t profile;
        longint   at_edge;
        load_table();
        for (int i = 0; i < 4; i++) begin
            profile     = random_profile(0);
            profile.ftw = 48'(rng.next()) | 48'h1;
            for (int c = 0; c < CHANNELS; c++) post_profile(c, 8'(60 + i), profile);
        end
        for (int i = 0; i < 8; i++) begin
            profile.ftw       = {3'(2 * i + 1), 45'd0};
            profile.pow       = 16'(rng.next());
            profile.numerator = 32'(rng.next());
            profile.modulus   = '0;
            for (int c = 0; c < CHANNELS; c++) post_profile(c, 8'(64 + i), profile);
        end
        ahb_idle();

        for (int round = 0; round < 24; round++) begin
            set_run(4'hF);
            hop_soon(8'(60 + round % 4), 1'b1, 1'b0, at_edge);
            wait_core(rng.range(0, 40));
            hop_soon(8'(64 + round % 8), 1'b0, 1'b0, at_edge);
            wait_core(HOP_LATENCY);
            set_run(4'h0);
            wait_core(20);
            probe_words(round, round % 3 == 2);
            set_run(4'hF);
            wait_core(24);
        end
        $display("probe words: %0d on rounding edges, %0d with a carry across bits 22 to 37", probe_edges, probe_carries);
        set_run(4'h0);
    endtask

    int probe_edges   = 0;
    int probe_carries = 0;

    task automatic probe_words(int round, bit swap);
        bit planned [128];
        for (int s = 0; s < 128; s++) planned[s] = 0;
        for (int step = 0; step < 2 * LANES; step++) begin
            int          lane   = (round + step / 2) % LANES;
            bit          cosine = step % 2 == 1;
            logic [47:0] phi    = model[0].phase + model[0].offset[lane];
            bit          negate;
            logic [6:0]  segment;
            logic [15:0] x;
            logic [63:0] word;
            fold(phi, cosine, negate, segment, x);
            if (planned[segment]) continue;
            planned[segment] = 1;
            if (cosine != swap) begin
                word = edge_word(x, rng.below(2) == 1, rng);
                probe_edges++;
            end else begin
                bit found;
                word = carry_word(x, rng, found);
                probe_carries += found;
            end
            write_table_entry(segment, word);
        end
        ahb_idle();
    endtask

    // ------------------------------------------------------------------------
    // ahb_protocol: transfer rules and register map
    // ------------------------------------------------------------------------
    task automatic test_ahb_protocol();
        logic [15:0] registers [11] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_COEF_LO, ADDR_COEF_HI, ADDR_COEF_CMD,
                                        ADDR_PROF_W0, ADDR_PROF_W1, ADDR_PROF_W2, ADDR_PROF_W3, ADDR_PROF_CMD};
        logic [15:0] staging [6] = '{ADDR_COEF_LO, ADDR_COEF_HI, ADDR_PROF_W0, ADDR_PROF_W1, ADDR_PROF_W2, ADDR_PROF_W3};
        logic [15:0] unmapped [10] = '{16'h000C, 16'h001C, 16'h0034, 16'h0038, 16'h0040, 16'h0100,
                                       16'h1004, 16'h8008, 16'hFFFC, 16'h4030};
        logic [31:0] value;

        // every register, one at a time and back to back
        foreach (registers[i]) ahb_read(registers[i], value);
        foreach (registers[i]) void'(ahb_post(1'b0, registers[i], '0));
        ahb_idle();

        // writes with read-back in the next address phase
        foreach (staging[i]) begin
            void'(ahb_post(1'b1, staging[i], 32'(rng.next())));
            void'(ahb_post(1'b0, staging[i], '0));
        end
        ahb_idle();
        for (int i = 0; i < 24; i++) begin
            void'(ahb_post(rng.below(2) == 1, staging[rng.below(6)], 32'(rng.next())));
        end
        ahb_idle();

        // sizes, alignment, unmapped addresses and read-only registers
        for (int size = 0; size < 8; size++) begin
            if (size == 2) continue;
            void'(ahb_post(1'b1, staging[size % 6], 32'(rng.next()), 3'(size)));
            void'(ahb_post(1'b0, staging[size % 6], '0, 3'(size)));
            void'(ahb_post(1'b1, ADDR_CTRL, 32'hF, 3'(size)));
            void'(ahb_post(1'b0, staging[size % 6], '0));
        end
        ahb_idle();
        foreach (registers[i])
            for (int offset = 1; offset < 4; offset++) begin
                void'(ahb_post(1'b1, registers[i] + 16'(offset), 32'(rng.next())));
                void'(ahb_post(1'b0, registers[i] + 16'(offset), '0));
            end
        ahb_idle();
        foreach (unmapped[i]) begin
            void'(ahb_post(1'b1, unmapped[i], 32'(rng.next())));
            void'(ahb_post(1'b0, unmapped[i], '0));
        end
        void'(ahb_post(1'b1, ADDR_ID, 32'(rng.next())));
        void'(ahb_post(1'b1, ADDR_STATUS, 32'hFFFF_FFFF));
        foreach (registers[i]) void'(ahb_post(1'b0, registers[i], '0));
        ahb_idle();

        // IDLE and BUSY, selected or not, and transfers to another slave
        foreach (staging[i]) begin
            void'(ahb_post(1'b1, staging[i], 32'(rng.next()), 3'd2, TRANS_IDLE));
            void'(ahb_post(1'b1, staging[i], 32'(rng.next()), 3'd2, TRANS_BUSY));
            void'(ahb_post(1'b1, staging[i], 32'(rng.next()), 3'd2, TRANS_NONSEQ, 1'b0, i));
            void'(ahb_post(1'b0, staging[i], '0));
            void'(ahb_post(1'b1, ADDR_CTRL, 32'hF, 3'd2, TRANS_BUSY));
            void'(ahb_post(1'b1, ADDR_PROF_CMD, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 2));
            void'(ahb_post(1'b1, staging[i], 32'(rng.next()), 3'd2, TRANS_SEQ));
            void'(ahb_post(1'b0, staging[i], '0, 3'd2, TRANS_SEQ));
        end
        ahb_idle();

        // command registers and an ERROR next to other transfers
        void'(ahb_post(1'b1, ADDR_CTRL, 32'hFFFF_FFF0));
        void'(ahb_post(1'b0, ADDR_CTRL, '0));
        void'(ahb_post(1'b1, ADDR_COEF_CMD, 32'hFFFF_FF85));
        void'(ahb_post(1'b1, 16'h0001, 32'h0));
        void'(ahb_post(1'b1, ADDR_PROF_CMD, 32'hFFFF_FE21));
        void'(ahb_post(1'b0, 16'h000C, '0));
        void'(ahb_post(1'b0, ADDR_STATUS, '0));
        void'(ahb_post(1'b0, ADDR_COEF_CMD, '0));
        void'(ahb_post(1'b0, ADDR_PROF_CMD, '0));
        ahb_idle();
        for (int i = 0; i < 200; i++) begin
            bit          write   = rng.below(2) == 1;
            logic [15:0] address = rng.below(4) == 0 ? 16'(rng.next()) : registers[rng.below(11)];
            logic [2:0]  size    = rng.below(6) == 0 ? 3'(rng.next()) : 3'd2;
            if (write && address == ADDR_COEF_CMD) address = ADDR_COEF_LO;
            if (write && address == ADDR_CTRL) address = ADDR_CTRL + 16'd1;
            void'(ahb_post(write, address, 32'(rng.next()), size, rng.below(8) == 0 ? TRANS_IDLE : TRANS_NONSEQ));
        end
        ahb_idle();
    endtask

    initial begin
        #1;
        fork
            begin
                #(80us);
                fail("watchdog: the test did not finish");
                $display("BENCH FAIL: watchdog in test %s", test_name);
                $finish;
            end
        join_none
        start_up();
        run_test();
        finish_bench();
    end

endmodule
