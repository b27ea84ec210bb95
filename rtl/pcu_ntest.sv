// Node test: range checks, the sphere against four side planes and the near and far
// depths, and the projected error against LOD_SCALE, all in exact fixed point. Five
// plane lanes and one error lane take three cycles per node (x, y, z terms, and the
// three bytes of LOD_SCALE), which matches the pop interval. The compare cycle that
// follows registers the outcome, and the decision cycle after it only combines that
// outcome with the chunk's abort state, so the push into the stack stays short.

module pcu_ntest (
    input  logic         clk,
    input  logic         rst,

    input  logic         rn_valid,
    output logic         rn_ready,
    input  logic [127:0] rn_data,
    input  logic [15:0]  rn_meta,

    input  logic [39:0]  ctx_nodes,
    input  logic [39:0]  ctx_gausses,

    input  logic [159:0] cfg_row_ab,
    input  logic [79:0]  cfg_row_c,
    input  logic [119:0] cfg_row_d,
    input  logic [31:0]  cfg_near_fx,
    input  logic [31:0]  cfg_far_fx,
    input  logic [23:0]  cfg_lod,

    input  logic [3:0]   ctx_aborted,

    output logic         dec_valid,
    output logic [1:0]   dec_ctx,
    output logic [1:0]   dec_kind,
    output logic [8:0]   dec_first,
    output logic [3:0]   dec_count,
    output logic [3:0]   dec_level,
    output logic         dec_drop,

    output logic         emit_valid,
    output logic [1:0]   emit_ctx,
    output logic         emit_half,
    output logic [8:0]   emit_first,
    output logic [6:0]   emit_count,
    output logic [65:0]  emit_center,

    output logic         cnt_tested,
    output logic         cnt_culled,
    output logic         cnt_emitted
);

    localparam logic [1:0] KIND_CULL    = 2'd0;
    localparam logic [1:0] KIND_EMIT    = 2'd1;
    localparam logic [1:0] KIND_DESCEND = 2'd2;
    localparam logic [1:0] KIND_ABORT   = 2'd3;

    // FP16 magnitude to unsigned Q14.8, truncated, saturating at 2^14
    function automatic logic [21:0] fp16_to_fixed(input logic [14:0] magnitude);
        if (magnitude[14:10] == 5'd0) begin
            return 22'd0;
        end else if (magnitude[14:10] >= 5'd29) begin
            return 22'h3fffff;
        end else begin
            return {1'b1, magnitude[9:0], 11'd0} >> (5'd28 - magnitude[14:10]);
        end
    endfunction

    // Record fields
    logic [1:0]  in_ctx;
    logic [8:0]  in_index;
    logic [9:0]  in_nodes;
    logic [9:0]  in_gausses;
    logic [8:0]  in_child_first;
    logic [3:0]  in_child_count;
    logic [8:0]  in_gauss_first;
    logic [6:0]  in_gauss_count;
    logic        in_children_ok;
    logic        in_gausses_ok;

    assign in_ctx         = rn_meta[15:14];
    assign in_index       = rn_meta[12:4];
    assign in_nodes       = ctx_nodes[10*in_ctx +: 10];
    assign in_gausses     = ctx_gausses[10*in_ctx +: 10];
    assign in_child_first = rn_data[106:98];
    assign in_child_count = rn_data[110:107];
    assign in_gauss_first = rn_data[119:111];
    assign in_gauss_count = rn_data[126:120];

    // Range checks
    assign in_children_ok = (in_child_count == 4'd0)
                          | ((in_child_first > in_index)
                             & (10'(in_child_first) + 10'(in_child_count) <= in_nodes));
    assign in_gausses_ok  = (in_gauss_count == 7'd0)
                          | (10'(in_gauss_first) + 10'(in_gauss_count) <= in_gausses);

    // Multiply stage, three cycles per node
    logic        mac_valid;
    logic [1:0]  mac_phase;
    logic        mac_last;
    logic        take;

    assign mac_last = mac_valid & (mac_phase == 2'd2);
    assign rn_ready = ~mac_valid | mac_last;
    assign take     = rn_valid & rn_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            mac_valid <= 1'b0;
            mac_phase <= 2'd0;
        end else if (take) begin
            mac_valid <= 1'b1;
            mac_phase <= 2'd0;
        end else if (mac_last) begin
            mac_valid <= 1'b0;
        end else if (mac_valid) begin
            mac_phase <= mac_phase + 2'd1;
        end
    end

    logic [65:0] mac_center;
    logic [21:0] mac_radius;
    logic [21:0] mac_error;
    logic        mac_legal;
    logic [1:0]  mac_ctx;
    logic        mac_half;
    logic [3:0]  mac_level;
    logic [8:0]  mac_child_first;
    logic [3:0]  mac_child_count;
    logic [8:0]  mac_gauss_first;
    logic [6:0]  mac_gauss_count;

    always_ff @(posedge clk) begin
        if (take) begin
            mac_center      <= rn_data[65:0];
            mac_radius      <= fp16_to_fixed(rn_data[80:66]);
            mac_error       <= fp16_to_fixed(rn_data[96:82]);
            mac_legal       <= in_children_ok & in_gausses_ok;
            mac_ctx         <= in_ctx;
            mac_half        <= rn_meta[13];
            mac_level       <= rn_meta[3:0];
            mac_child_first <= in_child_first;
            mac_child_count <= in_child_count;
            mac_gauss_first <= in_gauss_first;
            mac_gauss_count <= in_gauss_count;
        end
    end

    // Lane operands for the coming phase, registered so that the multipliers start
    // from flops
    logic signed [21:0] coord;
    logic signed [15:0] coef [5];
    logic [7:0]         lod_byte;

    always_ff @(posedge clk) begin
        if (take) begin
            coord <= rn_data[21:0];
        end else if (mac_phase == 2'd0) begin
            coord <= mac_center[43:22];
        end else begin
            coord <= mac_center[65:44];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 5; k++) begin
            if (take) begin
                coef[k] <= cfg_row_ab[32*k +: 16];
            end else if (mac_phase == 2'd0) begin
                coef[k] <= cfg_row_ab[32*k+16 +: 16];
            end else begin
                coef[k] <= cfg_row_c[16*k +: 16];
            end
        end
        if (take) begin
            lod_byte <= cfg_lod[7:0];
        end else if (mac_phase == 2'd0) begin
            lod_byte <= cfg_lod[15:8];
        end else begin
            lod_byte <= cfg_lod[23:16];
        end
    end

    // Plane lanes: rows 0..3 are the side planes, row 4 the view depth. The offset d
    // goes in first, scaled by 2^14, so the final shift gives floor(sum / 2^14) + d.
    logic signed [39:0] addend    [5];
    logic signed [37:0] product   [5];
    logic signed [39:0] plane_sum [5];

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            if (mac_phase == 2'd0) begin
                addend[k] = 40'($signed({cfg_row_d[24*k +: 24], 14'd0}));
            end else begin
                addend[k] = plane_sum[k];
            end
            product[k] = coef[k] * coord;
        end
    end

    always_ff @(posedge clk) begin
        if (mac_valid) begin
            for (int k = 0; k < 5; k++) begin
                plane_sum[k] <= addend[k] + 40'(product[k]);
            end
        end
    end

    // Error lane: error times LOD_SCALE, low byte first. The low byte of each partial
    // sum is final once formed, so the running sum stays 30 bits wide.
    logic [29:0] error_high;
    logic [15:0] error_low;
    logic [30:0] error_partial;
    logic [45:0] error_scaled;

    assign error_partial = 31'(mac_phase == 2'd0 ? 30'd0 : error_high) + 31'(mac_error * lod_byte);
    assign error_scaled  = {error_high, error_low};

    always_ff @(posedge clk) begin
        if (mac_valid) begin
            if (mac_phase == 2'd2) begin
                error_high <= error_partial[29:0];
            end else begin
                error_high <= 30'(error_partial[30:8]);
            end
            if (mac_phase == 2'd0) begin
                error_low[7:0] <= error_partial[7:0];
            end
            if (mac_phase == 2'd1) begin
                error_low[15:8] <= error_partial[7:0];
            end
        end
    end

    // Node fields held through the compare and decision cycles
    logic        cmp_valid;
    logic [65:0] node_center;
    logic [21:0] node_radius;
    logic        node_legal;
    logic [1:0]  node_ctx;
    logic        node_half;
    logic [3:0]  node_level;
    logic [8:0]  node_child_first;
    logic [3:0]  node_child_count;
    logic [8:0]  node_gauss_first;
    logic [6:0]  node_gauss_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            cmp_valid <= 1'b0;
        end else begin
            cmp_valid <= mac_last;
        end
    end

    always_ff @(posedge clk) begin
        if (mac_last) begin
            node_center      <= mac_center;
            node_radius      <= mac_radius;
            node_legal       <= mac_legal;
            node_ctx         <= mac_ctx;
            node_half        <= mac_half;
            node_level       <= mac_level;
            node_child_first <= mac_child_first;
            node_child_count <= mac_child_count;
            node_gauss_first <= mac_gauss_first;
            node_gauss_count <= mac_gauss_count;
        end
    end

    // Compares
    logic signed [25:0] distance [4];
    logic signed [26:0] radius_side;
    logic signed [33:0] depth_wide;
    logic signed [33:0] radius_wide;
    logic signed [33:0] near_wide;
    logic signed [33:0] far_wide;
    logic signed [47:0] depth_scaled;
    logic signed [47:0] error_wide;
    logic               outside;
    logic               fine_enough;
    logic               leaf;

    assign radius_side  = 27'(node_radius);
    assign depth_wide   = 34'($signed(plane_sum[4][39:14]));
    assign radius_wide  = 34'(node_radius);
    assign near_wide    = 34'($signed(cfg_near_fx));
    assign far_wide     = 34'($signed(cfg_far_fx));
    assign depth_scaled = 48'($signed(plane_sum[4][39:14])) <<< 12;
    assign error_wide   = 48'(error_scaled);

    always_comb begin
        outside = (depth_wide + radius_wide < near_wide) | (depth_wide - radius_wide > far_wide);
        for (int k = 0; k < 4; k++) begin
            distance[k] = plane_sum[k][39:14];
            outside = outside | (27'(distance[k]) < -radius_side);
        end
    end

    assign fine_enough = error_wide <= depth_scaled;
    assign leaf        = node_child_count == 4'd0;

    // Outcome, registered one cycle ahead of the push
    logic outcome_valid;
    logic wants_cull;
    logic wants_emit;
    logic wants_descend;
    logic wants_abort;

    always_ff @(posedge clk) begin
        if (rst) begin
            outcome_valid <= 1'b0;
        end else begin
            outcome_valid <= cmp_valid;
        end
    end

    logic refine;

    assign refine = node_legal & ~outside & ~leaf & ~fine_enough;

    always_ff @(posedge clk) begin
        if (cmp_valid) begin
            wants_cull    <= node_legal & outside;
            wants_emit    <= node_legal & ~outside & (leaf | fine_enough);
            wants_descend <= refine & (node_level != 4'd15);
            wants_abort   <= ~node_legal | (refine & (node_level == 4'd15));
        end
    end

    // Decision. Nodes of a chunk that has aborted are dropped uncounted.
    logic drop;
    logic emit;
    logic descend;
    logic abort;
    logic cull;

    assign drop    = ctx_aborted[node_ctx];
    assign cull    = wants_cull & ~drop;
    assign emit    = wants_emit & ~drop;
    assign descend = wants_descend & ~drop;
    assign abort   = wants_abort & ~drop;

    assign dec_valid = outcome_valid;
    assign dec_ctx   = node_ctx;
    assign dec_drop  = drop;
    assign dec_first = node_child_first;
    assign dec_count = node_child_count;
    assign dec_level = node_level + 4'd1;

    always_comb begin
        if (abort) begin
            dec_kind = KIND_ABORT;
        end else if (descend) begin
            dec_kind = KIND_DESCEND;
        end else if (emit) begin
            dec_kind = KIND_EMIT;
        end else begin
            dec_kind = KIND_CULL;
        end
    end

    assign emit_valid  = outcome_valid & emit & (node_gauss_count != 7'd0);
    assign emit_ctx    = node_ctx;
    assign emit_half   = node_half;
    assign emit_first  = node_gauss_first;
    assign emit_count  = node_gauss_count;
    assign emit_center = node_center;

    // Counters; a node that fails its range check is not tested
    assign cnt_tested  = outcome_valid & ~drop & node_legal;
    assign cnt_culled  = outcome_valid & cull;
    assign cnt_emitted = outcome_valid & emit;

    // Checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!outcome_valid || $countones({wants_cull, wants_emit, wants_descend, wants_abort}) == 1)
                else $error("node outcome not one-hot");
            assert (!(take & mac_valid & ~mac_last))
                else $error("node taken while the lanes are busy");
        end
    end

endmodule
