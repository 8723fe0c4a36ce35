module sce_requant #(
    parameter int SLOTS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 start,
    input  logic [SLOTS*24-1:0]  holds,
    input  logic [15:0]          scale,
    input  logic [4:0]           shift,
    input  logic [6:0]           threshold,
    output logic                 result_valid,
    output logic [7:0]           result_value,
    output logic [3:0]           result_slot,
    output logic                 result_last
);

    // slot walk
    // Slot 0 is captured at the end of the start cycle and one slot follows
    // each cycle. The holding registers change at most every SLOTS cycles, so
    // the last slot is captured before the next pass can overwrite it.
    logic       counting;
    logic       reading;
    logic [3:0] slot;
    logic       slot_last;

    assign reading = start | counting;
    assign slot_last = slot == 4'(SLOTS - 1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counting <= 1'b0;
            slot <= '0;
        end else if (reading) begin
            counting <= !slot_last;
            slot <= slot_last ? 4'd0 : slot + 4'd1;
        end
    end

    // select stage
    logic               select_gated_clk;
    logic               select_valid;
    logic               select_last;
    logic [3:0]         select_slot;
    logic signed [23:0] select_value;
    logic [15:0]        select_scale;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_last <= 1'b0;
        end else begin
            select_valid <= reading;
            select_last <= reading & slot_last;
        end
    end

    sce_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (reading),
        .test_enable (test_enable),
        .gated_clk   (select_gated_clk)
    );

    always_ff @(posedge select_gated_clk) begin
        select_slot <= slot;
        select_value <= holds[24*slot +: 24];
        select_scale <= scale;
    end

    // partial products, one per scale byte
    logic               partial_gated_clk;
    logic               partial_valid;
    logic               partial_last;
    logic [3:0]         partial_slot;
    logic signed [8:0]  scale_low;
    logic signed [8:0]  scale_high;
    logic signed [31:0] partial_low;
    logic signed [31:0] partial_high;

    // the scale is staged beside the value, so the multiplier starts from a
    // local register rather than the control copy across the die
    assign scale_low = {1'b0, select_scale[7:0]};
    assign scale_high = {1'b0, select_scale[15:8]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_last <= 1'b0;
        end else begin
            partial_valid <= select_valid;
            partial_last <= select_last;
        end
    end

    sce_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (test_enable),
        .gated_clk   (partial_gated_clk)
    );

    always_ff @(posedge partial_gated_clk) begin
        partial_slot <= select_slot;
        partial_low <= select_value * scale_low;
        partial_high <= select_value * scale_high;
    end

    // product and rounding bias
    // The sum takes 41 bits because a full-scale product plus a bias of 2^30
    // exceeds the 40-bit signed range of the product alone.
    logic               round_gated_clk;
    logic               round_valid;
    logic               round_last;
    logic [3:0]         round_slot;
    logic signed [40:0] low_term;
    logic signed [40:0] high_term;
    logic signed [40:0] round_bias;
    logic signed [40:0] rounded;

    assign low_term = {{9{partial_low[31]}}, partial_low};
    assign high_term = {{9{partial_high[31]}}, partial_high};
    assign round_bias = (shift == 5'd0) ? 41'sd0 : 41'sd1 <<< (shift - 5'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            round_last <= 1'b0;
        end else begin
            round_valid <= partial_valid;
            round_last <= partial_last;
        end
    end

    sce_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (test_enable),
        .gated_clk   (round_gated_clk)
    );

    always_ff @(posedge round_gated_clk) begin
        round_slot <= partial_slot;
        rounded <= (high_term <<< 8) + low_term + round_bias;
    end

    // shift, clamp, relu, threshold
    logic               output_gated_clk;
    logic signed [40:0] shifted;
    logic               too_large;
    logic [6:0]         clamped;
    logic [6:0]         kept;

    assign shifted = rounded >>> shift;
    assign too_large = |shifted[39:7];
    assign clamped = shifted[40] ? 7'd0 : too_large ? 7'd127 : shifted[6:0];
    assign kept = (clamped < threshold) ? 7'd0 : clamped;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_last <= 1'b0;
        end else begin
            result_valid <= round_valid;
            result_last <= round_last;
        end
    end

    sce_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (round_valid),
        .test_enable (test_enable),
        .gated_clk   (output_gated_clk)
    );

    always_ff @(posedge output_gated_clk) begin
        result_slot <= round_slot;
        result_value <= {1'b0, kept};
    end

    // pass spacing check
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(start && counting));
        end
    end

endmodule
