// Latch-based clock gate, replaced by the kit's ICG cell in synthesis
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    input  wire reset,
    output wire gated_clk
);

    reg enable_latch;

    // Reset opens the gate so that every gated register sees every reset edge
    always_latch begin
        if (!clk)
            enable_latch = enable | test_enable | reset;
    end

    assign gated_clk = clk & enable_latch;

endmodule
