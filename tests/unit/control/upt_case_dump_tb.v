// Runs one case folder through the block with both outputs always ready and
// writes every demapper beat and record, for a field-by-field comparison with
// the expected files (compare_case.py).
`timescale 1ns/1ps
module upt_case_dump_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         fft_valid = 1'b0;
  wire        fft_ready;
  reg  [84:0] fft_data = 85'd0;
  wire        dmp_valid;
  wire [89:0] dmp_data;
  wire        mac_valid;
  wire [63:0] mac_data;
  wire [7:0]  scan_out;

  always #0.4705 clk = ~clk;

  upt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .fft_valid (fft_valid),
    .fft_ready (fft_ready),
    .fft_data  (fft_data),
    .dmp_valid (dmp_valid),
    .dmp_ready (1'b1),
    .dmp_data  (dmp_data),
    .mac_valid (mac_valid),
    .mac_ready (1'b1),
    .mac_data  (mac_data)
  );

  reg [127:0] lines [0:131071];
  reg [31:0]  counts [0:2];
  reg [1023:0] folder;
  integer     line = 0;
  integer     idle = 0;
  integer     quiet = 0;
  integer     cycle = 0;
  integer     segment = 0;
  integer     output_segment = 0;
  integer     segment_edges = 0;
  integer     beats_file;
  integer     records_file;
  integer     reset_left = 0;
  integer     last_symbol_end = 0;
  integer     symbol_ends = 0;
  integer     first_symbol_end = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/workload";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/input.hex"}, lines);
    beats_file = $fopen("build/control/case_beats.txt", "w");
    records_file = $fopen("build/control/case_records.txt", "w");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Source, with reset points once every earlier beat has been taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fft_valid & fft_ready) begin
      line = line + 1;
    end
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      rst_n <= (reset_left == 0);
      fft_valid <= 1'b0;
    end else if (line < counts[0] && lines[line][127:120] == 8'h01 && rst_n) begin
      reset_left = lines[line][15:0];
      line = line + 1;
      segment = segment + 1;
      segment_edges = 3;
      rst_n <= 1'b0;
      fft_valid <= 1'b0;
    end else if (line < counts[0] && rst_n) begin
      fft_valid <= 1'b1;
      fft_data <= lines[line][84:0];
    end else begin
      fft_valid <= 1'b0;
    end
  end

  // Transfers up to edge E1 still belong to the segment before the reset.
  always @(posedge clk) begin
    if (segment_edges > 0) begin
      segment_edges = segment_edges - 1;
      if (segment_edges == 0) begin
        output_segment = segment;
      end
    end
  end

  // Every tap or map response answers a read that the sequencer counts as
  // outstanding. A response with none outstanding is a read left over from an
  // earlier pass, which would be taken as the present pass's word, or wrap the
  // count and hang the block (design review P1). It ends the run, which the
  // comparison then fails on its missing beats, and prints a FAIL line.
  always @(posedge clk) begin
    if (rst_n & ((dut.sequencer.pilot_tap_rsp_valid & (dut.sequencer.pilot_tap_outstanding == 2'd0))
               | (dut.sequencer.data_tap_rsp_valid & (dut.sequencer.data_tap_outstanding == 2'd0))
               | (dut.sequencer.map_rsp_valid & dut.sequencer.map_response_data & (dut.sequencer.data_map_inflight == 2'd0))
               | (dut.sequencer.map_rsp_valid & ~dut.sequencer.map_response_data & (dut.sequencer.pilot_map_inflight == 3'd0)))) begin
      $display("ASSERTION FAIL: response with none outstanding at cycle %0d (pilot tap %b, data tap %b, map %b for data %b)",
               cycle, dut.sequencer.pilot_tap_rsp_valid, dut.sequencer.data_tap_rsp_valid,
               dut.sequencer.map_rsp_valid, dut.sequencer.map_response_data);
      $fclose(beats_file);
      $fclose(records_file);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (dmp_valid) begin
      $fwrite(beats_file, "%0d %h\n", output_segment, dmp_data);
      if (dmp_data[89]) begin
        symbol_ends = symbol_ends + 1;
        if (symbol_ends == 2) first_symbol_end = cycle;
        last_symbol_end = cycle;
      end
    end
    if (mac_valid) begin
      $fwrite(records_file, "%0d %h\n", output_segment, mac_data);
    end
    if (dmp_valid | mac_valid | (line < counts[0])) begin
      idle <= 0;
    end else begin
      idle <= idle + 1;
    end
    // A block that stops moving ends the run too, and its missing beats fail the comparison
    if ((fft_valid & fft_ready) | dmp_valid | mac_valid) begin
      quiet <= 0;
    end else begin
      quiet <= quiet + 1;
    end
    if (quiet > 20000) begin
      $display("case stalled at cycle %0d after %0d input lines, %0d symbols", cycle, line, symbol_ends);
      $fclose(beats_file);
      $fclose(records_file);
      $finish;
    end
    if (idle > 3000) begin
      $display("case done at cycle %0d, %0d input lines, %0d symbols, %0d cycles a symbol after the first",
               cycle, line, symbol_ends, (symbol_ends > 2) ? (last_symbol_end - first_symbol_end) / (symbol_ends - 2) : 0);
      $fclose(beats_file);
      $fclose(records_file);
      $finish;
    end
  end

endmodule
