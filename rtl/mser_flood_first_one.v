// Lowest set bit of a vector, found by a balanced tree
module mser_flood_first_one #(
    parameter WIDTH_LOG2 = 8
) (
    input  wire [(1 << WIDTH_LOG2) - 1:0] bits,
    output wire                           found,
    output wire [WIDTH_LOG2 - 1:0]        index
);

    generate
        if (WIDTH_LOG2 == 1) begin : g_leaf
            assign found = bits[0] | bits[1];
            assign index = ~bits[0];
        end else begin : g_node
            localparam HALF = 1 << (WIDTH_LOG2 - 1);

            wire                  low_found;
            wire                  high_found;
            wire [WIDTH_LOG2-2:0] low_index;
            wire [WIDTH_LOG2-2:0] high_index;

            mser_flood_first_one #(
                .WIDTH_LOG2 (WIDTH_LOG2 - 1)
            ) u_low (
                .bits  (bits[HALF-1:0]),
                .found (low_found),
                .index (low_index)
            );

            mser_flood_first_one #(
                .WIDTH_LOG2 (WIDTH_LOG2 - 1)
            ) u_high (
                .bits  (bits[2*HALF-1:HALF]),
                .found (high_found),
                .index (high_index)
            );

            assign found = low_found | high_found;
            assign index = low_found ? {1'b0, low_index} : {1'b1, high_index};
        end
    endgenerate

endmodule
