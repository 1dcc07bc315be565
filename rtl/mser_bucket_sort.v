// Bucket sort turns the loader's histogram into a sorted list of pixel indices.
// A prefix pass replaces each count with the start position of its bucket, then
// the image is read in raster order and each pixel's index is written at its
// bucket's pointer, which is bumped in place, one pixel a cycle. Afterwards the
// histogram is cleared for the next tile, as it is after a core reset.
module mser_bucket_sort (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sort_start,
    input  wire        sort_bank,
    output reg         sort_busy,
    output reg         sort_done,
    output wire        img_en,
    output wire [9:0]  img_addr,
    input  wire [7:0]  img_rdata,
    output wire        hist_rd_en,
    output wire [7:0]  hist_rd_addr,
    input  wire [31:0] hist_rd_data,
    output wire        hist_wr_en,
    output wire [7:0]  hist_wr_addr,
    output wire [31:0] hist_wr_data,
    output wire        list_en,
    output wire        list_we,
    output wire [8:0]  list_addr,
    output wire [31:0] list_wdata,
    output wire [3:0]  list_wmask
);

    reg        clearing;
    reg [7:0]  clear_index;
    reg        prefixing;
    reg [8:0]  prefix_index;
    reg [10:0] prefix_sum;
    reg        reading;
    reg [9:0]  read_index;

    reg        stage1_valid;
    reg [9:0]  stage1_index;
    reg        stage2_valid;
    reg [9:0]  stage2_index;
    reg        stage3_valid;
    reg [9:0]  stage3_index;
    reg [7:0]  stage3_bin;
    reg        stage4_valid;
    reg [9:0]  stage4_index;
    reg [7:0]  stage4_bin;
    reg        stage5_valid;
    reg [9:0]  stage5_index;
    reg [7:0]  stage5_bin;
    reg [9:0]  stage5_position;
    reg [10:0] stage5_pointer;
    reg        written1_valid;
    reg [7:0]  written1_bin;
    reg [10:0] written1_pointer;
    reg        written2_valid;
    reg [7:0]  written2_bin;
    reg [10:0] written2_pointer;

    // The top level routes the banks from its own state, so sort_bank is not
    // needed here.
    wire unused_inputs = &{1'b0, sort_bank, hist_rd_data[31:11]};

    // Phase control
    wire start = sort_start && !sort_busy;
    wire clear_end = clearing && (clear_index == 8'd255);
    wire prefix_read = prefixing && !prefix_index[8];
    wire prefix_write = prefixing && (prefix_index >= 9'd2);
    wire [7:0] prefix_bin = prefix_index[7:0] - 8'd2;
    wire scatter_end = stage5_valid && (stage5_index == 10'd1023);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sort_busy <= 1'b1;
            sort_done <= 1'b0;
            clearing <= 1'b1;
            clear_index <= 8'd0;
            prefixing <= 1'b0;
            prefix_index <= 9'd0;
            prefix_sum <= 11'd0;
            reading <= 1'b0;
            read_index <= 10'd0;
        end else begin
            sort_busy <= start || (sort_busy && !clear_end);
            sort_done <= scatter_end;
            clearing <= scatter_end || (clearing && !clear_end);
            if (clearing) begin
                clear_index <= clear_index + 8'd1;
            end

            // Prefix pass
            if (start) begin
                prefixing <= 1'b1;
            end else if (prefix_index == 9'd257) begin
                prefixing <= 1'b0;
            end
            if (start) begin
                prefix_index <= 9'd0;
            end else if (prefixing) begin
                prefix_index <= prefix_index + 9'd1;
            end
            if (start) begin
                prefix_sum <= 11'd0;
            end else if (prefix_write) begin
                prefix_sum <= prefix_sum + hist_rd_data[10:0];
            end

            // Image read
            // The first image read goes out two cycles before the last prefix
            // write, so that its gray value arrives just after that write.
            if (prefixing && prefix_index == 9'd255) begin
                reading <= 1'b1;
            end else if (reading && read_index == 10'd1023) begin
                reading <= 1'b0;
            end
            if (reading) begin
                read_index <= read_index + 10'd1;
            end
        end
    end

    assign img_en = reading;
    assign img_addr = read_index;

    // Pointer read
    // The read is dropped when port 0 writes the same bin in this cycle, and
    // the pointer is then taken from written2 two cycles later.
    wire write_clash = stage5_valid && (stage5_bin == img_rdata);

    assign hist_rd_en = prefix_read || (stage2_valid && !write_clash);
    assign hist_rd_addr = prefixing ? prefix_index[7:0] : img_rdata;

    // Pointer forwarding
    wire hit_stage5 = stage5_valid && (stage5_bin == stage4_bin);
    wire hit_written1 = written1_valid && (written1_bin == stage4_bin);
    wire hit_written2 = written2_valid && (written2_bin == stage4_bin);

    reg [10:0] pointer;

    always @(*) begin
        if (hit_stage5) begin
            pointer = stage5_pointer;
        end else if (hit_written1) begin
            pointer = written1_pointer;
        end else if (hit_written2) begin
            pointer = written2_pointer;
        end else begin
            pointer = hist_rd_data[10:0];
        end
    end

    // Scatter pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            written1_valid <= 1'b0;
            written2_valid <= 1'b0;
        end else begin
            stage1_valid <= reading;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            written1_valid <= stage5_valid;
            written2_valid <= written1_valid;
        end
    end

    always @(posedge clk) begin
        stage1_index <= read_index;
        stage2_index <= stage1_index;
        stage3_index <= stage2_index;
        stage3_bin <= img_rdata;
        stage4_index <= stage3_index;
        stage4_bin <= stage3_bin;
        stage5_index <= stage4_index;
        stage5_bin <= stage4_bin;
        stage5_position <= pointer[9:0];
        stage5_pointer <= pointer + 11'd1;
        written1_bin <= stage5_bin;
        written1_pointer <= stage5_pointer;
        written2_bin <= written1_bin;
        written2_pointer <= written1_pointer;
    end

    // List write
    assign list_en = stage5_valid;
    assign list_we = stage5_valid;
    assign list_addr = stage5_position[9:1];
    assign list_wdata = {6'd0, stage5_index, 6'd0, stage5_index};
    assign list_wmask = stage5_position[0] ? 4'b1100 : 4'b0011;

    // Histogram write
    reg [7:0]  write_bin;
    reg [10:0] write_value;

    always @(*) begin
        if (clearing) begin
            write_bin = clear_index;
            write_value = 11'd0;
        end else if (prefixing) begin
            write_bin = prefix_bin;
            write_value = prefix_sum;
        end else begin
            write_bin = stage5_bin;
            write_value = stage5_pointer;
        end
    end

    assign hist_wr_en = clearing || prefix_write || stage5_valid;
    assign hist_wr_addr = write_bin;
    assign hist_wr_data = {21'd0, write_value};

endmodule
