// Four-state check of the control outputs of upt after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam INPUT_DEPTH = 1 << 17;
  localparam START_RESET_CYCLES = 4;
  localparam MOST_REPORTS = 10;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg fft_valid = 1'b0;
  wire fft_ready;
  reg [84:0] fft_data = {85{1'bx}};
  wire dmp_valid;
  reg dmp_ready = 1'b0;
  wire [89:0] dmp_data;
  wire mac_valid;
  reg mac_ready = 1'b0;
  wire [63:0] mac_data;

  upt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fft_valid (fft_valid),
    .fft_ready (fft_ready),
    .fft_data  (fft_data),
    .dmp_valid (dmp_valid),
    .dmp_ready (dmp_ready),
    .dmp_data  (dmp_data),
    .mac_valid (mac_valid),
    .mac_ready (mac_ready),
    .mac_data  (mac_data)
  );

  // signals that must stay known
  localparam CONTROLS = 25;
  wire [CONTROLS-1:0] controls = {
    fft_ready,
    dmp_valid,
    mac_valid,
    dut.symbol_buffer[0].sram.chip_enable_q,
    dut.symbol_buffer[0].sram.write_enable_q,
    dut.symbol_buffer[1].sram.chip_enable_q,
    dut.symbol_buffer[1].sram.write_enable_q,
    dut.symbol_buffer[2].sram.chip_enable_q,
    dut.symbol_buffer[2].sram.write_enable_q,
    dut.symbol_buffer[3].sram.chip_enable_q,
    dut.symbol_buffer[3].sram.write_enable_q,
    dut.loop_state.chip_enable_q,
    dut.loop_state.write_enable_q,
    dut.minislot_map.chip_enable_q,
    dut.minislot_map.write_enable_q,
    dut.taps[0].sram.chip_enable_q,
    dut.taps[0].sram.write_enable_q,
    dut.taps[1].sram.chip_enable_q,
    dut.taps[1].sram.write_enable_q,
    dut.taps[2].sram.chip_enable_q,
    dut.taps[2].sram.write_enable_q,
    dut.taps[3].sram.chip_enable_q,
    dut.taps[3].sram.write_enable_q,
    dut.lane_clock[0] | dut.lane_clock[1],
    dut.lms_clock
  };

  reg [8*40-1:0] names [0:CONTROLS-1];
  initial begin
    names[0] = "fft_ready";
    names[1] = "dmp_valid";
    names[2] = "mac_valid";
    names[3] = "symbol_buffer[0] chip_enable_q";
    names[4] = "symbol_buffer[0] write_enable_q";
    names[5] = "symbol_buffer[1] chip_enable_q";
    names[6] = "symbol_buffer[1] write_enable_q";
    names[7] = "symbol_buffer[2] chip_enable_q";
    names[8] = "symbol_buffer[2] write_enable_q";
    names[9] = "symbol_buffer[3] chip_enable_q";
    names[10] = "symbol_buffer[3] write_enable_q";
    names[11] = "loop_state chip_enable_q";
    names[12] = "loop_state write_enable_q";
    names[13] = "minislot_map chip_enable_q";
    names[14] = "minislot_map write_enable_q";
    names[15] = "taps[0] chip_enable_q";
    names[16] = "taps[0] write_enable_q";
    names[17] = "taps[1] chip_enable_q";
    names[18] = "taps[1] write_enable_q";
    names[19] = "taps[2] chip_enable_q";
    names[20] = "taps[2] write_enable_q";
    names[21] = "taps[3] chip_enable_q";
    names[22] = "taps[3] write_enable_q";
    names[23] = "lane_clock (low phase)";
    names[24] = "lms_clock (low phase)";
  end

  // stimulus
  reg [127:0] input_lines [0:INPUT_DEPTH-1];
  reg [127:0] count_lines [0:2];
  reg [1023:0] case_folder;
  integer input_count;
  integer input_index;
  integer cycles;
  integer idle_cycles;
  integer cycle;
  integer reset_left;
  integer edges;
  integer unknown;
  integer beats;
  integer resets;
  integer reset_edge;
  integer index;
  integer seed;
  reg [31:0] random;

  // 940 ps clock, inputs change on the falling edge
  always #0.47 clk = ~clk;

  // From E2 of the first reset, every signal is checked on every falling edge.
  always @(negedge clk) begin
    if (edges >= 3) begin
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[CONTROLS-1-index] !== 1'b0 && controls[CONTROLS-1-index] !== 1'b1) begin
          unknown = unknown + 1;
          if (unknown <= MOST_REPORTS)
            $display("FAIL cycle %0d: %0s is %b", edges, names[index], controls[CONTROLS-1-index]);
        end
      end
    end
  end

  reg taken = 1'b0;
  always @(posedge clk) begin
    edges = edges + 1;
    taken = fft_valid && fft_ready;
    if (taken)
      beats = beats + 1;
  end

  initial begin
    edges = 0;
    unknown = 0;
    beats = 0;
    resets = 0;
    reset_edge = 0;
    input_index = 0;
    reset_left = 0;
    seed = 7;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    if (!$value$plusargs("idle=%d", idle_cycles))
      idle_cycles = 50;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("FAIL no +case=FOLDER given");
      $finish;
    end
    $readmemh({case_folder, "/counts.hex"}, count_lines);
    input_count = count_lines[0];
    $readmemh({case_folder, "/input.hex"}, input_lines, 0, input_count - 1);

    // reset at the start, with every data input unknown
    repeat (START_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Beats are offered after an idle stretch and held until taken. A reset
    // point in the case holds rst_n low once the beats before it are taken.
    // fft_data is X whenever fft_valid is low.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      random = $random(seed);
      dmp_ready = random[0] | random[1];
      mac_ready = random[2];
      if (taken)
        input_index = input_index + 1;
      if (reset_left > 0) begin
        reset_left = reset_left - 1;
        rst_n = reset_left == 0;
      end
      if (!(fft_valid && !taken)) begin
        fft_valid = 1'b0;
        fft_data = {85{1'bx}};
        if (cycle >= idle_cycles && rst_n && input_index < input_count) begin
          if (input_lines[input_index][127:120] == 8'h01) begin
            reset_left = input_lines[input_index][15:0];
            rst_n = 1'b0;
            resets = resets + 1;
            reset_edge = edges + 1;
            input_index = input_index + 1;
          end else if (random[5:3] != 3'd0) begin
            fft_valid = 1'b1;
            fft_data = input_lines[input_index][84:0];
          end
        end
      end
    end

    $display("four_state: %0d cycles after the first reset, %0d beats taken, %0d resets in traffic (the last sampled low from edge %0d), %0d edges checked",
             cycles, beats, resets, reset_edge, edges - 2);
    if (unknown == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL: %0d unknown control values", unknown);
    $finish;
  end

endmodule
