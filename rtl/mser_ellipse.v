// Ellipse fitter. Each region snapshot runs through a fixed 160-cycle schedule
// counted by step. A serial restoring divider gives cx, cy, exy, exx and eyy
// one quotient bit a cycle, while a serial shift-add multiplier forms cx*cy,
// cx*cx and cy*cy alongside the last three divisions. The two region beats go
// out in steps 158 and 159, and an end-of-tile token gives its trailer in step 1.

module mser_ellipse (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        snap_valid,
    output wire        snap_ready,
    input  wire        snap_kind,
    input  wire        snap_polarity,
    input  wire [7:0]  snap_gray,
    input  wire [10:0] snap_area,
    input  wire [14:0] snap_sum_x,
    input  wire [14:0] snap_sum_y,
    input  wire [19:0] snap_sum_xx,
    input  wire [19:0] snap_sum_yy,
    input  wire [19:0] snap_sum_xy,

    output wire        beat_valid,
    input  wire        beat_ready,
    output wire [63:0] beat_data,
    output wire        beat_last
);

    // Schedule
    // Each load step stores the finished result and starts the next division.
    localparam [7:0] STEP_CY_LOAD = 8'd18;
    localparam [7:0] STEP_XY_LOAD = 8'd36;
    localparam [7:0] STEP_XY_MUL  = 8'd37;
    localparam [7:0] STEP_XX_LOAD = 8'd59;
    localparam [7:0] STEP_XX_MUL  = 8'd60;
    localparam [7:0] STEP_YY_LOAD = 8'd82;
    localparam [7:0] STEP_YY_MUL  = 8'd83;
    localparam [7:0] STEP_YY_DONE = 8'd105;
    localparam [7:0] STEP_BEAT0   = 8'd158;
    localparam [7:0] STEP_BEAT1   = 8'd159;

    reg  [7:0]  step;
    reg         kind;
    reg  [15:0] tile_number;
    reg  [11:0] region_count;

    reg         polarity;
    reg  [7:0]  gray;
    reg  [10:0] area;
    reg  [16:0] cx;
    reg  [16:0] cy;
    reg  [21:0] var_x;
    reg  [21:0] var_y;
    reg  [21:0] cov;

    reg  [10:0] remainder;
    reg  [21:0] quotient;
    reg  [16:0] product_high;
    reg  [16:0] product_low;
    reg         square_y;

    // Handshakes
    wire take = snap_valid && snap_ready;
    wire head_sent = beat_ready && !kind && (step == STEP_BEAT0);
    wire trailer_sent = beat_valid && beat_ready && kind;
    wire stalled = beat_valid && !beat_ready;

    assign snap_ready = (step == 8'd0);
    assign beat_valid = kind ? (step == 8'd1) : (step == STEP_BEAT0) || (step == STEP_BEAT1);
    assign beat_last = kind;

    // Step counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
        end else if (snap_ready) begin
            if (snap_valid) begin
                step <= 8'd1;
            end
        end else if (stalled) begin
            step <= step;
        end else if (trailer_sent || (step == STEP_BEAT1)) begin
            step <= 8'd0;
        end else begin
            step <= step + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind <= 1'b0;
        end else if (take) begin
            kind <= snap_kind;
        end
    end

    // Trailer counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_number <= 16'd0;
        end else if (trailer_sent) begin
            tile_number <= tile_number + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_count <= 12'd0;
        end else if (trailer_sent) begin
            region_count <= 12'd0;
        end else if (head_sent) begin
            region_count <= region_count + 12'd1;
        end
    end

    // Divider
    // We shift only the low 17 (or 22) numerator bits through and start from
    // the bits above them as the remainder. That is exact while the quotient
    // is below 2^17 (2^22), which holds for any real region because its
    // coordinates are at most 31. A trial of 2048 or more always fits, since
    // it is below twice the area.
    wire [11:0] trial = {remainder, quotient[21]};
    wire [11:0] difference = {1'b0, trial[10:0]} - {1'b0, area};
    wire        fits = trial[11] || !difference[11];

    wire divide_step = (step != 8'd0) && (step < STEP_YY_DONE) && (step != STEP_CY_LOAD) && (step != STEP_XY_LOAD) && (step != STEP_XX_LOAD) && (step != STEP_YY_LOAD);

    reg [19:0] numerator;
    always @(*) begin
        case (step)
            STEP_CY_LOAD: numerator = {5'd0, cy[14:0]};
            STEP_XY_LOAD: numerator = cov[19:0];
            STEP_XX_LOAD: numerator = var_x[19:0];
            STEP_YY_LOAD: numerator = var_y[19:0];
            default:      numerator = {5'd0, snap_sum_x};
        endcase
    end

    always @(posedge clk) begin
        if (take || (step == STEP_CY_LOAD)) begin
            remainder <= {1'b0, numerator[14:5]};
            quotient <= {numerator[4:0], 17'd0};
        end else if ((step == STEP_XY_LOAD) || (step == STEP_XX_LOAD) || (step == STEP_YY_LOAD)) begin
            remainder <= {1'b0, numerator[19:10]};
            quotient <= {numerator[9:0], 12'd0};
        end else if (divide_step) begin
            remainder <= fits ? difference[10:0] : trial[10:0];
            quotient <= {quotient[20:0], fits};
        end
    end

    // Multiplier
    // The multiplier bits leave product_low at the bottom while the finished
    // low product bits enter at the top, so {product_high, product_low} is the
    // whole product after 17 steps. The multiplicand select is a register to
    // keep the step decode out of the adder's carry path.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_y <= 1'b0;
        end else if ((step == STEP_XY_MUL) || (step == STEP_XX_MUL) || (step == STEP_YY_MUL)) begin
            square_y <= (step == STEP_YY_MUL);
        end
    end

    wire multiply_step = ((step > STEP_XY_MUL) && (step <= STEP_XY_MUL + 8'd17)) || ((step > STEP_XX_MUL) && (step <= STEP_XX_MUL + 8'd17)) || ((step > STEP_YY_MUL) && (step <= STEP_YY_MUL + 8'd17));
    wire [16:0] multiplicand = square_y ? cy : cx;
    wire [17:0] partial = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 18'd0);

    always @(posedge clk) begin
        if ((step == STEP_XY_MUL) || (step == STEP_YY_MUL)) begin
            product_high <= 17'd0;
            product_low <= cy;
        end else if (step == STEP_XX_MUL) begin
            product_high <= 17'd0;
            product_low <= cx;
        end else if (multiply_step) begin
            product_high <= partial[17:1];
            product_low <= {partial[0], product_low[16:1]};
        end
    end

    // Moments
    wire [21:0] square_term = {product_high, product_low[16:12]};
    wire [22:0] moment = {1'b0, quotient} - {1'b0, square_term};

    // Snapshot and results
    // cy, cov, var_x and var_y hold sum_y, sum_xy, sum_xx and sum_yy until
    // the divider has loaded them. A token leaves its overflow bit in
    // area[0] and its flood cycles in var_x[15:0]. The variances keep the
    // sign of the difference in bit 21 and are clamped at 0 only on the way
    // out, which keeps the clamp off the subtractor's path.
    always @(posedge clk) begin
        if (take) begin
            polarity <= snap_polarity;
            gray <= snap_gray;
            area <= snap_area;
        end
    end

    always @(posedge clk) begin
        if (step == STEP_CY_LOAD) begin
            cx <= quotient[16:0];
        end
    end

    always @(posedge clk) begin
        if (take) begin
            cy <= {2'b00, snap_sum_y};
        end else if (step == STEP_XY_LOAD) begin
            cy <= quotient[16:0];
        end
    end

    always @(posedge clk) begin
        if (take) begin
            cov <= {2'b00, snap_sum_xy};
        end else if (step == STEP_XX_LOAD) begin
            cov <= moment[21:0];
        end
    end

    always @(posedge clk) begin
        if (take) begin
            var_x <= {2'b00, snap_sum_xx};
        end else if (step == STEP_YY_LOAD) begin
            var_x <= {moment[22], moment[20:0]};
        end
    end

    always @(posedge clk) begin
        if (take) begin
            var_y <= {2'b00, snap_sum_yy};
        end else if (step == STEP_YY_DONE) begin
            var_y <= {moment[22], moment[20:0]};
        end
    end

    // Beats
    wire [63:0] region_head = {4'h1, polarity, gray, area, 6'd0, cx, cy};
    wire [20:0] var_x_clamped = var_x[21] ? 21'd0 : var_x[20:0];
    wire [20:0] var_y_clamped = var_y[21] ? 21'd0 : var_y[20:0];
    wire [63:0] region_moments = {var_x_clamped, var_y_clamped, cov};
    wire [63:0] trailer = {4'hF, tile_number, region_count, area[0], 15'd0, var_x[15:0]};

    assign beat_data = kind ? trailer : (step == STEP_BEAT0) ? region_head : region_moments;

endmodule
