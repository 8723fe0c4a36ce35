module sce_fetch #(
    parameter int LANES = 8,
    parameter int MASK_MACROS = (LANES + 3) / 4,
    parameter int REQ_SLOTS = (LANES + 1) / 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,
    input  logic                     step_valid,
    output logic                     step_take,
    output logic                     issue_ready,
    input  logic [7:0]               step_act_address,
    input  logic [7:0]               step_wgt_address,
    input  logic                     step_pass_last,
    input  logic                     step_short,
    input  logic                     act_write_valid,
    output logic                     act_write_ready,
    input  logic [7:0]               act_write_address,
    input  logic [255:0]             act_write_values,
    input  logic [31:0]              act_write_mask,
    input  logic                     wgt_write_valid,
    output logic                     wgt_write_ready,
    input  logic [7:0]               wgt_write_address,
    input  logic [LANES-1:0]         wgt_write_lanes,
    input  logic [63:0]              wgt_write_values,
    input  logic [MASK_MACROS-1:0]   wgt_write_groups,
    input  logic [127:0]             wgt_write_masks,
    output logic                     load_next,
    output logic [LANES*32-1:0]      lane_match,
    output logic [LANES*32-1:0]      lane_weight_mask,
    output logic [LANES*64-1:0]      lane_weight_values,
    output logic                     load_mask,
    output logic                     load_prefix,
    output logic                     load_values,
    output logic                     pass_close,
    output logic [159:0]             act_prefix,
    output logic [255:0]             act_values,
    output logic                     idle
);

    localparam logic [2:0] SHORT_INTERVAL = 3'(REQ_SLOTS);
    localparam int LONGEST_INTERVAL = (REQ_SLOTS > 4) ? REQ_SLOTS : 4;
    localparam int CLOSE_DEPTH = LONGEST_INTERVAL + 2;

    function automatic logic [3:0] count_byte(input logic [7:0] bits);
        count_byte = 4'd0;
        for (int i = 0; i < 8; i++) begin
            count_byte = count_byte + {3'd0, bits[i]};
        end
    endfunction

    // at least 8 and at least 7 bits set, from a thermometer count merged pairwise for low depth
    function automatic logic [1:0] count_seven_eight(input logic [31:0] bits);
        logic [8:0] level [32];
        logic [8:0] merged;
        int         reach;
        for (int i = 0; i < 32; i++) begin
            level[i] = {7'd0, bits[i], 1'b1};
        end
        reach = 1;
        for (int width = 16; width >= 1; width = width / 2) begin
            for (int i = 0; i < width; i++) begin
                merged = 9'd1;
                for (int k = 1; k <= 8 && k <= 2 * reach; k++) begin
                    for (int j = 0; j <= reach; j++) begin
                        if (k - j >= 0 && k - j <= reach) begin
                            merged[k] = merged[k] | (level[2*i][j] & level[2*i+1][k-j]);
                        end
                    end
                end
                level[i] = merged;
            end
            reach = (2 * reach > 8) ? 8 : 2 * reach;
        end
        count_seven_eight = level[0][8:7];
    endfunction

    // bit 0: any bit set, bit 1: more than one bit set
    function automatic logic [1:0] count_few(input logic [31:0] bits);
        logic [1:0] level [32];
        for (int i = 0; i < 32; i++) begin
            level[i] = {1'b0, bits[i]};
        end
        for (int width = 16; width >= 1; width = width / 2) begin
            for (int i = 0; i < width; i++) begin
                level[i] = {level[2*i][1] | level[2*i+1][1] | (level[2*i][0] & level[2*i+1][0]),
                            level[2*i][0] | level[2*i+1][0]};
            end
        end
        count_few = level[0];
    endfunction

    logic                    act_enable;
    logic                    act_write;
    logic [7:0]              act_address;
    logic [LANES-1:0]        value_enable;
    logic [LANES-1:0]        value_write;
    logic [MASK_MACROS-1:0]  mask_enable;
    logic [MASK_MACROS-1:0]  mask_write;
    logic [7:0]              wgt_address;

    logic [6:0]              flight;
    logic                    take_short;
    logic                    take_last;
    logic [2:0]              wait_count;
    logic [2:0]              interval;
    logic                    long_step;
    logic                    short_stretch;
    logic                    issue_free;
    logic                    take_possible;
    logic                    act_write_go;
    logic                    wgt_write_go;
    logic [CLOSE_DEPTH-1:0]  close;
    logic [CLOSE_DEPTH-1:0]  close_insert;

    logic [255:0]            act_values_captured;
    logic [31:0]             act_mask_captured;
    logic [LANES*32-1:0]     wgt_mask_captured;
    logic [LANES-1:0]        wgt_seven;
    logic [LANES-1:0]        wgt_eight;
    logic [LANES*64-1:0]     wgt_values_captured;

    logic [LANES*32-1:0]     match_now;
    logic [LANES-1:0]        lane_long;
    logic [159:0]            prefix_now;
    logic [159:0]            act_prefix_next;
    logic [255:0]            act_values_next;

    // issue
    always_comb begin
        interval = 3'd3;
        if (long_step) begin
            interval = 3'd4;
        end
        if (take_short && interval < SHORT_INTERVAL) begin
            interval = SHORT_INTERVAL;
        end
    end

    assign short_stretch = take_short && SHORT_INTERVAL > 3'd3;
    assign issue_free = !flight[0] && !flight[1] && wait_count == 3'd0;
    assign take_possible = step_valid && (flight[2] ? !short_stretch : issue_free);

    // the step length is known in cycle 2, so a 3-cycle step issues its successor from that cycle
    assign issue_ready = flight[2] ? !long_step && !short_stretch : issue_free;
    assign step_take = issue_ready & step_valid;

    // writes are refused whenever a read could be taken, not only when one is. This keeps the
    // late step length off the write path and costs one write slot in a 4-cycle step.
    assign act_write_ready = !take_possible;
    assign wgt_write_ready = !take_possible;
    assign act_write_go = act_write_valid && !take_possible;
    assign wgt_write_go = wgt_write_valid && !take_possible;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flight <= 7'd0;
            wait_count <= 3'd0;
            take_short <= 1'b0;
            take_last <= 1'b0;
        end else begin
            flight <= {flight[5:0], step_take};
            if (take_possible) begin
                take_short <= step_short;
                take_last <= step_pass_last;
            end
            if (flight[2]) begin
                wait_count <= (interval > 3'd4) ? interval - 3'd4 : 3'd0;
            end else if (wait_count != 3'd0) begin
                wait_count <= wait_count - 3'd1;
            end
        end
    end

    // pass close delay line
    always_comb begin
        for (int k = 0; k < CLOSE_DEPTH; k++) begin
            close_insert[k] = flight[2] && take_last && int'(interval) + 1 == k;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close <= '0;
        end else begin
            close <= (close >> 1) | close_insert;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= !step_take && flight[5:0] == 6'd0 && close[CLOSE_DEPTH-1:1] == '0;
        end
    end

    assign load_next = flight[3];
    assign load_mask = flight[4];
    assign load_prefix = flight[5];
    assign load_values = flight[6];
    assign pass_close = close[0];

    // macro inputs; only the enables wait for the step length
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_enable <= 1'b0;
            act_write <= 1'b0;
            value_enable <= '0;
            value_write <= '0;
            mask_enable <= '0;
            mask_write <= '0;
        end else begin
            act_enable <= step_take | act_write_go;
            act_write <= act_write_go;
            value_enable <= {LANES{step_take}} | ({LANES{wgt_write_go}} & wgt_write_lanes);
            value_write <= {LANES{wgt_write_go}} & wgt_write_lanes;
            mask_enable <= {MASK_MACROS{step_take}} | ({MASK_MACROS{wgt_write_go}} & wgt_write_groups);
            mask_write <= {MASK_MACROS{wgt_write_go}} & wgt_write_groups;
        end
    end

    always_ff @(posedge clk) begin
        if (act_write_go) begin
            act_address <= act_write_address;
        end else if (take_possible) begin
            act_address <= step_act_address;
        end
    end

    always_ff @(posedge clk) begin
        if (wgt_write_go) begin
            wgt_address <= wgt_write_address;
        end else if (take_possible) begin
            wgt_address <= step_wgt_address;
        end
    end

    // activation memories
    for (genvar i = 0; i < 4; i++) begin : g_act_value
        logic [63:0] read_data;
        logic        capture_clock;
        logic [63:0] capture;

        sce_sram_256x64 u_act_value (
            .clk        (clk),
            .enable     (act_enable),
            .write      (act_write),
            .address    (act_address),
            .write_data (act_write_values[i*64 +: 64]),
            .read_data  (read_data)
        );

        sce_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (flight[1]),
            .test_enable (test_enable),
            .gated_clk   (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            capture <= read_data;
        end

        assign act_values_captured[i*64 +: 64] = capture;
    end

    logic [31:0] act_mask_read;
    logic        act_mask_clock;

    sce_sram_256x32 u_act_mask (
        .clk        (clk),
        .enable     (act_enable),
        .write      (act_write),
        .address    (act_address),
        .write_data (act_write_mask),
        .read_data  (act_mask_read)
    );

    sce_clock_gate u_act_mask_gate (
        .clk         (clk),
        .enable      (flight[1]),
        .test_enable (test_enable),
        .gated_clk   (act_mask_clock)
    );

    always_ff @(posedge act_mask_clock) begin
        act_mask_captured <= act_mask_read;
    end

    // weight memories
    for (genvar l = 0; l < LANES; l++) begin : g_wgt_value
        logic [63:0] read_data;
        logic        capture_clock;
        logic [63:0] capture;

        sce_sram_256x64 u_wgt_value (
            .clk        (clk),
            .enable     (value_enable[l]),
            .write      (value_write[l]),
            .address    (wgt_address),
            .write_data (wgt_write_values),
            .read_data  (read_data)
        );

        sce_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (flight[1]),
            .test_enable (test_enable),
            .gated_clk   (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            capture <= read_data;
        end

        assign wgt_values_captured[l*64 +: 64] = capture;
    end

    for (genvar g = 0; g < MASK_MACROS; g++) begin : g_wgt_mask
        localparam int USED = (LANES - 4 * g > 4) ? 4 : LANES - 4 * g;

        // a partial group at 9 or 10 lanes leaves the top of the mask word unread
        // verilator lint_off UNUSEDSIGNAL
        logic [127:0]        read_data;
        // verilator lint_on UNUSEDSIGNAL
        logic                capture_clock;
        logic [USED*32-1:0]  capture;

        sce_sram_256x128 u_wgt_mask (
            .clk        (clk),
            .enable     (mask_enable[g]),
            .write      (mask_write[g]),
            .address    (wgt_address),
            .write_data (wgt_write_masks),
            .read_data  (read_data)
        );

        sce_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (flight[1]),
            .test_enable (test_enable),
            .gated_clk   (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            capture <= read_data[USED*32-1:0];
        end

        assign wgt_mask_captured[g*128 +: USED*32] = capture;

        // weight bit counts are taken at capture to shorten the issue decision in cycle 2
        for (genvar j = 0; j < USED; j++) begin : g_count
            logic [1:0] count;
            logic       seven;
            logic       eight;

            assign count = count_seven_eight(read_data[j*32 +: 32]);

            always_ff @(posedge capture_clock) begin
                seven <= count[0];
                eight <= count[1];
            end

            assign wgt_seven[4*g+j] = seven;
            assign wgt_eight[4*g+j] = eight;
        end
    end

    // matches and step length
    // a weight chunk holds at most eight bits, so seven matches means at most one weight bit
    // without an activation beside it (none when the chunk has exactly seven).
    for (genvar l = 0; l < LANES; l++) begin : g_match
        logic [1:0] missing;

        assign match_now[l*32 +: 32] = act_mask_captured & wgt_mask_captured[l*32 +: 32];
        assign missing = count_few(~act_mask_captured & wgt_mask_captured[l*32 +: 32]);
        assign lane_long[l] = (wgt_seven[l] && !missing[0]) || (wgt_eight[l] && !missing[1]);
    end

    assign long_step = |lane_long;

    // byte bases of the activation prefix counts, cycle 2
    logic [3:0] byte_count [3];
    logic [4:0] pair_base;
    logic [4:0] byte_base [1:3];
    logic [4:0] byte_base_stage [1:3];
    logic [7:0] below;

    always_comb begin
        for (int b = 0; b < 3; b++) begin
            byte_count[b] = count_byte(act_mask_captured[b*8 +: 8]);
        end
        pair_base = {1'b0, byte_count[0]} + {1'b0, byte_count[1]};
        byte_base[1] = {1'b0, byte_count[0]};
        byte_base[2] = pair_base;
        byte_base[3] = pair_base + {1'b0, byte_count[2]};
    end

    // cycle 2 broadcast stage
    logic stage_clock;

    sce_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (flight[2]),
        .test_enable (test_enable),
        .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        lane_match <= match_now;
        byte_base_stage[1] <= byte_base[1];
        byte_base_stage[2] <= byte_base[2];
        byte_base_stage[3] <= byte_base[3];
    end

    assign lane_weight_mask = wgt_mask_captured;
    assign lane_weight_values = wgt_values_captured;

    // prefix counts finished in cycle 3; the mask capture is still stable then
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            below = 8'hff >> (8 - j);
            prefix_now[j*5 +: 5] = {1'b0, count_byte(act_mask_captured[7:0] & below)};
            for (int b = 1; b < 4; b++) begin
                prefix_now[(b*8+j)*5 +: 5] = byte_base_stage[b] + {1'b0, count_byte(act_mask_captured[b*8 +: 8] & below)};
            end
        end
    end

    // activation next and current, read by every lane
    logic next_clock;
    logic prefix_clock;
    logic values_clock;

    sce_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (flight[3]),
        .test_enable (test_enable),
        .gated_clk   (next_clock)
    );

    sce_clock_gate u_prefix_gate (
        .clk         (clk),
        .enable      (flight[5]),
        .test_enable (test_enable),
        .gated_clk   (prefix_clock)
    );

    sce_clock_gate u_values_gate (
        .clk         (clk),
        .enable      (flight[6]),
        .test_enable (test_enable),
        .gated_clk   (values_clock)
    );

    always_ff @(posedge next_clock) begin
        act_prefix_next <= prefix_now;
        act_values_next <= act_values_captured;
    end

    always_ff @(posedge prefix_clock) begin
        act_prefix <= act_prefix_next;
    end

    always_ff @(posedge values_clock) begin
        act_values <= act_values_next;
    end

    // latency and spacing checks
    logic [3:0] read_history;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_history <= 4'd0;
        end else begin
            read_history <= {read_history[2:0], act_enable & !act_write};
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (load_mask == read_history[3]);
            assert (!(step_take && (flight[0] || flight[1])));
        end
    end

endmodule
