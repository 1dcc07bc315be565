// One row of the processed bitmap behind its own clock gate
module mser_flood_row (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        set,
    input  wire [4:0]  column,
    output reg  [31:0] bits
);

    wire gated_clk;

    mser_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | set),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (clear) begin
            bits <= 32'd0;
        end else if (set) begin
            bits <= bits | (32'd1 << column);
        end
    end

endmodule
