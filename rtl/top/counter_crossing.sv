module counter_crossing #(
    parameter int COUNT = 1,
    parameter int VALUES = 1
) (
    input  logic                  src_clk,
    input  logic                  src_rst,
    input  logic [32*COUNT-1:0]   src_counters,
    input  logic [VALUES-1:0]     src_values,
    input  logic                  dst_clk,
    input  logic                  dst_rst,
    input  logic                  dst_fence,
    output logic [32*COUNT-1:0]   dst_counters,
    output logic [VALUES-1:0]     dst_values,
    output logic [COUNT-1:0]      dst_changed
);

    localparam int WIDTH = 32 * COUNT + VALUES;

    logic             src_ready;
    logic             snapshot_valid;
    logic [WIDTH-1:0] snapshot;

    cdc_handshake #(.WIDTH(WIDTH), .HELD_READY(1'b1)) snapshot_handshake (
        .src_clk(src_clk), .src_rst(src_rst),
        .src_valid(src_ready), .src_ready(src_ready), .src_data({src_values, src_counters}),
        .dst_clk(dst_clk), .dst_rst(dst_fence),
        .dst_valid(snapshot_valid), .dst_data(snapshot)
    );

    // the source side counts from zero again after its own reset, so the last
    // value seen before a fence is folded into a base that only rst clears
    logic [32*COUNT-1:0] base;
    logic [32*COUNT-1:0] last;
    logic                fence_seen;

    always_ff @(posedge dst_clk) begin
        if (dst_rst) begin
            base <= '0;
            last <= '0;
            dst_values <= '0;
            dst_changed <= '0;
            fence_seen <= 1'b0;
        end else begin
            fence_seen <= dst_fence;
            dst_changed <= '0;
            if (dst_fence && !fence_seen) begin
                for (int i = 0; i < COUNT; i++)
                    base[32*i +: 32] <= base[32*i +: 32] + last[32*i +: 32];
                last <= '0;
                dst_values <= '0;
            end else if (snapshot_valid && !dst_fence) begin
                last <= snapshot[32*COUNT-1:0];
                dst_values <= snapshot[WIDTH-1 -: VALUES];
                for (int i = 0; i < COUNT; i++)
                    dst_changed[i] <= snapshot[32*i +: 32] != last[32*i +: 32];
            end
        end
    end

    always_comb
        for (int i = 0; i < COUNT; i++)
            dst_counters[32*i +: 32] = base[32*i +: 32] + last[32*i +: 32];

endmodule
