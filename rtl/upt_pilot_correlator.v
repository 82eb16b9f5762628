// Pilot correlator: running pilot sums of each run and their angles.
// A minislot enters with its first two pilots picked out. The first minislot of a run
// asks the loop filter for the run's predicted state, and the queue holds the minislot
// until that prediction arrives. Behind the queue, one minislot a cycle at most, the tap is
// combined with the predicted rotation at the minislot's centre, the pilots are equalized
// with it, and the complementary pilots are decided against the run's sum from three
// minislots back (or by the prediction alone early in the run), which allows a run three
// minislots in five cycles. At the run's last minislot both sums pass their energy gates
// and go through the angle extractor, whose angles leave for the loop filter in run order.
module upt_pilot_correlator #(
    parameter QUEUE_DEPTH = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [15:0]  min_phase_energy,
    input  wire [15:0]  min_slope_energy,

    input  wire         pilot_valid,
    output wire         pilot_ready,
    input  wire [31:0]  pilot_first_sample,
    input  wire [31:0]  pilot_second_sample,
    // Bits [12:9] and [31:29] of the entry are zero.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]  pilot_entry,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0]  pilot_tap,
    input  wire [7:0]   pilot_minislot,
    input  wire         pilot_first,
    input  wire         pilot_last,
    input  wire [31:0]  pilot_polarity,

    output wire         start_valid,
    input  wire         start_ready,
    output wire [8:0]   start_user,

    input  wire         predict_valid,
    output wire         predict_ready,
    input  wire [15:0]  predict_phase,
    input  wire [15:0]  predict_delay,

    output wire         angle_valid,
    output wire [15:0]  angle_alpha,
    output wire [15:0]  angle_beta,
    output wire         angle_phase_valid,
    output wire         angle_slope_valid,
    output wire [10:0]  angle_centre,

    input  wire         rotate_select,
    input  wire [15:0]  rotate_theta,
    input  wire [15:0]  rotate_delay,
    input  wire [7:0]   rotate_minislot,
    input  wire [31:0]  rotate_tap,
    output wire [31:0]  rotate_product
);

    // Pick the first two pilots of the minislot
    // Kinds 1 and 2 are pilots. The picks are one-hot, so the kind and polarity of each pilot
    // are AND-OR selects. Without a pilot the pick falls back to subcarrier 0.
    wire [7:0] pilot_here;
    wire [7:0] pilot_kind_one;
    wire [8:0] seen_one;
    wire [8:0] seen_two;
    wire [7:0] polarity_bits = pilot_polarity[8*pilot_minislot[1:0] +: 8];

    assign seen_one[0] = 1'b0;
    assign seen_two[0] = 1'b0;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : pilot_scan
            assign pilot_here[position] = pilot_entry[13+2*position] ^ pilot_entry[14+2*position];
            assign pilot_kind_one[position] = pilot_entry[13+2*position] & ~pilot_entry[14+2*position];
            assign seen_one[position+1] = seen_one[position] | pilot_here[position];
            assign seen_two[position+1] = seen_two[position] | (seen_one[position] & pilot_here[position]);
        end
    endgenerate

    wire [7:0] first_pick = pilot_here & ~seen_one[7:0];
    wire [7:0] second_pick = pilot_here & seen_one[7:0] & ~seen_two[7:0];
    wire       first_found = seen_one[8];
    wire       second_found = seen_two[8];
    wire       first_is_one = first_found ? |(first_pick & pilot_kind_one) : pilot_kind_one[0];
    wire       second_is_one = second_found ? |(second_pick & pilot_kind_one) : pilot_kind_one[0];
    wire       first_polarity = first_found ? |(first_pick & polarity_bits) : polarity_bits[0];
    wire       second_polarity = second_found ? |(second_pick & polarity_bits) : polarity_bits[0];

    // Input stage, which also hands the run start to the loop filter
    reg         c0_valid;
    reg         c0_first;
    reg         c0_last;
    reg         c0_start_sent;
    reg [8:0]   c0_user;
    reg [7:0]   c0_minislot;
    reg [1:0]   c0_used;
    reg [1:0]   c0_pilot;
    reg [1:0]   c0_sign;
    reg [31:0]  c0_first_sample;
    reg [31:0]  c0_second_sample;
    reg [31:0]  c0_tap;

    wire        pop;
    wire        queue_full;
    wire        start_taken = start_valid & start_ready;
    wire        accept = pilot_valid & pilot_ready;

    // A run's first minislot moves on only in the cycle after its start was taken, which
    // keeps the loop filter's start_ready out of the path to pilot_ready.
    wire        c0_move = c0_valid & (~c0_first | c0_start_sent) & (~queue_full | pop);

    assign pilot_ready = ~c0_valid | c0_move;
    assign start_valid = c0_valid & c0_first & ~c0_start_sent;
    assign start_user = c0_user;

    always @(posedge clk) begin
        if (reset) begin
            c0_valid <= 1'b0;
            c0_start_sent <= 1'b0;
        end else begin
            if (accept) begin
                c0_valid <= 1'b1;
            end else if (c0_move) begin
                c0_valid <= 1'b0;
            end
            if (accept | c0_move) begin
                c0_start_sent <= 1'b0;
            end else if (start_taken) begin
                c0_start_sent <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            c0_first <= pilot_first;
            c0_last <= pilot_last;
            c0_user <= pilot_entry[8:0];
            c0_minislot <= pilot_minislot;
            c0_used <= {second_found, first_found};
            c0_pilot <= {second_is_one, first_is_one};
            c0_sign <= {second_polarity, first_polarity};
            c0_first_sample <= pilot_first_sample;
            c0_second_sample <= pilot_second_sample;
            c0_tap <= pilot_tap;
        end
    end

    // Queue of minislots waiting for their run's prediction
    localparam ENTRY = 112;

    wire [ENTRY-1:0] head;
    wire             queue_empty;

    upt_register_fifo #(.WIDTH(ENTRY), .DEPTH(QUEUE_DEPTH)) queue (
        .clk       (clk),
        .reset     (reset),
        .push      (c0_move),
        .push_data ({c0_first, c0_last, c0_minislot, c0_used, c0_pilot, c0_sign,
                     c0_tap, c0_second_sample, c0_first_sample}),
        .pop       (pop),
        .head      (head),
        .empty     (queue_empty),
        .full      (queue_full),
        // verilator lint_off PINCONNECTEMPTY
        .count     ()
        // verilator lint_on PINCONNECTEMPTY
    );

    wire        head_first = head[111];
    wire        head_last = head[110];
    wire [7:0]  head_minislot = head[109:102];
    wire [1:0]  head_used = head[101:100];
    wire [1:0]  head_pilot = head[99:98];
    wire [1:0]  head_sign = head[97:96];
    wire [95:0] head_operands = head[95:0];

    // A run's last minislot never leaves right behind another, which keeps runs two cycles
    // apart at the angle extractor. Runs are paced by the loop-state reads and writes anyway.
    reg last_popped;
    reg [18:1] s_valid;

    // A minislot that decides against the sum from three minislots back leaves at least five
    // cycles after that minislot, because the narrowed sum is stored at the end of stage 13
    // and read in stage 8. Within a run this allows three minislots in five cycles.
    wire history_wait;

    assign pop = ~queue_empty & (~head_first | predict_valid) & ~(head_last & last_popped) & ~history_wait;
    assign predict_ready = pop & head_first;

    always @(posedge clk) begin
        if (reset) begin
            last_popped <= 1'b0;
        end else begin
            last_popped <= pop & head_last;
        end
    end

    // Run position: j mod 3 picks the sum from three minislots back
    reg [15:0] run_theta;
    reg [15:0] run_delay;
    reg [7:0]  run_first_minislot;
    reg [1:0]  run_phase3;
    reg        run_beyond3;

    wire [1:0]  entry_phase3 = head_first ? 2'd0 : (run_phase3 == 2'd2) ? 2'd0 : run_phase3 + 2'd1;
    wire        entry_beyond3 = ~head_first & (run_beyond3 | (run_phase3 == 2'd2));

    assign history_wait = entry_beyond3 & ((s_valid[1] & s_valid[2] & (s_valid[3] | s_valid[4]))
                                         | (s_valid[3] & s_valid[4] & (s_valid[1] | s_valid[2])));
    wire [15:0] entry_theta = head_first ? predict_phase : run_theta;
    wire [15:0] entry_delay = head_first ? predict_delay : run_delay;
    wire [7:0]  entry_first_minislot = head_first ? head_minislot : run_first_minislot;

    always @(posedge clk) begin
        if (pop) begin
            run_theta <= entry_theta;
            run_delay <= entry_delay;
            run_first_minislot <= entry_first_minislot;
            run_phase3 <= entry_phase3;
            run_beyond3 <= entry_beyond3;
        end
    end

    // Decision pipeline, one minislot a cycle from the queue

    always @(posedge clk) begin
        if (reset) begin
            s_valid <= 18'd0;
        end else begin
            s_valid <= {s_valid[17:1], pop};
        end
    end

    // The minislot's flags and operands ride along until they are used. Flags are
    // first, last, used, pilot, sign, j mod 3, j beyond 2 and m_a + m_b.
    localparam FLAGS = 20;

    reg [15:0]      s1_theta;
    reg [15:0]      s1_delay;
    reg [7:0]       s1_minislot;
    reg [FLAGS-1:0] s1_flags;
    reg [FLAGS-1:0] s2_flags;
    reg [FLAGS-1:0] s3_flags;
    reg [FLAGS-1:0] s4_flags;
    reg [FLAGS-1:0] s5_flags;
    reg [FLAGS-1:0] s6_flags;
    reg [FLAGS-1:0] s7_flags;
    reg [FLAGS-1:0] s8_flags;
    reg [FLAGS-1:0] s9_flags;
    reg [FLAGS-1:0] s10_flags;
    // Stage 11 no longer needs the flag for minislots beyond the third.
    // verilator lint_off UNUSEDSIGNAL
    reg [FLAGS-1:0] s11_flags;
    // verilator lint_on UNUSEDSIGNAL
    reg [95:0]      s1_operands;
    reg [95:0]      s2_operands;
    reg [95:0]      s3_operands;
    reg [95:0]      s4_operands;
    reg [95:0]      s5_operands;
    reg [63:0]      s6_samples;
    reg [63:0]      s7_samples;

    always @(posedge clk) begin
        s1_theta <= rotate_select ? rotate_theta : entry_theta;
        s1_delay <= rotate_select ? rotate_delay : entry_delay;
        s1_minislot <= rotate_select ? rotate_minislot : head_minislot;
        s1_flags <= {head_first, head_last, head_used, head_pilot, head_sign, entry_phase3, entry_beyond3,
                     {1'b0, entry_first_minislot} + {1'b0, head_minislot}};
        s2_flags <= s1_flags;
        s3_flags <= s2_flags;
        s4_flags <= s3_flags;
        s5_flags <= s4_flags;
        s6_flags <= s5_flags;
        s7_flags <= s6_flags;
        s8_flags <= s7_flags;
        s9_flags <= s8_flags;
        s10_flags <= s9_flags;
        s11_flags <= s10_flags;
        s1_operands[95:64] <= rotate_select ? rotate_tap : head_operands[95:64];
        s1_operands[63:0] <= head_operands[63:0];
        s2_operands <= s1_operands;
        s3_operands <= s2_operands;
        s4_operands <= s3_operands;
        s5_operands <= s4_operands;
        s6_samples <= s5_operands[63:0];
        s7_samples <= s6_samples;
    end

    // Stages 1 to 4: predicted rotation at the minislot's centre subcarrier 8m + 4
    wire [15:0] centre_phase;
    wire [31:0] centre_rotation;

    upt_subcarrier_phase centre_phase_unit (
        .clk        (clk),
        .enable     (1'b1),
        .theta      (s1_theta),
        .delay      (s1_delay),
        .subcarrier ({s1_minislot, 3'd4}),
        .phase      (centre_phase)
    );

    upt_rotator centre_rotator (
        .clk      (clk),
        .enable   (1'b1),
        .phase    (centre_phase),
        .rotation (centre_rotation)
    );

    // Stages 5 and 6: c = w r
    wire [31:0] combined_tap;

    upt_complex_multiplier #(.SHIFT(15)) tap_combiner (
        .clk     (clk),
        .enable  (1'b1),
        .a       (s5_operands[95:64]),
        .b       (centre_rotation),
        .product (combined_tap)
    );

    assign rotate_product = combined_tap;

    // The frame-end walk borrows stages 1 to 6 for its tap rotation, so it must never
    // meet a minislot of the pilot pass.
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(rotate_select && (pop || (s_valid[6:1] != 6'd0))));
        end
    end

    // Stages 7 and 8: z' = x c
    wire [31:0] first_residual;
    wire [31:0] second_residual;

    upt_complex_multiplier #(.SHIFT(14)) first_equalizer (
        .clk     (clk),
        .enable  (1'b1),
        .a       (s7_samples[31:0]),
        .b       (combined_tap),
        .product (first_residual)
    );

    upt_complex_multiplier #(.SHIFT(14)) second_equalizer (
        .clk     (clk),
        .enable  (1'b1),
        .a       (s7_samples[63:32]),
        .b       (combined_tap),
        .product (second_residual)
    );

    // Stages 9 and 10: metrics against A(j-3)
    // The reference is read in stage 8. A write of the same entry in that cycle is forwarded.
    // The three entries are plain registers, which keeps synthesis from moving the read
    // select behind the stage register.
    reg [95:0] history_reference;
    reg [2:0]  history_used;
    reg [31:0] s9_reference;
    reg        s9_history_used;

    wire [1:0]  s8_phase3 = s8_flags[11:10];
    wire        history_forward;
    wire [31:0] narrowed_sum;
    wire        s13_any_used_flag;

    always @(posedge clk) begin
        s9_reference <= history_forward ? narrowed_sum
                      : (s8_phase3 == 2'd2) ? history_reference[95:64]
                      : (s8_phase3 == 2'd1) ? history_reference[63:32] : history_reference[31:0];
        s9_history_used <= history_forward ? s13_any_used_flag : history_used[s8_phase3];
    end

    wire        s9_beyond3 = s9_flags[9];
    wire        s9_use_history = s9_beyond3 & s9_history_used;
    wire        first_positive;
    wire        second_positive;

    upt_decision_metric first_metric (
        .clk           (clk),
        .enable        (1'b1),
        .sample        (first_residual),
        .narrowed_sum  (s9_reference),
        .positive      (first_positive)
    );

    upt_decision_metric second_metric (
        .clk           (clk),
        .enable        (1'b1),
        .sample        (second_residual),
        .narrowed_sum  (s9_reference),
        .positive      (second_positive)
    );

    // Without a sum to decide against, the sign of z'_I decides.
    reg        s10_use_history;
    reg        s11_use_history;
    reg [63:0] s10_residuals;
    reg [63:0] s11_residuals;

    always @(posedge clk) begin
        s10_use_history <= s9_use_history;
        s11_use_history <= s10_use_history;
        s10_residuals <= {second_residual, first_residual};
        s11_residuals <= s10_residuals;
    end

    // Stage 11: decide and sum the minislot
    wire        s11_first = s11_flags[19];
    wire [1:0]  s11_used = s11_flags[17:16];
    wire [1:0]  s11_pilot = s11_flags[15:14];
    wire [1:0]  s11_sign = s11_flags[13:12];
    wire [1:0]  s11_phase3 = s11_flags[11:10];
    wire [31:0] s11_first_residual = s11_residuals[31:0];
    wire [31:0] s11_second_residual = s11_residuals[63:32];

    wire first_decided_negative = s11_use_history ? ~first_positive : s11_first_residual[15];
    wire second_decided_negative = s11_use_history ? ~second_positive : s11_second_residual[15];
    wire first_negate = s11_pilot[0] ? s11_sign[0] : first_decided_negative;
    wire second_negate = s11_pilot[1] ? s11_sign[1] : second_decided_negative;

    // -z' is formed as ~z' + 1, except that -(-32768) saturates to 32767 = ~z'.
    wire [15:0] first_real = s11_used[0] ? (s11_first_residual[15:0] ^ {16{first_negate}}) : 16'd0;
    wire [15:0] first_imag = s11_used[0] ? (s11_first_residual[31:16] ^ {16{first_negate}}) : 16'd0;
    wire [15:0] second_real = s11_used[1] ? (s11_second_residual[15:0] ^ {16{second_negate}}) : 16'd0;
    wire [15:0] second_imag = s11_used[1] ? (s11_second_residual[31:16] ^ {16{second_negate}}) : 16'd0;
    wire first_real_carry = s11_used[0] & first_negate & (s11_first_residual[15:0] != 16'h8000);
    wire first_imag_carry = s11_used[0] & first_negate & (s11_first_residual[31:16] != 16'h8000);
    wire second_real_carry = s11_used[1] & second_negate & (s11_second_residual[15:0] != 16'h8000);
    wire second_imag_carry = s11_used[1] & second_negate & (s11_second_residual[31:16] != 16'h8000);

    reg         run_used;
    wire        used_through = (~s11_first & run_used) | (|s11_used);

    wire [16:0] minislot_real = {first_real[15], first_real} + {second_real[15], second_real}
                              + {16'd0, first_real_carry} + {16'd0, second_real_carry};
    wire [16:0] minislot_imag = {first_imag[15], first_imag} + {second_imag[15], second_imag}
                              + {16'd0, first_imag_carry} + {16'd0, second_imag_carry};

    always @(posedge clk) begin
        if (s_valid[11]) begin
            run_used <= used_through;
        end
    end

    // Stage 12: extend A
    reg        s12_first;
    reg        s12_last;
    reg        s12_used;
    reg        s12_any_used;
    reg [1:0]  s12_phase3;
    reg [8:0]  s12_centre;
    reg [16:0] s12_real;
    reg [16:0] s12_imag;

    always @(posedge clk) begin
        s12_first <= s11_first;
        s12_last <= s11_flags[18];
        s12_used <= |s11_used;
        s12_any_used <= used_through;
        s12_phase3 <= s11_phase3;
        s12_centre <= s11_flags[8:0];
        s12_real <= minislot_real;
        s12_imag <= minislot_imag;
    end

    reg  [51:0] run_sum;
    wire [25:0] base_real = s12_first ? 26'd0 : run_sum[25:0];
    wire [25:0] base_imag = s12_first ? 26'd0 : run_sum[51:26];
    wire [25:0] sum_real = base_real + {{9{s12_real[16]}}, s12_real};
    wire [25:0] sum_imag = base_imag + {{9{s12_imag[16]}}, s12_imag};

    always @(posedge clk) begin
        if (s_valid[12]) begin
            run_sum <= {sum_imag, sum_real};
        end
    end

    // Stage 13: narrow A into the history
    // R = A(j) narrowed to 16 bits by the least arithmetic shift that fits both parts. A
    // stays within +/-2^24, so a shift of 10 always fits. The narrowing is done on the way
    // into the history, to keep it off the paths of the sum and the metric products.
    reg [1:0]  s13_phase3;
    reg [51:0] s13_sum;
    reg        s13_any_used;

    always @(posedge clk) begin
        s13_phase3 <= s12_phase3;
    end

    wire [25:0] s13_sum_real = s13_sum[25:0];
    wire [25:0] s13_sum_imag = s13_sum[51:26];
    wire [9:0]  narrowed_fits;
    reg  [31:0] narrowed_value;
    integer     shift;

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : narrowed_range
            assign narrowed_fits[b] = ((s13_sum_real[25:15+b] == {(11-b){1'b0}}) | (s13_sum_real[25:15+b] == {(11-b){1'b1}}))
                                    & ((s13_sum_imag[25:15+b] == {(11-b){1'b0}}) | (s13_sum_imag[25:15+b] == {(11-b){1'b1}}));
        end
    endgenerate

    always @(*) begin
        narrowed_value = {s13_sum_imag[25:10], s13_sum_real[25:10]};
        for (shift = 9; shift >= 0; shift = shift - 1) begin
            if (narrowed_fits[shift]) begin
                narrowed_value = {s13_sum_imag[shift +: 16], s13_sum_real[shift +: 16]};
            end
        end
    end

    assign narrowed_sum = narrowed_value;
    assign s13_any_used_flag = s13_any_used;
    assign history_forward = s_valid[13] & (s13_phase3 == s8_phase3);

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : history_write
            always @(posedge clk) begin
                if (s_valid[13] && (s13_phase3 == entry)) begin
                    history_reference[32*entry +: 32] <= narrowed_value;
                    history_used[entry] <= s13_any_used;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset) begin
            assert (!(s_valid[8] && s8_flags[9] && (s_valid[9] + s_valid[10] + s_valid[11] + s_valid[12] >= 3)));
        end
    end

    // M(j) lies from -65536 to 65534, so rnd(M(j), 1) always fits and sat16 has nothing to do.
    wire [15:0] narrow_real = s12_real[16:1] + {15'd0, s12_real[0]};
    wire [15:0] narrow_imag = s12_imag[16:1] + {15'd0, s12_imag[0]};

    // Stage 13: P(j) = M'(j) conj(M'(j-1)) through the complex multiplier. Swapping the
    // parts of M'(j) on the way in gives (bc - ad, ac + bd), the parts of P swapped, with
    // no negated operand that could overflow.
    reg        s13_first;
    reg        s13_last;
    reg        s13_pair;
    reg [8:0]  s13_centre;
    reg [31:0] s13_current;
    reg [31:0] s13_previous;
    reg [31:0] last_narrowed;
    reg        last_narrowed_used;

    always @(posedge clk) begin
        s13_first <= s12_first;
        s13_last <= s12_last;
        s13_pair <= s12_used & ~s12_first & last_narrowed_used;
        s13_any_used <= s12_any_used;
        s13_centre <= s12_centre;
        s13_sum <= {sum_imag, sum_real};
        s13_current <= {narrow_real, narrow_imag};
        s13_previous <= last_narrowed;
        if (s_valid[12]) begin
            last_narrowed <= {narrow_imag, narrow_real};
            last_narrowed_used <= s12_used;
        end
    end

    wire [31:0] slope_swapped;

    upt_complex_multiplier #(.SHIFT(15)) slope_product (
        .clk     (clk),
        .enable  (1'b1),
        .a       (s13_current),
        .b       (s13_previous),
        .product (slope_swapped)
    );

    reg        s14_first;
    reg        s14_last;
    reg        s14_pair;
    reg        s14_any_used;
    reg [8:0]  s14_centre;
    reg [51:0] s14_sum;
    reg        s15_first;
    reg        s15_last;
    reg        s15_pair;
    reg        s15_any_used;
    reg [8:0]  s15_centre;
    reg [51:0] s15_sum;

    always @(posedge clk) begin
        s14_first <= s13_first;
        s14_last <= s13_last;
        s14_pair <= s13_pair;
        s14_any_used <= s13_any_used;
        s14_centre <= s13_centre;
        s14_sum <= s13_sum;
        s15_first <= s14_first;
        s15_last <= s14_last;
        s15_pair <= s14_pair;
        s15_any_used <= s14_any_used;
        s15_centre <= s14_centre;
        s15_sum <= s14_sum;
    end

    // Stage 15: add P(j) into B
    reg  [47:0] slope_sum;
    reg         slope_added;
    wire [23:0] slope_base_real = s15_first ? 24'd0 : slope_sum[23:0];
    wire [23:0] slope_base_imag = s15_first ? 24'd0 : slope_sum[47:24];
    wire [15:0] pair_real = s15_pair ? slope_swapped[31:16] : 16'd0;
    wire [15:0] pair_imag = s15_pair ? slope_swapped[15:0] : 16'd0;

    always @(posedge clk) begin
        if (s_valid[15]) begin
            slope_sum[23:0] <= slope_base_real + {{8{pair_real[15]}}, pair_real};
            slope_sum[47:24] <= slope_base_imag + {{8{pair_imag[15]}}, pair_imag};
            slope_added <= (~s15_first & slope_added) | s15_pair;
        end
    end

    // Stage 16: magnitudes of both sums, B being complete one cycle after stage 15
    reg        s16_last;
    reg        s16_any_used;
    reg [8:0]  s16_centre;
    reg [51:0] s16_sum;

    always @(posedge clk) begin
        s16_last <= s15_last;
        s16_any_used <= s15_any_used;
        s16_centre <= s15_centre;
        s16_sum <= s15_sum;
    end

    reg        s17_last;
    reg        s17_any_used;
    reg        s17_slope_added;
    reg [8:0]  s17_centre;
    reg [51:0] s17_sum;
    reg [47:0] s17_slope;
    reg [25:0] s17_real_size;
    reg [25:0] s17_imag_size;
    reg [23:0] s17_slope_real_size;
    reg [23:0] s17_slope_imag_size;

    always @(posedge clk) begin
        s17_last <= s16_last;
        s17_any_used <= s16_any_used;
        s17_slope_added <= slope_added;
        s17_centre <= s16_centre;
        s17_sum <= s16_sum;
        s17_slope <= slope_sum;
        s17_real_size <= s16_sum[25] ? 26'd0 - s16_sum[25:0] : s16_sum[25:0];
        s17_imag_size <= s16_sum[51] ? 26'd0 - s16_sum[51:26] : s16_sum[51:26];
        s17_slope_real_size <= slope_sum[23] ? 24'd0 - slope_sum[23:0] : slope_sum[23:0];
        s17_slope_imag_size <= slope_sum[47] ? 24'd0 - slope_sum[47:24] : slope_sum[47:24];
    end

    // Stage 17: energy gates, (|I| + |Q|) >> 4 >= level taken as |I| + |Q| - 16 level >= 0
    // in one three-operand sum, so only one carry chain sits before each flag.
    // verilator lint_off UNUSEDSIGNAL
    wire [27:0] phase_margin = {2'd0, s17_real_size} + {2'd0, s17_imag_size} - {8'd0, min_phase_energy, 4'd0};
    wire [25:0] slope_margin = {2'd0, s17_slope_real_size} + {2'd0, s17_slope_imag_size} - {6'd0, min_slope_energy, 4'd0};
    // verilator lint_on UNUSEDSIGNAL

    reg        s18_last;
    reg        s18_phase_valid;
    reg        s18_slope_valid;
    reg [8:0]  s18_centre;
    reg [51:0] s18_sum;
    reg [47:0] s18_slope;

    always @(posedge clk) begin
        s18_last <= s17_last;
        s18_phase_valid <= s17_any_used & ~phase_margin[27];
        s18_slope_valid <= s17_slope_added & ~slope_margin[25];
        s18_centre <= s17_centre;
        s18_sum <= s17_sum;
        s18_slope <= s17_slope;
    end

    // Stage 18: the run's sums go to the angle extractor
    wire [10:0] angle_tag;

    upt_angle_extractor #(.TAG_WIDTH(11)) angles (
        .clk        (clk),
        .reset      (reset),
        .in_valid   (s_valid[18] & s18_last),
        .in_sum_a   (s18_sum),
        .in_sum_b   (s18_slope),
        .in_tag     ({s18_phase_valid, s18_slope_valid, s18_centre}),
        .out_valid  (angle_valid),
        .out_alpha  (angle_alpha),
        .out_beta   (angle_beta),
        .out_tag    (angle_tag)
    );

    // kc = 4 (m_a + m_b) + 3
    assign angle_phase_valid = angle_tag[10];
    assign angle_slope_valid = angle_tag[9];
    assign angle_centre = {angle_tag[8:0], 2'b11};

endmodule
