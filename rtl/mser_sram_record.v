// Component record slice, 256 words of 32 bits, port 1 read-only
module mser_sram_record (
    input  wire        clk,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [7:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    input  wire [3:0]  p0_wmask,
    output reg  [31:0] p0_rdata,
    input  wire        p1_en,
    input  wire [7:0]  p1_addr,
    output reg  [31:0] p1_rdata
);

    wire [31:0] dout0;
    wire [31:0] dout1;
    reg         p0_read;
    reg         p1_read;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // Read data registers
    always @(posedge clk) begin
        p0_read <= p0_en & ~p0_we;
        p1_read <= p1_en;
        if (p0_read) begin
            p0_rdata <= dout0;
        end
        if (p1_read) begin
            p1_rdata <= dout1;
        end
    end

    // The macro leaves port 1's read undefined when port 0 writes the same
    // word in that cycle. The assertion has no action block because Yosys's
    // Verilog reader rejects one.
    always @(posedge clk) begin
        assert (!(p0_en && p0_we && p1_en && (p0_addr == p1_addr)));
    end

endmodule
