// Rules that the traversal's inputs keep, checked inside every pcu_trav
//
// The stack bound proof takes these rules as assumptions on an engine whose
// inputs are otherwise free, so the proof covers the design only as far as the
// bench runs see every rule kept.
module pcu_tb_stack_rules (
  input  logic        clk,
  input  logic        rst,
  input  logic        pop,
  input  logic [15:0] pop_meta,
  input  logic        dec_valid,
  input  logic [1:0]  dec_ctx,
  input  logic [1:0]  dec_kind,
  input  logic [3:0]  dec_count,
  input  logic [3:0]  dec_level,
  input  logic        dec_drop,
  input  logic [3:0]  ctx_aborted,
  input  logic        chunk_start,
  input  logic        chunk_half,
  input  logic [1:0]  chunk_ctx,
  input  logic [1:0]  stack_live,
  input  logic [3:0]  stack_ctx
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KIND_DESCEND = 2'd2;

  // Popped nodes not yet decided, in pop order
  logic [1:0] pending_ctx   [16];
  logic [3:0] pending_level [16];
  logic [3:0] pending_head;
  logic [3:0] pending_tail;
  logic [4:0] pending_count;

  logic [1:0] head_ctx;
  logic [3:0] head_level;
  logic       descend;
  logic [1:0] other_ctx;

  assign head_ctx   = pending_ctx[pending_head];
  assign head_level = pending_level[pending_head];
  assign descend    = dec_valid & ~dec_drop & (dec_kind == KIND_DESCEND);
  assign other_ctx  = chunk_half ? stack_ctx[1:0] : stack_ctx[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_head  <= 4'd0;
      pending_tail  <= 4'd0;
      pending_count <= 5'd0;
    end else begin
      if (pop) begin
        pending_ctx[pending_tail]   <= pop_meta[15:14];
        pending_level[pending_tail] <= pop_meta[3:0];
        pending_tail                <= pending_tail + 4'd1;
      end
      if (dec_valid) begin
        pending_head <= pending_head + 4'd1;
      end
      pending_count <= pending_count + 5'(pop) - 5'(dec_valid);
    end
  end

  // Records return in pop order (specification, Data flow), each with its
  // context (Memories, halves and contexts)
  always_ff @(posedge clk) begin
    if (!rst && dec_valid) begin
      assert (pending_count != 5'd0)
        else $error("stack rules: decision with no node popped");
      assert (dec_ctx == head_ctx)
        else $error("stack rules: decision out of pop order or with another context");
    end
  end

  // A child range is one level below its node, and a level 15 node aborts
  // instead (Traversal). A leaf is emitted, so a descend has children (Node test).
  always_ff @(posedge clk) begin
    if (!rst && descend) begin
      assert (head_level != 4'd15)
        else $error("stack rules: descend from level 15");
      assert (dec_level == head_level + 4'd1)
        else $error("stack rules: child range not one level below its node");
      assert (dec_count != 4'd0)
        else $error("stack rules: descend into an empty child range");
    end
  end

  // Nodes in flight of an aborted chunk are discarded, and only those (Aborts)
  always_ff @(posedge clk) begin
    if (!rst && dec_valid) begin
      assert (dec_drop == ctx_aborted[dec_ctx])
        else $error("stack rules: drop does not follow the chunk's abort");
    end
  end

  // A chunk gets a free context with its header, and a context is freed only
  // after its traversal has finished (Memories, halves and contexts)
  always_ff @(posedge clk) begin
    if (!rst && chunk_start && stack_live[~chunk_half]) begin
      assert (chunk_ctx != other_ctx)
        else $error("stack rules: chunk starts with a context in traversal");
    end
  end

endmodule

bind pcu_trav pcu_tb_stack_rules u_stack_rules (
  .clk         (clk),
  .rst         (rst),
  .pop         (rob_alloc),
  .pop_meta    (rob_alloc_meta),
  .dec_valid   (dec_valid),
  .dec_ctx     (dec_ctx),
  .dec_kind    (dec_kind),
  .dec_count   (dec_count),
  .dec_level   (dec_level),
  .dec_drop    (dec_drop),
  .ctx_aborted (ctx_aborted),
  .chunk_start (chunk_valid & chunk_ready),
  .chunk_half  (chunk_half),
  .chunk_ctx   (chunk_ctx),
  .stack_live  (stack_live),
  .stack_ctx   ({stack_ctx[1], stack_ctx[0]})
);
