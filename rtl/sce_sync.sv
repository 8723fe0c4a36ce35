module sce_sync #(
    parameter int WIDTH = 1
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clear_n,
    input  logic [WIDTH-1:0]  d,
    output logic [WIDTH-1:0]  q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    // rst_n clears both stages at a clock edge; clear_n clears them at once and
    // holds them clear while it is low (tie it high where it is not used)
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= '0;
            stage2 <= '0;
        end else if (!rst_n) begin
            stage1 <= '0;
            stage2 <= '0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
