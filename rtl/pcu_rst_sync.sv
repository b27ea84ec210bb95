// Reset synchronizer: the pin is sampled on two flops, for assertion and release alike

module pcu_rst_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic meta;
    logic sync;

    // No asynchronous set, so the reset takes hold on the second edge after the pin
    // falls. The minimum reset length of 16 cycles covers that.
    always_ff @(posedge clk) begin
        meta <= rst_n;
        sync <= meta;
    end

    assign rst = ~sync;

endmodule
