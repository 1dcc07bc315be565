// Sorted-list bank, 512 words of 32 bits on port 0
module mser_sram_list (
    input  wire        clk,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    input  wire [3:0]  p0_wmask,
    output reg  [31:0] p0_rdata
);

    wire [31:0] dout0;
    wire [31:0] unused_dout1;
    reg         p0_read;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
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
