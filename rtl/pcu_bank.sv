// One memory bank: node macro, Gaussian macros and their read data registers.
// A fill write always takes its macro's cycle, and a read request is granted only
// when no write goes to that macro. The macro pins are driven from the fill's write
// flops or the requester's flops through one 2:1 mux, and read data is registered
// here once and held until the next grant, because the macro output is not held.

module pcu_bank (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         node_we,
    input  logic [7:0]   node_waddr,
    input  logic [127:0] node_wdata,
    input  logic         gauss_we,
    input  logic [7:0]   gauss_waddr,
    input  logic [159:0] gauss_wdata,

    input  logic         nrd_req,
    input  logic [7:0]   nrd_addr,
    input  logic [2:0]   nrd_tag,
    output logic         nrd_gnt,
    output logic         nrd_rvalid,
    output logic [2:0]   nrd_rtag,
    output logic [127:0] nrd_rdata,

    input  logic         grd_req,
    input  logic [7:0]   grd_addr,
    output logic         grd_gnt,
    output logic         grd_rvalid,
    output logic [159:0] grd_rdata
);

    // Arbitration
    assign nrd_gnt = nrd_req & ~node_we;
    assign grd_gnt = grd_req & ~gauss_we;

    logic       node_ce;
    logic [7:0] node_addr;
    logic       gauss_ce;
    logic [7:0] gauss_addr;

    assign node_ce    = node_we | nrd_req;
    assign node_addr  = node_we ? node_waddr : nrd_addr;
    assign gauss_ce   = gauss_we | grd_req;
    assign gauss_addr = gauss_we ? gauss_waddr : grd_addr;

    // Macros
    logic [127:0] node_out;
    logic [127:0] gauss_lo_out;
    logic [31:0]  gauss_hi_out;

    pcu_sram_256x128 u_node (
        .clk   (clk),
        .ce    (node_ce),
        .we    (node_we),
        .addr  (node_addr),
        .wdata (node_wdata),
        .rdata (node_out)
    );

    pcu_sram_256x128 u_gauss_lo (
        .clk   (clk),
        .ce    (gauss_ce),
        .we    (gauss_we),
        .addr  (gauss_addr),
        .wdata (gauss_wdata[127:0]),
        .rdata (gauss_lo_out)
    );

    pcu_sram_256x32 u_gauss_hi (
        .clk   (clk),
        .ce    (gauss_ce),
        .we    (gauss_we),
        .addr  (gauss_addr),
        .wdata (gauss_wdata[159:128]),
        .rdata (gauss_hi_out)
    );

    // Read pipeline control
    logic       node_read;
    logic [2:0] node_read_tag;
    logic       gauss_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            node_read  <= 1'b0;
            nrd_rvalid <= 1'b0;
            gauss_read <= 1'b0;
            grd_rvalid <= 1'b0;
        end else begin
            node_read  <= nrd_gnt;
            nrd_rvalid <= node_read;
            gauss_read <= grd_gnt;
            grd_rvalid <= gauss_read;
        end
    end

    always_ff @(posedge clk) begin
        node_read_tag <= nrd_tag;
        nrd_rtag      <= node_read_tag;
    end

    // Read data registers
    logic node_data_clk;
    logic gauss_data_clk;

    pcu_icg u_node_data_icg (
        .clk     (clk),
        .en      (node_read),
        .test_en (scan_en),
        .gclk    (node_data_clk)
    );

    pcu_icg u_gauss_data_icg (
        .clk     (clk),
        .en      (gauss_read),
        .test_en (scan_en),
        .gclk    (gauss_data_clk)
    );

    always_ff @(posedge node_data_clk) begin
        nrd_rdata <= node_out;
    end

    always_ff @(posedge gauss_data_clk) begin
        grd_rdata <= {gauss_hi_out, gauss_lo_out};
    end

endmodule
