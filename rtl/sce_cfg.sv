module sce_cfg #(
    parameter int LANES = 8
) (
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         test_mode,
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [15:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_irq,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         core_rst_n_pin,
    output logic         job_start,
    output logic         flush_active,
    output logic [7:0]   core_in_width,
    output logic [6:0]   core_in_chunks,
    output logic [2:0]   core_kernel,
    output logic [1:0]   core_stride,
    output logic [15:0]  core_out_rows,
    output logic [15:0]  core_scale,
    output logic [4:0]   core_shift,
    output logic [6:0]   core_threshold,
    input  logic         job_busy,
    input  logic         job_done,
    input  logic         err_wgt_overflow,
    input  logic         err_wgt_frame,
    input  logic         err_act_frame,
    input  logic         err_acc_saturated,
    input  logic [31:0]  count_cycles,
    input  logic [31:0]  count_macs,
    input  logic [31:0]  count_stalls,
    input  logic [31:0]  count_mac_cycles
);

    localparam int PASSES = (32 + LANES - 1) / LANES;
    localparam logic [31:0] ID_VALUE = {16'h5CE0, 8'h01, 8'(LANES)};

    // STATUS bits
    localparam int BUSY = 0;
    localparam int DONE = 1;
    localparam int CORE_RESET = 2;
    localparam int CORE_IN_RESET = 3;
    localparam int START_REFUSED = 4;
    localparam int CONFIG_ERROR = 5;
    localparam int ERROR_FIRST = 8;
    localparam logic [11:0] STICKY_MASK = 12'hF36;

    // register indices (address bits 5:2)
    localparam logic [3:0] INDEX_ID = 4'd0;
    localparam logic [3:0] INDEX_CONTROL = 4'd1;
    localparam logic [3:0] INDEX_STATUS = 4'd2;
    localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd3;
    localparam logic [3:0] INDEX_IN_WIDTH = 4'd4;
    localparam logic [3:0] INDEX_IN_CHUNKS = 4'd5;
    localparam logic [3:0] INDEX_KERNEL = 4'd6;
    localparam logic [3:0] INDEX_STRIDE = 4'd7;
    localparam logic [3:0] INDEX_OUT_ROWS = 4'd8;
    localparam logic [3:0] INDEX_SCALE = 4'd9;
    localparam logic [3:0] INDEX_SHIFT = 4'd10;
    localparam logic [3:0] INDEX_THRESHOLD = 4'd11;

    // IN_CHUNKS limit per kernel from P*K*K*IN_CHUNKS <= 256
    localparam logic [6:0] CHUNK_LIMIT_K1 = 7'(256 / PASSES);
    localparam logic [6:0] CHUNK_LIMIT_K3 = 7'(256 / (PASSES * 9));
    localparam logic [6:0] CHUNK_LIMIT_K5 = 7'(256 / (PASSES * 25));
    localparam logic [6:0] CHUNK_LIMIT_K7 = 7'(256 / (PASSES * 49));

    logic        core_rst_n_flag;
    logic        core_rst_n_synced;
    logic        core_rst_n_cfg;
    logic        core_in_reset;

    logic        start_request;
    logic        start_ack_synced;
    logic        start_idle;
    logic        read_request;
    logic        read_ack_synced;
    logic        done_request_synced;
    logic        done_ack;
    logic        done_event;
    logic [3:0]  error_raised;
    logic [3:0]  error_raised_next;
    logic [3:0]  error_toggle;
    logic [3:0]  error_synced;
    logic [3:0]  error_previous;
    logic [3:0]  error_event;

    logic [7:0]  in_width;
    logic [6:0]  in_chunks;
    logic [2:0]  kernel;
    logic [1:0]  stride;
    logic [15:0] out_rows;
    logic [15:0] scale;
    logic [4:0]  shift;
    logic [6:0]  threshold;
    logic        busy;
    logic        flush;
    logic [11:0] sticky;
    logic [11:0] irq_enable;

    logic [3:0]  slots;
    logic [14:0] row_chunks;
    logic [7:0]  row_chunk_limit;
    logic [6:0]  chunk_limit;
    logic        layer_legal;

    logic        access;
    logic [3:0]  index;
    logic        mapped;
    logic        write_access;
    logic        read_access;
    logic        control_write;
    logic        status_write;
    logic        irq_enable_write;
    logic        layer_write;
    logic        counter_read;
    logic        start_write;
    logic        start_refused;
    logic        start_accept;
    logic        access_wait;
    logic        access_done;
    logic [11:0] sticky_set;
    logic [11:0] sticky_clear;
    logic [31:0] status_value;
    logic [1:0]  counter_index;
    logic [31:0] counter_value;
    logic [31:0] read_value;

    logic        start_request_synced;
    logic        flag_released;
    logic        flag_seen;
    logic        start_armed;
    logic        start_ack;
    logic        start_take;
    logic        read_request_synced;
    logic        read_armed;
    logic        read_ack;
    logic        read_take;
    logic        done_ack_synced;
    logic        done_pending;
    logic        done_request;
    logic        done_raise;
    logic        flush_synced;
    logic [31:0] snapshot_cycles;
    logic [31:0] snapshot_macs;
    logic [31:0] snapshot_stalls;
    logic [31:0] snapshot_mac_cycles;

    logic        unused;

    assign unused = ^cfg_wdata[31:16];

    // core reset flag
    // Set asynchronously by the core reset pin and released on cfg_clk, so a
    // core reset pulse shorter than a cfg_clk period is still seen here.
    sce_reset_sync u_core_reset_flag (
        .clk       (cfg_clk),
        .rst_n_pin (core_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_flag)
    );

    // The flag is set between cfg_clk edges, so only this synchronizer samples
    // it. Control flip-flops that read it directly could disagree on the edge
    // at which it arrived. The error crossing takes it as an asynchronous
    // clear alone (below).
    sce_sync u_core_reset_flag_sync (
        .clk     (cfg_clk),
        .rst_n   (1'b1),
        .clear_n (1'b1),
        .d       (core_rst_n_flag),
        .q       (core_rst_n_synced)
    );

    // scan test drives the flag straight from the pin
    assign core_rst_n_cfg = test_mode ? core_rst_n_pin : core_rst_n_synced;
    assign core_in_reset = ~core_rst_n_cfg;

    // core to cfg synchronizers
    // These are cleared by the core reset flag and not by cfg_rst_n: they must
    // keep following the core through a cfg reset, and start from the core's
    // reset state when the flag releases.
    sce_sync u_start_ack_sync (
        .clk     (cfg_clk),
        .rst_n   (core_rst_n_cfg),
        .clear_n (1'b1),
        .d       (start_ack),
        .q       (start_ack_synced)
    );

    sce_sync u_read_ack_sync (
        .clk     (cfg_clk),
        .rst_n   (core_rst_n_cfg),
        .clear_n (1'b1),
        .d       (read_ack),
        .q       (read_ack_synced)
    );

    sce_sync u_done_request_sync (
        .clk     (cfg_clk),
        .rst_n   (core_rst_n_cfg),
        .clear_n (1'b1),
        .d       (done_request),
        .q       (done_request_synced)
    );

    for (genvar i = 0; i < 4; i++) begin : g_error_sync
        sce_sync u_error_sync (
            .clk     (cfg_clk),
            .rst_n   (core_rst_n_cfg),
            .clear_n (core_rst_n_flag),
            .d       (error_toggle[i]),
            .q       (error_synced[i])
        );
    end

    // cfg to core synchronizers
    // These have no reset. Cleared stages would show a request that is still
    // high as low for two cycles after a core reset and arm the core too early.
    sce_sync u_start_request_sync (
        .clk     (core_clk),
        .rst_n   (1'b1),
        .clear_n (1'b1),
        .d       (start_request),
        .q       (start_request_synced)
    );

    sce_sync u_read_request_sync (
        .clk     (core_clk),
        .rst_n   (1'b1),
        .clear_n (1'b1),
        .d       (read_request),
        .q       (read_request_synced)
    );

    sce_sync u_done_ack_sync (
        .clk     (core_clk),
        .rst_n   (1'b1),
        .clear_n (1'b1),
        .d       (done_ack),
        .q       (done_ack_synced)
    );

    sce_sync u_flush_sync (
        .clk     (core_clk),
        .rst_n   (1'b1),
        .clear_n (1'b1),
        .d       (flush),
        .q       (flush_synced)
    );

    sce_sync u_flag_release_sync (
        .clk     (core_clk),
        .rst_n   (1'b1),
        .clear_n (1'b1),
        .d       (core_rst_n_synced),
        .q       (flag_released)
    );

    // access decode
    assign access = cfg_req & ~cfg_ack;
    assign index = cfg_addr[5:2];
    assign mapped = (cfg_addr[15:6] == 10'd0) & (cfg_addr[1:0] == 2'd0);
    assign write_access = access & cfg_we & mapped;
    assign read_access = access & ~cfg_we & mapped;
    assign control_write = write_access & (index == INDEX_CONTROL);
    assign status_write = write_access & (index == INDEX_STATUS);
    assign irq_enable_write = write_access & (index == INDEX_IRQ_ENABLE);
    assign layer_write = write_access & (index >= INDEX_IN_WIDTH) & (index <= INDEX_THRESHOLD);
    assign counter_read = read_access & (index[3:2] == 2'b11);

    // layer legality
    assign slots = {1'b0, kernel} + {2'b00, stride};
    assign row_chunks = in_width * in_chunks;

    // (K+S)*IN_WIDTH*IN_CHUNKS <= 256 is checked as IN_WIDTH*IN_CHUNKS <= floor(256/(K+S))
    always_comb begin
        case (slots)
            4'd2: row_chunk_limit = 8'd128;
            4'd3: row_chunk_limit = 8'd85;
            4'd4: row_chunk_limit = 8'd64;
            4'd5: row_chunk_limit = 8'd51;
            4'd6: row_chunk_limit = 8'd42;
            4'd7: row_chunk_limit = 8'd36;
            4'd8: row_chunk_limit = 8'd32;
            4'd9: row_chunk_limit = 8'd28;
            default: row_chunk_limit = 8'd0;
        endcase
    end

    always_comb begin
        case (kernel)
            3'd1: chunk_limit = CHUNK_LIMIT_K1;
            3'd3: chunk_limit = CHUNK_LIMIT_K3;
            3'd5: chunk_limit = CHUNK_LIMIT_K5;
            3'd7: chunk_limit = CHUNK_LIMIT_K7;
            default: chunk_limit = 7'd0;
        endcase
    end

    assign layer_legal = kernel[0]
                       & ((stride == 2'd1) | (stride == 2'd2))
                       & (in_chunks != 7'd0)
                       & (in_width >= {5'd0, kernel})
                       & (out_rows != 16'd0)
                       & (row_chunks <= {7'd0, row_chunk_limit})
                       & (in_chunks <= chunk_limit);

    // start
    assign start_idle = ~start_request & ~start_ack_synced;
    assign start_write = control_write & cfg_wdata[0];
    assign start_refused = start_write & (busy | core_in_reset | ~layer_legal | flush | cfg_wdata[1]);
    assign start_accept = start_write & ~start_refused & start_idle;

    // wait states
    // A start or a layer write waits while the start crossing is open, because
    // the core copies the layer registers at an unknown point in it.
    always_comb begin
        access_wait = 1'b0;
        if (start_write & ~start_refused & ~start_idle) begin
            access_wait = 1'b1;
        end
        if (layer_write & ~start_idle) begin
            access_wait = 1'b1;
        end
        if (counter_read & ~core_in_reset & ~(read_request & read_ack_synced)) begin
            access_wait = 1'b1;
        end
    end

    assign access_done = access & ~access_wait;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n || core_in_reset) begin
            start_request <= 1'b0;
        end else if (start_accept) begin
            start_request <= 1'b1;
        end else if (start_ack_synced) begin
            start_request <= 1'b0;
        end
    end

    // counter read
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n || core_in_reset) begin
            read_request <= 1'b0;
        end else if (read_request & read_ack_synced) begin
            read_request <= 1'b0;
        end else if (counter_read & ~read_ack_synced) begin
            read_request <= 1'b1;
        end
    end

    // done
    // The acknowledge holds its value through a cfg reset, so a done that is
    // still pending at the reset is taken afterwards and one that was already
    // taken is not taken again.
    always_ff @(posedge cfg_clk) begin
        if (core_in_reset) begin
            done_ack <= 1'b0;
        end else if (cfg_rst_n) begin
            done_ack <= done_request_synced;
        end
    end

    assign done_event = done_request_synced & ~done_ack & core_rst_n_cfg;

    // core errors
    // Each change of a synchronized toggle is one job's first error of its
    // kind. A change is seen at whatever cfg_clk period, because the toggle
    // holds its new value until the kind first appears in a later job, and
    // that job can start only after this side has taken the earlier job's
    // done. The previous value also follows the toggle during a cfg reset, so
    // an error whose toggle has crossed by the release (one raised three or
    // more cfg_clk cycles before it) is not reported after it; one raised
    // later may be (Sokolovite-SCE interface, Resets).
    // A core reset clears the toggles within a core_clk cycle of the pin's
    // fall, while core_in_reset arrives at the second or third cfg_clk edge.
    // The flag, set at once by the pin, therefore clears the toggles'
    // synchronizers and the previous value asynchronously and holds them
    // clear, so the reset's change of a toggle never reaches the detector,
    // whichever synchronizer resolves first.
    always_ff @(posedge cfg_clk or negedge core_rst_n_flag) begin
        if (!core_rst_n_flag) begin
            error_previous <= '0;
        end else if (core_in_reset) begin
            error_previous <= '0;
        end else begin
            error_previous <= error_synced;
        end
    end

    assign error_event = (error_synced ^ error_previous) & {4{core_rst_n_cfg}};

    // busy
    // A done that arrives while a start is still waiting for the core belongs
    // to a job from before a cfg reset, so it leaves BUSY set.
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n || core_in_reset) begin
            busy <= 1'b0;
        end else if (start_accept) begin
            busy <= 1'b1;
        end else if (done_event & ~start_request) begin
            busy <= 1'b0;
        end
    end

    // status sticky bits
    always_comb begin
        sticky_set = '0;
        sticky_set[DONE] = done_event;
        sticky_set[CORE_RESET] = core_in_reset;
        sticky_set[START_REFUSED] = start_refused;
        sticky_set[CONFIG_ERROR] = start_write & ~layer_legal;
        sticky_set[ERROR_FIRST +: 4] = error_event;
    end

    assign sticky_clear = status_write ? cfg_wdata[11:0] : 12'd0;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            sticky <= '0;
        end else begin
            sticky <= ((sticky & ~sticky_clear) | sticky_set) & STICKY_MASK;
        end
    end

    // flush, written by every CONTROL write
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            flush <= 1'b0;
        end else if (control_write) begin
            flush <= cfg_wdata[1];
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            irq_enable <= '0;
        end else if (irq_enable_write) begin
            irq_enable <= cfg_wdata[11:0] & STICKY_MASK;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            cfg_irq <= 1'b0;
        end else begin
            cfg_irq <= |(sticky & irq_enable);
        end
    end

    // layer registers
    // The reset waits for the start request to be low. A request dropped by
    // the reset can still be seen by the core for a few core cycles, so the
    // held data must not change at the same edge.
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n && !start_request) begin
            in_width <= '0;
            in_chunks <= '0;
            kernel <= '0;
            stride <= '0;
            out_rows <= '0;
            scale <= '0;
            shift <= '0;
            threshold <= '0;
        end else if (layer_write & start_idle) begin
            case (index)
                INDEX_IN_WIDTH: in_width <= cfg_wdata[7:0];
                INDEX_IN_CHUNKS: in_chunks <= cfg_wdata[6:0];
                INDEX_KERNEL: kernel <= cfg_wdata[2:0];
                INDEX_STRIDE: stride <= cfg_wdata[1:0];
                INDEX_OUT_ROWS: out_rows <= cfg_wdata[15:0];
                INDEX_SCALE: scale <= cfg_wdata[15:0];
                INDEX_SHIFT: shift <= cfg_wdata[4:0];
                INDEX_THRESHOLD: threshold <= cfg_wdata[6:0];
                default: ;
            endcase
        end
    end

    // read data
    always_comb begin
        status_value = {20'd0, sticky};
        status_value[BUSY] = busy;
        status_value[CORE_IN_RESET] = core_in_reset;
    end

    assign counter_index = cfg_addr[3:2];

    // The snapshot is stable here, because the core captured it before it
    // raised the acknowledge and holds it until the next request.
    always_comb begin
        case (counter_index)
            2'd0: counter_value = snapshot_cycles;
            2'd1: counter_value = snapshot_macs;
            2'd2: counter_value = snapshot_stalls;
            default: counter_value = snapshot_mac_cycles;
        endcase
    end

    always_comb begin
        read_value = '0;
        if (read_access) begin
            case (index)
                INDEX_ID: read_value = ID_VALUE;
                INDEX_CONTROL: read_value = {30'd0, flush, 1'b0};
                INDEX_STATUS: read_value = status_value;
                INDEX_IRQ_ENABLE: read_value = {20'd0, irq_enable};
                INDEX_IN_WIDTH: read_value = {24'd0, in_width};
                INDEX_IN_CHUNKS: read_value = {25'd0, in_chunks};
                INDEX_KERNEL: read_value = {29'd0, kernel};
                INDEX_STRIDE: read_value = {30'd0, stride};
                INDEX_OUT_ROWS: read_value = {16'd0, out_rows};
                INDEX_SCALE: read_value = {16'd0, scale};
                INDEX_SHIFT: read_value = {27'd0, shift};
                INDEX_THRESHOLD: read_value = {25'd0, threshold};
                default: read_value = '0;
            endcase
            if (counter_read & core_rst_n_cfg) begin
                read_value = counter_value;
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_ack <= access_done;
            cfg_rdata <= access_done ? read_value : 32'd0;
        end
    end

    // core side of the start crossing
    // A request is taken only after it has been seen low since the core
    // reset, so a request left over from before the reset never starts a job.
    // That low must also follow the flag's set and release on the cfg side,
    // which aborts any start written before the flag reached it. It also waits
    // until the previous done has been handed over, so that done reaches the
    // cfg side ahead of this start's acknowledge.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            flag_seen <= 1'b0;
        end else if (!flag_released) begin
            flag_seen <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            start_armed <= 1'b0;
        end else if (!start_request_synced && flag_seen && flag_released) begin
            start_armed <= 1'b1;
        end
    end

    assign start_take = start_request_synced
                      & start_armed
                      & ~start_ack
                      & ~job_busy
                      & ~job_done
                      & ~done_pending
                      & ~done_request;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            start_ack <= 1'b0;
            job_start <= 1'b0;
        end else begin
            start_ack <= start_take | (start_ack & start_request_synced);
            job_start <= start_take;
        end
    end

    always_ff @(posedge core_clk) begin
        if (start_take) begin
            core_in_width <= in_width;
            core_in_chunks <= in_chunks;
            core_kernel <= kernel;
            core_stride <= stride;
            core_out_rows <= out_rows;
            core_scale <= scale;
            core_shift <= shift;
            core_threshold <= threshold;
        end
    end

    // core side of the done crossing
    // The request is raised only once the start handshake has closed, so the
    // cfg side always sees a job's start acknowledged before its done.
    assign done_raise = (job_done | done_pending) & ~start_ack & ~done_ack_synced & ~done_request;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            done_pending <= 1'b0;
            done_request <= 1'b0;
        end else begin
            done_pending <= (job_done | done_pending) & ~done_raise;
            done_request <= done_raise | (done_request & ~done_ack_synced);
        end
    end

    // Beats are dropped only while no job runs and no start is on its way, so
    // a job never loses a beat of its own.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            flush_active <= 1'b0;
        end else begin
            flush_active <= flush_synced & ~start_request_synced & ~job_busy;
        end
    end

    // per-job errors
    // error_raised holds the kinds that the running job has raised and is
    // cleared at the start. A kind's toggle flips when the kind first appears
    // in a job, so it changes at most once a job and never returns to a value
    // that the control side could miss.
    assign error_raised_next = start_take
                             ? 4'd0
                             : error_raised | {err_wgt_frame, err_act_frame, err_acc_saturated, err_wgt_overflow};

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            error_raised <= '0;
            error_toggle <= '0;
        end else begin
            error_raised <= error_raised_next;
            error_toggle <= error_toggle ^ (error_raised_next & ~error_raised);
        end
    end

    // core side of the counter read
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_armed <= 1'b0;
        end else if (!read_request_synced) begin
            read_armed <= 1'b1;
        end
    end

    assign read_take = read_request_synced & read_armed & ~read_ack;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_ack <= 1'b0;
        end else begin
            read_ack <= read_take | (read_ack & read_request_synced);
        end
    end

    always_ff @(posedge core_clk) begin
        if (read_take) begin
            snapshot_cycles <= count_cycles;
            snapshot_macs <= count_macs;
            snapshot_stalls <= count_stalls;
            snapshot_mac_cycles <= count_mac_cycles;
        end
    end

endmodule
