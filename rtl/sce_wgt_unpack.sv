module sce_wgt_unpack #(
    parameter int LANES = 8,
    parameter int MASK_MACROS = (LANES + 3) / 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    // Values past the eighth are dropped, and only beat bytes 0 to 11 are stored.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [127:0]             s_wgt_tdata,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                     s_wgt_tvalid,
    output logic                     s_wgt_tready,
    input  logic                     s_wgt_tlast,
    input  logic                     job_start,
    input  logic                     wgt_phase,
    input  logic [8:0]               wgt_chunks,
    output logic                     wgt_done,
    output logic                     wgt_write_valid,
    input  logic                     wgt_write_ready,
    output logic [7:0]               wgt_write_address,
    output logic [LANES-1:0]         wgt_write_lanes,
    output logic [63:0]              wgt_write_values,
    output logic [MASK_MACROS-1:0]   wgt_write_groups,
    output logic [127:0]             wgt_write_masks,
    output logic                     err_wgt_overflow,
    output logic                     err_wgt_frame
);

    localparam logic [3:0] LANE_LAST = 4'(LANES - 1);

    function automatic logic [3:0] count_byte(input logic [7:0] bits);
        count_byte = 4'd0;
        for (int i = 0; i < 8; i++) begin
            count_byte = count_byte + {3'd0, bits[i]};
        end
    endfunction

    // A bit in byte b is kept when fewer than room[b] set bits lie below it inside the byte,
    // where room[b] is what is left of eight after the lower bytes. Byte 0 is always kept.
    function automatic logic [31:0] lowest_eight(input logic [31:0] mask, input logic [11:0] room);
        logic [3:0] earlier;
        lowest_eight[7:0] = mask[7:0];
        for (int b = 1; b < 4; b++) begin
            earlier = 4'd0;
            for (int i = 0; i < 8; i++) begin
                lowest_eight[8*b+i] = mask[8*b+i] & (earlier < room[4*b-4 +: 4]);
                earlier = earlier + {3'd0, mask[8*b+i]};
            end
        end
    endfunction

    function automatic logic [3:0] room_after(input logic [5:0] below);
        room_after = (below > 6'd8) ? 4'd0 : 4'(6'd8 - below);
    endfunction

    logic [95:0]       entry_data [2];
    logic [1:0]        entry_tlast;
    logic [1:0]        entry_first;
    logic [1:0]        entry_chunk_end;
    logic [1:0]        entry_set_end;
    logic [1:0]        entry_overflow;
    logic              write_pointer;
    logic              read_pointer;
    logic              newest;
    logic [1:0]        fill;
    logic [1:0]        fill_next;
    logic              push;
    logic              pop;

    logic              first_pending;
    logic              count_ready;
    logic              trim_pending;
    logic              trim_entry;
    logic [3:0]        byte_count [4];
    logic [15:0]       first_bytes;
    logic [5:0]        below_second;
    logic [5:0]        below_third;
    logic [5:0]        below_fourth;
    logic [5:0]        first_count;
    logic [1:0]        first_extra;
    logic              first_over;
    logic [11:0]       trim_room;
    logic [1:0]        beats_left;
    logic [1:0]        remaining;
    logic              continuation;
    logic [3:0]        next_lane;
    logic [8:0]        next_index;
    logic              chunk_set_end;
    logic              new_set_end;
    logic              all_started;
    logic              new_chunk_open;
    logic              beat_open;

    logic [95:0]       pop_data;
    logic              pop_first;
    logic              pop_chunk_end;
    logic              pop_set_end;
    logic              pop_blocked;
    logic [3:0]        slot_enable;
    logic              write_set_end;
    logic              handshake;
    logic              set_stored;

    // port buffer
    // The free entry takes the port in every cycle in which tready is high, and tvalid only
    // moves the pointers. A first beat pops only once its value count is known and, with more
    // than eight values, its mask has been cut in place.
    assign push = s_wgt_tvalid & s_wgt_tready;
    assign newest = ~write_pointer;
    assign pop_blocked = ((first_pending | count_ready) & (read_pointer == newest))
                         | (trim_pending & (read_pointer == trim_entry));
    assign pop = (fill != 2'd0) & ~wgt_write_valid & ~pop_blocked;
    assign fill_next = fill + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (s_wgt_tready) begin
            entry_data[write_pointer] <= s_wgt_tdata[95:0];
            entry_tlast[write_pointer] <= s_wgt_tlast;
            entry_first[write_pointer] <= ~continuation;
            entry_set_end[write_pointer] <= continuation ? chunk_set_end : new_set_end;
        end
        if (trim_pending) begin
            entry_data[trim_entry][31:0] <= lowest_eight(entry_data[trim_entry][31:0], trim_room);
        end
    end

    // entry tags
    always_ff @(posedge clk) begin
        if (s_wgt_tready) begin
            entry_chunk_end[write_pointer] <= remaining == 2'd1;
        end
        if (count_ready) begin
            entry_chunk_end[newest] <= first_extra == 2'd0;
            entry_overflow[newest] <= first_over;
        end
    end

    // value count of a first beat
    // A 32-bit count and the framing behind it do not fit one cycle at the slow corner. The
    // bytes are counted in the cycle after the push, while tready is low and the beat does not
    // pop, and their sum is used in the cycle after that. The chunk position moves on in the
    // first of these cycles, which keeps its adders off the port timing.
    for (genvar b = 0; b < 4; b++) begin : g_byte_count
        assign byte_count[b] = count_byte(entry_data[newest][8*b +: 8]);
    end

    always_ff @(posedge clk) begin
        if (first_pending) begin
            first_bytes <= {byte_count[3], byte_count[2], byte_count[1], byte_count[0]};
        end
    end

    assign below_second = {2'd0, first_bytes[3:0]};
    assign below_third = below_second + {2'd0, first_bytes[7:4]};
    assign below_fourth = below_third + {2'd0, first_bytes[11:8]};
    assign first_count = below_fourth + {2'd0, first_bytes[15:12]};
    assign first_extra = (first_count > 6'd28) ? 2'd2 : (first_count > 6'd12) ? 2'd1 : 2'd0;
    assign first_over = first_count > 6'd8;

    // cut to eight values
    always_ff @(posedge clk) begin
        if (count_ready) begin
            trim_entry <= newest;
            trim_room <= {room_after(below_fourth), room_after(below_third), room_after(below_second)};
        end
    end

    // framing on the full value count
    assign remaining = count_ready ? first_extra : beats_left;
    assign continuation = remaining != 2'd0;
    assign new_set_end = (next_index == wgt_chunks - 9'd1) & (next_lane == LANE_LAST);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            fill <= 2'd0;
            first_pending <= 1'b0;
            count_ready <= 1'b0;
            trim_pending <= 1'b0;
            beats_left <= 2'd0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
            fill <= fill_next;
            first_pending <= push & ~continuation;
            count_ready <= first_pending;
            trim_pending <= count_ready & first_over;
            beats_left <= remaining - {1'b0, push & continuation};
        end
    end

    // chunk position
    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            next_lane <= 4'd0;
            next_index <= 9'd0;
            chunk_set_end <= 1'b0;
            all_started <= 1'b0;
        end else if (first_pending) begin
            chunk_set_end <= new_set_end;
            all_started <= new_set_end;
            if (next_lane == LANE_LAST) begin
                next_lane <= 4'd0;
                next_index <= next_index + 9'd1;
            end else begin
                next_lane <= next_lane + 4'd1;
            end
        end
    end

    // tready
    // After a first beat tready is low for a cycle. After the first beat of the set's last chunk
    // it opens again only for that chunk's own beats.
    assign beat_open = remaining > {1'b0, push};
    assign new_chunk_open = ~all_started & ~(first_pending & new_set_end);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_wgt_tready <= 1'b0;
        end else begin
            s_wgt_tready <= wgt_phase & (fill_next != 2'd2) & ~(push & ~continuation) & (beat_open | new_chunk_open);
        end
    end

    // chunk assembly
    assign pop_data = entry_data[read_pointer];
    assign pop_first = entry_first[read_pointer];
    assign pop_chunk_end = entry_chunk_end[read_pointer];
    assign pop_set_end = entry_set_end[read_pointer];

    always_comb begin
        slot_enable = 4'd0;
        for (int l = 0; l < LANES; l++) begin
            slot_enable[l%4] = slot_enable[l%4] | wgt_write_lanes[l];
        end
    end

    // values 0 to 7 and the mask, from the first beat only
    always_ff @(posedge clk) begin
        if (pop && pop_first) begin
            wgt_write_values <= pop_data[95:32];
            for (int j = 0; j < 4; j++) begin
                if (slot_enable[j]) begin
                    wgt_write_masks[32*j +: 32] <= pop_data[31:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wgt_write_valid <= 1'b0;
            write_set_end <= 1'b0;
            err_wgt_overflow <= 1'b0;
            err_wgt_frame <= 1'b0;
        end else begin
            err_wgt_overflow <= 1'b0;
            err_wgt_frame <= 1'b0;
            if (pop) begin
                wgt_write_valid <= pop_chunk_end;
                write_set_end <= pop_set_end;
                err_wgt_overflow <= pop_first & entry_overflow[read_pointer];
                err_wgt_frame <= entry_tlast[read_pointer] != (pop_chunk_end & pop_set_end);
            end else if (handshake) begin
                wgt_write_valid <= 1'b0;
            end
        end
    end

    // lane and index of the chunk
    // A group's mask word goes out with its last lane. No beat pops while wgt_write_valid is
    // high, which holds the data through the cycle after the handshake.
    assign handshake = wgt_write_valid & wgt_write_ready;

    for (genvar g = 0; g < MASK_MACROS; g++) begin : g_group
        localparam int GROUP_LAST = (4 * g + 3 < LANES) ? 4 * g + 3 : LANES - 1;
        assign wgt_write_groups[g] = wgt_write_lanes[GROUP_LAST];
    end

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            wgt_write_lanes <= {{(LANES-1){1'b0}}, 1'b1};
            wgt_write_address <= 8'd0;
            set_stored <= 1'b0;
            wgt_done <= 1'b0;
        end else begin
            set_stored <= handshake & write_set_end;
            wgt_done <= wgt_done | set_stored;
            if (handshake) begin
                wgt_write_lanes <= {wgt_write_lanes[LANES-2:0], wgt_write_lanes[LANES-1]};
                if (wgt_write_lanes[LANES-1]) begin
                    wgt_write_address <= wgt_write_address + 8'd1;
                end
            end
        end
    end

    // checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && fill == 2'd2));
            assert (!(push && first_pending));
            assert (!(first_pending && count_ready));
            assert (!(trim_pending && s_wgt_tready && write_pointer == trim_entry));
        end
    end

endmodule
