// Asynchronous active-low reset to a synchronous active-high one
module reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst
);

    // No reset on these flops, because the kit's scan flops have no asynchronous reset.
    // The second stage stores the inverted level so that rst comes straight from a flop.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_async;
        stage2 <= ~stage1;
    end

    assign rst = stage2;

endmodule
