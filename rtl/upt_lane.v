// Rotate, equalize and slice lane with its decision-directed fine phase loop.
//
// Each subcarrier's phase is the 22-bit accumulator (seed at a run's start,
// then plus the step) rounded to 16 bits, plus the fine correction f. The
// sample is rotated by that phase, equalized with the minislot tap and sliced,
// and the results leave eight cycles after the input. Decisions on data
// subcarriers drive a phase detector whose scaled output is added to f, so
// the decision on the lane's subcarrier n corrects subcarrier n + 10.
module upt_lane #(
    parameter TAG_WIDTH = 8,
    parameter OWN_TAP = 1
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 in_valid,
    input  wire                 in_run_start,
    input  wire [21:0]          in_seed,
    input  wire [21:0]          in_step,
    input  wire [31:0]          in_sample,
    // A lane reads in_tap or shared_tap, as OWN_TAP says.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]          in_tap,
    input  wire [31:0]          shared_tap,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [1:0]           in_kind,
    input  wire [3:0]           in_order,
    input  wire [4:0]           fine_shift,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output wire [TAG_WIDTH-1:0] out_tag,
    output wire [31:0]          out_sample,
    output wire [5:0]           out_weight,
    output wire [31:0]          out_error,
    output wire [31:0]          out_rotated,
    output wire [31:0]          equalizer_tap,
    output wire [31:0]          out_tap,
    output wire                 out_lms,
    output wire                 busy
);

    // Stage registers, numbered by the stage that loads them
    reg [9:1]           valid;
    reg [9:1]           alive;
    reg [31:0]          sample_1;
    reg [31:0]          sample_2;
    reg [31:0]          sample_3;
    reg [3:0]           order_1;
    reg [3:0]           order_2;
    reg [3:0]           order_3;
    reg [3:0]           order_4;
    reg [3:0]           order_5;
    reg [3:0]           order_6;
    reg [3:0]           order_7;
    reg [TAG_WIDTH-1:0] tag_1;
    reg [TAG_WIDTH-1:0] tag_2;
    reg [TAG_WIDTH-1:0] tag_3;
    reg [TAG_WIDTH-1:0] tag_4;
    reg [TAG_WIDTH-1:0] tag_5;
    reg [TAG_WIDTH-1:0] tag_6;
    reg [TAG_WIDTH-1:0] tag_7;
    reg [TAG_WIDTH-1:0] tag_8;
    reg [31:0]          rotated_6;
    reg [31:0]          rotated_7;
    reg [31:0]          rotated_8;
    reg [31:0]          sample_8;
    reg [31:0]          error_8;
    reg [5:0]           weight_8;
    reg                 lms_8;

    // Input qualification
    wire run_start = in_valid & in_run_start;
    wire [3:0] order = (in_order > 4'd12) ? 4'd0 : in_order;
    wire excluded = (order == 4'd0);
    wire data = ~excluded & (in_kind == 2'd0);

    // Stage 1: phase
    reg  [21:0] accumulator;
    reg  [15:0] fine;
    reg  [15:0] fine_step;
    reg  [15:0] phase_1;

    // The accumulator holds the phase plus 32, so rounding to 16 bits is a bit select. The fine
    // correction is f plus the step still waiting to enter it. Both join the phase step in
    // carry-save rows, so the phase needs only one carry chain.
    wire [21:0] fine_high = {fine, 6'd0};
    wire [21:0] fine_step_high = {fine_step, 6'd0};
    wire [21:0] partial_sum = accumulator ^ in_step ^ fine_high;
    wire [21:0] partial_carry = ((accumulator & in_step) | (accumulator & fine_high) | (in_step & fine_high)) << 1;
    wire [21:0] phase_sum = partial_sum ^ partial_carry ^ fine_step_high;
    wire [21:0] phase_carry = ((partial_sum & partial_carry) | (partial_sum & fine_step_high)
                            | (partial_carry & fine_step_high)) << 1;
    // Bits 5:0 only carry into the phase.
    // verilator lint_off UNUSEDSIGNAL
    wire [21:0] continued = phase_sum + phase_carry;
    // verilator lint_on UNUSEDSIGNAL
    wire [21:0] started = in_seed + 22'd32;

    always @(posedge clk) begin
        if (in_valid) begin
            accumulator <= run_start ? started : accumulator + in_step;
            phase_1 <= run_start ? started[21:6] : continued[21:6];
        end
    end

    always @(posedge clk) begin
        sample_1 <= in_sample;
        order_1 <= data ? order : 4'd0;
        tag_1 <= in_tag;
    end

    // Stages 2 and 3: sine and cosine
    wire [31:0] rotator_3;

    upt_rotator phase_rotator (
        .clk      (clk),
        .enable   (1'b1),
        .phase    (phase_1),
        .rotation (rotator_3)
    );

    always @(posedge clk) begin
        sample_2 <= sample_1;
        sample_3 <= sample_2;
    end

    // Stages 4 and 5: u = x r
    wire [31:0] rotated_5;

    upt_complex_multiplier #(
        .SHIFT (15)
    ) rotate (
        .clk     (clk),
        .enable  (1'b1),
        .a       (sample_3),
        .b       (rotator_3),
        .product (rotated_5)
    );

    // Minislot tap
    // A lane without its own tap takes stage 5 of the tap pipeline of the lane beside
    // it, which runs in lockstep and carries the same minislot tap.
    wire [31:0] tap_5;

    generate
        if (OWN_TAP) begin : own_tap
            reg [31:0] tap_1;
            reg [31:0] tap_2;
            reg [31:0] tap_3;
            reg [31:0] tap_4;
            reg [31:0] tap_stage_5;
            reg [31:0] tap_6;
            reg [31:0] tap_7;
            reg [31:0] tap_8;

            // An excluded minislot is equalized with a zero tap, which gives y = 0 exactly.
            always @(posedge clk) begin
                tap_1 <= excluded ? 32'd0 : in_tap;
                tap_2 <= tap_1;
                tap_3 <= tap_2;
                tap_4 <= tap_3;
                tap_stage_5 <= tap_4;
                tap_6 <= tap_stage_5;
                tap_7 <= tap_6;
                tap_8 <= tap_7;
            end

            assign tap_5 = tap_stage_5;
            assign out_tap = tap_8;
        end else begin : borrowed_tap
            assign tap_5 = shared_tap;
            assign out_tap = 32'd0;
        end
    endgenerate

    assign equalizer_tap = tap_5;

    // Stages 6 and 7: y = u w
    wire [31:0] equalized_7;

    upt_complex_multiplier #(
        .SHIFT (14)
    ) equalize (
        .clk     (clk),
        .enable  (1'b1),
        .a       (rotated_5),
        .b       (tap_5),
        .product (equalized_7)
    );

    always @(posedge clk) begin
        rotated_6 <= rotated_5;
        rotated_7 <= rotated_6;
        order_2 <= order_1;
        order_3 <= order_2;
        order_4 <= order_3;
        order_5 <= order_4;
        order_6 <= order_5;
        order_7 <= order_6;
        tag_2 <= tag_1;
        tag_3 <= tag_2;
        tag_4 <= tag_3;
        tag_5 <= tag_4;
        tag_6 <= tag_5;
        tag_7 <= tag_6;
    end

    // Stage 8: slice, error and weight
    // Every decision is a multiple of 2^8, so the phase detector takes only its top byte.
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] decision_7;
    // verilator lint_on UNUSEDSIGNAL
    wire [31:0] error_7;
    wire [5:0]  weight_7;

    upt_slicer slicer (
        .sample   (equalized_7),
        .order    (order_7),
        .decision (decision_7),
        .error    (error_7),
        .weight   (weight_7)
    );

    always @(posedge clk) begin
        sample_8 <= equalized_7;
        error_8 <= error_7;
        weight_8 <= weight_7;
        rotated_8 <= rotated_7;
        tag_8 <= tag_7;
    end

    // Stage 8: phase detector partial products
    // The error never saturates, so e_Q d_I - e_I d_Q equals y_Q d_I - y_I d_Q, and we start from
    // y in the slice stage. With a and b the top bytes of d_I and d_Q it is 2^8 (y_Q a - y_I b).
    // Both products are Booth-coded on the byte, every row sign bit is stored inverted, and the
    // rows are reduced to a carry-save pair.
    localparam integer DETECTOR_WIDTH = 25;
    localparam integer DETECTOR_ROWS = 10;
    localparam [DETECTOR_WIDTH-1:0] DETECTOR_CORRECTION = 25'd2 * 25'd85 * 25'd65536;

    function integer rows_at;
        input integer level;
        integer count;
        integer step;
        begin
            count = DETECTOR_ROWS;
            for (step = 0; step < level; step = step + 1) begin
                count = 2 * (count / 3) + count % 3;
            end
            rows_at = count;
        end
    endfunction

    function integer base_at;
        input integer level;
        integer total;
        integer step;
        begin
            total = 0;
            for (step = 0; step < level; step = step + 1) begin
                total = total + rows_at(step);
            end
            base_at = total;
        end
    endfunction

    function integer levels_for;
        input integer rows;
        input integer left;
        integer count;
        begin
            count = rows;
            levels_for = 0;
            while (count > left) begin
                count = 2 * (count / 3) + count % 3;
                levels_for = levels_for + 1;
            end
        end
    endfunction

    localparam integer DETECTOR_LEVELS = levels_for(DETECTOR_ROWS, 3);
    localparam integer DETECTOR_TREE = base_at(DETECTOR_LEVELS) + 3;

    wire [15:0] real_sample_7 = equalized_7[15:0];
    wire [15:0] imag_sample_7 = equalized_7[31:16];
    wire [8:0]  real_level_bits = {decision_7[15:8], 1'b0};
    wire [8:0]  imag_level_bits = {decision_7[31:24], 1'b0};
    wire [DETECTOR_WIDTH*DETECTOR_TREE-1:0] detector_tree;
    wire [7:0]  detector_negations;

    genvar digit;
    genvar level;
    genvar group;
    genvar rest;
    generate
        for (digit = 0; digit < 4; digit = digit + 1) begin : detector_digit
            wire [2:0] real_code = real_level_bits[2*digit +: 3];
            wire [2:0] imag_code = imag_level_bits[2*digit +: 3];
            wire real_one = real_code[1] ^ real_code[0];
            wire real_two = (real_code == 3'b011) | (real_code == 3'b100);
            wire imag_one = imag_code[1] ^ imag_code[0];
            wire imag_two = (imag_code == 3'b011) | (imag_code == 3'b100);

            // y_Q times a, added
            wire real_negate = real_code[2];
            wire [16:0] real_select = real_one ? {imag_sample_7[15], imag_sample_7}
                                    : real_two ? {imag_sample_7, 1'b0}
                                    : 17'd0;
            wire [16:0] real_bits = real_select ^ {17{real_negate}};

            // y_I times b, subtracted
            wire imag_negate = ~imag_code[2];
            wire [16:0] imag_select = imag_one ? {real_sample_7[15], real_sample_7}
                                    : imag_two ? {real_sample_7, 1'b0}
                                    : 17'd0;
            wire [16:0] imag_bits = imag_select ^ {17{imag_negate}};

            assign detector_tree[(2*digit)*DETECTOR_WIDTH +: DETECTOR_WIDTH]
                = {8'd0, ~real_bits[16], real_bits[15:0]} << (2 * digit);
            assign detector_tree[(2*digit+1)*DETECTOR_WIDTH +: DETECTOR_WIDTH]
                = {8'd0, ~imag_bits[16], imag_bits[15:0]} << (2 * digit);
            assign detector_negations[2*digit +: 2] = {1'b0, real_negate} + {1'b0, imag_negate};
        end

        assign detector_tree[8*DETECTOR_WIDTH +: DETECTOR_WIDTH] = {17'd0, detector_negations};
        assign detector_tree[9*DETECTOR_WIDTH +: DETECTOR_WIDTH] = -DETECTOR_CORRECTION;

        for (level = 0; level < DETECTOR_LEVELS; level = level + 1) begin : detector_reduce
            localparam integer COUNT = rows_at(level);
            localparam integer BASE = base_at(level);
            localparam integer NEXT = base_at(level + 1);

            for (group = 0; group < COUNT / 3; group = group + 1) begin : compress
                wire [DETECTOR_WIDTH-1:0] x = detector_tree[(BASE + 3*group) * DETECTOR_WIDTH +: DETECTOR_WIDTH];
                wire [DETECTOR_WIDTH-1:0] y = detector_tree[(BASE + 3*group + 1) * DETECTOR_WIDTH +: DETECTOR_WIDTH];
                wire [DETECTOR_WIDTH-1:0] z = detector_tree[(BASE + 3*group + 2) * DETECTOR_WIDTH +: DETECTOR_WIDTH];
                assign detector_tree[(NEXT + 2*group) * DETECTOR_WIDTH +: DETECTOR_WIDTH] = x ^ y ^ z;
                assign detector_tree[(NEXT + 2*group + 1) * DETECTOR_WIDTH +: DETECTOR_WIDTH]
                    = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (rest = 0; rest < COUNT % 3; rest = rest + 1) begin : carry_over
                assign detector_tree[(NEXT + 2*(COUNT/3) + rest) * DETECTOR_WIDTH +: DETECTOR_WIDTH]
                    = detector_tree[(BASE + 3*(COUNT/3) + rest) * DETECTOR_WIDTH +: DETECTOR_WIDTH];
            end
        end
    endgenerate

    // The tree stops at three rows, which stage 9 adds.
    reg [DETECTOR_WIDTH-1:0] detector_sum_8;
    reg [DETECTOR_WIDTH-1:0] detector_carry_8;
    reg [DETECTOR_WIDTH-1:0] detector_rest_8;

    always @(posedge clk) begin
        detector_sum_8 <= detector_tree[base_at(DETECTOR_LEVELS) * DETECTOR_WIDTH +: DETECTOR_WIDTH];
        detector_carry_8 <= detector_tree[(base_at(DETECTOR_LEVELS) + 1) * DETECTOR_WIDTH +: DETECTOR_WIDTH];
        detector_rest_8 <= detector_tree[(base_at(DETECTOR_LEVELS) + 2) * DETECTOR_WIDTH +: DETECTOR_WIDTH];
    end

    // Stage 9: phase detector sum
    reg [DETECTOR_WIDTH-1:0] detector_9;

    always @(posedge clk) begin
        detector_9 <= detector_sum_8 + detector_carry_8 + detector_rest_8;
    end

    // Stage 10: loop gain
    // scaled is 2 pd / 2^fine_shift, so rnd(pd, fine_shift) is (scaled + 1) / 2, that is
    // scaled / 2 plus the bit shifted out. 2^15 - 1 and 2^15 cover the saturated cases.
    wire signed [DETECTOR_WIDTH+8:0] scaled = $signed({detector_9, 9'd0}) >>> fine_shift;
    wire        delta_high = (scaled >= 34'sd65535);
    wire        delta_low = (scaled < -34'sd65537);
    wire [15:0] delta = delta_high ? 16'h7fff
                      : delta_low ? 16'h8000
                      : scaled[16:1] + {15'd0, scaled[0]};

    // The step waits a cycle before it enters f. Until then the phase adds it beside f, so the
    // correction that subcarrier n + 10 sees is the same as if f took it at once.
    always @(posedge clk) begin
        if (run_start) begin
            fine_step <= 16'd0;
            fine <= 16'd0;
        end else begin
            fine_step <= alive[9] ? delta : 16'd0;
            fine <= fine + fine_step;
        end
    end

    // Valid, loop and LMS flags
    // A run start drops every decision of the earlier run still in the pipeline.
    always @(posedge clk) begin
        if (reset) begin
            valid <= 9'd0;
            alive <= 9'd0;
            lms_8 <= 1'b0;
        end else begin
            valid <= {valid[8:1], in_valid};
            alive <= run_start ? {8'd0, data} : {alive[8:1], in_valid & data};
            lms_8 <= valid[7] & (order_7 != 4'd0);
        end
    end

    assign out_valid = valid[8];
    assign out_tag = tag_8;
    assign out_sample = sample_8;
    assign out_weight = weight_8;
    assign out_error = error_8;
    assign out_rotated = rotated_8;
    assign out_lms = lms_8;
    assign busy = |valid;

    // Checks: no gap inside a run, and a ten-cycle fine loop
    reg       previous_valid;
    reg [9:0] entry_probe;
    reg       fine_written;

    always @(posedge clk) begin
        if (reset) begin
            previous_valid <= 1'b0;
            entry_probe <= 10'd0;
            fine_written <= 1'b0;
        end else begin
            previous_valid <= in_valid;
            entry_probe <= run_start ? {9'd0, data} : {entry_probe[8:0], in_valid & data};
            fine_written <= alive[9] & ~run_start;
        end
    end

    always @(posedge clk) begin
        if (!reset) begin
            assert (!in_valid || previous_valid || in_run_start);
            assert (fine_written == entry_probe[9]);
        end
    end

endmodule
