// Unit testbench of pcu_rcp_sqrt against {x, expected} vectors, reciprocals and roots interleaved

module tb_pcu_rcp_sqrt;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LATENCY = 10;
    localparam int MAX_LINES = 65536;

    logic        clk;
    logic        op_sqrt;
    logic [31:0] x;
    logic [31:0] result;

    logic [63:0] rcp_vectors [MAX_LINES];
    logic [63:0] sqrt_vectors [MAX_LINES];

    pcu_rcp_sqrt #(
        .LATENCY (LATENCY)
    ) u_dut (
        .clk     (clk),
        .op_sqrt (op_sqrt),
        .x       (x),
        .result  (result)
    );

    initial begin
        clk = 1'b0;
        forever #0.625 clk = ~clk;
    end

    // Lines up to the first all-ones entry, which no file holds
    function automatic int lines_of(input logic [63:0] table_of [MAX_LINES]);
        int count;
        count = 0;
        while (count < MAX_LINES && table_of[count] != '1) begin
            count++;
        end
        return count;
    endfunction

    initial begin
        string rcp_path;
        string sqrt_path;
        int    rcp_count;
        int    sqrt_count;
        int    count;
        int    errors;
        int    checked;
        logic [63:0] line;
        logic        line_sqrt;
        logic [LATENCY-1:0] sqrt_history;
        int    index_history [LATENCY];

        if (!$value$plusargs("rcp=%s", rcp_path)) begin
            rcp_path = "build/unit/arith/vectors/rcp.hex";
        end
        if (!$value$plusargs("sqrt=%s", sqrt_path)) begin
            sqrt_path = "build/unit/arith/vectors/sqrt.hex";
        end
        for (int i = 0; i < MAX_LINES; i++) begin
            rcp_vectors[i] = '1;
            sqrt_vectors[i] = '1;
        end
        $readmemh(rcp_path, rcp_vectors);
        $readmemh(sqrt_path, sqrt_vectors);
        rcp_count = lines_of(rcp_vectors);
        sqrt_count = lines_of(sqrt_vectors);
        if (rcp_count == 0 || sqrt_count == 0) begin
            $fatal(1, "no vectors read from %s or %s", rcp_path, sqrt_path);
        end

        // Cycle 2k takes reciprocal line k and cycle 2k + 1 root line k, while both last
        count = 2 * ((rcp_count > sqrt_count) ? rcp_count : sqrt_count);
        errors = 0;
        checked = 0;
        op_sqrt = 1'b0;
        x = '0;
        sqrt_history = '0;
        for (int i = 0; i < LATENCY; i++) begin
            index_history[i] = -1;
        end
        for (int i = 0; i < count + LATENCY; i++) begin
            @(negedge clk);
            line_sqrt = i[0];
            if (i < count && (line_sqrt ? i / 2 < sqrt_count : i / 2 < rcp_count)) begin
                op_sqrt = line_sqrt;
                x = line_sqrt ? sqrt_vectors[i/2][63:32] : rcp_vectors[i/2][63:32];
                index_history[i%LATENCY] = i / 2;
            end else begin
                op_sqrt = 1'b0;
                x = '0;
                index_history[i%LATENCY] = -1;
            end
            sqrt_history[i%LATENCY] = line_sqrt;
            @(posedge clk);
            #0.1;
            if (i >= LATENCY - 1 && index_history[(i+1)%LATENCY] >= 0) begin
                line_sqrt = sqrt_history[(i+1)%LATENCY];
                line = line_sqrt ? sqrt_vectors[index_history[(i+1)%LATENCY]] : rcp_vectors[index_history[(i+1)%LATENCY]];
                checked++;
                if (result !== line[31:0]) begin
                    errors++;
                    if (errors <= 20) begin
                        $display("%s mismatch line %0d: x %h gives %h, expected %h",
                                 line_sqrt ? "sqrt" : "rcp", index_history[(i+1)%LATENCY], line[63:32], result, line[31:0]);
                    end
                end
            end
        end

        $display("rcp_sqrt: %0d reciprocal and %0d root vectors, %0d checked, %0d mismatches",
                 rcp_count, sqrt_count, checked, errors);
        if (errors != 0 || checked != rcp_count + sqrt_count) begin
            $fatal(1, "rcp_sqrt failed");
        end
        $finish;
    end

endmodule
