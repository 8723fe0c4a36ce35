module sce_sequencer #(
    parameter int LANES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 job_start,
    input  logic [7:0]           cfg_in_width,
    input  logic [6:0]           cfg_in_chunks,
    input  logic [2:0]           cfg_kernel,
    input  logic [1:0]           cfg_stride,
    input  logic [15:0]          cfg_out_rows,
    output logic                 job_busy,
    output logic                 job_done,
    output logic                 wgt_phase,
    output logic                 act_phase,
    output logic [8:0]           row_chunks,
    output logic [17:0]          in_rows,
    output logic [3:0]           slots,
    output logic [8:0]           wgt_chunks,
    output logic [7:0]           out_width,
    input  logic                 wgt_done,
    input  logic [17:0]          rows_written,
    output logic [17:0]          row_write_limit,
    output logic                 step_valid,
    input  logic                 step_take,
    input  logic                 issue_ready,
    output logic [7:0]           step_act_address,
    output logic [7:0]           step_wgt_address,
    output logic                 step_pass_last,
    output logic                 step_short,
    input  logic                 fetch_idle,
    input  logic                 out_room,
    output logic                 out_reserve,
    input  logic                 out_job_done,
    input  logic [LANES*2-1:0]   lane_pairs,
    output logic [31:0]          count_cycles,
    output logic [31:0]          count_macs,
    output logic [31:0]          count_stalls,
    output logic [31:0]          count_mac_cycles
);

    localparam int PASSES = (32 + LANES - 1) / LANES;
    localparam logic [2:0] PASS_LAST = 3'(PASSES - 1);
    localparam logic PASS_SINGLE = PASSES == 1;

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] SETUP = 3'd1;
    localparam logic [2:0] WEIGHTS = 3'd2;
    localparam logic [2:0] COMPUTE = 3'd3;
    localparam logic [2:0] DRAIN = 3'd4;

    logic [2:0]   state;

    // layer constants
    logic [6:0]   chunk_count;
    logic [8:0]   kernel_weights;
    logic [7:0]   seg_last;
    logic         seg_single;
    logic [2:0]   kernel_last;
    logic         kernel_single;
    logic         stride_two;
    logic [1:0]   stride;
    logic [7:0]   x_last;
    logic         x_single;
    logic [7:0]   pixel_step;
    logic [3:0]   slots_last;
    logic [7:0]   row_chunks_double;

    // step position
    logic [7:0]   seg_left;
    logic         seg_end;
    logic [2:0]   ky_left;
    logic         ky_end;
    logic [2:0]   pass_left;
    logic         pass_end;
    logic [7:0]   x_left;
    logic         x_end;
    logic         o_end;
    logic [17:0]  row_need;
    logic [7:0]   pixel_base;
    logic [7:0]   column;
    logic [3:0]   tap_slot;
    logic [7:0]   tap_base;
    logic [3:0]   first_slot;
    logic [7:0]   first_base;
    logic         need_reserve;
    logic         step_taken;

    logic         pass_done;
    logic         pixel_done;
    logic         row_done;
    logic         job_end;

    logic [7:0]   next_seg_left;
    logic         next_seg_end;
    logic [2:0]   next_ky_left;
    logic         next_ky_end;
    logic [2:0]   next_pass_left;
    logic         next_pass_end;
    logic [7:0]   next_x_left;
    logic         next_x_end;
    logic         next_o_end;
    logic [17:0]  next_row_need;
    logic [7:0]   next_pixel_base;
    logic [7:0]   next_column;
    logic [3:0]   next_tap_slot;
    logic [7:0]   next_tap_base;
    logic [3:0]   next_first_slot;
    logic [7:0]   next_first_base;

    logic         rows_ready;
    logic [17:0]  row_limit_sum;

    logic [4:0]   pair_sum_next;
    logic [4:0]   pair_sum;
    logic         pair_any;
    logic         stall_cycle;
    logic         mac_started;
    logic [31:0]  mac_span;

    // weight chunks per input chunk (P * K * K)
    always_comb begin
        case (cfg_kernel)
            3'd1: kernel_weights = 9'(PASSES);
            3'd3: kernel_weights = 9'(9 * PASSES);
            3'd5: kernel_weights = 9'(25 * PASSES);
            default: kernel_weights = 9'(49 * PASSES);
        endcase
    end

    assign stride = stride_two ? 2'd2 : 2'd1;
    assign slots_last = slots - 4'd1;
    assign row_chunks_double = {row_chunks[6:0], 1'b0};

    // next step position
    assign pass_done = seg_end & ky_end;
    assign pixel_done = pass_done & pass_end;
    assign row_done = pixel_done & x_end;
    assign job_end = row_done & o_end;

    always_comb begin
        next_seg_left = seg_end ? seg_last : seg_left - 8'd1;
        next_seg_end = seg_end ? seg_single : seg_left == 8'd1;

        next_ky_left = ky_left;
        next_ky_end = ky_end;
        if (seg_end) begin
            next_ky_left = ky_end ? kernel_last : ky_left - 3'd1;
            next_ky_end = ky_end ? kernel_single : ky_left == 3'd1;
        end

        next_pass_left = pass_left;
        next_pass_end = pass_end;
        if (pass_done) begin
            next_pass_left = pass_end ? PASS_LAST : pass_left - 3'd1;
            next_pass_end = pass_end ? PASS_SINGLE : pass_left == 3'd1;
        end

        next_x_left = x_left;
        next_x_end = x_end;
        next_pixel_base = pixel_base;
        if (pixel_done) begin
            next_x_left = x_end ? x_last : x_left - 8'd1;
            next_x_end = x_end ? x_single : x_left == 8'd1;
            next_pixel_base = x_end ? 8'd0 : pixel_base + pixel_step;
        end

        next_row_need = row_need;
        next_o_end = o_end;
        if (row_done) begin
            next_row_need = row_need + {16'd0, stride};
            next_o_end = next_row_need == in_rows;
        end

        next_column = seg_end ? next_pixel_base : column + 8'd1;
    end

    // row slots, input row o*S+ky in slot (o*S+ky) mod SLOTS
    always_comb begin
        next_first_slot = first_slot;
        next_first_base = first_base;
        if (row_done) begin
            if (first_slot == slots_last) begin
                next_first_slot = stride_two ? 4'd1 : 4'd0;
                next_first_base = stride_two ? row_chunks[7:0] : 8'd0;
            end else if (stride_two && first_slot == slots_last - 4'd1) begin
                next_first_slot = 4'd0;
                next_first_base = 8'd0;
            end else begin
                next_first_slot = first_slot + {2'd0, stride};
                next_first_base = first_base + (stride_two ? row_chunks_double : row_chunks[7:0]);
            end
        end

        next_tap_slot = tap_slot;
        next_tap_base = tap_base;
        if (seg_end) begin
            if (!ky_end) begin
                next_tap_slot = (tap_slot == slots_last) ? 4'd0 : tap_slot + 4'd1;
                next_tap_base = (tap_slot == slots_last) ? 8'd0 : tap_base + row_chunks[7:0];
            end else begin
                next_tap_slot = next_first_slot;
                next_tap_base = next_first_base;
            end
        end
    end

    // job state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            job_busy <= 1'b0;
            job_done <= 1'b0;
            wgt_phase <= 1'b0;
        end else begin
            job_done <= 1'b0;
            if (job_start) begin
                state <= SETUP;
                job_busy <= 1'b1;
                wgt_phase <= 1'b0;
            end else begin
                case (state)
                    SETUP: begin
                        if (chunk_count == 7'd0) begin
                            state <= WEIGHTS;
                            wgt_phase <= 1'b1;
                        end
                    end
                    WEIGHTS: begin
                        if (wgt_done) begin
                            state <= COMPUTE;
                            wgt_phase <= 1'b0;
                        end
                    end
                    COMPUTE: begin
                        if (step_taken && job_end) begin
                            state <= DRAIN;
                        end
                    end
                    DRAIN: begin
                        if (out_job_done) begin
                            state <= IDLE;
                            job_busy <= 1'b0;
                            job_done <= 1'b1;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // layer constants, exact for legal layers only, which the start check guarantees
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_chunks <= 9'd0;
            wgt_chunks <= 9'd0;
            in_rows <= 18'd0;
            slots <= 4'd0;
            out_width <= 8'd0;
            step_short <= 1'b0;
            stride_two <= 1'b0;
        end else if (job_start) begin
            chunk_count <= cfg_in_chunks;
            row_chunks <= 9'd0;
            seg_last <= 8'hff;
            wgt_chunks <= 9'd0;
            kernel_last <= cfg_kernel - 3'd1;
            kernel_single <= cfg_kernel == 3'd1;
            stride_two <= cfg_stride == 2'd2;
            slots <= {1'b0, cfg_kernel} + {2'd0, cfg_stride};
            step_short <= cfg_kernel == 3'd1 && cfg_in_chunks == 7'd1;
            if (cfg_stride == 2'd2) begin
                in_rows <= {1'b0, cfg_out_rows, 1'b0} + {15'd0, cfg_kernel} - 18'd2;
                x_last <= (cfg_in_width - {5'd0, cfg_kernel}) >> 1;
                out_width <= ((cfg_in_width - {5'd0, cfg_kernel}) >> 1) + 8'd1;
                pixel_step <= {cfg_in_chunks, 1'b0};
            end else begin
                in_rows <= {2'd0, cfg_out_rows} + {15'd0, cfg_kernel} - 18'd1;
                x_last <= cfg_in_width - {5'd0, cfg_kernel};
                out_width <= cfg_in_width - {5'd0, cfg_kernel} + 8'd1;
                pixel_step <= {1'b0, cfg_in_chunks};
            end
        end else if (state == SETUP) begin
            if (chunk_count != 7'd0) begin
                chunk_count <= chunk_count - 7'd1;
                row_chunks <= row_chunks + {1'b0, cfg_in_width};
                seg_last <= seg_last + {5'd0, cfg_kernel};
                wgt_chunks <= wgt_chunks + kernel_weights;
            end else begin
                seg_single <= seg_last == 8'd0;
                x_single <= x_last == 8'd0;
            end
        end
    end

    // the descriptor advances one cycle after the take to keep the late take strobe on a single
    // flop. The fetch never issues again within three cycles, so the stale descriptor is not taken.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_taken <= 1'b0;
        end else begin
            step_taken <= step_take;
        end
    end

    // step descriptor
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_need <= 18'd0;
            o_end <= 1'b0;
            step_pass_last <= 1'b0;
        end else if (job_start) begin
            row_need <= {15'd0, cfg_kernel};
            o_end <= cfg_out_rows == 16'd1;
        end else if (state == SETUP && chunk_count == 7'd0) begin
            seg_left <= seg_last;
            seg_end <= seg_last == 8'd0;
            ky_left <= kernel_last;
            ky_end <= kernel_single;
            pass_left <= PASS_LAST;
            pass_end <= PASS_SINGLE;
            x_left <= x_last;
            x_end <= x_last == 8'd0;
            pixel_base <= 8'd0;
            column <= 8'd0;
            tap_slot <= 4'd0;
            tap_base <= 8'd0;
            first_slot <= 4'd0;
            first_base <= 8'd0;
            step_act_address <= 8'd0;
            step_wgt_address <= 8'd0;
            step_pass_last <= seg_last == 8'd0 && kernel_single;
        end else if (step_taken) begin
            seg_left <= next_seg_left;
            seg_end <= next_seg_end;
            ky_left <= next_ky_left;
            ky_end <= next_ky_end;
            pass_left <= next_pass_left;
            pass_end <= next_pass_end;
            x_left <= next_x_left;
            x_end <= next_x_end;
            o_end <= next_o_end;
            row_need <= next_row_need;
            pixel_base <= next_pixel_base;
            column <= next_column;
            tap_slot <= next_tap_slot;
            tap_base <= next_tap_base;
            first_slot <= next_first_slot;
            first_base <= next_first_base;
            step_act_address <= next_tap_base + next_column;
            step_wgt_address <= pixel_done ? 8'd0 : step_wgt_address + 8'd1;
            step_pass_last <= next_seg_end && next_ky_end;
        end
    end

    // pixel start: rows present and output room reserved
    assign rows_ready = rows_written >= row_need;

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            step_valid <= 1'b0;
            need_reserve <= 1'b0;
            out_reserve <= 1'b0;
        end else begin
            out_reserve <= 1'b0;
            if (state == WEIGHTS) begin
                if (wgt_done && rows_ready && out_room) begin
                    step_valid <= 1'b1;
                    need_reserve <= 1'b0;
                    out_reserve <= 1'b1;
                end else begin
                    need_reserve <= 1'b1;
                end
            end else if (state == COMPUTE) begin
                if (step_taken) begin
                    step_valid <= !pixel_done;
                    need_reserve <= pixel_done && !job_end;
                end else if (need_reserve && rows_ready && out_room) begin
                    step_valid <= 1'b1;
                    need_reserve <= 1'b0;
                    out_reserve <= 1'b1;
                end
            end else begin
                step_valid <= 1'b0;
                need_reserve <= 1'b0;
            end
        end
    end

    // row scoreboard
    assign row_limit_sum = row_need + {16'd0, stride};

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            row_write_limit <= 18'd0;
            act_phase <= 1'b0;
        end else begin
            row_write_limit <= (row_limit_sum > in_rows) ? in_rows : row_limit_sum;
            act_phase <= state != IDLE && state != SETUP && rows_written < in_rows;
        end
    end

    // counters
    always_comb begin
        pair_sum_next = 5'd0;
        for (int l = 0; l < LANES; l++) begin
            pair_sum_next = pair_sum_next + {3'd0, lane_pairs[l*2 +: 2]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_sum <= 5'd0;
            pair_any <= 1'b0;
            stall_cycle <= 1'b0;
        end else begin
            pair_sum <= pair_sum_next;
            pair_any <= |lane_pairs;
            stall_cycle <= state == COMPUTE && issue_ready && !step_valid;
        end
    end

    // the done cycle is counted too, so CYCLES is the distance from the start pulse to the done pulse
    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            count_cycles <= 32'd0;
        end else if (job_busy || job_done) begin
            count_cycles <= count_cycles + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            count_macs <= 32'd0;
            count_stalls <= 32'd0;
            count_mac_cycles <= 32'd0;
            mac_started <= 1'b0;
            mac_span <= 32'd0;
        end else if (job_busy) begin
            count_macs <= count_macs + {27'd0, pair_sum};
            count_stalls <= count_stalls + {31'd0, stall_cycle};
            if (mac_started) begin
                mac_span <= mac_span + 32'd1;
                if (pair_any) begin
                    count_mac_cycles <= mac_span + 32'd1;
                end
            end else if (pair_any) begin
                mac_started <= 1'b1;
                mac_span <= 32'd1;
                count_mac_cycles <= 32'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && state == DRAIN && out_job_done) begin
            assert (fetch_idle);
        end
    end

endmodule
