// Pass sequencer with late tap words: every pilot must carry its own minislot's tap
`timescale 1ns/1ps
module pilot_tap_tb;

  localparam SYMBOLS = 9;
  localparam HOLD_CYCLES = 40;

  reg clk = 1'b0;
  reg reset = 1'b1;

  always #0.5 clk = ~clk;

  // Symbols: channel, minislot count and leading excluded minislots
  reg [3:0] symbol_channels [0:SYMBOLS-1];
  reg [8:0] symbol_sizes [0:SYMBOLS-1];
  reg [8:0] symbol_gaps [0:SYMBOLS-1];

  initial begin
    symbol_channels[0] = 4'd1;  symbol_sizes[0] = 9'd10;  symbol_gaps[0] = 9'd0;
    symbol_channels[1] = 4'd2;  symbol_sizes[1] = 9'd40;  symbol_gaps[1] = 9'd0;
    symbol_channels[2] = 4'd3;  symbol_sizes[2] = 9'd12;  symbol_gaps[2] = 9'd0;
    symbol_channels[3] = 4'd1;  symbol_sizes[3] = 9'd20;  symbol_gaps[3] = 9'd4;
    symbol_channels[4] = 4'd4;  symbol_sizes[4] = 9'd3;   symbol_gaps[4] = 9'd0;
    symbol_channels[5] = 4'd5;  symbol_sizes[5] = 9'd256; symbol_gaps[5] = 9'd0;
    symbol_channels[6] = 4'd9;  symbol_sizes[6] = 9'd5;   symbol_gaps[6] = 9'd0;
    symbol_channels[7] = 4'd14; symbol_sizes[7] = 9'd8;   symbol_gaps[7] = 9'd0;
    symbol_channels[8] = 4'd6;  symbol_sizes[8] = 9'd30;  symbol_gaps[8] = 9'd0;
  end

  function [31:0] tap_part;
    input [3:0] channel;
    input [5:0] word;
    input [1:0] part;
    begin
      tap_part = {8'hC3, 4'd0, channel, 2'd0, word, 6'd0, part};
    end
  endfunction

  function [8:0] user_of;
    input integer symbol;
    input integer minislot;
    begin
      user_of = (symbol * 37 + minislot / 3) % 512;
    end
  endfunction

  // Sequencer
  reg          symbol_written = 1'b0;
  reg  [3:0]   symbol_channel = 4'd0;
  reg  [7:0]   symbol_last_minislot = 8'd0;
  wire         write_buffer;
  wire         write_buffer_free;
  wire         sequencer_idle;
  wire [3:0]   buffer_enable;
  wire [15:0]  buffer_address;
  wire [127:0] buffer_macro_data [0:3];
  wire         map_req_valid;
  wire         map_req_ready;
  wire [7:0]   map_req_address;
  wire         map_rsp_valid;
  wire [63:0]  map_rsp_data;
  wire [2:0]   tap_req_valid;
  wire [2:0]   tap_req_ready;
  wire [29:0]  tap_req_address;
  wire [2:0]   tap_rsp_valid;
  wire [127:0] tap_rsp_data;
  wire         pilot_valid;
  wire [31:0]  pilot_entry;
  wire [31:0]  pilot_tap;
  wire [7:0]   pilot_minislot;
  wire         seed_ready;
  wire         lane_valid;
  wire         walk_start;

  // verilator lint_off PINCONNECTEMPTY
  upt_pass_sequencer sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .stall                 (1'b0),
    .write_buffer          (write_buffer),
    .write_buffer_free     (write_buffer_free),
    .idle                  (sequencer_idle),
    .symbol_written        (symbol_written),
    .symbol_channel        (symbol_channel),
    .symbol_last_minislot  (symbol_last_minislot),
    .symbol_frame_end      (1'b0),
    .config_idle           (1'b1),
    .buffer_enable         (buffer_enable),
    .buffer_address        (buffer_address),
    .buffer_read_data      ({buffer_macro_data[3], buffer_macro_data[2], buffer_macro_data[1], buffer_macro_data[0]}),
    .map_req_valid         (map_req_valid),
    .map_req_ready         (map_req_ready),
    .map_req_address       (map_req_address),
    .map_rsp_valid         (map_rsp_valid),
    .map_rsp_data          (map_rsp_data),
    .data_tap_req_valid    (tap_req_valid[1]),
    .data_tap_req_ready    (tap_req_ready[1]),
    .data_tap_req_address  (tap_req_address[10 +: 10]),
    .data_tap_rsp_valid    (tap_rsp_valid[1]),
    .data_tap_rsp_data     (tap_rsp_data),
    .pilot_tap_req_valid   (tap_req_valid[2]),
    .pilot_tap_req_ready   (tap_req_ready[2]),
    .pilot_tap_req_address (tap_req_address[20 +: 10]),
    .pilot_tap_rsp_valid   (tap_rsp_valid[2]),
    .pilot_tap_rsp_data    (tap_rsp_data),
    .pilot_valid           (pilot_valid),
    .pilot_ready           (1'b1),
    .pilot_first_sample    (),
    .pilot_second_sample   (),
    .pilot_entry           (pilot_entry),
    .pilot_tap             (pilot_tap),
    .pilot_minislot        (pilot_minislot),
    .pilot_first           (),
    .pilot_last            (),
    .pilot_polarity        (),
    .polarity_channel      (),
    .channel_polarity      (32'd0),
    .seed_valid            (1'b1),
    .seed_ready            (seed_ready),
    .seed_phase            (16'd0),
    .seed_delay            (16'd0),
    .lane_valid            (lane_valid),
    .lane_run_start        (),
    .lane_seed_even        (),
    .lane_seed_odd         (),
    .lane_step             (),
    .lane_sample_even      (),
    .lane_sample_odd       (),
    .lane_tap              (),
    .lane_kind_even        (),
    .lane_kind_odd         (),
    .lane_order            (),
    .lane_user             (),
    .lane_last             (),
    .lane_minislot         (),
    .lane_minislot_end     (),
    .lane_channel          (),
    .lanes_idle            (1'b1),
    .lms_idle              (1'b1),
    .walk_start            (walk_start),
    .walk_buffer           (),
    .walk_minislots        (),
    .walk_channel          (),
    .walk_done             (1'b0)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Symbol buffer, as in the block: buffer b is macros 2b and 2b+1
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : symbol_buffer
      upt_sram_256x128 #(.READ_REGISTER(0)) sram (
        .clk        (clk),
        .reset      (reset),
        .enable     (buffer_enable[m]),
        .write      (1'b0),
        .address    (buffer_address[8*m[1] +: 8]),
        .write_data (128'd0),
        .read_data  (buffer_macro_data[m])
      );
    end
  endgenerate

  // Minislot map, read by the sequencer alone
  wire        map_mem_enable;
  wire        map_mem_write;
  wire [7:0]  map_mem_address;
  wire [63:0] map_mem_write_data;
  wire [63:0] map_mem_read_data;

  upt_memory_arbiter #(.CLIENTS(1), .WIDTH(64), .ADDRESS_WIDTH(8), .MACROS(1)) map_arbiter (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (map_req_valid),
    .req_ready      (map_req_ready),
    .req_write      (1'b0),
    .req_address    (map_req_address),
    .req_mask       (2'b00),
    .req_data       (64'd0),
    .rsp_valid      (map_rsp_valid),
    .rsp_data       (map_rsp_data),
    .mem_enable     (map_mem_enable),
    .mem_write      (map_mem_write),
    .mem_address    (map_mem_address),
    .mem_write_data (map_mem_write_data),
    .mem_read_data  (map_mem_read_data)
  );

  upt_sram_256x64 map_memory (
    .clk        (clk),
    .reset      (reset),
    .enable     (map_mem_enable),
    .write      (map_mem_write),
    .address    (map_mem_address),
    .write_data (map_mem_write_data),
    .read_data  (map_mem_read_data)
  );

  // Taps, with a third client ahead of both passes that keeps the arbiter busy
  reg          hog_valid = 1'b0;
  wire [3:0]   tap_mem_enable;
  wire         tap_mem_write;
  wire [7:0]   tap_mem_address;
  wire [127:0] tap_mem_write_data;
  wire [511:0] tap_mem_read_data;

  assign tap_req_valid[0] = hog_valid;
  assign tap_req_address[0 +: 10] = 10'd0;

  upt_memory_arbiter #(.CLIENTS(3), .WIDTH(128), .ADDRESS_WIDTH(10), .MACROS(4)) tap_arbiter (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (tap_req_valid),
    .req_ready      (tap_req_ready),
    .req_write      (3'b000),
    .req_address    (tap_req_address),
    .req_mask       (12'd0),
    .req_data       (384'd0),
    .rsp_valid      (tap_rsp_valid),
    .rsp_data       (tap_rsp_data),
    .mem_enable     (tap_mem_enable),
    .mem_write      (tap_mem_write),
    .mem_address    (tap_mem_address),
    .mem_write_data (tap_mem_write_data),
    .mem_read_data  (tap_mem_read_data)
  );

  generate
    for (m = 0; m < 4; m = m + 1) begin : taps
      upt_sram_256x128 #(.READ_REGISTER(0)) sram (
        .clk        (clk),
        .reset      (reset),
        .enable     (tap_mem_enable[m]),
        .write      (tap_mem_write),
        .address    (tap_mem_address),
        .write_data (tap_mem_write_data),
        .read_data  (tap_mem_read_data[128*m +: 128])
      );
    end
  endgenerate

  // Tap words of every channel: macro channel[1:0], address {channel[3:2], word}
  integer     channel;
  integer     word;
  reg [127:0] tap_word;

  initial begin
    for (channel = 0; channel < 16; channel = channel + 1) begin
      for (word = 0; word < 64; word = word + 1) begin
        tap_word = {tap_part(channel, word, 3), tap_part(channel, word, 2), tap_part(channel, word, 1), tap_part(channel, word, 0)};
        case (channel % 4)
          0: taps[0].sram.macro.mem[(channel / 4) * 64 + word] = tap_word;
          1: taps[1].sram.macro.mem[(channel / 4) * 64 + word] = tap_word;
          2: taps[2].sram.macro.mem[(channel / 4) * 64 + word] = tap_word;
          default: taps[3].sram.macro.mem[(channel / 4) * 64 + word] = tap_word;
        endcase
      end
    end
  end

  // Expected pilot stream: every live minislot, in order
  reg  [7:0]  expected_minislot [0:4095];
  reg  [8:0]  expected_user [0:4095];
  reg  [31:0] expected_tap [0:4095];
  integer     expected_count = 0;
  integer     symbol;
  integer     minislot;

  initial begin
    for (symbol = 0; symbol < SYMBOLS; symbol = symbol + 1) begin
      for (minislot = symbol_gaps[symbol]; minislot < symbol_sizes[symbol]; minislot = minislot + 1) begin
        expected_minislot[expected_count] = minislot[7:0];
        expected_user[expected_count] = user_of(symbol, minislot);
        expected_tap[expected_count] = tap_part(symbol_channels[symbol], minislot[7:2], minislot[1:0]);
        expected_count = expected_count + 1;
      end
    end
  end

  // Symbols are written straight into the free buffer's map, and its samples
  // are left as they are, since no check reads them. Pilots are kind 1 at
  // subcarrier 0 and kind 2 at subcarrier 4, and excluded minislots have order 0.
  integer    written = 0;
  integer    pair;
  reg [31:0] entry_even;
  reg [31:0] entry_odd;

  function [31:0] map_entry;
    input integer symbol;
    input integer minislot;
    begin
      map_entry = {3'd0, 16'b0000_0010_0000_0001, (minislot < symbol_gaps[symbol]) ? 4'd0 : 4'd4, user_of(symbol, minislot)};
    end
  endfunction

  always @(posedge clk) begin
    symbol_written <= 1'b0;
    if (!reset && !symbol_written && write_buffer_free && written < SYMBOLS) begin
      for (pair = 0; pair < 128; pair = pair + 1) begin
        entry_even = map_entry(written, 2 * pair);
        entry_odd = (2 * pair + 1 < symbol_sizes[written]) ? map_entry(written, 2 * pair + 1) : 32'd0;
        map_memory.macro.mem[{write_buffer, pair[6:0]}] = {entry_odd, entry_even};
      end
      symbol_channel <= symbol_channels[written];
      symbol_last_minislot <= symbol_sizes[written][7:0] - 8'd1;
      symbol_written <= 1'b1;
      written = written + 1;
    end
  end

  // The arbiter is kept busy for a while after reset, after every buffer
  // release and after every pilot pass start, so both passes start with their
  // tap words late.
  wire    read_buffer = sequencer.read_select;
  integer hold_cycles;
  integer hold_left = 0;
  reg     previous_read_buffer = 1'b0;

  initial begin
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = HOLD_CYCLES;
  end

  always @(posedge clk) begin
    previous_read_buffer <= read_buffer;
    if (reset || read_buffer != previous_read_buffer || sequencer.pilot_start) begin
      hold_left = hold_cycles;
    end else if (hold_left > 0) begin
      hold_left = hold_left - 1;
    end
    hog_valid <= hold_left > 0;
  end

  // Checks
  integer cycle = 0;
  integer pilots = 0;
  integer errors = 0;
  integer releases = 0;
  integer waits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && read_buffer != previous_read_buffer) releases <= releases + 1;
    if (!reset && pilot_valid) begin
      if (pilots >= expected_count) begin
        errors = errors + 1;
        $display("pilot for minislot %0d beyond the %0d expected", pilot_minislot, expected_count);
      end else if (pilot_minislot !== expected_minislot[pilots] || pilot_entry[8:0] !== expected_user[pilots]
                   || pilot_tap !== expected_tap[pilots]) begin
        errors = errors + 1;
        $display("pilot %0d at cycle %0d: minislot %0d, user %0d, tap %h; expected minislot %0d, user %0d, tap %h",
                 pilots, cycle, pilot_minislot, pilot_entry[8:0], pilot_tap,
                 expected_minislot[pilots], expected_user[pilots], expected_tap[pilots]);
      end
      pilots = pilots + 1;
    end
    // A minislot waiting on an empty tap queue is the case that the queue's
    // empty flag guards, and the run must reach it.
    if (!reset && !sequencer.pilot_head_empty && sequencer.pilot_tap_empty) waits <= waits + 1;
    if (!reset && walk_start) begin
      errors = errors + 1;
      $display("walk started, but no symbol has a frame end");
    end
    if (errors >= 4 || (releases == SYMBOLS && pilots >= expected_count) || cycle > 200000) begin
      $display("pilots: %0d of %0d, symbols done: %0d of %0d, cycles with a minislot waiting on an empty tap queue: %0d, errors: %0d",
               pilots, expected_count, releases, SYMBOLS, waits, errors);
      if (errors == 0 && pilots == expected_count && releases == SYMBOLS && waits > 0) begin
        $display("PILOT TAPS PASS");
      end else begin
        $display("PILOT TAPS FAIL");
      end
      $finish;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
  end

endmodule
