// Register map, splat helpers and the splat scoreboard of the top-level testbench
package pcu_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_VIEWPORT      = 12'h010;
  localparam logic [11:0] REG_NEAR          = 12'h014;
  localparam logic [11:0] REG_FAR           = 12'h018;
  localparam logic [11:0] REG_LOD_SCALE     = 12'h01C;
  localparam logic [11:0] REG_MATRIX0       = 12'h040;
  localparam logic [11:0] REG_ROW0_AB       = 12'h080;
  localparam logic [11:0] REG_NODES_TESTED  = 12'h100;
  localparam logic [11:0] REG_NODES_CULLED  = 12'h104;
  localparam logic [11:0] REG_NODES_EMITTED = 12'h108;
  localparam logic [11:0] REG_SPLATS_SENT   = 12'h10C;
  localparam logic [11:0] REG_CHUNKS_DONE   = 12'h110;

  localparam int STATUS_ACTIVE_VALID   = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_BUSY           = 2;
  localparam int STATUS_ABORTED        = 3;

  localparam int IRQ_CHUNK_DONE   = 0;
  localparam int IRQ_CHUNK_ERROR  = 1;
  localparam int IRQ_COMMIT_TAKEN = 2;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef bit [191:0] splat_t;

  // Shadow registers in map order, with the bits that hold a value
  localparam int SHADOW_COUNT = 35;

  function automatic logic [11:0] shadow_address(int k);
    if (k < 4)
      return REG_VIEWPORT + 12'(4 * k);
    if (k < 20)
      return REG_MATRIX0 + 12'(4 * (k - 4));
    return REG_ROW0_AB + 12'(4 * (k - 20));
  endfunction

  function automatic logic [31:0] shadow_mask(logic [11:0] address);
    if (address == REG_VIEWPORT)
      return 32'h0000_FFFF;
    if (address == REG_LOD_SCALE)
      return 32'h00FF_FFFF;
    if (address >= REG_ROW0_AB && address < REG_ROW0_AB + 12'd60) begin
      case ((address - REG_ROW0_AB) % 12)
        0: return 32'hFFFF_FFFF;
        4: return 32'h0000_FFFF;
        default: return 32'h00FF_FFFF;
      endcase
    end
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit is_shadow(logic [11:0] address);
    for (int k = 0; k < SHADOW_COUNT; k++)
      if (shadow_address(k) == {address[11:2], 2'b00})
        return 1;
    return 0;
  endfunction

  function automatic string splat_text(splat_t s);
    return $sformatf("tag %0d gaussian %0d box x %0d..%0d y %0d..%0d pixel %h,%h depth %h conic %h,%h,%h opacity %h",
                     s[15:9], s[8:0], s[23:16], s[39:32], s[31:24], s[47:40], s[71:48], s[95:72],
                     s[127:96], s[143:128], s[159:144], s[175:160], s[191:176]);
  endfunction

  // One chunk as sent, with its expected splats under one or two settings
  class chunk_expect;
    int index;
    bit [6:0] tag;
    bit aborts;
    bit fill_abort;
    int settings;
    int choice;
    int epoch;
    int expected [2];
    int tested [2];
    int culled [2];
    int emitted [2];
    int received;
    bit interrupted;
    bit closed;
    int unsigned remaining_first [splat_t];
    int unsigned remaining_second [splat_t];

    function new(int chunk_index, bit [6:0] chunk_tag, bit chunk_aborts, bit chunk_fill_aborts, int chunk_epoch);
      index = chunk_index;
      tag = chunk_tag;
      aborts = chunk_aborts;
      fill_abort = chunk_fill_aborts;
      epoch = chunk_epoch;
      settings = 1;
      choice = -1;
      received = 0;
      interrupted = 0;
      closed = 0;
      foreach (expected[i]) begin
        expected[i] = 0;
        tested[i] = 0;
        culled[i] = 0;
        emitted[i] = 0;
      end
    endfunction

    function void expect_splat(int setting, splat_t s);
      if (setting == 0) begin
        if (remaining_first.exists(s))
          remaining_first[s]++;
        else
          remaining_first[s] = 1;
      end else begin
        if (remaining_second.exists(s))
          remaining_second[s]++;
        else
          remaining_second[s] = 1;
      end
      expected[setting]++;
      if (setting + 1 > settings)
        settings = setting + 1;
    endfunction

    function bit pending_in(int setting, splat_t s);
      if (setting == 0)
        return remaining_first.exists(s) && remaining_first[s] > 0;
      return settings > 1 && remaining_second.exists(s) && remaining_second[s] > 0;
    endfunction

    function bit known_in(int setting, splat_t s);
      if (setting == 0)
        return remaining_first.exists(s);
      return settings > 1 && remaining_second.exists(s);
    endfunction

    // Takes a splat if it is still expected under the setting this chunk runs with
    function bit take(splat_t s);
      bit first;
      bit second;
      first = choice != 1 && pending_in(0, s);
      second = choice != 0 && pending_in(1, s);
      if (!first && !second)
        return 0;
      if (first)
        remaining_first[s]--;
      if (second)
        remaining_second[s]--;
      if (first && !second && settings > 1)
        choice = 0;
      if (second && !first)
        choice = 1;
      received++;
      return 1;
    endfunction

    function int setting();
      return choice < 0 ? 0 : choice;
    endfunction

    // All splats in under some setting; an aborted chunk may be done with any subset
    function bit finished();
      if (aborts || closed || received == expected[setting()])
        return 1;
      return choice < 0 && settings > 1 && received == expected[1];
    endfunction

    function bit complete();
      return !aborts && received == expected[setting()];
    endfunction

    function string missing_text(int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      if (setting() == 0) begin
        foreach (remaining_first[s])
          if (remaining_first[s] > 0 && shown < limit) begin
            text = {text, "\n    missing ", splat_text(s)};
            shown++;
          end
      end else begin
        foreach (remaining_second[s])
          if (remaining_second[s] > 0 && shown < limit) begin
            text = {text, "\n    missing ", splat_text(s)};
            shown++;
          end
      end
      return text;
    endfunction
  endclass

  // Splat multiset per chunk; the order of splats is free
  class splat_scoreboard;
    chunk_expect chunks [$];
    int epoch;
    int accepted;

    function new();
      epoch = 0;
      accepted = 0;
    endfunction

    function void add(chunk_expect chunk);
      chunks.push_back(chunk);
    endfunction

    // Returns an empty string when the splat was expected, else the reason
    function string accept(splat_t s);
      bit [6:0] tag;
      tag = s[15:9];
      foreach (chunks[i])
        if (!chunks[i].interrupted && !chunks[i].closed && chunks[i].tag == tag && chunks[i].take(s)) begin
          accepted++;
          return "";
        end
      foreach (chunks[i])
        if (chunks[i].tag == tag && !chunks[i].interrupted && !chunks[i].closed) begin
          if (chunks[i].known_in(chunks[i].setting(), s))
            return $sformatf("duplicate splat of chunk %0d: %s", chunks[i].index, splat_text(s));
          if (chunks[i].known_in(1 - chunks[i].setting(), s))
            return $sformatf("chunk %0d mixes both settings: %s", chunks[i].index, splat_text(s));
        end
      foreach (chunks[i])
        if (chunks[i].tag == tag) begin
          if (chunks[i].interrupted && (chunks[i].known_in(0, s) || chunks[i].known_in(1, s)))
            return $sformatf("splat of chunk %0d after a core reset: %s", chunks[i].index, splat_text(s));
          if (chunks[i].closed && (chunks[i].known_in(0, s) || chunks[i].known_in(1, s)))
            return $sformatf("splat of chunk %0d after CHUNKS_DONE counted it: %s", chunks[i].index, splat_text(s));
          if (chunks[i].known_in(chunks[i].setting(), s))
            return $sformatf("duplicate splat of chunk %0d: %s", chunks[i].index, splat_text(s));
          if (chunks[i].known_in(1 - chunks[i].setting(), s))
            return $sformatf("chunk %0d mixes both settings: %s", chunks[i].index, splat_text(s));
        end
      return $sformatf("unexpected splat: %s", splat_text(s));
    endfunction

    // A core reset drops whatever had not come out
    function void core_reset();
      foreach (chunks[i])
        if (!chunks[i].interrupted && chunks[i].epoch == epoch)
          chunks[i].interrupted = 1;
      epoch++;
      accepted = 0;
    endfunction

    // Splat sets and counters of every chunk sent since the last core reset, against the
    // counters read from pcu (NODES_TESTED, NODES_CULLED, NODES_EMITTED, SPLATS_SENT, CHUNKS_DONE)
    function void check_epoch(int counters [5], string what, ref string problems [$], output string summary);
      string names [3];
      int low [3];
      int high [3];
      int done_count;
      names = '{"NODES_TESTED", "NODES_CULLED", "NODES_EMITTED"};
      foreach (low[k]) begin
        low[k] = 0;
        high[k] = 0;
      end
      done_count = 0;
      foreach (chunks[i]) begin
        chunk_expect entry;
        int s;
        entry = chunks[i];
        if (entry.interrupted || entry.epoch != epoch)
          continue;
        s = entry.setting();
        done_count++;
        if (entry.aborts) begin
          high[0] += entry.tested[s];
          high[1] += entry.culled[s];
          high[2] += entry.emitted[s];
          if (entry.received > entry.expected[s])
            problems.push_back($sformatf("%s: aborted chunk %0d sent %0d splats, at most %0d expected", what,
                                         entry.index, entry.received, entry.expected[s]));
        end else begin
          low[0] += entry.tested[s];
          low[1] += entry.culled[s];
          low[2] += entry.emitted[s];
          if (!entry.complete())
            problems.push_back($sformatf("%s: chunk %0d (tag %0d) sent %0d of %0d splats%s", what, entry.index,
                                         entry.tag, entry.received, entry.expected[s], entry.missing_text(4)));
        end
      end
      for (int k = 0; k < 3; k++)
        if (counters[k] < low[k] || counters[k] > low[k] + high[k])
          problems.push_back($sformatf("%s: %s reads %0d, expected %0d%s", what, names[k], counters[k], low[k],
                                       high[k] > 0 ? $sformatf(" to %0d", low[k] + high[k]) : ""));
      if (counters[3] != accepted)
        problems.push_back($sformatf("%s: SPLATS_SENT reads %0d, %0d splats were taken", what, counters[3], accepted));
      if (counters[4] != done_count)
        problems.push_back($sformatf("%s: CHUNKS_DONE reads %0d, expected %0d", what, counters[4], done_count));
      summary = $sformatf("%s: %0d chunks, %0d splats, counters %0d %0d %0d %0d %0d", what, done_count, accepted,
                          counters[0], counters[1], counters[2], counters[3], counters[4]);
    endfunction

    function int finished_in_epoch();
      int count;
      count = 0;
      foreach (chunks[i])
        if (!chunks[i].interrupted && chunks[i].epoch == epoch && chunks[i].finished())
          count++;
      return count;
    endfunction

    function int live_in_epoch();
      int count;
      count = 0;
      foreach (chunks[i])
        if (!chunks[i].interrupted && chunks[i].epoch == epoch)
          count++;
      return count;
    endfunction
  endclass

endpackage
