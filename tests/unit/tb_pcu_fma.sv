// Unit testbench of pcu_fma against {a, b, c, expected} vectors, one per clock

module tb_pcu_fma;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LATENCY = 3;
    localparam int MAX_LINES = 65536;

    logic        clk;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;

    logic [127:0] vectors [MAX_LINES];

    pcu_fma #(
        .LATENCY (LATENCY)
    ) u_dut (
        .clk    (clk),
        .a      (a),
        .b      (b),
        .c      (c),
        .result (result)
    );

    initial begin
        clk = 1'b0;
        forever #0.625 clk = ~clk;
    end

    initial begin
        string path;
        int    count;
        int    errors;
        logic [127:0] line;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "build/unit/arith/vectors/fma.hex";
        end

        // All ones never occurs in a file: a NaN result is always 0x7FC00000
        for (int i = 0; i < MAX_LINES; i++) begin
            vectors[i] = '1;
        end
        $readmemh(path, vectors);
        count = 0;
        while (count < MAX_LINES && vectors[count] != '1) begin
            count++;
        end
        if (count == 0) begin
            $fatal(1, "no vectors read from %s", path);
        end

        errors = 0;
        a = '0;
        b = '0;
        c = '0;
        for (int i = 0; i < count + LATENCY; i++) begin
            @(negedge clk);
            if (i < count) begin
                a = vectors[i][127:96];
                b = vectors[i][95:64];
                c = vectors[i][63:32];
            end
            @(posedge clk);
            #0.1;
            if (i >= LATENCY - 1 && i - (LATENCY - 1) < count) begin
                line = vectors[i-(LATENCY-1)];
                if (result !== line[31:0]) begin
                    errors++;
                    if (errors <= 20) begin
                        $display("fma mismatch line %0d: %h * %h + %h = %h, expected %h",
                                 i - (LATENCY - 1), line[127:96], line[95:64], line[63:32], result, line[31:0]);
                    end
                end
            end
        end

        $display("fma: %0d vectors from %s, %0d mismatches", count, path, errors);
        if (errors != 0) begin
            $fatal(1, "fma failed");
        end
        $finish;
    end

endmodule
