// Behavioural models of the kit's three fakeram macros for the project's own
// simulations outside sign-off: a read returns the word held before the edge,
// and a write stores its data. The kit's model ORs a write into the old word.
module sce_fakeram_model #(
    parameter int BITS = 64
) (
    input  logic            clk,
    input  logic            ce_in,
    input  logic            we_in,
    input  logic [7:0]      addr_in,
    input  logic [BITS-1:0] wd_in,
    output logic [BITS-1:0] rd_out
);

    logic [BITS-1:0] mem [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    sce_fakeram_model #(.BITS(64)) u_model (.*);
endmodule

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    sce_fakeram_model #(.BITS(32)) u_model (.*);
endmodule

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);
    sce_fakeram_model #(.BITS(128)) u_model (.*);
endmodule
