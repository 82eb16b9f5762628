// Pass sequencer: buffer ownership, pilot pass, data pass and frame-end walk.
// The pilot pass reads both words of a minislot in one cycle. The data pass reads
// one word every two cycles and feeds both lanes one subcarrier a cycle, starting
// each run once its seed has arrived. We release the buffer when both passes, the
// lanes, the LMS writes and any walk are done. The next symbol's pilot pass may
// start in the other buffer while the data pass still runs, unless the present
// symbol ends a frame or the two symbols share a channel.
module upt_pass_sequencer (
  input  wire         clk,
  input  wire         reset,
  input  wire         stall,

  output wire         write_buffer,
  output wire         write_buffer_free,
  output wire         idle,
  input  wire         symbol_written,
  input  wire [3:0]   symbol_channel,
  input  wire [7:0]   symbol_last_minislot,
  input  wire         symbol_frame_end,
  input  wire         config_idle,

  output wire [3:0]   buffer_enable,
  output wire [15:0]  buffer_address,
  input  wire [511:0] buffer_read_data,

  output wire         map_req_valid,
  input  wire         map_req_ready,
  output wire [7:0]   map_req_address,
  input  wire         map_rsp_valid,
  // Bits [31:29] of a map entry are unused.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0]  map_rsp_data,
  // verilator lint_on UNUSEDSIGNAL

  output wire         data_tap_req_valid,
  input  wire         data_tap_req_ready,
  output wire [9:0]   data_tap_req_address,
  input  wire         data_tap_rsp_valid,
  input  wire [127:0] data_tap_rsp_data,

  output wire         pilot_tap_req_valid,
  input  wire         pilot_tap_req_ready,
  output wire [9:0]   pilot_tap_req_address,
  input  wire         pilot_tap_rsp_valid,
  input  wire [127:0] pilot_tap_rsp_data,

  output wire         pilot_valid,
  input  wire         pilot_ready,
  output wire [31:0]  pilot_first_sample,
  output wire [31:0]  pilot_second_sample,
  output wire [31:0]  pilot_entry,
  output wire [31:0]  pilot_tap,
  output wire [7:0]   pilot_minislot,
  output wire         pilot_first,
  output wire         pilot_last,
  output wire [31:0]  pilot_polarity,
  output wire [3:0]   polarity_channel,
  input  wire [31:0]  channel_polarity,

  input  wire         seed_valid,
  output wire         seed_ready,
  input  wire [15:0]  seed_phase,
  input  wire [15:0]  seed_delay,

  output wire         lane_valid,
  output wire         lane_run_start,
  output wire [21:0]  lane_seed_even,
  output wire [21:0]  lane_seed_odd,
  output wire [21:0]  lane_step,
  output wire [31:0]  lane_sample_even,
  output wire [31:0]  lane_sample_odd,
  output wire [31:0]  lane_tap,
  output wire [1:0]   lane_kind_even,
  output wire [1:0]   lane_kind_odd,
  output wire [3:0]   lane_order,
  output wire [8:0]   lane_user,
  output wire         lane_last,
  output wire [7:0]   lane_minislot,
  output wire         lane_minislot_end,
  output wire [3:0]   lane_channel,
  input  wire         lanes_idle,
  input  wire         lms_idle,

  output wire         walk_start,
  output wire         walk_buffer,
  output wire [8:0]   walk_minislots,
  output wire [3:0]   walk_channel,
  input  wire         walk_done
);

  // First two pilots of a minislot, as {second found, second index, first found, first index}
  function [7:0] pilot_positions;
    input [31:0] entry;
    integer i;
    reg found_first;
    reg found_second;
    reg [2:0] first_index;
    reg [2:0] second_index;
    begin
      found_first = 1'b0;
      found_second = 1'b0;
      first_index = 3'd0;
      second_index = 3'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if ((entry[13+2*i] ^ entry[14+2*i]) & found_first & ~found_second) begin
          found_second = 1'b1;
          second_index = i[2:0];
        end
        if ((entry[13+2*i] ^ entry[14+2*i]) & ~found_first) begin
          found_first = 1'b1;
          first_index = i[2:0];
        end
      end
      pilot_positions = {found_second, second_index, found_first, first_index};
    end
  endfunction

  // Ping-pong state
  localparam IDLE = 2'd0;
  localparam PASSES = 2'd1;
  localparam DRAIN = 2'd2;
  localparam WALK = 2'd3;

  reg  [1:0]  phase;
  reg  [1:0]  buffer_full;
  reg         write_select;
  reg         read_select;
  reg  [3:0]  stored_channel [0:1];
  reg  [7:0]  stored_last [0:1];
  reg  [1:0]  stored_frame_end;
  reg  [3:0]  channel;
  reg  [7:0]  last_minislot;
  reg         frame_end;
  reg         walk_start_q;
  reg         drain_seen;
  reg         pilot_done;
  reg         data_done;

  // Pilot pass ownership
  // The pilot pass of the symbol in the other buffer starts early only after the
  // present one has fully drained from our queues. A frame end's walk needs the
  // correlator and rewrites states and taps, and a symbol of the same channel
  // must see this one's LMS writes, so those cases wait for the release.
  reg         pilot_running;
  reg         pilot_ahead;
  reg         pilot_buffer;
  reg  [3:0]  pilot_channel;
  reg  [7:0]  pilot_last_minislot;
  wire        pilot_drained;
  wire        pilot_finished;

  wire start = (phase == IDLE) & buffer_full[read_select] & config_idle & (pilot_ahead | ~pilot_running);
  wire pilot_early = ((phase == PASSES) | (phase == DRAIN)) & ~pilot_ahead & ~pilot_running
                   & buffer_full[~read_select] & config_idle & ~frame_end
                   & (stored_channel[~read_select] != channel);
  wire pilot_start = (start & ~pilot_ahead) | pilot_early;
  wire pilot_start_buffer = pilot_early ? ~read_select : read_select;

  always @(posedge clk) begin
    if (reset) begin
      pilot_running <= 1'b0;
      pilot_ahead <= 1'b0;
      pilot_buffer <= 1'b0;
    end else begin
      if (pilot_start) begin
        pilot_buffer <= pilot_start_buffer;
      end
      if (pilot_start) begin
        pilot_running <= 1'b1;
      end else if (pilot_drained) begin
        pilot_running <= 1'b0;
      end
      if (pilot_early) begin
        pilot_ahead <= 1'b1;
      end else if (start) begin
        pilot_ahead <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (pilot_start) begin
      pilot_channel <= stored_channel[pilot_start_buffer];
      pilot_last_minislot <= stored_last[pilot_start_buffer];
    end
  end

  wire drained = lanes_idle & lms_idle;
  wire release_buffer = ((phase == DRAIN) & drain_seen & drained & ~frame_end) | ((phase == WALK) & walk_done);

  always @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      buffer_full <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
      walk_start_q <= 1'b0;
      drain_seen <= 1'b0;
    end else begin
      walk_start_q <= 1'b0;
      drain_seen <= (phase == DRAIN) & drained;
      if (symbol_written) begin
        buffer_full[write_select] <= 1'b1;
        write_select <= ~write_select;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PASSES;
          end
        end
        PASSES: begin
          if (data_done & (pilot_ahead | pilot_done)) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_seen & drained & frame_end) begin
            phase <= WALK;
            walk_start_q <= 1'b1;
          end else if (release_buffer) begin
            phase <= IDLE;
          end
        end
        default: begin
          if (release_buffer) begin
            phase <= IDLE;
          end
        end
      endcase
      if (release_buffer) begin
        buffer_full[read_select] <= 1'b0;
        read_select <= ~read_select;
      end
    end
  end

  always @(posedge clk) begin
    if (symbol_written) begin
      stored_channel[write_select] <= symbol_channel;
      stored_last[write_select] <= symbol_last_minislot;
      stored_frame_end[write_select] <= symbol_frame_end;
    end
    if (start) begin
      channel <= stored_channel[read_select];
      last_minislot <= stored_last[read_select];
      frame_end <= stored_frame_end[read_select];
    end
  end

  assign write_buffer = write_select;
  assign write_buffer_free = ~buffer_full[write_select];
  assign idle = ~|buffer_full;
  assign polarity_channel = pilot_channel;
  assign lane_channel = channel;

  assign walk_start = walk_start_q;
  assign walk_buffer = read_select;
  assign walk_minislots = {1'b0, last_minislot} + 9'd1;
  assign walk_channel = channel;

  wire       active = (phase == PASSES);
  wire [6:0] last_map_word = last_minislot[7:1];
  wire [5:0] last_tap_word = last_minislot[7:2];
  wire [6:0] pilot_last_map_word = pilot_last_minislot[7:1];
  wire [5:0] pilot_last_tap_word = pilot_last_minislot[7:2];

  // Map reads for both passes share one client port, the data pass first
  reg  [7:0] data_map_word;
  reg  [7:0] pilot_map_word;
  reg  [1:0] data_map_inflight;
  reg  [2:0] pilot_map_inflight;
  wire [1:0] data_entry_count;
  wire [2:0] pilot_entry_count;

  wire data_map_want = active & (data_map_word <= {1'b0, last_map_word})
                     & (({1'b0, data_entry_count} + {1'b0, data_map_inflight}) < 3'd2);
  wire pilot_map_want = pilot_running & (pilot_map_word <= {1'b0, pilot_last_map_word})
                      & (({1'b0, pilot_entry_count} + {1'b0, pilot_map_inflight}) < 4'd3);
  wire map_taken = map_req_valid & map_req_ready;
  wire map_for_data = data_map_want;
  wire map_response_data;

  assign map_req_valid = data_map_want | pilot_map_want;
  assign map_req_address = map_for_data ? {read_select, data_map_word[6:0]} : {pilot_buffer, pilot_map_word[6:0]};

  always @(posedge clk) begin
    if (start) begin
      data_map_word <= 8'd0;
    end else if (map_taken & map_for_data) begin
      data_map_word <= data_map_word + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (pilot_start) begin
      pilot_map_word <= 8'd0;
    end else if (map_taken & ~map_for_data) begin
      pilot_map_word <= pilot_map_word + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      data_map_inflight <= 2'd0;
      pilot_map_inflight <= 3'd0;
    end else begin
      data_map_inflight <= data_map_inflight + {1'b0, map_taken & map_for_data} - {1'b0, map_rsp_valid & map_response_data};
      pilot_map_inflight <= pilot_map_inflight + {2'b0, map_taken & ~map_for_data} - {2'b0, map_rsp_valid & ~map_response_data};
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(1), .DEPTH(6), .COUNT_WIDTH(4)) map_owner (
    .clk       (clk),
    .reset     (reset),
    .push      (map_taken),
    .push_data (map_for_data),
    .pop       (map_rsp_valid),
    .head      (map_response_data),
    .second    (),
    .empty     (),
    .count     ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Buffer reads, the data pass first
  reg  [9:0]  data_word;
  reg  [1:0]  data_read_stage;
  reg  [1:0]  data_read_odd;
  reg  [1:0]  pilot_read_stage;
  wire [2:0]  data_sample_count;
  wire        data_read;
  wire        pilot_read;
  wire [7:0]  pilot_read_address;

  wire [1:0] data_reads_inflight = {1'b0, data_read_stage[0]} + {1'b0, data_read_stage[1]};

  assign data_read = active & (data_word <= {1'b0, last_minislot, 1'b1})
                   & ((data_sample_count + {1'b0, data_reads_inflight}) < 3'd3);

  always @(posedge clk) begin
    if (start) begin
      data_word <= 10'd0;
    end else if (data_read) begin
      data_word <= data_word + 10'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      data_read_stage <= 2'd0;
      pilot_read_stage <= 2'd0;
    end else begin
      data_read_stage <= {data_read_stage[0], data_read};
      pilot_read_stage <= {pilot_read_stage[0], pilot_read};
    end
  end

  always @(posedge clk) begin
    data_read_odd <= {data_read_odd[0], data_word[0]};
  end

  // Buffer b is macros 2b and 2b+1, each with its own address.
  wire [1:0] data_pair = data_read ? {data_word[0], ~data_word[0]} : 2'b00;
  wire [1:0] pilot_pair = {pilot_read, pilot_read};
  wire       data_in_buffer1 = data_read & read_select;
  wire       data_in_buffer0 = data_read & ~read_select;

  assign buffer_enable = (read_select ? {data_pair, 2'b00} : {2'b00, data_pair})
                       | (pilot_buffer ? {pilot_pair, 2'b00} : {2'b00, pilot_pair});
  assign buffer_address = {data_in_buffer1 ? data_word[8:1] : pilot_read_address,
                           data_in_buffer0 ? data_word[8:1] : pilot_read_address};

  wire [255:0] data_buffer_words = read_select ? buffer_read_data[511:256] : buffer_read_data[255:0];
  wire [127:0] data_read_word = data_read_odd[1] ? data_buffer_words[255:128] : data_buffer_words[127:0];
  wire [127:0] data_sample_head;
  wire         data_sample_empty;
  wire         data_sample_pop;

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(128), .DEPTH(3), .COUNT_WIDTH(3)) data_samples (
    .clk       (clk),
    .reset     (reset | start),
    .push      (data_read_stage[1]),
    .push_data (data_read_word),
    .pop       (data_sample_pop),
    .head      (data_sample_head),
    .second    (),
    .empty     (data_sample_empty),
    .count     (data_sample_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Pilot pass entries
  // Map entries are stored without their unused bits [31:29].
  wire [57:0] pilot_entry_head;
  wire        pilot_entry_empty;
  wire        pilot_entry_pop;

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(58), .DEPTH(3), .COUNT_WIDTH(3)) pilot_entries (
    .clk       (clk),
    .reset     (reset | pilot_start),
    .push      (map_rsp_valid & ~map_response_data),
    .push_data ({map_rsp_data[60:32], map_rsp_data[28:0]}),
    .pop       (pilot_entry_pop),
    .head      (pilot_entry_head),
    .second    (),
    .empty     (pilot_entry_empty),
    .count     (pilot_entry_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  reg         pilot_current_valid;
  reg  [28:0] pilot_current_entry;
  reg  [7:0]  pilot_current_minislot;
  reg  [8:0]  pilot_next;
  reg         pilot_previous_live;
  reg  [8:0]  pilot_previous_user;

  wire [28:0] pilot_next_entry = pilot_next[0] ? pilot_entry_head[57:29] : pilot_entry_head[28:0];
  wire        pilot_at_end = (pilot_current_minislot == pilot_last_minislot);
  wire        pilot_next_ready = pilot_at_end | ~pilot_entry_empty;
  wire        pilot_excluded = (pilot_current_entry[12:9] == 4'd0);
  wire        pilot_next_excluded = (pilot_next_entry[12:9] == 4'd0);
  wire        pilot_is_first = (pilot_current_minislot == 8'd0) | ~pilot_previous_live
                             | (pilot_previous_user != pilot_current_entry[8:0]);
  wire        pilot_is_last = pilot_at_end | pilot_next_excluded | (pilot_next_entry[8:0] != pilot_current_entry[8:0]);

  // Pilot pass resources
  // A slot in the minislot queue is held from the buffer read until the minislot leaves.
  wire [2:0]  pilot_sample_count;
  wire [1:0]  pilot_reads_inflight = {1'b0, pilot_read_stage[0]} + {1'b0, pilot_read_stage[1]};
  wire        pilot_sample_room = (pilot_sample_count + {1'b0, pilot_reads_inflight}) < 3'd4;
  wire        pilot_resources = ~(data_read & (pilot_buffer == read_select)) & pilot_sample_room;

  wire pilot_decide = pilot_running & pilot_current_valid & pilot_next_ready;
  wire pilot_send = pilot_decide & ~pilot_excluded & pilot_resources;
  wire pilot_advance = pilot_decide & (pilot_excluded | pilot_resources);
  wire pilot_load = pilot_running & ~pilot_current_valid & ~pilot_done & ~pilot_entry_empty;
  wire pilot_take_next = pilot_load | (pilot_advance & ~pilot_at_end);

  assign pilot_read = pilot_send;
  assign pilot_read_address = pilot_current_minislot;
  assign pilot_entry_pop = pilot_take_next & (pilot_next[0] | (pilot_next[7:0] == pilot_last_minislot));

  always @(posedge clk) begin
    if (reset | pilot_start) begin
      pilot_current_valid <= 1'b0;
      pilot_done <= 1'b0;
      pilot_next <= 9'd0;
      pilot_previous_live <= 1'b0;
    end else begin
      if (pilot_take_next) begin
        pilot_current_valid <= 1'b1;
        pilot_next <= pilot_next + 9'd1;
      end else if (pilot_advance) begin
        pilot_current_valid <= 1'b0;
        pilot_done <= 1'b1;
      end
      if (pilot_advance) begin
        pilot_previous_live <= ~pilot_excluded;
      end
    end
  end

  always @(posedge clk) begin
    if (pilot_take_next) begin
      pilot_current_entry <= pilot_next_entry;
      pilot_current_minislot <= pilot_next[7:0];
    end
    if (pilot_advance) begin
      pilot_previous_user <= pilot_current_entry[8:0];
    end
  end

  // Pilot pass tap words, read in order ahead of need
  reg  [6:0]  pilot_tap_read;
  reg  [1:0]  pilot_tap_outstanding;
  wire [1:0]  pilot_tap_count;
  wire        pilot_tap_taken = pilot_tap_req_valid & pilot_tap_req_ready;

  assign pilot_tap_req_valid = pilot_running & ~pilot_finished & (pilot_tap_read <= {1'b0, pilot_last_tap_word})
                             & (({1'b0, pilot_tap_count} + {1'b0, pilot_tap_outstanding}) < 3'd2);
  assign pilot_tap_req_address = {pilot_channel[1:0], pilot_channel[3:2], pilot_tap_read[5:0]};

  always @(posedge clk) begin
    if (reset | pilot_start) begin
      pilot_tap_read <= 7'd0;
      pilot_tap_outstanding <= 2'd0;
    end else begin
      if (pilot_tap_taken) begin
        pilot_tap_read <= pilot_tap_read + 7'd1;
      end
      pilot_tap_outstanding <= pilot_tap_outstanding + {1'b0, pilot_tap_taken} - {1'b0, pilot_tap_rsp_valid};
    end
  end

  reg  [5:0]   pilot_tap_response_word;
  wire [133:0] pilot_tap_head;
  wire [133:0] pilot_tap_second;
  wire         pilot_tap_empty;
  wire         pilot_tap_pop;

  always @(posedge clk) begin
    if (reset | pilot_start) begin
      pilot_tap_response_word <= 6'd0;
    end else if (pilot_tap_rsp_valid) begin
      pilot_tap_response_word <= pilot_tap_response_word + 6'd1;
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(134), .DEPTH(2), .COUNT_WIDTH(2), .SECOND(1)) pilot_taps (
    .clk       (clk),
    .reset     (reset | pilot_start),
    .push      (pilot_tap_rsp_valid),
    .push_data ({pilot_tap_response_word, pilot_tap_rsp_data}),
    .pop       (pilot_tap_pop),
    .head      (pilot_tap_head),
    .second    (pilot_tap_second),
    .empty     (pilot_tap_empty),
    .count     (pilot_tap_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Pilot buffer reads in flight, then the two pilots picked out
  // The correlator reads only the user and the kinds of the entry.
  reg  [34:0] pilot_ticket [0:1];
  wire [34:0] pilot_ticket_next = {pilot_is_first, pilot_is_last, pilot_current_minislot,
                                   pilot_current_entry[28:13], pilot_current_entry[8:0]};
  wire [31:0] pilot_arrival_entry = {3'd0, pilot_ticket[1][24:9], 4'd0, pilot_ticket[1][8:0]};

  always @(posedge clk) begin
    pilot_ticket[0] <= pilot_ticket_next;
    pilot_ticket[1] <= pilot_ticket[0];
  end

  wire [255:0] pilot_read_words = pilot_buffer ? buffer_read_data[511:256] : buffer_read_data[255:0];
  // The found flags are applied at the output, where the positions are decoded again.
  // verilator lint_off UNUSEDSIGNAL
  wire [7:0]   pilot_arrival_positions = pilot_positions(pilot_arrival_entry);
  // verilator lint_on UNUSEDSIGNAL
  wire [31:0]  pilot_arrival_first = pilot_read_words[32*pilot_arrival_positions[2:0] +: 32];
  wire [31:0]  pilot_arrival_second = pilot_read_words[32*pilot_arrival_positions[6:4] +: 32];

  wire [98:0]  pilot_head;
  wire         pilot_head_empty;
  wire         pilot_pop = pilot_valid & pilot_ready;

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(99), .DEPTH(4), .COUNT_WIDTH(3)) pilot_minislots (
    .clk       (clk),
    .reset     (reset | pilot_start),
    .push      (pilot_read_stage[1]),
    .push_data ({pilot_arrival_second, pilot_arrival_first, pilot_ticket[1]}),
    .pop       (pilot_pop),
    .head      (pilot_head),
    .second    (),
    .empty     (pilot_head_empty),
    .count     (pilot_sample_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Pilot stream
  // The head of the tap queue is the word in use and the entry behind it the
  // next one, so a minislot leaving moves only the read pointer. Words that no
  // live minislot uses are dropped on the way.
  wire [7:0]  head_minislot = pilot_head[32:25];
  wire [31:0] head_entry = {3'd0, pilot_head[24:9], 4'd0, pilot_head[8:0]};
  wire [5:0]  head_word = head_minislot[7:2];

  wire tap_in_head = ~pilot_tap_empty & (pilot_tap_head[133:128] == head_word);
  wire tap_in_second = (pilot_tap_count > 2'd1) & (pilot_tap_second[133:128] == head_word);
  wire tap_stale = ~pilot_head_empty & ~pilot_tap_empty & ~tap_in_head & ~tap_in_second;
  wire [127:0] head_tap_word = tap_in_head ? pilot_tap_head[127:0] : pilot_tap_second[127:0];

  assign pilot_valid = ~pilot_head_empty & (tap_in_head | tap_in_second);
  assign pilot_tap_pop = tap_stale | (pilot_pop & ~tap_in_head);

  // Only the two pilots that the correlator uses are carried.
  assign pilot_first_sample = pilot_head[66:35];
  assign pilot_second_sample = pilot_head[98:67];
  assign pilot_entry = head_entry;
  assign pilot_tap = head_tap_word[32*head_minislot[1:0] +: 32];
  assign pilot_minislot = head_minislot;
  assign pilot_first = pilot_head[34];
  assign pilot_last = pilot_head[33];
  assign pilot_polarity = channel_polarity;

  // Nothing of the pass is left in our queues or in flight
  assign pilot_finished = pilot_done & ~|pilot_read_stage & pilot_head_empty;
  assign pilot_drained = pilot_finished
                       & (pilot_tap_outstanding == 2'd0) & (pilot_map_inflight == 3'd0);

  // Data pass entries and seeds
  wire [57:0] data_entry_head;
  wire        data_entry_empty;
  wire        data_entry_pop;

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(58), .DEPTH(2), .COUNT_WIDTH(2)) data_entries (
    .clk       (clk),
    .reset     (reset | start),
    .push      (map_rsp_valid & map_response_data),
    .push_data ({map_rsp_data[60:32], map_rsp_data[28:0]}),
    .pop       (data_entry_pop),
    .head      (data_entry_head),
    .second    (),
    .empty     (data_entry_empty),
    .count     (data_entry_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  reg  [8:0]  scan_minislot;
  reg         scan_previous_live;
  reg  [8:0]  scan_previous_user;

  wire [28:0] scan_entry = scan_minislot[0] ? data_entry_head[57:29] : data_entry_head[28:0];
  wire        scan_live = (scan_entry[12:9] != 4'd0);
  wire        scan_run_start = scan_live & ((scan_minislot == 9'd0) | ~scan_previous_live | (scan_previous_user != scan_entry[8:0]));
  wire [1:0]  descriptor_count;
  wire        scan_pending = active & ~data_entry_empty & (scan_minislot <= {1'b0, last_minislot});
  wire        scan_room = (descriptor_count < 2'd2);
  wire        scan_take = scan_pending & scan_room & (~scan_run_start | seed_valid);

  assign seed_ready = scan_take & scan_run_start;
  assign data_entry_pop = scan_take & (scan_minislot[0] | (scan_minislot[7:0] == last_minislot));

  always @(posedge clk) begin
    if (reset | start) begin
      scan_minislot <= 9'd0;
      scan_previous_live <= 1'b0;
    end else if (scan_take) begin
      scan_minislot <= scan_minislot + 9'd1;
      scan_previous_live <= scan_live;
    end
  end

  always @(posedge clk) begin
    if (scan_take) begin
      scan_previous_user <= scan_entry[8:0];
    end
  end

  wire [69:0] descriptor_head;
  wire        descriptor_empty;
  wire        descriptor_pop;

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(70), .DEPTH(2), .COUNT_WIDTH(2)) descriptors (
    .clk       (clk),
    .reset     (reset | start),
    .push      (scan_take),
    .push_data ({scan_run_start, seed_delay, seed_phase, scan_minislot[7:0], scan_entry}),
    .pop       (descriptor_pop),
    .head      (descriptor_head),
    .second    (),
    .empty     (descriptor_empty),
    .count     (descriptor_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Lane seeds for the descriptor at the head, ready three cycles after it arrives
  wire        head_run_start = descriptor_head[69];
  wire [7:0]  head_data_minislot = descriptor_head[36:29];

  reg  [2:0]  seed_stage;
  reg  [15:0] seed_phase_q;
  reg  [15:0] seed_delay_q;
  reg  [7:0]  seed_minislot_q;
  reg  [15:0] product_phase_q;
  reg  [15:0] product_delay_q;
  reg  [18:0] delay_product_low;
  reg  [14:0] delay_product_high;
  reg  [21:0] next_seed_even;
  reg  [21:0] next_seed_odd;
  reg  [21:0] next_step;

  // Only bits [18:0] of the product survive the shift by three and the wrap at
  // 2^22, and those come out right from the sign-extended delay. The product is
  // taken in two halves of the minislot number, which the seed sums then add.
  wire [18:0] delay_times_low = {{3{seed_delay_q[15]}}, seed_delay_q} * {15'd0, seed_minislot_q[3:0]};
  wire [14:0] delay_times_high = seed_delay_q[14:0] * {11'd0, seed_minislot_q[7:4]};
  wire [21:0] delay_extended = {{6{product_delay_q[15]}}, product_delay_q};
  wire [21:0] seed_even = {product_phase_q, 6'd0} + {delay_product_low, 3'd0} + {delay_product_high, 7'd0};
  wire [21:0] seed_odd = {product_phase_q, 6'd0} + {delay_product_low, 3'd0} + {delay_product_high, 7'd0}
                       + delay_extended;

  always @(posedge clk) begin
    if (reset | start | descriptor_pop) begin
      seed_stage <= 3'd0;
    end else begin
      seed_stage <= {seed_stage[1:0], ~descriptor_empty};
    end
  end

  always @(posedge clk) begin
    seed_phase_q <= descriptor_head[52:37];
    seed_delay_q <= descriptor_head[68:53];
    seed_minislot_q <= head_data_minislot;
    product_phase_q <= seed_phase_q;
    product_delay_q <= seed_delay_q;
    delay_product_low <= delay_times_low;
    delay_product_high <= delay_times_high;
    next_seed_even <= seed_even;
    next_seed_odd <= seed_odd;
    next_step <= {delay_extended[20:0], 1'b0};
  end

  // Data pass feed
  reg         feed_valid;
  reg  [28:0] feed_entry;
  reg  [7:0]  feed_minislot;
  reg         feed_run_start;
  reg  [1:0]  feed_beat;
  reg  [21:0] feed_seed_even;
  reg  [21:0] feed_seed_odd;
  reg  [21:0] feed_step;

  wire [127:0] data_tap_head;
  wire         data_tap_empty;
  wire         data_tap_pop;

  wire feed_ready = feed_valid & ~data_sample_empty & ~data_tap_empty;
  wire feed_advance = feed_ready & ~stall;
  wire feed_end = (feed_beat == 2'd3);
  wire feed_last_minislot = (feed_minislot == last_minislot);
  wire head_loadable = ~descriptor_empty & (~head_run_start | seed_stage[2]);
  wire feed_load = active & ~data_done & head_loadable & (~feed_valid | (feed_advance & feed_end));

  assign descriptor_pop = feed_load;
  assign data_sample_pop = feed_advance & feed_beat[0];
  assign data_tap_pop = feed_advance & feed_end & ((feed_minislot[1:0] == 2'd3) | feed_last_minislot);

  always @(posedge clk) begin
    if (reset | start) begin
      feed_valid <= 1'b0;
      feed_beat <= 2'd0;
      data_done <= 1'b0;
    end else begin
      if (feed_load) begin
        feed_valid <= 1'b1;
      end else if (feed_advance & feed_end) begin
        feed_valid <= 1'b0;
      end
      if (feed_advance) begin
        feed_beat <= feed_beat + 2'd1;
      end
      if (feed_advance & feed_end & feed_last_minislot) begin
        data_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (feed_load) begin
      feed_entry <= descriptor_head[28:0];
      feed_minislot <= head_data_minislot;
      feed_run_start <= head_run_start;
      if (head_run_start) begin
        feed_seed_even <= next_seed_even;
        feed_seed_odd <= next_seed_odd;
        feed_step <= next_step;
      end
    end
  end

  // Data pass tap words
  reg  [6:0]  data_tap_word;
  reg  [1:0]  data_tap_outstanding;
  wire [1:0]  data_tap_count;
  wire        data_tap_taken = data_tap_req_valid & data_tap_req_ready;

  assign data_tap_req_valid = active & (data_tap_word <= {1'b0, last_tap_word})
                            & (({1'b0, data_tap_count} + {1'b0, data_tap_outstanding}) < 3'd2);
  assign data_tap_req_address = {channel[1:0], channel[3:2], data_tap_word[5:0]};

  always @(posedge clk) begin
    if (reset | start) begin
      data_tap_word <= 7'd0;
      data_tap_outstanding <= 2'd0;
    end else begin
      if (data_tap_taken) begin
        data_tap_word <= data_tap_word + 7'd1;
      end
      data_tap_outstanding <= data_tap_outstanding + {1'b0, data_tap_taken} - {1'b0, data_tap_rsp_valid};
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  upt_credit_queue #(.WIDTH(128), .DEPTH(2), .COUNT_WIDTH(2)) data_taps (
    .clk       (clk),
    .reset     (reset | start),
    .push      (data_tap_rsp_valid),
    .push_data (data_tap_rsp_data),
    .pop       (data_tap_pop),
    .head      (data_tap_head),
    .second    (),
    .empty     (data_tap_empty),
    .count     (data_tap_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Lane inputs
  wire [63:0] feed_pair = feed_beat[0] ? data_sample_head[127:64] : data_sample_head[63:0];
  wire        feed_excluded = (feed_entry[12:9] == 4'd0);

  // An excluded minislot is marked as a run start too, so the lanes see a
  // fresh start after any gap and no fine-loop state crosses it.
  assign lane_valid = feed_ready;
  assign lane_run_start = (feed_beat == 2'd0) & (feed_run_start | feed_excluded);
  assign lane_seed_even = feed_seed_even;
  assign lane_seed_odd = feed_seed_odd;
  assign lane_step = feed_step;
  assign lane_sample_even = feed_pair[31:0];
  assign lane_sample_odd = feed_pair[63:32];
  assign lane_tap = data_tap_head[32*feed_minislot[1:0] +: 32];
  assign lane_kind_even = feed_entry[13 + 4*feed_beat +: 2];
  assign lane_kind_odd = feed_entry[15 + 4*feed_beat +: 2];
  assign lane_order = feed_entry[12:9];
  assign lane_user = feed_entry[8:0];
  assign lane_last = feed_end & feed_last_minislot;
  assign lane_minislot = feed_minislot;
  assign lane_minislot_end = feed_end;

endmodule
