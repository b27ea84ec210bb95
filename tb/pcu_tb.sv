// Self-checking top-level testbench of pcu
module pcu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pcu_tb_pkg::*;

  // MAC_COUNT of pcu at its default parameter; +mac_units=N names another build
  localparam int MAC_UNITS_DEFAULT = 6;

  localparam int RESET_CYCLES = 16;
  localparam int MAX_CFG = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_SPLATS = 16384;
  localparam int MAX_META = 4096;
  localparam int MAX_CHUNKS = 512;
  localparam int AXI_TIMEOUT = 5000;
  localparam int BEAT_TIMEOUT = 60000;
  localparam int DONE_TIMEOUT = 60000;
  localparam int NODE_WINDOW_SKIP = 16;
  localparam int MAX_ERRORS = 30;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_AFTER_TRANSFER = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_LONG_STALLS = 4;
  localparam int READY_TOGGLE = 5;

  // ports
  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         fill_last;
  logic         splat_valid;
  logic         splat_ready;
  logic [191:0] splat_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pcu dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_last     (fill_last),
    .splat_valid   (splat_valid),
    .splat_ready   (splat_ready),
    .splat_data    (splat_data),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  checker_errors;
  bit  irq_must_be_low;

  pcu_tb_checker u_checker (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .splat_valid     (splat_valid),
    .splat_ready     (splat_ready),
    .splat_data      (splat_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .irq_must_be_low (irq_must_be_low),
    .errors          (checker_errors)
  );

  // run state
  string           test_name;
  string           case_dir;
  int              mac_units;
  longint unsigned core_cycle;
  int              errors;
  int              core_epoch;
  int              axi_epoch;
  bit              monitors_armed;
  bit              core_low_1;
  bit              core_low_2;
  bit              core_in_reset_before;
  splat_scoreboard sb;

  int              ready_mode;
  int              ready_percent;
  int              stall_left;
  bit              axi_ready_random;
  int              axi_ready_percent;
  bit              record_splats;
  longint unsigned splat_cycles [$];
  bit [6:0]        splat_tags [$];

  bit              fill_fire;
  int              fill_position;
  bit              splat_fire;
  int              splat_waits;
  int              response_waits;
  bit              aw_fire;
  bit              w_fire;
  bit              b_fire;
  bit              ar_fire;
  bit              r_fire;
  logic [1:0]      b_resp_seen;
  logic [1:0]      r_resp_seen;
  logic [31:0]     r_data_seen;
  longint unsigned r_cycle_seen;
  longint unsigned ar_cycle_seen;
  bit              write_busy;
  bit              read_busy;
  realtime         axi_drive_time;
  realtime         fill_drive_time;

  // case data
  logic [43:0]     cfg_lines [0:MAX_CFG-1];
  logic [43:0]     cfg2_lines [0:MAX_CFG-1];
  logic [135:0]    fill_beats [0:MAX_BEATS-1];
  logic [191:0]    splat_lines [0:MAX_SPLATS-1];
  logic [191:0]    splat2_lines [0:MAX_SPLATS-1];
  logic [31:0]     meta [0:MAX_META-1];
  logic [31:0]     meta2 [0:MAX_META-1];
  string           case_name;
  int              cfg_count;
  int              cfg2_count;
  int              second_from;
  int              beat_count;
  int              chunk_count;
  int              splat_count;
  int              node_window;
  bit              has_second;
  int              chunk_first_beat [MAX_CHUNKS];
  int              chunk_beats [MAX_CHUNKS];
  int              chunk_first_splat [MAX_CHUNKS];
  int              chunk_first_splat2 [MAX_CHUNKS];

  // clocks: axi_clk is divided here, in the same step as the core edge, so both rise together
  real half_period;

  initial begin
    real period;
    core_clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    half_period = period / 2.0;
    forever begin
      #(half_period);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(half_period);
      core_clk = 0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // One random sequence for every process, so that +seed decides all of a run's timing
  int random_state = 1;

  function automatic int unsigned draw_word();
    return $unsigned($random(random_state));
  endfunction

  function automatic int draw(int low, int high);
    return low + int'(draw_word() % (high - low + 1));
  endfunction

  // reporting
  bit stop_requested = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t ps cycle %0d: %s", $time, core_cycle, text);
    if (errors + checker_errors >= MAX_ERRORS)
      stop_requested = 1;
  endfunction

  function automatic void hang(string text);
    fail(text);
    stop_requested = 1;
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors + checker_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors + checker_errors, test_name);
    $finish;
  endfunction

  initial begin
    wait (stop_requested || checker_errors >= MAX_ERRORS);
    finish_run();
  end

  function automatic void note(string text);
    $display("cycle %0d: %s", core_cycle, text);
  endfunction

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 400_000;
    #1;
    while (core_cycle < limit)
      #(1000.0 * half_period);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, limit));
    finish_run();
  end

  // handshake monitors
  always @(posedge core_clk) begin
    bit in_reset;
    in_reset = core_low_2;
    fill_fire <= fill_valid === 1'b1 && fill_ready === 1'b1 && !in_reset;
    splat_fire <= splat_valid === 1'b1 && splat_ready === 1'b1 && !in_reset;
    if (splat_valid === 1'b1 && splat_ready !== 1'b1)
      splat_waits <= splat_waits + 1;
    if (monitors_armed && !in_reset && splat_valid === 1'b1 && splat_ready === 1'b1)
      splat_taken(splat_data);
    if (monitors_armed && core_low_2 && !core_in_reset_before)
      sb.core_reset();
    core_in_reset_before <= core_low_2;
    core_low_2 <= core_low_1;
    core_low_1 <= core_rst_n !== 1'b1;
  end

  function automatic void splat_taken(splat_t record);
    string reason;
    reason = sb.accept(record);
    if (reason != "")
      fail(reason);
    if (record_splats) begin
      splat_cycles.push_back(core_cycle);
      splat_tags.push_back(record[15:9]);
    end
  endfunction

  always @(posedge axi_clk) begin
    aw_fire <= s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_fire <= s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b_fire <= s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    ar_fire <= s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r_fire <= s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    b_resp_seen <= s_axi_bresp;
    r_resp_seen <= s_axi_rresp;
    r_data_seen <= s_axi_rdata;
    r_cycle_seen <= core_cycle;
    if ((s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1) || (s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1))
      response_waits <= response_waits + 1;
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      ar_cycle_seen <= core_cycle;
  end

  // ready inputs
  always @(negedge core_clk) begin
    case (ready_mode)
      READY_HIGH:
        splat_ready = 1;
      READY_LOW:
        splat_ready = 0;
      READY_AFTER_TRANSFER:
        splat_ready = !splat_fire;
      READY_RANDOM:
        splat_ready = draw(0, 99) < ready_percent;
      READY_TOGGLE:
        splat_ready = !splat_ready;
      default: begin
        if (stall_left > 0) begin
          splat_ready = 0;
          stall_left--;
        end else begin
          splat_ready = 1;
          if (draw(0, 99) < 2)
            stall_left = draw(200, 600);
        end
      end
    endcase
    if (axi_clk === 1'b1) begin
      s_axi_bready = !axi_ready_random || draw(0, 99) < axi_ready_percent;
      s_axi_rready = !axi_ready_random || draw(0, 99) < axi_ready_percent;
    end
  end

  // AXI master: signals change one core half-cycle after each axi_clk rising edge
  task automatic axi_tick();
    @(posedge axi_clk);
    @(negedge core_clk);
    axi_drive_time = $realtime;
  endtask

  task automatic axi_align();
    if ($realtime != axi_drive_time)
      axi_tick();
  endtask

  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] resp, output bit ok);
    int epoch;
    int waited;
    bit address_done;
    bit data_done;
    axi_align();
    epoch = axi_epoch;
    waited = 0;
    address_done = 0;
    data_done = 0;
    ok = 0;
    resp = 2'bxx;
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      axi_tick();
      if (axi_epoch != epoch)
        break;
      if (aw_fire) begin
        address_done = 1;
        s_axi_awvalid = 0;
      end
      if (w_fire) begin
        data_done = 1;
        s_axi_wvalid = 0;
      end
      if (b_fire && address_done && data_done) begin
        resp = b_resp_seen;
        ok = 1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        hang($sformatf("AXI write to %h: no response in %0d cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
  endtask

  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                              output bit ok);
    int epoch;
    int waited;
    bit address_done;
    axi_align();
    epoch = axi_epoch;
    waited = 0;
    address_done = 0;
    ok = 0;
    data = 'x;
    resp = 2'bxx;
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    forever begin
      axi_tick();
      if (axi_epoch != epoch)
        break;
      if (ar_fire) begin
        address_done = 1;
        s_axi_arvalid = 0;
      end
      if (r_fire && address_done) begin
        data = r_data_seen;
        resp = r_resp_seen;
        ok = 1;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        hang($sformatf("AXI read of %h: no response in %0d cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_arvalid = 0;
  endtask

  // One process serves each AXI channel and the fill port, so that the transfer code exists
  // once and not in every caller
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic [1:0]  write_resp;
  bit          write_ok;
  bit          write_request = 0;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  bit          read_ok;
  bit          read_request = 0;

  initial begin
    forever begin
      wait (write_request);
      axi_write_now(write_address, write_value, write_strobe, write_resp, write_ok);
      write_request = 0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      axi_read_now(read_address, read_value, read_resp, read_ok);
      read_request = 0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit ok);
    while (write_busy)
      @(negedge core_clk);
    write_busy = 1;
    write_address = address;
    write_value = data;
    write_strobe = strobe;
    write_request = 1;
    wait (!write_request);
    resp = write_resp;
    ok = write_ok;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit ok);
    while (read_busy)
      @(negedge core_clk);
    read_busy = 1;
    read_address = address;
    read_request = 1;
    wait (!read_request);
    data = read_value;
    resp = read_resp;
    ok = read_ok;
    read_busy = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected_resp = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit ok;
    axi_write(address, data, strobe, resp, ok);
    if (!ok)
      fail($sformatf("write of %h to %h was not answered", data, address));
    else if (resp !== expected_resp)
      fail($sformatf("write of %h to %h: response %b, expected %b", data, address, resp, expected_resp));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    axi_read(address, data, resp, ok);
    if (!ok)
      fail($sformatf("read of %h was not answered", address));
    else if (resp !== RESP_OKAY)
      fail($sformatf("read of %h: response %b", address, resp));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  // fill driver; leaves the beat on the port when a core reset interrupts it
  task automatic fill_edge();
    @(negedge core_clk);
    fill_drive_time = $realtime;
  endtask

  task automatic send_beats_now(input int first, input int count, input int gap_percent, output bit interrupted);
    int epoch;
    epoch = core_epoch;
    interrupted = 0;
    if ($realtime != fill_drive_time)
      fill_edge();
    for (int i = first; i < first + count; i++) begin
      int waited;
      while (gap_percent > 0 && draw(0, 99) < gap_percent) begin
        fill_valid = 0;
        fill_data = {draw_word(), draw_word(), draw_word(), draw_word()};
        fill_edge();
      end
      fill_valid = 1;
      fill_data = fill_beats[i][127:0];
      fill_last = fill_beats[i][128];
      waited = 0;
      do begin
        fill_edge();
        if (core_epoch != epoch) begin
          interrupted = 1;
          return;
        end
        waited++;
        if (waited > BEAT_TIMEOUT) begin
          hang($sformatf("fill beat %0d of case %s not taken in %0d cycles", i, case_name, BEAT_TIMEOUT));
          fill_valid = 0;
          return;
        end
      end while (!fill_fire);
      fill_position = i + 1;
    end
    fill_valid = 0;
  endtask

  int fill_first;
  int fill_count;
  int fill_gap;
  bit fill_interrupted;
  bit fill_request = 0;

  initial begin
    forever begin
      wait (fill_request);
      send_beats_now(fill_first, fill_count, fill_gap, fill_interrupted);
      fill_request = 0;
    end
  end

  task automatic send_beats(input int first, input int count, input int gap_percent, output bit interrupted);
    fill_first = first;
    fill_count = count;
    fill_gap = gap_percent;
    fill_request = 1;
    wait (!fill_request);
    interrupted = fill_interrupted;
  endtask

  task automatic send_chunk(input int chunk, input int gap_percent = 0);
    bit interrupted;
    send_beats(chunk_first_beat[chunk], chunk_beats[chunk], gap_percent, interrupted);
  endtask

  // resets, released on a core falling edge
  task automatic core_reset_pulse(input int cycles = RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 0;
    core_epoch++;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic axi_reset_pulse(input int cycles = RESET_CYCLES);
    @(negedge core_clk);
    axi_rst_n = 0;
    axi_epoch++;
    repeat (cycles)
      @(negedge core_clk);
    axi_rst_n = 1;
  endtask

  task automatic both_reset_pulse(input int cycles = RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 0;
    axi_rst_n = 0;
    core_epoch++;
    axi_epoch++;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // case files
  function automatic bit meta_loaded(int line);
    return meta[line] !== 32'hFFFF_FFFF;
  endfunction

  function automatic bit chunk_aborts(int chunk);
    return meta[4 + 5 * chunk][31];
  endfunction

  function automatic bit chunk_fill_aborts(int chunk);
    return meta[4 + 5 * chunk][30];
  endfunction

  task automatic load_case(input string name);
    string prefix;
    int splat_line;
    int chunk;
    int fill_lasts;
    case_name = name;
    if ($value$plusargs("case=%s", case_name))
      note($sformatf("case %s stands in for %s", case_name, name));
    prefix = {case_dir, "/", case_name};
    foreach (cfg_lines[i])
      cfg_lines[i] = '1;
    foreach (cfg2_lines[i])
      cfg2_lines[i] = '1;
    foreach (fill_beats[i])
      fill_beats[i] = '1;
    foreach (splat_lines[i])
      splat_lines[i] = '1;
    foreach (splat2_lines[i])
      splat2_lines[i] = '1;
    foreach (meta[i])
      meta[i] = '1;
    foreach (meta2[i])
      meta2[i] = '1;
    $readmemh({prefix, ".meta.hex"}, meta);
    if (!meta_loaded(0) || !meta_loaded(1) || !meta_loaded(2) || !meta_loaded(3)) begin
      hang($sformatf("case %s: %s.meta.hex missing or short", case_name, prefix));
      chunk_count = 0;
      beat_count = 0;
      cfg_count = 0;
      splat_count = 0;
      return;
    end
    cfg_count = meta[0];
    beat_count = meta[1];
    chunk_count = meta[2];
    splat_count = meta[3];
    if (cfg_count > MAX_CFG || beat_count > MAX_BEATS || chunk_count > MAX_CHUNKS || splat_count > MAX_SPLATS
        || chunk_count == 0 || !meta_loaded(3 + 5 * chunk_count)) begin
      hang($sformatf("case %s: counts out of the testbench's range or meta short", case_name));
      chunk_count = 0;
      beat_count = 0;
      cfg_count = 0;
      splat_count = 0;
      return;
    end
    $readmemh({prefix, ".cfg.hex"}, cfg_lines);
    $readmemh({prefix, ".fill.hex"}, fill_beats);
    if (splat_count > 0)
      $readmemh({prefix, ".splat.hex"}, splat_lines);
    if ((cfg_count > 0 && cfg_lines[cfg_count - 1] === '1) || fill_beats[beat_count - 1] === '1
        || (splat_count > 0 && splat_lines[splat_count - 1] === '1)) begin
      hang($sformatf("case %s: a case file is missing or shorter than its meta says", case_name));
      return;
    end

    // chunk layout: one chunk per fill_last
    chunk = 0;
    fill_lasts = 0;
    chunk_first_beat[0] = 0;
    for (int i = 0; i < beat_count; i++)
      if (fill_beats[i][128]) begin
        if (chunk < MAX_CHUNKS) begin
          chunk_beats[chunk] = i + 1 - chunk_first_beat[chunk];
          if (chunk + 1 < MAX_CHUNKS)
            chunk_first_beat[chunk + 1] = i + 1;
        end
        chunk++;
        fill_lasts++;
      end
    if (fill_lasts != chunk_count)
      fail($sformatf("case %s: %0d chunks in the meta but %0d beats with fill_last", case_name, chunk_count, fill_lasts));
    splat_line = 0;
    for (int c = 0; c < chunk_count; c++) begin
      chunk_first_splat[c] = splat_line;
      splat_line += meta[5 + 5 * c];
    end
    if (splat_line != splat_count)
      fail($sformatf("case %s: chunk splat counts add to %0d, meta says %0d", case_name, splat_line, splat_count));
    has_second = 0;
    cfg2_count = 0;
    second_from = -1;
    node_window = -1;
    if (meta_loaded(6 + 5 * chunk_count)) begin
      load_second_setting();
      node_window = meta[6 + 5 * chunk_count];
    end else if (meta_loaded(4 + 5 * chunk_count)) begin
      node_window = meta[4 + 5 * chunk_count];
    end
    note($sformatf("case %s: %0d configuration writes, %0d beats, %0d chunks, %0d splats%s",
                   case_name, cfg_count, beat_count, chunk_count, splat_count,
                   second_from >= 0 ? $sformatf(", second setting from chunk %0d", second_from) : ""));
  endtask

  // second setting of a case: cfg2 always, splat2 and meta2 when the case has them
  task automatic load_second_setting();
    string prefix;
    int line;
    prefix = {case_dir, "/", case_name};
    line = 4 + 5 * chunk_count;
    if (!meta_loaded(line) || !meta_loaded(line + 1)) begin
      fail($sformatf("case %s: no second setting in the meta", case_name));
      return;
    end
    cfg2_count = meta[line];
    second_from = meta[line + 1];
    $readmemh({prefix, ".cfg2.hex"}, cfg2_lines);
    if (cfg2_count == 0 || cfg2_count > MAX_CFG || cfg2_lines[cfg2_count - 1] === '1
        || second_from < 1 || second_from >= chunk_count) begin
      fail($sformatf("case %s: cfg2 file missing or short, or the change at chunk %0d", case_name, second_from));
      second_from = -1;
      return;
    end
    $readmemh({prefix, ".meta2.hex"}, meta2);
    if (meta2[2] === 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: meta2 file missing", case_name));
      return;
    end
    if (meta2[2] != chunk_count || meta2[3] > MAX_SPLATS) begin
      fail($sformatf("case %s: meta2 does not describe the same chunks", case_name));
      return;
    end
    $readmemh({prefix, ".splat2.hex"}, splat2_lines);
    if (meta2[3] > 0 && splat2_lines[meta2[3] - 1] === '1) begin
      fail($sformatf("case %s: splat2 file missing or short", case_name));
      return;
    end
    line = 0;
    for (int c = 0; c < chunk_count; c++) begin
      chunk_first_splat2[c] = line;
      line += meta2[5 + 5 * c];
    end
    has_second = 1;
  endtask

  // Registers chunk c with the scoreboard; a second setting is accepted as an alternative
  function automatic chunk_expect expect_chunk(int chunk, bit either_setting = 0);
    chunk_expect entry;
    logic [31:0] line;
    bit aborts;
    bit fill_aborts;

    // the arguments go through plain variables, which one simulator needs to pass them intact
    line = meta[4 + 5 * chunk];
    aborts = line[31];
    fill_aborts = line[30];
    entry = new(chunk, line[6:0], aborts, fill_aborts, sb.epoch);
    for (int i = 0; i < meta[5 + 5 * chunk]; i++)
      entry.expect_splat(0, splat_lines[chunk_first_splat[chunk] + i]);
    entry.tested[0] = meta[6 + 5 * chunk];
    entry.culled[0] = meta[7 + 5 * chunk];
    entry.emitted[0] = meta[8 + 5 * chunk];
    if (either_setting && has_second) begin
      for (int i = 0; i < meta2[5 + 5 * chunk]; i++)
        entry.expect_splat(1, splat2_lines[chunk_first_splat2[chunk] + i]);
      entry.tested[1] = meta2[6 + 5 * chunk];
      entry.culled[1] = meta2[7 + 5 * chunk];
      entry.emitted[1] = meta2[8 + 5 * chunk];
      entry.settings = 2;
    end
    sb.add(entry);
    return entry;
  endfunction

  // configuration
  task automatic write_setting(input int which);
    int count;
    logic [43:0] line;
    count = which == 0 ? cfg_count : cfg2_count;
    for (int i = 0; i < count; i++) begin
      line = which == 0 ? cfg_lines[i] : cfg2_lines[i];
      reg_write(line[43:32], line[31:0]);
    end
  endtask

  task automatic wait_commit_taken(input string what);
    logic [31:0] status;
    longint unsigned start;
    start = core_cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (core_cycle - start > DONE_TIMEOUT) begin
        hang($sformatf("%s: commit still pending after %0d cycles", what, DONE_TIMEOUT));
        return;
      end
    end while (status[STATUS_COMMIT_PENDING] !== 1'b0);
    if (status[STATUS_ACTIVE_VALID] !== 1'b1)
      fail($sformatf("%s: commit taken but STATUS.ACTIVE_VALID is %b", what, status[STATUS_ACTIVE_VALID]));
  endtask

  task automatic commit(input string what);
    reg_write(REG_CTRL, 32'h1);
    wait_commit_taken(what);
  endtask

  task automatic configure(input int which);
    write_setting(which);
    commit($sformatf("setting %0d of case %s", which + 1, case_name));
  endtask

  // completion
  task automatic wait_chunks_done(input int count, input string what, input int limit = DONE_TIMEOUT);
    logic [31:0] done;
    longint unsigned start;
    start = core_cycle;
    forever begin
      reg_read(REG_CHUNKS_DONE, done);
      if (!$isunknown(done) && done > sb.finished_in_epoch())
        fail($sformatf("%s: CHUNKS_DONE reads %0d, but only %0d chunks have sent all their splats", what, done,
                       sb.finished_in_epoch()));
      if (done === 32'(count))
        break;
      if (done > count) begin
        fail($sformatf("%s: CHUNKS_DONE reads %0d, only %0d chunks were sent", what, done, count));
        break;
      end
      if (core_cycle - start > limit) begin
        hang($sformatf("%s: CHUNKS_DONE reads %0d of %0d after %0d cycles", what, done, count, limit));
        break;
      end
    end
  endtask

  task automatic read_counters(output int values [5]);
    logic [31:0] data;
    for (int k = 0; k < 5; k++) begin
      reg_read(REG_NODES_TESTED + 12'(4 * k), data);
      values[k] = data;
    end
  endtask

  // Checks every chunk sent since the last core reset: splat sets and counters
  task automatic check_epoch(input string what);
    int counters [5];
    string problems [$];
    string summary;
    read_counters(counters);
    sb.check_epoch(counters, what, problems, summary);
    foreach (problems[i])
      fail(problems[i]);
    note(summary);
  endtask

  // Events: each expectation is 1, 0, or -1 for either
  task automatic check_events(input int done, input int error, input int taken, input int aborted, input string what);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] enable;
    reg_read(REG_IRQ_STATUS, events);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_ENABLE, enable);
    if (events[31:3] !== 0)
      fail($sformatf("%s: IRQ_STATUS reads %h", what, events));
    if (done >= 0 && events[IRQ_CHUNK_DONE] !== done[0])
      fail($sformatf("%s: IRQ_STATUS.CHUNK_DONE is %b, expected %0d", what, events[IRQ_CHUNK_DONE], done));
    if (error >= 0 && events[IRQ_CHUNK_ERROR] !== error[0])
      fail($sformatf("%s: IRQ_STATUS.CHUNK_ERROR is %b, expected %0d", what, events[IRQ_CHUNK_ERROR], error));
    if (taken >= 0 && events[IRQ_COMMIT_TAKEN] !== taken[0])
      fail($sformatf("%s: IRQ_STATUS.COMMIT_TAKEN is %b, expected %0d", what, events[IRQ_COMMIT_TAKEN], taken));
    if (aborted >= 0 && status[STATUS_ABORTED] !== aborted[0])
      fail($sformatf("%s: STATUS.ABORTED is %b, expected %0d", what, status[STATUS_ABORTED], aborted));
    axi_tick();
    axi_tick();
    if (irq !== |(events[2:0] & enable[2:0]))
      fail($sformatf("%s: irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq, events, enable));
  endtask

  task automatic clear_events(input string what);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);
    reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, {what, ", after clearing"});
    reg_expect(REG_STATUS, 0, 32'h1 << STATUS_ABORTED, {what, ", after clearing"});
    axi_tick();
    axi_tick();
    if (irq !== 1'b0)
      fail($sformatf("%s: irq stays high after IRQ_STATUS was cleared", what));
  endtask

  // Streams a whole case and polls CHUNKS_DONE meanwhile. With a second setting, it is written
  // and committed once the chunks before it are sent; those chunks may run under either
  // setting, but each under one, and in order.
  task automatic stream_case(input int gap_percent, input string what);
    int first_done;
    chunk_expect entries [$];
    first_done = sb.live_in_epoch();
    for (int c = 0; c < chunk_count; c++)
      entries.push_back(expect_chunk(c, c < second_from));
    fork
      begin
        bit interrupted;
        if (second_from < 0) begin
          send_beats(0, beat_count, gap_percent, interrupted);
        end else begin
          int split;
          split = chunk_first_beat[second_from];
          send_beats(0, split, gap_percent, interrupted);
          write_setting(1);
          reg_write(REG_CTRL, 32'h1);
          send_beats(split, beat_count - split, gap_percent, interrupted);
        end
      end
      wait_chunks_done(first_done + chunk_count, what);
    join
    if (second_from >= 0) begin
      wait_commit_taken({what, ", second setting"});
      check_setting_order(entries, what);
    end
  endtask

  function automatic void check_setting_order(chunk_expect entries [$], string what);
    int first_second;
    first_second = -1;
    foreach (entries[i]) begin
      if (entries[i].choice == 1 && first_second < 0)
        first_second = i;
      if (first_second >= 0 && entries[i].choice == 0)
        fail($sformatf("%s: chunk %0d ran under the first setting after chunk %0d ran under the second", what,
                       entries[i].index, entries[first_second].index));
    end
    note($sformatf("%s: the second setting took over at chunk %0d", what,
                   first_second < 0 ? second_from : first_second));
  endfunction

  function automatic bit any_abort_in_case();
    for (int c = 0; c < chunk_count; c++)
      if (chunk_aborts(c))
        return 1;
    return 0;
  endfunction

  // a case from configuration to events, with the port timing chosen by the caller
  task automatic run_case(input string name, input int gap_percent);
    bit aborts;
    load_case(name);
    configure(0);
    clear_events({name, ", after the commit"});
    reg_write(REG_IRQ_ENABLE, 32'h7);
    stream_case(gap_percent, name);
    ready_mode = READY_HIGH;
    axi_ready_random = 0;
    check_epoch(name);
    aborts = any_abort_in_case();
    check_events(1, aborts, second_from >= 0, aborts, name);
    clear_events(name);
  endtask

  // ---------------------------------------------------------------- workload
  task automatic poll_nodes(ref longint unsigned cycles [$], ref int values [$], input int chunks);
    logic [31:0] data;
    longint unsigned start;
    int reads;
    start = core_cycle;
    reads = 0;
    forever begin
      reg_read(REG_NODES_TESTED, data);
      cycles.push_back(r_cycle_seen);
      values.push_back(data);
      reads++;
      if (reads % 16 == 0) begin
        reg_read(REG_CHUNKS_DONE, data);
        if (data >= chunks)
          break;
      end
      if (core_cycle - start > DONE_TIMEOUT) begin
        hang($sformatf("workload: CHUNKS_DONE reads %0d of %0d after %0d cycles", data, chunks, DONE_TIMEOUT));
        break;
      end
    end
  endtask

  task automatic test_workload();
    longint unsigned sample_cycles [$];
    int sample_values [$];
    int chunk_ends [$];
    int stretch_tags [int];
    int total;
    int low;
    int high;
    int a;
    int b;
    int crossed;
    int node_count;
    longint unsigned node_cycles;
    real node_interval;
    real gaussian_interval;
    int leading;
    int first;
    int last;
    int limit;
    bit interrupted;

    load_case("workload");
    void'($value$plusargs("node_window=%d", node_window));
    if (node_window < 1)
      fail("workload: the case gives no node window");
    leading = 0;
    while (leading < chunk_count && meta[5 + 5 * leading] == 0)
      leading++;
    if (chunk_count - leading < 3)
      fail($sformatf("workload: %0d chunks with Gaussians, at least three are needed", chunk_count - leading));
    configure(0);
    clear_events("workload, after the commit");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CHUNK_DONE);
    ready_mode = READY_HIGH;

    // The whole case back to back. NODES_TESTED is sampled throughout, and every splat's cycle
    // and tag is kept for the Gaussian interval.
    total = 0;
    for (int c = 0; c < chunk_count; c++) begin
      void'(expect_chunk(c));
      total += meta[6 + 5 * c];
      chunk_ends.push_back(total);
    end
    splat_cycles.delete();
    splat_tags.delete();
    record_splats = 1;
    fork
      send_beats(0, beat_count, 0, interrupted);
      poll_nodes(sample_cycles, sample_values, chunk_count);
    join
    wait_chunks_done(chunk_count, "workload");
    record_splats = 0;
    check_epoch("workload");

    // Node interval over the node window, counted from the stream's first test. It runs from
    // the leading chunks without Gaussians into the first chunk with them, so no pop in it can
    // wait for a queue credit, and it must cross at least one chunk boundary.
    low = NODE_WINDOW_SKIP;
    high = node_window;
    a = -1;
    b = -1;
    // The stretch spans a whole number of 3-cycle periods, since a count taken over any
    // other length is cut in the middle of a test and reads one test high or low.
    foreach (sample_values[i])
      if (sample_values[i] >= low && sample_values[i] <= high) begin
        if (a < 0)
          a = i;
        if ((sample_cycles[i] - sample_cycles[a]) % 3 == 0)
          b = i;
      end
    node_count = 0;
    node_cycles = 0;
    crossed = 0;
    if (a >= 0 && b > a) begin
      node_count = sample_values[b] - sample_values[a];
      node_cycles = sample_cycles[b] - sample_cycles[a];
      for (int c = 0; c + 1 < chunk_count; c++)
        if (sample_values[a] < chunk_ends[c] && chunk_ends[c] < sample_values[b])
          crossed++;

      // the same stretch cut into pieces of about 100 tests, to show where the time goes
      for (int i = a, j = a; j <= b; j++)
        if (j == b || sample_values[j] - sample_values[i] >= 100) begin
          if (j > i)
            note($sformatf("workload: node tests %0d to %0d, %0.3f cycles each", sample_values[i], sample_values[j],
                           real'(sample_cycles[j] - sample_cycles[i]) / real'(sample_values[j] - sample_values[i])));
          i = j;
        end
      note($sformatf("workload: node tests %0d to %0d in cycles %0d to %0d, across %0d chunk boundaries",
                     sample_values[a], sample_values[b], sample_cycles[a], sample_cycles[b], crossed));
    end
    if (node_count < 1000)
      fail($sformatf("workload: node interval measured over %0d node tests, at least 1000 needed", node_count));
    if (crossed < 1)
      fail("workload: the node interval stretch crosses no chunk boundary");
    node_interval = node_count > 0 ? real'(node_cycles) / real'(node_count) : 0.0;

    // Gaussian interval over every splat after those of the first chunk with Gaussians
    first = meta[5 + 5 * leading];
    last = splat_cycles.size() - 1;
    if (last - first < 1000)
      fail($sformatf("workload: Gaussian interval over %0d splats, at least 1000 needed", last - first));
    for (int i = first; i <= last && i >= 0; i++)
      stretch_tags[int'(splat_tags[i])] = 1;
    if (stretch_tags.num() < 2)
      fail($sformatf("workload: the Gaussian interval stretch holds splats of %0d chunk", stretch_tags.num()));
    gaussian_interval = last > first ? real'(splat_cycles[last] - splat_cycles[first]) / real'(last - first) : 0.0;

    limit = (64 + mac_units - 1) / mac_units;
    note($sformatf("workload: %0d node tests in %0d cycles; splats %0d to %0d, of %0d chunks, in %0d cycles",
                   node_count, node_cycles, first, last, stretch_tags.num(),
                   last > first ? splat_cycles[last] - splat_cycles[first] : 0));
    $display("FIGURE node_interval %0.3f", node_interval);
    $display("FIGURE gaussian_interval %0.3f", gaussian_interval);
    $display("FIGURE mac_units %0d", mac_units);
    if (node_interval > 3.0)
      fail($sformatf("workload: node interval %0.3f cycles, the limit is 3", node_interval));
    if (gaussian_interval > real'(limit))
      fail($sformatf("workload: Gaussian interval %0.3f cycles, the limit is %0d for %0d units", gaussian_interval,
                     limit, mac_units));
    check_events(1, 0, 0, 0, "workload");
    clear_events("workload");
  endtask

  // ---------------------------------------------------------------- trees
  // One chunk alone: its splats, counter increments and events; an aborting chunk is
  // followed by the first chunk again, which must come out exact
  task automatic tree_chunk(input int chunk);
    string what;
    string kind;
    kind = "";
    if (chunk_fill_aborts(chunk))
      kind = ", aborts at the fill";
    else if (chunk_aborts(chunk))
      kind = ", aborts";
    what = $sformatf("trees chunk %0d (tag %0d%s)", chunk, meta[4 + 5 * chunk][6:0], kind);
    run_alone(expect_chunk(chunk), chunk_first_beat[chunk], chunk_beats[chunk], what);
  endtask

  task automatic run_alone(input chunk_expect entry, input int first, input int count, input string what);
    int counts_before [5];
    int counts_after [5];
    bit interrupted;
    read_counters(counts_before);
    send_beats(first, count, 0, interrupted);
    wait_chunks_done(sb.live_in_epoch(), what);
    read_counters(counts_after);
    if (entry.aborts) begin
      if (counts_after[0] - counts_before[0] > entry.tested[0] || counts_after[1] - counts_before[1] > entry.culled[0]
          || counts_after[2] - counts_before[2] > entry.emitted[0])
        fail($sformatf("%s: tested, culled, emitted %0d %0d %0d, at most %0d %0d %0d", what,
                       counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
                       counts_after[2] - counts_before[2], entry.tested[0], entry.culled[0], entry.emitted[0]));
    end else begin
      if (!entry.complete())
        fail($sformatf("%s: %0d of %0d splats%s", what, entry.received, entry.expected[0], entry.missing_text(4)));
      if (counts_after[0] - counts_before[0] != entry.tested[0] || counts_after[1] - counts_before[1] != entry.culled[0]
          || counts_after[2] - counts_before[2] != entry.emitted[0])
        fail($sformatf("%s: tested, culled, emitted %0d %0d %0d, expected %0d %0d %0d", what,
                       counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
                       counts_after[2] - counts_before[2], entry.tested[0], entry.culled[0], entry.emitted[0]));
    end
    if (counts_after[3] - counts_before[3] != entry.received)
      fail($sformatf("%s: SPLATS_SENT grew by %0d, %0d splats were taken", what, counts_after[3] - counts_before[3],
                     entry.received));
    if (counts_after[4] - counts_before[4] != 1)
      fail($sformatf("%s: CHUNKS_DONE grew by %0d", what, counts_after[4] - counts_before[4]));
    check_events(1, entry.aborts, 0, entry.aborts, what);
    clear_events(what);
    entry.closed = 1;
  endtask

  // ---------------------------------------------------------------- bench-built chunks
  // These chunks run under a setting of the testbench's own in which every outcome follows from
  // the specification. The planes have no coefficients, so each distance is the row's offset:
  // plane 0 culls a radius below OWN_THRESHOLD, the depth is 1.0 and no node is depth culled.
  // The matrix is zero but for M3 and M15, so w = M15, and px = M3 and py = 0 when M15 is 1.0.
  // With M15 = 0 every splat has w = +0 and NaN pixel positions. M12 to M14 may be -0 instead,
  // which leaves w = M15 for the mean at OWN_OFFSET, so M15 = -0 gives w = -0.
  localparam int OWN_BEATS = MAX_BEATS - 2048;
  localparam int OWN_THRESHOLD = 257;
  localparam logic [15:0] FP16_ONE = 16'h3C00;
  localparam logic [15:0] FP16_TWO = 16'h4000;
  localparam logic [15:0] FP16_ABOVE_ONE = 16'h3C04;
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_HUGE = 32'h501502F9;
  localparam logic [31:0] FP32_MINUS_HUGE = 32'hD01502F9;
  localparam logic [31:0] FP32_MINUS_THOUSAND = 32'hC47A_0000;
  localparam logic [31:0] FP32_MINUS_ZERO = 32'h8000_0000;

  typedef struct {
    logic [15:0] radius;
    logic [15:0] error;
    int          first_child;
    int          child_count;
    int          first_gauss;
    int          gauss_count;
  } own_node_t;

  own_node_t   own_nodes [$];
  int          own_gausses;
  int          own_next_beat;
  bit          own_cull_all;
  logic [31:0] own_m3;
  logic [31:0] own_m15;
  logic [31:0] own_m12_to_14;
  logic [15:0] own_offset;
  logic [31:0] own_near;
  logic [31:0] own_far;

  // FP16 magnitude to unsigned Q14.8, truncated, saturated at 16,384
  function automatic int fp16_fixed(logic [15:0] value);
    int exponent;
    int magnitude;
    exponent = int'(value[14:10]);
    magnitude = int'({1'b1, value[9:0]});
    if (exponent == 0)
      return 0;
    if (exponent >= 29)
      return (1 << 22) - 1;
    if (exponent >= 17)
      return magnitude << (exponent - 17);
    return magnitude >> (17 - exponent);
  endfunction

  // FP32 to signed Q16.8, truncated, saturated, NaN to 0
  function automatic logic [23:0] fp32_q16_8(logic [31:0] value);
    int exponent;
    logic [23:0] magnitude;
    exponent = int'(value[30:23]);
    if (exponent == 255 && value[22:0] != 0)
      return 24'h00_0000;
    if (exponent >= 142)
      return value[31] ? 24'h80_0000 : 24'h7F_FFFF;
    magnitude = (exponent == 0 || exponent < 119) ? 24'd0 : 24'({1'b1, value[22:0]} >> (142 - exponent));
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic void own_begin();
    own_nodes.delete();
    own_gausses = 0;
  endfunction

  function automatic void own_node(logic [15:0] radius, logic [15:0] error, int first_child, int child_count,
                                   int gauss_count);
    own_node_t node;
    node.radius = radius;
    node.error = error;
    node.first_child = first_child;
    node.child_count = child_count;
    node.first_gauss = gauss_count > 0 ? own_gausses : 0;
    node.gauss_count = gauss_count;
    own_gausses += gauss_count;
    own_nodes.push_back(node);
  endfunction

  function automatic logic [15:0] own_opacity(int gauss);
    return 16'h3800 + 16'(gauss);
  endfunction

  function automatic logic [159:0] own_gauss_record(int gauss);
    logic [159:0] record;
    record = '0;
    record[15:0] = own_offset;
    record[31:16] = own_offset;
    record[47:32] = own_offset;
    record[63:48] = FP16_ONE;
    record[111:96] = FP16_ONE;
    record[143:128] = FP16_ONE;
    record[159:144] = own_opacity(gauss);
    return record;
  endfunction

  // Every splat under this setting is not valid: w is zero, or px saturates or is NaN
  function automatic splat_t own_splat(bit [6:0] tag, int gauss);
    splat_t record;
    logic [31:0] px;
    logic [31:0] py;
    px = own_m15[30:0] == 31'h0 ? FP32_NAN : own_m3;
    py = own_m15[30:0] == 31'h0 ? FP32_NAN : 32'h0;
    record = '0;
    record[8:0] = 9'(gauss);
    record[15:9] = tag;
    record[23:16] = 8'hFF;
    record[31:24] = 8'hFF;
    record[71:48] = fp32_q16_8(px);
    record[95:72] = fp32_q16_8(py);
    record[127:96] = own_m15;
    record[191:176] = own_opacity(gauss);
    return record;
  endfunction

  // Lays the chunk out as beats; with extra beats the counted end has no fill_last
  task automatic own_build(input bit [6:0] tag, input int extra_beats, output int first, output int count);
    logic [127:0] data;
    logic [159:0] record;
    int region_beats;
    first = own_next_beat;
    data = '0;
    data[9:0] = 10'(own_nodes.size());
    data[25:16] = 10'(own_gausses);
    data[38:32] = tag;
    fill_beats[own_next_beat] = 136'(data);
    own_next_beat++;
    foreach (own_nodes[i]) begin
      data = '0;
      data[81:66] = own_nodes[i].radius;
      data[97:82] = own_nodes[i].error;
      data[106:98] = 9'(own_nodes[i].first_child);
      data[110:107] = 4'(own_nodes[i].child_count);
      data[119:111] = 9'(own_nodes[i].first_gauss);
      data[126:120] = 7'(own_nodes[i].gauss_count);
      fill_beats[own_next_beat] = 136'(data);
      own_next_beat++;
    end
    region_beats = (160 * own_gausses + 127) / 128;
    for (int k = 0; k < region_beats; k++) begin
      for (int position = 128 * k; position < 128 * k + 128; position++) begin
        record = own_gauss_record(position / 160);
        data[position % 128] = position / 160 < own_gausses ? record[position % 160] : 1'b0;
      end
      fill_beats[own_next_beat] = 136'(data);
      own_next_beat++;
    end
    for (int k = 0; k < extra_beats; k++)
      fill_beats[own_next_beat + k] = 136'(k + 1);
    own_next_beat += extra_beats;
    fill_beats[own_next_beat - 1][128] = 1'b1;
    count = own_next_beat - first;
  endtask

  // Expected outcome, counted as a legal completion in which a node at level 15 that would
  // descend is tested and culled, and its children are not reached
  function automatic chunk_expect own_expect(int index, bit [6:0] tag, bit fill_abort);
    chunk_expect entry;
    int work_index [$];
    int work_level [$];
    int emitted_nodes [$];
    int tested;
    int culled;
    bit aborts;
    tested = 0;
    culled = 0;
    aborts = fill_abort;
    if (!fill_abort) begin
      work_index.push_back(0);
      work_level.push_back(0);
    end
    while (work_index.size() > 0) begin
      int i;
      int level;
      i = work_index.pop_back();
      level = work_level.pop_back();
      tested++;
      if (own_cull_all || fp16_fixed(own_nodes[i].radius) < OWN_THRESHOLD) begin
        culled++;
      end else if (own_nodes[i].child_count == 0 || fp16_fixed(own_nodes[i].error) == 0) begin
        emitted_nodes.push_back(i);
      end else if (level == 15) begin
        aborts = 1;
        culled++;
      end else begin
        for (int k = 0; k < own_nodes[i].child_count; k++) begin
          work_index.push_back(own_nodes[i].first_child + k);
          work_level.push_back(level + 1);
        end
      end
    end
    entry = new(index, tag, aborts, fill_abort, sb.epoch);
    foreach (emitted_nodes[n])
      for (int g = 0; g < own_nodes[emitted_nodes[n]].gauss_count; g++)
        entry.expect_splat(0, own_splat(tag, own_nodes[emitted_nodes[n]].first_gauss + g));
    entry.tested[0] = tested;
    entry.culled[0] = culled;
    entry.emitted[0] = emitted_nodes.size();
    sb.add(entry);
    return entry;
  endfunction

  task automatic own_run(input bit [6:0] tag, input string what, input int extra_beats = 0);
    int first;
    int count;
    own_build(tag, extra_beats, first, count);
    run_alone(own_expect(1000 + int'(tag), tag, extra_beats > 0), first, count,
              $sformatf("%s (tag %0d)", what, tag));
  endtask

  task automatic own_setting(input string what);
    reg_write(REG_VIEWPORT, 32'h0000_0F0F);
    reg_write(REG_NEAR, own_near);
    reg_write(REG_FAR, own_far);
    reg_write(REG_LOD_SCALE, 32'h00FF_FFFF);
    for (int k = 0; k < 16; k++)
      reg_write(REG_MATRIX0 + 12'(4 * k), k == 3 ? own_m3 : (k == 15 ? own_m15 : (k >= 12 ? own_m12_to_14 : 32'h0)));
    for (int row = 0; row < 5; row++) begin
      reg_write(REG_ROW0_AB + 12'(12 * row), 32'h0);
      reg_write(REG_ROW0_AB + 12'(12 * row + 4), 32'h0);
      reg_write(REG_ROW0_AB + 12'(12 * row + 8), row == 0 ? 32'(-OWN_THRESHOLD) & 32'h00FF_FFFF
                                                 : (row == 4 ? 32'd256 : 32'h007F_FFFF));
    end
    commit(what);
    clear_events(what);
  endtask

  // One leaf with one Gaussian: the chunk is done only after that splat is taken
  function automatic void own_single();
    own_begin();
    own_node(FP16_TWO, 16'h0, 0, 0, 1);
  endfunction

  // The one-Gaussian chunk again, streamed behind chunks of eight Gaussians that are still live
  // when it ends, so that it runs in another context
  task automatic own_single_behind(input int live);
    chunk_expect entries [$];
    string what;
    int first;
    int count;
    int total;
    int done_before;
    int counts_before [5];
    int counts_after [5];
    int received;
    bit interrupted;
    what = $sformatf("own chunk, one Gaussian behind %0d live chunks", live);
    done_before = sb.live_in_epoch();
    read_counters(counts_before);
    total = 0;
    for (int k = 0; k <= live; k++) begin
      bit [6:0] tag;
      tag = 7'(110 + 4 * live + k);
      own_begin();
      if (k < live)
        own_node(FP16_TWO, 16'h0, 0, 0, 8);
      else
        own_node(FP16_TWO, 16'h0, 0, 0, 1);
      own_build(tag, 0, first, count);
      entries.push_back(own_expect(1000 + int'(tag), tag, 0));
      if (k == 0)
        total = first;
    end
    send_beats(total, first + count - total, 0, interrupted);
    wait_chunks_done(done_before + live + 1, what);
    read_counters(counts_after);
    received = 0;
    foreach (entries[i]) begin
      if (!entries[i].complete())
        fail($sformatf("%s: chunk with tag %0d sent %0d of %0d splats", what, entries[i].tag, entries[i].received,
                       entries[i].expected[0]));
      received += entries[i].received;
      entries[i].closed = 1;
    end
    if (counts_after[0] - counts_before[0] != live + 1 || counts_after[2] - counts_before[2] != live + 1
        || counts_after[3] - counts_before[3] != received)
      fail($sformatf("%s: tested, emitted and sent grew by %0d %0d %0d, expected %0d %0d %0d", what,
                     counts_after[0] - counts_before[0], counts_after[2] - counts_before[2],
                     counts_after[3] - counts_before[3], live + 1, live + 1, received));
    check_events(1, 0, 0, 0, what);
    clear_events(what);
  endtask

  // Chunks of one leaf with twelve Gaussians, streamed back to back behind a splat port that
  // takes one splat at a time, every STALL_DONE_GAP core cycles. Between takes the pipeline
  // stands still with later Gaussians waiting in it. After each take, CHUNKS_DONE must count
  // every chunk whose splats are all in, within the 64 core cycles that the Cerulean-PCU
  // interface allows (section Counters), and the splats waiting behind it must not hold it
  // back. Four contexts rotate, so each context ends a chunk in front of another context's
  // Gaussians.
  localparam int STALL_DONE_CHUNKS = 8;
  localparam int STALL_DONE_GAUSSIANS = 12;
  localparam int STALL_DONE_GAP = 24;
  localparam int STALL_DONE_LIMIT = 64;

  task automatic own_done_under_stall();
    chunk_expect entries [$];
    string what;
    int first;
    int count;
    int total;
    int done_before;
    int counts_before [5];
    int counts_after [5];
    int received;
    int longest;
    bit interrupted;
    what = "own chunks, each done while the splat port stalls behind it";
    done_before = sb.live_in_epoch();
    read_counters(counts_before);
    total = 0;
    for (int k = 0; k < STALL_DONE_CHUNKS; k++) begin
      bit [6:0] tag;
      tag = 7'(80 + k);
      own_begin();
      own_node(FP16_TWO, 16'h0, 0, 0, STALL_DONE_GAUSSIANS);
      own_build(tag, 0, first, count);
      entries.push_back(own_expect(1000 + int'(tag), tag, 0));
      if (k == 0)
        total = first;
      if (entries[k].expected[0] != STALL_DONE_GAUSSIANS)
        fail($sformatf("%s: the chunk with tag %0d expects %0d splats, not %0d", what, tag, entries[k].expected[0],
                       STALL_DONE_GAUSSIANS));
    end
    longest = 0;
    ready_mode = READY_LOW;
    fork
      send_beats(total, first + count - total, 0, interrupted);
      begin
        int checked;
        int sent_chunks;
        checked = 0;
        sent_chunks = 0;
        while (sent_chunks < STALL_DONE_CHUNKS) begin
          core_wait(STALL_DONE_GAP);
          ready_mode = READY_HIGH;
          core_wait(1);
          ready_mode = READY_LOW;
          core_wait(2);
          sent_chunks = 0;
          foreach (entries[i])
            sent_chunks += entries[i].complete();
          if (sent_chunks > checked && sent_chunks < STALL_DONE_CHUNKS) begin
            logic [31:0] done;
            longint unsigned start;
            start = core_cycle;
            forever begin
              reg_read(REG_CHUNKS_DONE, done);
              if (!$isunknown(done) && done >= 32'(done_before + sent_chunks)) begin
                longest = core_cycle - start > longest ? int'(core_cycle - start) : longest;
                break;
              end
              if (core_cycle - start > STALL_DONE_LIMIT) begin
                fail($sformatf("%s: CHUNKS_DONE reads %0d, %0d core cycles after the last splat of chunk %0d of %0d was taken",
                               what, done, STALL_DONE_LIMIT, sent_chunks, STALL_DONE_CHUNKS));
                break;
              end
            end
            checked = sent_chunks;
          end
        end
      end
    join
    ready_mode = READY_HIGH;
    note($sformatf("%s: CHUNKS_DONE counted each chunk at most %0d core cycles after its last splat", what,
                   longest));
    wait_chunks_done(done_before + STALL_DONE_CHUNKS, what);
    read_counters(counts_after);
    received = 0;
    foreach (entries[i]) begin
      if (!entries[i].complete())
        fail($sformatf("%s: chunk with tag %0d sent %0d of %0d splats", what, entries[i].tag, entries[i].received,
                       entries[i].expected[0]));
      received += entries[i].received;
      entries[i].closed = 1;
    end
    if (counts_after[0] - counts_before[0] != STALL_DONE_CHUNKS
        || counts_after[2] - counts_before[2] != STALL_DONE_CHUNKS || counts_after[3] - counts_before[3] != received)
      fail($sformatf("%s: tested, emitted and sent grew by %0d %0d %0d, expected %0d %0d %0d", what,
                     counts_after[0] - counts_before[0], counts_after[2] - counts_before[2],
                     counts_after[3] - counts_before[3], STALL_DONE_CHUNKS, STALL_DONE_CHUNKS, received));
    check_events(1, 0, 0, 0, what);
    clear_events(what);
  endtask

  task automatic test_own_chunks();
    splat_t minus_zero;
    own_next_beat = OWN_BEATS;
    own_cull_all = 0;
    own_m3 = 32'h0;
    own_m15 = 32'h0;
    own_m12_to_14 = 32'h0;
    own_offset = 16'h0;
    own_near = FP32_MINUS_THOUSAND;
    own_far = FP32_HUGE;
    own_setting("own setting");

    // radius against plane 0, in every bank: 1.0039 passes and 1.0 is culled
    own_begin();
    own_node(FP16_TWO, FP16_ONE, 1, 15, 0);
    for (int i = 1; i < 16; i++)
      own_node(i % 4 == 2 ? FP16_ONE : (i % 4 == 0 ? FP16_TWO : FP16_ABOVE_ONE), 16'h0, 0, 0, 1);
    own_run(7'd100, "own chunk, radius at the plane");

    // Depth limit under a deep stack: ranges at levels 8 and 9 wait below others and the
    // spine under them reaches level 15 and would descend, so the chunk aborts
    own_begin();
    for (int i = 0; i < 7; i++)
      own_node(FP16_TWO, FP16_ONE, i + 1, 1, 0);
    own_node(FP16_TWO, FP16_ONE, 8, 2, 0);
    own_node(FP16_TWO, FP16_ONE, 10, 3, 0);
    own_node(FP16_TWO, FP16_ONE, 20, 2, 0);
    own_node(FP16_TWO, 16'h0, 0, 0, 1);
    own_node(FP16_TWO, 16'h0, 0, 0, 1);
    for (int i = 12; i < 19; i++)
      own_node(FP16_TWO, FP16_ONE, i + 1, 1, 0);
    own_node(FP16_TWO, 16'h0, 0, 0, 1);
    own_node(FP16_TWO, 16'h0, 0, 0, 1);
    own_node(FP16_TWO, 16'h0, 0, 0, 1);
    own_run(7'd101, "own chunk, depth limit below waiting ranges");

    own_single();
    own_run(7'd102, "own chunk, one Gaussian");
    for (int live = 1; live < 4; live++)
      own_single_behind(live);

    // Gaussian region without fill_last at its counted end
    own_begin();
    own_node(FP16_TWO, 16'h0, 0, 0, 2);
    own_run(7'd103, "own chunk, fill_last missing after the Gaussian beats", 2);

    // px = M3: above the Q16.8 range, below it, and NaN
    own_m15 = FP32_ONE;
    own_m3 = 32'h7F00_0001;
    own_setting("own setting, M3 near the largest finite value");
    own_single();
    own_run(7'd104, "own chunk, px saturates high");
    own_done_under_stall();
    own_m3 = 32'hF149_F2CA;
    own_setting("own setting, M3 = -1e30");
    own_single();
    own_run(7'd105, "own chunk, px saturates low");
    own_m3 = FP32_NAN;
    own_setting("own setting, M3 NaN");
    own_single();
    own_run(7'd106, "own chunk, px NaN");

    // w = -0: M12 to M15 are -0 and the mean is (1, 1, 1), so each step of the w chain adds
    // -0 x 1 to -0. The splat must carry depth 0x80000000 with the empty box and zero conic.
    own_m3 = 32'h0;
    own_m15 = FP32_MINUS_ZERO;
    own_m12_to_14 = FP32_MINUS_ZERO;
    own_offset = FP16_ONE;
    own_setting("own setting, M12 to M15 = -0");
    own_single();
    minus_zero = own_splat(7'd109, 0);
    if (minus_zero[127:96] !== FP32_MINUS_ZERO || minus_zero[47:16] !== 32'h0000_FFFF || minus_zero[175:128] !== '0)
      fail("trees: the expected splat for w = -0 is not the empty splat with depth 0x80000000");
    own_run(7'd109, "own chunk, w = -0");
    own_m15 = FP32_ONE;
    own_m12_to_14 = 32'h0;
    own_offset = 16'h0;

    // NEAR and FAR saturated so that the root is culled
    own_cull_all = 1;
    own_near = FP32_HUGE;
    own_setting("own setting, NEAR beyond every depth");
    own_single();
    own_run(7'd107, "own chunk, culled by NEAR");
    own_near = FP32_MINUS_THOUSAND;
    own_far = FP32_MINUS_HUGE;
    own_setting("own setting, FAR below every depth");
    own_single();
    own_run(7'd108, "own chunk, culled by FAR");
  endtask

  // The deep chunk's stack stays at 16 entries used or reserved while four nodes are in flight,
  // then its descent runs on alone to level 15. The newer chunk's header is sent at every core
  // cycle of an offset window after the deep chunk's last beat, so that its node writes meet
  // the deep chunk's reads in each order, and its root is pushed before, during and after
  // each of the last four serial steps, the deepest point included.
  localparam int ROOT_PUSH_FIRST = 150;
  localparam int ROOT_PUSH_LAST = 190;

  function automatic int chunk_with_tag(int tag);
    for (int c = 0; c < chunk_count; c++)
      if (meta[4 + 5 * c][6:0] == 7'(tag))
        return c;
    return -1;
  endfunction

  task automatic root_push_sweep(input int deep_tag, input int newer_tag);
    int deep;
    int newer;
    deep = chunk_with_tag(deep_tag);
    newer = chunk_with_tag(newer_tag);
    if (deep < 0 || newer < 0 || chunk_aborts(deep) || chunk_aborts(newer)) begin
      fail($sformatf("trees: no legal chunks with tags %0d and %0d for the root-push sweep", deep_tag, newer_tag));
      return;
    end
    for (int offset = ROOT_PUSH_FIRST; offset <= ROOT_PUSH_LAST; offset++) begin
      chunk_expect entries [2];
      int counts_before [5];
      int counts_after [5];
      int done_before;
      string what;
      what = $sformatf("trees, root of tag %0d pushed %0d cycles after tag %0d", newer_tag, offset, deep_tag);
      done_before = sb.live_in_epoch();
      read_counters(counts_before);
      entries[0] = expect_chunk(deep);
      entries[1] = expect_chunk(newer);
      send_chunk(deep);
      core_wait(offset);
      send_chunk(newer);
      wait_chunks_done(done_before + 2, what);
      read_counters(counts_after);
      foreach (entries[i])
        if (!entries[i].complete())
          fail($sformatf("%s: tag %0d sent %0d of %0d splats%s", what, entries[i].tag, entries[i].received,
                         entries[i].expected[0], entries[i].missing_text(4)));
      if (counts_after[0] - counts_before[0] != entries[0].tested[0] + entries[1].tested[0]
          || counts_after[1] - counts_before[1] != entries[0].culled[0] + entries[1].culled[0]
          || counts_after[2] - counts_before[2] != entries[0].emitted[0] + entries[1].emitted[0])
        fail($sformatf("%s: tested, culled, emitted grew by %0d %0d %0d, expected %0d %0d %0d", what,
                       counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
                       counts_after[2] - counts_before[2], entries[0].tested[0] + entries[1].tested[0],
                       entries[0].culled[0] + entries[1].culled[0], entries[0].emitted[0] + entries[1].emitted[0]));
      check_events(1, 0, 0, 0, what);
      clear_events(what);
      foreach (entries[i])
        entries[i].closed = 1;
    end
    check_epoch("trees, root pushes on the deep chunk");
  endtask

  task automatic test_trees();
    int recovery;
    load_case("trees");
    configure(0);
    clear_events("trees, after the commit");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    recovery = -1;
    for (int c = 0; c < chunk_count && recovery < 0; c++)
      if (!chunk_aborts(c) && meta[5 + 5 * c] > 0)
        recovery = c;
    if (recovery < 0)
      fail("trees: no legal chunk with splats to recover with");
    for (int c = 0; c < chunk_count; c++) begin
      tree_chunk(c);
      if (chunk_aborts(c) && recovery >= 0)
        tree_chunk(recovery);
    end
    check_epoch("trees, one chunk at a time");

    // the whole case back to back, so chunk boundaries fall while the old chunk's stack is deep
    reg_write(REG_IRQ_ENABLE, 32'h7);
    stream_case(0, "trees, back to back");
    check_epoch("trees, back to back");
    check_events(1, any_abort_in_case(), 0, any_abort_in_case(), "trees, back to back");
    clear_events("trees, back to back");

    root_push_sweep(23, 24);
    test_own_chunks();
  endtask

  // ---------------------------------------------------------------- config
  task automatic check_reset_values(input string what);
    for (int k = 0; k < SHADOW_COUNT; k++)
      reg_expect(shadow_address(k), 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_register_access();
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h0000_0000};
    logic [11:0] unmapped [6] = '{12'h020, 12'h03C, 12'h0BC, 12'h0FC, 12'h114, 12'hFFC};
    int counters [5];

    check_reset_values("reset value");
    reg_expect(REG_STATUS, 0, 32'hFFFF_FFFF, "reset value");
    read_counters(counters);
    foreach (counters[k])
      if (counters[k] != 0)
        fail($sformatf("reset value: counter %0d reads %0d", k, counters[k]));
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address");

    // shadow registers: every pattern, with the unused bits reading 0
    foreach (patterns[p])
      for (int k = 0; k < SHADOW_COUNT; k++) begin
        reg_write(shadow_address(k), patterns[p] ^ 32'(k));
        reg_expect(shadow_address(k), (patterns[p] ^ 32'(k)) & shadow_mask(shadow_address(k)), 32'hFFFF_FFFF,
                   "shadow register write and read back");
      end

    // byte strobes and the ignored low address bits
    reg_write(REG_NEAR, 32'h0);
    reg_write(REG_NEAR, 32'hFFFF_FFFF, RESP_OKAY, 4'b0101);
    reg_expect(REG_NEAR, 32'h00FF_00FF, 32'hFFFF_FFFF, "write with strobes 0101");
    reg_write(REG_NEAR | 12'h3, 32'h1234_5678, RESP_OKAY, 4'b1010);
    reg_expect(REG_NEAR, 32'h12FF_56FF, 32'hFFFF_FFFF, "write with strobes 1010 to an unaligned address");
    reg_expect(REG_NEAR | 12'h2, 32'h12FF_56FF, 32'hFFFF_FFFF, "read from an unaligned address");
    reg_write(REG_FAR, 32'h0);

    // read-only, unmapped and write-one registers
    reg_write(REG_NODES_TESTED, 32'hFFFF_FFFF);
    reg_write(REG_CHUNKS_DONE, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    read_counters(counters);
    foreach (counters[k])
      if (counters[k] != 0)
        fail($sformatf("write to a read-only counter changed it: counter %0d reads %0d", k, counters[k]));
    reg_expect(REG_STATUS, 0, 32'hFFFF_FFFF, "write to read-only STATUS bits");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address after a write");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of ones with nothing pending");
    for (int k = 0; k < SHADOW_COUNT; k++)
      reg_write(shadow_address(k), 32'h0);
  endtask

  // A read and a write that meet on one register: the read returns the value from before the write
  task automatic check_read_write_meet();
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_ok;
    bit write_ok;
    longint unsigned write_cycle;
    longint unsigned read_cycle;
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_LOD_SCALE, 32'h0000_1111 * (round + 1));
      axi_tick();
      fork
        begin
          axi_write(REG_LOD_SCALE, 32'h00AB_CDEF ^ 32'(round), 4'hF, write_resp, write_ok);
        end
        begin
          repeat (round)
            axi_tick();
          axi_read(REG_LOD_SCALE, data, read_resp, read_ok);
          read_cycle = ar_cycle_seen;
        end
        begin
          @(posedge axi_clk iff (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
          write_cycle = core_cycle;
        end
      join
      note($sformatf("config: read of LOD_SCALE accepted %0d core cycles after the write, returned %h",
                     longint'(read_cycle) - longint'(write_cycle), data));
      if (!read_ok || !write_ok)
        fail("read and write on one register: a transfer was not answered");
      else if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY)
        fail($sformatf("read and write on one register: responses %b and %b", read_resp, write_resp));
      else if (read_cycle <= write_cycle && data !== 32'h0000_1111 * (round + 1))
        fail($sformatf("read accepted with or before a write to LOD_SCALE returned %h, expected the old value %h",
                       data, 32'h0000_1111 * (round + 1)));
      else if (read_cycle > write_cycle && data !== (32'h00AB_CDEF ^ 32'(round)))
        fail($sformatf("read accepted after a write to LOD_SCALE returned %h, expected %h", data,
                       32'h00AB_CDEF ^ 32'(round)));
    end
    reg_write(REG_LOD_SCALE, 32'h0);
  endtask

  function automatic logic [31:0] setting_value(int which, logic [11:0] address, logic [31:0] otherwise);
    int count;
    logic [43:0] line;
    logic [31:0] value;
    value = otherwise;
    count = which == 0 ? cfg_count : cfg2_count;
    for (int i = 0; i < count; i++) begin
      line = which == 0 ? cfg_lines[i] : cfg2_lines[i];
      if (line[43:32] == address)
        value = line[31:0];
    end
    return value;
  endfunction

  task automatic wait_nodes_tested(input string what);
    logic [31:0] data;
    longint unsigned start;
    start = core_cycle;
    do begin
      reg_read(REG_NODES_TESTED, data);
      if (core_cycle - start > DONE_TIMEOUT) begin
        hang($sformatf("%s: no node tested after %0d cycles", what, DONE_TIMEOUT));
        return;
      end
    end while (data === 0);
  endtask

  task automatic test_config();
    chunk_expect held;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int first_after;
    int total;
    chunk_expect entries [$];

    check_register_access();
    check_read_write_meet();

    load_case("config");
    if (chunk_count < 3 || second_from < 1)
      fail($sformatf("config: %0d chunks with the second setting from chunk %0d, need a chunk on each side",
                     chunk_count, second_from));
    configure(0);

    // irq follows IRQ_STATUS and IRQ_ENABLE
    check_events(-1, 0, 1, 0, "config, commit with the interrupt masked");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_COMMIT_TAKEN);
    check_events(0, 0, 1, 0, "config, commit with the interrupt enabled");
    if (irq !== 1'b1)
      fail("config: irq low with COMMIT_TAKEN pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h7, RESP_OKAY, 4'b1110);
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_COMMIT_TAKEN, 32'hFFFF_FFFF, "W1C of IRQ_STATUS with strobe 0 on byte 0");
    clear_events("config, interrupt");
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // commit forced between the 8th and 9th MATRIX write while a chunk runs on the first setting
    if (meta[5] == 0)
      fail("config: chunk 0 has no splats, so it cannot hold the pipeline during the commit");
    ready_mode = READY_LOW;
    held = expect_chunk(0);
    send_chunk(0);
    wait_nodes_tested("config, chunk 0 before the forced commit");
    for (int k = 0; k < 8; k++)
      reg_write(REG_MATRIX0 + 12'(4 * k), setting_value(1, REG_MATRIX0 + 12'(4 * k), 32'h3F80_0000 + 32'(k)));
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING,
               "config, commit while a chunk holds the pipeline");
    old_value = setting_value(0, REG_MATRIX0 + 12'd32, 32'h0);
    new_value = setting_value(1, REG_MATRIX0 + 12'd32, old_value ^ 32'h0040_0000);
    reg_write(REG_MATRIX0 + 12'd32, new_value, RESP_SLVERR);
    reg_expect(REG_MATRIX0 + 12'd32, old_value, 32'hFFFF_FFFF, "config, MATRIX8 written while the commit is pending");
    reg_write(REG_NEAR, 32'h4000_0000, RESP_SLVERR);
    reg_expect(REG_NEAR, setting_value(0, REG_NEAR, 32'h0), 32'hFFFF_FFFF, "config, NEAR written while the commit is pending");
    reg_write(REG_ROW0_AB + 12'd56, 32'h1, RESP_SLVERR);
    reg_expect(REG_ROW0_AB + 12'd56, setting_value(0, REG_ROW0_AB + 12'd56, 32'h0), 32'hFFFF_FFFF,
               "config, ROW4_D written while the commit is pending");
    reg_expect(REG_MATRIX0, setting_value(1, REG_MATRIX0, 32'h3F80_0000), 32'hFFFF_FFFF,
               "config, MATRIX0 written before the commit");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING,
               "config, second commit while one is pending");
    core_wait(200);
    reg_expect(REG_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING,
               "config, commit with a chunk still live");
    ready_mode = READY_HIGH;
    wait_commit_taken("config, forced commit");
    wait_chunks_done(1, "config, chunk held during the commit");
    if (!held.complete())
      fail($sformatf("config: chunk 0 held across a commit sent %0d of %0d splats%s", held.received, held.expected[0],
                     held.missing_text(4)));
    check_events(1, 0, 1, 0, "config, forced commit");
    clear_events("config, forced commit");

    // back to the first setting
    for (int k = 0; k < 8; k++)
      reg_write(REG_MATRIX0 + 12'(4 * k), setting_value(0, REG_MATRIX0 + 12'(4 * k), 32'h0));
    commit("config, first setting restored");
    clear_events("config, first setting restored");

    // AXI reset with a commit pending: the commit is cancelled and the active copy stays
    ready_mode = READY_LOW;
    held = expect_chunk(1);
    send_chunk(1);
    wait_nodes_tested("config, chunk 1 before a cancelled commit");
    write_setting(1);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING,
               "config, commit held by a live chunk before an AXI reset");
    axi_reset_pulse();
    core_wait(4);
    reg_expect(REG_STATUS, 32'h1 << STATUS_ACTIVE_VALID, (32'h1 << STATUS_ACTIVE_VALID) | (32'h1 << STATUS_COMMIT_PENDING),
               "config, STATUS after an AXI reset with a commit pending");
    check_reset_values("config, after an AXI reset with a commit pending");
    ready_mode = READY_HIGH;
    wait_chunks_done(2, "config, chunk held across a cancelled commit");
    held.closed = 1;
    void'(expect_chunk(0));
    send_chunk(0);
    wait_chunks_done(3, "config, chunk after a cancelled commit");
    check_events(-1, 0, 0, 0, "config, after a cancelled commit");
    clear_events("config, after a cancelled commit");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    write_setting(0);

    // a camera change between back-to-back chunks
    for (int c = 0; c < second_from; c++)
      entries.push_back(expect_chunk(c, 1));
    for (int c = 0; c < second_from; c++)
      send_chunk(c);
    write_setting(1);
    reg_write(REG_CTRL, 32'h1);
    first_after = second_from;
    for (int c = first_after; c < chunk_count; c++)
      entries.push_back(expect_chunk(c));
    total = 3 + chunk_count;
    fork
      for (int c = first_after; c < chunk_count; c++)
        send_chunk(c);
      begin
        // AXI reset alone while the second setting streams
        wait_commit_taken("config, camera change");
        core_wait(100);
        axi_reset_pulse();
        core_wait(4);
        reg_expect(REG_STATUS, 32'h1 << STATUS_ACTIVE_VALID, (32'h1 << STATUS_ACTIVE_VALID) | (32'h1 << STATUS_COMMIT_PENDING),
                   "config, STATUS after an AXI reset alone");
        check_reset_values("config, after an AXI reset alone");
        if (irq !== 1'b0)
          fail("config: irq high after an AXI reset alone");
        reg_write(REG_IRQ_ENABLE, 32'h7);
        wait_chunks_done(total, "config, second setting after an AXI reset");
      end
    join
    check_setting_order(entries, "config");
    check_epoch("config");
    check_events(-1, 0, 0, 0, "config, after the AXI reset");
    clear_events("config");
  endtask

  // ---------------------------------------------------------------- resets
  // The chunks of the resets case are small and legal; each one is sent, run and checked alone
  task automatic run_chunk(input int chunk, input string what);
    chunk_expect entry;
    int done_before;
    done_before = sb.live_in_epoch();
    entry = expect_chunk(chunk);
    send_chunk(chunk);
    wait_chunks_done(done_before + 1, what);
    if (!entry.complete())
      fail($sformatf("%s: chunk %0d sent %0d of %0d splats%s", what, chunk, entry.received, entry.expected[0],
                     entry.missing_text(4)));
  endtask

  task automatic expect_core_cleared(input string what);
    int counters [5];
    reg_expect(REG_STATUS, 0, 32'hFFFF_FFFF, what);
    reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, what);
    read_counters(counters);
    foreach (counters[k])
      if (counters[k] != 0)
        fail($sformatf("%s: counter %0d reads %0d after a core reset", what, k, counters[k]));
  endtask

  // Holds a STATUS read on the port from before the AXI reset ends, so it may land in the first cycle after
  task automatic read_at_axi_release(input int cycles, input logic [31:0] expected, input logic [31:0] mask,
                                     input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    fork
      axi_reset_pulse(cycles);
      begin
        core_wait(cycles - 4);
        axi_read(REG_STATUS, data, resp, ok);
      end
    join
    if (!ok)
      fail($sformatf("%s: STATUS read held across the AXI reset was not answered", what));
    else if (resp !== RESP_OKAY || (data & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS read at the end of the AXI reset returned %h (%b), expected %h", what, data, resp,
                     expected));
  endtask

  // Holds chunk c on the fill port from before the core reset ends, so its header may land in the first cycle after
  task automatic fill_at_core_release(input int chunk, input int cycles);
    fork
      core_reset_pulse(cycles);
      begin
        core_wait(cycles - 4);
        fill_valid = 1;
        fill_data = fill_beats[chunk_first_beat[chunk]][127:0];
        fill_last = fill_beats[chunk_first_beat[chunk]][128];
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    int chunk;
    int burst;
    int base;
    int counters [5];
    int busiest;
    int recovery;
    chunk_expect entry;

    load_case("resets");
    if (chunk_count < 4)
      fail($sformatf("resets: %0d chunks, at least four are needed", chunk_count));
    configure(0);
    clear_events("resets, first commit");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    chunk = 0;

    // core reset alone after one chunk: no event, counters and STATUS cleared, no start before a commit
    run_chunk(chunk % chunk_count, "resets, one chunk before a core reset");
    chunk++;
    check_epoch("resets, before a core reset");
    clear_events("resets, before a core reset");
    irq_must_be_low = 1;
    fill_at_core_release(chunk % chunk_count, RESET_CYCLES);
    entry = expect_chunk(chunk % chunk_count);
    send_chunk(chunk % chunk_count);
    core_wait(300);
    read_counters(counters);
    if (counters[0] != 0 || entry.received != 0)
      fail("resets: a chunk started after a core reset without a commit");
    reg_expect(REG_STATUS, 32'h1 << STATUS_BUSY, (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_ACTIVE_VALID),
               "resets, chunk waiting for a commit after a core reset");
    reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "resets, after a core reset alone");
    irq_must_be_low = 0;
    commit("resets, commit after a core reset");
    wait_chunks_done(1, "resets, chunk sent before the commit");
    chunk++;
    check_epoch("resets, after a core reset");
    check_events(1, 0, 1, 0, "resets, after a core reset");

    // three commits, then a core reset alone
    commit("resets, second commit");
    commit("resets, third commit");
    clear_events("resets, three commits");
    irq_must_be_low = 1;
    core_reset_pulse();
    core_wait(4);
    expect_core_cleared("resets, core reset after three commits");
    irq_must_be_low = 0;
    commit("resets, commit after three commits and a core reset");
    clear_events("resets, commit after three commits and a core reset");

    // core reset with a commit pending: the chunk holding it is dropped, and the core takes the
    // locked set when it leaves reset
    ready_mode = READY_LOW;
    entry = expect_chunk(chunk % chunk_count);
    send_chunk(chunk % chunk_count);
    chunk++;
    wait_nodes_tested("resets, chunk holding a commit");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1 << STATUS_COMMIT_PENDING, 32'h1 << STATUS_COMMIT_PENDING,
               "resets, commit held by a live chunk");
    core_reset_pulse();
    ready_mode = READY_HIGH;
    wait_commit_taken("resets, commit pending across a core reset");
    check_events(0, 0, 1, 0, "resets, commit pending across a core reset");
    clear_events("resets, commit pending across a core reset");
    reg_expect(REG_CHUNKS_DONE, 0, 32'hFFFF_FFFF, "resets, commit pending across a core reset");

    // AXI reset alone after an odd number of chunks: the core keeps its setting and counters
    run_chunk(chunk % chunk_count, "resets, chunk before an AXI reset");
    chunk++;
    clear_events("resets, chunk before an AXI reset");
    irq_must_be_low = 1;
    read_at_axi_release(RESET_CYCLES, 32'h1 << STATUS_ACTIVE_VALID, 32'hFFFF_FFFF, "resets, AXI reset after one chunk");
    reg_expect(REG_CHUNKS_DONE, 1, 32'hFFFF_FFFF, "resets, CHUNKS_DONE after an AXI reset alone");
    check_reset_values("resets, after an AXI reset alone");
    irq_must_be_low = 0;
    reg_write(REG_IRQ_ENABLE, 32'h7);
    run_chunk(chunk % chunk_count, "resets, chunk after an AXI reset alone");
    chunk++;
    check_epoch("resets, after an AXI reset alone");
    check_events(1, 0, 0, 0, "resets, after an AXI reset alone");
    clear_events("resets, after an AXI reset alone");

    // three commits, then an AXI reset alone
    write_setting(0);
    commit("resets, commit before an AXI reset");
    commit("resets, commit before an AXI reset");
    commit("resets, commit before an AXI reset");
    clear_events("resets, three commits before an AXI reset");
    irq_must_be_low = 1;
    read_at_axi_release(RESET_CYCLES, 32'h1 << STATUS_ACTIVE_VALID, 32'hFFFF_FFFF, "resets, AXI reset after three commits");
    reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "resets, AXI reset after three commits");
    irq_must_be_low = 0;
    write_setting(0);
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // core reset in every cycle offset of the shortest fill burst with node and Gaussian beats;
    // the chunk is then sent again from the first cycle after the reset
    burst = -1;
    for (int c = 0; c < chunk_count; c++)
      if (meta[5 + 5 * c] > 0 && (burst < 0 || chunk_beats[c] < chunk_beats[burst]))
        burst = c;
    for (int offset = 0; offset <= chunk_beats[burst] + 1; offset++) begin
      string what;
      int c;
      what = $sformatf("resets, fill burst with a core reset at offset %0d", offset);
      c = burst;
      void'(expect_chunk(c));
      fork
        begin
          bit interrupted;
          send_beats(chunk_first_beat[c], chunk_beats[c], 0, interrupted);
        end
        begin
          core_wait(offset);
          fill_at_core_release(c, RESET_CYCLES);
        end
      join
      entry = expect_chunk(c);
      send_chunk(c);
      commit(what);
      wait_chunks_done(1, what);
      check_epoch(what);
    end
    clear_events("resets, core resets in a fill burst");

    // AXI reset in every cycle offset of a fill burst: the chunk goes through
    for (int offset = 0; offset <= chunk_beats[burst] + 1; offset++) begin
      string what;
      int c;
      what = $sformatf("resets, fill burst with an AXI reset at offset %0d", offset);
      c = burst;
      base = sb.live_in_epoch();
      entry = expect_chunk(c);
      fork
        send_chunk(c);
        begin
          core_wait(offset);
          axi_reset_pulse();
        end
      join
      wait_chunks_done(base + 1, what);
      if (!entry.complete())
        fail($sformatf("%s: %0d of %0d splats", what, entry.received, entry.expected[0]));
    end
    check_epoch("resets, AXI resets in fill bursts");

    // AXI reset in every core cycle of a write and of a read
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_write(REG_NEAR, 32'h3F00_0000 + 32'(offset), 4'hF, resp, ok);
        begin
          core_wait(offset);
          axi_reset_pulse();
        end
      join
      reg_expect(REG_NEAR, 0, 32'hFFFF_FFFF, $sformatf("resets, write to NEAR with an AXI reset at offset %0d", offset));
      fork
        begin
          axi_read(REG_CHUNKS_DONE, data, resp, ok);
          if (ok && (resp !== RESP_OKAY || data !== 32'(sb.live_in_epoch())))
            fail($sformatf("resets: read of CHUNKS_DONE finished before an AXI reset returned %h (%b)", data, resp));
        end
        begin
          core_wait(offset);
          read_at_axi_release(RESET_CYCLES, 32'h1 << STATUS_ACTIVE_VALID, 32'hFFFF_FFFF,
                              $sformatf("resets, read with an AXI reset at offset %0d", offset));
        end
      join
    end

    // core reset in every core cycle of a write and of a read: the AXI side is untouched
    for (int offset = 0; offset < 12; offset++) begin
      fork
        reg_write(REG_FAR, 32'h4100_0000 + 32'(offset));
        begin
          core_wait(offset);
          core_reset_pulse();
        end
      join
      reg_expect(REG_FAR, 32'h4100_0000 + 32'(offset), 32'hFFFF_FFFF,
                 $sformatf("resets, write to FAR with a core reset at offset %0d", offset));
      fork
        reg_read(REG_STATUS, data);
        begin
          core_wait(offset);
          core_reset_pulse();
        end
      join
      if (data[STATUS_COMMIT_PENDING] !== 1'b0 || data[31:5] !== 0)
        fail($sformatf("resets: STATUS read during a core reset returned %h", data));
    end

    // core reset released in every core cycle around a CTRL.COMMIT write
    write_setting(0);
    clear_events("resets, before commits across a core reset");
    for (int offset = 0; offset < 10; offset++) begin
      string what;
      what = $sformatf("resets, commit with the core reset released at offset %0d", offset);
      fork
        core_reset_pulse(RESET_CYCLES);
        begin
          core_wait(RESET_CYCLES - 4 + offset);
          reg_write(REG_CTRL, 32'h1);
        end
      join
      wait_commit_taken(what);
      check_events(0, 0, 1, 0, what);
      clear_events(what);
      run_chunk(chunk % chunk_count, what);
      chunk++;
      check_epoch(what);
      clear_events(what);
    end

    // AXI reset released in every core cycle around a chunk-done event
    for (int offset = 0; offset < 8; offset++) begin
      string what;
      int c;
      what = $sformatf("resets, chunk done with the AXI reset released at offset %0d", offset);
      c = chunk % chunk_count;
      chunk++;
      if (meta[5 + 5 * c] == 0)
        continue;
      base = sb.live_in_epoch();
      entry = expect_chunk(c);
      ready_mode = READY_HIGH;
      fork
        send_chunk(c);
        begin
          while (entry.received < entry.expected[0] - 1)
            core_wait(1);
          ready_mode = READY_LOW;
          splat_ready = 0;
        end
      join
      while (splat_valid !== 1'b1)
        core_wait(1);
      fork
        axi_reset_pulse(RESET_CYCLES);
        begin
          core_wait(RESET_CYCLES - 4 + offset);
          ready_mode = READY_HIGH;
        end
      join
      wait_chunks_done(base + 1, what);
      check_events(-1, 0, 0, 0, what);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      check_events(-1, 0, 0, 0, what);
      clear_events(what);
    end
    check_epoch("resets, AXI resets around chunk-done events");

    // Core reset falling in every cycle of two Gaussian intervals of splat traffic, with
    // splat_ready toggling, so that it meets transfers, waiting records and idle cycles. The
    // checker holds splat_valid low from the third edge, the scoreboard rejects a splat twice or
    // after the reset, and a different chunk after the reset must come out exact.
    busiest = 0;
    for (int c = 1; c < chunk_count; c++)
      if (meta[5 + 5 * c] > meta[5 + 5 * busiest])
        busiest = c;
    recovery = (busiest + 1) % chunk_count;
    while (meta[5 + 5 * recovery] == 0)
      recovery = (recovery + 1) % chunk_count;
    write_setting(0);
    for (int offset = 0; offset < 2 * ((64 + mac_units - 1) / mac_units) + 2; offset++) begin
      string what;
      int taken;
      what = $sformatf("resets, core reset at offset %0d of splat traffic", offset);
      entry = expect_chunk(busiest);
      ready_mode = READY_TOGGLE;
      fork
        send_chunk(busiest);
        begin
          int waited;
          waited = 0;
          while (entry.received < 2 && waited < DONE_TIMEOUT) begin
            core_wait(1);
            waited++;
          end
          if (entry.received < 2)
            hang($sformatf("%s: no splat in %0d cycles", what, DONE_TIMEOUT));
          core_wait(offset);
          core_reset_pulse();
        end
      join
      taken = entry.received;
      if (!entry.interrupted)
        fail($sformatf("%s: the scoreboard did not see the reset", what));
      if (taken >= entry.expected[0])
        fail($sformatf("%s: all %0d splats went out before the reset", what, taken));
      commit(what);
      clear_events(what);
      run_chunk(recovery, what);
      check_epoch(what);
      note($sformatf("%s: %0d of %0d splats taken before the reset", what, taken, entry.expected[0]));
    end
    ready_mode = READY_HIGH;
    clear_events("resets, core resets in splat traffic");

    // both resets together in mid-traffic, at their minimum length, then a full recovery
    base = sb.accepted;
    fork
      begin
        bit interrupted;
        for (int c = 0; c < chunk_count; c++)
          void'(expect_chunk(c));
        send_beats(0, beat_count, 0, interrupted);
      end
      begin
        while (sb.accepted < base + 4 && sb.accepted < base + splat_count / 2)
          core_wait(1);
        both_reset_pulse();
      end
    join
    fill_valid = 0;
    core_wait(4);
    expect_core_cleared("resets, both resets in mid-traffic");
    check_reset_values("resets, both resets in mid-traffic");
    configure(0);
    clear_events("resets, after both resets");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    stream_case(0, "resets, whole case after both resets");
    check_epoch("resets, whole case after both resets");
    check_events(1, 0, 0, 0, "resets, whole case after both resets");
  endtask

  // ---------------------------------------------------------------- stalls
  task automatic test_stalls();
    int quarter;
    bit streaming;
    load_case("stalls");
    configure(0);
    clear_events("stalls, after the commit");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    quarter = splat_count / 4;
    axi_ready_random = 1;
    axi_ready_percent = 40;
    streaming = 1;
    fork
      begin
        stream_case(0, "stalls");
        streaming = 0;
      end
      begin
        int stuck;
        ready_mode = READY_LOW;
        stuck = 0;
        while (streaming && stuck < 300) begin
          core_wait(1);
          stuck = fill_valid === 1'b1 && fill_ready !== 1'b1 ? stuck + 1 : 0;
        end
        note($sformatf("stalls: splat_ready held low until the fill stalled at beat %0d of %0d",
                       fill_position, beat_count));
        ready_mode = READY_AFTER_TRANSFER;
        while (streaming && sb.accepted < quarter)
          core_wait(1);
        ready_mode = READY_RANDOM;
        ready_percent = 30;
        while (streaming && sb.accepted < 2 * quarter)
          core_wait(1);
        stall_left = 400;
        ready_mode = READY_LONG_STALLS;
        while (streaming && sb.accepted < 3 * quarter)
          core_wait(1);
        ready_mode = READY_RANDOM;
        ready_percent = 80;
      end
      // shadow writes and reads with random bready and rready; no commit, so the chunks keep
      // their setting
      while (streaming) begin
        logic [31:0] value;
        logic [31:0] data;
        value = draw_word() & shadow_mask(REG_LOD_SCALE);
        reg_write(REG_LOD_SCALE, value);
        reg_read(REG_LOD_SCALE, data);
        if (data !== value)
          fail($sformatf("stalls: LOD_SCALE reads %h after a write of %h", data, value));
        core_wait(draw(0, 40));
      end
    join
    reg_write(REG_LOD_SCALE, setting_value(0, REG_LOD_SCALE, 32'h0));
    ready_mode = READY_HIGH;
    axi_ready_random = 0;
    note($sformatf("stalls: %0d core cycles with a splat waiting for splat_ready, %0d axi cycles with a response waiting",
                   splat_waits, response_waits));
    check_epoch("stalls");
    check_events(1, any_abort_in_case(), second_from >= 0, any_abort_in_case(), "stalls");
    clear_events("stalls");
  endtask

  // ---------------------------------------------------------------- conflicts
  // A chunk aborted at the fill meets a W1C clear of STATUS.ABORTED. The chunk is a lone header
  // with a node count of 0 and fill_last, so it aborts at a known fill handshake. Its offset
  // from the write's AW handshake moves one core cycle per round, so the abort falls before the
  // clear, in each core cycle of it and after it. The abort sets the bit at the third core edge
  // after its fill handshake and the clear acts once, at the fourth core edge after the write's
  // handshake, so the bit stays set exactly from a fill handshake one core cycle after the
  // write's. A clear that also acted at the fifth edge, or acted one edge late, moves that
  // step to two.
  localparam int MEET_ROUNDS = 20;
  localparam int MEET_WRITE_DELAY = 8;
  localparam int CLEAR_ACTS = 4;
  localparam int FILL_ABORT_SETS = 3;
  localparam int CLEAR_READS_ZERO = 2;

  // ABORTED set by a lone header with a node count of 0, as in the sweep below
  task automatic abort_at_fill(input int index, input string what);
    chunk_expect entry;
    int done_before;
    bit interrupted;
    logic [127:0] data;
    data = '0;
    data[38:32] = 7'(30 + index % 4);
    fill_beats[OWN_BEATS] = {8'h01, data};
    done_before = sb.live_in_epoch();
    entry = new(3000 + index, data[38:32], 1, 1, sb.epoch);
    sb.add(entry);
    send_beats(OWN_BEATS, 1, 0, interrupted);
    wait_chunks_done(done_before + 1, what);
    check_events(1, 1, 0, 1, what);
    entry.closed = 1;
  endtask

  // A read of STATUS accepted 0 to 3 axi_clk cycles after a W1C write of ABORTED is accepted.
  // With the write it returns the old 1, from two core cycles after it 0.
  task automatic clear_read_timing();
    for (int delay = 0; delay < 4; delay++) begin
      string what;
      longint unsigned write_cycle;
      longint unsigned read_cycle;
      logic [31:0] status;
      logic [1:0] resp;
      bit ok;
      int distance;
      what = $sformatf("conflicts, STATUS read %0d axi_clk cycles after an ABORTED clear", delay);
      abort_at_fill(delay, what);
      axi_tick();
      fork
        reg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);
        begin
          repeat (delay)
            axi_tick();
          axi_read_now(REG_STATUS, status, resp, ok);
        end
        begin
          @(posedge axi_clk iff (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
          write_cycle = core_cycle;
        end
        begin
          @(posedge axi_clk iff (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1));
          read_cycle = core_cycle;
        end
      join
      distance = int'(longint'(read_cycle) - longint'(write_cycle));
      if (!ok)
        fail($sformatf("%s: no read response", what));
      else if (status[STATUS_ABORTED] !== (distance < CLEAR_READS_ZERO))
        fail($sformatf("%s: read accepted %0d core cycles after the write reads ABORTED %b", what, distance,
                       status[STATUS_ABORTED]));
      else
        note($sformatf("%s: read accepted %0d core cycles after the write reads ABORTED %b", what, distance,
                       status[STATUS_ABORTED]));
      reg_expect(REG_STATUS, 0, 32'h1 << STATUS_ABORTED, {what, ", afterwards"});
      clear_events(what);
    end
  endtask

  task automatic test_conflicts();
    int offsets [$];
    bit outcomes [$];
    int step;
    int header;
    logic [127:0] data;

    run_case("conflicts", 0);

    header = OWN_BEATS;
    for (int round = 0; round < MEET_ROUNDS; round++) begin
      string what;
      chunk_expect entry;
      longint unsigned write_cycle;
      longint unsigned fill_cycle;
      logic [31:0] status;
      int done_before;
      bit [6:0] tag;
      bit interrupted;
      tag = 7'(30 + round % 4);
      data = '0;
      data[38:32] = tag;
      fill_beats[header] = {8'h01, data};
      done_before = sb.live_in_epoch();
      entry = new(2000 + round, tag, 1, 1, sb.epoch);
      sb.add(entry);
      axi_tick();
      fork
        begin
          core_wait(MEET_WRITE_DELAY);
          reg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);
        end
        begin
          @(posedge axi_clk iff (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1));
          write_cycle = core_cycle;
        end
        begin
          core_wait(round);
          send_beats(header, 1, 0, interrupted);
        end
        begin
          @(posedge core_clk iff (fill_valid === 1'b1 && fill_ready === 1'b1));
          fill_cycle = core_cycle;
        end
      join
      what = $sformatf("conflicts, abort %0d core cycles after the ABORTED clear's AW handshake",
                       longint'(fill_cycle) - longint'(write_cycle));
      wait_chunks_done(done_before + 1, what);
      reg_read(REG_STATUS, status);
      offsets.push_back(int'(longint'(fill_cycle) - longint'(write_cycle)));
      outcomes.push_back(status[STATUS_ABORTED]);
      note($sformatf("%s: ABORTED reads %b", what, status[STATUS_ABORTED]));
      check_events(1, 1, 0, -1, what);
      clear_events(what);
      entry.closed = 1;
    end

    // one order at every offset, with the step inside the sweep and two rounds set after it
    step = -1;
    foreach (outcomes[i]) begin
      if (i > 0 && offsets[i] != offsets[i - 1] + 1)
        fail($sformatf("conflicts: abort offsets %0d and %0d are not one core cycle apart", offsets[i - 1], offsets[i]));
      if (outcomes[i] && step < 0)
        step = i;
      if (!outcomes[i] && step >= 0)
        fail($sformatf("conflicts: ABORTED cleared with the abort %0d core cycles after the clear's AW handshake, but set with it at %0d",
                       offsets[i], offsets[step]));
    end
    if (step < 1 || step > MEET_ROUNDS - 3)
      fail($sformatf("conflicts: the abort and clear sweep does not cover the clear (first offset kept set: %0d)",
                     step < 0 ? 999 : offsets[step]));
    else if (offsets[step] != CLEAR_ACTS - FILL_ABORT_SETS)
      fail($sformatf("conflicts: an abort at %0d core cycles after the clear's AW handshake is the first kept, expected %0d",
                     offsets[step], CLEAR_ACTS - FILL_ABORT_SETS));
    else
      note($sformatf("conflicts: an abort at %0d core cycles or later after the clear's AW handshake leaves ABORTED set",
                     offsets[step]));
    clear_read_timing();
    check_epoch("conflicts, aborts meeting a clear");
  endtask

  // ---------------------------------------------------------------- random
  task automatic test_random();
    bit streaming;
    load_case("random");
    configure(0);
    clear_events("random, after the commit");
    reg_write(REG_IRQ_ENABLE, 32'(draw(0, 7)));
    axi_ready_random = 1;
    axi_ready_percent = draw(30, 90);
    ready_mode = READY_RANDOM;
    ready_percent = draw(20, 95);
    streaming = 1;
    fork
      begin
        stream_case(draw(0, 30), "random");
        streaming = 0;
      end
      while (streaming) begin
        repeat (draw(200, 2000))
          if (streaming)
            core_wait(1);
        ready_percent = draw(10, 100);
      end
    join
    ready_mode = READY_HIGH;
    axi_ready_random = 0;
    check_epoch("random");
    check_events(1, any_abort_in_case(), second_from >= 0, any_abort_in_case(), "random");
    clear_events("random");
  endtask

  // One process per test keeps the code of each test in a function of its own
  bit test_go = 0;
  bit test_done = 0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "trees") begin
      test_trees();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "config") begin
      test_config();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "arith") begin
      run_case("arith", 0);
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "stalls") begin
      test_stalls();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "conflicts") begin
      test_conflicts();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name != "workload" && test_name != "trees" && test_name != "config" && test_name != "resets"
        && test_name != "arith" && test_name != "stalls" && test_name != "conflicts" && test_name != "random")
      hang($sformatf("unknown test %s", test_name));
  end

  // ---------------------------------------------------------------- main
  initial begin : main
    int seed;
    logic [31:0] status;

    // From a random start state the RTL's assertions would judge flops that no reset has
    // cleared yet, so they stay off until both resets have been held for their minimum length.
    $assertoff;
    core_rst_n = 0;
    axi_rst_n = 0;
    fill_valid = 0;
    fill_data = 0;
    fill_last = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_bready = 1;
    s_axi_rready = 1;
    splat_ready = 0;
    scan_en = 0;
    scan_in = 0;
    core_cycle = 0;
    fill_position = 0;
    splat_waits = 0;
    response_waits = 0;
    errors = 0;
    core_epoch = 0;
    axi_epoch = 0;
    monitors_armed = 0;
    core_low_1 = 0;
    core_low_2 = 0;
    core_in_reset_before = 0;
    irq_must_be_low = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    stall_left = 0;
    axi_ready_random = 0;
    axi_ready_percent = 100;
    record_splats = 0;
    write_busy = 0;
    read_busy = 0;
    axi_drive_time = -1.0;
    fill_drive_time = -1.0;
    sb = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("mac_units=%d", mac_units))
      mac_units = MAC_UNITS_DEFAULT;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    note($sformatf("test %s, seed %0d, %0d multiply-add units", test_name, seed, mac_units));

    // both resets together at their minimum length, from whatever state pcu starts in, and a
    // STATUS read waiting on the port when they end
    fork
      begin
        core_wait(RESET_CYCLES);
        $asserton;
        monitors_armed = 1;
        core_rst_n = 1;
        axi_rst_n = 1;
      end
      begin
        core_wait(RESET_CYCLES - 4);
        reg_read(REG_STATUS, status);
      end
    join
    if (status !== 0)
      fail($sformatf("STATUS reads %h in the first read after reset", status));

    test_go = 1;
    wait (test_done);
    core_wait(20);
    finish_run();
  end

endmodule
