// Gyrolite-UPT, the OFDMA upstream pilot tracker and equalizer.
// The writer fills one half of the ping-pong symbol buffer while the sequencer
// runs the pilot pass and then the data pass over the other half. Lane results
// leave in pairs on the demapper port, and their errors drive the LMS tap
// updates. Every shared macro sits behind one arbiter.
module upt (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]  scan_out,

  input  wire        fft_valid,
  output wire        fft_ready,
  input  wire [84:0] fft_data,

  output wire        dmp_valid,
  input  wire        dmp_ready,
  output wire [89:0] dmp_data,

  output wire        mac_valid,
  input  wire        mac_ready,
  output wire [63:0] mac_data
);

  // The demapper port carries two subcarriers a beat, so a third lane would
  // only shorten the lanes' busy time.
  localparam LANES = 2;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // Reset stages
  // The handshake registers follow the pin stage, so no port transfers while
  // any unit is in reset or about to enter it.
  reg reset_pin_n_q;
  reg unit_reset_q;

  always @(posedge clk) begin
    reset_pin_n_q <= rst_n;
    unit_reset_q <= ~reset_pin_n_q;
  end

  wire reset = unit_reset_q;
  wire port_enable = reset_pin_n_q & ~unit_reset_q;

  // Configuration
  wire [3:0]  kp_phase;
  wire [3:0]  ki_phase;
  wire [3:0]  kp_delay;
  wire [3:0]  ki_delay;
  wire [4:0]  fine_shift;
  wire [3:0]  mu_shift;
  wire [15:0] phase_threshold;
  wire [15:0] delay_threshold;
  wire [15:0] min_phase_energy;
  wire [15:0] min_slope_energy;
  wire [3:0]  polarity_channel;
  wire [31:0] channel_polarity;

  // Symbol buffer ports
  wire [1:0]   writer_buffer_enable;
  wire [7:0]   writer_buffer_address;
  wire [127:0] writer_buffer_data;
  wire [3:0]   sequencer_buffer_enable;
  wire [15:0]  sequencer_buffer_address;
  wire         write_buffer;
  wire [127:0] buffer_macro_data [0:3];
  reg  [127:0] buffer_write_word_q;

  // Writer to sequencer and decoder
  wire        write_buffer_free;
  wire        sequencer_idle;
  wire        symbol_written;
  wire [3:0]  symbol_channel;
  wire [7:0]  symbol_last_minislot;
  wire        symbol_frame_end;
  wire        config_valid;
  wire        config_ready;
  wire        config_header;
  wire [63:0] config_data;
  wire        config_idle;

  // Loop-state arbiter clients: loop filter, walk, configuration
  localparam STATE_CLIENTS = 3;

  wire [STATE_CLIENTS-1:0]     state_req_valid;
  wire [STATE_CLIENTS-1:0]     state_req_ready;
  wire [STATE_CLIENTS-1:0]     state_req_write;
  wire [STATE_CLIENTS*8-1:0]   state_req_address;
  wire [STATE_CLIENTS*4-1:0]   state_req_mask;
  wire [STATE_CLIENTS*128-1:0] state_req_data;
  wire [STATE_CLIENTS-1:0]     state_rsp_valid;
  wire [127:0]                 state_rsp_data;

  // Map arbiter clients: writer, sequencer, walk
  localparam MAP_CLIENTS = 3;

  wire [MAP_CLIENTS-1:0]     map_req_valid;
  wire [MAP_CLIENTS-1:0]     map_req_ready;
  wire [MAP_CLIENTS-1:0]     map_req_write;
  wire [MAP_CLIENTS*8-1:0]   map_req_address;
  wire [MAP_CLIENTS*2-1:0]   map_req_mask;
  wire [MAP_CLIENTS*64-1:0]  map_req_data;
  // The writer never reads, so its response bit is left unused.
  // verilator lint_off UNUSEDSIGNAL
  wire [MAP_CLIENTS-1:0]     map_rsp_valid;
  // verilator lint_on UNUSEDSIGNAL
  wire [63:0]                map_rsp_data;

  // Tap arbiter clients: data pass, pilot pass, tap updater, configuration
  localparam TAP_CLIENTS = 4;

  wire [TAP_CLIENTS-1:0]     tap_req_valid;
  wire [TAP_CLIENTS-1:0]     tap_req_ready;
  wire [TAP_CLIENTS-1:0]     tap_req_write;
  wire [TAP_CLIENTS*10-1:0]  tap_req_address;
  wire [TAP_CLIENTS*4-1:0]   tap_req_mask;
  wire [TAP_CLIENTS*128-1:0] tap_req_data;
  wire [TAP_CLIENTS-1:0]     tap_rsp_valid;
  wire [127:0]               tap_rsp_data;

  // Symbol writer
  upt_symbol_writer writer (
    .clk                  (clk),
    .reset                (reset),
    .port_enable          (port_enable),
    .fft_valid            (fft_valid),
    .fft_ready            (fft_ready),
    .fft_data             (fft_data),
    .write_buffer         (write_buffer),
    .write_buffer_free    (write_buffer_free),
    .sequencer_idle       (sequencer_idle),
    .symbol_written       (symbol_written),
    .symbol_channel       (symbol_channel),
    .symbol_last_minislot (symbol_last_minislot),
    .symbol_frame_end     (symbol_frame_end),
    .buffer_enable        (writer_buffer_enable),
    .buffer_address       (writer_buffer_address),
    .buffer_write_data    (writer_buffer_data),
    .map_req_valid        (map_req_valid[0]),
    .map_req_ready        (map_req_ready[0]),
    .map_req_address      (map_req_address[0 +: 8]),
    .map_req_mask         (map_req_mask[0 +: 2]),
    .map_req_data         (map_req_data[0 +: 64]),
    .config_valid         (config_valid),
    .config_ready         (config_ready),
    .config_header        (config_header),
    .config_data          (config_data),
    .config_idle          (config_idle)
  );

  assign map_req_write[0] = 1'b1;

  // Configuration decoder
  wire        readback_valid;
  wire [63:0] readback_data;
  wire        record_room;

  upt_config_decoder decoder (
    .clk               (clk),
    .reset             (reset),
    .beat_valid        (config_valid),
    .beat_ready        (config_ready),
    .beat_header       (config_header),
    .beat_data         (config_data),
    .idle              (config_idle),
    .state_req_valid   (state_req_valid[2]),
    .state_req_ready   (state_req_ready[2]),
    .state_req_write   (state_req_write[2]),
    .state_req_address (state_req_address[16 +: 8]),
    .state_req_mask    (state_req_mask[8 +: 4]),
    .state_req_data    (state_req_data[256 +: 128]),
    .state_rsp_valid   (state_rsp_valid[2]),
    .state_rsp_data    (state_rsp_data),
    .tap_req_valid     (tap_req_valid[3]),
    .tap_req_ready     (tap_req_ready[3]),
    .tap_req_write     (tap_req_write[3]),
    .tap_req_address   (tap_req_address[30 +: 10]),
    .tap_req_mask      (tap_req_mask[12 +: 4]),
    .tap_req_data      (tap_req_data[384 +: 128]),
    .tap_rsp_valid     (tap_rsp_valid[3]),
    .tap_rsp_data      (tap_rsp_data),
    .readback_valid    (readback_valid),
    .readback_data     (readback_data),
    .record_room       (record_room),
    .kp_phase          (kp_phase),
    .ki_phase          (ki_phase),
    .kp_delay          (kp_delay),
    .ki_delay          (ki_delay),
    .fine_shift        (fine_shift),
    .mu_shift          (mu_shift),
    .phase_threshold   (phase_threshold),
    .delay_threshold   (delay_threshold),
    .min_phase_energy  (min_phase_energy),
    .min_slope_energy  (min_slope_energy),
    .polarity_channel  (polarity_channel),
    .pilot_polarity    (channel_polarity)
  );

  // Pass sequencer
  wire         stall;
  wire         pilot_valid;
  wire         pilot_ready;
  wire [31:0]  pilot_first_sample;
  wire [31:0]  pilot_second_sample;
  wire [31:0]  pilot_entry;
  wire [31:0]  pilot_tap;
  wire [7:0]   pilot_minislot;
  wire         pilot_first;
  wire         pilot_last;
  wire [31:0]  pilot_polarity;
  wire         seed_valid;
  wire         seed_ready;
  wire [15:0]  seed_phase;
  wire [15:0]  seed_delay;
  wire         lane_valid;
  wire         lane_run_start;
  wire [21:0]  lane_seed_even;
  wire [21:0]  lane_seed_odd;
  wire [21:0]  lane_step;
  wire [31:0]  lane_sample_even;
  wire [31:0]  lane_sample_odd;
  wire [31:0]  lane_tap;
  wire [1:0]   lane_kind_even;
  wire [1:0]   lane_kind_odd;
  wire [3:0]   lane_order;
  wire [8:0]   lane_user;
  wire         lane_last;
  wire [7:0]   lane_minislot;
  wire         lane_minislot_end;
  wire [3:0]   lane_channel;
  wire         lanes_idle;
  wire         lms_idle;
  wire         walk_start;
  wire         walk_buffer;
  wire [8:0]   walk_minislots;
  wire [3:0]   walk_channel;
  wire         walk_done;

  upt_pass_sequencer sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .stall                 (stall),
    .write_buffer          (write_buffer),
    .write_buffer_free     (write_buffer_free),
    .idle                  (sequencer_idle),
    .symbol_written        (symbol_written),
    .symbol_channel        (symbol_channel),
    .symbol_last_minislot  (symbol_last_minislot),
    .symbol_frame_end      (symbol_frame_end),
    .config_idle           (config_idle),
    .buffer_enable         (sequencer_buffer_enable),
    .buffer_address        (sequencer_buffer_address),
    .buffer_read_data      ({buffer_macro_data[3], buffer_macro_data[2], buffer_macro_data[1], buffer_macro_data[0]}),
    .map_req_valid         (map_req_valid[1]),
    .map_req_ready         (map_req_ready[1]),
    .map_req_address       (map_req_address[8 +: 8]),
    .map_rsp_valid         (map_rsp_valid[1]),
    .map_rsp_data          (map_rsp_data),
    .data_tap_req_valid    (tap_req_valid[0]),
    .data_tap_req_ready    (tap_req_ready[0]),
    .data_tap_req_address  (tap_req_address[0 +: 10]),
    .data_tap_rsp_valid    (tap_rsp_valid[0]),
    .data_tap_rsp_data     (tap_rsp_data),
    .pilot_tap_req_valid   (tap_req_valid[1]),
    .pilot_tap_req_ready   (tap_req_ready[1]),
    .pilot_tap_req_address (tap_req_address[10 +: 10]),
    .pilot_tap_rsp_valid   (tap_rsp_valid[1]),
    .pilot_tap_rsp_data    (tap_rsp_data),
    .pilot_valid           (pilot_valid),
    .pilot_ready           (pilot_ready),
    .pilot_first_sample    (pilot_first_sample),
    .pilot_second_sample   (pilot_second_sample),
    .pilot_entry           (pilot_entry),
    .pilot_tap             (pilot_tap),
    .pilot_minislot        (pilot_minislot),
    .pilot_first           (pilot_first),
    .pilot_last            (pilot_last),
    .pilot_polarity        (pilot_polarity),
    .polarity_channel      (polarity_channel),
    .channel_polarity      (channel_polarity),
    .seed_valid            (seed_valid),
    .seed_ready            (seed_ready),
    .seed_phase            (seed_phase),
    .seed_delay            (seed_delay),
    .lane_valid            (lane_valid),
    .lane_run_start        (lane_run_start),
    .lane_seed_even        (lane_seed_even),
    .lane_seed_odd         (lane_seed_odd),
    .lane_step             (lane_step),
    .lane_sample_even      (lane_sample_even),
    .lane_sample_odd       (lane_sample_odd),
    .lane_tap              (lane_tap),
    .lane_kind_even        (lane_kind_even),
    .lane_kind_odd         (lane_kind_odd),
    .lane_order            (lane_order),
    .lane_user             (lane_user),
    .lane_last             (lane_last),
    .lane_minislot         (lane_minislot),
    .lane_minislot_end     (lane_minislot_end),
    .lane_channel          (lane_channel),
    .lanes_idle            (lanes_idle),
    .lms_idle              (lms_idle),
    .walk_start            (walk_start),
    .walk_buffer           (walk_buffer),
    .walk_minislots        (walk_minislots),
    .walk_channel          (walk_channel),
    .walk_done             (walk_done)
  );

  assign map_req_write[1] = 1'b0;
  assign map_req_mask[2 +: 2] = 2'b00;
  assign map_req_data[64 +: 64] = 64'd0;
  assign tap_req_write[0] = 1'b0;
  assign tap_req_mask[0 +: 4] = 4'd0;
  assign tap_req_data[0 +: 128] = 128'd0;
  assign tap_req_write[1] = 1'b0;
  assign tap_req_mask[4 +: 4] = 4'd0;
  assign tap_req_data[128 +: 128] = 128'd0;

  // Pilot correlator and loop filter
  wire        start_valid;
  wire        start_ready;
  wire [8:0]  start_user;
  wire        predict_valid;
  wire        predict_ready;
  wire [15:0] predict_phase;
  wire [15:0] predict_delay;
  wire        angle_valid;
  wire [15:0] angle_alpha;
  wire [15:0] angle_beta;
  wire        angle_phase_valid;
  wire        angle_slope_valid;
  wire [10:0] angle_centre;
  wire        rotate_select;
  wire [15:0] rotate_theta;
  wire [15:0] rotate_delay;
  wire [7:0]  rotate_minislot;
  wire [31:0] rotate_tap;
  wire [31:0] rotate_product;

  upt_pilot_correlator #(.QUEUE_DEPTH(1)) correlator (
    .clk               (clk),
    .reset             (reset),
    .min_phase_energy  (min_phase_energy),
    .min_slope_energy  (min_slope_energy),
    .pilot_valid       (pilot_valid),
    .pilot_ready       (pilot_ready),
    .pilot_first_sample  (pilot_first_sample),
    .pilot_second_sample (pilot_second_sample),
    .pilot_entry       (pilot_entry),
    .pilot_tap         (pilot_tap),
    .pilot_minislot    (pilot_minislot),
    .pilot_first       (pilot_first),
    .pilot_last        (pilot_last),
    .pilot_polarity    (pilot_polarity),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_user        (start_user),
    .predict_valid     (predict_valid),
    .predict_ready     (predict_ready),
    .predict_phase     (predict_phase),
    .predict_delay     (predict_delay),
    .angle_valid       (angle_valid),
    .angle_alpha       (angle_alpha),
    .angle_beta        (angle_beta),
    .angle_phase_valid (angle_phase_valid),
    .angle_slope_valid (angle_slope_valid),
    .angle_centre      (angle_centre),
    .rotate_select     (rotate_select),
    .rotate_theta      (rotate_theta),
    .rotate_delay      (rotate_delay),
    .rotate_minislot   (rotate_minislot),
    .rotate_tap        (rotate_tap),
    .rotate_product    (rotate_product)
  );

  upt_loop_filter #(.SEED_DEPTH(20)) loop_filter (
    .clk               (clk),
    .reset             (reset),
    .kp_phase          (kp_phase),
    .ki_phase          (ki_phase),
    .kp_delay          (kp_delay),
    .ki_delay          (ki_delay),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_user        (start_user),
    .predict_valid     (predict_valid),
    .predict_ready     (predict_ready),
    .predict_phase     (predict_phase),
    .predict_delay     (predict_delay),
    .angle_valid       (angle_valid),
    .angle_alpha       (angle_alpha),
    .angle_beta        (angle_beta),
    .angle_phase_valid (angle_phase_valid),
    .angle_slope_valid (angle_slope_valid),
    .angle_centre      (angle_centre),
    .state_req_valid   (state_req_valid[0]),
    .state_req_ready   (state_req_ready[0]),
    .state_req_write   (state_req_write[0]),
    .state_req_address (state_req_address[0 +: 8]),
    .state_req_mask    (state_req_mask[0 +: 4]),
    .state_req_data    (state_req_data[0 +: 128]),
    .state_rsp_valid   (state_rsp_valid[0]),
    .state_rsp_data    (state_rsp_data),
    .seed_valid        (seed_valid),
    .seed_ready        (seed_ready),
    .seed_phase        (seed_phase),
    .seed_delay        (seed_delay)
  );

  // Lanes
  // Lane 0 carries the minislot's tag and tap, and lane 1 runs in lockstep beside it
  // with lane 0's tap. The LMS update takes the tap from lane 0's pipeline. That tap
  // is zero for an excluded minislot, whose pairs never take part in the update.
  localparam TAG_WIDTH = 23;

  wire [TAG_WIDTH-1:0] lane_tag = {lane_minislot_end, lane_minislot, lane_last, lane_order, lane_user};
  wire [LANES-1:0]     lane_clock;
  wire [LANES-1:0]     lane_busy;
  wire [LANES-1:0]     lane_out_valid;
  wire [TAG_WIDTH-1:0] lane_out_tag;
  wire [31:0]          lane_out_sample [0:LANES-1];
  wire [5:0]           lane_out_weight [0:LANES-1];
  wire [31:0]          lane_out_error [0:LANES-1];
  wire [31:0]          lane_out_rotated [0:LANES-1];
  wire [LANES-1:0]     lane_out_lms;
  wire [31:0]          out_tap;
  wire [31:0]          lane_equalizer_tap;
  // verilator lint_off UNUSEDSIGNAL
  wire                 odd_lane_tag;
  // verilator lint_on UNUSEDSIGNAL

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane_gates
      upt_clock_gate gate (
        .clk         (clk),
        .enable      (((lane_busy[l] | lane_valid) & ~stall) | reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clock[l])
      );
    end
  endgenerate

  upt_lane #(.TAG_WIDTH(TAG_WIDTH)) lane_even (
    .clk          (lane_clock[0]),
    .reset        (reset),
    .in_valid     (lane_valid),
    .in_run_start (lane_run_start),
    .in_seed      (lane_seed_even),
    .in_step      (lane_step),
    .in_sample    (lane_sample_even),
    .in_tap       (lane_tap),
    .shared_tap   (32'd0),
    .in_kind      (lane_kind_even),
    .in_order     (lane_order),
    .fine_shift   (fine_shift),
    .in_tag       (lane_tag),
    .out_valid    (lane_out_valid[0]),
    .out_tag      (lane_out_tag),
    .out_sample   (lane_out_sample[0]),
    .out_weight   (lane_out_weight[0]),
    .out_error    (lane_out_error[0]),
    .out_rotated  (lane_out_rotated[0]),
    .equalizer_tap (lane_equalizer_tap),
    .out_tap      (out_tap),
    .out_lms      (lane_out_lms[0]),
    .busy         (lane_busy[0])
  );

  upt_lane #(.TAG_WIDTH(1), .OWN_TAP(0)) lane_odd (
    .clk          (lane_clock[1]),
    .reset        (reset),
    .in_valid     (lane_valid),
    .in_run_start (lane_run_start),
    .in_seed      (lane_seed_odd),
    .in_step      (lane_step),
    .in_sample    (lane_sample_odd),
    .in_tap       (32'd0),
    .shared_tap   (lane_equalizer_tap),
    .in_kind      (lane_kind_odd),
    .in_order     (lane_order),
    .fine_shift   (fine_shift),
    .in_tag       (1'b0),
    .out_valid    (lane_out_valid[1]),
    .out_tag      (odd_lane_tag),
    .out_sample   (lane_out_sample[1]),
    .out_weight   (lane_out_weight[1]),
    .out_error    (lane_out_error[1]),
    .out_rotated  (lane_out_rotated[1]),
    // verilator lint_off PINCONNECTEMPTY
    .equalizer_tap (),
    .out_tap      (),
    // verilator lint_on PINCONNECTEMPTY
    .out_lms      (lane_out_lms[1]),
    .busy         (lane_busy[1])
  );

  assign lanes_idle = ~|lane_busy;

  wire [8:0]  out_user = lane_out_tag[8:0];
  wire [3:0]  out_order = lane_out_tag[12:9];
  wire        out_last = lane_out_tag[13];
  wire [7:0]  out_minislot = lane_out_tag[21:14];
  wire        out_minislot_end = lane_out_tag[22];

  // Tap updater
  wire        lms_clock;
  wire        lms_busy;
  wire        walk_record_valid;
  wire        walk_record_ready;
  wire [63:0] walk_record_data;

  upt_clock_gate lms_gate (
    .clk         (clk),
    .enable      (((lms_busy | lane_out_valid[0]) & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (lms_clock)
  );

  upt_tap_updater tap_updater (
    .clk               (clk),
    .lms_clock         (lms_clock),
    .reset             (reset),
    .mu_shift          (mu_shift),
    .phase_threshold   (phase_threshold),
    .delay_threshold   (delay_threshold),
    .lms_valid         (lane_out_valid[0]),
    .lms_error         ({lane_out_error[1], lane_out_error[0]}),
    .lms_rotated       ({lane_out_rotated[1], lane_out_rotated[0]}),
    .lms_use           (lane_out_lms),
    .lms_tap           (out_tap),
    .lms_channel       (lane_channel),
    .lms_minislot      (out_minislot),
    .lms_minislot_end  (out_minislot_end),
    .lms_busy          (lms_busy),
    .lms_idle          (lms_idle),
    .walk_start        (walk_start),
    .walk_buffer       (walk_buffer),
    .walk_minislots    (walk_minislots),
    .walk_channel      (walk_channel),
    .walk_done         (walk_done),
    .record_valid      (walk_record_valid),
    .record_ready      (walk_record_ready),
    .record_data       (walk_record_data),
    .record_room       (record_room),
    .tap_req_valid     (tap_req_valid[2]),
    .tap_req_ready     (tap_req_ready[2]),
    .tap_req_write     (tap_req_write[2]),
    .tap_req_address   (tap_req_address[20 +: 10]),
    .tap_req_mask      (tap_req_mask[8 +: 4]),
    .tap_req_data      (tap_req_data[256 +: 128]),
    .tap_rsp_valid     (tap_rsp_valid[2]),
    .tap_rsp_data      (tap_rsp_data),
    .state_req_valid   (state_req_valid[1]),
    .state_req_ready   (state_req_ready[1]),
    .state_req_write   (state_req_write[1]),
    .state_req_address (state_req_address[8 +: 8]),
    .state_req_mask    (state_req_mask[4 +: 4]),
    .state_req_data    (state_req_data[128 +: 128]),
    .state_rsp_valid   (state_rsp_valid[1]),
    .state_rsp_data    (state_rsp_data),
    .map_req_valid     (map_req_valid[2]),
    .map_req_ready     (map_req_ready[2]),
    .map_req_write     (map_req_write[2]),
    .map_req_address   (map_req_address[16 +: 8]),
    .map_req_mask      (map_req_mask[4 +: 2]),
    .map_req_data      (map_req_data[128 +: 64]),
    .map_rsp_valid     (map_rsp_valid[2]),
    .map_rsp_data      (map_rsp_data),
    .rotate_select     (rotate_select),
    .rotate_theta      (rotate_theta),
    .rotate_delay      (rotate_delay),
    .rotate_minislot   (rotate_minislot),
    .rotate_tap        (rotate_tap),
    .rotate_product    (rotate_product)
  );

  // Output stage and record port
  upt_output_stage output_stage (
    .clk            (clk),
    .reset          (reset),
    .port_enable    (port_enable),
    .in_valid       (lane_out_valid[0]),
    .in_sample_even (lane_out_sample[0]),
    .in_sample_odd  (lane_out_sample[1]),
    .in_weight_even (lane_out_weight[0]),
    .in_weight_odd  (lane_out_weight[1]),
    .in_user        (out_user),
    .in_order       (out_order),
    .in_last        (out_last),
    .stall          (stall),
    .dmp_valid      (dmp_valid),
    .dmp_ready      (dmp_ready),
    .dmp_data       (dmp_data)
  );

  upt_record_port record_port (
    .clk               (clk),
    .reset             (reset),
    .port_enable       (port_enable),
    .walk_record_valid (walk_record_valid),
    .walk_record_ready (walk_record_ready),
    .walk_record_data  (walk_record_data),
    .readback_valid    (readback_valid),
    .readback_data     (readback_data),
    .record_room       (record_room),
    .mac_valid         (mac_valid),
    .mac_ready         (mac_ready),
    .mac_data          (mac_data)
  );

  // Symbol buffer
  // Buffer b is macros 2b and 2b+1. The writer and the passes never own the
  // same buffer, so each macro takes whichever of the two is addressing it.
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : symbol_buffer
      wire writer_hit = (write_buffer == m[1]) & writer_buffer_enable[m % 2];
      wire sequencer_hit = sequencer_buffer_enable[m];

      upt_sram_256x128 #(.READ_REGISTER(0)) sram (
        .clk        (clk),
        .reset      (reset),
        .enable     (writer_hit | sequencer_hit),
        .write      (writer_hit),
        .address    (writer_hit ? writer_buffer_address : sequencer_buffer_address[8*m[1] +: 8]),
        .write_data (buffer_write_word_q),
        .read_data  (buffer_macro_data[m])
      );
    end
  endgenerate

  // Buffer write data, one register for the four macros
  always @(posedge clk) begin
    buffer_write_word_q <= writer_buffer_data;
  end

  // Loop state
  wire         state_mem_enable;
  wire         state_mem_write;
  wire [7:0]   state_mem_address;
  wire [127:0] state_mem_write_data;
  wire [127:0] state_mem_read_data;

  upt_memory_arbiter #(
    .CLIENTS       (STATE_CLIENTS),
    .WIDTH         (128),
    .ADDRESS_WIDTH (8),
    .MACROS        (1)
  ) state_arbiter (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (state_req_valid),
    .req_ready      (state_req_ready),
    .req_write      (state_req_write),
    .req_address    (state_req_address),
    .req_mask       (state_req_mask),
    .req_data       (state_req_data),
    .rsp_valid      (state_rsp_valid),
    .rsp_data       (state_rsp_data),
    .mem_enable     (state_mem_enable),
    .mem_write      (state_mem_write),
    .mem_address    (state_mem_address),
    .mem_write_data (state_mem_write_data),
    .mem_read_data  (state_mem_read_data)
  );

  upt_sram_256x128 loop_state (
    .clk        (clk),
    .reset      (reset),
    .enable     (state_mem_enable),
    .write      (state_mem_write),
    .address    (state_mem_address),
    .write_data (state_mem_write_data),
    .read_data  (state_mem_read_data)
  );

  // Minislot map
  wire        map_mem_enable;
  wire        map_mem_write;
  wire [7:0]  map_mem_address;
  wire [63:0] map_mem_write_data;
  wire [63:0] map_mem_read_data;

  upt_memory_arbiter #(
    .CLIENTS       (MAP_CLIENTS),
    .WIDTH         (64),
    .ADDRESS_WIDTH (8),
    .MACROS        (1)
  ) map_arbiter (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (map_req_valid),
    .req_ready      (map_req_ready),
    .req_write      (map_req_write),
    .req_address    (map_req_address),
    .req_mask       (map_req_mask),
    .req_data       (map_req_data),
    .rsp_valid      (map_rsp_valid),
    .rsp_data       (map_rsp_data),
    .mem_enable     (map_mem_enable),
    .mem_write      (map_mem_write),
    .mem_address    (map_mem_address),
    .mem_write_data (map_mem_write_data),
    .mem_read_data  (map_mem_read_data)
  );

  upt_sram_256x64 minislot_map (
    .clk        (clk),
    .reset      (reset),
    .enable     (map_mem_enable),
    .write      (map_mem_write),
    .address    (map_mem_address),
    .write_data (map_mem_write_data),
    .read_data  (map_mem_read_data)
  );

  // Taps
  // All four tap macros share one arbiter, because a symbol's accesses all
  // fall in its channel's macro and separate arbiters would add no bandwidth.
  wire [3:0]   tap_mem_enable;
  wire         tap_mem_write;
  wire [7:0]   tap_mem_address;
  wire [127:0] tap_mem_write_data;
  wire [511:0] tap_mem_read_data;

  upt_memory_arbiter #(
    .CLIENTS       (TAP_CLIENTS),
    .WIDTH         (128),
    .ADDRESS_WIDTH (10),
    .MACROS        (4)
  ) tap_arbiter (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (tap_req_valid),
    .req_ready      (tap_req_ready),
    .req_write      (tap_req_write),
    .req_address    (tap_req_address),
    .req_mask       (tap_req_mask),
    .req_data       (tap_req_data),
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

  // Lanes run in lockstep
  always @(posedge clk) begin
    if (!reset) begin
      assert (lane_out_valid[0] == lane_out_valid[1]);
    end
  end

endmodule
