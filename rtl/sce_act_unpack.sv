module sce_act_unpack (
    input  logic          clk,
    input  logic          rst_n,
    input  logic [127:0]  s_act_tdata,
    input  logic          s_act_tvalid,
    output logic          s_act_tready,
    input  logic          s_act_tlast,
    input  logic          job_start,
    input  logic          act_phase,
    input  logic [8:0]    row_chunks,
    input  logic [17:0]   in_rows,
    input  logic [3:0]    slots,
    input  logic [17:0]   row_write_limit,
    output logic [17:0]   rows_written,
    output logic          act_write_valid,
    input  logic          act_write_ready,
    output logic [7:0]    act_write_address,
    output logic [255:0]  act_write_values,
    output logic [31:0]   act_write_mask,
    output logic          err_act_frame
);

    function automatic logic [3:0] count_byte(input logic [7:0] bits);
        count_byte = 4'd0;
        for (int i = 0; i < 8; i++) begin
            count_byte = count_byte + {3'd0, bits[i]};
        end
    endfunction

    logic [127:0]  entry_data [2];
    logic [1:0]    entry_tlast;
    logic [1:0]    entry_first;
    logic [1:0]    entry_chunk_end;
    logic [1:0]    entry_row_end;
    logic          write_pointer;
    logic          read_pointer;
    logic          newest;
    logic [1:0]    fill;
    logic [1:0]    fill_next;
    logic          push;
    logic          pop;

    logic          first_pending;
    logic          count_ready;
    logic [3:0]    byte_count [4];
    logic [15:0]   first_bytes;
    logic [5:0]    first_count;
    logic [1:0]    first_extra;
    logic [1:0]    beats_left;
    logic [1:0]    remaining;
    logic          continuation;
    logic [8:0]    next_chunk;
    logic [17:0]   next_row;
    logic          chunk_row_end;
    logic          new_row_end;
    logic          new_chunk_open;
    logic          beat_open;

    logic [127:0]  pop_data;
    logic          pop_first;
    logic          pop_chunk_end;
    logic          pop_row_end;
    logic          second_beat;
    logic          write_row_end;
    logic          handshake;
    logic          row_stored;
    logic [3:0]    slot;

    // port buffer
    // The free entry takes the port in every cycle in which tready is high, and tvalid only
    // moves the pointers.
    assign push = s_act_tvalid & s_act_tready;
    assign pop = (fill != 2'd0) & ~act_write_valid & ~(first_pending & (read_pointer == newest));
    assign newest = ~write_pointer;
    assign fill_next = fill + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (s_act_tready) begin
            entry_data[write_pointer] <= s_act_tdata;
            entry_tlast[write_pointer] <= s_act_tlast;
            entry_first[write_pointer] <= ~continuation;
            entry_row_end[write_pointer] <= continuation ? chunk_row_end : new_row_end;
        end
    end

    // entry tags
    always_ff @(posedge clk) begin
        if (s_act_tready) begin
            entry_chunk_end[write_pointer] <= remaining == 2'd1;
        end
        if (count_ready) begin
            entry_chunk_end[newest] <= first_extra == 2'd0;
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

    assign first_count = {2'd0, first_bytes[3:0]} + {2'd0, first_bytes[7:4]}
                         + {2'd0, first_bytes[11:8]} + {2'd0, first_bytes[15:12]};
    assign first_extra = (first_count > 6'd28) ? 2'd2 : (first_count > 6'd12) ? 2'd1 : 2'd0;

    // framing
    assign remaining = count_ready ? first_extra : beats_left;
    assign continuation = remaining != 2'd0;
    assign new_row_end = next_chunk == row_chunks - 9'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            fill <= 2'd0;
            first_pending <= 1'b0;
            count_ready <= 1'b0;
            beats_left <= 2'd0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
            fill <= fill_next;
            first_pending <= push & ~continuation;
            count_ready <= first_pending;
            beats_left <= remaining - {1'b0, push & continuation};
        end
    end

    // chunk position
    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            next_chunk <= 9'd0;
            next_row <= 18'd0;
            chunk_row_end <= 1'b0;
        end else if (first_pending) begin
            chunk_row_end <= new_row_end;
            if (new_row_end) begin
                next_chunk <= 9'd0;
                next_row <= next_row + 18'd1;
            end else begin
                next_chunk <= next_chunk + 9'd1;
            end
        end
    end

    // tready
    // After a first beat tready is low for a cycle, and for one more when the chunk ends a row.
    assign beat_open = remaining > {1'b0, push};
    assign new_chunk_open = (next_row < row_write_limit) & ~(first_pending & new_row_end);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_act_tready <= 1'b0;
        end else begin
            s_act_tready <= act_phase & (fill_next != 2'd2) & ~(push & ~continuation) & (beat_open | new_chunk_open);
        end
    end

    // chunk assembly
    assign pop_data = entry_data[read_pointer];
    assign pop_first = entry_first[read_pointer];
    assign pop_row_end = entry_row_end[read_pointer];

    always_comb begin
        pop_chunk_end = entry_chunk_end[read_pointer];
        if (count_ready && read_pointer == newest) begin
            pop_chunk_end = first_extra == 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            if (pop_first) begin
                act_write_mask <= pop_data[31:0];
                act_write_values[95:0] <= pop_data[127:32];
                act_write_values[255:96] <= 160'd0;
            end else if (second_beat) begin
                act_write_values[223:96] <= pop_data;
            end else begin
                act_write_values[255:224] <= pop_data[31:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_beat <= 1'b0;
            act_write_valid <= 1'b0;
            write_row_end <= 1'b0;
            err_act_frame <= 1'b0;
        end else begin
            err_act_frame <= 1'b0;
            if (pop) begin
                second_beat <= pop_first;
                act_write_valid <= pop_chunk_end;
                write_row_end <= pop_row_end;
                err_act_frame <= entry_tlast[read_pointer] != (pop_chunk_end & pop_row_end);
            end else if (handshake) begin
                act_write_valid <= 1'b0;
            end
        end
    end

    // write address and row count
    // Slots are consecutive, and the address steps by one and wraps after the last slot. No beat
    // pops while act_write_valid is high, which holds the data through the cycle after the handshake.
    assign handshake = act_write_valid & act_write_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || job_start) begin
            act_write_address <= 8'd0;
            slot <= 4'd0;
            row_stored <= 1'b0;
            rows_written <= 18'd0;
        end else begin
            row_stored <= handshake & write_row_end;
            rows_written <= rows_written + {17'd0, row_stored};
            if (handshake) begin
                if (write_row_end && slot == slots - 4'd1) begin
                    act_write_address <= 8'd0;
                    slot <= 4'd0;
                end else begin
                    act_write_address <= act_write_address + 8'd1;
                    slot <= slot + {3'd0, write_row_end};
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
        end
        if (rst_n && act_phase) begin
            assert (row_write_limit <= in_rows);
        end
    end

endmodule
