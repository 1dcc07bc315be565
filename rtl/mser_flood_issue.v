// Parent read issue for the eight find lanes, oldest slot first
module mser_flood_issue (
    input  wire        older,
    input  wire [7:0]  pending,
    input  wire [79:0] node,
    input  wire        write_valid,
    input  wire [7:0]  blocked,
    output wire        port1_valid,
    output wire [9:0]  port1_node,
    output wire        port0_valid,
    output wire [9:0]  port0_node,
    output wire [7:0]  issued
);

    integer   position;
    reg [2:0] lane;
    reg [7:0] first_any;
    reg [7:0] first_free;
    reg [7:0] second_any;
    reg       found_any;
    reg       found_free;
    reg       found_second;
    reg [9:0] node_any;
    reg [9:0] node_free;
    reg [9:0] node_second;

    // A lane on the word that port 0 writes in this cycle (blocked) waits,
    // because the macro leaves a port 1 read of that word undefined. Both
    // cases are selected here and the write decides at the end.
    always @(*) begin
        first_any = 8'd0;
        first_free = 8'd0;
        second_any = 8'd0;
        found_any = 1'b0;
        found_free = 1'b0;
        found_second = 1'b0;
        node_any = 10'd0;
        node_free = 10'd0;
        node_second = 10'd0;
        lane = 3'd0;
        for (position = 0; position < 8; position = position + 1) begin
            lane = {older ^ (position >= 4), position[1:0]};
            if (pending[lane] && found_any && !found_second) begin
                found_second = 1'b1;
                second_any[lane] = 1'b1;
                node_second = node[10*lane +: 10];
            end
            if (pending[lane] && !found_any) begin
                found_any = 1'b1;
                first_any[lane] = 1'b1;
                node_any = node[10*lane +: 10];
            end
            if (pending[lane] && !blocked[lane] && !found_free) begin
                found_free = 1'b1;
                first_free[lane] = 1'b1;
                node_free = node[10*lane +: 10];
            end
        end
    end

    assign port1_valid = write_valid ? found_free : found_any;
    assign port1_node  = write_valid ? node_free : node_any;
    assign port0_valid = !write_valid && found_second;
    assign port0_node  = node_second;
    assign issued      = write_valid ? first_free : (first_any | second_any);

endmodule
