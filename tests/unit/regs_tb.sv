// Unit testbench of the register file
`timescale 1ps / 1ps

module regs_tb;

  // ---------------------------------------------------------------- clocks

  // Both clocks rise together on every other core_clk edge.
  logic axi_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    forever begin
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #625;
      core_clk = 1'b0;
      #625;
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #625;
      core_clk = 1'b0;
      #625;
    end
  end

  // ---------------------------------------------------------------- DUT

  logic         axi_rst = 1'b1;
  logic         core_rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 12'd0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'd0;
  logic [3:0]   s_axi_wstrb = 4'd0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 12'd0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         cnt_tested = 1'b0;
  logic         cnt_culled = 1'b0;
  logic         cnt_emitted = 1'b0;
  logic         cnt_splat = 1'b0;
  logic         ev_done = 1'b0;
  logic         ev_error = 1'b0;
  logic         abort_set = 1'b0;
  logic         busy = 1'b0;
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

  pcu_regs dut (.*);

  // ---------------------------------------------------------------- register map

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_VIEWPORT = 12'h010;
  localparam logic [11:0] ADDR_NEAR = 12'h014;
  localparam logic [11:0] ADDR_FAR = 12'h018;
  localparam logic [11:0] ADDR_LOD_SCALE = 12'h01C;
  localparam logic [11:0] ADDR_MATRIX = 12'h040;
  localparam logic [11:0] ADDR_ROWS = 12'h080;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Shadow registers and their writable bits, by word address.
  function automatic logic [31:0] shadow_mask(input logic [9:0] word);
    if (word == 10'h004) begin
      return 32'h0000_FFFF;
    end
    if (word == 10'h005 || word == 10'h006) begin
      return 32'hFFFF_FFFF;
    end
    if (word == 10'h007) begin
      return 32'h00FF_FFFF;
    end
    if (word >= 10'h010 && word <= 10'h01F) begin
      return 32'hFFFF_FFFF;
    end
    if (word >= 10'h020 && word <= 10'h02E) begin
      case ((word - 10'h020) % 3)
        0: return 32'hFFFF_FFFF;
        1: return 32'h0000_FFFF;
        default: return 32'h00FF_FFFF;
      endcase
    end
    return 32'd0;
  endfunction

  logic [9:0] shadow_words [35];

  initial begin
    for (int i = 0; i < 35; i++) begin
      shadow_words[i] = (i < 4) ? 10'(i + 4) : 10'(i + 12);
    end
  end

  // ---------------------------------------------------------------- random numbers

  // A local generator keeps the sequence the same in every simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    int unsigned range;
    range = limit;
    return int'(random_word() % range);
  endfunction

  // ---------------------------------------------------------------- bookkeeping

  // Inputs change just after a rising edge, as if driven by flops.
  task automatic axi_tick();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #1;
  endtask

  int errors = 0;
  int checks = 0;
  longint axi_cycle = 0;
  longint core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  task automatic expect_equal(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read %08h, expected %08h", what, seen, wanted));
    end
  endtask

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ---------------------------------------------------------------- reference model

  logic [31:0] model_shadow [1024];
  logic [31:0] model_committed [1024];
  logic [2:0]  model_irq_enable = 3'd0;
  logic [2:0]  model_irq_status = 3'd0;
  logic [31:0] model_status = 32'd0;
  logic [31:0] model_counter [5];
  bit          model_locked = 1'b0;
  bit          model_check = 1'b1;
  bit          volatile_status = 1'b0;
  bit          volatile_irq = 1'b0;
  bit          volatile_counters = 1'b0;

  task automatic model_axi_reset();
    for (int i = 0; i < 1024; i++) begin
      model_shadow[i] = 32'd0;
    end
    model_irq_enable = 3'd0;
    model_irq_status = 3'd0;
    model_status[1] = 1'b0;
    model_locked = 1'b0;
  endtask

  task automatic model_core_reset();
    for (int i = 0; i < 5; i++) begin
      model_counter[i] = 32'd0;
    end
    model_status[0] = 1'b0;
    model_status[3] = 1'b0;
  endtask

  initial begin
    model_axi_reset();
    model_core_reset();
    for (int i = 0; i < 1024; i++) begin
      model_committed[i] = 32'd0;
    end
  end

  function automatic bit model_known(input logic [9:0] word);
    if (word == 10'h001 && volatile_status) begin
      return 1'b0;
    end
    if (word == 10'h003 && volatile_irq) begin
      return 1'b0;
    end
    if (word >= 10'h040 && word <= 10'h044 && volatile_counters) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] model_read(input logic [9:0] word);
    if (shadow_mask(word) != 32'd0) begin
      return model_shadow[word];
    end
    case (word)
      10'h001: return model_status;
      10'h002: return {29'd0, model_irq_enable};
      10'h003: return {29'd0, model_irq_status};
      10'h040: return model_counter[0];
      10'h041: return model_counter[1];
      10'h042: return model_counter[2];
      10'h043: return model_counter[3];
      10'h044: return model_counter[4];
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_bits(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Applies an accepted write and returns the expected response.
  function automatic logic [1:0] model_write(input logic [9:0] word, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = shadow_mask(word);
    if (mask != 32'd0) begin
      if (model_locked) begin
        return SLVERR;
      end
      mask = mask & strobe_bits(strobe);
      model_shadow[word] = (model_shadow[word] & ~mask) | (data & mask);
      return OKAY;
    end
    case (word)
      10'h000: begin
        if (strobe[0] && data[0] && !model_locked) begin
          model_locked = 1'b1;
          model_status[1] = 1'b1;
          for (int i = 0; i < 1024; i++) begin
            model_committed[i] = model_shadow[i];
          end
        end
      end
      10'h001: begin
        if (strobe[0] && data[3]) begin
          model_status[3] = 1'b0;
        end
      end
      10'h002: begin
        if (strobe[0]) begin
          model_irq_enable = data[2:0];
        end
      end
      10'h003: begin
        if (strobe[0]) begin
          model_irq_status = model_irq_status & ~data[2:0];
        end
      end
      default: begin
      end
    endcase
    return OKAY;
  endfunction

  // ---------------------------------------------------------------- AXI monitor

  logic [31:0] read_expected [$];
  bit          read_known [$];
  logic [9:0]  read_word_queue [$];
  logic [1:0]  write_expected [$];
  int          reads_accepted = 0;
  int          writes_accepted = 0;
  int          reads_answered = 0;
  int          writes_answered = 0;
  logic [31:0] last_read_data;
  logic [1:0]  last_write_resp;
  longint      last_aw_cycle = -1;
  longint      last_ar_cycle = -1;
  int          most_writes_waiting = 0;
  int          most_reads_waiting = 0;
  int          same_cycle_pairs = 0;
  longint      status_write_time = 0;
  longint      irq_status_write_time = 0;
  longint      write_cycle_queue [$];
  longint      answered_write_cycle;
  longint      irq_rise_cycle = -1;
  longint      ctrl_write_cycle = -1;
  logic        irq_before = 1'b0;
  longint      core_release_time = 0;

  // Sampled in the middle of the cycle: a valid and ready seen here meet at the next edge.
  always @(negedge axi_clk) begin
    if (axi_rst) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI ready or valid output high during reset");
      end
      // transactions cut off by the reset get no response
      read_expected.delete();
      read_known.delete();
      read_word_queue.delete();
      write_expected.delete();
      write_cycle_queue.delete();
      reads_answered = reads_accepted;
      writes_answered = writes_accepted;
      model_axi_reset();
    end else begin
      if (s_axi_awready != s_axi_wready) begin
        fail("awready and wready differ");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        reads_answered++;
        last_read_data = s_axi_rdata;
        if (read_expected.size() == 0) begin
          fail("R response without a read");
        end else begin
          if (s_axi_rresp != OKAY) begin
            fail("RRESP not OKAY");
          end
          if (model_check && read_known[0]) begin
            expect_equal(s_axi_rdata, read_expected[0], $sformatf("read of %03h", {read_word_queue[0], 2'b00}));
          end
          void'(read_expected.pop_front());
          void'(read_known.pop_front());
          void'(read_word_queue.pop_front());
        end
      end
      if (irq && !irq_before) begin
        irq_rise_cycle = axi_cycle;
      end
      irq_before = irq;
      if (s_axi_bvalid && s_axi_bready) begin
        writes_answered++;
        last_write_resp = s_axi_bresp;
        if (write_cycle_queue.size() > 0) begin
          answered_write_cycle = write_cycle_queue.pop_front();
        end
        if (write_expected.size() == 0) begin
          fail("B response without a write");
        end else begin
          if (model_check) begin
            expect_equal(32'(s_axi_bresp), 32'(write_expected[0]), "BRESP");
          end
          void'(write_expected.pop_front());
        end
      end
      // reads first: a read taken with a write in one cycle sees the older value
      if (s_axi_arvalid && s_axi_arready) begin
        reads_accepted++;
        last_ar_cycle = axi_cycle;
        read_word_queue.push_back(s_axi_araddr[11:2]);
        read_known.push_back(model_known(s_axi_araddr[11:2]));
        read_expected.push_back(model_read(s_axi_araddr[11:2]));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        if (!(s_axi_wvalid && s_axi_wready)) begin
          fail("AW taken without W");
        end
        writes_accepted++;
        last_aw_cycle = axi_cycle;
        write_cycle_queue.push_back(axi_cycle + 1);
        if (s_axi_awaddr[11:2] == 10'h000) begin
          ctrl_write_cycle = axi_cycle + 1;
        end
        if (s_axi_awaddr[11:2] == 10'h001) begin
          status_write_time = $time + 1250;
        end
        if (s_axi_awaddr[11:2] == 10'h003) begin
          irq_status_write_time = $time + 1250;
        end
        write_expected.push_back(model_write(s_axi_awaddr[11:2], s_axi_wdata, s_axi_wstrb));
      end else if (s_axi_wvalid && s_axi_wready) begin
        fail("W taken without AW");
      end
      if (last_aw_cycle == axi_cycle && last_ar_cycle == axi_cycle) begin
        same_cycle_pairs++;
      end
      if (write_expected.size() > most_writes_waiting) begin
        most_writes_waiting = write_expected.size();
      end
      if (read_expected.size() > most_reads_waiting) begin
        most_reads_waiting = read_expected.size();
      end
    end
  end

  // ---------------------------------------------------------------- AXI master

  int   write_skew_limit = 0;
  int   ready_percent = 100;

  always begin
    axi_tick();
    s_axi_bready <= random_below(100) < ready_percent;
    s_axi_rready <= random_below(100) < ready_percent;
  end

  // Presents a write, a read or both, and waits for their address handshakes. Returns 0 if
  // an AXI reset cut it off.
  task automatic issue(input bit do_write, input logic [11:0] write_address, input logic [31:0] data,
                       input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                       output bit done);
    int skew;
    bit write_open;
    bit read_open;
    bit aw_on;
    bit w_on;
    bit write_taken;
    bit read_taken;
    skew = (write_skew_limit > 0) ? random_below(2 * write_skew_limit + 1) - write_skew_limit : 0;
    write_open = do_write;
    read_open = do_read;
    aw_on = do_write && skew >= 0;
    w_on = do_write && skew <= 0;
    // Only the channels in use are driven, so a write and a read can be issued from two
    // processes at once.
    if (do_write) begin
      s_axi_awaddr <= write_address;
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
      s_axi_awvalid <= aw_on;
      s_axi_wvalid <= w_on;
    end
    if (do_read) begin
      s_axi_araddr <= read_address;
      s_axi_arvalid <= 1'b1;
    end
    done = 1'b1;
    while (write_open || read_open) begin
      @(negedge axi_clk);
      if (axi_rst) begin
        axi_tick();
        if (do_write) begin
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
        end
        if (do_read) begin
          s_axi_arvalid <= 1'b0;
        end
        done = 1'b0;
        return;
      end
      write_taken = write_open && s_axi_awready && s_axi_awvalid;
      read_taken = read_open && s_axi_arready && s_axi_arvalid;
      axi_tick();
      if (write_taken) begin
        write_open = 1'b0;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
      end else if (write_open) begin
        if (skew > 0) begin
          skew--;
          if (skew == 0) begin
            s_axi_wvalid <= 1'b1;
          end
        end else if (skew < 0) begin
          skew++;
          if (skew == 0) begin
            s_axi_awvalid <= 1'b1;
          end
        end
      end
      if (read_taken) begin
        read_open = 1'b0;
        s_axi_arvalid <= 1'b0;
      end
    end
  endtask

  task automatic wait_responses();
    int guard;
    guard = 0;
    while ((reads_answered != reads_accepted || writes_answered != writes_accepted) && guard < 200) begin
      axi_tick();
      guard++;
    end
    if (guard >= 200) begin
      fail("responses missing");
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] resp);
    bit done;
    issue(1'b1, address, data, strobe, 1'b0, 12'd0, done);
    wait_responses();
    resp = last_write_resp;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    write_word(address, data, 4'hF, resp);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    bit done;
    issue(1'b0, 12'd0, 32'd0, 4'h0, 1'b1, address, done);
    wait_responses();
    data = last_read_data;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_word(address, data);
    expect_equal(data, wanted, what);
  endtask

  task automatic axi_idle(input int cycles);
    repeat (cycles) axi_tick();
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles) core_tick();
  endtask

  // ---------------------------------------------------------------- resets

  task automatic axi_reset(input int cycles);
    axi_tick();
    axi_rst <= 1'b1;
    repeat (cycles) axi_tick();
    axi_rst <= 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    core_tick();
    core_rst <= 1'b1;
    repeat (cycles) core_tick();
    core_rst <= 1'b0;
    core_release_time = $time - 1;
  endtask

  always @(negedge core_clk) begin
    if (core_rst) begin
      model_core_reset();
    end
  end

  // ---------------------------------------------------------------- core side

  // Traversal stand-in: asks for the take only while cfg_pending is high, as traversal does.
  bit take_enable = 1'b0;
  int take_percent = 30;
  bit take_request = 1'b0;
  int takes = 0;
  longint take_core_cycle = -100;

  // With take_registered set, the take comes from a flop fed by cfg_pending, as in traversal,
  // so it can rise in the cycle after cfg_pending has fallen.
  bit   take_registered = 1'b0;
  logic take_flop = 1'b0;
  logic take_sent = 1'b0;
  int   late_takes = 0;

  assign cfg_take = take_registered ? take_flop : take_request && cfg_pending;

  always @(posedge core_clk) begin
    if (core_rst) begin
      take_flop <= 1'b0;
      take_sent <= 1'b0;
    end else begin
      take_flop <= take_registered && take_enable && cfg_pending && !take_sent && !take_flop;
      take_sent <= cfg_pending && (take_sent || take_flop);
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst && cfg_take && !cfg_pending) begin
      late_takes++;
    end
  end

  always begin
    core_tick();
    take_request <= take_enable && !core_rst && random_below(100) < take_percent;
  end

  // Checks the copy and its validity after every take.
  logic [31:0] taken_set [1024];
  bit          valid_before = 1'b0;

  function automatic logic [31:0] expected_fixed(input logic [31:0] bits);
    real value;
    if (bits[30:23] == 8'hFF && bits[22:0] != 23'd0) begin
      return 32'd0;
    end
    if (bits[30:23] == 8'hFF) begin
      return bits[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    if (bits[30:23] == 8'd0) begin
      return 32'd0;
    end
    value = 1.0 + real'(bits[22:0]) / 8388608.0;
    for (int e = int'(bits[30:23]) - 127 + 8; e > 0; e--) begin
      value = value * 2.0;
    end
    for (int e = int'(bits[30:23]) - 127 + 8; e < 0; e++) begin
      value = value / 2.0;
    end
    if (bits[31]) begin
      value = -value;
    end
    if (value >= 2147483648.0) begin
      return 32'h7FFF_FFFF;
    end
    if (value <= -2147483648.0) begin
      return 32'h8000_0000;
    end
    return 32'($rtoi(value));
  endfunction

  task automatic check_copy();
    checks++;
    if (cfg_viewport !== taken_set[10'h004][15:0] || cfg_near !== taken_set[10'h005] ||
        cfg_far !== taken_set[10'h006] || cfg_lod !== taken_set[10'h007][23:0]) begin
      fail("active copy scalars differ from the committed set");
    end
    for (int k = 0; k < 16; k++) begin
      if (cfg_matrix[32*k +: 32] !== taken_set[10'h010 + 10'(k)]) begin
        fail($sformatf("active MATRIX%0d differs", k));
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (cfg_row_ab[32*k +: 32] !== taken_set[10'h020 + 10'(3*k)] ||
          cfg_row_c[16*k +: 16] !== taken_set[10'h021 + 10'(3*k)][15:0] ||
          cfg_row_d[24*k +: 24] !== taken_set[10'h022 + 10'(3*k)][23:0]) begin
        fail($sformatf("active row %0d differs", k));
      end
    end
    if (cfg_near_fx !== expected_fixed(cfg_near)) begin
      fail($sformatf("near_fx %08h for NEAR %08h, expected %08h", cfg_near_fx, cfg_near, expected_fixed(cfg_near)));
    end
    if (cfg_far_fx !== expected_fixed(cfg_far)) begin
      fail($sformatf("far_fx %08h for FAR %08h, expected %08h", cfg_far_fx, cfg_far, expected_fixed(cfg_far)));
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_rst && cfg_take && cfg_pending) begin
      takes++;
      take_core_cycle = core_cycle;
      for (int i = 0; i < 1024; i++) begin
        taken_set[i] = model_committed[i];
      end
    end
    // cfg_valid falls right after a take and rises three cycles after it
    if (!core_rst && (core_cycle == take_core_cycle + 1 || core_cycle == take_core_cycle + 2) && cfg_valid) begin
      fail("cfg_valid high in the two cycles after a take");
    end
    if (!core_rst && core_cycle == take_core_cycle + 3) begin
      if (!cfg_valid) begin
        fail("cfg_valid not high three cycles after a take");
      end else begin
        check_copy();
      end
    end
  end

  // active copy held between takes
  logic [1039:0] copy_before;
  logic [1039:0] copy_now;

  assign copy_now = {cfg_matrix, cfg_row_ab, cfg_row_c, cfg_row_d, cfg_near, cfg_far, cfg_near_fx, cfg_far_fx, cfg_lod, cfg_viewport};

  always @(negedge core_clk) begin
    if (cfg_valid && valid_before && core_cycle > take_core_cycle + 3 && copy_now !== copy_before) begin
      fail("active copy changed without a take");
    end
    copy_before <= copy_now;
    valid_before <= cfg_valid;
  end

  // ---------------------------------------------------------------- core pulses

  task automatic pulse_counts(input logic [4:0] which);
    core_tick();
    cnt_tested <= which[0];
    cnt_culled <= which[1];
    cnt_emitted <= which[2];
    cnt_splat <= which[3];
    ev_done <= which[4];
    core_tick();
    cnt_tested <= 1'b0;
    cnt_culled <= 1'b0;
    cnt_emitted <= 1'b0;
    cnt_splat <= 1'b0;
    ev_done <= 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (which[i]) begin
        model_counter[i] = model_counter[i] + 32'd1;
      end
    end
  endtask

  longint error_time = 0;
  longint abort_time = 0;

  task automatic pulse_error();
    core_tick();
    error_time = $time - 1;
    ev_error <= 1'b1;
    core_tick();
    ev_error <= 1'b0;
  endtask

  task automatic pulse_abort();
    core_tick();
    abort_time = $time - 1;
    abort_set <= 1'b1;
    core_tick();
    abort_set <= 1'b0;
  endtask

  // Waits for the next core edge in the given phase (0: rising with axi_clk, 1: between).
  task automatic core_phase(input int phase);
    @(posedge core_clk);
    while (int'(axi_clk) != (phase == 0 ? 1 : 0)) begin
      @(posedge core_clk);
    end
    #1;
  endtask

  // ---------------------------------------------------------------- scenario helpers

  logic [31:0] pattern [1024];

  task automatic write_all_shadow(input bit random_data);
    logic [31:0] value;
    for (int i = 0; i < 35; i++) begin
      value = random_data ? random_word() : 32'h0101_0101 * (i + 1);
      write({shadow_words[i], 2'b00}, value);
    end
  endtask

  task automatic check_all_shadow();
    for (int i = 0; i < 35; i++) begin
      read_expect({shadow_words[i], 2'b00}, model_shadow[shadow_words[i]], "shadow word");
    end
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    int guard;
    guard = 0;
    status = 32'd2;
    while (status[1] && guard < 100) begin
      volatile_status = 1'b1;
      read_word(ADDR_STATUS, status);
      guard++;
    end
    if (guard >= 100) begin
      fail("commit never completed");
    end
    model_locked = 1'b0;
    model_status[1] = 1'b0;
    model_irq_status[2] = 1'b1;
  endtask

  task automatic commit_and_take();
    take_enable = 1'b1;
    write(ADDR_CTRL, 32'd1);
    wait_commit_done();
    model_status[0] = 1'b1;
    model_irq_status[2] = 1'b1;
    volatile_status = 1'b0;
  endtask

  // ---------------------------------------------------------------- tests

  task automatic test_reset_values();
    logic [1:0] resp;
    // access in the first cycle after reset: valid is already high when the reset ends
    axi_tick();
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_awaddr <= ADDR_NEAR;
    s_axi_wdata <= 32'h3F80_0000;
    s_axi_wstrb <= 4'hF;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= ADDR_STATUS;
    axi_rst <= 1'b0;
    core_rst <= 1'b0;
    begin
      bit write_open;
      bit read_open;
      write_open = 1'b1;
      read_open = 1'b1;
      while (write_open || read_open) begin
        @(negedge axi_clk);
        if (s_axi_awready) begin
          write_open = 1'b0;
        end
        if (s_axi_arready) begin
          read_open = 1'b0;
        end
        axi_tick();
        s_axi_awvalid <= write_open;
        s_axi_wvalid <= write_open;
        s_axi_arvalid <= read_open;
      end
    end
    if (axi_cycle > 14) begin
      fail($sformatf("first access after reset took until cycle %0d", axi_cycle));
    end
    wait_responses();
    // every register
    read_expect(ADDR_NEAR, 32'h3F80_0000, "NEAR written right after reset");
    write(ADDR_NEAR, 32'd0);
    for (int word = 0; word < 1024; word++) begin
      read_expect({10'(word), 2'b00}, 32'd0, "reset value");
    end
    if (irq !== 1'b0 || cfg_valid !== 1'b0 || cfg_pending !== 1'b0) begin
      fail("irq, cfg_valid or cfg_pending not low after reset");
    end
    write_word(ADDR_CTRL, 32'd0, 4'hF, resp);
    expect_equal(32'(resp), 32'(OKAY), "CTRL write response");
  endtask

  task automatic test_access();
    logic [1:0] resp;
    logic [31:0] status;
    // shadow registers: all ones, zeros, single lanes and random strobes
    for (int i = 0; i < 35; i++) begin
      write_word({shadow_words[i], 2'b00}, 32'hFFFF_FFFF, 4'hF, resp);
      read_expect({shadow_words[i], 2'b00}, shadow_mask(shadow_words[i]), "all ones");
      write_word({shadow_words[i], 2'b00}, 32'h0000_0000, 4'h5, resp);
      write_word({shadow_words[i], 2'b11}, 32'h0000_0000, 4'hA, resp);
      read_expect({shadow_words[i], 2'b00}, 32'd0, "zeros by lanes");
      for (int lane = 0; lane < 4; lane++) begin
        write_word({shadow_words[i], 2'b00}, 32'hA5C3_5AE1 ^ (32'(i) << 8), 4'(1 << lane), resp);
      end
      for (int n = 0; n < 3; n++) begin
        write_word({shadow_words[i], 2'(n)}, random_word(), 4'(random_below(16)), resp);
      end
    end
    check_all_shadow();
    // control and status
    write_word(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, resp);
    write_word(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, resp);
    read_expect(ADDR_STATUS, 32'd0, "STATUS after CTRL writes without COMMIT");
    write_word(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    expect_equal(32'(resp), 32'(OKAY), "STATUS write response");
    write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE, resp);
    read_expect(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE without lane 0");
    write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1, resp);
    read_expect(ADDR_IRQ_ENABLE, 32'd7, "IRQ_ENABLE");
    write_word(ADDR_IRQ_ENABLE, 32'h0000_0005, 4'hF, resp);
    write_word(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    read_expect(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    // read-only and unmapped words
    for (int i = 0; i < 5; i++) begin
      write_word(ADDR_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, resp);
      expect_equal(32'(resp), 32'(OKAY), "counter write response");
    end
    for (int word = 0; word < 1024; word++) begin
      if (shadow_mask(10'(word)) == 32'd0 && word > 3 && (word < 10'h040 || word > 10'h044)) begin
        if (word % 7 == 0 || word < 10'h050) begin
          write_word({10'(word), 2'b00}, 32'hFFFF_FFFF, 4'hF, resp);
          expect_equal(32'(resp), 32'(OKAY), "unmapped write response");
        end
      end
    end
    for (int word = 0; word < 1024; word++) begin
      read_word({10'(word), 2'b00}, status);
    end
  endtask

  task automatic test_commit();
    logic [1:0] resp;
    logic [31:0] data;
    write_all_shadow(1'b1);
    write(ADDR_IRQ_ENABLE, 32'd4);
    take_enable = 1'b0;
    write(ADDR_CTRL, 32'd1);
    read_expect(ADDR_STATUS, 32'd2, "STATUS while the commit waits");
    if (!cfg_pending) begin
      fail("cfg_pending low while a commit waits");
    end
    // the shadow set is locked
    for (int i = 0; i < 35; i++) begin
      write_word({shadow_words[i], 2'b00}, 32'hDEAD_BEEF, 4'(random_below(16)), resp);
      expect_equal(32'(resp), 32'(SLVERR), "shadow write while pending");
    end
    check_all_shadow();
    write_word(ADDR_CTRL, 32'd1, 4'h1, resp);
    expect_equal(32'(resp), 32'(OKAY), "second COMMIT");
    write_word(ADDR_IRQ_ENABLE, 32'd4, 4'h1, resp);
    expect_equal(32'(resp), 32'(OKAY), "IRQ_ENABLE while pending");
    read_expect(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS before the take");
    if (irq) begin
      fail("irq before the take");
    end
    // take it
    commit_and_take();
    if (takes != 1) begin
      fail($sformatf("%0d takes for one commit", takes));
    end
    read_expect(ADDR_IRQ_STATUS, 32'd4, "COMMIT_TAKEN");
    read_expect(ADDR_STATUS, 32'd1, "STATUS after the take");
    if (!irq) begin
      fail("irq low with COMMIT_TAKEN enabled");
    end
    write(ADDR_IRQ_STATUS, 32'd4);
    axi_idle(2);
    if (irq) begin
      fail("irq high after COMMIT_TAKEN was cleared");
    end
    // a write right after the lock opens, and the copy stays until the next take
    write_word(ADDR_NEAR, 32'h4120_0000, 4'hF, resp);
    expect_equal(32'(resp), 32'(OKAY), "shadow write after the take");
    core_idle(10);
    if (cfg_near === 32'h4120_0000) begin
      fail("active copy followed the shadow write");
    end
    // several more commits with takes after random delays
    for (int n = 0; n < 6; n++) begin
      take_percent = 5 + 20 * n;
      write_all_shadow(1'b1);
      commit_and_take();
      write(ADDR_IRQ_STATUS, 32'd4);
      model_irq_status[2] = 1'b0;
    end
    if (takes != 7) begin
      fail($sformatf("%0d takes for seven commits", takes));
    end
    // The lock opens three cycles after the edge that sets COMMIT_TAKEN, which is one cycle
    // before irq rises. With an immediate take the timing repeats, so a write is placed on
    // each side of the opening.
    begin
      longint delay;
      logic [31:0] value;
      bit done;
      take_percent = 100;
      take_enable = 1'b1;
      write(ADDR_IRQ_STATUS, 32'd7);
      write(ADDR_IRQ_ENABLE, 32'd4);
      model_irq_status = 3'd0;
      write(ADDR_CTRL, 32'd1);
      wait_commit_done();
      delay = irq_rise_cycle - ctrl_write_cycle;
      for (int side = 0; side < 2; side++) begin
        write(ADDR_IRQ_STATUS, 32'd4);
        model_irq_status = 3'd0;
        axi_idle(4);
        value = random_word();
        fork
          begin
            write(ADDR_CTRL, 32'd1);
          end
          begin
            while (ctrl_write_cycle < axi_cycle - 1) begin
              axi_tick();
            end
            while (axi_cycle < ctrl_write_cycle + delay - 1 + side) begin
              axi_tick();
            end
            model_check = 1'b0;
            issue(1'b1, ADDR_NEAR, value, 4'hF, 1'b0, 12'd0, done);
          end
        join
        wait_responses();
        model_check = 1'b1;
        expect_equal(32'(answered_write_cycle - ctrl_write_cycle), 32'(delay + 1 + side), "write placed next to the lock opening");
        expect_equal(32'(last_write_resp), side ? 32'(OKAY) : 32'(SLVERR), "write next to the lock opening");
        wait_commit_done();
        if (side == 1) begin
          model_shadow[10'h005] = value;
        end
        read_expect(ADDR_NEAR, model_shadow[10'h005], "NEAR after the write next to the lock opening");
      end
      write(ADDR_IRQ_STATUS, 32'd4);
      model_irq_status[2] = 1'b0;
      take_percent = 30;
    end
    read_word(ADDR_STATUS, data);
  endtask

  task automatic test_convert();
    logic [31:0] values [$];
    values = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h0080_0000,
               32'h3F80_0000, 32'hBF80_0000, 32'h3B80_0000, 32'hBB80_0000, 32'h3B00_0000,
               32'h3B7F_FFFF, 32'h3BFF_FFFF, 32'h4AFF_FFFF, 32'h4B00_0000, 32'hCB00_0000,
               32'hCAFF_FFFF, 32'h4AFF_FFFE, 32'h4B00_0001, 32'hCB00_0001, 32'h7F7F_FFFF,
               32'hFF7F_FFFF, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0000,
               32'h7F80_0001, 32'h3E99_999A, 32'hC2C8_0000, 32'h4479_8000, 32'h3300_0000,
               32'h3380_0000, 32'h3400_0000, 32'hB400_0000, 32'h4A80_0000, 32'hCA80_0001};
    for (int n = 0; n < 40; n++) begin
      values.push_back(random_word());
      values.push_back({random_word() & 32'h8000_0000 | 32'((112 + random_below(40)) << 23) | (random_word() & 32'h007F_FFFF)});
    end
    take_enable = 1'b1;
    for (int n = 0; n + 1 < values.size(); n += 2) begin
      write(ADDR_NEAR, values[n]);
      write(ADDR_FAR, values[n + 1]);
      commit_and_take();
    end
  endtask

  task automatic test_irq();
    logic [31:0] data;
    logic [1:0] resp;
    write(ADDR_IRQ_ENABLE, 32'd7);
    // each event in each core phase
    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        core_phase(phase);
        if (kind == 0) begin
          ev_done <= 1'b1;
        end else begin
          ev_error <= 1'b1;
        end
        core_tick();
        ev_done <= 1'b0;
        ev_error <= 1'b0;
        if (kind == 0) begin
          model_counter[4] = model_counter[4] + 32'd1;
        end
        axi_idle(3);
        if (!irq) begin
          fail("irq low after an enabled event");
        end
        model_irq_status = 3'(1 << kind);
        read_expect(ADDR_IRQ_STATUS, 32'(1 << kind), "event in IRQ_STATUS");
        write(ADDR_IRQ_STATUS, 32'(1 << kind));
        axi_idle(2);
        if (irq) begin
          fail("irq high after its event was cleared");
        end
      end
    end
    // enable masks
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      write(ADDR_IRQ_ENABLE, 32'(1 << (1 - bit_index)));
      if (bit_index == 0) begin
        pulse_counts(5'b10000);
      end else begin
        pulse_error();
      end
      axi_idle(4);
      if (irq) begin
        fail("irq high for a masked event");
      end
      model_irq_status = 3'(1 << bit_index);
      read_expect(ADDR_IRQ_STATUS, 32'(1 << bit_index), "masked event still recorded");
      write(ADDR_IRQ_ENABLE, 32'd7);
      axi_idle(2);
      if (!irq) begin
        fail("irq low after the enable was set");
      end
      write(ADDR_IRQ_STATUS, 32'd7);
      model_irq_status = 3'd0;
    end
    // events in back-to-back core cycles
    core_tick();
    ev_done <= 1'b1;
    ev_error <= 1'b1;
    core_idle(3);
    ev_done <= 1'b0;
    ev_error <= 1'b0;
    model_counter[4] = model_counter[4] + 32'd3;
    axi_idle(3);
    model_irq_status = 3'd3;
    read_expect(ADDR_IRQ_STATUS, 32'd3, "back-to-back events");
    read_expect(ADDR_COUNTERS + 12'h010, model_counter[4], "CHUNKS_DONE");
    write(ADDR_IRQ_STATUS, 32'd3);
    model_irq_status = 3'd0;
    // An event racing its clear. The event reaches IRQ_STATUS at the first axi_clk edge
    // at least two core cycles after its pulse starts, and it stays set unless that edge
    // comes before the edge at which the clearing write is taken.
    volatile_irq = 1'b1;
    begin
      bit seen_set;
      bit seen_clear;
      longint arrival;
      seen_set = 1'b0;
      seen_clear = 1'b0;
      for (int offset = 0; offset < 16; offset++) begin
        fork
          begin
            axi_idle(4);
            issue(1'b1, ADDR_IRQ_STATUS, 32'd2, 4'h1, 1'b0, 12'd0, resp[0]);
          end
          begin
            core_idle(offset);
            pulse_error();
          end
        join
        wait_responses();
        axi_idle(4);
        read_word(ADDR_IRQ_STATUS, data);
        arrival = (error_time % 2500 == 0) ? error_time + 2500 : error_time + 3750;
        expect_equal(32'(data[1]), 32'(arrival >= irq_status_write_time),
                     $sformatf("event %0d ps from its clear", arrival - irq_status_write_time));
        seen_set |= data[1];
        seen_clear |= !data[1];
        write(ADDR_IRQ_STATUS, 32'd7);
      end
      if (!seen_set || !seen_clear) begin
        fail("event race did not reach both outcomes");
      end
    end
    volatile_irq = 1'b0;
    model_irq_status = 3'd0;
    // counters, several in one cycle
    for (int n = 0; n < 200; n++) begin
      pulse_counts(5'(random_word()));
      if (random_below(4) == 0) begin
        core_idle(random_below(4));
      end
    end
    core_idle(4);
    for (int i = 0; i < 5; i++) begin
      read_expect(ADDR_COUNTERS + 12'(4 * i), model_counter[i], "counter");
    end
    // busy
    core_tick();
    busy <= 1'b1;
    model_status[2] = 1'b1;
    core_idle(4);
    read_expect(ADDR_STATUS, model_status, "STATUS.BUSY");
    busy <= 1'b0;
    model_status[2] = 1'b0;
    core_idle(4);
    read_expect(ADDR_STATUS, model_status, "STATUS.BUSY low");
    // ABORTED: sticky, W1C with its lane only, and reads around the clear
    pulse_abort();
    core_idle(3);
    model_status[3] = 1'b1;
    read_expect(ADDR_STATUS, model_status, "STATUS.ABORTED");
    write_word(ADDR_STATUS, 32'h0000_0008, 4'hE, resp);
    read_expect(ADDR_STATUS, model_status, "ABORTED kept without lane 0");
    for (int gap = 0; gap < 3; gap++) begin
      if (gap > 0) begin
        pulse_abort();
        core_idle(3);
        model_status[3] = 1'b1;
      end
      fork
        begin
          issue(1'b1, ADDR_STATUS, 32'h0000_0008, 4'h1, 1'b0, 12'd0, resp[0]);
        end
        begin
          axi_idle(gap);
          issue(1'b0, 12'd0, 32'd0, 4'h0, 1'b1, ADDR_STATUS, resp[1]);
        end
      join
      wait_responses();
      read_expect(ADDR_STATUS, 32'd0, "ABORTED after the clear");
    end
    // An abort racing the clear. The clear pulse starts one axi_clk cycle after the write
    // is taken and acts in the core cycle that follows its first core edge. An abort in
    // that cycle or later stays set.
    volatile_status = 1'b1;
    begin
      bit seen_set;
      bit seen_clear;
      seen_set = 1'b0;
      seen_clear = 1'b0;
      for (int offset = 0; offset < 16; offset++) begin
        fork
          begin
            axi_idle(4);
            issue(1'b1, ADDR_STATUS, 32'd8, 4'h1, 1'b0, 12'd0, resp[0]);
          end
          begin
            core_idle(offset);
            pulse_abort();
          end
        join
        wait_responses();
        core_idle(4);
        read_word(ADDR_STATUS, data);
        expect_equal(32'(data[3]), 32'(abort_time >= status_write_time + 3750),
                     $sformatf("abort %0d ps from its clear", abort_time - status_write_time));
        seen_set |= data[3];
        seen_clear |= !data[3];
        write(ADDR_STATUS, 32'd8);
      end
      if (!seen_set || !seen_clear) begin
        fail("abort race did not reach both outcomes");
      end
    end
    volatile_status = 1'b0;
    model_status[3] = 1'b0;
    read_expect(ADDR_STATUS, 32'd0, "STATUS at the end");
  endtask

  task automatic random_traffic(input int operations, input bit with_counters, input bit with_control);
    logic [11:0] address;
    logic [11:0] other;
    int kind;
    bit done;
    for (int n = 0; n < operations; n++) begin
      kind = random_below(8);
      case (random_below(6))
        0: address = {10'(random_below(1024)), 2'(random_below(4))};
        1: address = 12'(random_below(4) * 4);
        2: address = with_counters ? ADDR_COUNTERS + 12'(4 * random_below(5)) : ADDR_NEAR;
        default: address = {shadow_words[random_below(35)], 2'(random_below(4))};
      endcase
      other = (random_below(2) == 0) ? address : {shadow_words[random_below(35)], 2'b00};
      if (!with_counters && address[11:2] >= 10'h040 && address[11:2] <= 10'h044) begin
        address = ADDR_FAR;
      end
      if (address[11:2] == 10'h001 && !with_counters) begin
        address = ADDR_LOD_SCALE;
      end
      if (address[11:2] == 10'h000 || (!with_control && address[11:2] < 10'h004)) begin
        address = ADDR_VIEWPORT;
      end
      if (!with_control && other[11:2] < 10'h004) begin
        other = ADDR_VIEWPORT;
      end
      if (kind < 3) begin
        issue(1'b1, address, random_word(), 4'(random_below(16)), 1'b0, 12'd0, done);
      end else if (kind < 5) begin
        issue(1'b0, 12'd0, 32'd0, 4'h0, 1'b1, address, done);
      end else begin
        issue(1'b1, address, random_word(), 4'(random_below(16)), 1'b1, other, done);
      end
      if (random_below(3) == 0) begin
        axi_idle(random_below(4));
      end
    end
  endtask

  task automatic test_random(input int stall_percent);
    ready_percent = 100 - stall_percent;
    write_skew_limit = 2;
    // fixed state for the status and counter words
    for (int n = 0; n < 23; n++) begin
      pulse_counts(5'(n));
    end
    pulse_abort();
    core_idle(4);
    model_status[3] = 1'b1;
    model_irq_status[0] = 1'b1;
    random_traffic(3000, 1'b1, 1'b1);
    ready_percent = 100;
    wait_responses();
    $display("random traffic: %0d writes, %0d reads, %0d read and write pairs in one cycle, up to %0d writes and %0d reads waiting",
             writes_accepted, reads_accepted, same_cycle_pairs, most_writes_waiting, most_reads_waiting);
    if (same_cycle_pairs < 100) begin
      fail("too few reads and writes in one cycle");
    end
    if (most_writes_waiting != 2 || most_reads_waiting != 2) begin
      fail("response buffers did not fill to exactly two entries");
    end
  endtask

  // AXI reset alone: the shadow set and AXI-side state return to reset values, the core
  // keeps its active copy, counters and sticky status.
  task automatic test_axi_reset();
    logic [1039:0] copy;
    logic [31:0] data;
    bit done;
    int takes_before;
    take_enable = 1'b1;
    write_all_shadow(1'b1);
    commit_and_take();
    for (int n = 0; n < 9; n++) begin
      pulse_counts(5'h1F);
    end
    pulse_abort();
    core_idle(3);
    model_status[3] = 1'b1;
    ready_percent = 70;
    write_skew_limit = 1;
    for (int round = 0; round < 24; round++) begin
      write(ADDR_IRQ_ENABLE, 32'd3);
      pulse_error();
      axi_idle(4);
      model_irq_status[1] = 1'b1;
      copy = copy_now;
      fork
        begin
          random_traffic(20, 1'b1, 1'b1);
        end
        begin
          axi_idle(2 + random_below(30));
          axi_reset(8 + random_below(4));
        end
      join
      // first cycle after the reset: a write and a read together
      issue(1'b1, ADDR_FAR, 32'h4480_0000, 4'hF, 1'b1, ADDR_FAR, done);
      wait_responses();
      read_expect(ADDR_FAR, 32'h4480_0000, "FAR written right after the AXI reset");
      write(ADDR_FAR, 32'd0);
      if (irq) begin
        fail("irq high after the AXI reset");
      end
      if (!cfg_valid || copy_now !== copy) begin
        fail("active copy lost in an AXI reset");
      end
      check_all_shadow();
      for (int word = 0; word < 5; word++) begin
        read_expect({10'(word), 2'b00}, model_read(10'(word)), "register after the AXI reset");
      end
      for (int i = 0; i < 5; i++) begin
        read_expect(ADDR_COUNTERS + 12'(4 * i), model_counter[i], "counter kept through the AXI reset");
      end
    end
    // an AXI reset cancels a waiting commit
    take_enable = 1'b0;
    write(ADDR_CTRL, 32'd1);
    axi_reset(8);
    take_enable = 1'b1;
    core_idle(20);
    if (cfg_pending) begin
      fail("commit still pending after the AXI reset");
    end
    read_expect(ADDR_STATUS, model_status, "STATUS after the cancelled commit");
    // an AXI reset in each cycle around a take: the copy is the committed set or the old one
    for (int offset = 0; offset < 12; offset++) begin
      take_enable = 1'b0;
      write_all_shadow(1'b1);
      write(ADDR_CTRL, 32'd1);
      copy = copy_now;
      take_percent = 100;
      fork
        begin
          axi_idle(offset / 2);
          axi_reset(8);
        end
        begin
          core_idle(offset % 2);
          take_enable = 1'b1;
        end
      join
      core_idle(10);
      model_locked = 1'b0;
      if (!cfg_valid) begin
        fail("no valid copy after an AXI reset near a take");
      end
      if (copy_now !== copy && (cfg_near !== taken_set[10'h005] || cfg_far !== taken_set[10'h006])) begin
        fail("copy after an AXI reset near a take is neither the old nor the committed set");
      end
      read_word(ADDR_STATUS, data);
      expect_equal(data & 32'd2, 32'd0, "no commit pending after an AXI reset");
    end

    // COMMIT accepted at the AXI reset's first edge
    take_registered = 1'b1;
    take_enable = 1'b1;
    write_all_shadow(1'b1);
    copy = copy_now;
    takes_before = takes;
    late_takes = 0;
    issue(1'b1, ADDR_CTRL, 32'd1, 4'h1, 1'b0, 12'd0, done);
    axi_reset(8);
    core_idle(20);
    if (!done || late_takes != 1) begin
      fail($sformatf("take after the dropped request seen %0d times, expected once", late_takes));
    end
    if (takes != takes_before || !cfg_valid || copy_now !== copy) begin
      fail("commit dropped by the AXI reset changed the active copy");
    end
    read_expect(ADDR_IRQ_STATUS, 32'd0, "COMMIT_TAKEN after a commit dropped by the AXI reset");
    read_expect(ADDR_STATUS, model_status, "STATUS after a commit dropped by the AXI reset");
    write_all_shadow(1'b1);
    commit_and_take();
    take_registered = 1'b0;

    take_percent = 30;
    ready_percent = 100;
  endtask

  // Core reset alone: AXI traffic goes on, the shadow set and a waiting commit stay.
  task automatic test_core_reset();
    logic [31:0] data;
    int takes_before;
    take_enable = 1'b1;
    write_all_shadow(1'b1);
    commit_and_take();
    write(ADDR_IRQ_STATUS, 32'd7);
    model_irq_status = 3'd0;
    write(ADDR_IRQ_ENABLE, 32'd7);
    for (int round = 0; round < 16; round++) begin
      for (int n = 0; n < 5; n++) begin
        pulse_counts(5'h1F);
      end
      pulse_abort();
      core_idle(3);
      model_status[3] = 1'b1;
      write(ADDR_IRQ_STATUS, 32'd7);
      model_irq_status = 3'd0;
      take_enable = 1'b0;
      write_all_shadow(1'b1);
      write(ADDR_CTRL, 32'd1);
      volatile_status = 1'b1;
      volatile_counters = 1'b1;
      fork
        begin
          // traffic until the reset ends, so that no write meets the lock opening
          random_traffic(4, 1'b1, 1'b0);
          while (core_rst) begin
            random_traffic(1, 1'b1, 1'b0);
          end
        end
        begin
          core_idle(2 + random_below(12));
          core_reset(16 + random_below(4));
          // first core cycle after the reset: count and take at once
          cnt_splat <= 1'b1;
          take_enable = 1'b1;
          take_percent = 100;
          core_tick();
          cnt_splat <= 1'b0;
          model_counter[3] = 32'd1;
        end
      join
      take_percent = 30;
      wait_responses();
      volatile_counters = 1'b0;
      // the waiting commit is taken after the reset
      wait_commit_done();
      model_status[0] = 1'b1;
      volatile_status = 1'b0;
      if (!cfg_valid) begin
        fail("no valid copy after the core reset and the take");
      end
      read_expect(ADDR_STATUS, 32'd1, "STATUS after the core reset");
      read_expect(ADDR_IRQ_STATUS, 32'd4, "only COMMIT_TAKEN after the core reset");
      write(ADDR_IRQ_STATUS, 32'd7);
      model_irq_status = 3'd0;
      for (int i = 0; i < 5; i++) begin
        read_expect(ADDR_COUNTERS + 12'(4 * i), model_counter[i], "counter after the core reset");
      end
      check_all_shadow();
    end
    // a core reset at each cycle after a take
    for (int offset = 0; offset < 10; offset++) begin
      take_enable = 1'b0;
      write_all_shadow(1'b1);
      write(ADDR_CTRL, 32'd1);
      takes_before = takes;
      take_percent = 100;
      take_enable = 1'b1;
      while (takes == takes_before) begin
        core_tick();
      end
      core_idle(offset);
      core_reset(16);
      volatile_status = 1'b1;
      core_idle(30);
      read_word(ADDR_STATUS, data);
      expect_equal(data & 32'd2, 32'd0, "commit settled after a core reset near a take");
      model_locked = 1'b0;
      model_status[1] = 1'b0;
      volatile_status = 1'b0;
      if (cfg_valid) begin
        check_copy();
      end
      write(ADDR_IRQ_STATUS, 32'd7);
      model_irq_status = 3'd0;
    end
    take_percent = 30;
    ready_percent = 100;
    model_status[0] = cfg_valid;
    read_expect(ADDR_STATUS, model_status, "STATUS at the end");
  endtask

  // Both resets together, from a busy state.
  task automatic test_both_resets();
    bit done;
    take_enable = 1'b1;
    ready_percent = 60;
    for (int round = 0; round < 12; round++) begin
      write_all_shadow(1'b1);
      write(ADDR_IRQ_ENABLE, 32'd7);
      if (round % 2 == 0) begin
        take_enable = 1'b0;
        write(ADDR_CTRL, 32'd1);
      end
      volatile_status = 1'b1;
      volatile_irq = 1'b1;
      volatile_counters = 1'b1;
      fork
        begin
          random_traffic(15, 1'b1, 1'b1);
        end
        begin
          repeat (40) begin
            if (axi_rst || core_rst) begin
              break;
            end
            pulse_counts(5'(random_word()));
            if (random_below(3) == 0) begin
              pulse_abort();
            end
            if (random_below(3) == 0) begin
              pulse_error();
            end
          end
        end
        begin
          axi_idle(3 + random_below(20));
          fork
            axi_reset(8 + random_below(3));
            begin
              core_idle(random_below(4));
              core_reset(16 + random_below(6));
            end
          join
        end
      join
      take_enable = 1'b1;
      volatile_status = 1'b0;
      volatile_irq = 1'b0;
      volatile_counters = 1'b0;
      model_core_reset();
      wait_responses();
      issue(1'b1, ADDR_VIEWPORT, 32'h0000_1234, 4'hF, 1'b1, ADDR_STATUS, done);
      wait_responses();
      for (int word = 0; word < 1024; word++) begin
        if (word % 3 == 0 || word < 70) begin
          read_expect({10'(word), 2'b00}, model_read(10'(word)), "after both resets");
        end
      end
      if (irq || cfg_valid || cfg_pending) begin
        fail("irq, cfg_valid or cfg_pending high after both resets");
      end
      write(ADDR_VIEWPORT, 32'd0);
    end
    ready_percent = 100;
  endtask

  // The core reset ends in each core cycle around an AXI-to-core pulse (the STATUS clear)
  // and while a commit request is up. A clear whose pulse began before the reset ended is
  // ignored, so an abort in the first cycle after the reset survives it.
  task automatic test_release_phase();
    logic [31:0] data;
    bit done;
    bit keep;
    int takes_before;
    int outcomes [4];
    outcomes = '{0, 0, 0, 0};
    take_enable = 1'b1;
    write(ADDR_IRQ_ENABLE, 32'd7);
    for (int offset = 0; offset < 20; offset++) begin
      pulse_abort();
      core_idle(3);
      take_enable = 1'b0;
      write_all_shadow(1'b1);
      takes_before = takes;
      fork
        begin
          core_reset(12 + offset);
          abort_set <= 1'b1;
          core_tick();
          abort_set <= 1'b0;
        end
        begin
          axi_idle(4);
          issue(1'b1, ADDR_STATUS, 32'd8, 4'h1, 1'b0, 12'd0, done);
          issue(1'b1, ADDR_CTRL, 32'd1, 4'h1, 1'b0, 12'd0, done);
        end
      join
      take_enable = 1'b1;
      take_percent = 100;
      keep = status_write_time + 2500 < core_release_time;
      outcomes[2 * int'(keep) + int'(core_release_time % 2500 == 0)]++;
      wait_responses();
      core_idle(10);
      volatile_status = 1'b1;
      wait_commit_done();
      volatile_status = 1'b0;
      if (takes != takes_before + 1) begin
        fail($sformatf("%0d takes for one commit across a core reset", takes - takes_before));
      end
      model_status = keep ? 32'h0000_0009 : 32'h0000_0001;
      read_expect(ADDR_STATUS, model_status,
                  $sformatf("STATUS with the clear pulse %0d ps from the release", status_write_time + 2500 - core_release_time));
      read_expect(ADDR_IRQ_STATUS, 32'd4, "no event from the core reset");
      write(ADDR_IRQ_STATUS, 32'd7);
      write(ADDR_STATUS, 32'd8);
      model_irq_status = 3'd0;
      model_status = 32'd1;
    end
    $display("release phase outcomes (clear acted or ignored, release with or between axi_clk edges): %p", outcomes);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0) begin
      fail("release sweep missed a case");
    end
    take_percent = 30;
  endtask

  // ---------------------------------------------------------------- main

  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset_values";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    end
    $display("regs_tb: test %s", test_name);
    // both resets for 16 core cycles
    repeat (16) core_tick();
    if (test_name == "reset_values") begin
      test_reset_values();
    end else begin
      axi_tick();
      axi_rst <= 1'b0;
      core_rst <= 1'b0;
      axi_idle(2);
      case (test_name)
        "access": test_access();
        "commit": test_commit();
        "convert": test_convert();
        "irq": test_irq();
        "random": test_random(40);
        "random_stalls": test_random(75);
        "axi_reset": test_axi_reset();
        "core_reset": test_core_reset();
        "both_resets": test_both_resets();
        "release_phase": test_release_phase();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    wait_responses();
    axi_idle(4);
    $display("regs_tb: %0d checks, %0d errors, %0d takes", checks, errors, takes);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
