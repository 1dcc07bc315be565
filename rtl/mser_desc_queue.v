// Descriptor queue of DESC_DEPTH descriptors, two beats each. The beat at the
// head sits in an output register that drives the descriptor stream, and the
// beats behind it wait in a ring of the remaining entries. Every entry, the
// output register included, has its own clock gate that opens only in the
// cycle the entry is written. beat_ready depends on the fill level alone, so a
// slot freed by desc_tready is offered one cycle later.

module mser_desc_queue #(
    parameter DESC_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        beat_valid,
    output wire        beat_ready,
    input  wire [63:0] beat_data,
    input  wire        beat_last,

    output wire [63:0] desc_tdata,
    output wire        desc_tvalid,
    input  wire        desc_tready,
    output wire        desc_tlast,

    output reg         region_sent,
    output reg         trailer_sent
);

    localparam QUEUE_BEATS = 2 * DESC_DEPTH;
    localparam RING_DEPTH = QUEUE_BEATS - 1;
    localparam POINTER_WIDTH = $clog2(RING_DEPTH);
    localparam COUNT_WIDTH = $clog2(RING_DEPTH + 1);
    localparam [POINTER_WIDTH-1:0] LAST_SLOT = RING_DEPTH[POINTER_WIDTH-1:0] - 1'b1;
    localparam [COUNT_WIDTH-1:0] RING_FULL = RING_DEPTH[COUNT_WIDTH-1:0];

    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [COUNT_WIDTH-1:0]   ring_count;
    reg                      output_valid;
    reg  [63:0]              output_word;
    reg                      output_last;
    reg                      second_beat;

    // Handshakes
    // A beat goes straight to the output register when the ring is empty and
    // the output register is free or leaving, so the queue behaves as one
    // FIFO of QUEUE_BEATS beats.
    wire push = beat_valid && beat_ready;
    wire pop = output_valid && desc_tready;
    wire ring_empty = (ring_count == {COUNT_WIDTH{1'b0}});
    wire direct = push && ring_empty && (!output_valid || desc_tready);
    wire ring_push = push && !direct;
    wire ring_pop = pop && !ring_empty;
    wire output_load = direct || ring_pop;

    assign beat_ready = (ring_count != RING_FULL);

    // Ring entries
    wire [65*RING_DEPTH-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < RING_DEPTH; index = index + 1) begin : slot
            localparam [POINTER_WIDTH-1:0] SLOT = index;
            wire       gated_clk;
            reg [64:0] word;

            mser_clock_gate u_gate (
                .clk         (clk),
                .enable      (ring_push && (write_pointer == SLOT)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= {beat_last, beat_data};
            end

            assign entries[65*index +: 65] = word;
        end
    endgenerate

    // Ring read select
    // An AND-OR select rather than a priority chain keeps the path from the
    // read pointer to the output register a few gates deep.
    reg [64:0] ring_head;
    integer position;
    always @(*) begin
        ring_head = 65'd0;
        for (position = 0; position < RING_DEPTH; position = position + 1) begin
            ring_head = ring_head | (entries[65*position +: 65] & {65{read_pointer == position[POINTER_WIDTH-1:0]}});
        end
    end

    // Output register
    wire output_gated_clk;

    mser_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_gated_clk)
    );

    always @(posedge output_gated_clk) begin
        output_word <= ring_empty ? beat_data : ring_head[63:0];
    end

    // desc_tlast is reset with desc_tvalid, so it is never unknown at the port.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_last <= 1'b0;
        end else if (output_load) begin
            output_last <= ring_empty ? beat_last : ring_head[64];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else if (output_load) begin
            output_valid <= 1'b1;
        end else if (pop) begin
            output_valid <= 1'b0;
        end
    end

    assign desc_tvalid = output_valid;
    assign desc_tdata = output_word;
    assign desc_tlast = output_last;

    // Ring pointers and fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
        end else if (ring_push) begin
            write_pointer <= (write_pointer == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= {POINTER_WIDTH{1'b0}};
        end else if (ring_pop) begin
            read_pointer <= (read_pointer == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_count <= {COUNT_WIDTH{1'b0}};
        end else if (ring_push && !ring_pop) begin
            ring_count <= ring_count + 1'b1;
        end else if (ring_pop && !ring_push) begin
            ring_count <= ring_count - 1'b1;
        end
    end

    // Sent pulses
    // Region beat 1 can carry 4'h1 in its top bits as well (var_x from 32 to
    // 64), so the head beat is told by its place in the pair, not by the tag.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_beat <= 1'b0;
        end else if (pop) begin
            second_beat <= !desc_tlast && !second_beat;
        end
    end

    // The pulses come a cycle after the beat leaves. They only feed the
    // status counts, and desc_tready arrives too late for a count in the
    // same cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_sent <= 1'b0;
            trailer_sent <= 1'b0;
        end else begin
            region_sent <= pop && !desc_tlast && !second_beat;
            trailer_sent <= pop && desc_tlast;
        end
    end

endmodule
