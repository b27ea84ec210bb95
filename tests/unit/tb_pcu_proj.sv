// Unit testbench of pcu_proj: Gaussians in, splats compared bit for bit with the model's, under random offers and stalls.
// With WITH_OUT set, pcu_out takes the results and raises out_stall, and the splats are taken at its port.

module tb_pcu_proj;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int MAC_COUNT = 8;
    parameter int WITH_OUT = 0;

    localparam int MAX_LINES = 4096;

    logic         clk;
    logic         rst;
    logic         g_valid;
    logic         g_ready;
    logic [1:0]   g_ctx;
    logic [6:0]   g_tag;
    logic [8:0]   g_index;
    logic [65:0]  g_center;
    logic [159:0] g_record;
    logic [511:0] cfg_matrix;
    logic [15:0]  cfg_viewport;
    logic         p_valid;
    logic [1:0]   p_ctx;
    logic [191:0] p_splat;
    logic         out_stall;
    logic         stall_draw;
    logic         splat_valid;
    logic         splat_ready;
    logic [191:0] splat_data;
    logic         take;
    logic [191:0] taken_splat;

    // Line: expected splat, four zero bits, then ctx, tag, index, center and record from bit 0
    logic [439:0] lines [MAX_LINES];
    logic [527:0] settings [1];

    pcu_proj #(
        .MAC_COUNT (MAC_COUNT)
    ) u_dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .g_valid      (g_valid),
        .g_ready      (g_ready),
        .g_ctx        (g_ctx),
        .g_tag        (g_tag),
        .g_index      (g_index),
        .g_center     (g_center),
        .g_record     (g_record),
        .cfg_matrix   (cfg_matrix),
        .cfg_viewport (cfg_viewport),
        .p_valid      (p_valid),
        .p_ctx        (p_ctx),
        .p_splat      (p_splat),
        .out_stall    (out_stall)
    );

    // The random draw stalls the pipeline directly, or refuses the port of pcu_out
    if (WITH_OUT != 0) begin : g_out
        pcu_out u_out (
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
            .sent        (),
            .sent_ctx    (),
            .cnt_splat   ()
        );

        assign splat_ready = !stall_draw;
        assign take = splat_valid && splat_ready;
        assign taken_splat = splat_data;
    end else begin : g_direct
        assign out_stall = stall_draw;
        assign splat_valid = 1'b0;
        assign splat_ready = 1'b0;
        assign splat_data = '0;
        assign take = p_valid;
        assign taken_splat = p_splat;
    end

    initial begin
        clk = 1'b0;
        forever #0.625 clk = ~clk;
    end

    // Random numbers that both simulators draw alike
    logic [31:0] random_state;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    int count;
    int offered;
    int accepted;
    int dropped;
    int received;
    int errors;
    int cycle;
    int first_accept;
    int first_output;
    int last_accept;
    int accepts_in_run;
    int queue [$];

    // Monitor: accepted Gaussians in order, splats compared in the same order. A reset drops
    // every Gaussian in flight, and none of them may come out afterwards.
    always @(posedge clk) begin
        if (rst) begin
            dropped <= dropped + queue.size();
            queue.delete();
        end else begin
            cycle <= cycle + 1;
            if (g_valid && g_ready) begin
                queue.push_back(accepted);
                if (accepted == 0) begin
                    first_accept <= cycle;
                end
                last_accept <= cycle;
                accepted <= accepted + 1;
            end
            if (p_valid && out_stall) begin
                errors <= errors + 1;
                $display("p_valid while out_stall at cycle %0d", cycle);
            end
            if (take) begin
                if (queue.size() == 0) begin
                    errors <= errors + 1;
                    $display("splat without a Gaussian at cycle %0d", cycle);
                end else begin
                    int expected_line;
                    logic [191:0] expected;
                    expected_line = queue.pop_front();
                    expected = lines[expected_line][439:248];
                    if (received == 0) begin
                        first_output <= cycle;
                    end
                    if (taken_splat !== expected || (WITH_OUT == 0 && p_ctx !== lines[expected_line][1:0])) begin
                        errors <= errors + 1;
                        if (errors < 20) begin
                            $display("splat mismatch on line %0d: ctx %h splat %h, expected ctx %h splat %h",
                                     expected_line, p_ctx, taken_splat, lines[expected_line][1:0], expected);
                        end
                    end
                end
                received <= received + 1;
            end
        end
    end

    initial begin
        string vector_path;
        string settings_path;
        int    seed;
        int    offer_percent;
        int    stall_percent;
        int    index;
        int    limit;
        int    reset_at;

        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "build/unit/proj/proj_street.vec.hex";
        end
        if (!$value$plusargs("cfg=%s", settings_path)) begin
            settings_path = "build/unit/proj/proj_street.cfg.hex";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("offer=%d", offer_percent)) begin
            offer_percent = 80;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 30;
        end
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = -1;
        end

        for (int i = 0; i < MAX_LINES; i++) begin
            lines[i] = '1;
        end
        settings[0] = '1;
        $readmemh(vector_path, lines);
        $readmemh(settings_path, settings);
        count = 0;
        while (count < MAX_LINES && lines[count] != '1) begin
            count++;
        end
        if (count == 0 || settings[0] == '1) begin
            $fatal(1, "no vectors read from %s and %s", vector_path, settings_path);
        end

        random_state = 32'h9E37_79B9 ^ 32'(seed);
        cfg_matrix = settings[0][511:0];
        cfg_viewport = settings[0][527:512];
        rst = 1'b1;
        g_valid = 1'b0;
        g_ctx = '0;
        g_tag = '0;
        g_index = '0;
        g_center = '0;
        g_record = '0;
        stall_draw = 1'b0;
        offered = 0;
        accepted = 0;
        dropped = 0;
        received = 0;
        errors = 0;
        cycle = 0;
        repeat (4) @(posedge clk);
        #0.1;
        rst = 1'b0;

        // Inputs change just after each edge, as flop outputs do
        index = 0;
        limit = 64 * count + 2000;
        while ((received + dropped < accepted || index < count) && cycle < limit) begin
            @(posedge clk);
            #0.1;
            if (g_valid && accepted > index - 1) begin
                g_valid = 1'b0;
            end
            random_state = next_random(random_state);
            if (!g_valid && index < count && random_state % 100 < offer_percent) begin
                g_valid = 1'b1;
                {g_record, g_center, g_index, g_tag, g_ctx} = lines[index][243:0];
                index++;
                offered++;
            end
            random_state = next_random(random_state);
            stall_draw = (random_state % 100 < stall_percent);

            // Reset in mid-stream, three cycles long, with the offered Gaussian taken back
            if (cycle == reset_at) begin
                rst = 1'b1;
                if (g_valid) begin
                    g_valid = 1'b0;
                    index--;
                    offered--;
                end
                repeat (3) @(posedge clk);
                #0.1;
                rst = 1'b0;
            end
        end

        // Nothing more may come out
        stall_draw = 1'b0;
        repeat (400) @(posedge clk);

        $display("proj: MAC_COUNT %0d%s, %0d Gaussians from %s, %0d splats, %0d dropped by reset, %0d mismatches",
                 MAC_COUNT, (WITH_OUT != 0) ? " through pcu_out" : "", count, vector_path, received, dropped, errors);
        $display("proj: first splat %0d cycles after its Gaussian, %0d cycles per Gaussian on average",
                 first_output - first_accept, (last_accept - first_accept) / ((accepted > 1) ? accepted - 1 : 1));
        if (errors != 0 || received + dropped != accepted || accepted < count || (reset_at < 0 && dropped != 0)) begin
            $fatal(1, "proj failed");
        end
        $finish;
    end

endmodule
