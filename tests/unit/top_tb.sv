// Smoke testbench of the top level: resets, one commit, small chunks end to end
`timescale 1ns / 1ps

module top_tb;

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    // Rising edges of axi_clk fall on every other rising edge of core_clk
    always #0.625 core_clk = ~core_clk;
    always #1.25 axi_clk = ~axi_clk;

    logic         fill_valid = 1'b0;
    logic         fill_ready;
    logic [127:0] fill_data = '0;
    logic         fill_last = 1'b0;
    logic         splat_valid;
    logic         splat_ready = 1'b0;
    logic [191:0] splat_data;

    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = 4'hf;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         irq;
    logic [7:0]   scan_out;

    pcu dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_data     (fill_data),
        .fill_last     (fill_last),
        .splat_valid   (splat_valid),
        .splat_ready   (splat_ready),
        .splat_data    (splat_data),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("top_tb: %0t ns: %s", $time, text);
    endtask

    // AXI4-Lite master
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
        int cycles = 0;
        @(negedge axi_clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = addr;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_bready  = 1'b1;
        do begin
            @(posedge axi_clk);
            cycles++;
        end while (!(s_axi_awready && s_axi_wready) && cycles < 100);
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        while (!s_axi_bvalid && cycles < 100) begin
            @(posedge axi_clk);
            cycles++;
        end
        @(posedge axi_clk);
        @(negedge axi_clk);
        s_axi_bready = 1'b0;
        if (cycles >= 100) begin
            fail($sformatf("write to %h not answered", addr));
        end
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        int cycles = 0;
        @(negedge axi_clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = addr;
        s_axi_rready  = 1'b1;
        do begin
            @(posedge axi_clk);
            cycles++;
        end while (!s_axi_arready && cycles < 100);
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid && cycles < 100) begin
            @(posedge axi_clk);
            cycles++;
        end
        data = s_axi_rdata;
        @(posedge axi_clk);
        @(negedge axi_clk);
        s_axi_rready = 1'b0;
        if (cycles >= 100) begin
            fail($sformatf("read of %h not answered", addr));
        end
    endtask

    // Fill port
    task automatic send_beat(input logic last, input logic [127:0] data);
        @(negedge core_clk);
        fill_valid = 1'b1;
        fill_data  = data;
        fill_last  = last;
        do begin
            @(posedge core_clk);
        end while (!fill_ready);
        @(negedge core_clk);
        fill_valid = 1'b0;
    endtask

    // One leaf with the given Gaussian count, all other fields zero
    task automatic send_leaf_chunk(input int tag, input int gausses);
        logic [127:0] header;
        logic [127:0] node;
        int           region_beats;
        header = '0;
        header[9:0]   = 10'd1;
        header[25:16] = 10'(gausses);
        header[38:32] = 7'(tag);
        node = '0;
        node[126:120] = 7'(gausses);
        region_beats = (160 * gausses + 127) / 128;
        send_beat(1'b0, header);
        send_beat(region_beats == 0, node);
        for (int k = 0; k < region_beats; k++) begin
            send_beat(k == region_beats - 1, {96'd0, 32'(k)});
        end
    endtask

    // Splat port
    int splats = 0;
    int splat_tags [$];

    always @(posedge core_clk) begin
        if (splat_valid && splat_ready) begin
            splats++;
            splat_tags.push_back(int'(splat_data[15:9]));
        end
    end

    task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string name);
        logic [31:0] data;
        axi_read(addr, data);
        if (data !== value) begin
            fail($sformatf("%s reads %h, expected %h", name, data, value));
        end
    endtask

    task automatic wait_splats(input int count);
        int cycles = 0;
        while (splats < count && cycles < 3000) begin
            @(posedge core_clk);
            cycles++;
        end
        if (splats < count) begin
            fail($sformatf("%0d splats after %0d cycles, expected %0d", splats, cycles, count));
        end
    endtask

    initial begin
        // Both resets: every ready and valid output low
        repeat (3) @(posedge core_clk);
        #0.1;
        if (fill_ready || splat_valid || s_axi_awready || s_axi_wready || s_axi_arready
            || s_axi_bvalid || s_axi_rvalid || irq) begin
            fail("a ready or valid output is high in reset");
        end
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n  = 1'b1;
        splat_ready = 1'b1;
        repeat (4) @(posedge core_clk);
        if (!fill_ready) begin
            fail("fill_ready low after reset");
        end
        if (scan_out !== 8'd0) begin
            fail("scan_out not tied low");
        end

        // Commit the reset configuration, then two leaf chunks
        axi_write(12'h000, 32'd1);
        send_leaf_chunk(5, 1);
        send_leaf_chunk(6, 5);
        wait_splats(6);
        repeat (50) @(posedge core_clk);
        expect_register(12'h110, 32'd2, "CHUNKS_DONE");
        expect_register(12'h10C, 32'd6, "SPLATS_SENT");
        expect_register(12'h100, 32'd2, "NODES_TESTED");
        expect_register(12'h108, 32'd2, "NODES_EMITTED");

        // A header with no nodes aborts at the fill
        send_beat(1'b1, 128'd0);
        repeat (50) @(posedge core_clk);
        expect_register(12'h110, 32'd3, "CHUNKS_DONE");
        expect_register(12'h004, 32'h0000_0009, "STATUS");

        // Core reset alone in the middle of a chunk
        send_beat(1'b0, {89'd0, 7'd7, 6'd0, 10'd9, 6'd0, 10'd1});
        send_beat(1'b0, {1'b0, 7'd9, 120'd0});
        send_beat(1'b0, 128'd0);
        // The synchronizer asserts the core reset on the second edge after the pin falls
        @(negedge core_clk);
        fill_valid = 1'b1;
        core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        #0.1;
        if (fill_ready || splat_valid) begin
            fail("fill_ready or splat_valid high while the core reset takes hold");
        end
        fill_valid = 1'b0;
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        axi_write(12'h000, 32'd1);
        splats = 0;
        send_leaf_chunk(8, 3);
        wait_splats(3);
        repeat (50) @(posedge core_clk);
        expect_register(12'h110, 32'd1, "CHUNKS_DONE after core reset");
        for (int k = 0; k < splat_tags.size(); k++) begin
            if (splat_tags[k] != 5 && splat_tags[k] != 6 && splat_tags[k] != 8) begin
                fail($sformatf("splat with tag %0d", splat_tags[k]));
            end
        end

        $display("top_tb: %0d splats, %0d errors", splat_tags.size(), errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #60000;
        $display("top_tb: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
