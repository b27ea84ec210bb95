// Breaks one input rule of pcu_trav per run (+case=N), so that each check of
// pcu_tb_stack_rules is seen to fail once; +case=0 keeps every rule.
module stack_rules_bad_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KIND_CULL    = 2'd0;
  localparam logic [1:0] KIND_EMIT    = 2'd1;
  localparam logic [1:0] KIND_DESCEND = 2'd2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        chunk_valid = 1'b0;
  logic        chunk_ready;
  logic [1:0]  chunk_ctx = 2'd0;
  logic        chunk_half = 1'b0;
  logic        cfg_take;
  logic        trav_done;
  logic [1:0]  trav_done_ctx;
  logic        trav_done_abort;
  logic [3:0]  nrd_req;
  logic [31:0] nrd_addr;
  logic [11:0] nrd_tag;
  logic        rob_alloc;
  logic [2:0]  rob_alloc_tag;
  logic [15:0] rob_alloc_meta;
  logic        dec_valid = 1'b0;
  logic [1:0]  dec_ctx = 2'd0;
  logic [1:0]  dec_kind = KIND_CULL;
  logic [8:0]  dec_first = 9'd0;
  logic [3:0]  dec_count = 4'd0;
  logic [3:0]  dec_level = 4'd0;
  logic        dec_drop = 1'b0;
  logic [3:0]  ctx_aborted;

  pcu_trav dut (
    .clk             (clk),
    .rst             (rst),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_ctx       (chunk_ctx),
    .chunk_half      (chunk_half),
    .ctx_live        (4'b0000),
    .ctx_nodes       ({4{10'd100}}),
    .cfg_valid       (1'b1),
    .cfg_pending     (1'b0),
    .cfg_take        (cfg_take),
    .trav_done       (trav_done),
    .trav_done_ctx   (trav_done_ctx),
    .trav_done_abort (trav_done_abort),
    .nrd_req         (nrd_req),
    .nrd_addr        (nrd_addr),
    .nrd_tag         (nrd_tag),
    .nrd_gnt         (nrd_req),
    .rob_alloc       (rob_alloc),
    .rob_alloc_tag   (rob_alloc_tag),
    .rob_alloc_meta  (rob_alloc_meta),
    .rob_free        (1'b1),
    .rob_tail        (3'd0),
    .dec_valid       (dec_valid),
    .dec_ctx         (dec_ctx),
    .dec_kind        (dec_kind),
    .dec_first       (dec_first),
    .dec_count       (dec_count),
    .dec_level       (dec_level),
    .dec_drop        (dec_drop),
    .ctx_aborted     (ctx_aborted),
    .gq_free         (4'd8)
  );

  always #1 clk = ~clk;

  int         test_case;
  logic [3:0] popped_level;
  logic [1:0] popped_ctx;

  // Inputs change just after the clock edge, as they do from the node test's
  // registers
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic start_chunk(input logic half, input logic [1:0] ctx);
    chunk_valid = 1'b1;
    chunk_half  = half;
    chunk_ctx   = ctx;
    step();
    chunk_valid = 1'b0;
  endtask

  // Pops seen mid-cycle, taken in order by wait_pop
  int pops_seen  = 0;
  int pops_taken = 0;
  logic [15:0] pop_meta_seen;

  always @(negedge clk) begin
    if (rob_alloc) begin
      pop_meta_seen = rob_alloc_meta;
      pops_seen     = pops_seen + 1;
    end
  end

  task automatic wait_pop();
    do step(); while (pops_seen == pops_taken);
    pops_taken   = pops_seen;
    popped_ctx   = pop_meta_seen[15:14];
    popped_level = pop_meta_seen[3:0];
  endtask

  task automatic decide(input logic [1:0] kind, input logic [1:0] ctx, input logic [3:0] level,
                        input logic [3:0] count, input logic drop);
    dec_valid = 1'b1;
    dec_kind  = kind;
    dec_ctx   = ctx;
    dec_level = level;
    dec_count = count;
    dec_first = 9'd1;
    dec_drop  = drop;
    step();
    dec_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("case=%d", test_case)) begin
      test_case = 0;
    end
    repeat (3) step();
    rst = 1'b0;
    step();

    case (test_case)
      1: decide(KIND_CULL, 2'd0, 4'd1, 4'd0, 1'b0);
      7: begin
        start_chunk(1'b0, 2'd1);
        start_chunk(1'b1, 2'd1);
      end
      default: begin
        start_chunk(1'b0, 2'd1);
        wait_pop();
        case (test_case)
          2: decide(KIND_CULL, popped_ctx + 2'd1, 4'd1, 4'd0, 1'b0);
          4: decide(KIND_DESCEND, popped_ctx, popped_level + 4'd2, 4'd1, 1'b0);
          5: decide(KIND_DESCEND, popped_ctx, popped_level + 4'd1, 4'd0, 1'b0);
          6: decide(KIND_CULL, popped_ctx, 4'd1, 4'd0, 1'b1);
          default: begin
            // Serial descent to level 15, then a legal emit or, in case 3, a descend
            while (popped_level != 4'd15) begin
              decide(KIND_DESCEND, popped_ctx, popped_level + 4'd1, 4'd1, 1'b0);
              wait_pop();
            end
            decide(test_case == 3 ? KIND_DESCEND : KIND_EMIT, popped_ctx, popped_level + 4'd1, 4'd1, 1'b0);
            do @(negedge clk); while (!trav_done);
          end
        endcase
      end
    endcase

    repeat (10) step();
    $display("BENCH END case %0d", test_case);
    $finish;
  end

  initial begin
    #2000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
