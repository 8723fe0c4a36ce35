module sce_lane #(
    parameter int REQ_SLOTS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         load_next,
    input  logic [31:0]  next_match,
    input  logic [31:0]  next_weight_mask,
    input  logic [63:0]  next_weight_values,
    input  logic         load_mask,
    input  logic         load_prefix,
    input  logic         load_values,
    input  logic         pass_close,
    input  logic [159:0] act_prefix,
    input  logic [255:0] act_values,
    output logic [23:0]  hold_value,
    output logic         hold_strobe,
    output logic         saturated,
    output logic [1:0]   pairs
);

    function automatic logic [4:0] onehot_position(input logic [31:0] onehot);
        logic [4:0] position;
        position = '0;
        for (int i = 0; i < 32; i++) begin
            if (onehot[i]) begin
                position = position | 5'(i);
            end
        end
        return position;
    endfunction

    // last element of the lower half of the prefix block holding index
    function automatic int lower_half_end(input int index, input int level);
        return ((index >> (level + 1)) << (level + 1)) + (1 << level) - 1;
    endfunction

    // next-chunk registers
    logic        next_gated_clk;
    logic [31:0] next_chunk_match;
    logic [31:0] next_chunk_weight_mask;
    logic [63:0] next_chunk_values;

    sce_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (load_next),
        .test_enable (test_enable),
        .gated_clk   (next_gated_clk)
    );

    always_ff @(posedge next_gated_clk) begin
        next_chunk_match <= next_match;
        next_chunk_weight_mask <= next_weight_mask;
        next_chunk_values <= next_weight_values;
    end

    // weight prefix counts
    // The counts are formed between the next-chunk mask and the current
    // register, so the next stage holds the 32-bit mask rather than 96 bits of
    // counts. Only a matched position reads its count, and a weight chunk has
    // at most eight set bits, so three bits modulo 8 are exact where used.
    logic [2:0]  nibble_sum [8];
    logic [95:0] weight_prefix;

    always_comb begin
        logic [1:0] lower_count;

        for (int g = 0; g < 8; g++) begin
            nibble_sum[g] = 3'(next_chunk_weight_mask[4*g]) + 3'(next_chunk_weight_mask[4*g+1]) + 3'(next_chunk_weight_mask[4*g+2]) + 3'(next_chunk_weight_mask[4*g+3]);
        end

        // inclusive sums over nibbles, log depth
        for (int level = 0; level < 3; level++) begin
            for (int g = 0; g < 8; g++) begin
                if (g[level]) begin
                    nibble_sum[g] = nibble_sum[g] + nibble_sum[lower_half_end(g, level)];
                end
            end
        end

        for (int p = 0; p < 32; p++) begin
            lower_count = '0;
            for (int j = 0; j < 3; j++) begin
                if (j < p % 4) begin
                    lower_count = lower_count + 2'(next_chunk_weight_mask[4*(p/4)+j]);
                end
            end
            if (p < 4) begin
                weight_prefix[3*p +: 3] = 3'(lower_count);
            end else begin
                weight_prefix[3*p +: 3] = nibble_sum[p/4-1] + 3'(lower_count);
            end
        end
    end

    // current weight registers, one and two cycles after the mask
    logic        prefix_gated_clk;
    logic        values_gated_clk;
    logic [95:0] current_prefix;
    logic [63:0] current_values;

    sce_clock_gate u_prefix_gate (
        .clk         (clk),
        .enable      (load_prefix),
        .test_enable (test_enable),
        .gated_clk   (prefix_gated_clk)
    );

    always_ff @(posedge prefix_gated_clk) begin
        current_prefix <= weight_prefix;
    end

    sce_clock_gate u_values_gate (
        .clk         (clk),
        .enable      (load_values),
        .test_enable (test_enable),
        .gated_clk   (values_gated_clk)
    );

    always_ff @(posedge values_gated_clk) begin
        current_values <= next_chunk_values;
    end

    // pick and clear
    // seen_one[i] and seen_two[i] are set when mask bits 0 to i hold at least
    // one and at least two set bits. The clear is taken from seen_two alone,
    // which keeps the loop through current_match short.
    logic [31:0] current_match;
    logic [31:0] seen_one;
    logic [31:0] seen_two;
    logic [31:0] below_one;
    logic [31:0] below_two;
    logic [31:0] first_pick;
    logic [31:0] second_pick;
    logic [31:0] remaining_match;

    always_comb begin
        seen_one = current_match;
        seen_two = '0;
        for (int level = 0; level < 5; level++) begin
            for (int i = 0; i < 32; i++) begin
                if (i[level]) begin
                    seen_two[i] = seen_two[i] | seen_two[lower_half_end(i, level)] | (seen_one[i] & seen_one[lower_half_end(i, level)]);
                    seen_one[i] = seen_one[i] | seen_one[lower_half_end(i, level)];
                end
            end
        end
    end

    assign below_one = {seen_one[30:0], 1'b0};
    assign below_two = {seen_two[30:0], 1'b0};
    assign first_pick = current_match & ~below_one;
    assign second_pick = current_match & below_one & ~below_two;
    assign remaining_match = current_match & below_two;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_match <= '0;
        end else if (load_mask) begin
            current_match <= next_chunk_match;
        end else begin
            current_match <= remaining_match;
        end
    end

    // pick stage
    logic       pick_gated_clk;
    logic [1:0] pick_valid;
    logic       pick_close;
    logic [4:0] pick_position [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= '0;
            pick_close <= 1'b0;
        end else begin
            pick_valid <= {seen_two[31], seen_one[31]};
            pick_close <= pass_close;
        end
    end

    sce_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (seen_one[31]),
        .test_enable (test_enable),
        .gated_clk   (pick_gated_clk)
    );

    always_ff @(posedge pick_gated_clk) begin
        pick_position[0] <= onehot_position(first_pick);
        pick_position[1] <= onehot_position(second_pick);
    end

    // index stage
    logic       index_gated_clk;
    logic [1:0] index_valid;
    logic       index_close;
    logic [4:0] act_index [2];
    logic [2:0] weight_index [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            index_valid <= '0;
            index_close <= 1'b0;
        end else begin
            index_valid <= pick_valid;
            index_close <= pick_close;
        end
    end

    sce_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (pick_valid[0]),
        .test_enable (test_enable),
        .gated_clk   (index_gated_clk)
    );

    always_ff @(posedge index_gated_clk) begin
        for (int k = 0; k < 2; k++) begin
            act_index[k] <= act_prefix[5*pick_position[k] +: 5];
            weight_index[k] <= current_prefix[3*pick_position[k] +: 3];
        end
    end

    // gather stage
    logic       gather_gated_clk;
    logic [1:0] gather_valid;
    logic       gather_close;
    logic [7:0] act_byte [2];
    logic [7:0] weight_byte [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gather_valid <= '0;
            gather_close <= 1'b0;
        end else begin
            gather_valid <= index_valid;
            gather_close <= index_close;
        end
    end

    // An empty slot gathers a zero weight, so its product is zero and the
    // accumulator adds both products without a valid mux on its critical path.
    // Reset loads the zeros too, because these registers start unknown.
    logic gather_enable;

    assign gather_enable = index_valid[0] | gather_valid[0] | ~rst_n;

    sce_clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (gather_enable),
        .test_enable (test_enable),
        .gated_clk   (gather_gated_clk)
    );

    always_ff @(posedge gather_gated_clk) begin
        for (int k = 0; k < 2; k++) begin
            act_byte[k] <= act_values[8*act_index[k] +: 8];
            weight_byte[k] <= (index_valid[k] & rst_n) ? current_values[8*weight_index[k] +: 8] : 8'd0;
        end
    end

    // multiply stage
    logic               product_gated_clk;
    logic [1:0]         product_valid;
    logic               product_close;
    logic signed [15:0] product [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= '0;
            product_close <= 1'b0;
        end else begin
            product_valid <= gather_valid;
            product_close <= gather_close;
        end
    end

    logic product_enable;

    assign product_enable = gather_valid[0] | product_valid[0] | ~rst_n;

    sce_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (test_enable),
        .gated_clk   (product_gated_clk)
    );

    always_ff @(posedge product_gated_clk) begin
        for (int k = 0; k < 2; k++) begin
            product[k] <= rst_n ? $signed(act_byte[k]) * $signed(weight_byte[k]) : 16'sd0;
        end
    end

    assign pairs = {product_valid[1], product_valid[0] & ~product_valid[1]};

    // accumulate with saturation
    logic signed [23:0] acc;
    logic signed [24:0] addend [2];
    logic signed [24:0] sum;
    logic               overflow;
    logic signed [23:0] clipped;

    assign addend[0] = {{9{product[0][15]}}, product[0]};
    assign addend[1] = {{9{product[1][15]}}, product[1]};
    assign sum = acc + addend[0] + addend[1];
    assign overflow = sum[24] != sum[23];
    assign clipped = overflow ? {sum[24], {23{~sum[24]}}} : sum[23:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc <= '0;
            hold_strobe <= 1'b0;
            saturated <= 1'b0;
        end else begin
            acc <= product_close ? 24'sd0 : clipped;
            hold_strobe <= product_close;
            saturated <= overflow;
        end
    end

    // holding register
    logic hold_gated_clk;

    sce_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (product_close),
        .test_enable (test_enable),
        .gated_clk   (hold_gated_clk)
    );

    always_ff @(posedge hold_gated_clk) begin
        hold_value <= clipped;
    end

    // latency and spacing checks
    // These registers feed only the assertions below, so synthesis removes
    // them together with the assertions.
    logic       mask_fresh;
    logic [3:0] chunk_age;
    logic       pick_first;
    logic       index_first;
    logic       gather_first;
    int         strobe_gap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask_fresh <= 1'b0;
            chunk_age <= '0;
            pick_first <= 1'b0;
            index_first <= 1'b0;
            gather_first <= 1'b0;
            strobe_gap <= REQ_SLOTS;
        end else begin
            mask_fresh <= load_mask;
            chunk_age <= {chunk_age[2:0], load_mask && next_chunk_match != '0};
            pick_first <= mask_fresh && seen_one[31];
            index_first <= pick_first;
            gather_first <= index_first;
            if (hold_strobe) begin
                strobe_gap <= 1;
            end else if (strobe_gap < REQ_SLOTS) begin
                strobe_gap <= strobe_gap + 1;
            end
        end
    end

    // Icarus warns about assertions inside always_ff, so they sit in a plain
    // always block.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (gather_first == chunk_age[3]);
            assert (!gather_first || gather_valid[0]);
            assert (!hold_strobe || strobe_gap >= REQ_SLOTS);
            assert (!load_mask || remaining_match == '0);
        end
    end

endmodule
