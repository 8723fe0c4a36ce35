module sce #(
    parameter int LANES = 8
) (
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  logic [127:0]  s_act_tdata,
    input  logic          s_act_tvalid,
    output logic          s_act_tready,
    input  logic          s_act_tlast,
    output logic [127:0]  m_out_tdata,
    output logic          m_out_tvalid,
    input  logic          m_out_tready,
    output logic          m_out_tlast,
    input  logic [127:0]  s_wgt_tdata,
    input  logic          s_wgt_tvalid,
    output logic          s_wgt_tready,
    input  logic          s_wgt_tlast,
    input  logic          cfg_clk,
    input  logic          cfg_rst_n,
    input  logic          cfg_req,
    input  logic          cfg_we,
    input  logic [15:0]   cfg_addr,
    input  logic [31:0]   cfg_wdata,
    output logic          cfg_ack,
    output logic [31:0]   cfg_rdata,
    output logic          cfg_irq,
    input  logic          scan_en,
    input  logic          test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0]   scan_out
);

    localparam int MASK_MACROS = (LANES + 3) / 4;
    localparam int REQ_SLOTS = (LANES + 1) / 2;

    logic                       core_reset_n;
    logic                       cfg_reset_n;

    logic                       job_start;
    logic                       flush_active;
    logic [7:0]                 core_in_width;
    logic [6:0]                 core_in_chunks;
    logic [2:0]                 core_kernel;
    logic [1:0]                 core_stride;
    logic [15:0]                core_out_rows;
    logic [15:0]                core_scale;
    logic [4:0]                 core_shift;
    logic [6:0]                 core_threshold;
    logic                       job_busy;
    logic                       job_done;
    logic                       cfg_ack_internal;
    logic                       cfg_irq_internal;

    logic                       wgt_phase;
    logic                       act_phase;
    logic [8:0]                 row_chunks;
    logic [17:0]                in_rows;
    logic [3:0]                 slots;
    logic [8:0]                 wgt_chunks;
    logic [7:0]                 out_width;
    logic                       wgt_done;
    logic [17:0]                rows_written;
    logic [17:0]                row_write_limit;
    logic [31:0]                count_cycles;
    logic [31:0]                count_macs;
    logic [31:0]                count_stalls;
    logic [31:0]                count_mac_cycles;

    logic                       step_valid;
    logic                       step_take;
    logic                       issue_ready;
    logic [7:0]                 step_act_address;
    logic [7:0]                 step_wgt_address;
    logic                       step_pass_last;
    logic                       step_short;
    logic                       fetch_idle;

    logic                       act_tready;
    logic                       act_write_valid;
    logic                       act_write_ready;
    logic [7:0]                 act_write_address;
    logic [255:0]               act_write_values;
    logic [31:0]                act_write_mask;
    logic                       err_act_frame;

    logic                       wgt_tready;
    logic                       wgt_write_valid;
    logic                       wgt_write_ready;
    logic [7:0]                 wgt_write_address;
    logic [LANES-1:0]           wgt_write_lanes;
    logic [63:0]                wgt_write_values;
    logic [MASK_MACROS-1:0]     wgt_write_groups;
    logic [127:0]               wgt_write_masks;
    logic                       err_wgt_overflow;
    logic                       err_wgt_frame;

    logic                       load_next;
    logic [LANES*32-1:0]        lane_match;
    logic [LANES*32-1:0]        lane_weight_mask;
    logic [LANES*64-1:0]        lane_weight_values;
    logic                       load_mask;
    logic                       load_prefix;
    logic                       load_values;
    logic                       pass_close;
    logic [159:0]               act_prefix;
    logic [255:0]               act_values;

    logic [2*REQ_SLOTS*24-1:0]  hold_values;
    logic [LANES-1:0]           hold_strobes;
    logic [LANES-1:0]           lane_saturated;
    logic [LANES*2-1:0]         lane_pairs;

    logic [1:0]                 result_valid;
    logic [15:0]                result_value;
    logic [7:0]                 result_slot;
    logic [1:0]                 result_last;

    logic                       out_room;
    logic                       out_reserve;
    logic                       out_job_done;
    logic                       out_tvalid;

    // resets
    sce_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    sce_reset_sync u_cfg_reset_sync (
        .clk       (cfg_clk),
        .rst_n_pin (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_reset_n)
    );

    // handshake outputs are forced low by the asynchronously asserted reset, not at the next edge
    assign s_act_tready = (act_tready | flush_active) & core_reset_n;
    assign s_wgt_tready = (wgt_tready | flush_active) & core_reset_n;
    assign m_out_tvalid = out_tvalid & core_reset_n;
    assign cfg_ack = cfg_ack_internal & cfg_reset_n;
    assign cfg_irq = cfg_irq_internal & cfg_reset_n;

    assign scan_out = 16'd0;

    // control port
    sce_cfg #(
        .LANES (LANES)
    ) u_cfg (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (cfg_reset_n),
        .test_mode         (test_mode),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack_internal),
        .cfg_rdata         (cfg_rdata),
        .cfg_irq           (cfg_irq_internal),
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .core_rst_n_pin    (core_rst_n),
        .job_start         (job_start),
        .flush_active      (flush_active),
        .core_in_width     (core_in_width),
        .core_in_chunks    (core_in_chunks),
        .core_kernel       (core_kernel),
        .core_stride       (core_stride),
        .core_out_rows     (core_out_rows),
        .core_scale        (core_scale),
        .core_shift        (core_shift),
        .core_threshold    (core_threshold),
        .job_busy          (job_busy),
        .job_done          (job_done),
        .err_wgt_overflow  (err_wgt_overflow),
        .err_wgt_frame     (err_wgt_frame),
        .err_act_frame     (err_act_frame),
        .err_acc_saturated (|lane_saturated),
        .count_cycles      (count_cycles),
        .count_macs        (count_macs),
        .count_stalls      (count_stalls),
        .count_mac_cycles  (count_mac_cycles)
    );

    // job control
    sce_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .job_start        (job_start),
        .cfg_in_width     (core_in_width),
        .cfg_in_chunks    (core_in_chunks),
        .cfg_kernel       (core_kernel),
        .cfg_stride       (core_stride),
        .cfg_out_rows     (core_out_rows),
        .job_busy         (job_busy),
        .job_done         (job_done),
        .wgt_phase        (wgt_phase),
        .act_phase        (act_phase),
        .row_chunks       (row_chunks),
        .in_rows          (in_rows),
        .slots            (slots),
        .wgt_chunks       (wgt_chunks),
        .out_width        (out_width),
        .wgt_done         (wgt_done),
        .rows_written     (rows_written),
        .row_write_limit  (row_write_limit),
        .step_valid       (step_valid),
        .step_take        (step_take),
        .issue_ready      (issue_ready),
        .step_act_address (step_act_address),
        .step_wgt_address (step_wgt_address),
        .step_pass_last   (step_pass_last),
        .step_short       (step_short),
        .fetch_idle       (fetch_idle),
        .out_room         (out_room),
        .out_reserve      (out_reserve),
        .out_job_done     (out_job_done),
        .lane_pairs       (lane_pairs),
        .count_cycles     (count_cycles),
        .count_macs       (count_macs),
        .count_stalls     (count_stalls),
        .count_mac_cycles (count_mac_cycles)
    );

    // input streams
    sce_act_unpack u_act_unpack (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .s_act_tdata       (s_act_tdata),
        .s_act_tvalid      (s_act_tvalid),
        .s_act_tready      (act_tready),
        .s_act_tlast       (s_act_tlast),
        .job_start         (job_start),
        .act_phase         (act_phase),
        .row_chunks        (row_chunks),
        .in_rows           (in_rows),
        .slots             (slots),
        .row_write_limit   (row_write_limit),
        .rows_written      (rows_written),
        .act_write_valid   (act_write_valid),
        .act_write_ready   (act_write_ready),
        .act_write_address (act_write_address),
        .act_write_values  (act_write_values),
        .act_write_mask    (act_write_mask),
        .err_act_frame     (err_act_frame)
    );

    sce_wgt_unpack #(
        .LANES       (LANES),
        .MASK_MACROS (MASK_MACROS)
    ) u_wgt_unpack (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .s_wgt_tdata       (s_wgt_tdata),
        .s_wgt_tvalid      (s_wgt_tvalid),
        .s_wgt_tready      (wgt_tready),
        .s_wgt_tlast       (s_wgt_tlast),
        .job_start         (job_start),
        .wgt_phase         (wgt_phase),
        .wgt_chunks        (wgt_chunks),
        .wgt_done          (wgt_done),
        .wgt_write_valid   (wgt_write_valid),
        .wgt_write_ready   (wgt_write_ready),
        .wgt_write_address (wgt_write_address),
        .wgt_write_lanes   (wgt_write_lanes),
        .wgt_write_values  (wgt_write_values),
        .wgt_write_groups  (wgt_write_groups),
        .wgt_write_masks   (wgt_write_masks),
        .err_wgt_overflow  (err_wgt_overflow),
        .err_wgt_frame     (err_wgt_frame)
    );

    // memories and step issue
    sce_fetch #(
        .LANES       (LANES),
        .MASK_MACROS (MASK_MACROS),
        .REQ_SLOTS   (REQ_SLOTS)
    ) u_fetch (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .step_valid         (step_valid),
        .step_take          (step_take),
        .issue_ready        (issue_ready),
        .step_act_address   (step_act_address),
        .step_wgt_address   (step_wgt_address),
        .step_pass_last     (step_pass_last),
        .step_short         (step_short),
        .act_write_valid    (act_write_valid),
        .act_write_ready    (act_write_ready),
        .act_write_address  (act_write_address),
        .act_write_values   (act_write_values),
        .act_write_mask     (act_write_mask),
        .wgt_write_valid    (wgt_write_valid),
        .wgt_write_ready    (wgt_write_ready),
        .wgt_write_address  (wgt_write_address),
        .wgt_write_lanes    (wgt_write_lanes),
        .wgt_write_values   (wgt_write_values),
        .wgt_write_groups   (wgt_write_groups),
        .wgt_write_masks    (wgt_write_masks),
        .load_next          (load_next),
        .lane_match         (lane_match),
        .lane_weight_mask   (lane_weight_mask),
        .lane_weight_values (lane_weight_values),
        .load_mask          (load_mask),
        .load_prefix        (load_prefix),
        .load_values        (load_values),
        .pass_close         (pass_close),
        .act_prefix         (act_prefix),
        .act_values         (act_values),
        .idle               (fetch_idle)
    );

    // lanes
    if (2 * REQ_SLOTS > LANES) begin : g_hold_pad
        assign hold_values[2*REQ_SLOTS*24-1:LANES*24] = '0;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        sce_lane #(
            .REQ_SLOTS (REQ_SLOTS)
        ) u_lane (
            .clk                (core_clk),
            .rst_n              (core_reset_n),
            .test_enable        (scan_en),
            .load_next          (load_next),
            .next_match         (lane_match[l*32 +: 32]),
            .next_weight_mask   (lane_weight_mask[l*32 +: 32]),
            .next_weight_values (lane_weight_values[l*64 +: 64]),
            .load_mask          (load_mask),
            .load_prefix        (load_prefix),
            .load_values        (load_values),
            .pass_close         (pass_close),
            .act_prefix         (act_prefix),
            .act_values         (act_values),
            .hold_value         (hold_values[l*24 +: 24]),
            .hold_strobe        (hold_strobes[l]),
            .saturated          (lane_saturated[l]),
            .pairs              (lane_pairs[l*2 +: 2])
        );
    end

    // lanes run in lockstep, so lane 0's strobe starts both requantizers
    always_ff @(posedge core_clk) begin
        if (core_reset_n) begin
            assert (hold_strobes == {LANES{hold_strobes[0]}});
            assert (!(flush_active && (act_tready || wgt_tready)));
        end
    end

    // requantizers, g takes lanes g*REQ_SLOTS and up
    for (genvar g = 0; g < 2; g++) begin : g_requant
        sce_requant #(
            .SLOTS (REQ_SLOTS)
        ) u_requant (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .test_enable  (scan_en),
            .start        (hold_strobes[0]),
            .holds        (hold_values[g*REQ_SLOTS*24 +: REQ_SLOTS*24]),
            .scale        (core_scale),
            .shift        (core_shift),
            .threshold    (core_threshold),
            .result_valid (result_valid[g]),
            .result_value (result_value[g*8 +: 8]),
            .result_slot  (result_slot[g*4 +: 4]),
            .result_last  (result_last[g])
        );
    end

    // output stream
    sce_out_pack #(
        .LANES     (LANES),
        .REQ_SLOTS (REQ_SLOTS)
    ) u_out_pack (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .test_enable   (scan_en),
        .job_start     (job_start),
        .out_width     (out_width),
        .out_rows      (core_out_rows),
        .result0_valid (result_valid[0]),
        .result0_value (result_value[7:0]),
        .result0_slot  (result_slot[3:0]),
        .result0_last  (result_last[0]),
        .result1_valid (result_valid[1]),
        .result1_value (result_value[15:8]),
        .result1_slot  (result_slot[7:4]),
        .result1_last  (result_last[1]),
        .out_room      (out_room),
        .out_reserve   (out_reserve),
        .out_job_done  (out_job_done),
        .m_out_tdata   (m_out_tdata),
        .m_out_tvalid  (out_tvalid),
        .m_out_tready  (m_out_tready),
        .m_out_tlast   (m_out_tlast)
    );

endmodule
