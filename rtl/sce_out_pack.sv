module sce_out_pack #(
    parameter int LANES = 8,
    parameter int REQ_SLOTS = (LANES + 1) / 2
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_enable,
    input  logic          job_start,
    input  logic [7:0]    out_width,
    input  logic [15:0]   out_rows,
    input  logic          result0_valid,
    input  logic [7:0]    result0_value,
    input  logic [3:0]    result0_slot,
    input  logic          result0_last,
    input  logic          result1_valid,
    input  logic [7:0]    result1_value,
    input  logic [3:0]    result1_slot,
    input  logic          result1_last,
    output logic          out_room,
    input  logic          out_reserve,
    output logic          out_job_done,
    output logic [127:0]  m_out_tdata,
    output logic          m_out_tvalid,
    input  logic          m_out_tready,
    output logic          m_out_tlast
);

    localparam int PASSES = (32 + LANES - 1) / LANES;
    localparam logic [2:0] PASS_LAST = 3'(PASSES - 1);
    localparam logic [5:0] PASS_STEP = 6'(LANES);
    localparam logic [4:0] LATE_FIRST = 5'(REQ_SLOTS);
    localparam logic [4:0] LANE_COUNT = 5'(LANES);

    function automatic logic [3:0] count_byte(input logic [7:0] bits);
        count_byte = 4'd0;
        for (int i = 0; i < 8; i++) begin
            count_byte = count_byte + {3'd0, bits[i]};
        end
    endfunction

    logic                    late_valid;
    logic [7:0]              late_value;
    logic [3:0]              late_slot;
    logic                    late_last;
    logic [2:0]              early_pass;
    logic [2:0]              late_pass;
    logic [5:0]              early_base;
    logic [5:0]              late_base;
    logic [5:0]              early_channel;
    logic [5:0]              late_channel;
    logic [4:0]              late_lane;
    logic                    early_keep;
    logic                    late_keep;
    logic [2:0]              early_count;
    logic [2:0]              late_count;
    logic [2:0]              early_total;
    logic [2:0]              late_total;
    logic [REQ_SLOTS*8-1:0]  early_bytes;
    logic [REQ_SLOTS*8-1:0]  late_bytes;
    logic                    early_merge;
    logic                    late_merge;
    logic                    late_closes;
    logic                    pixel_end;
    logic [31:0]             early_bit;
    logic [31:0]             late_bit;
    logic [31:0]             pixel_mask;
    logic [31:0]             mask_word;
    logic                    mask_word_clock;

    logic                    merge;
    logic [REQ_SLOTS*8-1:0]  half_bytes;
    logic [2:0]              half_total;
    logic                    half_closes;
    logic [2:0]              fill;
    logic [7:0]              filled;
    logic [3:0]              sum;
    logic                    word_full;
    logic [63:0]             merged;
    logic [63:0]             spill;
    logic [63:0]             assembly;
    logic                    assembly_clock;
    logic [63:0]             word_data;
    logic                    word_clock;
    logic                    flush_pending;
    logic                    value_write;
    logic                    commit;

    logic                    value_enable;
    logic                    value_write_strobe;
    logic [7:0]              value_address;
    logic [63:0]             value_read_data;
    logic                    mask_enable;
    logic                    mask_write_strobe;
    logic [7:0]              mask_address;
    logic [31:0]             mask_read_data;
    logic [7:0]              word_write_pointer;
    logic [7:0]              word_read_pointer;
    logic [7:0]              mask_write_pointer;
    logic [7:0]              mask_read_pointer;

    logic [6:0]              unread_chunks;
    logic                    mask_read;
    logic                    mask_requested;
    logic                    mask_landing;
    logic                    mask_counting;
    logic                    next_mask_valid;
    logic [31:0]             next_mask;
    logic                    next_mask_clock;
    logic [15:0]             next_bytes;
    logic [5:0]              next_count;

    logic                    start;
    logic                    chunk_active;
    logic [1:0]              beat;
    logic [1:0]              beat_last;
    logic                    final_beat;
    logic [2:0]              words;
    logic [2:0]              requested;
    logic                    beat_complete;
    logic                    read_current;
    logic                    read_next;
    logic                    read_first;
    logic                    value_read;
    logic                    word_requested;
    logic                    word_landing;
    logic [1:0]              requested_index;
    logic [1:0]              landing_index;
    logic                    land_even;
    logic                    land_odd;
    logic                    advance;
    logic [31:0]             beat_head;
    logic [63:0]             beat_body;
    logic [31:0]             beat_tail;
    logic [31:0]             carry;
    logic                    head_clock;
    logic                    body_clock;
    logic                    tail_clock;
    logic                    carry_clock;

    logic                    out_free;
    logic                    transfer;
    logic                    accepted;
    logic                    out_clock;
    logic                    out_chunk_end;
    logic                    out_job_end;
    logic                    chunk_sent;
    logic                    chunk_left;
    logic [7:0]              stream_pixel;
    logic [15:0]             stream_row;
    logic                    row_last;
    logic                    rows_last;
    logic [6:0]              credits;

    // result channels
    // Requantizer 1 is taken one cycle late, so that its half of a pass is still intact in the
    // cycle after requantizer 0's half has been merged.
    assign early_channel = early_base + {2'd0, result0_slot};
    assign early_keep = result0_valid & (early_channel < 6'd32) & (result0_value != 8'd0);
    assign late_lane = LATE_FIRST + {1'b0, late_slot};
    assign late_channel = late_base + {1'b0, late_lane};
    assign late_keep = late_valid & (late_lane < LANE_COUNT) & (late_channel < 6'd32) & (late_value != 8'd0);
    assign pixel_end = late_valid & late_last & (late_pass == PASS_LAST);

    always_ff @(posedge clk) begin
        late_value <= result1_value;
        late_slot <= result1_slot;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            late_valid <= 1'b0;
            late_last <= 1'b0;
            early_pass <= 3'd0;
            early_base <= 6'd0;
            early_count <= 3'd0;
            early_total <= 3'd0;
            early_merge <= 1'b0;
            late_pass <= 3'd0;
            late_base <= 6'd0;
            late_count <= 3'd0;
            late_total <= 3'd0;
            late_merge <= 1'b0;
            late_closes <= 1'b0;
        end else begin
            late_valid <= result1_valid;
            late_last <= result1_last;
            early_merge <= result0_valid & result0_last;
            late_merge <= late_valid & late_last;
            late_closes <= pixel_end;
            if (result0_valid && result0_last) begin
                early_count <= 3'd0;
                early_total <= early_count + {2'd0, early_keep};
                early_pass <= (early_pass == PASS_LAST) ? 3'd0 : early_pass + 3'd1;
                early_base <= (early_pass == PASS_LAST) ? 6'd0 : early_base + PASS_STEP;
            end else begin
                early_count <= early_count + {2'd0, early_keep};
            end
            if (late_valid && late_last) begin
                late_count <= 3'd0;
                late_total <= late_count + {2'd0, late_keep};
                late_pass <= (late_pass == PASS_LAST) ? 3'd0 : late_pass + 3'd1;
                late_base <= (late_pass == PASS_LAST) ? 6'd0 : late_base + PASS_STEP;
            end else begin
                late_count <= late_count + {2'd0, late_keep};
            end
        end
    end

    // nonzero results packed per half pass
    for (genvar k = 0; k < REQ_SLOTS; k++) begin : g_half_byte
        logic        early_load;
        logic        late_load;
        logic        early_clock;
        logic        late_clock;
        logic [7:0]  early_byte;
        logic [7:0]  late_byte;

        assign early_load = early_keep & (early_count == 3'(k));
        assign late_load = late_keep & (late_count == 3'(k));

        sce_clock_gate u_early_gate (
            .clk         (clk),
            .enable      (early_load),
            .test_enable (test_enable),
            .gated_clk   (early_clock)
        );

        sce_clock_gate u_late_gate (
            .clk         (clk),
            .enable      (late_load),
            .test_enable (test_enable),
            .gated_clk   (late_clock)
        );

        always_ff @(posedge early_clock) begin
            early_byte <= result0_value;
        end

        always_ff @(posedge late_clock) begin
            late_byte <= late_value;
        end

        assign early_bytes[8*k +: 8] = early_byte;
        assign late_bytes[8*k +: 8] = late_byte;
    end

    // pixel mask
    assign early_bit = early_keep ? 32'd1 << early_channel[4:0] : 32'd0;
    assign late_bit = late_keep ? 32'd1 << late_channel[4:0] : 32'd0;

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            pixel_mask <= 32'd0;
        end else if (pixel_end) begin
            pixel_mask <= early_bit;
        end else begin
            pixel_mask <= pixel_mask | early_bit | late_bit;
        end
    end

    sce_clock_gate u_mask_word_gate (
        .clk         (clk),
        .enable      (pixel_end),
        .test_enable (test_enable),
        .gated_clk   (mask_word_clock)
    );

    always_ff @(posedge mask_word_clock) begin
        mask_word <= pixel_mask | late_bit;
    end

    // append a half pass to the assembly word
    assign merge = early_merge | late_merge;
    assign half_bytes = late_merge ? late_bytes : early_bytes;
    assign half_total = late_merge ? late_total : early_total;
    assign half_closes = late_merge & late_closes;
    assign sum = {1'b0, fill} + {1'b0, half_total};
    assign word_full = sum[3];
    assign filled = ~(8'hff << fill);

    for (genvar k = 0; k < 8; k++) begin : g_word_byte
        logic [2:0]  offset;
        logic [7:0]  placed;

        assign offset = 3'(k) - fill;

        always_comb begin
            placed = 8'd0;
            for (int j = 0; j < REQ_SLOTS; j++) begin
                if (offset == 3'(j) && offset < half_total) begin
                    placed = half_bytes[8*j +: 8];
                end
            end
        end

        assign merged[8*k +: 8] = filled[k] ? assembly[8*k +: 8] : placed;
        assign spill[8*k +: 8] = filled[k] ? placed : 8'd0;
    end

    // A chunk that ends with a spilled word needs a second write, one cycle later. No merge can
    // meet that flush, because passes are at least four cycles apart.
    assign value_write = (merge & (word_full | (half_closes & sum != 4'd0))) | flush_pending;
    assign commit = (merge & half_closes & ~(word_full & sum[2:0] != 3'd0)) | flush_pending;

    sce_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (merge),
        .test_enable (test_enable),
        .gated_clk   (assembly_clock)
    );

    always_ff @(posedge assembly_clock) begin
        assembly <= word_full ? spill : merged;
    end

    sce_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (value_write),
        .test_enable (test_enable),
        .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
        word_data <= flush_pending ? assembly : merged;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            fill <= 3'd0;
            flush_pending <= 1'b0;
        end else if (flush_pending) begin
            fill <= 3'd0;
            flush_pending <= 1'b0;
        end else if (merge) begin
            fill <= (half_closes & ~word_full) ? 3'd0 : sum[2:0];
            flush_pending <= half_closes & word_full & (sum[2:0] != 3'd0);
        end
    end

    // output memories, writes first
    sce_sram_256x64 u_out_value (
        .clk        (clk),
        .enable     (value_enable),
        .write      (value_write_strobe),
        .address    (value_address),
        .write_data (word_data),
        .read_data  (value_read_data)
    );

    sce_sram_256x32 u_out_mask (
        .clk        (clk),
        .enable     (mask_enable),
        .write      (mask_write_strobe),
        .address    (mask_address),
        .write_data (mask_word),
        .read_data  (mask_read_data)
    );

    assign mask_read = (unread_chunks != 7'd0) & ~next_mask_valid & ~pixel_end
                       & ~mask_requested & ~mask_landing & ~mask_counting;
    assign value_read = (read_current | read_next | read_first) & ~value_write;

    always_ff @(posedge clk) begin
        value_address <= value_write ? word_write_pointer : word_read_pointer;
        mask_address <= pixel_end ? mask_write_pointer : mask_read_pointer;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            value_enable <= 1'b0;
            value_write_strobe <= 1'b0;
            mask_enable <= 1'b0;
            mask_write_strobe <= 1'b0;
            word_write_pointer <= 8'd0;
            word_read_pointer <= 8'd0;
            mask_write_pointer <= 8'd0;
            mask_read_pointer <= 8'd0;
            unread_chunks <= 7'd0;
            mask_requested <= 1'b0;
            mask_landing <= 1'b0;
            mask_counting <= 1'b0;
        end else begin
            value_enable <= value_write | value_read;
            value_write_strobe <= value_write;
            mask_enable <= pixel_end | mask_read;
            mask_write_strobe <= pixel_end;
            word_write_pointer <= word_write_pointer + {7'd0, value_write};
            word_read_pointer <= word_read_pointer + {7'd0, value_read};
            mask_write_pointer <= mask_write_pointer + {7'd0, pixel_end};
            mask_read_pointer <= mask_read_pointer + {7'd0, mask_read};
            unread_chunks <= unread_chunks + {6'd0, commit} - {6'd0, mask_read};
            mask_requested <= mask_read;
            mask_landing <= mask_requested;
            mask_counting <= mask_landing;
        end
    end

    // next chunk's mask
    // The mask is read ahead so that the word count is known when the chunk starts. Its bytes
    // are counted in the cycle after it lands.
    sce_clock_gate u_next_mask_gate (
        .clk         (clk),
        .enable      (mask_landing),
        .test_enable (test_enable),
        .gated_clk   (next_mask_clock)
    );

    always_ff @(posedge next_mask_clock) begin
        next_mask <= mask_read_data;
    end

    always_ff @(posedge clk) begin
        if (mask_counting) begin
            next_bytes <= {count_byte(next_mask[31:24]), count_byte(next_mask[23:16]),
                           count_byte(next_mask[15:8]), count_byte(next_mask[7:0])};
        end
    end

    assign next_count = {2'd0, next_bytes[3:0]} + {2'd0, next_bytes[7:4]}
                        + {2'd0, next_bytes[11:8]} + {2'd0, next_bytes[15:12]};

    // word reads
    // A word is read only for the beat in the beat register, or for the next beat when the held
    // one leaves at this edge. A landing word therefore always has its place.
    assign start = ~chunk_active & next_mask_valid;
    assign read_first = start & (next_mask != 32'd0);
    assign read_current = chunk_active & (requested < words) & (requested[2:1] == beat) & ~beat_complete;
    assign read_next = chunk_active & (requested < words) & (requested[2:1] == beat + 2'd1)
                       & beat_complete & ~m_out_tvalid;
    assign land_even = word_landing & ~landing_index[0];
    assign land_odd = word_landing & landing_index[0];

    // beats
    assign out_free = ~m_out_tvalid | m_out_tready;
    assign transfer = chunk_active & beat_complete & out_free;
    assign final_beat = beat == beat_last;
    assign advance = transfer & ~final_beat;
    assign row_last = stream_pixel == out_width - 8'd1;
    assign rows_last = stream_row == out_rows - 16'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_mask_valid <= 1'b0;
            chunk_active <= 1'b0;
            beat_complete <= 1'b0;
            beat <= 2'd0;
            beat_last <= 2'd0;
            words <= 3'd0;
            requested <= 3'd0;
            requested_index <= 2'd0;
            landing_index <= 2'd0;
            word_requested <= 1'b0;
            word_landing <= 1'b0;
        end else begin
            word_requested <= value_read;
            word_landing <= word_requested;
            requested_index <= start ? 2'd0 : requested[1:0];
            landing_index <= requested_index;
            if (mask_counting) begin
                next_mask_valid <= 1'b1;
            end else if (start) begin
                next_mask_valid <= 1'b0;
            end
            if (start) begin
                chunk_active <= 1'b1;
                beat <= 2'd0;
                beat_last <= (next_count > 6'd28) ? 2'd2 : (next_count > 6'd12) ? 2'd1 : 2'd0;
                words <= next_count[5:3] + {2'd0, next_count[2:0] != 3'd0};
                requested <= {2'd0, value_read};
                beat_complete <= next_mask == 32'd0;
            end else begin
                requested <= requested + {2'd0, value_read};
                if (transfer) begin
                    chunk_active <= ~final_beat;
                    beat <= beat + 2'd1;
                    beat_complete <= ~final_beat & (words <= {beat + 2'd1, 1'b0});
                end else if (word_landing) begin
                    beat_complete <= landing_index[0] | ({1'b0, landing_index} == words - 3'd1);
                end
            end
        end
    end

    // beat register
    sce_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (start | advance),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    sce_clock_gate u_body_gate (
        .clk         (clk),
        .enable      (start | advance | land_even),
        .test_enable (test_enable),
        .gated_clk   (body_clock)
    );

    sce_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (start | advance | land_odd),
        .test_enable (test_enable),
        .gated_clk   (tail_clock)
    );

    sce_clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (land_odd),
        .test_enable (test_enable),
        .gated_clk   (carry_clock)
    );

    // A new beat starts with its first four bytes and zeros, and its words overwrite the zeros.
    always_ff @(posedge head_clock) begin
        beat_head <= start ? next_mask : carry;
    end

    always_ff @(posedge body_clock) begin
        beat_body <= land_even ? value_read_data : 64'd0;
    end

    always_ff @(posedge tail_clock) begin
        beat_tail <= land_odd ? value_read_data[31:0] : 32'd0;
    end

    always_ff @(posedge carry_clock) begin
        carry <= value_read_data[63:32];
    end

    // output register slice
    sce_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (test_enable),
        .gated_clk   (out_clock)
    );

    always_ff @(posedge out_clock) begin
        m_out_tdata <= {beat_tail, beat_body, beat_head};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_out_tvalid <= 1'b0;
            m_out_tlast <= 1'b0;
            out_chunk_end <= 1'b0;
            out_job_end <= 1'b0;
        end else if (out_free) begin
            m_out_tvalid <= transfer;
            m_out_tlast <= transfer & final_beat & row_last;
            out_chunk_end <= transfer & final_beat;
            out_job_end <= transfer & final_beat & row_last & rows_last;
        end
    end

    // stream position
    // The counts move on in the cycle after a chunk's last beat, to keep m_out_tready off their
    // adders. The next chunk's last beat is two cycles away at the earliest.
    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            chunk_sent <= 1'b0;
            stream_pixel <= 8'd0;
            stream_row <= 16'd0;
        end else begin
            chunk_sent <= transfer & final_beat;
            if (chunk_sent) begin
                if (row_last) begin
                    stream_pixel <= 8'd0;
                    stream_row <= stream_row + 16'd1;
                end else begin
                    stream_pixel <= stream_pixel + 8'd1;
                end
            end
        end
    end

    // room and done
    // A chunk holds its credit until the cycle after its last beat has left. With at most four
    // words and one mask a chunk, 64 credits bound both memories.
    assign accepted = m_out_tvalid & m_out_tready;
    assign out_room = ~credits[6];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chunk_left <= 1'b0;
            credits <= 7'd0;
            out_job_done <= 1'b0;
        end else begin
            chunk_left <= accepted & out_chunk_end;
            credits <= credits + {6'd0, out_reserve} - {6'd0, chunk_left};
            out_job_done <= accepted & out_job_end;
        end
    end

    // checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(early_merge && late_merge));
            assert (!(merge && flush_pending));
            assert (!(transfer && word_landing));
            assert (!(out_reserve && credits[6]));
            assert (!(chunk_sent && transfer && final_beat));
        end
    end

endmodule
