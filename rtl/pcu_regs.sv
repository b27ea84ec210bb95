// The register file holds the AXI4-Lite slave, the shadow configuration, the interrupt and
// the core counters, and the core's active copy of the configuration. The host commits the
// shadow set with CTRL.COMMIT, a four-phase request level, and traversal copies it with a
// cfg_take pulse; cfg_valid rises two cycles later, once NEAR and FAR are in fixed point.
// Core events are stretched to two core cycles so that an axi_clk edge always sees them,
// and the one clear going the other way is a pulse of one axi_clk cycle.

module pcu_regs (
  input  logic         axi_clk,
  input  logic         axi_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // AXI4-Lite slave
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

  // core events and counts
  input  logic         cnt_tested,
  input  logic         cnt_culled,
  input  logic         cnt_emitted,
  input  logic         cnt_splat,
  input  logic         ev_done,
  input  logic         ev_error,
  input  logic         abort_set,
  input  logic         busy,

  // configuration handshake with traversal
  input  logic         cfg_take,
  output logic         cfg_pending,
  output logic         cfg_valid,

  // active copy
  output logic [511:0] cfg_matrix,
  output logic [159:0] cfg_row_ab,
  output logic [79:0]  cfg_row_c,
  output logic [119:0] cfg_row_d,
  output logic [31:0]  cfg_near,
  output logic [31:0]  cfg_far,
  output logic [31:0]  cfg_near_fx,
  output logic [31:0]  cfg_far_fx,
  output logic [23:0]  cfg_lod,
  output logic [15:0]  cfg_viewport
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_COUNTERS = 10'h040;

  // Shadow words in address order: VIEWPORT, NEAR, FAR, LOD_SCALE, MATRIX0 to MATRIX15,
  // then ROWk_AB, ROWk_C, ROWk_D for k = 0 to 4.
  localparam int SHADOW_WORDS = 35;
  localparam int MATRIX_FIRST = 4;
  localparam int ROW_FIRST = 20;

  // STATUS bits from bit 3 up are sticky core flags cleared by writing 1.
  localparam int STICKY_COUNT = 1;
  localparam int STICKY_FIRST = 3;

  localparam int COUNTERS = 5;
  localparam int EVENTS = 2;

  function automatic logic [9:0] shadow_address(int index);
    if (index < MATRIX_FIRST) begin
      return 10'(index + 4);
    end
    return 10'(index + 12);
  endfunction

  function automatic int shadow_bytes(int index);
    if (index == 0) begin
      return 2;
    end
    if (index == 3) begin
      return 3;
    end
    if (index >= ROW_FIRST && (index - ROW_FIRST) % 3 == 1) begin
      return 2;
    end
    if (index >= ROW_FIRST && (index - ROW_FIRST) % 3 == 2) begin
      return 3;
    end
    return 4;
  endfunction

  // AXI domain

  logic                     core_rst_at_axi;

  logic                     write_ready;
  logic                     write_exec;
  logic [9:0]               write_word;
  logic [31:0]              write_data;
  logic [3:0]               write_strb;
  logic [31:0]              write_bus;
  logic                     write_shadow_hit;
  logic                     shadow_write;
  logic                     commit_write;
  logic                     status_write;
  logic                     irq_enable_write;
  logic                     irq_status_write;
  logic                     write_error;
  logic                     b_error;
  logic                     b_full;
  logic                     b_valid;

  logic                     read_ready;
  logic                     read_exec;
  logic [9:0]               read_word;
  logic [31:0]              read_shadow;
  logic [31:0]              read_local;
  logic                     r_full;
  logic                     r_valid;

  logic [31:0]              shadow_word [SHADOW_WORDS];
  logic [SHADOW_WORDS-1:0]  shadow_hit;

  logic                     commit_req;
  logic                     commit_release;
  logic                     commit_locked;
  logic                     commit_taken;
  logic                     ack_at_axi;

  logic [EVENTS-1:0]        events_at_axi;
  logic [2:0]               irq_enable;
  logic [2:0]               irq_status;
  logic [2:0]               irq_set;
  logic [2:0]               irq_clear;
  logic                     irq_q;

  logic [STICKY_COUNT-1:0]  sticky_clear_pulse;

  // core domain

  logic                     axi_rst_at_core;
  logic                     req_at_core;
  logic                     commit_ack;
  logic                     take;
  logic                     take_first;
  logic                     take_second;
  logic                     active_scalar_clk;
  logic                     active_matrix_clk;
  logic                     active_row_clk;
  logic                     convert_first_clk;
  logic                     convert_second_clk;
  logic [511:0]             shadow_matrix;
  logic [159:0]             shadow_row_ab;
  logic [79:0]              shadow_row_c;
  logic [119:0]             shadow_row_d;

  logic [EVENTS-1:0]        event_pulse;
  logic [EVENTS-1:0]        event_prev;
  logic [EVENTS-1:0]        event_stretched;

  logic                     core_rst_delayed;
  logic [STICKY_COUNT-1:0]  sticky_set;
  logic [STICKY_COUNT-1:0]  sticky_clear_at_core;
  logic [STICKY_COUNT-1:0]  sticky_clear_prev;
  logic [STICKY_COUNT-1:0]  sticky;

  logic                     busy_q;
  logic [COUNTERS-1:0]      count_pulse;
  logic [COUNTERS-1:0]      count_q;
  logic [31:0]              counter [COUNTERS];

  logic                     unused_address_bits;

  // Each domain samples the other's synchronized reset once on its own clock.
  always_ff @(posedge axi_clk) begin
    core_rst_at_axi <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    axi_rst_at_core <= axi_rst;
  end

  // AXI write channel

  // AW and W are taken together. Ready rises the cycle after both valids are seen, so the
  // port inputs only feed flops, and a new write waits until the last one has left the
  // execute stage and the response buffer has a free entry.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !write_exec && !b_full;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_exec <= 1'b0;
    end else begin
      write_exec <= write_ready && s_axi_awvalid && s_axi_wvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      write_word <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // write decode
  assign write_shadow_hit = |shadow_hit;
  assign shadow_write = write_exec && !commit_locked;
  assign commit_write = write_exec && write_word == WORD_CTRL && write_strb[0] && write_data[0];
  assign status_write = write_exec && write_word == WORD_STATUS && write_strb[0];
  assign irq_enable_write = write_exec && write_word == WORD_IRQ_ENABLE && write_strb[0];
  assign irq_status_write = write_exec && write_word == WORD_IRQ_STATUS && write_strb[0];
  assign write_error = write_shadow_hit && commit_locked;

  pcu_axi_skid #(
    .WIDTH (1)
  ) u_b_buffer (
    .clk       (axi_clk),
    .rst       (axi_rst),
    .in_valid  (write_exec),
    .in_data   (write_error),
    .full      (b_full),
    .out_valid (b_valid),
    .out_data  (b_error),
    .out_ready (s_axi_bready)
  );

  // AXI read channel

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !read_exec && !r_full;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_exec <= 1'b0;
    end else begin
      read_exec <= read_ready && s_axi_arvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_ready) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  // A read and a write that execute in the same cycle see the registers as they were
  // before that write, because the write lands at the edge that captures the read data.
  always_comb begin
    read_shadow = 32'd0;
    for (int s = 0; s < SHADOW_WORDS; s++) begin
      read_shadow = read_shadow | (shadow_word[s] & {32{read_word == shadow_address(s)}});
    end
  end

  // Core values read as their reset values while the core is in reset. A sticky bit whose
  // clear is still on its way to the core already reads 0.
  always_comb begin
    read_local = 32'd0;
    case (read_word)
      WORD_STATUS: begin
        read_local[0] = cfg_valid && !core_rst_at_axi;
        read_local[1] = commit_locked;
        read_local[2] = busy_q && !core_rst_at_axi;
        read_local[STICKY_FIRST +: STICKY_COUNT] = sticky & ~sticky_clear_pulse & {STICKY_COUNT{!core_rst_at_axi}};
      end
      WORD_IRQ_ENABLE: begin
        read_local[2:0] = irq_enable;
      end
      WORD_IRQ_STATUS: begin
        read_local[2:0] = irq_status;
      end
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_word == WORD_COUNTERS + 10'(i) && !core_rst_at_axi) begin
            read_local = counter[i];
          end
        end
      end
    endcase
  end

  pcu_axi_skid #(
    .WIDTH (32)
  ) u_r_buffer (
    .clk       (axi_clk),
    .rst       (axi_rst),
    .in_valid  (read_exec),
    .in_data   (read_shadow | read_local),
    .full      (r_full),
    .out_valid (r_valid),
    .out_data  (s_axi_rdata),
    .out_ready (s_axi_rready)
  );

  // port gates
  assign s_axi_awready = write_ready && !axi_rst;
  assign s_axi_wready = write_ready && !axi_rst;
  assign s_axi_bvalid = b_valid && !axi_rst;
  assign s_axi_bresp = b_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_arready = read_ready && !axi_rst;
  assign s_axi_rvalid = r_valid && !axi_rst;
  assign s_axi_rresp = RESP_OKAY;

  // shadow set

  // One clock gate per byte lane, so byte strobes need no data mux. The gates also open
  // during reset, when the write bus carries zeros.
  assign write_bus = axi_rst ? 32'd0 : write_data;

  for (genvar s = 0; s < SHADOW_WORDS; s++) begin : g_shadow
    assign shadow_hit[s] = write_exec && write_word == shadow_address(s);

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (lane < shadow_bytes(s)) begin : g_used
        logic       lane_enable;
        logic       lane_clk;
        logic [7:0] lane_value;

        assign lane_enable = axi_rst || (shadow_write && shadow_hit[s] && write_strb[lane]);

        pcu_icg u_icg (
          .clk     (axi_clk),
          .en      (lane_enable),
          .test_en (scan_en),
          .gclk    (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          lane_value <= write_bus[8*lane +: 8];
        end

        assign shadow_word[s][8*lane +: 8] = lane_value;
      end else begin : g_empty
        assign shadow_word[s][8*lane +: 8] = 8'd0;
      end
    end
  end

  // commit request

  // The request is four-phase. The acknowledge clears the request and sets COMMIT_TAKEN,
  // and the set stays locked until the acknowledge has dropped too, three cycles later, so
  // that a new commit always starts a clean handshake. A host cannot see that window: no
  // access issued after COMMIT_TAKEN is read can reach the slave before it closes.
  assign commit_locked = commit_req || commit_release;
  assign commit_taken = commit_req && ack_at_axi;

  always_ff @(posedge axi_clk) begin
    if (axi_rst || core_rst_at_axi) begin
      ack_at_axi <= 1'b0;
    end else begin
      ack_at_axi <= commit_ack;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      commit_req <= 1'b0;
    end else if (commit_write && !commit_locked) begin
      commit_req <= 1'b1;
    end else if (ack_at_axi) begin
      commit_req <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      commit_release <= 1'b0;
    end else if (commit_req && ack_at_axi) begin
      commit_release <= 1'b1;
    end else if (!ack_at_axi) begin
      commit_release <= 1'b0;
    end
  end

  // interrupt

  always_ff @(posedge axi_clk) begin
    if (axi_rst || core_rst_at_axi) begin
      events_at_axi <= '0;
    end else begin
      events_at_axi <= event_stretched;
    end
  end

  assign irq_set = {commit_taken, events_at_axi};
  assign irq_clear = irq_status_write ? write_data[2:0] : 3'd0;

  // An event in the cycle of a clear stays set.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_enable <= 3'd0;
    end else if (irq_enable_write) begin
      irq_enable <= write_data[2:0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign irq = irq_q;

  // sticky status clear

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      sticky_clear_pulse <= '0;
    end else if (status_write) begin
      sticky_clear_pulse <= write_data[STICKY_FIRST +: STICKY_COUNT];
    end else begin
      sticky_clear_pulse <= '0;
    end
  end

  // core domain

  // commit take

  always_ff @(posedge core_clk) begin
    if (core_rst || axi_rst_at_core) begin
      req_at_core <= 1'b0;
    end else begin
      req_at_core <= commit_req;
    end
  end

  // An AXI reset clears the shadow set at the edge where req_at_core falls, so a take that
  // is still accepted copies the committed set.
  assign cfg_pending = req_at_core && !commit_ack;
  assign take = cfg_take && cfg_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst || axi_rst_at_core) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= take || (commit_ack && req_at_core);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      take_first <= 1'b0;
      take_second <= 1'b0;
    end else begin
      take_first <= take;
      take_second <= take_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || take) begin
      cfg_valid <= 1'b0;
    end else if (take_second) begin
      cfg_valid <= 1'b1;
    end
  end

  // active copy

  pcu_icg u_active_scalar_icg (
    .clk     (core_clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (active_scalar_clk)
  );

  pcu_icg u_active_matrix_icg (
    .clk     (core_clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (active_matrix_clk)
  );

  pcu_icg u_active_row_icg (
    .clk     (core_clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (active_row_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : g_matrix
    assign shadow_matrix[32*k +: 32] = shadow_word[MATRIX_FIRST + k];
  end

  for (genvar k = 0; k < 5; k++) begin : g_row
    assign shadow_row_ab[32*k +: 32] = shadow_word[ROW_FIRST + 3*k];
    assign shadow_row_c[16*k +: 16] = shadow_word[ROW_FIRST + 3*k + 1][15:0];
    assign shadow_row_d[24*k +: 24] = shadow_word[ROW_FIRST + 3*k + 2][23:0];
  end

  always_ff @(posedge active_scalar_clk) begin
    cfg_viewport <= shadow_word[0][15:0];
    cfg_near <= shadow_word[1];
    cfg_far <= shadow_word[2];
    cfg_lod <= shadow_word[3][23:0];
  end

  always_ff @(posedge active_matrix_clk) begin
    cfg_matrix <= shadow_matrix;
  end

  always_ff @(posedge active_row_clk) begin
    cfg_row_ab <= shadow_row_ab;
    cfg_row_c <= shadow_row_c;
    cfg_row_d <= shadow_row_d;
  end

  // near and far in fixed point
  pcu_icg u_convert_first_icg (
    .clk     (core_clk),
    .en      (take_first),
    .test_en (scan_en),
    .gclk    (convert_first_clk)
  );

  pcu_icg u_convert_second_icg (
    .clk     (core_clk),
    .en      (take_second),
    .test_en (scan_en),
    .gclk    (convert_second_clk)
  );

  pcu_regs_depth_fixed u_near_fixed (
    .first_clk  (convert_first_clk),
    .second_clk (convert_second_clk),
    .value      (cfg_near),
    .fixed      (cfg_near_fx)
  );

  pcu_regs_depth_fixed u_far_fixed (
    .first_clk  (convert_first_clk),
    .second_clk (convert_second_clk),
    .value      (cfg_far),
    .fixed      (cfg_far_fx)
  );

  // events to the AXI side

  // A one-cycle event is held for two core cycles, which always contain one axi_clk edge.
  assign event_pulse = {ev_error, ev_done};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_prev <= '0;
      event_stretched <= '0;
    end else begin
      event_prev <= event_pulse;
      event_stretched <= event_pulse | event_prev;
    end
  end

  // sticky status

  // The clear pulse spans two core cycles. Only its first cycle clears, so a flag set in
  // that cycle survives. The receiving flop also stays clear in the first cycle after a
  // core reset, so that the second half of a pulse that began during the reset does not
  // act as a fresh clear.
  assign sticky_set = {abort_set};

  always_ff @(posedge core_clk) begin
    core_rst_delayed <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || core_rst_delayed || axi_rst_at_core) begin
      sticky_clear_at_core <= '0;
    end else begin
      sticky_clear_at_core <= sticky_clear_pulse;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sticky_clear_prev <= '0;
      sticky <= '0;
    end else begin
      sticky_clear_prev <= sticky_clear_at_core;
      sticky <= sticky_set | (sticky & ~(sticky_clear_at_core & ~sticky_clear_prev));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // counters

  // The pulses are registered first, so the neighbours' logic stays out of the carry paths.
  assign count_pulse = {ev_done, cnt_splat, cnt_emitted, cnt_culled, cnt_tested};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_pulse;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        counter[i] <= 32'd0;
      end else if (count_q[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // assertions

  assert property (@(posedge axi_clk) disable iff (axi_rst !== 1'b0)
    !$past(s_axi_bvalid && !s_axi_bready) || (s_axi_bvalid && s_axi_bresp == $past(s_axi_bresp)))
    else $error("pcu_regs: B response changed before it was taken");

  assert property (@(posedge axi_clk) disable iff (axi_rst !== 1'b0)
    !$past(s_axi_rvalid && !s_axi_rready) || (s_axi_rvalid && s_axi_rdata == $past(s_axi_rdata)))
    else $error("pcu_regs: R response changed before it was taken");

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !cfg_take || cfg_pending || axi_rst_at_core)
    else $error("pcu_regs: cfg_take without a pending commit");

endmodule
