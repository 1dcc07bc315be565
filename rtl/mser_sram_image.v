// Image bank, 1,024 pixels of 8 bits on port 0
module mser_sram_image (
    input  wire       clk,
    input  wire       p0_en,
    input  wire       p0_we,
    input  wire [9:0] p0_addr,
    input  wire [7:0] p0_wdata,
    output reg  [7:0] p0_rdata
);

    wire [7:0] dout0;
    wire [7:0] unused_dout1;
    reg        p0_read;

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (1'b1),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  (unused_dout1)
    );

    // Read data register
    always @(posedge clk) begin
        p0_read <= p0_en & ~p0_we;
        if (p0_read) begin
            p0_rdata <= dout0;
        end
    end

endmodule
