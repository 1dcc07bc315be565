// APB registers and the two crossings between pclk and clk. A configuration
// change goes to the core as a held word with a request toggle, the core copies
// it into its staging registers and answers with an acknowledge toggle. A write
// while a word is in flight only marks the registers dirty, and the next word
// carries it. Status comes back the same way, sent again as soon as the last
// word is acknowledged. After a reset of either side the core gets a fresh copy
// of the configuration.
module mser_regs (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        apb_reset_seen_n,
    output reg         cfg_valid,
    output reg         cfg_enable,
    output reg  [7:0]  cfg_delta,
    output reg  [10:0] cfg_min_area,
    output reg  [10:0] cfg_max_area,
    output reg  [7:0]  cfg_max_variation,
    input  wire        component_overflow_event,
    input  wire        framing_error_event,
    input  wire [15:0] tile_count,
    input  wire [15:0] region_count
);

    localparam [31:0] VERSION = 32'h4D53_0001;

    localparam [7:0]  DEFAULT_DELTA         = 8'd5;
    localparam [10:0] DEFAULT_MIN_AREA      = 11'h010;
    localparam [10:0] DEFAULT_MAX_AREA      = 11'h200;
    localparam [7:0]  DEFAULT_MAX_VARIATION = 8'h40;

    // APB side
    reg  [1:0]  apb_awake;
    reg         ctrl_enable;
    reg  [7:0]  delta;
    reg  [10:0] min_area;
    reg  [10:0] max_area;
    reg  [7:0]  max_variation;
    reg         config_request;
    reg         config_dirty;
    reg         hold_enable;
    reg  [7:0]  hold_delta;
    reg  [10:0] hold_min_area;
    reg  [10:0] hold_max_area;
    reg  [7:0]  hold_max_variation;
    reg         status_acknowledge;
    reg         status_settle;
    reg         status_captured;
    reg         received_overflow;
    reg         received_framing;
    reg         received_fetch;
    reg  [15:0] received_tile_count;
    reg  [15:0] received_region_count;
    reg         status_overflow;
    reg         status_framing;
    wire        config_acknowledge_seen;
    wire        status_request_seen;

    // Core side
    reg         config_acknowledge;
    reg         config_settle;
    reg         status_request;
    reg         status_repeat;
    reg         overflow_pending;
    reg         framing_pending;
    reg         message_overflow;
    reg         message_framing;
    reg         message_fetch;
    reg  [15:0] message_tile_count;
    reg  [15:0] message_region_count;
    wire        config_request_seen;
    wire        status_acknowledge_seen;

    wire unused_pwdata = &{1'b0, apb_pwdata[31:11]};

    // Synchronizers
    mser_sync u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_seen)
    );

    mser_sync u_config_acknowledge_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (config_acknowledge),
        .q     (config_acknowledge_seen)
    );

    mser_sync u_status_request_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (status_request),
        .q     (status_request_seen)
    );

    mser_sync u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_seen)
    );

    // Address decode
    wire select_ctrl          = apb_paddr == 12'h000;
    wire select_delta         = apb_paddr == 12'h004;
    wire select_min_area      = apb_paddr == 12'h008;
    wire select_max_area      = apb_paddr == 12'h00C;
    wire select_max_variation = apb_paddr == 12'h010;
    wire select_status        = apb_paddr == 12'h014;
    wire select_tile_count    = apb_paddr == 12'h018;
    wire select_region_count  = apb_paddr == 12'h01C;
    wire select_version       = apb_paddr == 12'h020;

    wire select_config = select_ctrl | select_delta | select_min_area | select_max_area | select_max_variation;
    wire mapped = select_config | select_status | select_tile_count | select_region_count | select_version;

    // Transfer control
    wire config_busy = config_request ^ config_acknowledge_seen;
    wire config_send = apb_awake[1] & ~config_busy & config_dirty;
    wire apb_access = apb_psel & apb_penable;

    // A configuration write never waits for the core, which may be held in
    // reset. The held word changes only while the handshake is idle.
    assign apb_pready = apb_awake[1];
    assign apb_pslverr = apb_access & ~mapped;

    wire apb_write = apb_access & apb_pwrite & apb_pready;
    wire config_write = apb_write & select_config;
    wire status_write = apb_write & select_status;

    // Transfers wait two cycles after reset, until the acknowledge synchronizer
    // shows the core's real toggle.
    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_awake <= 2'b00;
        end else begin
            apb_awake <= {apb_awake[0], 1'b1};
        end
    end

    // Configuration registers
    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            ctrl_enable <= 1'b1;
            delta <= DEFAULT_DELTA;
            min_area <= DEFAULT_MIN_AREA;
            max_area <= DEFAULT_MAX_AREA;
            max_variation <= DEFAULT_MAX_VARIATION;
        end else if (config_write) begin
            if (select_ctrl) begin
                ctrl_enable <= apb_pwdata[0];
            end
            if (select_delta) begin
                delta <= apb_pwdata[7:0];
            end
            if (select_min_area) begin
                min_area <= apb_pwdata[10:0];
            end
            if (select_max_area) begin
                max_area <= apb_pwdata[10:0];
            end
            if (select_max_variation) begin
                max_variation <= apb_pwdata[7:0];
            end
        end
    end

    // Configuration request. A reset leaves the dirty flag set, so the
    // defaults are sent as soon as the handshake is idle.
    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            config_request <= 1'b0;
            config_dirty <= 1'b1;
        end else begin
            if (config_send) begin
                config_request <= ~config_request;
            end
            if (config_write | (status_captured & received_fetch)) begin
                config_dirty <= 1'b1;
            end else if (config_send) begin
                config_dirty <= 1'b0;
            end
        end
    end

    // The held word keeps its value through a reset, so a copy that the core
    // makes while presetn is asserted still reads a stable word.
    always @(posedge pclk) begin
        if (config_send) begin
            hold_enable <= ctrl_enable;
            hold_delta <= delta;
            hold_min_area <= min_area;
            hold_max_area <= max_area;
            hold_max_variation <= max_variation;
        end
    end

    // Status capture, one cycle after the request is first seen
    wire status_pending = status_request_seen ^ status_acknowledge;
    wire status_capture = status_pending & status_settle;

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            status_acknowledge <= 1'b0;
            status_settle <= 1'b0;
            status_captured <= 1'b0;
            received_overflow <= 1'b0;
            received_framing <= 1'b0;
            received_fetch <= 1'b0;
            received_tile_count <= 16'd0;
            received_region_count <= 16'd0;
        end else begin
            status_settle <= status_pending & ~status_settle;
            status_captured <= status_capture;
            if (status_capture) begin
                status_acknowledge <= status_request_seen;
                received_overflow <= message_overflow;
                received_framing <= message_framing;
                received_fetch <= message_fetch;
                received_tile_count <= message_tile_count;
                received_region_count <= message_region_count;
            end
        end
    end

    // STATUS, set wins over a clear in the same cycle
    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            status_overflow <= 1'b0;
            status_framing <= 1'b0;
        end else begin
            if (status_captured & received_overflow) begin
                status_overflow <= 1'b1;
            end else if (status_write & apb_pwdata[0]) begin
                status_overflow <= 1'b0;
            end
            if (status_captured & received_framing) begin
                status_framing <= 1'b1;
            end else if (status_write & apb_pwdata[1]) begin
                status_framing <= 1'b0;
            end
        end
    end

    // Read data
    always @* begin
        case (apb_paddr)
            12'h000: apb_prdata = {31'd0, ctrl_enable};
            12'h004: apb_prdata = {24'd0, delta};
            12'h008: apb_prdata = {21'd0, min_area};
            12'h00C: apb_prdata = {21'd0, max_area};
            12'h010: apb_prdata = {24'd0, max_variation};
            12'h014: apb_prdata = {30'd0, status_framing, status_overflow};
            12'h018: apb_prdata = {16'd0, received_tile_count};
            12'h01C: apb_prdata = {16'd0, received_region_count};
            12'h020: apb_prdata = VERSION;
            default: apb_prdata = 32'd0;
        endcase
    end

    // Configuration copy, in the second cycle of a pending request
    wire config_pending = config_request_seen ^ config_acknowledge;
    wire config_copy = config_pending & config_settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            config_settle <= 1'b0;
            cfg_valid <= 1'b0;
        end else begin
            config_settle <= config_pending & ~config_settle;
            if (config_copy) begin
                config_acknowledge <= config_request_seen;
                cfg_valid <= 1'b1;
            end
        end
    end

    // Staging registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b1;
            cfg_delta <= DEFAULT_DELTA;
            cfg_min_area <= DEFAULT_MIN_AREA;
            cfg_max_area <= DEFAULT_MAX_AREA;
            cfg_max_variation <= DEFAULT_MAX_VARIATION;
        end else if (config_copy) begin
            cfg_enable <= hold_enable;
            cfg_delta <= hold_delta;
            cfg_min_area <= hold_min_area;
            cfg_max_area <= hold_max_area;
            cfg_max_variation <= hold_max_variation;
        end
    end

    // Status send, whenever the previous word is acknowledged. Events are
    // gathered until the next load, so none is lost while a word is in flight.
    wire status_send = ~(status_request ^ status_acknowledge_seen);

    // The first send after a core reset repeats the held word, because the
    // reset may have turned back its request before the APB side took it.
    // While the APB side is in reset as well, every send loads, so the word
    // is defined after power-on.
    wire status_load = status_send & ~(status_repeat & apb_reset_seen_n);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_repeat <= 1'b1;
        end else begin
            status_repeat <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_request <= 1'b0;
        end else if (status_send) begin
            status_request <= ~status_request;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_pending <= 1'b0;
            framing_pending <= 1'b0;
        end else if (status_load) begin
            overflow_pending <= 1'b0;
            framing_pending <= 1'b0;
        end else begin
            overflow_pending <= overflow_pending | component_overflow_event;
            framing_pending <= framing_pending | framing_error_event;
        end
    end

    // Like the held configuration word, the status word keeps its value
    // through a core reset.
    always @(posedge clk) begin
        if (status_load) begin
            message_overflow <= overflow_pending | component_overflow_event;
            message_framing <= framing_pending | framing_error_event;
            message_fetch <= ~cfg_valid;
            message_tile_count <= tile_count;
            message_region_count <= region_count;
        end
    end

endmodule
