// APB4 completer in the APB clock domain. CTRL, STATUS and address errors are answered
// without wait states, and every other register is reached through a four-phase request to
// the core with the address and write data held until the acknowledge returns. The core's
// status levels and its stop toggle cross on their own synchronizers.
module apb_bridge (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  pwdata,
    input  wire [3:0]   pstrb,
    output reg  [31:0]  prdata,
    output reg          pready,
    output reg          pslverr,

    output wire         sts_busy,
    output wire         sts_done,
    output wire         sts_fail,
    output wire         sts_irq,

    output reg          core_req,
    output reg  [11:2]  core_addr,
    output reg  [31:0]  core_wdata,
    output reg          core_write,
    output reg  [3:0]   core_strb,
    input  wire         core_ack,
    input  wire [31:0]  core_rdata,
    input  wire         core_err,

    input  wire         core_busy,
    input  wire         core_done,
    input  wire         core_fail,
    input  wire         core_stop_toggle,
    input  wire         core_in_reset
);

    localparam IDLE     = 2'd0;
    localparam CORE     = 2'd1;
    localparam COMPLETE = 2'd2;

    reg  [1:0] state;
    reg  [2:0] settle;
    reg        stop_seen;
    reg        irq_enable;
    reg        irq;

    // Crossings from the core
    wire ack_synced;
    wire busy_synced;
    wire done_synced;
    wire fail_synced;
    wire stop_synced;
    wire core_reset_synced;

    synchronizer #(.WIDTH(1)) u_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_ack),
        .q   (ack_synced)
    );

    synchronizer #(.WIDTH(1)) u_busy_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_busy),
        .q   (busy_synced)
    );

    synchronizer #(.WIDTH(1)) u_done_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_done),
        .q   (done_synced)
    );

    synchronizer #(.WIDTH(1)) u_fail_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_fail),
        .q   (fail_synced)
    );

    synchronizer #(.WIDTH(1)) u_stop_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_stop_toggle),
        .q   (stop_synced)
    );

    synchronizer #(.WIDTH(1)) u_core_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_in_reset),
        .q   (core_reset_synced)
    );

    // Address decode
    wire [9:0] word = paddr[11:2];
    wire hit_ctrl = (word == 10'd0);
    wire hit_status = (word == 10'd1);
    wire hit_local = hit_ctrl | hit_status;
    wire hit_core = ((paddr[11:10] == 2'b00) & (word >= 10'd2) & (word <= 10'd5))
                  | (paddr[11:10] == 2'b01)
                  | (paddr[11:10] == 2'b10)
                  | ((paddr[11:9] == 3'b110) & (paddr[6] | (paddr[6:2] <= 5'd2)));

    wire [31:0] status_value = {27'd0, core_reset_synced, irq, fail_synced, done_synced, busy_synced};
    wire [31:0] local_value = hit_status ? status_value : {31'd0, irq_enable};

    // After an APB reset we accept transfers from settle[1], when every synchronizer above
    // has refilled. The stop edge detector waits for settle[2] because stop_seen lags one
    // more cycle, and it ignores the toggle while the core is in reset (the reset clears it).
    wire accept = (state == IDLE) & psel & settle[1];
    wire local_write = accept & hit_local & pwrite & pstrb[0];
    wire stop_event = settle[2] & (stop_synced ^ stop_seen) & ~core_reset_synced;
    wire irq_clear = local_write & hit_status & pwdata[3];

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            prdata <= 32'd0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            core_req <= 1'b0;
            settle <= 3'b000;
            stop_seen <= 1'b0;
            irq_enable <= 1'b0;
            irq <= 1'b0;
        end else begin
            settle <= {settle[1:0], 1'b1};
            stop_seen <= stop_synced;
            irq <= stop_event | (irq & ~irq_clear);
            if (local_write & hit_ctrl)
                irq_enable <= pwdata[0];

            case (state)
                IDLE:
                    if (accept) begin
                        if (hit_local) begin
                            prdata <= pwrite ? 32'd0 : local_value;
                            pready <= 1'b1;
                            pslverr <= 1'b0;
                            state <= COMPLETE;
                        end else if (~hit_core | core_reset_synced) begin
                            prdata <= 32'd0;
                            pready <= 1'b1;
                            pslverr <= 1'b1;
                            state <= COMPLETE;
                        end else begin
                            state <= CORE;
                        end
                    end
                CORE:
                    if (core_reset_synced) begin
                        prdata <= 32'd0;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        core_req <= 1'b0;
                        state <= COMPLETE;
                    end else if (core_req & ack_synced) begin
                        prdata <= core_rdata;
                        pready <= 1'b1;
                        pslverr <= core_err;
                        core_req <= 1'b0;
                        state <= COMPLETE;
                    end else if (~core_req & ~ack_synced) begin
                        core_req <= 1'b1;
                    end
                COMPLETE:
                    if (psel & penable) begin
                        pready <= 1'b0;
                        pslverr <= 1'b0;
                        state <= IDLE;
                    end
                default:
                    state <= IDLE;
            endcase
        end
    end

    // Held request, loaded when a core-side transfer is accepted
    // No reset here, and none on the gate. An APB reset drops core_req while the core may
    // be capturing these, so they must not change under it.
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (accept & hit_core),
        .test_enable (scan_en),
        .reset       (1'b0),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        core_addr <= paddr[11:2];
        core_wdata <= pwdata;
        core_write <= pwrite;
        core_strb <= pstrb;
    end

    assign sts_busy = busy_synced;
    assign sts_done = done_synced;
    assign sts_fail = fail_synced;
    assign sts_irq = irq & irq_enable;

endmodule
