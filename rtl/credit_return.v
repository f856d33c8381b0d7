// Crosspoint credit return

module credit_return (
    input  wire        clk,
    input  wire        reset,
    input  wire [63:0] pair_credit,
    output reg  [63:0] row_credit
);

    integer pair;
    integer row;
    integer column;

    // Reorder the partition bits (16K + 2i + c) by row (8i + 2K + c)
    always @(posedge clk) begin
        for (pair = 0; pair < 4; pair = pair + 1) begin
            for (row = 0; row < 8; row = row + 1) begin
                for (column = 0; column < 2; column = column + 1) begin
                    row_credit[8*row + 2*pair + column] <= !reset && pair_credit[16*pair + 2*row + column];
                end
            end
        end
    end

endmodule
