// The loader writes a tile of 256 four-pixel beats into an image bank, one
// pixel a cycle, and counts the gray-level histogram on the way. The next beat
// is taken in the cycle of the previous beat's last pixel, so a tile streams in
// about 1,024 cycles. Each pixel bumps its bin by a read on port 1 and a write
// on port 0 three cycles later, and pixels still in flight forward their counts.
module mser_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        cfg_valid,
    input  wire [31:0] pix_tdata,
    input  wire        pix_tvalid,
    output reg         pix_tready,
    input  wire        pix_tlast,
    input  wire        load_grant,
    output reg         load_bank,
    output reg         load_done,
    output reg         framing_error,
    output wire        img_en,
    output wire        img_we,
    output wire [9:0]  img_addr,
    output wire [7:0]  img_wdata,
    output wire        hist_rd_en,
    output wire [7:0]  hist_rd_addr,
    input  wire [31:0] hist_rd_data,
    output wire        hist_wr_en,
    output wire [7:0]  hist_wr_addr,
    output wire [31:0] hist_wr_data
);

    reg        loading;
    reg [8:0]  beats_taken;
    reg        beat_full;
    reg [1:0]  lane;
    reg [7:0]  beat_addr;
    reg [31:0] beat_data;

    reg        stage1_valid;
    reg        stage1_last;
    reg [7:0]  stage1_bin;
    reg        stage2_valid;
    reg        stage2_last;
    reg [7:0]  stage2_bin;
    reg        stage3_valid;
    reg        stage3_last;
    reg [7:0]  stage3_bin;
    reg [10:0] stage3_count;
    reg        written1_valid;
    reg [7:0]  written1_bin;
    reg [10:0] written1_count;
    reg        written2_valid;
    reg [7:0]  written2_bin;
    reg [10:0] written2_count;

    wire unused_data = &{1'b0, hist_rd_data[31:11]};

    // Tile control
    wire start = !loading && !load_done && load_grant && enable && cfg_valid;
    wire accept = pix_tvalid && pix_tready;
    wire beat_end = beat_full && (lane == 2'd3);
    wire last_pixel = beat_end && (beat_addr == 8'd255);
    wire tile_end = stage3_valid && stage3_last;

    // A tile that has taken no beat yet is given up when enable falls.
    wire withdraw = loading && (beats_taken == 9'd0) && !accept && !enable;

    wire       loading_next = start || (loading && !tile_end && !withdraw);
    wire [8:0] beats_next = start ? 9'd0 : beats_taken + {8'd0, accept};
    wire       full_next = accept || (beat_full && !beat_end);
    wire [1:0] lane_next = lane + {1'b0, beat_full};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading <= 1'b0;
            beats_taken <= 9'd0;
            beat_full <= 1'b0;
            lane <= 2'd0;
            beat_addr <= 8'd0;
            pix_tready <= 1'b0;
            load_done <= 1'b0;
            load_bank <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            loading <= loading_next;
            beats_taken <= beats_next;
            beat_full <= full_next;
            lane <= lane_next;
            if (accept) begin
                beat_addr <= beats_taken[7:0];
            end
            pix_tready <= loading_next && !beats_next[8] && (!full_next || lane_next == 2'd3);
            load_done <= tile_end;
            load_bank <= load_bank ^ load_done;
            framing_error <= accept && (pix_tlast != (beats_taken[7:0] == 8'd255));
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_data <= pix_tdata;
        end
    end

    // Pixel select
    reg [7:0] pixel;

    always @(*) begin
        case (lane)
            2'd0: pixel = beat_data[7:0];
            2'd1: pixel = beat_data[15:8];
            2'd2: pixel = beat_data[23:16];
            default: pixel = beat_data[31:24];
        endcase
    end

    // Image write
    assign img_en = beat_full;
    assign img_we = beat_full;
    assign img_addr = {beat_addr, lane};
    assign img_wdata = pixel;

    // Histogram read
    // The read is dropped when port 0 writes the same bin in this cycle, and
    // the count is then taken from written2 two cycles later.
    wire write_clash = stage3_valid && (stage3_bin == pixel);

    assign hist_rd_en = beat_full && !write_clash;
    assign hist_rd_addr = pixel;

    // Count forwarding
    wire hit_stage3 = stage3_valid && (stage3_bin == stage2_bin);
    wire hit_written1 = written1_valid && (written1_bin == stage2_bin);
    wire hit_written2 = written2_valid && (written2_bin == stage2_bin);

    reg [10:0] count;

    always @(*) begin
        if (hit_stage3) begin
            count = stage3_count;
        end else if (hit_written1) begin
            count = written1_count;
        end else if (hit_written2) begin
            count = written2_count;
        end else begin
            count = hist_rd_data[10:0];
        end
    end

    // Count pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_last <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_last <= 1'b0;
            stage3_valid <= 1'b0;
            stage3_last <= 1'b0;
            written1_valid <= 1'b0;
            written2_valid <= 1'b0;
        end else begin
            stage1_valid <= beat_full;
            stage1_last <= last_pixel;
            stage2_valid <= stage1_valid;
            stage2_last <= stage1_last;
            stage3_valid <= stage2_valid;
            stage3_last <= stage2_last;
            written1_valid <= stage3_valid;
            written2_valid <= written1_valid;
        end
    end

    always @(posedge clk) begin
        stage1_bin <= pixel;
        stage2_bin <= stage1_bin;
        stage3_bin <= stage2_bin;
        stage3_count <= count + 11'd1;
        written1_bin <= stage3_bin;
        written1_count <= stage3_count;
        written2_bin <= written1_bin;
        written2_count <= written1_count;
    end

    // Histogram write
    assign hist_wr_en = stage3_valid;
    assign hist_wr_addr = stage3_bin;
    assign hist_wr_data = {21'd0, stage3_count};

endmodule
