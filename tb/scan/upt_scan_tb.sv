// Scan shift testbench for the upt netlist
`timescale 1ns/10ps

module upt_scan_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire fft_ready;
  wire dmp_valid;
  wire mac_valid;
  wire [89:0] dmp_data;
  wire [63:0] mac_data;

  upt dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fft_valid (1'b0),
    .fft_ready (fft_ready),
    .fft_data  (85'd0),
    .dmp_valid (dmp_valid),
    .dmp_ready (1'b1),
    .dmp_data  (dmp_data),
    .mac_valid (mac_valid),
    .mac_ready (1'b1),
    .mac_data  (mac_data)
  );

  // 10 ns shift clock
  always #5 clk = ~clk;

  int cycles;
  int trace;
  logic [31:0] state = 32'h2545f491;

  // Inputs change and outputs are sampled on the falling edge, so a chain of
  // L flops returns the bit driven at cycle t in the sample of cycle t + L.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    trace = $fopen("shift_trace.txt", "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      $fwrite(trace, "%0d %02h %02h\n", cycle, state[7:0], scan_out);
      scan_in = state[7:0];
    end
    $fclose(trace);
    $finish;
  end

endmodule
