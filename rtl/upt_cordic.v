// Vectoring CORDIC, angle of (x, y) as a 16-bit phase. Latency 15 cycles, one vector per cycle.
//
// The first stage shifts x and y right by the least amount that brings both
// into 18 bits. The second moves the vector into the right half plane (x and
// y negated, angle started at 32,768). Stages 3 to 14 each do one of the
// iterations 0 to 11 in 20 bits, turning the vector towards the x axis and
// summing the turns, and the last stage does iterations 12 and 13, of which
// the second needs only the sign of y.
module upt_cordic #(
    parameter INPUT_WIDTH = 26,
    parameter TAG_WIDTH = 8
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   enable,
    input  wire                   in_valid,
    input  wire [INPUT_WIDTH-1:0] in_x,
    input  wire [INPUT_WIDTH-1:0] in_y,
    input  wire [TAG_WIDTH-1:0]   in_tag,
    output reg                    out_valid,
    output reg  [15:0]            out_angle,
    output reg  [TAG_WIDTH-1:0]   out_tag
);

    // An 18-bit vector grows by at most 2.33 times, so 20 bits never wrap.
    localparam integer WIDTH = 20;
    localparam integer NORMAL = 18;
    localparam integer LARGEST_SHIFT = INPUT_WIDTH - NORMAL;
    localparam integer STAGES = 12;
    localparam integer ITERATIONS = STAGES;

    function [15:0] arctangent;
        input integer step;
        begin
            case (step)
                0: arctangent = 16'd8192;
                1: arctangent = 16'd4836;
                2: arctangent = 16'd2555;
                3: arctangent = 16'd1297;
                4: arctangent = 16'd651;
                5: arctangent = 16'd326;
                6: arctangent = 16'd163;
                7: arctangent = 16'd81;
                8: arctangent = 16'd41;
                9: arctangent = 16'd20;
                10: arctangent = 16'd10;
                11: arctangent = 16'd5;
                12: arctangent = 16'd3;
                default: arctangent = 16'd1;
            endcase
        end
    endfunction

    // Stage 1: normalize to 18 bits
    // fits[s] is set when both inputs shifted right by s lie in 18 bits.
    wire [LARGEST_SHIFT:0] fits;

    genvar shift;
    generate
        for (shift = 0; shift <= LARGEST_SHIFT; shift = shift + 1) begin : range_check
            wire [INPUT_WIDTH-NORMAL-shift:0] x_top = in_x[INPUT_WIDTH-1:NORMAL-1+shift];
            wire [INPUT_WIDTH-NORMAL-shift:0] y_top = in_y[INPUT_WIDTH-1:NORMAL-1+shift];
            assign fits[shift] = ((x_top == {(INPUT_WIDTH-NORMAL-shift+1){1'b0}}) | (&x_top))
                               & ((y_top == {(INPUT_WIDTH-NORMAL-shift+1){1'b0}}) | (&y_top));
        end
    endgenerate

    reg [NORMAL-1:0] x_normal;
    reg [NORMAL-1:0] y_normal;
    integer candidate;

    // The widest shift always fits, and every smaller one that fits overrides it.
    always @(*) begin
        x_normal = in_x[INPUT_WIDTH-1:LARGEST_SHIFT];
        y_normal = in_y[INPUT_WIDTH-1:LARGEST_SHIFT];
        for (candidate = LARGEST_SHIFT - 1; candidate >= 0; candidate = candidate - 1) begin
            if (fits[candidate]) begin
                x_normal = in_x[candidate +: NORMAL];
                y_normal = in_y[candidate +: NORMAL];
            end
        end
    end

    reg [NORMAL-1:0]    x_scaled;
    reg [NORMAL-1:0]    y_scaled;
    reg                 valid_scaled;
    reg [TAG_WIDTH-1:0] tag_scaled;

    always @(posedge clk) begin
        if (enable) begin
            x_scaled <= x_normal;
            y_scaled <= y_normal;
            tag_scaled <= in_tag;
        end
    end

    // Stage 2: pre-rotation
    wire [WIDTH-1:0] x_wide = {{(WIDTH-NORMAL){x_scaled[NORMAL-1]}}, x_scaled};
    wire [WIDTH-1:0] y_wide = {{(WIDTH-NORMAL){y_scaled[NORMAL-1]}}, y_scaled};
    wire left_half = x_scaled[NORMAL-1];

    reg [WIDTH-1:0]     x_first;
    reg [WIDTH-1:0]     y_first;
    reg [15:0]          z_first;
    reg                 valid_first;
    reg [TAG_WIDTH-1:0] tag_first;

    always @(posedge clk) begin
        if (enable) begin
            x_first <= left_half ? -x_wide : x_wide;
            y_first <= left_half ? -y_wide : y_wide;
            z_first <= left_half ? 16'd32768 : 16'd0;
            tag_first <= tag_scaled;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            valid_scaled <= 1'b0;
            valid_first <= 1'b0;
        end else if (enable) begin
            valid_scaled <= in_valid;
            valid_first <= valid_scaled;
        end
    end

    // Stage outputs, entry 0 from the pre-rotation
    // The last stage reads only x >> 12, so the low bits of the final x are left unused.
    // verilator lint_off UNUSEDSIGNAL
    wire [WIDTH*(STAGES+1)-1:0] x_chain;
    // verilator lint_on UNUSEDSIGNAL
    wire [WIDTH*(STAGES+1)-1:0] y_chain;
    wire [16*(STAGES+1)-1:0]    z_chain;
    wire [STAGES:0]             valid_chain;
    wire [TAG_WIDTH*(STAGES+1)-1:0] tag_chain;

    assign x_chain[0 +: WIDTH] = x_first;
    assign y_chain[0 +: WIDTH] = y_first;
    assign z_chain[0 +: 16] = z_first;
    assign valid_chain[0] = valid_first;
    assign tag_chain[0 +: TAG_WIDTH] = tag_first;

    // Stages 3 to 14: iterations 0 to 11, one a stage
    genvar step;
    generate
        for (step = 0; step < STAGES; step = step + 1) begin : iteration
            wire signed [WIDTH-1:0] x = x_chain[step*WIDTH +: WIDTH];
            wire signed [WIDTH-1:0] y = y_chain[step*WIDTH +: WIDTH];
            wire [15:0] z = z_chain[step*16 +: 16];
            wire up = ~y[WIDTH-1];
            wire signed [WIDTH-1:0] x_shifted = x >>> step;
            wire signed [WIDTH-1:0] y_shifted = y >>> step;

            reg [WIDTH-1:0]     x_next;
            reg [WIDTH-1:0]     y_next;
            reg [15:0]          z_next;
            reg                 valid_next;
            reg [TAG_WIDTH-1:0] tag_next;

            always @(posedge clk) begin
                if (enable) begin
                    x_next <= up ? x + y_shifted : x - y_shifted;
                    y_next <= up ? y - x_shifted : y + x_shifted;
                    z_next <= up ? z + arctangent(step) : z - arctangent(step);
                    tag_next <= tag_chain[step*TAG_WIDTH +: TAG_WIDTH];
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid_next <= 1'b0;
                end else if (enable) begin
                    valid_next <= valid_chain[step];
                end
            end

            assign x_chain[(step+1)*WIDTH +: WIDTH] = x_next;
            assign y_chain[(step+1)*WIDTH +: WIDTH] = y_next;
            assign z_chain[(step+1)*16 +: 16] = z_next;
            assign valid_chain[step+1] = valid_next;
            assign tag_chain[(step+1)*TAG_WIDTH +: TAG_WIDTH] = tag_next;
        end
    endgenerate

    // Stage 15: iterations 12 and 13
    wire signed [WIDTH-1:0] x_last = x_chain[STAGES*WIDTH +: WIDTH];
    wire signed [WIDTH-1:0] y_last = y_chain[STAGES*WIDTH +: WIDTH];
    wire [15:0] z_last = z_chain[STAGES*16 +: 16];
    wire last_up = ~y_last[WIDTH-1];
    wire signed [WIDTH-1:0] x_last_shifted = x_last >>> ITERATIONS;
    // Only the sign of the final y is needed.
    // verilator lint_off UNUSEDSIGNAL
    wire [WIDTH-1:0] y_final = last_up ? y_last - x_last_shifted : y_last + x_last_shifted;
    // verilator lint_on UNUSEDSIGNAL
    wire [15:0] z_turned = last_up ? z_last + arctangent(ITERATIONS) : z_last - arctangent(ITERATIONS);
    wire [15:0] z_up = z_turned + 16'd1;
    wire [15:0] z_down = z_turned - 16'd1;

    always @(posedge clk) begin
        if (enable) begin
            out_angle <= y_final[WIDTH-1] ? z_down : z_up;
            out_tag <= tag_chain[STAGES*TAG_WIDTH +: TAG_WIDTH];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (enable) begin
            out_valid <= valid_chain[STAGES];
        end
    end

endmodule
