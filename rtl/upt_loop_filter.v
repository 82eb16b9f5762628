// Loop filter: second-order phase and delay loops, one update per run.
// A run start takes a slot and reads its user's half of the loop-state word. The answer,
// held for a cycle, gives the pilot correlator the predicted phase and delay and stays in
// the slot until the run's angles arrive, when the update pipeline writes the new state
// back into the slot.
// Slots leave in run order through a masked write of the user's half, and the new phase
// and delay enter the seed queue on the cycle that write is taken. Several runs are in
// flight at once, but never two of one user, so each read sees the previous update.
module upt_loop_filter #(
    parameter SLOTS = 12,
    parameter SLOT_BITS = 4,
    parameter SEED_DEPTH = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [3:0]   kp_phase,
    input  wire [3:0]   ki_phase,
    input  wire [3:0]   kp_delay,
    input  wire [3:0]   ki_delay,

    input  wire         start_valid,
    output wire         start_ready,
    input  wire [8:0]   start_user,

    output wire         predict_valid,
    input  wire         predict_ready,
    output wire [15:0]  predict_phase,
    output wire [15:0]  predict_delay,

    input  wire         angle_valid,
    input  wire [15:0]  angle_alpha,
    input  wire [15:0]  angle_beta,
    input  wire         angle_phase_valid,
    input  wire         angle_slope_valid,
    input  wire [10:0]  angle_centre,

    output wire         state_req_valid,
    input  wire         state_req_ready,
    output wire         state_req_write,
    output wire [7:0]   state_req_address,
    output wire [3:0]   state_req_mask,
    output wire [127:0] state_req_data,
    input  wire         state_rsp_valid,
    input  wire [127:0] state_rsp_data,

    output wire         seed_valid,
    input  wire         seed_ready,
    output wire [15:0]  seed_phase,
    output wire [15:0]  seed_delay
);

    localparam integer LAST_SLOT = SLOTS - 1;

    // Slot pointers wrap at SLOTS, which need not be a power of two
    function [SLOT_BITS-1:0] next_slot;
        input [SLOT_BITS-1:0] slot;
        begin
            next_slot = (slot == LAST_SLOT[SLOT_BITS-1:0]) ? {SLOT_BITS{1'b0}} : slot + 1'b1;
        end
    endfunction

    // Reads run at most this far ahead of the correlator's use of their predictions.
    localparam PREDICT_DEPTH = 4;
    localparam [SLOT_BITS:0] PREDICT_LIMIT = PREDICT_DEPTH;

    // Half-up rounding shift, rnd(value, shift), as (value >>> (shift - 1)) + 1 >>> 1
    function [15:0] round_shift;
        input [15:0] value;
        input [3:0]  shift;
        reg signed [16:0] shifted;
        begin
            shifted = $signed({value, 1'b0}) >>> shift;
            round_shift = shifted[16:1] + {15'd0, shifted[0]};
        end
    endfunction

    // Slots
    reg [8:0]         slot_user [0:SLOTS-1];
    reg [63:0]        slot_state [0:SLOTS-1];
    reg [SLOTS-1:0]   slot_occupied;
    reg [SLOTS-1:0]   slot_done;
    reg [SLOT_BITS-1:0] allocate_pointer;
    reg [SLOT_BITS-1:0] read_pointer;
    reg [SLOT_BITS-1:0] answer_pointer;
    reg [SLOT_BITS-1:0] update_pointer;
    reg [SLOT_BITS-1:0] drain_pointer;
    reg [SLOT_BITS:0]   unread_count;
    reg [SLOT_BITS:0]   answers_due;

    // Admission, held back while the user has an update in flight
    reg [SLOTS-1:0] user_match;
    integer         s;

    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            user_match[s] = slot_occupied[s] & (slot_user[s] == start_user);
        end
    end

    assign start_ready = ~slot_occupied[allocate_pointer] & ~|user_match;
    wire admit = start_valid & start_ready;

    // Memory port, the write of a finished slot first
    wire [2:0]             predictions_queued;
    wire                   seed_full;
    wire [8:0]             drain_user = slot_user[drain_pointer];
    wire [63:0]            drain_state = slot_state[drain_pointer];
    wire [7:0]             read_address = slot_user[read_pointer][8:1];
    wire                   drain_request = slot_done[drain_pointer] & ~seed_full;
    wire [SLOT_BITS:0]     reads_ahead = {{(SLOT_BITS-2){1'b0}}, predictions_queued} + answers_due;
    wire                   read_request = (unread_count != 0) & (reads_ahead < PREDICT_LIMIT);

    assign state_req_valid = drain_request | read_request;
    assign state_req_write = drain_request;
    assign state_req_address = drain_request ? drain_user[8:1] : read_address;
    assign state_req_mask = drain_request ? (drain_user[0] ? 4'b1100 : 4'b0011) : 4'b0000;
    assign state_req_data = {drain_state, drain_state};

    wire write_taken = state_req_ready & drain_request;
    wire read_taken = state_req_ready & ~drain_request & read_request;

    // Read answers and the prediction for the correlator
    wire        answer_half = slot_user[answer_pointer][0];
    wire [63:0] answer_state = answer_half ? state_rsp_data[127:64] : state_rsp_data[63:0];

    // The answer is held for a cycle before the prediction is formed, which keeps the
    // arbiter's forwarding off the prediction's adders. It counts as due until then.
    reg                 answer_valid;
    reg [63:0]          answer_held;
    reg [SLOT_BITS-1:0] answer_slot;

    always @(posedge clk) begin
        if (reset) begin
            answer_valid <= 1'b0;
        end else begin
            answer_valid <= state_rsp_valid;
        end
    end

    always @(posedge clk) begin
        if (state_rsp_valid) begin
            answer_held <= answer_state;
            answer_slot <= answer_pointer;
        end
    end

    wire [15:0] predicted_theta = answer_held[15:0] + answer_held[31:16];
    wire [16:0] predicted_tau_sum = {answer_held[47], answer_held[47:32]} + {answer_held[63], answer_held[63:48]};
    wire [15:0] predicted_tau = (predicted_tau_sum[16:15] == 2'b01) ? 16'h7fff
                              : (predicted_tau_sum[16:15] == 2'b10) ? 16'h8000 : predicted_tau_sum[15:0];
    wire        predict_empty;
    wire [31:0] predict_head;

    upt_register_fifo #(.WIDTH(32), .DEPTH(PREDICT_DEPTH), .POINTER(2)) predictions (
        .clk       (clk),
        .reset     (reset),
        .push      (answer_valid),
        .push_data ({predicted_tau, predicted_theta}),
        .pop       (predict_ready),
        .head      (predict_head),
        .empty     (predict_empty),
        // The read credit keeps this queue from filling, so its full flag is not needed.
        // verilator lint_off PINCONNECTEMPTY
        .full      (),
        // verilator lint_on PINCONNECTEMPTY
        .count     (predictions_queued)
    );

    assign predict_valid = ~predict_empty;
    assign predict_phase = predict_head[15:0];
    assign predict_delay = predict_head[31:16];

    // Update stage 1: the angles as they arrive
    reg                 u1_valid;
    reg [SLOT_BITS-1:0] u1_slot;
    reg [15:0]          u1_alpha;
    reg [15:0]          u1_beta;
    reg                 u1_phase_valid;
    reg                 u1_slope_valid;
    reg [10:0]          u1_centre;

    always @(posedge clk) begin
        if (reset) begin
            u1_valid <= 1'b0;
        end else begin
            u1_valid <= angle_valid;
        end
    end

    always @(posedge clk) begin
        u1_slot <= update_pointer;
        u1_alpha <= angle_alpha;
        u1_beta <= angle_beta;
        u1_phase_valid <= angle_phase_valid;
        u1_slope_valid <= angle_slope_valid;
        u1_centre <= angle_centre;
    end

    // Update stage 2: the slot's state
    reg [8:2]           u_valid;
    reg [SLOT_BITS-1:0] u2_slot;
    reg [63:0]          u2_state;
    reg [15:0]          u2_alpha;
    reg [15:0]          u2_beta;
    reg                 u2_phase_valid;
    reg                 u2_slope_valid;
    reg [10:0]          u2_centre;

    always @(posedge clk) begin
        if (reset) begin
            u_valid <= 7'd0;
        end else begin
            u_valid <= {u_valid[7:2], u1_valid};
        end
    end

    always @(posedge clk) begin
        u2_slot <= u1_slot;
        u2_state <= slot_state[u1_slot];
        u2_alpha <= u1_alpha;
        u2_beta <= u1_beta;
        u2_phase_valid <= u1_phase_valid;
        u2_slope_valid <= u1_slope_valid;
        u2_centre <= u1_centre;
    end

    // Update stage 3: predicted delay and the errors, the phase error being alpha and the
    // delay error sat16(8 beta)
    wire [16:0] tau_predicted_sum = {u2_state[47], u2_state[47:32]} + {u2_state[63], u2_state[63:48]};
    wire [15:0] tau_predicted = (tau_predicted_sum[16:15] == 2'b01) ? 16'h7fff
                              : (tau_predicted_sum[16:15] == 2'b10) ? 16'h8000 : tau_predicted_sum[15:0];
    wire        beta_high = ~u2_beta[15] & (u2_beta[14:12] != 3'b000);
    wire        beta_low = u2_beta[15] & (u2_beta[14:12] != 3'b111);
    wire [15:0] tau_error = ~u2_slope_valid ? 16'd0
                          : beta_high ? 16'h7fff
                          : beta_low ? 16'h8000 : {u2_beta[12:0], 3'd0};

    reg [SLOT_BITS-1:0] u3_slot;
    reg [63:0]          u3_state;
    reg [15:0]          u3_tau_predicted;
    reg [15:0]          u3_theta_error;
    reg [15:0]          u3_tau_error;
    reg [10:0]          u3_centre;

    always @(posedge clk) begin
        u3_slot <= u2_slot;
        u3_state <= u2_state;
        u3_tau_predicted <= tau_predicted;
        u3_theta_error <= u2_phase_valid ? u2_alpha : 16'd0;
        u3_tau_error <= tau_error;
        u3_centre <= u2_centre;
    end

    // Update stage 4: both errors scaled by both gains
    reg [SLOT_BITS-1:0] u4_slot;
    reg [63:0]          u4_state;
    reg [15:0]          u4_tau_predicted;
    reg [15:0]          u4_theta_integral_step;
    reg [15:0]          u4_theta_proportional_step;
    reg [15:0]          u4_tau_integral_step;
    reg [15:0]          u4_tau_proportional_step;
    reg [10:0]          u4_centre;

    always @(posedge clk) begin
        u4_slot <= u3_slot;
        u4_state <= u3_state;
        u4_tau_predicted <= u3_tau_predicted;
        u4_theta_integral_step <= round_shift(u3_theta_error, ki_phase);
        u4_theta_proportional_step <= round_shift(u3_theta_error, kp_phase);
        u4_tau_integral_step <= round_shift(u3_tau_error, ki_delay);
        u4_tau_proportional_step <= round_shift(u3_tau_error, kp_delay);
        u4_centre <= u3_centre;
    end

    // Update stage 5: integrators
    wire [16:0] theta_integral_sum = {u4_state[31], u4_state[31:16]} + {u4_theta_integral_step[15], u4_theta_integral_step};
    wire [16:0] tau_integral_sum = {u4_state[63], u4_state[63:48]} + {u4_tau_integral_step[15], u4_tau_integral_step};
    wire [15:0] theta_integral = (theta_integral_sum[16:15] == 2'b01) ? 16'h7fff
                               : (theta_integral_sum[16:15] == 2'b10) ? 16'h8000 : theta_integral_sum[15:0];
    wire [15:0] tau_integral = (tau_integral_sum[16:15] == 2'b01) ? 16'h7fff
                             : (tau_integral_sum[16:15] == 2'b10) ? 16'h8000 : tau_integral_sum[15:0];

    reg [SLOT_BITS-1:0] u5_slot;
    reg [15:0]          u5_theta;
    reg [15:0]          u5_tau;
    reg [15:0]          u5_tau_predicted;
    reg [15:0]          u5_theta_integral;
    reg [15:0]          u5_tau_integral;
    reg [15:0]          u5_theta_proportional_step;
    reg [15:0]          u5_tau_proportional_step;
    reg [10:0]          u5_centre;

    always @(posedge clk) begin
        u5_slot <= u4_slot;
        u5_theta <= u4_state[15:0];
        u5_tau <= u4_state[47:32];
        u5_tau_predicted <= u4_tau_predicted;
        u5_theta_integral <= theta_integral;
        u5_tau_integral <= tau_integral;
        u5_theta_proportional_step <= u4_theta_proportional_step;
        u5_tau_proportional_step <= u4_tau_proportional_step;
        u5_centre <= u4_centre;
    end

    // Update stage 6: new delay, and the phase without its pivot
    wire [17:0] tau_sum = {{2{u5_tau[15]}}, u5_tau} + {{2{u5_tau_integral[15]}}, u5_tau_integral}
                        + {{2{u5_tau_proportional_step[15]}}, u5_tau_proportional_step};
    wire        tau_high = ~tau_sum[17] & (tau_sum[16:15] != 2'b00);
    wire        tau_low = tau_sum[17] & (tau_sum[16:15] != 2'b11);
    wire [15:0] new_tau = tau_high ? 16'h7fff : tau_low ? 16'h8000 : tau_sum[15:0];

    reg [SLOT_BITS-1:0] u6_slot;
    reg [15:0]          u6_theta_partial;
    reg [15:0]          u6_tau;
    reg [15:0]          u6_tau_predicted;
    reg [15:0]          u6_theta_integral;
    reg [15:0]          u6_tau_integral;
    reg [10:0]          u6_centre;

    always @(posedge clk) begin
        u6_slot <= u5_slot;
        u6_theta_partial <= u5_theta + u5_theta_integral + u5_theta_proportional_step;
        u6_tau <= new_tau;
        u6_tau_predicted <= u5_tau_predicted;
        u6_theta_integral <= u5_theta_integral;
        u6_tau_integral <= u5_tau_integral;
        u6_centre <= u5_centre;
    end

    // Update stage 7: the delay change that the pivot turns about the centre
    reg [SLOT_BITS-1:0] u7_slot;
    reg [15:0]          u7_theta_partial;
    reg [15:0]          u7_tau;
    reg [16:0]          u7_tau_change;
    reg [15:0]          u7_theta_integral;
    reg [15:0]          u7_tau_integral;
    reg [10:0]          u7_centre;

    always @(posedge clk) begin
        u7_slot <= u6_slot;
        u7_theta_partial <= u6_theta_partial;
        u7_tau <= u6_tau;
        u7_tau_change <= {u6_tau_predicted[15], u6_tau_predicted} - {u6_tau[15], u6_tau};
        u7_theta_integral <= u6_theta_integral;
        u7_tau_integral <= u6_tau_integral;
        u7_centre <= u6_centre;
    end

    // Update stage 8: the new phase is ((partial phase) * 64 + (predicted - new delay) * kc + 32)
    // >> 6, formed modulo 2^22
    wire [43:0] pivot_rows;

    upt_product_sum #(
        .TERMS   (1),
        .WIDTH_A (17),
        .WIDTH_B (12),
        .WIDTH   (22)
    ) pivot (
        .multiplicands (u7_tau_change),
        .multipliers   ({1'b0, u7_centre}),
        .subtract      (1'b0),
        .addend        ({u7_theta_partial, 6'd32}),
        .reduced_rows  (pivot_rows)
    );

    reg [SLOT_BITS-1:0] u8_slot;
    reg [43:0]          u8_rows;
    reg [15:0]          u8_tau;
    reg [15:0]          u8_theta_integral;
    reg [15:0]          u8_tau_integral;

    always @(posedge clk) begin
        u8_slot <= u7_slot;
        u8_rows <= pivot_rows;
        u8_tau <= u7_tau;
        u8_theta_integral <= u7_theta_integral;
        u8_tau_integral <= u7_tau_integral;
    end

    // Still in stage 8's cycle: the new phase, then back into the slot
    // verilator lint_off UNUSEDSIGNAL
    wire [21:0] theta_sum = u8_rows[21:0] + u8_rows[43:22];
    // verilator lint_on UNUSEDSIGNAL
    wire [15:0] new_theta = theta_sum[21:6];
    wire        update_done = u_valid[8];

    // Slot bookkeeping
    always @(posedge clk) begin
        if (admit) begin
            slot_user[allocate_pointer] <= start_user;
        end
        if (answer_valid) begin
            slot_state[answer_slot] <= answer_held;
        end
        if (update_done) begin
            slot_state[u8_slot] <= {u8_tau_integral, u8_tau, u8_theta_integral, new_theta};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_occupied <= {SLOTS{1'b0}};
            slot_done <= {SLOTS{1'b0}};
            allocate_pointer <= {SLOT_BITS{1'b0}};
            read_pointer <= {SLOT_BITS{1'b0}};
            answer_pointer <= {SLOT_BITS{1'b0}};
            update_pointer <= {SLOT_BITS{1'b0}};
            drain_pointer <= {SLOT_BITS{1'b0}};
            unread_count <= {(SLOT_BITS+1){1'b0}};
            answers_due <= {(SLOT_BITS+1){1'b0}};
        end else begin
            if (admit) begin
                slot_occupied[allocate_pointer] <= 1'b1;
                allocate_pointer <= next_slot(allocate_pointer);
            end
            if (read_taken) begin
                read_pointer <= next_slot(read_pointer);
            end
            if (state_rsp_valid) begin
                answer_pointer <= next_slot(answer_pointer);
            end
            if (angle_valid) begin
                update_pointer <= next_slot(update_pointer);
            end
            if (update_done) begin
                slot_done[u8_slot] <= 1'b1;
            end
            if (write_taken) begin
                slot_occupied[drain_pointer] <= 1'b0;
                slot_done[drain_pointer] <= 1'b0;
                drain_pointer <= next_slot(drain_pointer);
            end
            unread_count <= unread_count + {{SLOT_BITS{1'b0}}, admit} - {{SLOT_BITS{1'b0}}, read_taken};
            answers_due <= answers_due + {{SLOT_BITS{1'b0}}, read_taken} - {{SLOT_BITS{1'b0}}, answer_valid};
        end
    end

    // Seeds for the data pass, in run order
    wire        seed_empty;
    wire [31:0] seed_head;

    upt_register_fifo #(.WIDTH(32), .DEPTH(SEED_DEPTH)) seeds (
        .clk       (clk),
        .reset     (reset),
        .push      (write_taken),
        .push_data ({drain_state[47:32], drain_state[15:0]}),
        .pop       (seed_ready),
        .head      (seed_head),
        .empty     (seed_empty),
        .full      (seed_full),
        // verilator lint_off PINCONNECTEMPTY
        .count     ()
        // verilator lint_on PINCONNECTEMPTY
    );

    assign seed_valid = ~seed_empty;
    assign seed_phase = seed_head[15:0];
    assign seed_delay = seed_head[31:16];

endmodule
