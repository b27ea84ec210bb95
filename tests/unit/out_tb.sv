// Unit testbench of the splat output buffer
`timescale 1ns / 1ps

module out_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         p_valid = 1'b0;
    logic [1:0]   p_ctx = 2'd0;
    logic [191:0] p_splat = '0;
    logic         out_stall;
    logic         splat_valid;
    logic         splat_ready = 1'b0;
    logic [191:0] splat_data;
    logic         sent;
    logic [1:0]   sent_ctx;
    logic         cnt_splat;

    always #0.625 clk = ~clk;

    pcu_out dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .p_valid     (p_valid),
        .p_ctx       (p_ctx),
        .p_splat     (p_splat),
        .out_stall   (out_stall),
        .splat_valid (splat_valid),
        .splat_ready (splat_ready),
        .splat_data  (splat_data),
        .sent        (sent),
        .sent_ctx    (sent_ctx),
        .cnt_splat   (cnt_splat)
    );

    // Scoreboard
    logic [191:0] expected [$];
    logic [1:0]   expected_ctx [$];
    int           errors = 0;
    int           offered = 0;
    int           received = 0;
    int           sent_count = 0;
    int           mode = 0;
    int           inject = 0;
    logic         last_valid = 1'b0;
    logic         last_ready = 1'b0;
    logic [191:0] last_data = '0;
    logic         taken_before = 1'b0;
    logic [1:0]   taken_ctx = 2'd0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) begin
            $display("out_tb: %0t ns: %s", $time, text);
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            if (taken_before) begin
                sent_count++;
            end
            last_valid   <= 1'b0;
            taken_before <= 1'b0;
        end else begin
            if (last_valid && !last_ready) begin
                if (!splat_valid) begin
                    fail("valid dropped before the splat was taken");
                end else if (splat_data !== last_data) begin
                    fail("splat data changed while waiting");
                end
            end

            if (sent !== taken_before) begin
                fail("sent pulse does not follow the transfer");
            end else if (sent && sent_ctx !== taken_ctx) begin
                fail("sent context wrong");
            end
            if (cnt_splat !== sent) begin
                fail("splat counter pulse differs from sent");
            end
            if (sent) begin
                sent_count++;
            end

            if (splat_valid && splat_ready) begin
                if (expected.size() == 0) begin
                    fail("splat taken with none expected (duplicate)");
                end else begin
                    if (splat_data !== expected[0]) begin
                        fail($sformatf("splat %0d wrong: got %h", received, splat_data[31:0]));
                    end
                    taken_ctx <= expected_ctx[0];
                    void'(expected.pop_front());
                    void'(expected_ctx.pop_front());
                end
                received++;
            end

            if (p_valid) begin
                expected.push_back(p_splat);
                expected_ctx.push_back(p_ctx);
                offered++;
            end

            taken_before <= splat_valid && splat_ready;
            last_valid   <= splat_valid;
            last_ready   <= splat_ready;
            last_data    <= splat_data;
        end
    end

    // Sink: the ready pattern depends on the mode
    logic taken_last = 1'b0;

    always @(negedge clk) begin
        case (mode)
            0: splat_ready <= ($urandom % 2) == 0;
            1: splat_ready <= !taken_last;
            2: splat_ready <= ($urandom % 5) == 0;
            default: splat_ready <= 1'b1;
        endcase
    end

    always @(posedge clk) begin
        taken_last <= splat_valid && splat_ready;
    end

    // Source: a projection stage that respects the stall
    int rate = 70;

    always @(negedge clk) begin
        if (!rst && (!out_stall || inject != 0) && ($urandom % 100) < rate) begin
            p_valid <= 1'b1;
            p_ctx   <= 2'($urandom);
            p_splat <= {$urandom, $urandom, $urandom, $urandom, $urandom, 32'(offered + 1)};
        end else begin
            p_valid <= 1'b0;
        end
    end

    task automatic drain();
        int wait_cycles = 0;
        rate = 0;
        repeat (2) @(posedge clk);
        while ((expected.size() != 0 || splat_valid) && wait_cycles < 200) begin
            @(posedge clk);
            wait_cycles++;
        end
        repeat (3) @(posedge clk);
        if (expected.size() != 0) begin
            fail($sformatf("%0d splats never left the buffer", expected.size()));
        end
    endtask

    initial begin
        int cycles_at_full;
        void'($value$plusargs("inject=%d", inject));

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Random and adversarial ready patterns
        for (int m = 0; m < 4; m++) begin
            mode = m;
            rate = 70;
            repeat (3000) @(posedge clk);
            drain();
            $display("out_tb: mode %0d offered %0d received %0d", m, offered, received);
        end

        // Full rate with ready held high: every other cycle at least
        mode = 3;
        rate = 100;
        cycles_at_full = offered;
        repeat (1000) @(posedge clk);
        cycles_at_full = offered - cycles_at_full;
        drain();
        if (cycles_at_full < 490) begin
            fail($sformatf("only %0d splats in 1000 cycles with ready high", cycles_at_full));
        end

        // Reset in mid-traffic drops the buffer and the port valid at once
        mode = 2;
        rate = 70;
        repeat (200) @(posedge clk);
        @(negedge clk);
        rst = 1'b1;
        #0.1;
        if (splat_valid !== 1'b0) begin
            fail("splat_valid not low in the cycle the reset takes hold");
        end
        expected.delete();
        expected_ctx.delete();
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        #0.1;
        if (splat_valid !== 1'b0 || out_stall !== 1'b0) begin
            fail("buffer not empty after reset");
        end
        mode = 0;
        repeat (500) @(posedge clk);
        drain();

        if (sent_count != received) begin
            fail($sformatf("sent pulses %0d for %0d transfers", sent_count, received));
        end
        $display("out_tb: %0d splats offered, %0d received, %0d errors", offered, received, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #100000;
        $display("out_tb: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
