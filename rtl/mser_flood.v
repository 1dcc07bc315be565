// Flood takes a tile's sorted list forward (dark regions) and then backward
// (bright regions). A prefetch feeds pixels with their gray values into two
// find slots, which follow the parent pointers of each pixel's processed
// neighbours to their roots, and a merge stage joins the pixel to those roots
// in the record memory around one survivor register. The schedule follows the
// reference model cycle by cycle, including every stall.
module mser_flood #(
    parameter TIE_BIRTH  = 0,
    parameter PATH_DEPTH = 9
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   cfg_delta,
    input  wire [10:0]  cfg_min_area,
    input  wire [10:0]  cfg_max_area,
    input  wire [7:0]   cfg_max_variation,

    input  wire         flood_start,
    output wire         flood_busy,
    output wire         flood_done,

    output wire         img_en,
    output wire [9:0]   img_addr,
    input  wire [7:0]   img_rdata,
    output wire         list_en,
    output wire [8:0]   list_addr,
    input  wire [31:0]  list_rdata,

    output wire         par0_en,
    output wire         par0_we,
    output wire [8:0]   par0_addr,
    output wire [31:0]  par0_wdata,
    output wire [3:0]   par0_wmask,
    input  wire [31:0]  par0_rdata,
    output wire         par1_en,
    output wire [8:0]   par1_addr,
    input  wire [31:0]  par1_rdata,

    output wire         rec0_en,
    output wire         rec0_we,
    output wire [7:0]   rec0_addr,
    output wire [127:0] rec0_wdata,
    output wire [15:0]  rec0_wmask,
    output wire         rec1_en,
    output wire [7:0]   rec1_addr,
    input  wire [127:0] rec1_rdata,

    output wire         snap_valid,
    input  wire         snap_ready,
    output wire         snap_kind,
    output wire         snap_polarity,
    output wire [7:0]   snap_gray,
    output wire [10:0]  snap_area,
    output wire [14:0]  snap_sum_x,
    output wire [14:0]  snap_sum_y,
    output wire [19:0]  snap_sum_xx,
    output wire [19:0]  snap_sum_yy,
    output wire [19:0]  snap_sum_xy,

    output wire         overflow_event
);

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] RUN      = 2'd1;
    localparam [1:0] PASS_END = 2'd2;
    localparam [1:0] TOKEN    = 2'd3;

    localparam [1:0] RESOLVED = 2'd0;
    localparam [1:0] PENDING  = 2'd1;
    localparam [1:0] INFLIGHT = 2'd2;

    localparam CANDIDATES = 4 * PATH_DEPTH;
    localparam PATH_BITS  = 10 * PATH_DEPTH;

    reg  [1:0]   state;
    reg          polarity;
    reg  [7:0]   delta;
    reg  [10:0]  min_area;
    reg  [10:0]  max_area;
    reg  [7:0]   max_variation;
    reg  [15:0]  tile_cycles;
    reg          tile_overflow;

    reg  [9:0]   list_word;
    reg  [1:0]   list_pipe;
    reg  [39:0]  entry;
    reg  [2:0]   entry_count;
    reg  [1:0]   image_pipe;
    reg  [19:0]  image_pixel;
    reg  [39:0]  fifo_pixel;
    reg  [31:0]  fifo_gray;
    reg  [2:0]   fifo_count;
    reg  [10:0]  taken;
    reg  [10:0]  finished;

    reg  [1:0]   slot_valid;
    reg          slot_older;
    reg  [19:0]  slot_pixel;
    reg  [15:0]  slot_gray;
    reg  [7:0]   lane_exists;
    reg  [7:0]   lane_forward;
    reg  [15:0]  lane_state;
    reg  [79:0]  lane_node;
    reg  [79:0]  lane_root;
    reg  [63:0]  lane_rec;
    reg  [31:0]  lane_length;
    reg  [8*PATH_BITS-1:0] lane_path;

    reg  [1:0]   read1_valid;
    reg  [19:0]  read1_node;
    reg  [1:0]   read0_valid;
    reg  [19:0]  read0_node;

    reg          merge_valid;
    reg          merge_started;
    reg          merging;
    reg          taking;
    reg          add_single;
    reg  [2:0]   merge_step;
    reg  [9:0]   merge_pixel;
    reg  [7:0]   merge_level;
    reg  [39:0]  merge_single;
    reg  [3:0]   merge_exists;
    reg  [3:0]   merge_forward;
    reg  [39:0]  merge_node;
    reg  [39:0]  merge_root;
    reg  [31:0]  merge_rec;
    reg  [15:0]  merge_length;
    reg  [4*PATH_BITS-1:0] merge_path;
    reg          merge_inside;
    reg  [2:0]   merge_count;
    reg  [39:0]  merge_new_root;
    reg  [31:0]  merge_new_rec;
    reg  [29:0]  merge_losers;
    reg  [1:0]   merge_loser_count;
    reg          merge_touched;
    reg  [2:0]   merge_write;
    reg  [CANDIDATES-1:0] merge_remaining;
    reg  [9:0]   merge_next_node;

    reg          survivor_valid;
    reg  [9:0]   survivor_root;
    reg  [7:0]   survivor_rec;
    reg          survivor_new;
    reg  [10:0]  survivor_area;
    reg  [14:0]  survivor_sum_x;
    reg  [14:0]  survivor_sum_y;
    reg  [19:0]  survivor_sum_xx;
    reg  [19:0]  survivor_sum_yy;
    reg  [19:0]  survivor_sum_xy;
    reg  [2:0]   survivor_plen;
    reg  [7:0]   survivor_birth;
    reg  [7:0]   survivor_start;
    reg  [7:0]   survivor_prev;
    wire [7:0]   survivor_start_now;

    reg  [1:0]   history_valid;
    reg  [19:0]  history_pixel;
    reg  [1:0]   history_joined;
    reg  [19:0]  history_root;
    reg  [15:0]  history_rec;
    reg  [59:0]  history_losers;
    reg  [3:0]   history_loser_count;
    reg          history_chained;

    reg  [255:0] alloc;

    wire [1023:0] processed;
    reg           processed_late;
    reg  [9:0]    processed_pixel;

    // Stability signals
    wire [7:0]   level_open;
    wire         level_open_valid;
    wire [7:0]   level_closed;
    wire         query_open;
    wire         query_closed;
    wire         drain_valid;
    wire [7:0]   drain_rec;
    wire [7:0]   drain_level;
    wire [3:0]   snap_count;

    // Tile control
    wire run         = (state == RUN);
    wire snap_room   = (snap_count != 4'd8);
    wire pass_test   = (state == PASS_END) && snap_room;
    wire token_push  = (state == TOKEN) && snap_room;
    wire tile_start  = (state == IDLE) && flood_start;
    wire pass_init   = tile_start || (pass_test && !polarity);
    wire merge_finish;
    wire merge_joined;
    wire pass_last   = merge_finish && (finished == 11'd1023);
    wire overflow_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            polarity <= 1'b0;
            tile_cycles <= 16'd0;
            tile_overflow <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (flood_start) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (pass_last) begin
                        state <= PASS_END;
                    end
                end
                PASS_END: begin
                    if (pass_test) begin
                        state <= polarity ? TOKEN : RUN;
                    end
                end
                default: begin
                    if (token_push) begin
                        state <= IDLE;
                    end
                end
            endcase
            if (pass_init) begin
                polarity <= !tile_start;
            end
            if (tile_start) begin
                tile_cycles <= 16'd1;
            end else if (tile_cycles != 16'hFFFF) begin
                tile_cycles <= tile_cycles + 16'd1;
            end
            if (tile_start) begin
                tile_overflow <= 1'b0;
            end else if (overflow_now) begin
                tile_overflow <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (tile_start) begin
            delta <= cfg_delta;
            min_area <= cfg_min_area;
            max_area <= cfg_max_area;
            max_variation <= cfg_max_variation;
        end
    end

    assign flood_busy = (state != IDLE);
    assign flood_done = token_push;
    assign overflow_event = overflow_now;

    // Prefetch
    wire       find_start;
    wire [1:0] list_busy   = {1'b0, list_pipe[0]} + {1'b0, list_pipe[1]};
    wire [2:0] image_busy  = {2'd0, image_pipe[0]} + {2'd0, image_pipe[1]};
    wire       image_issue = run && (entry_count != 3'd0) && ((fifo_count + image_busy) < 3'd4);
    wire       list_issue  = run && !list_word[9] && (({1'b0, entry_count} + {1'b0, list_busy, 1'b0}) <= 4'd2);
    wire [9:0] list_first  = polarity ? list_rdata[25:16] : list_rdata[9:0];
    wire [9:0] list_second = polarity ? list_rdata[9:0] : list_rdata[25:16];

    reg  [59:0] entry_next;
    reg  [2:0]  entry_count_next;
    reg  [59:0] fifo_pixel_next;
    reg  [47:0] fifo_gray_next;
    reg  [2:0]  fifo_count_next;

    // Writes at a variable offset go through a loop of constant slices. Yosys
    // turns an indexed part-select store into a shift that Verilator runs
    // wrongly on the netlist.
    always @(*) begin : entry_update
        integer q;
        q = 0;
        entry_next = {20'd0, entry};
        entry_count_next = entry_count;
        if (image_issue) begin
            entry_next = {30'd0, entry[39:10]};
            entry_count_next = entry_count - 3'd1;
        end
        if (list_pipe[1]) begin
            for (q = 0; q < 5; q = q + 1) begin
                if (entry_count_next == q[2:0]) begin
                    entry_next[10*q +: 20] = {list_second, list_first};
                end
            end
            entry_count_next = entry_count_next + 3'd2;
        end
    end

    always @(*) begin : fifo_update
        integer q;
        q = 0;
        fifo_pixel_next = {20'd0, fifo_pixel};
        fifo_gray_next = {16'd0, fifo_gray};
        fifo_count_next = fifo_count;
        if (find_start) begin
            fifo_pixel_next = {30'd0, fifo_pixel[39:10]};
            fifo_gray_next = {24'd0, fifo_gray[31:8]};
            fifo_count_next = fifo_count - 3'd1;
        end
        if (image_pipe[1]) begin
            for (q = 0; q < 6; q = q + 1) begin
                if (fifo_count_next == q[2:0]) begin
                    fifo_pixel_next[10*q +: 10] = image_pixel[19:10];
                    fifo_gray_next[8*q +: 8] = img_rdata;
                end
            end
            fifo_count_next = fifo_count_next + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_word <= 10'd0;
            list_pipe <= 2'd0;
            entry_count <= 3'd0;
            image_pipe <= 2'd0;
            fifo_count <= 3'd0;
            taken <= 11'd0;
        end else if (pass_init) begin
            list_word <= 10'd0;
            list_pipe <= 2'd0;
            entry_count <= 3'd0;
            image_pipe <= 2'd0;
            fifo_count <= 3'd0;
            taken <= 11'd0;
        end else begin
            list_word <= list_word + {9'd0, list_issue};
            list_pipe <= {list_pipe[0], list_issue};
            entry_count <= entry_count_next;
            image_pipe <= {image_pipe[0], image_issue};
            fifo_count <= fifo_count_next;
            taken <= taken + {10'd0, find_start};
        end
    end

    always @(posedge clk) begin
        entry <= entry_next[39:0];
        image_pixel <= {image_pixel[9:0], entry[9:0]};
        fifo_pixel <= fifo_pixel_next[39:0];
        fifo_gray <= fifo_gray_next[31:0];
    end

    assign list_en   = list_issue;
    assign list_addr = polarity ? ~list_word[8:0] : list_word[8:0];
    assign img_en    = image_issue;
    assign img_addr  = entry[9:0];

    // Find stage
    wire        write_valid;
    wire        case_new;
    wire        alloc_full;
    wire [7:0]  free_rec;
    reg  [9:0]  challenger_root;
    reg  [7:0]  challenger_rec;
    wire [9:0]  write_node;

    // Read data of the parent entries issued two cycles ago
    wire        arrive1       = read1_valid[1];
    wire [9:0]  arrive1_node  = read1_node[19:10];
    wire [15:0] arrive1_value = arrive1_node[0] ? par1_rdata[31:16] : par1_rdata[15:0];
    wire        arrive0       = read0_valid[1];
    wire [9:0]  arrive0_node  = read0_node[19:10];
    wire [15:0] arrive0_value = arrive0_node[0] ? par0_rdata[31:16] : par0_rdata[15:0];

    // New find
    wire       new_slot  = slot_valid[0];
    wire [9:0] new_pixel = fifo_pixel[9:0];
    wire [7:0] new_gray  = fifo_gray[7:0];
    wire       older_now = (slot_valid == 2'b11) ? slot_older : (slot_valid == 2'b10);

    assign find_start = run && (slot_valid != 2'b11) && (fifo_count != 3'd0) && !taken[10];

    // Neighbours of the next head pixel are formed a cycle ahead. The head
    // is picked straight from the FIFO and the image read, because the FIFO
    // update settles late.
    wire        head_stored = find_start ? (fifo_count > 3'd1) : (fifo_count != 3'd0);
    wire [9:0]  head_next   = !head_stored ? image_pixel[19:10] :
                              find_start ? fifo_pixel[19:10] : fifo_pixel[9:0];
    reg  [39:0] neighbour;
    reg  [3:0]  neighbour_exists;

    wire [39:0] neighbour_next = {head_next + 10'd32, head_next + 10'd1, head_next - 10'd1, head_next - 10'd32};

    always @(posedge clk) begin
        neighbour <= neighbour_next;
        neighbour_exists <= {head_next[9:5] != 5'd31, head_next[4:0] != 5'd31,
                             head_next[4:0] != 5'd0, head_next[9:5] != 5'd0};
    end

    // The bitmap is looked up a cycle ahead, in four shifted views that all
    // take the head pixel as index, so no adder sits in front of the lookup.
    // The pixel that the bitmap takes at this edge is compared instead, and
    // so is the one it takes in the next cycle.
    wire [1023:0] processed_up    = {processed[991:0], 32'd0};
    wire [1023:0] processed_left  = {processed[1022:0], 1'b0};
    wire [1023:0] processed_right = {1'b0, processed[1023:1]};
    wire [1023:0] processed_down  = {32'd0, processed[1023:32]};
    wire [3:0]    seen_next       = {processed_down[head_next], processed_right[head_next],
                                     processed_left[head_next], processed_up[head_next]};

    reg  [3:0]  neighbour_seen;

    always @(posedge clk) begin : seen_update
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            neighbour_seen[k] <= !pass_init && (seen_next[k] ||
                                 (processed_late && (neighbour_next[10*k +: 10] == processed_pixel)));
        end
    end

    reg  [3:0]  neighbour_in_flight;
    reg  [3:0]  neighbour_processed;

    always @(*) begin : neighbour_lookup
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            neighbour_in_flight[k] = (merge_valid && (neighbour[10*k +: 10] == merge_pixel)) ||
                                     (slot_valid[0] && (neighbour[10*k +: 10] == slot_pixel[9:0])) ||
                                     (slot_valid[1] && (neighbour[10*k +: 10] == slot_pixel[19:10]));
            neighbour_processed[k] = neighbour_seen[k] ||
                                     (processed_late && (neighbour[10*k +: 10] == processed_pixel));
        end
    end

    // Arrivals, hops and new lanes. A hop that meets the survivor's root ends
    // the lane, and the merge may replace the survivor in this very cycle, so
    // lanes and read issue are worked out for every outcome and picked late.
    // A survivor born in this cycle ends no hop, because no entry written in
    // this pass points to an unprocessed pixel.
    wire        survivor_born = case_new && !alloc_full;
    wire [8:0]  write_word    = write_node[9:1];

    reg  [7:0]   lane_exists_next;
    reg  [7:0]   lane_forward_next;
    reg  [15:0]  keep_state;
    reg  [15:0]  replace_state;
    reg  [15:0]  born_state;
    reg  [79:0]  keep_node;
    reg  [79:0]  replace_node;
    reg  [79:0]  born_node;
    reg  [79:0]  keep_root_next;
    reg  [79:0]  replace_root_next;
    reg  [79:0]  born_root_next;
    reg  [63:0]  keep_rec_next;
    reg  [63:0]  replace_rec_next;
    reg  [63:0]  born_rec_next;
    reg  [31:0]  lane_length_next;
    reg  [8*PATH_BITS-1:0] lane_path_next;
    reg  [7:0]   lane_hop;
    reg  [79:0]  lane_target;
    reg  [7:0]   keep_blocked;
    reg  [7:0]   replace_blocked;
    reg  [7:0]   born_blocked;
    reg          keep_hit;
    reg          match1;
    reg          match0;
    reg  [15:0]  value;

    always @(*) begin : lane_update
        integer l;
        integer q;
        q = 0;
        lane_exists_next = lane_exists;
        lane_forward_next = lane_forward;
        keep_state = lane_state;
        keep_node = lane_node;
        keep_root_next = lane_root;
        keep_rec_next = lane_rec;
        lane_length_next = lane_length;
        lane_path_next = lane_path;
        lane_hop = 8'd0;
        lane_target = 80'd0;
        keep_blocked = 8'd0;
        keep_hit = 1'b0;
        match1 = 1'b0;
        match0 = 1'b0;
        value = 16'd0;
        for (l = 0; l < 8; l = l + 1) begin
            match1 = arrive1 && (lane_node[10*l +: 10] == arrive1_node);
            match0 = arrive0 && (lane_node[10*l +: 10] == arrive0_node);
            value = match1 ? arrive1_value : arrive0_value;
            lane_target[10*l +: 10] = value[9:0];
            if (slot_valid[l/4] && (lane_state[2*l +: 2] == INFLIGHT) && (match1 || match0)) begin
                if (value[15]) begin
                    keep_state[2*l +: 2] = RESOLVED;
                    keep_root_next[10*l +: 10] = lane_node[10*l +: 10];
                    keep_rec_next[8*l +: 8] = value[7:0];
                end else begin
                    lane_hop[l] = 1'b1;
                    for (q = 0; q < PATH_DEPTH; q = q + 1) begin
                        if (lane_length[4*l +: 4] == q[3:0]) begin
                            lane_path_next[PATH_BITS*l + 10*q +: 10] = lane_node[10*l +: 10];
                        end
                    end
                    lane_length_next[4*l +: 4] = lane_length[4*l +: 4] + 4'd1;
                    keep_state[2*l +: 2] = PENDING;
                    keep_node[10*l +: 10] = value[9:0];
                    keep_root_next[10*l +: 10] = value[9:0];
                end
            end
            if (find_start && (new_slot == l[2])) begin
                lane_exists_next[l] = neighbour_exists[l%4] && (neighbour_in_flight[l%4] || neighbour_processed[l%4]);
                lane_forward_next[l] = neighbour_in_flight[l%4];
                keep_state[2*l +: 2] = (neighbour_exists[l%4] && !neighbour_in_flight[l%4] && neighbour_processed[l%4]) ? PENDING : RESOLVED;
                keep_node[10*l +: 10] = neighbour[10*(l%4) +: 10];
                keep_root_next[10*l +: 10] = 10'd0;
                keep_rec_next[8*l +: 8] = 8'd0;
                lane_length_next[4*l +: 4] = 4'd0;
            end
        end

        // A hop to the survivor's root ends the lane there
        for (l = 0; l < 8; l = l + 1) begin
            keep_blocked[l] = keep_node[10*l+1 +: 9] == write_word;
        end
        replace_state = keep_state;
        replace_node = keep_node;
        replace_root_next = keep_root_next;
        replace_rec_next = keep_rec_next;
        replace_blocked = keep_blocked;
        born_state = keep_state;
        born_node = keep_node;
        born_root_next = keep_root_next;
        born_rec_next = keep_rec_next;
        born_blocked = keep_blocked;
        for (l = 0; l < 8; l = l + 1) begin
            keep_hit = survivor_valid && (lane_target[10*l +: 10] == survivor_root);
            if (lane_hop[l] && keep_hit) begin
                keep_state[2*l +: 2] = RESOLVED;
                keep_node[10*l +: 10] = lane_node[10*l +: 10];
                keep_rec_next[8*l +: 8] = survivor_rec;
                keep_blocked[l] = lane_node[10*l+1 +: 9] == write_word;
            end
            if (lane_hop[l] && (lane_target[10*l +: 10] == challenger_root)) begin
                replace_state[2*l +: 2] = RESOLVED;
                replace_node[10*l +: 10] = lane_node[10*l +: 10];
                replace_rec_next[8*l +: 8] = challenger_rec;
                replace_blocked[l] = lane_node[10*l+1 +: 9] == write_word;
            end
        end
    end

    // Read issue for both outcomes
    reg  [7:0]  keep_pending;
    reg  [7:0]  replace_pending;
    reg  [7:0]  born_pending;

    always @(*) begin : pending_lanes
        integer l;
        for (l = 0; l < 8; l = l + 1) begin
            keep_pending[l] = keep_state[2*l +: 2] == PENDING;
            replace_pending[l] = replace_state[2*l +: 2] == PENDING;
            born_pending[l] = born_state[2*l +: 2] == PENDING;
        end
    end

    wire        keep_issue1_valid;
    wire [9:0]  keep_issue1_node;
    wire        keep_issue0_valid;
    wire [9:0]  keep_issue0_node;
    wire [7:0]  keep_issued;
    wire        replace_issue1_valid;
    wire [9:0]  replace_issue1_node;
    wire        replace_issue0_valid;
    wire [9:0]  replace_issue0_node;
    wire [7:0]  replace_issued;

    mser_flood_issue u_keep_issue (
        .older       (older_now),
        .pending     (keep_pending),
        .node        (keep_node),
        .write_valid (write_valid),
        .blocked     (keep_blocked),
        .port1_valid (keep_issue1_valid),
        .port1_node  (keep_issue1_node),
        .port0_valid (keep_issue0_valid),
        .port0_node  (keep_issue0_node),
        .issued      (keep_issued)
    );

    mser_flood_issue u_replace_issue (
        .older       (older_now),
        .pending     (replace_pending),
        .node        (replace_node),
        .write_valid (write_valid),
        .blocked     (replace_blocked),
        .port1_valid (replace_issue1_valid),
        .port1_node  (replace_issue1_node),
        .port0_valid (replace_issue0_valid),
        .port0_node  (replace_issue0_node),
        .issued      (replace_issued)
    );

    wire        born_issue1_valid;
    wire [9:0]  born_issue1_node;
    wire        born_issue0_valid;
    wire [9:0]  born_issue0_node;
    wire [7:0]  born_issued;

    mser_flood_issue u_born_issue (
        .older       (older_now),
        .pending     (born_pending),
        .node        (born_node),
        .write_valid (write_valid),
        .blocked     (born_blocked),
        .port1_valid (born_issue1_valid),
        .port1_node  (born_issue1_node),
        .port0_valid (born_issue0_valid),
        .port0_node  (born_issue0_node),
        .issued      (born_issued)
    );

    wire        replace;
    wire        issue1_valid = replace ? replace_issue1_valid : survivor_born ? born_issue1_valid : keep_issue1_valid;
    wire [9:0]  issue1_node  = replace ? replace_issue1_node : survivor_born ? born_issue1_node : keep_issue1_node;
    wire        issue0_valid = replace ? replace_issue0_valid : survivor_born ? born_issue0_valid : keep_issue0_valid;
    wire [9:0]  issue0_node  = replace ? replace_issue0_node : survivor_born ? born_issue0_node : keep_issue0_node;
    wire [15:0] lane_state_mid = replace ? replace_state : survivor_born ? born_state : keep_state;
    wire [7:0]  lane_issued    = replace ? replace_issued : survivor_born ? born_issued : keep_issued;
    wire [79:0] lane_node_next = replace ? replace_node : survivor_born ? born_node : keep_node;
    wire [79:0] lane_root_next = replace ? replace_root_next : survivor_born ? born_root_next : keep_root_next;
    wire [63:0] lane_rec_next  = replace ? replace_rec_next : survivor_born ? born_rec_next : keep_rec_next;
    reg  [15:0] lane_state_next;

    always @(*) begin : state_issue
        integer l;
        lane_state_next = lane_state_mid;
        for (l = 0; l < 8; l = l + 1) begin
            if (lane_issued[l]) begin
                lane_state_next[2*l +: 2] = INFLIGHT;
            end
        end
    end

    // Slot occupancy and hand-over to the merge stage
    reg  [1:0] slot_busy;
    reg  [1:0] slot_resolved;

    always @(*) begin : slot_state
        integer k;
        slot_busy = slot_valid;
        if (find_start) begin
            slot_busy[new_slot] = 1'b1;
        end
        for (k = 0; k < 2; k = k + 1) begin
            slot_resolved[k] = (lane_state_mid[8*k +: 8] == 8'd0);
        end
    end

    wire merge_free = !merge_valid || merge_finish;
    wire load_slot  = (slot_valid != 2'b00) ? older_now : new_slot;
    wire merge_load = run && merge_free && slot_busy[load_slot] && slot_resolved[load_slot];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 2'd0;
            slot_older <= 1'b0;
            lane_state <= 16'd0;
            read1_valid <= 2'd0;
            read0_valid <= 2'd0;
        end else if (pass_init) begin
            slot_valid <= 2'd0;
            slot_older <= 1'b0;
            lane_state <= 16'd0;
            read1_valid <= 2'd0;
            read0_valid <= 2'd0;
        end else begin
            slot_valid <= slot_busy & ~({1'b0, merge_load} << load_slot);
            if (find_start) begin
                slot_older <= !new_slot;
            end
            lane_state <= lane_state_next;
            read1_valid <= {read1_valid[0], issue1_valid};
            read0_valid <= {read0_valid[0], issue0_valid};
        end
    end

    always @(posedge clk) begin
        if (find_start && new_slot) begin
            slot_pixel[19:10] <= new_pixel;
            slot_gray[15:8] <= new_gray;
        end
        if (find_start && !new_slot) begin
            slot_pixel[9:0] <= new_pixel;
            slot_gray[7:0] <= new_gray;
        end
        lane_exists <= lane_exists_next;
        lane_forward <= lane_forward_next;
        lane_node <= lane_node_next;
        lane_root <= lane_root_next;
        lane_rec <= lane_rec_next;
        lane_length <= lane_length_next;
        lane_path <= lane_path_next;
        read1_node <= {read1_node[9:0], issue1_node};
        read0_node <= {read0_node[9:0], issue0_node};
    end

    // Merge stage: roots of the pixel's neighbours
    function loser_of;
        input [29:0] losers;
        input [1:0]  count;
        input [9:0]  root;
        begin
            loser_of = ((count > 2'd0) && (losers[9:0] == root)) ||
                       ((count > 2'd1) && (losers[19:10] == root)) ||
                       ((count > 2'd2) && (losers[29:20] == root));
        end
    endfunction

    reg  [3:0]  root_valid;
    reg  [39:0] root_pixel;
    reg  [31:0] root_rec;
    reg  [9:0]  node;
    reg  [9:0]  root;
    reg  [7:0]  rec;
    reg         valid;

    // The older merge's winner may itself have lost in the newer merge, which
    // history_chained records, so both substitutions are one compare deep.
    reg         lost_older;
    reg         lost_newer;
    reg         hit_older;
    reg         hit_newer;

    reg  [7:0]  root_source;

    always @(*) begin : root_resolve
        integer k;
        root_valid = 4'd0;
        root_pixel = 40'd0;
        root_rec = 32'd0;
        root_source = 8'd0;
        for (k = 0; k < 4; k = k + 1) begin
            node = merge_node[10*k +: 10];
            root = merge_root[10*k +: 10];
            rec = merge_rec[8*k +: 8];
            valid = merge_exists[k];
            hit_older = history_valid[0] && (node == history_pixel[9:0]);
            hit_newer = history_valid[1] && (node == history_pixel[19:10]);
            lost_older = history_valid[0] && loser_of(history_losers[29:0], history_loser_count[1:0], root);
            lost_newer = history_valid[1] && loser_of(history_losers[59:30], history_loser_count[3:2], root);
            if (merge_forward[k]) begin
                if (hit_older) begin
                    valid = valid && history_joined[0];
                end else if (hit_newer) begin
                    valid = valid && history_joined[1];
                end else begin
                    valid = 1'b0;
                end
            end
            root_source[2*k +: 2] = 2'd0;
            if (merge_forward[k] ? (hit_older && !history_chained) : (lost_older && !history_chained)) begin
                root = history_root[9:0];
                rec = history_rec[7:0];
                root_source[2*k +: 2] = 2'd1;
            end else if (merge_forward[k] ? (hit_older || hit_newer) : (lost_older || lost_newer)) begin
                root = history_root[19:10];
                rec = history_rec[15:8];
                root_source[2*k +: 2] = 2'd2;
            end
            root_valid[k] = valid;
            root_pixel[10*k +: 10] = root;
            root_rec[8*k +: 8] = rec;
        end
    end

    // Whether each lane's root is the survivor's, with the compares made
    // beside the substitution rather than after it
    wire        older_is_survivor = history_root[9:0] == survivor_root;
    wire        newer_is_survivor = history_root[19:10] == survivor_root;
    reg  [3:0]  root_survivor;

    always @(*) begin : survivor_roots
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            if (root_source[2*k +: 2] == 2'd1) begin
                root_survivor[k] = survivor_valid && older_is_survivor;
            end else if (root_source[2*k +: 2] == 2'd2) begin
                root_survivor[k] = survivor_valid && newer_is_survivor;
            end else begin
                root_survivor[k] = survivor_valid && (merge_root[10*k +: 10] == survivor_root);
            end
        end
    end

    // Distinct roots, the survivor among them, and the others in order. Two
    // roots are compared through their sources (a lane's own root or one of
    // the two winners), so the compares run beside the substitution.
    reg  [3:0]  root_unique;
    reg  [3:0]  root_other;
    reg         inside_now;
    reg  [2:0]  roots_now;
    reg  [2:0]  count_now;
    reg  [39:0] new_root_now;
    reg  [31:0] new_rec_now;
    reg         same_root;

    wire        winners_equal = history_root[9:0] == history_root[19:10];

    always @(*) begin : root_distinct
        integer k;
        integer j;
        root_unique = root_valid;
        root_other = 4'd0;
        inside_now = 1'b0;
        roots_now = 3'd0;
        count_now = 3'd0;
        new_root_now = 40'd0;
        new_rec_now = 32'd0;
        same_root = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < k; j = j + 1) begin
                case ({root_source[2*j +: 2], root_source[2*k +: 2]})
                    4'b0000: same_root = merge_root[10*j +: 10] == merge_root[10*k +: 10];
                    4'b0001: same_root = merge_root[10*j +: 10] == history_root[9:0];
                    4'b0010: same_root = merge_root[10*j +: 10] == history_root[19:10];
                    4'b0100: same_root = merge_root[10*k +: 10] == history_root[9:0];
                    4'b1000: same_root = merge_root[10*k +: 10] == history_root[19:10];
                    4'b0110: same_root = winners_equal;
                    4'b1001: same_root = winners_equal;
                    default: same_root = 1'b1;
                endcase
                if (root_valid[j] && same_root) begin
                    root_unique[k] = 1'b0;
                end
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            if (root_unique[k]) begin
                roots_now = roots_now + 3'd1;
                if (root_survivor[k]) begin
                    inside_now = 1'b1;
                end else begin
                    root_other[k] = 1'b1;
                end
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            if (root_other[k]) begin
                for (j = 0; j < 4; j = j + 1) begin
                    if (count_now == j[2:0]) begin
                        new_root_now[10*j +: 10] = root_pixel[10*k +: 10];
                        new_rec_now[8*j +: 8] = root_rec[8*k +: 8];
                    end
                end
                count_now = count_now + 3'd1;
            end
        end
    end

    // Merge stage: steps
    wire        need_close  = merge_valid && level_open_valid && (merge_level != level_open);
    wire        level_start = merge_valid && !level_open_valid;
    reg  [3:0]  lane_root_valid;

    always @(*) begin : lane_roots
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            if (!merge_forward[k]) begin
                lane_root_valid[k] = merge_exists[k];
            end else if (history_valid[0] && (merge_node[10*k +: 10] == history_pixel[9:0])) begin
                lane_root_valid[k] = merge_exists[k] && history_joined[0];
            end else begin
                lane_root_valid[k] = merge_exists[k] && history_valid[1] && history_joined[1] &&
                                     (merge_node[10*k +: 10] == history_pixel[19:10]);
            end
        end
    end

    wire        roots_any   = |lane_root_valid;
    wire        all_survivor = &(~root_valid | root_survivor);
    wire [3:0]  snap_free   = 4'd8 - snap_count;
    wire        snap_fits   = {1'b0, roots_now} <= snap_free;
    wire        step_ready  = merge_valid && !merge_started && !need_close;
    wire        first_step  = step_ready && snap_fits;
    wire        go          = merge_valid && merge_started;
    wire [2:0]  step        = merge_started ? merge_step : 3'd0;

    // The same cases as below, without waiting for the distinct-root count
    assign      case_new    = step_ready && !roots_any;
    wire        case_join   = step_ready && roots_any && all_survivor && (snap_count != 4'd8);
    wire        touch_survivor = first_step && inside_now;
    wire        write_back  = first_step && survivor_valid && (roots_any ? !inside_now : !alloc_full);
    wire        writing     = go && ((merge_count == 3'd0) || (step >= merge_count + 3'd2));
    wire        read_now    = (first_step && (count_now != 3'd0)) || (go && (step < merge_count));
    wire [7:0]  read_rec    = first_step ? new_rec_now[7:0] : merge_new_rec[8*step[1:0] +: 8];
    // The root merged in the next cycle is picked a cycle ahead
    wire [1:0]  challenger_next = merge_step[1:0] - 2'd1;

    always @(posedge clk) begin
        challenger_root <= merge_new_root[10*challenger_next +: 10];
        challenger_rec <= merge_new_rec[8*challenger_next +: 8];
    end

    assign overflow_now = case_new && alloc_full;

    // Record read two cycles ago
    wire [10:0] record_area   = rec1_rdata[10:0];
    wire [14:0] record_sum_x  = rec1_rdata[25:11];
    wire [14:0] record_sum_y  = rec1_rdata[40:26];
    wire [19:0] record_sum_xx = rec1_rdata[60:41];
    wire [19:0] record_sum_yy = rec1_rdata[80:61];
    wire [19:0] record_sum_xy = rec1_rdata[100:81];
    wire [2:0]  record_plen   = rec1_rdata[103:101];
    wire [7:0]  record_birth  = rec1_rdata[111:104];
    wire [7:0]  record_start  = rec1_rdata[119:112];
    wire [7:0]  record_prev   = rec1_rdata[127:120];

    // First touch in the level
    wire [7:0]  query_rec   = merging ? challenger_rec : survivor_rec;
    wire [10:0] touch_area  = merging ? record_area : survivor_area;
    wire [2:0]  touch_plen  = merging ? record_plen : survivor_plen;
    wire [7:0]  touch_birth = merging ? record_birth : survivor_birth;
    wire [7:0]  touch_start = merging ? record_start : survivor_start_now;
    wire [7:0]  touch_prev  = merging ? record_prev : survivor_prev;
    wire        first       = (touch_survivor || merging) && !query_open && (touch_birth != merge_level);
    wire [7:0]  start_effective = query_closed ? level_closed : touch_start;
    wire [7:0]  length_plain  = merge_level - touch_start;
    wire [7:0]  length_closed = merge_level - level_closed;
    wire [2:0]  plen_plain    = (length_plain > 8'd7) ? 3'd7 : length_plain[2:0];
    wire [2:0]  plen_closed   = (length_closed > 8'd7) ? 3'd7 : length_closed[2:0];
    wire [2:0]  plen_next   = first ? (query_closed ? plen_closed : plen_plain) : touch_plen;
    wire [7:0]  start_next  = first ? start_effective : touch_start;
    wire [7:0]  prev_next   = first ? ((touch_area > 11'd255) ? 8'd255 : touch_area[7:0]) : touch_prev;

    // Union: larger area wins, a tie goes to the lower root pixel
    wire        area_greater = record_area > survivor_area;
    wire        area_equal   = record_area == survivor_area;
    wire        birth_decides = (TIE_BIRTH != 0) && (record_birth != survivor_birth);
    wire        tie_win      = birth_decides ? (record_birth < survivor_birth) : (challenger_root < survivor_root);
    wire        wins         = area_greater || (area_equal && tie_win);
    assign      replace      = taking || (merging && wins);
    wire        release_survivor   = merging && !taking && wins;
    wire        release_challenger = merging && !taking && !wins;

    // Sums
    wire [10:0] sum_area = (merging ? record_area : survivor_area) + (add_single ? 11'd1 : survivor_area);
    wire [14:0] sum_x    = (merging ? record_sum_x : survivor_sum_x) +
                           (add_single ? {10'd0, merge_single[4:0]} : survivor_sum_x);
    wire [14:0] sum_y    = (merging ? record_sum_y : survivor_sum_y) +
                           (add_single ? {10'd0, merge_single[9:5]} : survivor_sum_y);
    wire [19:0] sum_xx   = (merging ? record_sum_xx : survivor_sum_xx) +
                           (add_single ? {10'd0, merge_single[19:10]} : survivor_sum_xx);
    wire [19:0] sum_yy   = (merging ? record_sum_yy : survivor_sum_yy) +
                           (add_single ? {10'd0, merge_single[29:20]} : survivor_sum_yy);
    wire [19:0] sum_xy   = (merging ? record_sum_xy : survivor_sum_xy) +
                           (add_single ? {10'd0, merge_single[39:30]} : survivor_sum_xy);

    // Parent writes: the pixel, the losers, then the compressed path nodes
    reg         path_copy;
    reg         path_slot;
    reg  [CANDIDATES-1:0] candidate;
    reg  [CANDIDATES-1:0] path_equal;

    always @(*) begin : candidates
        integer k;
        integer j;
        candidate = {CANDIDATES{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < PATH_DEPTH; j = j + 1) begin
                candidate[PATH_DEPTH*k + j] = (j + 1) < merge_length[4*k +: 4];
            end
        end
    end

    wire [1:0]  loser_index = merge_write[1:0] - 2'd1;
    wire [9:0]  loser_root  = release_survivor ? survivor_root : challenger_root;
    // The write counter alone tells which node is written next, since it
    // is zero until the first write.
    wire        next_loser  = (merge_write != 3'd0) && (merge_write != 3'd4);

    assign write_valid = (case_new && !alloc_full) || case_join || writing;
    assign write_node  = (merge_write == 3'd4) ? merge_next_node :
                         next_loser ? merge_losers[10*loser_index +: 10] : merge_pixel;
    wire [15:0] write_value = case_new ? {8'h80, free_rec} : {6'd0, survivor_root};

    always @(*) begin : path_compare
        integer k;
        for (k = 0; k < CANDIDATES; k = k + 1) begin
            path_equal[k] = merge_path[10*k +: 10] == write_node;
        end
    end

    wire [CANDIDATES-1:0] remaining_next = merge_remaining & ~((merge_write != 3'd0) ? path_equal : {CANDIDATES{1'b0}});
    wire        more_paths = path_copy ? (|candidate) : (|remaining_next);
    wire        more_writes = (merge_write == 3'd0) ? ((merge_loser_count != 2'd0) || more_paths) :
                              next_loser ? ((merge_write[1:0] < merge_loser_count) || more_paths) :
                              more_paths;
    wire [2:0]  write_next = (merge_write == 3'd0) ? ((merge_loser_count != 2'd0) ? 3'd1 : 3'd4) :
                             (merge_write == 3'd4) ? 3'd4 :
                             (merge_write[1:0] < merge_loser_count) ? merge_write + 3'd1 : 3'd4;

    assign merge_finish = case_new || ((case_join || writing) && !more_writes);
    assign merge_joined = !(case_new && alloc_full);
    wire        touched_now = touch_survivor ? first : merge_touched;
    wire        flag_winner = merge_finish && !case_new && touched_now;

    // The path nodes are copied in the cycle after the take, from the slot's
    // own registers. A new find in that slot appends no node before its
    // first read returns, two cycles later.

    wire [4*PATH_BITS-1:0] copy_path = path_slot ? lane_path[8*PATH_BITS-1:4*PATH_BITS] : lane_path[4*PATH_BITS-1:0];

    // The next node to write is looked up one cycle ahead
    wire [CANDIDATES-1:0] search = path_copy ? candidate : remaining_next;
    wire        next_found;
    wire [5:0]  next_index;

    mser_flood_first_one #(
        .WIDTH_LOG2 (6)
    ) u_path_first (
        .bits  ({{(64-CANDIDATES){1'b0}}, search}),
        .found (next_found),
        .index (next_index)
    );

    wire [9:0]  next_node = path_copy ? copy_path[10*next_index +: 10] : merge_path[10*next_index +: 10];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_copy <= 1'b0;
        end else begin
            path_copy <= merge_load;
        end
    end

    always @(posedge clk) begin
        if (merge_load) begin
            path_slot <= load_slot;
        end
        if (path_copy) begin
            merge_path <= copy_path;
        end
        if (path_copy) begin
            merge_remaining <= candidate;
        end else if (writing) begin
            merge_remaining <= remaining_next;
        end
        if (path_copy || writing) begin
            merge_next_node <= next_node;
        end
    end

    wire        load_new   = find_start && (load_slot == new_slot);
    wire [9:0]  load_pixel = load_new ? new_pixel : slot_pixel[10*load_slot +: 10];
    wire [7:0]  load_gray  = load_new ? new_gray : slot_gray[8*load_slot +: 8];
    wire [4:0]  load_x     = load_pixel[4:0];
    wire [4:0]  load_y     = load_pixel[9:5];
    wire [9:0]  load_xx    = load_x * load_x;
    wire [9:0]  load_yy    = load_y * load_y;
    wire [9:0]  load_xy    = load_x * load_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_started <= 1'b0;
            merging <= 1'b0;
            taking <= 1'b0;
            add_single <= 1'b1;
            merge_step <= 3'd0;
            merge_loser_count <= 2'd0;
            merge_touched <= 1'b0;
            merge_write <= 3'd0;
            finished <= 11'd0;
        end else if (pass_init) begin
            merging <= 1'b0;
            taking <= 1'b0;
            add_single <= 1'b1;
            merge_valid <= 1'b0;
            merge_started <= 1'b0;
            merge_step <= 3'd0;
            merge_loser_count <= 2'd0;
            merge_touched <= 1'b0;
            merge_write <= 3'd0;
            finished <= 11'd0;
        end else begin
            merge_valid <= merge_load || (merge_valid && !merge_finish);
            // The next cycle merges the record read two cycles before it
            merging <= go && (merge_step != 3'd0) && (merge_step <= merge_count);
            taking <= go && (merge_step == 3'd1) && (merge_count != 3'd0) && !merge_inside;
            add_single <= !(go && (merge_step != 3'd0) && (merge_step <= merge_count)) ||
                          ((merge_step == 3'd1) && !merge_inside);
            finished <= finished + {10'd0, merge_finish};
            if (merge_load) begin
                merge_started <= 1'b0;
                merge_step <= 3'd0;
                merge_loser_count <= 2'd0;
                merge_touched <= 1'b0;
                merge_write <= 3'd0;
            end else begin
                if (first_step) begin
                    merge_started <= 1'b1;
                    merge_step <= 3'd1;
                end else if (go && (merge_step < merge_count + 3'd2)) begin
                    merge_step <= merge_step + 3'd1;
                end
                if (first_step) begin
                    merge_write <= (count_now == 3'd0) ? 3'd4 : 3'd0;
                end else if (writing) begin
                    merge_write <= write_next;
                end
                if (release_survivor || release_challenger) begin
                    merge_loser_count <= merge_loser_count + 2'd1;
                end
                if (touch_survivor || replace) begin
                    merge_touched <= first;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (merge_load) begin
            merge_pixel <= load_pixel;
            merge_level <= polarity ? ~load_gray : load_gray;
            merge_single <= {load_xy, load_yy, load_xx, load_y, load_x};
            merge_exists <= lane_exists_next[4*load_slot +: 4];
            merge_forward <= lane_forward_next[4*load_slot +: 4];
            merge_node <= lane_node_next[40*load_slot +: 40];
            merge_root <= lane_root_next[40*load_slot +: 40];
            merge_rec <= lane_rec_next[32*load_slot +: 32];
            merge_length <= lane_length_next[16*load_slot +: 16];
        end
        if (first_step) begin
            merge_inside <= inside_now;
            merge_count <= count_now;
            merge_new_root <= new_root_now;
            merge_new_rec <= new_rec_now;
        end
        if (release_survivor || release_challenger) begin
            case (merge_loser_count)
                2'd0: merge_losers[9:0] <= loser_root;
                2'd1: merge_losers[19:10] <= loser_root;
                2'd2: merge_losers[29:20] <= loser_root;
                default: ;
            endcase
        end
    end

    // Survivor register. A start level that stability writes for the
    // survivor's record reaches the register one cycle late, and the cycle
    // between reads it through start_late.
    reg         start_late;
    reg  [7:0]  start_late_rec;
    reg  [7:0]  start_late_level;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_late <= 1'b0;
        end else begin
            start_late <= drain_valid;
        end
    end

    always @(posedge clk) begin
        start_late_rec <= drain_rec;
        start_late_level <= drain_level;
    end

    assign survivor_start_now = (start_late && (start_late_rec == survivor_rec)) ? start_late_level : survivor_start;

    reg         survivor_valid_d;
    reg  [9:0]  survivor_root_d;
    reg  [7:0]  survivor_rec_d;
    reg         survivor_new_d;
    reg  [10:0] survivor_area_d;
    reg  [14:0] survivor_sum_x_d;
    reg  [14:0] survivor_sum_y_d;
    reg  [19:0] survivor_sum_xx_d;
    reg  [19:0] survivor_sum_yy_d;
    reg  [19:0] survivor_sum_xy_d;
    reg  [2:0]  survivor_plen_d;
    reg  [7:0]  survivor_birth_d;
    reg  [7:0]  survivor_start_d;
    reg  [7:0]  survivor_prev_d;

    always @(*) begin
        survivor_valid_d = survivor_valid;
        survivor_root_d = survivor_root;
        survivor_rec_d = survivor_rec;
        survivor_new_d = survivor_new && !write_back;
        survivor_area_d = survivor_area;
        survivor_sum_x_d = survivor_sum_x;
        survivor_sum_y_d = survivor_sum_y;
        survivor_sum_xx_d = survivor_sum_xx;
        survivor_sum_yy_d = survivor_sum_yy;
        survivor_sum_xy_d = survivor_sum_xy;
        survivor_plen_d = survivor_plen;
        survivor_birth_d = survivor_birth;
        survivor_start_d = survivor_start_now;
        survivor_prev_d = survivor_prev;
        if (case_new && !alloc_full) begin
            survivor_valid_d = 1'b1;
            survivor_root_d = merge_pixel;
            survivor_rec_d = free_rec;
            survivor_new_d = 1'b1;
            survivor_area_d = 11'd1;
            survivor_sum_x_d = {10'd0, merge_single[4:0]};
            survivor_sum_y_d = {10'd0, merge_single[9:5]};
            survivor_sum_xx_d = {10'd0, merge_single[19:10]};
            survivor_sum_yy_d = {10'd0, merge_single[29:20]};
            survivor_sum_xy_d = {10'd0, merge_single[39:30]};
            survivor_plen_d = 3'd0;
            survivor_birth_d = merge_level;
            survivor_start_d = merge_level;
            survivor_prev_d = 8'd0;
        end
        if (touch_survivor || merging) begin
            survivor_area_d = sum_area;
            survivor_sum_x_d = sum_x;
            survivor_sum_y_d = sum_y;
            survivor_sum_xx_d = sum_xx;
            survivor_sum_yy_d = sum_yy;
            survivor_sum_xy_d = sum_xy;
        end
        if (touch_survivor || replace) begin
            survivor_plen_d = plen_next;
            survivor_start_d = start_next;
            survivor_prev_d = prev_next;
        end
        if (replace) begin
            survivor_valid_d = 1'b1;
            survivor_root_d = challenger_root;
            survivor_rec_d = challenger_rec;
            survivor_new_d = 1'b0;
            survivor_birth_d = record_birth;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_valid <= 1'b0;
            survivor_new <= 1'b0;
        end else if (pass_init) begin
            survivor_valid <= 1'b0;
            survivor_new <= 1'b0;
        end else begin
            survivor_valid <= survivor_valid_d;
            survivor_new <= survivor_new_d;
        end
    end

    always @(posedge clk) begin
        survivor_root <= survivor_root_d;
        survivor_rec <= survivor_rec_d;
        survivor_area <= survivor_area_d;
        survivor_sum_x <= survivor_sum_x_d;
        survivor_sum_y <= survivor_sum_y_d;
        survivor_sum_xx <= survivor_sum_xx_d;
        survivor_sum_yy <= survivor_sum_yy_d;
        survivor_sum_xy <= survivor_sum_xy_d;
        survivor_plen <= survivor_plen_d;
        survivor_birth <= survivor_birth_d;
        survivor_start <= survivor_start_d;
        survivor_prev <= survivor_prev_d;
    end

    // History of the last two merges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= 2'd0;
        end else if (pass_init) begin
            history_valid <= 2'd0;
        end else if (merge_finish) begin
            history_valid <= {1'b1, history_valid[1]};
        end
    end

    // The function is called from combinational logic only, so that every
    // tool keeps its local variables apart.
    wire history_chained_next = loser_of(merge_losers, merge_loser_count, history_root[19:10]);

    always @(posedge clk) begin
        if (merge_finish) begin
            history_pixel <= {merge_pixel, history_pixel[19:10]};
            history_joined <= {merge_joined, history_joined[1]};
            history_root <= {survivor_root_d, history_root[19:10]};
            history_rec <= {survivor_rec_d, history_rec[15:8]};
            history_losers <= {merge_losers, history_losers[59:30]};
            history_loser_count <= {merge_loser_count, history_loser_count[3:2]};
            history_chained <= history_chained_next;
        end
    end

    // Record allocation and processed pixels
    wire free_found;

    mser_flood_first_one #(
        .WIDTH_LOG2 (8)
    ) u_free_first (
        .bits  (~alloc),
        .found (free_found),
        .index (free_rec)
    );

    assign alloc_full = !free_found;

    wire [7:0] loser_rec = release_survivor ? survivor_rec : challenger_rec;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc <= 256'd0;
        end else if (pass_init) begin
            alloc <= 256'd0;
        end else begin
            if (case_new && !alloc_full) begin
                alloc[free_rec] <= 1'b1;
            end
            if (release_survivor || release_challenger) begin
                alloc[loser_rec] <= 1'b0;
            end
        end
    end

    // The bitmap takes a finished pixel one cycle late, and finds look at the
    // pending pixel directly in that cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            processed_late <= 1'b0;
        end else if (pass_init) begin
            processed_late <= 1'b0;
        end else begin
            processed_late <= merge_finish && merge_joined;
        end
    end

    always @(posedge clk) begin
        processed_pixel <= merge_pixel;
    end

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : g_processed
            mser_flood_row u_row (
                .clk     (clk),
                .scan_en (scan_en),
                .clear   (pass_init),
                .set     (processed_late && (processed_pixel[9:5] == row)),
                .column  (processed_pixel[4:0]),
                .bits    (processed[32*row +: 32])
            );
        end
    endgenerate

    // Stability
    wire       test_valid = first || (pass_test && survivor_valid);

    mser_stability u_stability (
        .clk                (clk),
        .rst_n              (rst_n),
        .clear              (pass_init),
        .run                (run),
        .polarity           (polarity),
        .cfg_delta          (delta),
        .cfg_min_area       (min_area),
        .cfg_max_area       (max_area),
        .cfg_max_variation  (max_variation),
        .level_start        (level_start),
        .close_try          (need_close),
        .merge_level        (merge_level),
        .level_open         (level_open),
        .level_open_valid   (level_open_valid),
        .level_closed       (level_closed),
        .query_rec          (query_rec),
        .query_open         (query_open),
        .query_closed       (query_closed),
        .set_valid          (flag_winner),
        .set_rec            (survivor_rec),
        .release_survivor   (release_survivor),
        .survivor_rec       (survivor_rec),
        .release_challenger (release_challenger),
        .challenger_rec     (challenger_rec),
        .flood_write        (write_back),
        .read_valid         (read_now),
        .read_rec           (read_rec),
        .drain_valid        (drain_valid),
        .drain_rec          (drain_rec),
        .drain_level        (drain_level),
        .test_valid         (test_valid),
        .test_pass_end      (pass_test),
        .test_level         (pass_test ? 9'd256 : {1'b0, merge_level}),
        .test_start         (touch_start),
        .test_area          (touch_area),
        .test_plen          (touch_plen),
        .test_prev          (touch_prev),
        .test_sum_x         (merging ? record_sum_x : survivor_sum_x),
        .test_sum_y         (merging ? record_sum_y : survivor_sum_y),
        .test_sum_xx        (merging ? record_sum_xx : survivor_sum_xx),
        .test_sum_yy        (merging ? record_sum_yy : survivor_sum_yy),
        .test_sum_xy        (merging ? record_sum_xy : survivor_sum_xy),
        .token_valid        (token_push),
        .token_overflow     (tile_overflow),
        .token_cycles       (tile_cycles),
        .snap_count         (snap_count),
        .snap_valid         (snap_valid),
        .snap_ready         (snap_ready),
        .snap_kind          (snap_kind),
        .snap_polarity      (snap_polarity),
        .snap_gray          (snap_gray),
        .snap_area          (snap_area),
        .snap_sum_x         (snap_sum_x),
        .snap_sum_y         (snap_sum_y),
        .snap_sum_xx        (snap_sum_xx),
        .snap_sum_yy        (snap_sum_yy),
        .snap_sum_xy        (snap_sum_xy)
    );

    // Memory ports
    assign par0_en    = write_valid || issue0_valid;
    assign par0_we    = write_valid;
    assign par0_addr  = write_valid ? write_node[9:1] : issue0_node[9:1];
    assign par0_wdata = {write_value, write_value};
    assign par0_wmask = write_node[0] ? 4'b1100 : 4'b0011;
    assign par1_en    = issue1_valid;
    assign par1_addr  = issue1_node[9:1];

    wire [127:0] survivor_word = {survivor_prev, survivor_start_now, survivor_birth, survivor_plen,
                                  survivor_sum_xy, survivor_sum_yy, survivor_sum_xx,
                                  survivor_sum_y, survivor_sum_x, survivor_area};

    // Flood writes byte 13 and byte 14 only when it allocates the record
    assign rec0_en    = write_back || drain_valid;
    assign rec0_we    = write_back || drain_valid;
    assign rec0_addr  = write_back ? survivor_rec : drain_rec;
    assign rec0_wdata = write_back ? survivor_word : {8'd0, drain_level, 112'd0};
    assign rec0_wmask = write_back ? (survivor_new ? 16'hFFFF : 16'h9FFF) : 16'h4000;
    assign rec1_en    = read_now;
    assign rec1_addr  = read_rec;

    wire unused_bits = &{1'b0, list_rdata[31:26], list_rdata[15:10], entry_next[59:40],
                         fifo_pixel_next[59:40], fifo_gray_next[47:32], value[14:10], next_found};

endmodule
