// Spare allocation, map queue and repair-map port of one lane. A beat's four
// columns lie in one domain, so the allocator keeps that domain's pool in a
// working register (used count and a thermometer of the spares left) and grants
// the due columns lowest first against it. Grants enter a circular queue, up to
// four per cycle in column order, and the queue head is written to the map SRAM
// on every edge while the queue is not empty. Map clears and map reads share the
// SRAM port with the queue.
module repair_alloc #(
    parameter REPAIR_DOMAINS = 8
) (
    input  wire        clk,
    input  wire        rst,

    // page settings, loaded after the previous page has left allocate
    input  wire        settings_load,
    input  wire [11:0] page_block,

    // allocate stage
    input  wire        beat_valid,
    input  wire        beat_keep,
    input  wire [9:0]  alloc_beat,
    input  wire [3:0]  due,
    input  wire [11:0] next_count,
    output wire [3:0]  grant,

    // results
    input  wire        clear_results,
    output reg         unrep_page,
    output reg         newrep_page,
    output reg         unrep_test,
    output reg  [6:0]  used,
    output wire [4*REPAIR_DOMAINS-1:0] pools,
    output wire        queue_busy,

    // clears
    input  wire        clear_start,
    input  wire        clear_drive,
    input  wire [5:0]  clear_addr,
    input  wire        clear_busy,

    // map read
    input  wire        map_rd_req,
    input  wire [5:0]  map_rd_addr,
    output reg  [27:0] map_rd_data,
    output wire        map_rd_done,
    output wire        map_read_busy,

    // map SRAM
    output wire        ram_ce,
    output wire        ram_we,
    output wire [5:0]  ram_addr,
    output wire [27:0] ram_wdata,
    input  wire [27:0] ram_rdata
);

    localparam DOMAINS = REPAIR_DOMAINS;
    localparam SPARES = 64 / DOMAINS;
    localparam DOMAIN_BITS = (DOMAINS == 16) ? 4 : 3;
    localparam SPARE_BITS = 6 - DOMAIN_BITS;
    localparam DEPTH = 2 * SPARES;
    localparam POINTER_BITS = SPARE_BITS + 1;
    localparam BEAT_BITS = 10 - DOMAIN_BITS;
    localparam [4:0] SPARE_COUNT = SPARES[4:0];

    generate
        if (REPAIR_DOMAINS != 8 && REPAIR_DOMAINS != 16) begin : g_bad_domains
            repair_domains_must_be_8_or_16 u_bad ();
        end
    endgenerate

    // Working pool of the current domain
    reg  [3:0]        pool_used;
    reg  [SPARES-1:0] pool_left;
    reg  [4*DOMAINS-1:0] pool_count;
    reg  [11:0]       block;

    wire [DOMAIN_BITS-1:0] domain = alloc_beat[9:BEAT_BITS];
    wire [DOMAIN_BITS-1:0] domain_next = domain + 1'b1;
    wire                   domain_end = &alloc_beat[BEAT_BITS-1:0];
    wire [3:0]             next_pool_used = pool_count[4*domain_next +: 4];

    always @(posedge clk) begin
        if (settings_load)
            block <= page_block;
    end

    // Grant
    // The grants are the first pool_left of the due columns, so a granted
    // column's rank among the grants equals its rank among the due columns.
    wire [1:0] rank1 = {1'b0, due[0]};
    wire [1:0] rank2 = due[0] + due[1];
    wire [1:0] rank3 = due[0] + due[1] + due[2];
    wire [2:0] due_total = rank3 + due[3];

    assign grant[0] = due[0] & pool_left[0];
    assign grant[1] = due[1] & pool_left[rank1];
    assign grant[2] = due[2] & pool_left[rank2];
    assign grant[3] = due[3] & pool_left[rank3];

    wire [3:0] due_more;
    wire [3:0] take;

    assign due_more[0] = |due;
    assign due_more[1] = (due_total > 3'd1);
    assign due_more[2] = (due_total > 3'd2);
    assign due_more[3] = &due;
    assign take = due_more & pool_left[3:0];

    wire [2:0] taken = take[0] + take[1] + take[2] + take[3];
    wire       unrepaired = |(due_more & ~pool_left[3:0]);

    // Pool update
    wire [3:0] pool_used_new = pool_used + taken;
    wire [SPARES-1:0] pool_left_new = pool_left >> taken;
    wire [4:0] next_pool_left_count = SPARE_COUNT - next_pool_used;

    integer d;
    integer s;

    always @(posedge clk) begin
        if (rst | clear_start) begin
            pool_used <= 4'd0;
            pool_left <= {SPARES{1'b1}};
        end else if (beat_valid & domain_end) begin
            pool_used <= next_pool_used;
            for (s = 0; s < SPARES; s = s + 1)
                pool_left[s] <= (next_pool_left_count > s);
        end else if (beat_valid) begin
            pool_used <= pool_used_new;
            pool_left <= pool_left_new;
        end
    end

    always @(posedge clk) begin
        for (d = 0; d < DOMAINS; d = d + 1) begin
            if (rst | clear_start)
                pool_count[4*d +: 4] <= 4'd0;
            else if (beat_valid & (domain == d))
                pool_count[4*d +: 4] <= pool_used_new;
        end
    end

    assign pools = pool_count;

    // Results
    always @(posedge clk) begin
        if (rst | clear_start)
            used <= 7'd0;
        else if (beat_valid)
            used <= used + taken;
    end

    always @(posedge clk) begin
        if (rst | clear_results) begin
            unrep_page <= 1'b0;
            newrep_page <= 1'b0;
        end else if (beat_keep) begin
            if (unrepaired)
                unrep_page <= 1'b1;
            if (take[0])
                newrep_page <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst | clear_start)
            unrep_test <= 1'b0;
        else if (beat_valid & unrepaired)
            unrep_test <= 1'b1;
    end

    // Queue entries of this cycle
    // Slot k of this cycle holds the k-th due column. Its map address depends
    // only on k, and it is written when the pool covers it (take[k]).
    wire [11:0] slot_count;
    wire [7:0]  slot_column;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_pick
            wire [3:0] pick;

            assign pick[0] = due[0] & (k == 0);
            assign pick[1] = due[1] & (rank1 == k);
            assign pick[2] = due[2] & (rank2 == k);
            assign pick[3] = due[3] & (rank3 == k);
            assign slot_count[3*k+2:3*k] = ({3{pick[0]}} & next_count[2:0]) | ({3{pick[1]}} & next_count[5:3]) | ({3{pick[2]}} & next_count[8:6]) | ({3{pick[3]}} & next_count[11:9]);
            assign slot_column[2*k+1:2*k] = {pick[2] | pick[3], pick[1] | pick[3]};
        end
    endgenerate

    // Map queue
    reg  [6*DEPTH-1:0]      entry_addr;
    reg  [3*DEPTH-1:0]      entry_count;
    reg  [12*DEPTH-1:0]     entry_block;
    reg  [12*DEPTH-1:0]     entry_column;
    reg  [POINTER_BITS-1:0] write_ptr;
    reg  [POINTER_BITS-1:0] read_ptr;
    reg  [POINTER_BITS:0]   queue_count;

    assign queue_busy = |queue_count;

    genvar j;
    generate
        for (j = 0; j < DEPTH; j = j + 1) begin : g_entry
            wire [POINTER_BITS-1:0] slot = j;
            wire [POINTER_BITS-1:0] offset = slot - write_ptr;
            wire [1:0]              rank = offset[1:0];
            wire [SPARE_BITS-1:0]   spare = pool_used[SPARE_BITS-1:0] + rank;
            wire                    load = (offset[POINTER_BITS-1:2] == 0) & take[rank];

            always @(posedge clk) begin
                if (load) begin
                    entry_addr[6*j+5:6*j] <= {domain, spare};
                    entry_count[3*j+2:3*j] <= slot_count[3*rank +: 3];
                    entry_block[12*j+11:12*j] <= block;
                    entry_column[12*j+11:12*j] <= {alloc_beat, slot_column[2*rank +: 2]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= {POINTER_BITS{1'b0}};
            read_ptr <= {POINTER_BITS{1'b0}};
            queue_count <= {(POINTER_BITS+1){1'b0}};
        end else begin
            write_ptr <= write_ptr + taken;
            read_ptr <= read_ptr + queue_busy;
            queue_count <= queue_count + taken - queue_busy;
        end
    end

    // Map read
    // A read waits for a cycle with an empty queue and no clear, so it returns
    // every entry written before it. Done is gated by the request both when it
    // is registered and at the output, so a request that falls in the data
    // cycle or on the done edge never sees a done.
    localparam READ_IDLE = 2'd0;
    localparam READ_WAIT = 2'd1;
    localparam READ_DATA = 2'd2;
    localparam READ_HOLD = 2'd3;

    reg [1:0] read_state;
    reg [5:0] read_addr;
    reg       read_done;

    wire read_go = (read_state == READ_WAIT) & ~queue_busy & ~clear_busy;

    always @(posedge clk) begin
        if (rst) begin
            read_state <= READ_IDLE;
            read_done <= 1'b0;
        end else begin
            read_done <= (read_state == READ_DATA) & map_rd_req;
            case (read_state)
                READ_IDLE:
                    if (map_rd_req)
                        read_state <= READ_WAIT;
                READ_WAIT:
                    if (!map_rd_req)
                        read_state <= READ_IDLE;
                    else if (read_go)
                        read_state <= READ_DATA;
                READ_DATA:
                    read_state <= map_rd_req ? READ_HOLD : READ_IDLE;
                default:
                    if (!map_rd_req)
                        read_state <= READ_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if ((read_state == READ_IDLE) & map_rd_req)
            read_addr <= map_rd_addr;
    end

    always @(posedge clk) begin
        if (rst)
            map_rd_data <= 28'd0;
        else if (read_state == READ_DATA)
            map_rd_data <= ram_rdata;
    end

    assign map_rd_done = read_done & map_rd_req;
    assign map_read_busy = (read_state != READ_IDLE);

    // Map SRAM port
    wire [5:0]  head_addr = entry_addr[6*read_ptr +: 6];
    wire [27:0] head_entry = {1'b1, entry_count[3*read_ptr +: 3], entry_block[12*read_ptr +: 12], entry_column[12*read_ptr +: 12]};

    assign ram_ce = clear_drive | queue_busy | read_go;
    assign ram_we = clear_drive | queue_busy;
    assign ram_addr = clear_drive ? clear_addr : (queue_busy ? head_addr : read_addr);
    assign ram_wdata = clear_drive ? 28'd0 : head_entry;

endmodule
