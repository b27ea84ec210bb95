// Reset synchronizer: asynchronous assertion, release on the second clock edge

module pcu_rst_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic meta;
    logic sync;

    // The only flops of the design with an asynchronous reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b1;
            sync <= 1'b1;
        end else begin
            meta <= 1'b0;
            sync <= meta;
        end
    end

    assign rst = sync;

endmodule
