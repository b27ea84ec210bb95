// Unit testbench of the node test, one node at a time against reference decisions
`timescale 1ns/1ps

module ntest_tb;

    localparam int VECTORS = 800;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.625 clk = ~clk;

    logic [479:0] vectors [3 * VECTORS];

    logic         rn_valid;
    logic         rn_ready;
    logic [127:0] rn_data;
    logic [15:0]  rn_meta;
    logic [39:0]  ctx_nodes;
    logic [39:0]  ctx_gausses;
    logic [159:0] cfg_row_ab;
    logic [79:0]  cfg_row_c;
    logic [119:0] cfg_row_d;
    logic [31:0]  cfg_near_fx;
    logic [31:0]  cfg_far_fx;
    logic [23:0]  cfg_lod;
    logic [3:0]   ctx_aborted;
    logic         dec_valid;
    logic [1:0]   dec_ctx;
    logic [1:0]   dec_kind;
    logic [8:0]   dec_first;
    logic [3:0]   dec_count;
    logic [3:0]   dec_level;
    logic         dec_drop;
    logic         emit_valid;
    logic [1:0]   emit_ctx;
    logic         emit_half;
    logic [8:0]   emit_first;
    logic [6:0]   emit_count;
    logic [65:0]  emit_center;
    logic         cnt_tested;
    logic         cnt_culled;
    logic         cnt_emitted;

    pcu_ntest u_ntest (.*);

    int errors;
    int seen [4];

    task automatic fail(int n, string message);
        errors++;
        $display("ERROR vector %0d: %s", n, message);
    endtask

    initial begin
        logic [479:0] config_word;
        logic [479:0] node_word;
        logic [479:0] extra_word;
        logic [1:0]   ctx;
        logic [1:0]   kind;
        logic         aborted;
        logic         illegal;
        int           wait_cycles;
        string        vector_path;

        // The vectors are generated at run time by tests/unit/trav_gen.py
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "build/unit/trav/ntest_vectors.hex";
        end
        $readmemh(vector_path, vectors);
        if ($isunknown(vectors[3 * VECTORS - 1])) fail(VECTORS - 1, {"not read from ", vector_path});
        rn_valid    = 1'b0;
        rn_data     = '0;
        rn_meta     = '0;
        ctx_nodes   = '0;
        ctx_gausses = '0;
        ctx_aborted = '0;
        cfg_row_ab  = '0;
        cfg_row_c   = '0;
        cfg_row_d   = '0;
        cfg_near_fx = '0;
        cfg_far_fx  = '0;
        cfg_lod     = '0;
        repeat (10) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        for (int n = 0; n < VECTORS; n++) begin
            config_word = vectors[3 * n];
            node_word   = vectors[3 * n + 1];
            extra_word  = vectors[3 * n + 2];
            ctx         = extra_word[11:10];
            kind        = extra_word[13:12];
            aborted     = extra_word[14];
            illegal     = extra_word[15];

            cfg_row_ab  = config_word[159:0];
            cfg_row_c   = config_word[239:160];
            cfg_row_d   = config_word[359:240];
            cfg_near_fx = config_word[391:360];
            cfg_far_fx  = config_word[423:392];
            cfg_lod     = config_word[447:424];
            ctx_nodes   = {4{node_word[153:144]}} ^ ({4{10'd1 << $urandom_range(9)}} & ~(40'h3ff << (10 * ctx)));
            ctx_gausses = {4{extra_word[9:0]}} ^ ({4{10'd1 << $urandom_range(9)}} & ~(40'h3ff << (10 * ctx)));
            ctx_aborted = aborted ? (4'b0001 << ctx) : (4'b1111 & ~(4'b0001 << ctx) & 4'($urandom_range(15)));
            rn_data     = node_word[127:0];
            rn_meta     = {ctx, node_word[141:128]};
            rn_valid    = 1'b1;
            if (!rn_ready) fail(n, "node test not ready");
            @(negedge clk);
            rn_valid = 1'b0;
            rn_data  = 'x;

            wait_cycles = 0;
            do begin
                @(negedge clk);
                wait_cycles++;
            end while (!dec_valid && wait_cycles < 20);
            if (!dec_valid) begin
                fail(n, "no decision");
                continue;
            end
            seen[aborted ? 0 : kind]++;
            if (dec_ctx != ctx) fail(n, "context");
            if (dec_drop != aborted) fail(n, "drop flag");
            if (dec_kind != (aborted ? 2'd0 : kind)) fail(n, $sformatf("kind %0d, expected %0d", dec_kind, aborted ? 2'd0 : kind));
            if (dec_first != node_word[106:98] || dec_count != node_word[110:107] || dec_level != node_word[131:128] + 4'd1)
                fail(n, "child range");
            if (cnt_tested != (!aborted && !illegal)) fail(n, "tested pulse");
            if (cnt_culled != (!aborted && kind == 2'd0)) fail(n, "culled pulse");
            if (cnt_emitted != (!aborted && kind == 2'd1)) fail(n, "emitted pulse");
            if (emit_valid != (!aborted && kind == 2'd1 && node_word[126:120] != 0)) fail(n, "emit");
            if (emit_valid && (emit_first != node_word[119:111] || emit_count != node_word[126:120]
                               || emit_center != node_word[65:0] || emit_half != node_word[141] || emit_ctx != ctx))
                fail(n, "emitted range");
        end

        $display("vectors %0d: culled %0d, emitted %0d, descended %0d, aborted %0d, dropped included in culled",
                 VECTORS, seen[0], seen[1], seen[2], seen[3]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
