// Sustained symbols of 238 minislots with both outputs always ready, and the cycles a symbol
`timescale 1ns/1ps
module upt_throughput_tb;

  localparam MINISLOTS = 238;
  localparam SYMBOL_BEATS = 4 * MINISLOTS;
  localparam SYMBOLS = 56;
  localparam FRAME = 6;
  localparam FIRST_TIMED = 6;
  localparam LAST_TIMED = 54;
  localparam LIMIT = 1390;
  localparam CYCLE_LIMIT = 250000;
  localparam SILENCE_LIMIT = 20000;
  localparam QUIET_CYCLES = 2000;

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

  // Split of each symbol
  integer first = 0;
  integer users = 1;
  integer rotate = 0;
  integer channels = 16;

  reg [84:0] beats [0:65535];
  integer    beat_count = 0;
  integer    beat_sent = 0;
  integer    cycle = 0;
  integer    errors = 0;
  reg [31:0] random_state = 32'h2545_f491;

  task push;
    input [84:0] beat;
    begin
      beats[beat_count] = beat;
      beat_count = beat_count + 1;
    end
  endtask

  function [84:0] header;
    input [3:0]  opcode;
    input [3:0]  target;
    input [11:0] address;
    input [11:0] count_less_one;
    begin
      header = {4'd0, 4'd15, 4'd0, 9'd0, opcode, target, address, count_less_one, 32'd0};
    end
  endfunction

  function [84:0] symbol_start;
    input [3:0] channel;
    input       frame_end;
    begin
      symbol_start = {4'd0, 4'd15, channel, 9'd0, 4'd1, 51'd0, frame_end, 8'd237};
    end
  endfunction

  // Xorshift, so every run sends the same values
  task draw;
    input  integer low;
    input  integer high;
    output integer value;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      value = low + random_state % (high - low + 1);
    end
  endtask

  function [3:0] channel_of;
    input integer symbol;
    begin
      channel_of = symbol % channels;
    end
  endfunction

  // An opening run of `first` minislots belongs to user 0. The other runs
  // take the channel's 31 other users in turn, so the split of 200 then 38
  // one-minislot runs gives users 1 to 7 a second run in the same symbol.
  function [8:0] user_of;
    input integer symbol;
    input integer minislot;
    integer index;
    begin
      if (minislot < first) begin
        index = 0;
      end else if (first > 0) begin
        index = 1 + ((minislot - first) * users / (MINISLOTS - first)) % 31;
      end else begin
        index = minislot * users / MINISLOTS;
      end
      user_of = (32 * channel_of(symbol) + index) % 512;
    end
  endfunction

  function [3:0] order_of;
    input integer symbol;
    input integer minislot;
    begin
      order_of = 1 + (minislot + 5 * symbol) % 12;
    end
  endfunction

  // Source
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fft_valid & fft_ready) begin
      beat_sent = beat_sent + 1;
    end
    if (beat_sent < beat_count) begin
      fft_valid <= 1'b1;
      fft_data <= beats[beat_sent];
    end else begin
      fft_valid <= 1'b0;
    end
  end

  // Output beats and records
  integer outputs = 0;
  integer symbols_out = 0;
  integer records = 0;
  integer silence = 0;
  integer symbol_end [0:SYMBOLS-1];
  integer out_symbol;
  integer out_position;

  always @(posedge clk) begin
    silence <= silence + 1;
    if (dmp_valid) begin
      silence <= 0;
      out_symbol = outputs / SYMBOL_BEATS;
      out_position = outputs % SYMBOL_BEATS;
      if (out_symbol >= SYMBOLS) begin
        errors = errors + 1;
      end else if (dmp_data[84:76] !== user_of(out_symbol, out_position / 4)
                   || dmp_data[88:85] !== order_of(out_symbol, out_position / 4)
                   || dmp_data[89] !== (out_position == SYMBOL_BEATS - 1)) begin
        if (errors < 4) begin
          $display("symbol %0d beat %0d: user %0d order %0d last %b", out_symbol, out_position,
                   dmp_data[84:76], dmp_data[88:85], dmp_data[89]);
        end
        errors = errors + 1;
      end
      outputs = outputs + 1;
      if (dmp_data[89]) begin
        if (symbols_out < SYMBOLS) begin
          symbol_end[symbols_out] = cycle;
        end
        symbols_out = symbols_out + 1;
      end
    end
    if (mac_valid) begin
      records = records + 1;
    end
  end

  integer s;
  integer m;
  integer b;
  integer k;
  integer theta;
  integer theta_integrator;
  integer delay;
  integer delay_integrator;
  integer tap_i;
  integer tap_q;
  integer sample [0:3];
  integer spacing;
  integer ordinary_sum;
  integer ordinary_count;
  integer ordinary_min;
  integer ordinary_max;
  integer frame_end_sum;
  integer frame_end_count;
  integer frame_end_min;
  integer frame_end_max;
  integer total;
  integer tenths;
  reg     complete;
  reg     pass;

  initial begin
    if (!$value$plusargs("first=%d", first)) begin
      first = 0;
    end
    if (!$value$plusargs("users=%d", users)) begin
      users = 1;
    end
    if (!$value$plusargs("rotate=%d", rotate)) begin
      rotate = 0;
    end
    if (!$value$plusargs("channels=%d", channels)) begin
      channels = 16;
    end

    // Loop state of all 512 users
    push(header(4'd2, 4'd1, 12'd0, 12'd511));
    for (k = 0; k < 512; k = k + 1) begin
      draw(-2000, 2000, theta);
      draw(-50, 50, theta_integrator);
      draw(-300, 300, delay);
      draw(-10, 10, delay_integrator);
      push({21'd0, delay_integrator[15:0], delay[15:0], theta_integrator[15:0], theta[15:0]});
    end

    // Taps of all 16 channels
    push(header(4'd2, 4'd2, 12'd0, 12'd4095));
    for (k = 0; k < 4096; k = k + 1) begin
      draw(14000, 18000, tap_i);
      draw(-2000, 2000, tap_q);
      push({21'd0, 32'd0, tap_q[15:0], tap_i[15:0]});
    end

    // Thresholds of all ones are never crossed, and 0 makes every user cross at a frame end.
    push(header(4'd2, 4'd0, 12'd1, 12'd0));
    push({21'd0, 32'd0, (rotate != 0) ? 32'h0000_0000 : 32'hffff_ffff});

    // Pilot at subcarrier 0, complementary pilot at subcarrier 4, parts within 0.354
    for (s = 0; s < SYMBOLS; s = s + 1) begin
      push(symbol_start(channel_of(s), (s % FRAME) == FRAME - 1));
      for (m = 0; m < MINISLOTS; m = m + 1) begin
        for (b = 0; b < 4; b = b + 1) begin
          for (k = 0; k < 4; k = k + 1) begin
            draw(-11585, 11585, sample[k]);
          end
          push({2'd0, (b == 0) ? 2'd1 : (b == 2) ? 2'd2 : 2'd0, order_of(s, m), channel_of(s), user_of(s, m),
                sample[3][15:0], sample[2][15:0], sample[1][15:0], sample[0][15:0]});
        end
      end
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    while (symbols_out < SYMBOLS && cycle < CYCLE_LIMIT && silence < SILENCE_LIMIT) begin
      @(posedge clk);
    end
    complete = (symbols_out >= SYMBOLS);

    // Nothing more may arrive
    repeat (QUIET_CYCLES) @(posedge clk);

    $display("opening run %0d, then %0d runs, thresholds %0s, %0d channels: %0d symbols out, %0d beats, %0d records, %0d errors",
             first, users, (rotate != 0) ? "0" : "0xffffffff", channels, symbols_out, outputs, records, errors);
    if (!complete) begin
      $display("stopped at cycle %0d with %0d symbols out", cycle, symbols_out);
    end

    // Spacings inside the window, with the symbol after each frame end apart
    ordinary_sum = 0;
    ordinary_count = 0;
    ordinary_min = CYCLE_LIMIT;
    ordinary_max = 0;
    frame_end_sum = 0;
    frame_end_count = 0;
    frame_end_min = CYCLE_LIMIT;
    frame_end_max = 0;
    total = 0;
    if (complete && symbols_out == SYMBOLS && outputs == SYMBOLS * SYMBOL_BEATS) begin
      for (s = FIRST_TIMED + 1; s <= LAST_TIMED; s = s + 1) begin
        spacing = symbol_end[s] - symbol_end[s-1];
        if ((s - 1) % FRAME == FRAME - 1) begin
          $display("symbol %0d after frame end: %0d cycles", s, spacing);
          frame_end_sum = frame_end_sum + spacing;
          frame_end_count = frame_end_count + 1;
          frame_end_min = (spacing < frame_end_min) ? spacing : frame_end_min;
          frame_end_max = (spacing > frame_end_max) ? spacing : frame_end_max;
        end else begin
          $display("symbol %0d: %0d cycles", s, spacing);
          ordinary_sum = ordinary_sum + spacing;
          ordinary_count = ordinary_count + 1;
          ordinary_min = (spacing < ordinary_min) ? spacing : ordinary_min;
          ordinary_max = (spacing > ordinary_max) ? spacing : ordinary_max;
        end
      end
      tenths = (10 * ordinary_sum + ordinary_count / 2) / ordinary_count;
      $display("ordinary spacing %0d.%0d (%0d to %0d) over %0d symbols", tenths / 10, tenths % 10,
               ordinary_min, ordinary_max, ordinary_count);
      tenths = (10 * frame_end_sum + frame_end_count / 2) / frame_end_count;
      $display("frame-end spacing %0d.%0d (%0d to %0d) over %0d symbols", tenths / 10, tenths % 10,
               frame_end_min, frame_end_max, frame_end_count);

      // One decimal, from the 48 spacings between the last beats of symbols 6 and 54
      total = symbol_end[LAST_TIMED] - symbol_end[FIRST_TIMED];
      tenths = (10 * total + (LAST_TIMED - FIRST_TIMED) / 2) / (LAST_TIMED - FIRST_TIMED);
      $display("FIGURE symbol_cycles %0d.%0d", tenths / 10, tenths % 10);
    end else begin
      $display("no figure, because symbols or beats are missing or extra");
    end

    // A record means a crossing, which only thresholds of 0 allow.
    pass = complete && symbols_out == SYMBOLS && outputs == SYMBOLS * SYMBOL_BEATS && errors == 0
           && (rotate != 0 || records == 0) && total > 0 && total <= LIMIT * (LAST_TIMED - FIRST_TIMED);
    if (pass) begin
      $display("THROUGHPUT PASS");
    end else begin
      $display("THROUGHPUT FAIL");
    end
    $finish;
  end

endmodule
