// Projection pipeline: 63 fused multiply-adds, two reciprocals and two square roots per Gaussian
// on MAC_COUNT pcu_fma units and one pcu_rcp_sqrt, from the Gaussian record to the splat record.
// A constant function builds a static modulo schedule at elaboration that puts every operation on
// a unit and a slot of the GAUSS_INTERVAL-cycle interval, so a new Gaussian can enter in every
// interval. Inputs and results wait in register chains that shift once per interval, and each
// unit takes its operands from them through a mux indexed by the slot counter. One clock gate
// holds the whole pipeline while out_stall is 1.

module pcu_proj #(
    parameter int MAC_COUNT = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         g_valid,
    output logic         g_ready,
    input  logic [1:0]   g_ctx,
    input  logic [6:0]   g_tag,
    input  logic [8:0]   g_index,
    input  logic [65:0]  g_center,
    input  logic [159:0] g_record,

    input  logic [511:0] cfg_matrix,
    input  logic [15:0]  cfg_viewport,

    output logic         p_valid,
    output logic [1:0]   p_ctx,
    output logic [191:0] p_splat,
    input  logic         out_stall
);

    localparam int GAUSS_INTERVAL = (64 + MAC_COUNT - 1) / MAC_COUNT;
    localparam int FMA_LATENCY = 3;
    localparam int RCP_SQRT_LATENCY = 10;
    localparam int UNIT_COUNT = MAC_COUNT + 1;
    localparam int LAST_TIME = 511;

    // Operation kinds and operand modifiers
    localparam int KIND_FMA = 0;
    localparam int KIND_RCP = 1;
    localparam int KIND_SQRT = 2;
    localparam int MOD_NONE = 0;
    localparam int MOD_NEGATE = 1;
    localparam int MOD_FLOOR = 2;

    // Values: matrix entries 0 to 15, constants, Gaussian inputs, then one per operation result
    localparam int V_ZERO = 16;
    localparam int V_ONE = 17;
    localparam int V_HALF = 18;
    localparam int V_THREE = 19;
    localparam int V_LOW_PASS = 20;
    localparam int V_CX = 21;
    localparam int V_CY = 22;
    localparam int V_CZ = 23;
    localparam int V_OX = 24;
    localparam int V_OY = 25;
    localparam int V_OZ = 26;
    localparam int V_SXX = 27;
    localparam int V_SXY = 28;
    localparam int V_SXZ = 29;
    localparam int V_SYY = 30;
    localparam int V_SYZ = 31;
    localparam int V_SZZ = 32;
    localparam int V_RESULT = 33;
    localparam int OP_COUNT = 67;
    localparam int VALUE_COUNT = V_RESULT + OP_COUNT;

    // Operations in the order of the operation table; JS is J Sigma and _0, _1 are partial sums
    localparam int OP_MX = 0;
    localparam int OP_MY = 1;
    localparam int OP_MZ = 2;
    localparam int OP_X0 = 3;
    localparam int OP_X1 = 4;
    localparam int OP_XC = 5;
    localparam int OP_Y0 = 6;
    localparam int OP_Y1 = 7;
    localparam int OP_YC = 8;
    localparam int OP_W0 = 9;
    localparam int OP_W1 = 10;
    localparam int OP_W = 11;
    localparam int OP_RW = 12;
    localparam int OP_PX = 13;
    localparam int OP_PY = 14;
    localparam int OP_T00 = 15;
    localparam int OP_T01 = 16;
    localparam int OP_T02 = 17;
    localparam int OP_T10 = 18;
    localparam int OP_T11 = 19;
    localparam int OP_T12 = 20;
    localparam int OP_J00 = 21;
    localparam int OP_J01 = 22;
    localparam int OP_J02 = 23;
    localparam int OP_J10 = 24;
    localparam int OP_J11 = 25;
    localparam int OP_J12 = 26;
    localparam int OP_JS00_0 = 27;
    localparam int OP_JS00_1 = 28;
    localparam int OP_JS00 = 29;
    localparam int OP_JS01_0 = 30;
    localparam int OP_JS01_1 = 31;
    localparam int OP_JS01 = 32;
    localparam int OP_JS02_0 = 33;
    localparam int OP_JS02_1 = 34;
    localparam int OP_JS02 = 35;
    localparam int OP_JS10_0 = 36;
    localparam int OP_JS10_1 = 37;
    localparam int OP_JS10 = 38;
    localparam int OP_JS11_0 = 39;
    localparam int OP_JS11_1 = 40;
    localparam int OP_JS11 = 41;
    localparam int OP_JS12_0 = 42;
    localparam int OP_JS12_1 = 43;
    localparam int OP_JS12 = 44;
    localparam int OP_A_0 = 45;
    localparam int OP_A_1 = 46;
    localparam int OP_A = 47;
    localparam int OP_B_0 = 48;
    localparam int OP_B_1 = 49;
    localparam int OP_B = 50;
    localparam int OP_C_0 = 51;
    localparam int OP_C_1 = 52;
    localparam int OP_C = 53;
    localparam int OP_BB = 54;
    localparam int OP_DET = 55;
    localparam int OP_RD = 56;
    localparam int OP_KA = 57;
    localparam int OP_KB = 58;
    localparam int OP_KC = 59;
    localparam int OP_S = 60;
    localparam int OP_MID = 61;
    localparam int OP_DISC = 62;
    localparam int OP_Q = 63;
    localparam int OP_LAM = 64;
    localparam int OP_SL = 65;
    localparam int OP_RAD = 66;

    // Bus of readable values: matrix and constants, unit outputs, then the register chains
    localparam int BUS_UNIT = 21;
    localparam int BUS_CHAIN = BUS_UNIT + UNIT_COUNT;

    // Operation descriptor: kind, modifiers of a and c, and the values that a, b and c read
    function automatic logic [31:0] describe(
        input int kind,
        input int modifier_a,
        input int a,
        input int b,
        input int modifier_c,
        input int c
    );
        describe = 32'((kind * 64 + modifier_a * 16 + modifier_c * 4) * 2 ** 24 + a * 2 ** 16 + b * 2 ** 8 + c);
    endfunction

    function automatic int result_of(input int op);
        result_of = V_RESULT + op;
    endfunction

    function automatic int matrix(input int index);
        matrix = index;
    endfunction

    // The operation table
    function automatic logic [31:0] operation(input int op);
        case (op)
            OP_MX:     operation = describe(KIND_FMA, MOD_NONE, V_OX, V_ONE, MOD_NONE, V_CX);
            OP_MY:     operation = describe(KIND_FMA, MOD_NONE, V_OY, V_ONE, MOD_NONE, V_CY);
            OP_MZ:     operation = describe(KIND_FMA, MOD_NONE, V_OZ, V_ONE, MOD_NONE, V_CZ);
            OP_X0:     operation = describe(KIND_FMA, MOD_NONE, matrix(2), result_of(OP_MZ), MOD_NONE, matrix(3));
            OP_X1:     operation = describe(KIND_FMA, MOD_NONE, matrix(1), result_of(OP_MY), MOD_NONE, result_of(OP_X0));
            OP_XC:     operation = describe(KIND_FMA, MOD_NONE, matrix(0), result_of(OP_MX), MOD_NONE, result_of(OP_X1));
            OP_Y0:     operation = describe(KIND_FMA, MOD_NONE, matrix(6), result_of(OP_MZ), MOD_NONE, matrix(7));
            OP_Y1:     operation = describe(KIND_FMA, MOD_NONE, matrix(5), result_of(OP_MY), MOD_NONE, result_of(OP_Y0));
            OP_YC:     operation = describe(KIND_FMA, MOD_NONE, matrix(4), result_of(OP_MX), MOD_NONE, result_of(OP_Y1));
            OP_W0:     operation = describe(KIND_FMA, MOD_NONE, matrix(14), result_of(OP_MZ), MOD_NONE, matrix(15));
            OP_W1:     operation = describe(KIND_FMA, MOD_NONE, matrix(13), result_of(OP_MY), MOD_NONE, result_of(OP_W0));
            OP_W:      operation = describe(KIND_FMA, MOD_NONE, matrix(12), result_of(OP_MX), MOD_NONE, result_of(OP_W1));
            OP_RW:     operation = describe(KIND_RCP, MOD_NONE, result_of(OP_W), V_ZERO, MOD_NONE, V_ZERO);
            OP_PX:     operation = describe(KIND_FMA, MOD_NONE, result_of(OP_XC), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_PY:     operation = describe(KIND_FMA, MOD_NONE, result_of(OP_YC), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_T00:    operation = describe(KIND_FMA, MOD_NEGATE, result_of(OP_PX), matrix(12), MOD_NONE, matrix(0));
            OP_T01:    operation = describe(KIND_FMA, MOD_NEGATE, result_of(OP_PX), matrix(13), MOD_NONE, matrix(1));
            OP_T02:    operation = describe(KIND_FMA, MOD_NEGATE, result_of(OP_PX), matrix(14), MOD_NONE, matrix(2));
            OP_T10:    operation = describe(KIND_FMA, MOD_NEGATE, result_of(OP_PY), matrix(12), MOD_NONE, matrix(4));
            OP_T11:    operation = describe(KIND_FMA, MOD_NEGATE, result_of(OP_PY), matrix(13), MOD_NONE, matrix(5));
            OP_T12:    operation = describe(KIND_FMA, MOD_NEGATE, result_of(OP_PY), matrix(14), MOD_NONE, matrix(6));
            OP_J00:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_T00), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_J01:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_T01), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_J02:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_T02), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_J10:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_T10), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_J11:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_T11), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_J12:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_T12), result_of(OP_RW), MOD_NONE, V_ZERO);
            OP_JS00_0: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J00), V_SXX, MOD_NONE, V_ZERO);
            OP_JS00_1: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J01), V_SXY, MOD_NONE, result_of(OP_JS00_0));
            OP_JS00:   operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J02), V_SXZ, MOD_NONE, result_of(OP_JS00_1));
            OP_JS01_0: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J00), V_SXY, MOD_NONE, V_ZERO);
            OP_JS01_1: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J01), V_SYY, MOD_NONE, result_of(OP_JS01_0));
            OP_JS01:   operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J02), V_SYZ, MOD_NONE, result_of(OP_JS01_1));
            OP_JS02_0: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J00), V_SXZ, MOD_NONE, V_ZERO);
            OP_JS02_1: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J01), V_SYZ, MOD_NONE, result_of(OP_JS02_0));
            OP_JS02:   operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J02), V_SZZ, MOD_NONE, result_of(OP_JS02_1));
            OP_JS10_0: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J10), V_SXX, MOD_NONE, V_ZERO);
            OP_JS10_1: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J11), V_SXY, MOD_NONE, result_of(OP_JS10_0));
            OP_JS10:   operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J12), V_SXZ, MOD_NONE, result_of(OP_JS10_1));
            OP_JS11_0: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J10), V_SXY, MOD_NONE, V_ZERO);
            OP_JS11_1: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J11), V_SYY, MOD_NONE, result_of(OP_JS11_0));
            OP_JS11:   operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J12), V_SYZ, MOD_NONE, result_of(OP_JS11_1));
            OP_JS12_0: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J10), V_SXZ, MOD_NONE, V_ZERO);
            OP_JS12_1: operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J11), V_SYZ, MOD_NONE, result_of(OP_JS12_0));
            OP_JS12:   operation = describe(KIND_FMA, MOD_NONE, result_of(OP_J12), V_SZZ, MOD_NONE, result_of(OP_JS12_1));
            OP_A_0:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS00), result_of(OP_J00), MOD_NONE, V_LOW_PASS);
            OP_A_1:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS01), result_of(OP_J01), MOD_NONE, result_of(OP_A_0));
            OP_A:      operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS02), result_of(OP_J02), MOD_NONE, result_of(OP_A_1));
            OP_B_0:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS00), result_of(OP_J10), MOD_NONE, V_ZERO);
            OP_B_1:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS01), result_of(OP_J11), MOD_NONE, result_of(OP_B_0));
            OP_B:      operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS02), result_of(OP_J12), MOD_NONE, result_of(OP_B_1));
            OP_C_0:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS10), result_of(OP_J10), MOD_NONE, V_LOW_PASS);
            OP_C_1:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS11), result_of(OP_J11), MOD_NONE, result_of(OP_C_0));
            OP_C:      operation = describe(KIND_FMA, MOD_NONE, result_of(OP_JS12), result_of(OP_J12), MOD_NONE, result_of(OP_C_1));
            OP_BB:     operation = describe(KIND_FMA, MOD_NONE, result_of(OP_B), result_of(OP_B), MOD_NONE, V_ZERO);
            OP_DET:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_A), result_of(OP_C), MOD_NEGATE, result_of(OP_BB));
            OP_RD:     operation = describe(KIND_RCP, MOD_NONE, result_of(OP_DET), V_ZERO, MOD_NONE, V_ZERO);
            OP_KA:     operation = describe(KIND_FMA, MOD_NONE, result_of(OP_C), result_of(OP_RD), MOD_NONE, V_ZERO);
            OP_KB:     operation = describe(KIND_FMA, MOD_NEGATE, result_of(OP_B), result_of(OP_RD), MOD_NONE, V_ZERO);
            OP_KC:     operation = describe(KIND_FMA, MOD_NONE, result_of(OP_A), result_of(OP_RD), MOD_NONE, V_ZERO);
            OP_S:      operation = describe(KIND_FMA, MOD_NONE, result_of(OP_A), V_ONE, MOD_NONE, result_of(OP_C));
            OP_MID:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_S), V_HALF, MOD_NONE, V_ZERO);
            OP_DISC:   operation = describe(KIND_FMA, MOD_NONE, result_of(OP_MID), result_of(OP_MID), MOD_NEGATE, result_of(OP_DET));
            OP_Q:      operation = describe(KIND_SQRT, MOD_FLOOR, result_of(OP_DISC), V_ZERO, MOD_NONE, V_ZERO);
            OP_LAM:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_Q), V_ONE, MOD_NONE, result_of(OP_MID));
            OP_SL:     operation = describe(KIND_SQRT, MOD_NONE, result_of(OP_LAM), V_ZERO, MOD_NONE, V_ZERO);
            OP_RAD:    operation = describe(KIND_FMA, MOD_NONE, result_of(OP_SL), V_THREE, MOD_NONE, V_ZERO);
            default:   operation = describe(KIND_FMA, MOD_NONE, V_ZERO, V_ZERO, MOD_NONE, V_ZERO);
        endcase
    endfunction

    function automatic logic [OP_COUNT*32-1:0] build_operations();
        logic [OP_COUNT*32-1:0] table_of;
        for (int op = 0; op < OP_COUNT; op++) begin
            table_of[op*32 +: 32] = operation(op);
        end
        return table_of;
    endfunction

    localparam logic [OP_COUNT*32-1:0] OPERATIONS = build_operations();

    // Accessors return 0 outside their tables, because some readers evaluate every branch
    function automatic int kind_of(input int op);
        if (op < 0 || op >= OP_COUNT) begin
            kind_of = KIND_FMA;
        end else begin
            kind_of = int'(OPERATIONS[op*32+30 +: 2]);
        end
    endfunction

    function automatic int modifier_of(input int op, input int operand);
        if (op < 0 || op >= OP_COUNT) begin
            modifier_of = MOD_NONE;
        end else if (operand == 0) begin
            modifier_of = int'(OPERATIONS[op*32+28 +: 2]);
        end else if (operand == 2) begin
            modifier_of = int'(OPERATIONS[op*32+26 +: 2]);
        end else begin
            modifier_of = MOD_NONE;
        end
    endfunction

    // Value read by an operand; the reciprocal and root units read only the first
    function automatic int source_of(input int op, input int operand);
        if (op < 0 || op >= OP_COUNT || operand < 0 || operand > 2) begin
            source_of = V_ZERO;
        end else if (operand != 0 && kind_of(op) != KIND_FMA) begin
            source_of = V_ZERO;
        end else begin
            source_of = int'(OPERATIONS[op*32+16-8*operand +: 8]);
        end
    endfunction

    function automatic int latency_of(input int op);
        latency_of = (kind_of(op) == KIND_FMA) ? FMA_LATENCY : RCP_SQRT_LATENCY;
    endfunction

    // Results that the splat record takes
    function automatic logic is_output(input int op);
        is_output = op == OP_PX || op == OP_PY || op == OP_W || op == OP_DET
                    || op == OP_RAD || op == OP_KA || op == OP_KB || op == OP_KC;
    endfunction

    // Modulo schedule by list scheduling: at each cycle, the ready operations with the longest
    // path to the splat take the free units of that cycle's slot. An operation may start in
    // the cycle its operand leaves a unit, which reads the unit output directly.
    // Packed result: per operation the start cycle (10 bits) and unit (4 bits) in 16 bits,
    // then the count of placed operations.
    function automatic logic [OP_COUNT*16+15:0] build_schedule();
        int   source [OP_COUNT*3];
        int   latency [OP_COUNT];
        logic multiply_add [OP_COUNT];
        int   start [OP_COUNT];
        int   unit [OP_COUNT];
        int   height [OP_COUNT];
        int   order [OP_COUNT];
        logic placed [OP_COUNT];
        logic taken [OP_COUNT];
        logic busy [16*16];
        int   placed_count;
        int   best;
        int   producer;
        int   op;
        int   slot;
        logic ready;
        logic [OP_COUNT*16+15:0] schedule;

        for (int i = 0; i < OP_COUNT; i++) begin
            for (int k = 0; k < 3; k++) begin
                source[i*3+k] = source_of(i, k);
            end
            latency[i] = latency_of(i);
            multiply_add[i] = (kind_of(i) == KIND_FMA);
            start[i] = 0;
            unit[i] = 0;
            placed[i] = 1'b0;
            taken[i] = 1'b0;
        end
        for (int i = 0; i < 256; i++) begin
            busy[i] = 1'b0;
        end

        // Longest latency path to the splat
        for (int i = OP_COUNT - 1; i >= 0; i--) begin
            height[i] = latency[i];
            for (int j = i + 1; j < OP_COUNT; j++) begin
                for (int k = 0; k < 3; k++) begin
                    if (source[j*3+k] == result_of(i) && latency[i] + height[j] > height[i]) begin
                        height[i] = latency[i] + height[j];
                    end
                end
            end
        end

        // Priority order, longest path first
        for (int k = 0; k < OP_COUNT; k++) begin
            best = -1;
            for (int i = 0; i < OP_COUNT; i++) begin
                if (!taken[i] && (best < 0 || height[i] > height[best])) begin
                    best = i;
                end
            end
            order[k] = best;
            taken[best] = 1'b1;
        end

        placed_count = 0;
        for (int t = 1; t <= LAST_TIME && placed_count < OP_COUNT; t++) begin
            slot = t % GAUSS_INTERVAL;
            for (int k = 0; k < OP_COUNT; k++) begin
                op = order[k];
                ready = !placed[op];
                for (int operand = 0; operand < 3; operand++) begin
                    producer = source[op*3+operand] - V_RESULT;
                    if (producer >= 0) begin
                        if (!placed[producer] || start[producer] + latency[producer] > t) begin
                            ready = 1'b0;
                        end
                    end
                end
                if (ready && multiply_add[op]) begin
                    for (int u = 0; u < MAC_COUNT; u++) begin
                        if (!placed[op] && !busy[slot*16+u]) begin
                            busy[slot*16+u] = 1'b1;
                            placed[op] = 1'b1;
                            start[op] = t;
                            unit[op] = u;
                            placed_count++;
                        end
                    end
                end else if (ready && !busy[slot*16+MAC_COUNT]) begin
                    busy[slot*16+MAC_COUNT] = 1'b1;
                    placed[op] = 1'b1;
                    start[op] = t;
                    unit[op] = MAC_COUNT;
                    placed_count++;
                end
            end
        end

        schedule = '0;
        for (int i = 0; i < OP_COUNT; i++) begin
            schedule[i*16 +: 10] = 10'(start[i]);
            schedule[i*16+10 +: 4] = 4'(unit[i]);
        end
        schedule[OP_COUNT*16 +: 16] = 16'(placed_count);
        return schedule;
    endfunction

    localparam logic [OP_COUNT*16+15:0] SCHEDULE = build_schedule();
    localparam int PLACED_COUNT = int'(SCHEDULE[OP_COUNT*16 +: 16]);

    function automatic int start_of(input int op);
        if (op < 0 || op >= OP_COUNT) begin
            start_of = 0;
        end else begin
            start_of = int'(SCHEDULE[op*16 +: 10]);
        end
    endfunction

    function automatic int unit_of(input int op);
        if (op < 0 || op >= OP_COUNT) begin
            unit_of = 0;
        end else begin
            unit_of = int'(SCHEDULE[op*16+10 +: 4]);
        end
    endfunction

    function automatic int ready_of(input int op);
        ready_of = start_of(op) + latency_of(op);
    endfunction

    // The splat stage reads its values in the cycle the last of them is ready
    function automatic int find_output_time();
        int last;
        last = 1;
        for (int op = 0; op < OP_COUNT; op++) begin
            if (is_output(op) && ready_of(op) > last) begin
                last = ready_of(op);
            end
        end
        return last;
    endfunction

    localparam int OUTPUT_TIME = find_output_time();

    // Last cycle in which a value is read
    function automatic int last_read(input int value);
        int last;
        last = -1;
        for (int op = 0; op < OP_COUNT; op++) begin
            for (int k = 0; k < 3; k++) begin
                if (source_of(op, k) == value && start_of(op) > last) begin
                    last = start_of(op);
                end
            end
        end
        if (value >= V_RESULT && is_output(value - V_RESULT)) begin
            last = OUTPUT_TIME;
        end
        return last;
    endfunction

    // An input is readable from cycle 1 and a result from the cycle after its unit output;
    // each register of a chain then holds it for one interval
    function automatic int chain_length(input int value);
        int last;
        int first;
        last = last_read(value);
        first = (value >= V_RESULT) ? ready_of(value - V_RESULT) + 1 : 1;
        if (value < V_CX || last < first) begin
            chain_length = 0;
        end else begin
            chain_length = (last - first) / GAUSS_INTERVAL + 1;
        end
    endfunction

    // Packed table of the bus index of every chain's first register (12 bits a value), then the bus size
    function automatic logic [VALUE_COUNT*12+11:0] build_chain_bases();
        logic [VALUE_COUNT*12+11:0] bases;
        int next;
        bases = '0;
        next = BUS_CHAIN;
        for (int value = 0; value < VALUE_COUNT; value++) begin
            bases[value*12 +: 12] = 12'(next);
            next = next + chain_length(value);
        end
        bases[VALUE_COUNT*12 +: 12] = 12'(next);
        return bases;
    endfunction

    localparam logic [VALUE_COUNT*12+11:0] CHAIN_BASES = build_chain_bases();
    localparam int BUS_SIZE = int'(CHAIN_BASES[VALUE_COUNT*12 +: 12]);

    function automatic int chain_base(input int value);
        if (value < 0 || value >= VALUE_COUNT) begin
            chain_base = 0;
        end else begin
            chain_base = int'(CHAIN_BASES[value*12 +: 12]);
        end
    endfunction

    // Bus index of a value read in cycle time
    function automatic int bus_index(input int value, input int time_read);
        if (value < V_CX) begin
            bus_index = value;
        end else if (value < V_RESULT) begin
            bus_index = chain_base(value) + (time_read - 1) / GAUSS_INTERVAL;
        end else if (time_read == ready_of(value - V_RESULT)) begin
            bus_index = BUS_UNIT + unit_of(value - V_RESULT);
        end else begin
            bus_index = chain_base(value) + (time_read - ready_of(value - V_RESULT) - 1) / GAUSS_INTERVAL;
        end
    endfunction

    // Operation of a unit in a slot, or -1
    function automatic int operation_at(input int unit, input int slot);
        operation_at = -1;
        for (int op = 0; op < OP_COUNT; op++) begin
            if (unit_of(op) == unit && start_of(op) % GAUSS_INTERVAL == slot) begin
                operation_at = op;
            end
        end
    endfunction

    // Elaboration checks
    if (MAC_COUNT < 6 || MAC_COUNT > 12) begin : g_check_count
        $fatal(1, "MAC_COUNT must lie between 6 and 12");
    end
    if (OP_COUNT - 4 > MAC_COUNT * GAUSS_INTERVAL || 4 > GAUSS_INTERVAL) begin : g_check_slots
        $fatal(1, "the operation list needs more slots than MAC_COUNT x GAUSS_INTERVAL");
    end
    if (PLACED_COUNT != OP_COUNT) begin : g_check_placed
        $fatal(1, "the schedule could not place every operation");
    end

    // Clock gate of the whole pipeline
    logic gclk;
    logic clock_enable;

    assign clock_enable = !out_stall || rst;

    pcu_icg u_icg (
        .clk     (clk),
        .en      (clock_enable),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Slot counters, one-hot, one copy per unit and one for the register chains
    logic [GAUSS_INTERVAL-1:0] slot_chain;
    logic [GAUSS_INTERVAL-1:0] slot_unit [UNIT_COUNT];

    always_ff @(posedge gclk) begin
        if (rst) begin
            slot_chain <= GAUSS_INTERVAL'(1);
            for (int u = 0; u < UNIT_COUNT; u++) begin
                slot_unit[u] <= GAUSS_INTERVAL'(1);
            end
        end else begin
            slot_chain <= {slot_chain[GAUSS_INTERVAL-2:0], slot_chain[GAUSS_INTERVAL-1]};
            for (int u = 0; u < UNIT_COUNT; u++) begin
                slot_unit[u] <= {slot_unit[u][GAUSS_INTERVAL-2:0], slot_unit[u][GAUSS_INTERVAL-1]};
            end
        end
    end

    // A Gaussian enters in slot 0
    assign g_ready = slot_chain[0] && !out_stall && !rst;

    // Readable values
    logic [31:0] bus [BUS_SIZE];
    logic [31:0] unit_result [UNIT_COUNT];

    assign bus[V_ZERO]     = 32'h0000_0000;
    assign bus[V_ONE]      = 32'h3F80_0000;
    assign bus[V_HALF]     = 32'h3F00_0000;
    assign bus[V_THREE]    = 32'h4040_0000;
    assign bus[V_LOW_PASS] = 32'h3E99_999A;

    for (genvar m = 0; m < 16; m++) begin : g_matrix
        assign bus[m] = cfg_matrix[32*m +: 32];
    end

    for (genvar u = 0; u < UNIT_COUNT; u++) begin : g_unit_bus
        assign bus[BUS_UNIT+u] = unit_result[u];
    end

    // Register chains of inputs and results
    for (genvar value = V_CX; value < VALUE_COUNT; value++) begin : g_value
        localparam int LENGTH = chain_length(value);
        localparam int BASE = chain_base(value);
        localparam int LOAD_SLOT = (value >= V_RESULT) ? ready_of(value - V_RESULT) % GAUSS_INTERVAL : 0;
        localparam int UNIT = (value >= V_RESULT) ? unit_of(value - V_RESULT) : 0;

        if (LENGTH > 0 && value >= V_RESULT) begin : g_result
            logic [31:0] chain [LENGTH];

            always_ff @(posedge gclk) begin
                if (slot_chain[LOAD_SLOT]) begin
                    chain[0] <= unit_result[UNIT];
                    for (int j = 1; j < LENGTH; j++) begin
                        chain[j] <= chain[j-1];
                    end
                end
            end

            for (genvar j = 0; j < LENGTH; j++) begin : g_read
                assign bus[BASE+j] = chain[j];
            end
        end else if (LENGTH > 0 && value <= V_CZ) begin : g_position
            logic [21:0] chain [LENGTH];

            always_ff @(posedge gclk) begin
                if (slot_chain[LOAD_SLOT]) begin
                    chain[0] <= g_center[22*(value-V_CX) +: 22];
                    for (int j = 1; j < LENGTH; j++) begin
                        chain[j] <= chain[j-1];
                    end
                end
            end

            for (genvar j = 0; j < LENGTH; j++) begin : g_read
                assign bus[BASE+j] = q14_8_to_fp32(chain[j]);
            end
        end else if (LENGTH > 0) begin : g_half
            logic [15:0] chain [LENGTH];

            always_ff @(posedge gclk) begin
                if (slot_chain[LOAD_SLOT]) begin
                    chain[0] <= g_record[16*(value-V_OX) +: 16];
                    for (int j = 1; j < LENGTH; j++) begin
                        chain[j] <= chain[j-1];
                    end
                end
            end

            for (genvar j = 0; j < LENGTH; j++) begin : g_read
                assign bus[BASE+j] = fp16_to_fp32(chain[j]);
            end
        end
    end

    // Multiply-add units, each behind its own operand mux
    for (genvar u = 0; u < MAC_COUNT; u++) begin : g_fma
        logic [31:0] choice_a [GAUSS_INTERVAL];
        logic [31:0] choice_b [GAUSS_INTERVAL];
        logic [31:0] choice_c [GAUSS_INTERVAL];
        logic [31:0] operand_a;
        logic [31:0] operand_b;
        logic [31:0] operand_c;

        for (genvar s = 0; s < GAUSS_INTERVAL; s++) begin : g_slot
            localparam int OP = operation_at(u, s);

            if (OP < 0) begin : g_idle
                assign choice_a[s] = '0;
                assign choice_b[s] = '0;
                assign choice_c[s] = '0;
            end else begin : g_busy
                localparam int INDEX_A = bus_index(source_of(OP, 0), start_of(OP));
                localparam int INDEX_B = bus_index(source_of(OP, 1), start_of(OP));
                localparam int INDEX_C = bus_index(source_of(OP, 2), start_of(OP));

                assign choice_a[s] = modified(modifier_of(OP, 0), bus[INDEX_A]);
                assign choice_b[s] = bus[INDEX_B];
                assign choice_c[s] = modified(modifier_of(OP, 2), bus[INDEX_C]);
            end
        end

        always_comb begin
            operand_a = '0;
            operand_b = '0;
            operand_c = '0;
            for (int s = 0; s < GAUSS_INTERVAL; s++) begin
                operand_a = operand_a | (choice_a[s] & {32{slot_unit[u][s]}});
                operand_b = operand_b | (choice_b[s] & {32{slot_unit[u][s]}});
                operand_c = operand_c | (choice_c[s] & {32{slot_unit[u][s]}});
            end
        end

        pcu_fma #(
            .LATENCY (FMA_LATENCY)
        ) u_fma (
            .clk    (gclk),
            .a      (operand_a),
            .b      (operand_b),
            .c      (operand_c),
            .result (unit_result[u])
        );
    end

    // Reciprocal and square-root unit
    logic [31:0]               rcp_sqrt_choice [GAUSS_INTERVAL];
    logic [GAUSS_INTERVAL-1:0] sqrt_slots;
    logic [31:0]               rcp_sqrt_operand;

    for (genvar s = 0; s < GAUSS_INTERVAL; s++) begin : g_rcp_sqrt_slot
        localparam int OP = operation_at(MAC_COUNT, s);

        if (OP < 0) begin : g_idle
            assign rcp_sqrt_choice[s] = '0;
            assign sqrt_slots[s] = 1'b0;
        end else begin : g_busy
            localparam int INDEX = bus_index(source_of(OP, 0), start_of(OP));

            assign rcp_sqrt_choice[s] = modified(modifier_of(OP, 0), bus[INDEX]);
            assign sqrt_slots[s] = (kind_of(OP) == KIND_SQRT);
        end
    end

    always_comb begin
        rcp_sqrt_operand = '0;
        for (int s = 0; s < GAUSS_INTERVAL; s++) begin
            rcp_sqrt_operand = rcp_sqrt_operand | (rcp_sqrt_choice[s] & {32{slot_unit[MAC_COUNT][s]}});
        end
    end

    pcu_rcp_sqrt #(
        .LATENCY (RCP_SQRT_LATENCY)
    ) u_rcp_sqrt (
        .clk     (gclk),
        .op_sqrt (|(sqrt_slots & slot_unit[MAC_COUNT])),
        .x       (rcp_sqrt_operand),
        .result  (unit_result[MAC_COUNT])
    );

    // Valid bit and side fields, kept until the splat stage reads them
    localparam int SIDE_LENGTH = (OUTPUT_TIME - 1) / GAUSS_INTERVAL + 1;
    localparam int CONVERT_SLOT = OUTPUT_TIME % GAUSS_INTERVAL;
    localparam int SPLAT_SLOT = (OUTPUT_TIME + 1) % GAUSS_INTERVAL;

    logic        valid_chain [SIDE_LENGTH];
    logic [33:0] side_chain [SIDE_LENGTH];
    logic        valid_convert;
    logic        valid_splat;

    always_ff @(posedge gclk) begin
        if (rst) begin
            for (int j = 0; j < SIDE_LENGTH; j++) begin
                valid_chain[j] <= 1'b0;
            end
            valid_convert <= 1'b0;
            valid_splat <= 1'b0;
        end else begin
            if (slot_chain[0]) begin
                valid_chain[0] <= g_valid;
                for (int j = 1; j < SIDE_LENGTH; j++) begin
                    valid_chain[j] <= valid_chain[j-1];
                end
            end
            if (slot_chain[CONVERT_SLOT]) begin
                valid_convert <= valid_chain[SIDE_LENGTH-1];
            end
            valid_splat <= slot_chain[SPLAT_SLOT] && valid_convert;
        end
    end

    always_ff @(posedge gclk) begin
        if (slot_chain[0]) begin
            side_chain[0] <= {g_tag, g_index, g_ctx, g_record[159:144]};
            for (int j = 1; j < SIDE_LENGTH; j++) begin
                side_chain[j] <= side_chain[j-1];
            end
        end
    end

    // Splat stage
    localparam int READ_PX = bus_index(result_of(OP_PX), OUTPUT_TIME);
    localparam int READ_PY = bus_index(result_of(OP_PY), OUTPUT_TIME);
    localparam int READ_W = bus_index(result_of(OP_W), OUTPUT_TIME);
    localparam int READ_DET = bus_index(result_of(OP_DET), OUTPUT_TIME);
    localparam int READ_RAD = bus_index(result_of(OP_RAD), OUTPUT_TIME);
    localparam int READ_KA = bus_index(result_of(OP_KA), OUTPUT_TIME);
    localparam int READ_KB = bus_index(result_of(OP_KB), OUTPUT_TIME);
    localparam int READ_KC = bus_index(result_of(OP_KC), OUTPUT_TIME);

    pcu_proj_splat u_splat (
        .clk          (gclk),
        .load_convert (slot_chain[CONVERT_SLOT]),
        .load_splat   (slot_chain[SPLAT_SLOT]),
        .px           (bus[READ_PX]),
        .py           (bus[READ_PY]),
        .w            (bus[READ_W]),
        .det          (bus[READ_DET][31:23]),
        .rad          (bus[READ_RAD][30:0]),
        .ka           (bus[READ_KA]),
        .kb           (bus[READ_KB]),
        .kc           (bus[READ_KC]),
        .side         (side_chain[SIDE_LENGTH-1]),
        .viewport     (cfg_viewport),
        .splat_ctx    (p_ctx),
        .splat        (p_splat)
    );

    // The result is offered only while the output buffer can take it
    assign p_valid = valid_splat && !out_stall;

    // Operand modifiers: sign flip, and the floor of 0.1 under the first root (NaN too)
    function automatic logic [31:0] modified(input int modifier, input logic [31:0] value);
        if (modifier == MOD_NEGATE) begin
            modified = {!value[31], value[30:0]};
        end else if (modifier == MOD_FLOOR) begin
            modified = (!value[31] && value[30:0] >= 31'h3DCC_CCCD && value[30:0] <= 31'h7F80_0000) ? value : 32'h3DCC_CCCD;
        end else begin
            modified = value;
        end
    endfunction

    // Signed Q14.8 to FP32, exact
    function automatic logic [31:0] q14_8_to_fp32(input logic [21:0] raw);
        logic [21:0] magnitude;
        logic [20:0] normalized;
        int          top;

        magnitude = raw[21] ? 22'(-raw) : raw;
        top = 0;
        for (int i = 0; i < 22; i++) begin
            if (magnitude[i]) begin
                top = i;
            end
        end
        normalized = 21'(magnitude << (21 - top));
        if (magnitude == 22'd0) begin
            q14_8_to_fp32 = 32'd0;
        end else begin
            q14_8_to_fp32 = {raw[21], 8'(top + 119), normalized, 2'b00};
        end
    endfunction

    // FP16 to FP32, exact; subnormals read as zero
    function automatic logic [31:0] fp16_to_fp32(input logic [15:0] half);
        if (half[14:10] == 5'd0) begin
            fp16_to_fp32 = {half[15], 31'd0};
        end else if (half[14:10] == 5'h1F) begin
            fp16_to_fp32 = (half[9:0] != 10'd0) ? 32'h7FC0_0000 : {half[15], 31'h7F80_0000};
        end else begin
            fp16_to_fp32 = {half[15], 8'(half[14:10] + 8'd112), half[9:0], 13'd0};
        end
    endfunction

endmodule
