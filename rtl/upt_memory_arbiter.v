// Fixed-priority arbiter for one shared macro group, with masked writes.
// Every request runs down a four-stage pipeline: the read goes out in the first
// stage, and in the fourth the word is merged with the newest copy and, for a
// write, written back. The newest copy comes from the last two merged writes,
// because exactly those reached the macro after the read was sent. A take is
// refused while the third stage holds a write, so a write-back never meets a read.
// The macros take their write data straight from the first history register.
module upt_memory_arbiter #(
  parameter CLIENTS = 3,
  parameter WIDTH = 128,
  parameter ADDRESS_WIDTH = 8,
  parameter MACROS = 1
) (
  input  wire                             clk,
  input  wire                             reset,

  input  wire [CLIENTS-1:0]               req_valid,
  output wire [CLIENTS-1:0]               req_ready,
  input  wire [CLIENTS-1:0]               req_write,
  input  wire [CLIENTS*ADDRESS_WIDTH-1:0] req_address,
  input  wire [CLIENTS*WIDTH/32-1:0]      req_mask,
  input  wire [CLIENTS*WIDTH-1:0]         req_data,
  output wire [CLIENTS-1:0]               rsp_valid,
  output wire [WIDTH-1:0]                 rsp_data,

  output wire [MACROS-1:0]                mem_enable,
  output wire                             mem_write,
  output wire [7:0]                       mem_address,
  output wire [WIDTH-1:0]                 mem_write_data,
  // One macro: its registered read word. Several: their own outputs, which are
  // selected and registered here.
  input  wire [MACROS*WIDTH-1:0]          mem_read_data
);

  localparam PARTS = WIDTH / 32;

  // Grant
  wire             take_allowed;
  wire [CLIENTS-1:0] grant;
  wire [CLIENTS-1:0] higher_valid;

  assign higher_valid[0] = 1'b0;

  genvar c;
  generate
    for (c = 1; c < CLIENTS; c = c + 1) begin : priority_chain
      assign higher_valid[c] = higher_valid[c-1] | req_valid[c-1];
    end
  endgenerate

  assign grant = req_valid & ~higher_valid;
  assign req_ready = take_allowed ? ~higher_valid : {CLIENTS{1'b0}};

  // Request mux
  reg                     take_write;
  reg [ADDRESS_WIDTH-1:0] take_address;
  reg [PARTS-1:0]         take_mask;
  reg [WIDTH-1:0]         take_data;
  integer i;

  always @(*) begin
    take_write = 1'b0;
    take_address = {ADDRESS_WIDTH{1'b0}};
    take_mask = {PARTS{1'b0}};
    take_data = {WIDTH{1'b0}};
    for (i = 0; i < CLIENTS; i = i + 1) begin
      take_write = take_write | (grant[i] & req_write[i]);
      take_address = take_address | ({ADDRESS_WIDTH{grant[i]}} & req_address[i*ADDRESS_WIDTH +: ADDRESS_WIDTH]);
      take_mask = take_mask | ({PARTS{grant[i]}} & req_mask[i*PARTS +: PARTS]);
      take_data = take_data | ({WIDTH{grant[i]}} & req_data[i*WIDTH +: WIDTH]);
    end
  end

  // Pipeline
  reg                     stage1_valid;
  reg                     stage1_write;
  reg [ADDRESS_WIDTH-1:0] stage1_address;
  reg [PARTS-1:0]         stage1_mask;
  reg [WIDTH-1:0]         stage1_data;
  reg [CLIENTS-1:0]       stage1_client;

  reg                     stage2_valid;
  reg                     stage2_write;
  reg [ADDRESS_WIDTH-1:0] stage2_address;
  reg [PARTS-1:0]         stage2_mask;
  reg [WIDTH-1:0]         stage2_data;
  reg [CLIENTS-1:0]       stage2_client;

  reg                     stage3_valid;
  reg                     stage3_write;
  reg [ADDRESS_WIDTH-1:0] stage3_address;
  reg [PARTS-1:0]         stage3_mask;
  reg [WIDTH-1:0]         stage3_data;
  reg [CLIENTS-1:0]       stage3_client;

  reg                     stage4_valid;
  reg                     stage4_write;
  reg [ADDRESS_WIDTH-1:0] stage4_address;
  reg [PARTS-1:0]         stage4_mask;
  reg [WIDTH-1:0]         stage4_data;
  reg [CLIENTS-1:0]       stage4_client;

  wire any_take = |(req_valid & req_ready);

  assign take_allowed = ~(stage3_valid & stage3_write);

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= any_take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always @(posedge clk) begin
    stage1_write <= take_write;
    stage1_address <= take_address;
    stage1_mask <= take_mask;
    stage1_data <= take_data;
    stage1_client <= grant;

    stage2_write <= stage1_write;
    stage2_address <= stage1_address;
    stage2_mask <= stage1_mask;
    stage2_data <= stage1_data;
    stage2_client <= stage1_client;

    stage3_write <= stage2_write;
    stage3_address <= stage2_address;
    stage3_mask <= stage2_mask;
    stage3_data <= stage2_data;
    stage3_client <= stage2_client;

    stage4_write <= stage3_write;
    stage4_address <= stage3_address;
    stage4_mask <= stage3_mask;
    stage4_data <= stage3_data;
    stage4_client <= stage3_client;
  end

  // Writes that reached the macro after the read was sent
  reg                     history1_valid;
  reg [ADDRESS_WIDTH-1:0] history1_address;
  reg [WIDTH-1:0]         history1_data;
  reg [WIDTH-1:0]         history2_data;
  reg                     forward1;
  reg                     forward2;
  wire [WIDTH-1:0]        merged;
  wire                    stage4_writes = stage4_valid & stage4_write;

  always @(posedge clk) begin
    if (reset) begin
      history1_valid <= 1'b0;
      forward1 <= 1'b0;
      forward2 <= 1'b0;
    end else begin
      history1_valid <= stage4_writes;
      forward1 <= stage4_writes & (stage4_address == stage3_address);
      forward2 <= history1_valid & (history1_address == stage3_address);
    end
  end

  always @(posedge clk) begin
    history1_address <= stage4_address;
    history1_data <= merged;
    history2_data <= history1_data;
  end

  // Merge with the newest copy
  wire [WIDTH-1:0] macro_word;
  wire [WIDTH-1:0] newest;

  generate
    if (MACROS == 1) begin : single_macro
      assign macro_word = mem_read_data;
      assign mem_enable = (stage4_writes | (stage1_valid & ~stage1_write) | (stage1_valid & stage1_write & ~&stage1_mask));
      assign mem_address = stage4_writes ? stage4_address[7:0] : stage1_address[7:0];
    end else begin : macro_group
      // The macro outputs the word while its request is in the third stage.
      wire [ADDRESS_WIDTH-9:0] read_macro = stage3_address[ADDRESS_WIDTH-1:8];
      reg  [WIDTH-1:0]         read_word_q;
      wire [ADDRESS_WIDTH-9:0] access_macro = stage4_writes ? stage4_address[ADDRESS_WIDTH-1:8] : stage1_address[ADDRESS_WIDTH-1:8];
      wire access = stage4_writes | (stage1_valid & ~stage1_write) | (stage1_valid & stage1_write & ~&stage1_mask);
      genvar m;
      for (m = 0; m < MACROS; m = m + 1) begin : decode
        assign mem_enable[m] = access & (access_macro == m);
      end

      always @(posedge clk) begin
        read_word_q <= mem_read_data[read_macro*WIDTH +: WIDTH];
      end

      assign macro_word = read_word_q;
      assign mem_address = stage4_writes ? stage4_address[7:0] : stage1_address[7:0];
    end
  endgenerate

  assign newest = forward1 ? history1_data : (forward2 ? history2_data : macro_word);

  genvar p;
  generate
    for (p = 0; p < PARTS; p = p + 1) begin : merge_parts
      assign merged[32*p +: 32] = stage4_mask[p] ? stage4_data[32*p +: 32] : newest[32*p +: 32];
    end
  endgenerate

  assign mem_write = stage4_writes;
  assign mem_write_data = history1_data;

  // Responses
  assign rsp_valid = (stage4_valid & ~stage4_write) ? stage4_client : {CLIENTS{1'b0}};
  assign rsp_data = newest;

endmodule
