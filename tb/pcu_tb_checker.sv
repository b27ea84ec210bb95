// Handshake and reset rules at the ports of pcu
module pcu_tb_checker (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         fill_valid,
  input  logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_last,
  input  logic         splat_valid,
  input  logic         splat_ready,
  input  logic [191:0] splat_data,
  input  logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic [31:0]  s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         irq,
  input  logic         irq_must_be_low,
  output int           errors
);
  timeunit 1ns;
  timeprecision 1ps;

  int core_low_run;
  int axi_low_run;
  bit core_armed;
  bit axi_armed;
  bit core_low_1;
  bit core_low_2;
  bit axi_low_1;
  bit axi_low_2;
  bit axi_reset_before;

  bit splat_held;
  logic [191:0] splat_held_data;
  bit fill_held;
  logic [128:0] fill_held_beat;
  bit b_held;
  logic [1:0] b_held_resp;
  bit r_held;
  logic [33:0] r_held_data;
  bit aw_held;
  logic [11:0] aw_held_addr;
  bit w_held;
  logic [35:0] w_held_data;
  bit ar_held;
  logic [11:0] ar_held_addr;
  int writes_open;
  int reads_open;

  initial begin
    errors = 0;
    core_low_run = 0;
    axi_low_run = 0;
    core_armed = 0;
    axi_armed = 0;
    core_low_1 = 0;
    core_low_2 = 0;
    axi_low_1 = 0;
    axi_low_2 = 0;
    axi_reset_before = 0;
    splat_held = 0;
    fill_held = 0;
    b_held = 0;
    r_held = 0;
    aw_held = 0;
    w_held = 0;
    ar_held = 0;
    writes_open = 0;
    reads_open = 0;
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH FAIL %0t ps: %s", $time, text);
  endfunction

  // Core side. The reset takes hold at the second edge after its input falls, so ready and
  // valid outputs are judged low from the third edge until the second edge after it rises.
  always @(posedge core_clk) begin
    bit in_reset;
    bit reset_now;
    reset_now = core_rst_n !== 1'b1;
    in_reset = core_low_2;

    if (core_armed) begin

      if (in_reset && fill_ready !== 1'b0)
        report("fill_ready is not low while the core reset is in effect");
      if (in_reset && splat_valid !== 1'b0)
        report("splat_valid is not low while the core reset is in effect");
      if (!in_reset && $isunknown({fill_ready, splat_valid}))
        report("fill_ready or splat_valid is unknown after reset");
      if (!in_reset && splat_valid === 1'b1 && $isunknown(splat_data))
        report("splat_data is unknown while splat_valid is high");
      if (splat_held && !reset_now && !in_reset) begin
        if (splat_valid !== 1'b1)
          report("splat_valid fell before splat_ready took the record");
        else if (splat_data !== splat_held_data)
          report($sformatf("splat_data changed while waiting for splat_ready: %h -> %h", splat_held_data, splat_data));
      end
      if (fill_held && !reset_now && !in_reset) begin
        if (fill_valid !== 1'b1 || {fill_last, fill_data} !== fill_held_beat)
          report("testbench: fill beat withdrawn before fill_ready");
      end
    end

    splat_held <= core_armed && !in_reset && splat_valid === 1'b1 && splat_ready !== 1'b1;
    splat_held_data <= splat_data;
    fill_held <= core_armed && !in_reset && fill_valid === 1'b1 && fill_ready !== 1'b1;
    fill_held_beat <= {fill_last, fill_data};

    core_low_2 <= core_low_1;
    core_low_1 <= reset_now;
    core_low_run <= reset_now ? core_low_run + 1 : 0;
    if (reset_now && core_low_run >= 2)
      core_armed <= 1;
  end

  // AXI side
  always @(posedge axi_clk) begin
    bit in_reset;
    bit reset_now;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    reset_now = axi_rst_n !== 1'b1;
    in_reset = axi_low_2;
    aw_fire = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_fire = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b_fire = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    ar_fire = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r_fire = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (axi_armed) begin
      if (in_reset && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        report($sformatf("AXI ready or valid output not low while the AXI reset is in effect (awready %b wready %b arready %b bvalid %b rvalid %b)",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (in_reset && axi_reset_before && irq !== 1'b0)
        report("irq is not low while the AXI reset is in effect");
      if (!in_reset && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        report("AXI control output or irq unknown after reset");
      if (!in_reset && irq_must_be_low && irq !== 1'b0)
        report("irq rose where no event may raise it");
      if (!in_reset && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && aw_fire != w_fire)
        report("AW and W not accepted together");
      if (!in_reset && b_fire && $isunknown(s_axi_bresp))
        report("bresp unknown");
      if (!in_reset && r_fire && $isunknown({s_axi_rresp, s_axi_rdata}))
        report("rdata or rresp unknown");

      if (!reset_now && !in_reset) begin
        if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
          report("bvalid fell or bresp changed before bready");
        if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held_data))
          report("rvalid fell or rdata changed before rready");
        if (aw_held && (s_axi_awvalid !== 1'b1 || s_axi_awaddr !== aw_held_addr))
          report("testbench: AW withdrawn before awready");
        if (w_held && (s_axi_wvalid !== 1'b1 || {s_axi_wstrb, s_axi_wdata} !== w_held_data))
          report("testbench: W withdrawn before wready");
        if (ar_held && (s_axi_arvalid !== 1'b1 || s_axi_araddr !== ar_held_addr))
          report("testbench: AR withdrawn before arready");
      end

      // every write and every read gets exactly one response
      if (!in_reset) begin
        if (b_fire && writes_open == 0)
          report("write response without a write");
        if (r_fire && reads_open == 0)
          report("read response without a read");
        if (aw_fire && writes_open > 0)
          report("write accepted before the previous write's response");
        if (ar_fire && reads_open > 0)
          report("read accepted before the previous read's response");
      end
    end

    if (in_reset || !axi_armed) begin
      writes_open <= 0;
      reads_open <= 0;
    end else begin
      writes_open <= writes_open + (aw_fire ? 1 : 0) - (b_fire && writes_open > 0 ? 1 : 0);
      reads_open <= reads_open + (ar_fire ? 1 : 0) - (r_fire && reads_open > 0 ? 1 : 0);
    end

    b_held <= axi_armed && !in_reset && s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    b_held_resp <= s_axi_bresp;
    r_held <= axi_armed && !in_reset && s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    r_held_data <= {s_axi_rresp, s_axi_rdata};
    aw_held <= axi_armed && !in_reset && s_axi_awvalid === 1'b1 && s_axi_awready !== 1'b1;
    aw_held_addr <= s_axi_awaddr;
    w_held <= axi_armed && !in_reset && s_axi_wvalid === 1'b1 && s_axi_wready !== 1'b1;
    w_held_data <= {s_axi_wstrb, s_axi_wdata};
    ar_held <= axi_armed && !in_reset && s_axi_arvalid === 1'b1 && s_axi_arready !== 1'b1;
    ar_held_addr <= s_axi_araddr;

    axi_reset_before <= in_reset;
    axi_low_2 <= axi_low_1;
    axi_low_1 <= reset_now;
    axi_low_run <= reset_now ? axi_low_run + 1 : 0;
    if (reset_now && axi_low_run >= 2)
      axi_armed <= 1;
  end

endmodule
