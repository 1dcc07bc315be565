// Sidney-MSER region detector: units, macro wrappers and bank control.
// Two bank pairs (image and sorted list) pass each tile from the loader to
// bucket sort to flood. The histogram belongs to the loader, or to bucket
// sort while it is busy, and the parent and record macros to flood alone.
module mser #(
    parameter DESC_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire [31:0] pix_tdata,
    input  wire        pix_tvalid,
    output wire        pix_tready,
    input  wire        pix_tlast,

    output wire [63:0] desc_tdata,
    output wire        desc_tvalid,
    input  wire        desc_tready,
    output wire        desc_tlast,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam FREE     = 3'd0;
    localparam LOADED   = 3'd1;
    localparam SORTING  = 3'd2;
    localparam READY    = 3'd3;
    localparam FLOODING = 3'd4;

    // Resets
    wire core_rst_n;
    wire apb_rst_n;
    wire apb_reset_seen_n;

    mser_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    mser_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n     (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // The APB reset as the core's clock sees it, for the status word
    mser_reset_sync u_apb_reset_seen (
        .clk       (clk),
        .rst_n     (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_reset_seen_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'b0;

    // Registers and crossings
    wire        cfg_valid;
    wire        cfg_enable;
    wire [7:0]  cfg_delta;
    wire [10:0] cfg_min_area;
    wire [10:0] cfg_max_area;
    wire [7:0]  cfg_max_variation;
    wire        overflow_event;
    wire        framing_error;
    reg  [15:0] tile_count;
    reg  [15:0] region_count;

    mser_regs u_regs (
        .pclk                     (pclk),
        .presetn                  (apb_rst_n),
        .apb_psel                 (apb_psel),
        .apb_penable              (apb_penable),
        .apb_pwrite               (apb_pwrite),
        .apb_paddr                (apb_paddr),
        .apb_pwdata               (apb_pwdata),
        .apb_prdata               (apb_prdata),
        .apb_pready               (apb_pready),
        .apb_pslverr              (apb_pslverr),
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .apb_reset_seen_n         (apb_reset_seen_n),
        .cfg_valid                (cfg_valid),
        .cfg_enable               (cfg_enable),
        .cfg_delta                (cfg_delta),
        .cfg_min_area             (cfg_min_area),
        .cfg_max_area             (cfg_max_area),
        .cfg_max_variation        (cfg_max_variation),
        .component_overflow_event (overflow_event),
        .framing_error_event      (framing_error),
        .tile_count               (tile_count),
        .region_count             (region_count)
    );

    // Bank states
    reg  [2:0] bank_state0;
    reg  [2:0] bank_state1;
    reg        flood_next;
    reg        flood_bank;
    reg        sort_bank;

    wire       load_bank;
    wire       load_done;
    wire       sort_busy;
    wire       sort_done;
    wire       flood_busy;
    wire       flood_done;

    wire [2:0] load_state   = load_bank ? bank_state1 : bank_state0;
    wire [2:0] flood_state  = flood_next ? bank_state1 : bank_state0;
    wire       any_loaded   = (bank_state0 == LOADED) || (bank_state1 == LOADED);
    wire       loaded_bank  = (bank_state1 == LOADED);
    wire       load_grant   = (load_state == FREE) && !sort_busy && !any_loaded;
    wire       sort_start   = any_loaded && !sort_busy;
    wire       flood_start  = (flood_state == READY) && !flood_busy;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_state0 <= FREE;
        end else if (load_done && !load_bank) begin
            bank_state0 <= LOADED;
        end else if (sort_start && !loaded_bank) begin
            bank_state0 <= SORTING;
        end else if (sort_done && !sort_bank) begin
            bank_state0 <= READY;
        end else if (flood_start && !flood_next) begin
            bank_state0 <= FLOODING;
        end else if (flood_done && !flood_bank) begin
            bank_state0 <= FREE;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_state1 <= FREE;
        end else if (load_done && load_bank) begin
            bank_state1 <= LOADED;
        end else if (sort_start && loaded_bank) begin
            bank_state1 <= SORTING;
        end else if (sort_done && sort_bank) begin
            bank_state1 <= READY;
        end else if (flood_start && flood_next) begin
            bank_state1 <= FLOODING;
        end else if (flood_done && flood_bank) begin
            bank_state1 <= FREE;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sort_bank <= 1'b0;
        end else if (sort_start) begin
            sort_bank <= loaded_bank;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flood_next <= 1'b0;
        end else if (flood_start) begin
            flood_next <= !flood_next;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flood_bank <= 1'b0;
        end else if (flood_start) begin
            flood_bank <= flood_next;
        end
    end

    // Loader
    wire        load_img_en;
    wire        load_img_we;
    wire [9:0]  load_img_addr;
    wire [7:0]  load_img_wdata;
    wire        load_hist_rd_en;
    wire [7:0]  load_hist_rd_addr;
    wire        load_hist_wr_en;
    wire [7:0]  load_hist_wr_addr;
    wire [31:0] load_hist_wr_data;
    wire [31:0] hist_rdata;

    mser_loader u_loader (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .enable        (cfg_enable),
        .cfg_valid     (cfg_valid),
        .pix_tdata     (pix_tdata),
        .pix_tvalid    (pix_tvalid),
        .pix_tready    (pix_tready),
        .pix_tlast     (pix_tlast),
        .load_grant    (load_grant),
        .load_bank     (load_bank),
        .load_done     (load_done),
        .framing_error (framing_error),
        .img_en        (load_img_en),
        .img_we        (load_img_we),
        .img_addr      (load_img_addr),
        .img_wdata     (load_img_wdata),
        .hist_rd_en    (load_hist_rd_en),
        .hist_rd_addr  (load_hist_rd_addr),
        .hist_rd_data  (hist_rdata),
        .hist_wr_en    (load_hist_wr_en),
        .hist_wr_addr  (load_hist_wr_addr),
        .hist_wr_data  (load_hist_wr_data)
    );

    // Bucket sort
    wire        sort_img_en;
    wire [9:0]  sort_img_addr;
    wire [7:0]  sort_img_rdata;
    wire        sort_hist_rd_en;
    wire [7:0]  sort_hist_rd_addr;
    wire        sort_hist_wr_en;
    wire [7:0]  sort_hist_wr_addr;
    wire [31:0] sort_hist_wr_data;
    wire        sort_list_en;
    wire        sort_list_we;
    wire [8:0]  sort_list_addr;
    wire [31:0] sort_list_wdata;
    wire [3:0]  sort_list_wmask;

    mser_bucket_sort u_bucket_sort (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .sort_start   (sort_start),
        .sort_bank    (loaded_bank),
        .sort_busy    (sort_busy),
        .sort_done    (sort_done),
        .img_en       (sort_img_en),
        .img_addr     (sort_img_addr),
        .img_rdata    (sort_img_rdata),
        .hist_rd_en   (sort_hist_rd_en),
        .hist_rd_addr (sort_hist_rd_addr),
        .hist_rd_data (hist_rdata),
        .hist_wr_en   (sort_hist_wr_en),
        .hist_wr_addr (sort_hist_wr_addr),
        .hist_wr_data (sort_hist_wr_data),
        .list_en      (sort_list_en),
        .list_we      (sort_list_we),
        .list_addr    (sort_list_addr),
        .list_wdata   (sort_list_wdata),
        .list_wmask   (sort_list_wmask)
    );

    // Flood and stability
    wire         flood_img_en;
    wire [9:0]   flood_img_addr;
    wire [7:0]   flood_img_rdata;
    wire         flood_list_en;
    wire [8:0]   flood_list_addr;
    wire [31:0]  flood_list_rdata;
    wire         par0_en;
    wire         par0_we;
    wire [8:0]   par0_addr;
    wire [31:0]  par0_wdata;
    wire [3:0]   par0_wmask;
    wire [31:0]  par0_rdata;
    wire         par1_en;
    wire [8:0]   par1_addr;
    wire [31:0]  par1_rdata;
    wire         rec0_en;
    wire         rec0_we;
    wire [7:0]   rec0_addr;
    wire [127:0] rec0_wdata;
    wire [15:0]  rec0_wmask;
    wire         rec1_en;
    wire [7:0]   rec1_addr;
    wire [127:0] rec1_rdata;
    wire         snap_valid;
    wire         snap_ready;
    wire         snap_kind;
    wire         snap_polarity;
    wire [7:0]   snap_gray;
    wire [10:0]  snap_area;
    wire [14:0]  snap_sum_x;
    wire [14:0]  snap_sum_y;
    wire [19:0]  snap_sum_xx;
    wire [19:0]  snap_sum_yy;
    wire [19:0]  snap_sum_xy;

    mser_flood u_flood (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_delta         (cfg_delta),
        .cfg_min_area      (cfg_min_area),
        .cfg_max_area      (cfg_max_area),
        .cfg_max_variation (cfg_max_variation),
        .flood_start       (flood_start),
        .flood_busy        (flood_busy),
        .flood_done        (flood_done),
        .img_en            (flood_img_en),
        .img_addr          (flood_img_addr),
        .img_rdata         (flood_img_rdata),
        .list_en           (flood_list_en),
        .list_addr         (flood_list_addr),
        .list_rdata        (flood_list_rdata),
        .par0_en           (par0_en),
        .par0_we           (par0_we),
        .par0_addr         (par0_addr),
        .par0_wdata        (par0_wdata),
        .par0_wmask        (par0_wmask),
        .par0_rdata        (par0_rdata),
        .par1_en           (par1_en),
        .par1_addr         (par1_addr),
        .par1_rdata        (par1_rdata),
        .rec0_en           (rec0_en),
        .rec0_we           (rec0_we),
        .rec0_addr         (rec0_addr),
        .rec0_wdata        (rec0_wdata),
        .rec0_wmask        (rec0_wmask),
        .rec1_en           (rec1_en),
        .rec1_addr         (rec1_addr),
        .rec1_rdata        (rec1_rdata),
        .snap_valid        (snap_valid),
        .snap_ready        (snap_ready),
        .snap_kind         (snap_kind),
        .snap_polarity     (snap_polarity),
        .snap_gray         (snap_gray),
        .snap_area         (snap_area),
        .snap_sum_x        (snap_sum_x),
        .snap_sum_y        (snap_sum_y),
        .snap_sum_xx       (snap_sum_xx),
        .snap_sum_yy       (snap_sum_yy),
        .snap_sum_xy       (snap_sum_xy),
        .overflow_event    (overflow_event)
    );

    // Image banks
    wire       img0_from_loader = load_img_en && !load_bank;
    wire       img1_from_loader = load_img_en && load_bank;
    wire       img0_from_sort   = sort_img_en && !sort_bank;
    wire       img1_from_sort   = sort_img_en && sort_bank;
    wire       img0_from_flood  = flood_img_en && !flood_bank;
    wire       img1_from_flood  = flood_img_en && flood_bank;
    wire [7:0] img0_rdata;
    wire [7:0] img1_rdata;

    wire       img0_en   = img0_from_loader || img0_from_sort || img0_from_flood;
    wire       img0_we   = img0_from_loader && load_img_we;
    wire [9:0] img0_addr = img0_from_loader ? load_img_addr :
                           img0_from_sort ? sort_img_addr : flood_img_addr;
    wire       img1_en   = img1_from_loader || img1_from_sort || img1_from_flood;
    wire       img1_we   = img1_from_loader && load_img_we;
    wire [9:0] img1_addr = img1_from_loader ? load_img_addr :
                           img1_from_sort ? sort_img_addr : flood_img_addr;

    mser_sram_image u_img0 (
        .clk      (clk),
        .p0_en    (img0_en),
        .p0_we    (img0_we),
        .p0_addr  (img0_addr),
        .p0_wdata (load_img_wdata),
        .p0_rdata (img0_rdata)
    );

    mser_sram_image u_img1 (
        .clk      (clk),
        .p0_en    (img1_en),
        .p0_we    (img1_we),
        .p0_addr  (img1_addr),
        .p0_wdata (load_img_wdata),
        .p0_rdata (img1_rdata)
    );

    assign sort_img_rdata  = sort_bank ? img1_rdata : img0_rdata;
    assign flood_img_rdata = flood_bank ? img1_rdata : img0_rdata;

    // Sorted-list banks
    wire        list0_from_sort = sort_list_en && !sort_bank;
    wire        list1_from_sort = sort_list_en && sort_bank;
    wire        list0_en = list0_from_sort || (flood_list_en && !flood_bank);
    wire        list1_en = list1_from_sort || (flood_list_en && flood_bank);
    wire [8:0]  list0_addr = list0_from_sort ? sort_list_addr : flood_list_addr;
    wire [8:0]  list1_addr = list1_from_sort ? sort_list_addr : flood_list_addr;
    wire [31:0] list0_rdata;
    wire [31:0] list1_rdata;

    mser_sram_list u_sort0 (
        .clk      (clk),
        .p0_en    (list0_en),
        .p0_we    (list0_from_sort && sort_list_we),
        .p0_addr  (list0_addr),
        .p0_wdata (sort_list_wdata),
        .p0_wmask (sort_list_wmask),
        .p0_rdata (list0_rdata)
    );

    mser_sram_list u_sort1 (
        .clk      (clk),
        .p0_en    (list1_en),
        .p0_we    (list1_from_sort && sort_list_we),
        .p0_addr  (list1_addr),
        .p0_wdata (sort_list_wdata),
        .p0_wmask (sort_list_wmask),
        .p0_rdata (list1_rdata)
    );

    assign flood_list_rdata = flood_bank ? list1_rdata : list0_rdata;

    // Histogram
    wire        hist_wr_en   = sort_busy ? sort_hist_wr_en : load_hist_wr_en;
    wire [7:0]  hist_wr_addr = sort_busy ? sort_hist_wr_addr : load_hist_wr_addr;
    wire [31:0] hist_wr_data = sort_busy ? sort_hist_wr_data : load_hist_wr_data;
    wire        hist_rd_en   = sort_busy ? sort_hist_rd_en : load_hist_rd_en;
    wire [7:0]  hist_rd_addr = sort_busy ? sort_hist_rd_addr : load_hist_rd_addr;
    wire [31:0] hist_p0_rdata;

    mser_sram_hist u_hist (
        .clk      (clk),
        .p0_en    (hist_wr_en),
        .p0_we    (hist_wr_en),
        .p0_addr  (hist_wr_addr),
        .p0_wdata (hist_wr_data),
        .p0_wmask (4'b1111),
        .p0_rdata (hist_p0_rdata),
        .p1_en    (hist_rd_en),
        .p1_addr  (hist_rd_addr),
        .p1_rdata (hist_rdata)
    );

    // Parent pointers
    mser_sram_parent u_parent (
        .clk      (clk),
        .p0_en    (par0_en),
        .p0_we    (par0_we),
        .p0_addr  (par0_addr),
        .p0_wdata (par0_wdata),
        .p0_wmask (par0_wmask),
        .p0_rdata (par0_rdata),
        .p1_en    (par1_en),
        .p1_addr  (par1_addr),
        .p1_rdata (par1_rdata)
    );

    // Component records, 32 bits of each record per macro
    wire [127:0] rec0_rdata;

    mser_sram_record u_rec0 (
        .clk      (clk),
        .p0_en    (rec0_en),
        .p0_we    (rec0_we),
        .p0_addr  (rec0_addr),
        .p0_wdata (rec0_wdata[31:0]),
        .p0_wmask (rec0_wmask[3:0]),
        .p0_rdata (rec0_rdata[31:0]),
        .p1_en    (rec1_en),
        .p1_addr  (rec1_addr),
        .p1_rdata (rec1_rdata[31:0])
    );

    mser_sram_record u_rec1 (
        .clk      (clk),
        .p0_en    (rec0_en),
        .p0_we    (rec0_we),
        .p0_addr  (rec0_addr),
        .p0_wdata (rec0_wdata[63:32]),
        .p0_wmask (rec0_wmask[7:4]),
        .p0_rdata (rec0_rdata[63:32]),
        .p1_en    (rec1_en),
        .p1_addr  (rec1_addr),
        .p1_rdata (rec1_rdata[63:32])
    );

    mser_sram_record u_rec2 (
        .clk      (clk),
        .p0_en    (rec0_en),
        .p0_we    (rec0_we),
        .p0_addr  (rec0_addr),
        .p0_wdata (rec0_wdata[95:64]),
        .p0_wmask (rec0_wmask[11:8]),
        .p0_rdata (rec0_rdata[95:64]),
        .p1_en    (rec1_en),
        .p1_addr  (rec1_addr),
        .p1_rdata (rec1_rdata[95:64])
    );

    mser_sram_record u_rec3 (
        .clk      (clk),
        .p0_en    (rec0_en),
        .p0_we    (rec0_we),
        .p0_addr  (rec0_addr),
        .p0_wdata (rec0_wdata[127:96]),
        .p0_wmask (rec0_wmask[15:12]),
        .p0_rdata (rec0_rdata[127:96]),
        .p1_en    (rec1_en),
        .p1_addr  (rec1_addr),
        .p1_rdata (rec1_rdata[127:96])
    );

    // Ellipse fitter and descriptor queue
    wire        beat_valid;
    wire        beat_ready;
    wire [63:0] beat_data;
    wire        beat_last;
    wire        region_sent;
    wire        trailer_sent;

    mser_ellipse u_ellipse (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_kind     (snap_kind),
        .snap_polarity (snap_polarity),
        .snap_gray     (snap_gray),
        .snap_area     (snap_area),
        .snap_sum_x    (snap_sum_x),
        .snap_sum_y    (snap_sum_y),
        .snap_sum_xx   (snap_sum_xx),
        .snap_sum_yy   (snap_sum_yy),
        .snap_sum_xy   (snap_sum_xy),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_data     (beat_data),
        .beat_last     (beat_last)
    );

    mser_desc_queue #(
        .DESC_DEPTH (DESC_DEPTH)
    ) u_desc_queue (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_last    (beat_last),
        .desc_tdata   (desc_tdata),
        .desc_tvalid  (desc_tvalid),
        .desc_tready  (desc_tready),
        .desc_tlast   (desc_tlast),
        .region_sent  (region_sent),
        .trailer_sent (trailer_sent)
    );

    // Status counts
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tile_count <= 16'd0;
        end else if (trailer_sent) begin
            tile_count <= tile_count + 16'd1;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            region_count <= 16'd0;
        end else if (region_sent) begin
            region_count <= region_count + 16'd1;
        end
    end

endmodule
