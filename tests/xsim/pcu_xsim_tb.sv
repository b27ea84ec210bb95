// Control outputs of pcu after both resets, from an all-unknown start

`timescale 1ns/1ps

module pcu_xsim_tb;

    // Both resets for their minimum length, then a while in operation
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES   = 32;

    logic         core_clk = 1'b0;
    logic         axi_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         axi_rst_n = 1'b0;

    logic         fill_ready;
    logic         splat_valid;
    logic [191:0] splat_data;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic         s_axi_bvalid;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arready;
    logic         s_axi_rvalid;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         irq;
    logic [7:0]   scan_out;

    pcu dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .fill_valid    (1'b0),
        .fill_ready    (fill_ready),
        .fill_data     (128'd0),
        .fill_last     (1'b0),
        .splat_valid   (splat_valid),
        .splat_ready   (1'b1),
        .splat_data    (splat_data),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Clocks
    // axi_clk rises with every other core_clk rising edge, as the divider outside does.
    always #0.625 core_clk = ~core_clk;

    initial begin
        #0.625;
        forever begin
            axi_clk = 1'b1;
            #1.25;
            axi_clk = 1'b0;
            #1.25;
        end
    end

    // Control outputs, in a fixed order
    localparam int OUTPUTS = 8;
    localparam string NAMES [OUTPUTS] = '{"fill_ready", "splat_valid", "s_axi_awready", "s_axi_wready",
                                          "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq"};
    logic [OUTPUTS-1:0] controls;
    assign controls = {irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid,
                       s_axi_wready, s_axi_awready, splat_valid, fill_ready};

    int unknown_cycles [OUTPUTS];
    int first_unknown [OUTPUTS];
    int failures = 0;

    function automatic int count_unknown(input logic [191:0] value);
        int count = 0;
        for (int i = 0; i < 192; i++)
            count += $isunknown(value[i]);
        return count;
    endfunction

    task automatic sample(input int cycle);
        for (int i = 0; i < OUTPUTS; i++) begin
            if ($isunknown(controls[i])) begin
                if (unknown_cycles[i] == 0)
                    first_unknown[i] = cycle;
                unknown_cycles[i]++;
            end
        end
    endtask

    // Sequence
    // Outputs are sampled at falling core_clk edges, away from every edge that moves them.
    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            unknown_cycles[i] = 0;
            first_unknown[i] = -1;
        end

        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        $display("XSIM reset held for %0d core_clk cycles, outputs at its end: controls %b scan_out %b",
                 RESET_CYCLES, controls, scan_out);
        $display("XSIM unknown data bits at the end of reset: splat_data %0d, s_axi_rdata %0d",
                 count_unknown(splat_data), count_unknown(s_axi_rdata));
        sample(0);

        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge core_clk);
            sample(cycle);
        end

        // Report
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_cycles[i] == 0) begin
                $display("XSIM known   %s value %b", NAMES[i], controls[i]);
            end else begin
                $display("XSIM UNKNOWN %s in %0d of %0d samples, first at cycle %0d after the reset length",
                         NAMES[i], unknown_cycles[i], RUN_CYCLES + 1, first_unknown[i]);
                failures++;
            end
        end
        $display("XSIM scan_out %b (not judged)", scan_out);

        if (failures == 0) begin
            $display("XSIM PASS: %0d control outputs known for %0d core_clk cycles after both resets",
                     OUTPUTS, RUN_CYCLES + 1);
        end else begin
            $error("XSIM FAIL: %0d control outputs unknown after both resets", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1000;
        $error("XSIM FAIL: watchdog");
        $finish;
    end

endmodule
