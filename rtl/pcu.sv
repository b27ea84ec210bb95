// Gaussian projection and level-of-detail culling unit.
// Chunks arrive on the fill port and are written into the free half of four banks.
// Traversal walks each chunk with the node test, the Gaussian fetch reads the records of
// every emitted node, and the projection pipeline sends one splat per Gaussian. Every
// ready and valid output is gated by its domain's synchronized reset in the unit that
// owns the port flop.

module pcu #(
    parameter int MAC_COUNT = 6
) (
    input  logic         core_clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,

    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [127:0] fill_data,
    input  logic         fill_last,

    output logic         splat_valid,
    input  logic         splat_ready,
    output logic [191:0] splat_data,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int GAUSS_INTERVAL = (64 + MAC_COUNT - 1) / MAC_COUNT;

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // Resets
    logic core_rst;
    logic axi_rst;

    pcu_rst_sync u_core_rst_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (core_rst)
    );

    pcu_rst_sync u_axi_rst_sync (
        .clk   (axi_clk),
        .rst_n (axi_rst_n),
        .rst   (axi_rst)
    );

    // Fill to banks
    logic [3:0]   node_we;
    logic [7:0]   node_waddr;
    logic [127:0] node_wdata;
    logic [3:0]   gauss_we;
    logic [7:0]   gauss_waddr;
    logic [159:0] gauss_wdata;

    // Chunks and contexts
    logic         chunk_valid;
    logic         chunk_ready;
    logic [1:0]   chunk_ctx;
    logic         chunk_half;
    logic [39:0]  ctx_nodes;
    logic [39:0]  ctx_gausses;
    logic [27:0]  ctx_tag;
    logic [3:0]   ctx_half;
    logic [3:0]   ctx_live;
    logic [3:0]   ctx_aborted;
    logic         trav_done;
    logic [1:0]   trav_done_ctx;
    logic         trav_done_abort;

    // Node reads
    logic [3:0]   nrd_req;
    logic [31:0]  nrd_addr;
    logic [11:0]  nrd_tag;
    logic [3:0]   nrd_gnt;
    logic [3:0]   nrd_rvalid;
    logic [11:0]  nrd_rtag;
    logic [511:0] nrd_rdata;

    // Gaussian reads
    logic [3:0]   grd_req;
    logic [31:0]  grd_addr;
    logic [3:0]   grd_gnt;
    logic [3:0]   grd_rvalid;
    logic [639:0] grd_rdata;

    // Reorder buffer and node test
    logic         rob_alloc;
    logic [2:0]   rob_alloc_tag;
    logic [15:0]  rob_alloc_meta;
    logic         rob_free;
    logic [2:0]   rob_tail;
    logic         rn_valid;
    logic         rn_ready;
    logic [127:0] rn_data;
    logic [15:0]  rn_meta;
    logic         dec_valid;
    logic [1:0]   dec_ctx;
    logic [1:0]   dec_kind;
    logic [8:0]   dec_first;
    logic [3:0]   dec_count;
    logic [3:0]   dec_level;
    logic         dec_drop;

    // Emitted ranges and Gaussians
    logic         emit_valid;
    logic [1:0]   emit_ctx;
    logic         emit_half;
    logic [8:0]   emit_first;
    logic [6:0]   emit_count;
    logic [65:0]  emit_center;
    logic [3:0]   gq_free;
    logic [3:0]   gq_ctx_busy;
    logic         g_valid;
    logic         g_ready;
    logic [1:0]   g_ctx;
    logic [6:0]   g_tag;
    logic [8:0]   g_index;
    logic [65:0]  g_center;
    logic [159:0] g_record;
    logic         g_issued;
    logic [1:0]   g_issued_ctx;

    // Projection and output
    logic         p_valid;
    logic [1:0]   p_ctx;
    logic [191:0] p_splat;
    logic         out_stall;
    logic         sent;
    logic [1:0]   sent_ctx;

    // Registers, events and counters
    logic         cnt_tested;
    logic         cnt_culled;
    logic         cnt_emitted;
    logic         cnt_splat;
    logic         ev_done;
    logic         ev_error;
    logic         abort_set;
    logic         busy;
    logic         cfg_take;
    logic         cfg_pending;
    logic         cfg_valid;
    logic [511:0] cfg_matrix;
    logic [159:0] cfg_row_ab;
    logic [79:0]  cfg_row_c;
    logic [119:0] cfg_row_d;
    logic [31:0]  cfg_near;
    logic [31:0]  cfg_far;
    logic [31:0]  cfg_near_fx;
    logic [31:0]  cfg_far_fx;
    logic [23:0]  cfg_lod;
    logic [15:0]  cfg_viewport;

    pcu_regs u_regs (
        .axi_clk       (axi_clk),
        .axi_rst       (axi_rst),
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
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
        .cnt_tested    (cnt_tested),
        .cnt_culled    (cnt_culled),
        .cnt_emitted   (cnt_emitted),
        .cnt_splat     (cnt_splat),
        .ev_done       (ev_done),
        .ev_error      (ev_error),
        .abort_set     (abort_set),
        .busy          (busy),
        .cfg_take      (cfg_take),
        .cfg_pending   (cfg_pending),
        .cfg_valid     (cfg_valid),
        .cfg_matrix    (cfg_matrix),
        .cfg_row_ab    (cfg_row_ab),
        .cfg_row_c     (cfg_row_c),
        .cfg_row_d     (cfg_row_d),
        .cfg_near      (cfg_near),
        .cfg_far       (cfg_far),
        .cfg_near_fx   (cfg_near_fx),
        .cfg_far_fx    (cfg_far_fx),
        .cfg_lod       (cfg_lod),
        .cfg_viewport  (cfg_viewport)
    );

    pcu_fill u_fill (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_data       (fill_data),
        .fill_last       (fill_last),
        .node_we         (node_we),
        .node_waddr      (node_waddr),
        .node_wdata      (node_wdata),
        .gauss_we        (gauss_we),
        .gauss_waddr     (gauss_waddr),
        .gauss_wdata     (gauss_wdata),
        .chunk_valid     (chunk_valid),
        .chunk_ready     (chunk_ready),
        .chunk_ctx       (chunk_ctx),
        .chunk_half      (chunk_half),
        .ctx_nodes       (ctx_nodes),
        .ctx_gausses     (ctx_gausses),
        .ctx_tag         (ctx_tag),
        .ctx_half        (ctx_half),
        .ctx_live        (ctx_live),
        .trav_done       (trav_done),
        .trav_done_ctx   (trav_done_ctx),
        .trav_done_abort (trav_done_abort),
        .gq_ctx_busy     (gq_ctx_busy),
        .g_issued        (g_issued),
        .g_issued_ctx    (g_issued_ctx),
        .sent            (sent),
        .sent_ctx        (sent_ctx),
        .ev_done         (ev_done),
        .ev_error        (ev_error),
        .abort_set       (abort_set),
        .busy            (busy)
    );

    // Banks
    for (genvar b = 0; b < 4; b++) begin : u_bank
        pcu_bank u_bank (
            .clk         (core_clk),
            .rst         (core_rst),
            .scan_en     (scan_en),
            .node_we     (node_we[b]),
            .node_waddr  (node_waddr),
            .node_wdata  (node_wdata),
            .gauss_we    (gauss_we[b]),
            .gauss_waddr (gauss_waddr),
            .gauss_wdata (gauss_wdata),
            .nrd_req     (nrd_req[b]),
            .nrd_addr    (nrd_addr[8*b +: 8]),
            .nrd_tag     (nrd_tag[3*b +: 3]),
            .nrd_gnt     (nrd_gnt[b]),
            .nrd_rvalid  (nrd_rvalid[b]),
            .nrd_rtag    (nrd_rtag[3*b +: 3]),
            .nrd_rdata   (nrd_rdata[128*b +: 128]),
            .grd_req     (grd_req[b]),
            .grd_addr    (grd_addr[8*b +: 8]),
            .grd_gnt     (grd_gnt[b]),
            .grd_rvalid  (grd_rvalid[b]),
            .grd_rdata   (grd_rdata[160*b +: 160])
        );
    end

    pcu_trav u_trav (
        .clk             (core_clk),
        .rst             (core_rst),
        .chunk_valid     (chunk_valid),
        .chunk_ready     (chunk_ready),
        .chunk_ctx       (chunk_ctx),
        .chunk_half      (chunk_half),
        .ctx_live        (ctx_live),
        .ctx_nodes       (ctx_nodes),
        .cfg_valid       (cfg_valid),
        .cfg_pending     (cfg_pending),
        .cfg_take        (cfg_take),
        .trav_done       (trav_done),
        .trav_done_ctx   (trav_done_ctx),
        .trav_done_abort (trav_done_abort),
        .nrd_req         (nrd_req),
        .nrd_addr        (nrd_addr),
        .nrd_tag         (nrd_tag),
        .nrd_gnt         (nrd_gnt),
        .rob_alloc       (rob_alloc),
        .rob_alloc_tag   (rob_alloc_tag),
        .rob_alloc_meta  (rob_alloc_meta),
        .rob_free        (rob_free),
        .rob_tail        (rob_tail),
        .dec_valid       (dec_valid),
        .dec_ctx         (dec_ctx),
        .dec_kind        (dec_kind),
        .dec_first       (dec_first),
        .dec_count       (dec_count),
        .dec_level       (dec_level),
        .dec_drop        (dec_drop),
        .ctx_aborted     (ctx_aborted),
        .gq_free         (gq_free)
    );

    pcu_rob u_rob (
        .clk            (core_clk),
        .rst            (core_rst),
        .rob_alloc      (rob_alloc),
        .rob_alloc_tag  (rob_alloc_tag),
        .rob_alloc_meta (rob_alloc_meta),
        .rob_free       (rob_free),
        .rob_tail       (rob_tail),
        .nrd_rvalid     (nrd_rvalid),
        .nrd_rtag       (nrd_rtag),
        .nrd_rdata      (nrd_rdata),
        .rn_valid       (rn_valid),
        .rn_ready       (rn_ready),
        .rn_data        (rn_data),
        .rn_meta        (rn_meta)
    );

    pcu_ntest u_ntest (
        .clk         (core_clk),
        .rst         (core_rst),
        .rn_valid    (rn_valid),
        .rn_ready    (rn_ready),
        .rn_data     (rn_data),
        .rn_meta     (rn_meta),
        .ctx_nodes   (ctx_nodes),
        .ctx_gausses (ctx_gausses),
        .cfg_row_ab  (cfg_row_ab),
        .cfg_row_c   (cfg_row_c),
        .cfg_row_d   (cfg_row_d),
        .cfg_near_fx (cfg_near_fx),
        .cfg_far_fx  (cfg_far_fx),
        .cfg_lod     (cfg_lod),
        .ctx_aborted (ctx_aborted),
        .dec_valid   (dec_valid),
        .dec_ctx     (dec_ctx),
        .dec_kind    (dec_kind),
        .dec_first   (dec_first),
        .dec_count   (dec_count),
        .dec_level   (dec_level),
        .dec_drop    (dec_drop),
        .emit_valid  (emit_valid),
        .emit_ctx    (emit_ctx),
        .emit_half   (emit_half),
        .emit_first  (emit_first),
        .emit_count  (emit_count),
        .emit_center (emit_center),
        .cnt_tested  (cnt_tested),
        .cnt_culled  (cnt_culled),
        .cnt_emitted (cnt_emitted)
    );

    pcu_gfetch #(
        .GAUSS_INTERVAL (GAUSS_INTERVAL)
    ) u_gfetch (
        .clk          (core_clk),
        .rst          (core_rst),
        .emit_valid   (emit_valid),
        .emit_ctx     (emit_ctx),
        .emit_half    (emit_half),
        .emit_first   (emit_first),
        .emit_count   (emit_count),
        .emit_center  (emit_center),
        .gq_free      (gq_free),
        .grd_req      (grd_req),
        .grd_addr     (grd_addr),
        .grd_gnt      (grd_gnt),
        .grd_rvalid   (grd_rvalid),
        .grd_rdata    (grd_rdata),
        .ctx_tag      (ctx_tag),
        .g_valid      (g_valid),
        .g_ready      (g_ready),
        .g_ctx        (g_ctx),
        .g_tag        (g_tag),
        .g_index      (g_index),
        .g_center     (g_center),
        .g_record     (g_record),
        .g_issued     (g_issued),
        .g_issued_ctx (g_issued_ctx),
        .gq_ctx_busy  (gq_ctx_busy)
    );

    pcu_proj #(
        .MAC_COUNT (MAC_COUNT)
    ) u_proj (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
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

    pcu_out u_out (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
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

endmodule
