// Angles of a run's phase sum A and slope sum B through one CORDIC.
// A enters the CORDIC in the cycle it arrives and B, held in a register, in the next
// cycle, so runs must arrive at least two cycles apart. The angles leave together when
// the CORDIC gives beta, 16 cycles after the sums arrived.
module upt_angle_extractor #(
    parameter TAG_WIDTH = 8
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 in_valid,
    input  wire [51:0]          in_sum_a,
    input  wire [47:0]          in_sum_b,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output reg  [15:0]          out_alpha,
    output wire [15:0]          out_beta,
    output reg  [TAG_WIDTH-1:0] out_tag
);

    // Slope sum waiting for its cycle
    reg        slope_turn;
    reg [47:0] slope_sum;

    always @(posedge clk) begin
        if (reset) begin
            slope_turn <= 1'b0;
        end else begin
            slope_turn <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            slope_sum <= in_sum_b;
        end
    end

    // B is sign-extended to the 26 bits of A, which leaves its normalization unchanged.
    wire [25:0] vector_x = slope_turn ? {{2{slope_sum[23]}}, slope_sum[23:0]} : in_sum_a[25:0];
    wire [25:0] vector_y = slope_turn ? {{2{slope_sum[47]}}, slope_sum[47:24]} : in_sum_a[51:26];

    wire                 angle_valid;
    wire [15:0]          angle;
    wire [TAG_WIDTH:0]   angle_tag;

    upt_cordic #(
        .INPUT_WIDTH (26),
        .TAG_WIDTH   (TAG_WIDTH + 1)
    ) vector_cordic (
        .clk       (clk),
        .reset     (reset),
        .enable    (1'b1),
        .in_valid  (in_valid | slope_turn),
        .in_x      (vector_x),
        .in_y      (vector_y),
        .in_tag    ({slope_turn, in_tag}),
        .out_valid (angle_valid),
        .out_angle (angle),
        .out_tag   (angle_tag)
    );

    // Alpha and the tag wait one cycle for beta
    always @(posedge clk) begin
        if (angle_valid & ~angle_tag[TAG_WIDTH]) begin
            out_alpha <= angle;
            out_tag <= angle_tag[TAG_WIDTH-1:0];
        end
    end

    assign out_valid = angle_valid & angle_tag[TAG_WIDTH];
    assign out_beta = angle;

    always @(posedge clk) begin
        if (!reset) begin
            assert (!(in_valid && slope_turn));
        end
    end

endmodule
