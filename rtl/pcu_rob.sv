// Reorder buffer for node reads: slots are allocated in pop order, filled by the
// banks in any order and handed to the node test in pop order.

module pcu_rob (
    input  logic         clk,
    input  logic         rst,

    input  logic         rob_alloc,
    input  logic [2:0]   rob_alloc_tag,
    input  logic [15:0]  rob_alloc_meta,
    output logic         rob_free,
    output logic [2:0]   rob_tail,

    input  logic [3:0]   nrd_rvalid,
    input  logic [11:0]  nrd_rtag,
    input  logic [511:0] nrd_rdata,

    output logic         rn_valid,
    input  logic         rn_ready,
    output logic [127:0] rn_data,
    output logic [15:0]  rn_meta
);

    logic [2:0]   head;
    logic [3:0]   count;
    logic [7:0]   arrived;
    logic [15:0]  meta [8];
    logic [127:0] data [8];

    assign rob_free = count != 4'd8;

    // Head
    logic take;

    assign rn_valid = (count != 4'd0) & arrived[head];
    assign rn_data  = data[head];
    assign rn_meta  = meta[head];
    assign take     = rn_valid & rn_ready;

    // Pointers
    always_ff @(posedge clk) begin
        if (rst) begin
            head     <= 3'd0;
            rob_tail <= 3'd0;
            count    <= 4'd0;
        end else begin
            head     <= head + 3'(take);
            rob_tail <= rob_tail + 3'(rob_alloc);
            count    <= count + 4'(rob_alloc) - 4'(take);
        end
    end

    // Slot fill from the banks; tags of one cycle are distinct
    logic [3:0] hit [8];

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            for (int b = 0; b < 4; b++) begin
                hit[s][b] = nrd_rvalid[b] & (nrd_rtag[3*b +: 3] == s[2:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (rst) begin
                arrived[s] <= 1'b0;
            end else if (rob_alloc & (rob_alloc_tag == s[2:0])) begin
                arrived[s] <= 1'b0;
            end else if (hit[s] != 4'b0000) begin
                arrived[s] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (rob_alloc & (rob_alloc_tag == s[2:0])) begin
                meta[s] <= rob_alloc_meta;
            end
            if (hit[s] != 4'b0000) begin
                data[s] <= ({128{hit[s][0]}} & nrd_rdata[127:0])
                         | ({128{hit[s][1]}} & nrd_rdata[255:128])
                         | ({128{hit[s][2]}} & nrd_rdata[383:256])
                         | ({128{hit[s][3]}} & nrd_rdata[511:384]);
            end
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(rob_alloc & (count == 4'd8)))
                else $error("reorder buffer overflow");
            assert (!rob_alloc || rob_alloc_tag == rob_tail)
                else $error("reorder buffer allocated out of order");
            for (int s = 0; s < 8; s++) begin
                assert ($countones(hit[s]) <= 1)
                    else $error("two reads returned to one slot");
                assert (hit[s] == 4'b0000 || !arrived[s])
                    else $error("read returned to a filled slot");
            end
        end
    end

endmodule
