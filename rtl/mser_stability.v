// Stability beside flood. Two touched sets of 256 flags take alternate levels:
// flood flags a record at its first touch in the open level, and when a level
// closes we drain its set, lowest record first, writing the closed level into
// byte 14 of each flagged record. The plateau test runs on the record data
// that flood presents, and stable regions and the end-of-tile token go into
// the snapshot buffer in front of the ellipse fitter.
module mser_stability (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         clear,
    input  wire         run,
    input  wire         polarity,
    input  wire [7:0]   cfg_delta,
    input  wire [10:0]  cfg_min_area,
    input  wire [10:0]  cfg_max_area,
    input  wire [7:0]   cfg_max_variation,

    input  wire         level_start,
    input  wire         close_try,
    input  wire [7:0]   merge_level,
    output reg  [7:0]   level_open,
    output reg          level_open_valid,
    output reg  [7:0]   level_closed,

    input  wire [7:0]   query_rec,
    output wire         query_open,
    output wire         query_closed,
    input  wire         set_valid,
    input  wire [7:0]   set_rec,
    input  wire         release_survivor,
    input  wire [7:0]   survivor_rec,
    input  wire         release_challenger,
    input  wire [7:0]   challenger_rec,

    input  wire         flood_write,
    input  wire         read_valid,
    input  wire [7:0]   read_rec,
    output wire         drain_valid,
    output wire [7:0]   drain_rec,
    output wire [7:0]   drain_level,

    input  wire         test_valid,
    input  wire         test_pass_end,
    input  wire [8:0]   test_level,
    input  wire [7:0]   test_start,
    input  wire [10:0]  test_area,
    input  wire [2:0]   test_plen,
    input  wire [7:0]   test_prev,
    input  wire [14:0]  test_sum_x,
    input  wire [14:0]  test_sum_y,
    input  wire [19:0]  test_sum_xx,
    input  wire [19:0]  test_sum_yy,
    input  wire [19:0]  test_sum_xy,

    input  wire         token_valid,
    input  wire         token_overflow,
    input  wire [15:0]  token_cycles,

    output wire [3:0]   snap_count,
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
    output wire [19:0]  snap_sum_xy
);

    localparam ENTRY = 111;

    reg  [255:0] touched0;
    reg  [255:0] touched1;
    reg          open_set;
    reg          read_prev_valid;
    reg  [7:0]   read_prev_rec;
    reg          set_late;
    reg          set_late_set;
    reg  [7:0]   set_late_rec;
    reg          release_late;
    reg  [7:0]   release_late_rec;
    reg          drain_late;
    reg          drain_late_set;
    reg  [7:0]   drain_late_rec;

    // Every change to the sets reaches the flags one cycle late, and the
    // lookups and the drain search see it in the cycle between. A set and a
    // clear of one flag never come in the same cycle, so their order does
    // not matter.
    wire [255:0] late_bits    = set_late ? (256'd1 << set_late_rec) : 256'd0;
    wire [255:0] release_bits = release_late ? (256'd1 << release_late_rec) : 256'd0;
    wire [255:0] drained_bits = drain_late ? (256'd1 << drain_late_rec) : 256'd0;
    wire [255:0] set0_bits    = (touched0 | (set_late_set ? 256'd0 : late_bits)) & ~release_bits &
                                ~(drain_late_set ? 256'd0 : drained_bits);
    wire [255:0] set1_bits    = (touched1 | (set_late_set ? late_bits : 256'd0)) & ~release_bits &
                                ~(drain_late_set ? drained_bits : 256'd0);

    // Flag lookups
    wire [255:0] closed_bits = open_set ? set0_bits : set1_bits;

    // The late changes are compared rather than decoded for the lookups
    wire late_match    = set_late && (set_late_rec == query_rec);
    wire release_match = release_late && (release_late_rec == query_rec);
    wire drain_match   = drain_late && (drain_late_rec == query_rec);
    wire open_raw      = open_set ? touched1[query_rec] : touched0[query_rec];
    wire closed_raw    = open_set ? touched0[query_rec] : touched1[query_rec];

    assign query_open   = ((open_raw && !(drain_match && (drain_late_set == open_set))) ||
                           (late_match && (set_late_set == open_set))) && !release_match;
    assign query_closed = ((closed_raw && !(drain_match && (drain_late_set != open_set))) ||
                           (late_match && (set_late_set != open_set))) && !release_match;

    // Level close
    wire closed_any = |closed_bits;
    wire close_now  = close_try && !closed_any;
    wire drain_set  = close_now ? open_set : !open_set;

    // Drain candidates. Each set has its own search, because a close in this
    // cycle decides late which set is drained. A record released by a union
    // in this cycle leaves the closed set first, so each possible loser has a
    // search without it. The masks are written bit by bit so that synthesis
    // keeps two decoders and does not share one behind the late choice.
    reg  [255:0] survivor_bits;
    reg  [255:0] challenger_bits;
    integer      bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
            survivor_bits[bit_index] = closed_bits[bit_index] && (survivor_rec != bit_index[7:0]);
            challenger_bits[bit_index] = closed_bits[bit_index] && (challenger_rec != bit_index[7:0]);
        end
    end

    wire         set0_found;
    wire         set1_found;
    wire         survivor_found;
    wire         challenger_found;
    wire [7:0]   set0_index;
    wire [7:0]   set1_index;
    wire [7:0]   survivor_index;
    wire [7:0]   challenger_index;

    mser_flood_first_one #(
        .WIDTH_LOG2 (8)
    ) u_set0_first (
        .bits  (set0_bits),
        .found (set0_found),
        .index (set0_index)
    );

    mser_flood_first_one #(
        .WIDTH_LOG2 (8)
    ) u_set1_first (
        .bits  (set1_bits),
        .found (set1_found),
        .index (set1_index)
    );

    mser_flood_first_one #(
        .WIDTH_LOG2 (8)
    ) u_survivor_first (
        .bits  (survivor_bits),
        .found (survivor_found),
        .index (survivor_index)
    );

    mser_flood_first_one #(
        .WIDTH_LOG2 (8)
    ) u_challenger_first (
        .bits  (challenger_bits),
        .found (challenger_found),
        .index (challenger_index)
    );

    // Reads of this and the last cycle hold the drain. Every search result
    // is tested, so the late choice between them comes last.
    function held;
        input [7:0] index;
        input       now_valid;
        input [7:0] now_rec;
        input       last_valid;
        input [7:0] last_rec;
        begin
            held = (now_valid && (index == now_rec)) || (last_valid && (index == last_rec));
        end
    endfunction

    wire set0_ready       = set0_found && !held(set0_index, read_valid, read_rec, read_prev_valid, read_prev_rec);
    wire set1_ready       = set1_found && !held(set1_index, read_valid, read_rec, read_prev_valid, read_prev_rec);
    wire survivor_ready   = survivor_found &&
                            !held(survivor_index, read_valid, read_rec, read_prev_valid, read_prev_rec);
    wire challenger_ready = challenger_found &&
                            !held(challenger_index, read_valid, read_rec, read_prev_valid, read_prev_rec);

    wire       candidate_ready = release_survivor ? survivor_ready :
                                 release_challenger ? challenger_ready :
                                 drain_set ? set1_ready : set0_ready;
    wire [7:0] candidate       = release_survivor ? survivor_index :
                                 release_challenger ? challenger_index :
                                 drain_set ? set1_index : set0_index;

    assign drain_valid = run && candidate_ready && !flood_write;
    assign drain_rec   = candidate;
    assign drain_level = close_now ? level_open : level_closed;

    // Touched sets
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            touched0 <= 256'd0;
        end else if (clear) begin
            touched0 <= 256'd0;
        end else begin
            touched0 <= set0_bits;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            touched1 <= 256'd0;
        end else if (clear) begin
            touched1 <= 256'd0;
        end else begin
            touched1 <= set1_bits;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_late <= 1'b0;
            drain_late <= 1'b0;
        end else if (clear) begin
            release_late <= 1'b0;
            drain_late <= 1'b0;
        end else begin
            release_late <= release_survivor || release_challenger;
            drain_late <= drain_valid;
        end
    end

    always @(posedge clk) begin
        release_late_rec <= release_survivor ? survivor_rec : challenger_rec;
        drain_late_set <= drain_set;
        drain_late_rec <= drain_rec;
    end

    // Open and closed levels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_set <= 1'b0;
        end else if (clear) begin
            open_set <= 1'b0;
        end else if (close_now) begin
            open_set <= !open_set;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_open <= 8'd0;
        end else if (clear) begin
            level_open <= 8'd0;
        end else if (level_start || close_now) begin
            level_open <= merge_level;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_open_valid <= 1'b0;
        end else if (clear) begin
            level_open_valid <= 1'b0;
        end else if (level_start) begin
            level_open_valid <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_closed <= 8'd0;
        end else if (clear) begin
            level_closed <= 8'd0;
        end else if (close_now) begin
            level_closed <= level_open;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_late <= 1'b0;
        end else if (clear) begin
            set_late <= 1'b0;
        end else begin
            set_late <= set_valid;
        end
    end

    always @(posedge clk) begin
        set_late_set <= open_set;
        set_late_rec <= set_rec;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_prev_valid <= 1'b0;
        end else if (clear) begin
            read_prev_valid <= 1'b0;
        end else if (run) begin
            read_prev_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (run) begin
            read_prev_rec <= read_rec;
        end
    end

    // Plateau test. The flags decide late which level the plateau started
    // at, so the window is worked out for all three starts.
    wire [8:0]  length_plain  = test_level - {1'b0, test_start};
    wire [8:0]  length_closed = test_level - {1'b0, level_closed};
    wire [8:0]  length_open   = test_level - {1'b0, level_open};
    wire [9:0]  reach_plain   = {1'b0, length_plain} + {7'd0, test_plen};
    wire [9:0]  reach_closed  = {1'b0, length_closed} + {7'd0, test_plen};
    wire [9:0]  reach_open    = {1'b0, length_open} + {7'd0, test_plen};
    wire        long_plain    = length_plain >= {1'b0, cfg_delta};
    wire        long_closed   = length_closed >= {1'b0, cfg_delta};
    wire        long_open     = length_open >= {1'b0, cfg_delta};
    wire        known_plain   = reach_plain > {2'd0, cfg_delta};
    wire        known_closed  = reach_closed > {2'd0, cfg_delta};
    wire        known_open    = reach_open > {2'd0, cfg_delta};
    wire        start_open    = test_pass_end && query_open;
    wire        long_plateau  = start_open ? long_open : query_closed ? long_closed : long_plain;
    wire        growth_known  = start_open ? known_open : query_closed ? known_closed : known_plain;
    wire [10:0] growth       = test_area - {3'd0, test_prev};
    wire [18:0] allowed      = {11'd0, cfg_max_variation} * {8'd0, test_area};
    wire [19:0] margin       = {1'b0, allowed} - {1'b0, growth, 8'd0};
    wire        in_range     = (test_area >= cfg_min_area) && (test_area <= cfg_max_area);
    wire        low_growth   = !margin[19];
    wire        stable       = in_range && (long_plateau || (growth_known && low_growth));
    wire [8:0]  last_level   = test_level - 9'd1;
    wire [7:0]  gray         = polarity ? ~last_level[7:0] : last_level[7:0];
    wire        unused_bits  = &{1'b0, last_level[8], margin[18:0]};

    // Snapshot buffer
    reg  [ENTRY-1:0] entries [0:7];
    reg  [2:0]       write_pointer;
    reg  [2:0]       read_pointer;
    reg  [3:0]       count;
    reg              push_late;

    // A push moves the pointer and the count one cycle late. The cycle
    // between adds it in, so the buffer looks the same from outside.
    wire [2:0] write_slot = write_pointer + {2'd0, push_late};
    wire [3:0] count_now  = count + {3'd0, push_late};

    wire push_region = test_valid && stable;
    wire push        = push_region || token_valid;
    wire pop         = (count_now != 4'd0) && snap_ready;

    wire [ENTRY-1:0] region_entry = {1'b0, polarity, gray, test_area, test_sum_x, test_sum_y,
                                     test_sum_xx, test_sum_yy, test_sum_xy};
    wire [ENTRY-1:0] token_entry  = {1'b1, 1'b0, 8'd0, 10'd0, token_overflow, 15'd0, 15'd0,
                                     4'd0, token_cycles, 20'd0, 20'd0};

    // The free slot at the write pointer is written in every cycle, so the
    // late stable decision only moves the pointer.
    always @(posedge clk) begin
        if (count_now != 4'd8) begin
            entries[write_slot] <= token_valid ? token_entry : region_entry;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            push_late <= 1'b0;
        end else begin
            write_pointer <= write_slot;
            push_late <= push;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
        end else if (pop) begin
            read_pointer <= read_pointer + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else begin
            count <= count_now - {3'd0, pop};
        end
    end

    wire [ENTRY-1:0] head = entries[read_pointer];

    assign snap_count    = count_now;
    assign snap_valid    = count_now != 4'd0;
    assign snap_kind     = head[110];
    assign snap_polarity = head[109];
    assign snap_gray     = head[108:101];
    assign snap_area     = head[100:90];
    assign snap_sum_x    = head[89:75];
    assign snap_sum_y    = head[74:60];
    assign snap_sum_xx   = head[59:40];
    assign snap_sum_yy   = head[39:20];
    assign snap_sum_xy   = head[19:0];

endmodule
