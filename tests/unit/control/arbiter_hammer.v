// Random masked writes and reads from every client on a few shared words
module arbiter_hammer #(
  parameter CLIENTS = 3,
  parameter WIDTH = 128,
  parameter ADDRESS_WIDTH = 10,
  parameter MACROS = 4,
  parameter SEED = 1
) (
  input  wire clk,
  input  wire reset,
  input  wire run,
  output reg  [31:0] checked,
  output reg  [31:0] errors,
  output reg  [31:0] writes
);

  localparam PARTS = WIDTH / 32;
  localparam WORDS = 3;

  reg  [CLIENTS-1:0]               req_valid;
  wire [CLIENTS-1:0]               req_ready;
  reg  [CLIENTS-1:0]               req_write;
  reg  [CLIENTS*ADDRESS_WIDTH-1:0] req_address;
  reg  [CLIENTS*PARTS-1:0]         req_mask;
  reg  [CLIENTS*WIDTH-1:0]         req_data;
  wire [CLIENTS-1:0]               rsp_valid;
  wire [WIDTH-1:0]                 rsp_data;
  wire [MACROS-1:0]                mem_enable;
  wire                             mem_write;
  wire [7:0]                       mem_address;
  wire [WIDTH-1:0]                 mem_write_data;
  wire [MACROS*WIDTH-1:0]          mem_read_data;

  upt_memory_arbiter #(
    .CLIENTS(CLIENTS),
    .WIDTH(WIDTH),
    .ADDRESS_WIDTH(ADDRESS_WIDTH),
    .MACROS(MACROS)
  ) dut (
    .clk(clk),
    .reset(reset),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_address(req_address),
    .req_mask(req_mask),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_read_data(mem_read_data)
  );

  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : macros
      if (WIDTH == 128) begin : wide
        upt_sram_256x128 #(.READ_REGISTER(MACROS == 1)) sram (
          .clk(clk),
          .reset(reset),
          .enable(mem_enable[m]),
          .write(mem_write),
          .address(mem_address),
          .write_data(mem_write_data),
          .read_data(mem_read_data[m*WIDTH +: WIDTH])
        );
      end else begin : narrow
        upt_sram_256x64 #(.READ_REGISTER(MACROS == 1)) sram (
          .clk(clk),
          .reset(reset),
          .enable(mem_enable[m]),
          .write(mem_write),
          .address(mem_address),
          .write_data(mem_write_data),
          .read_data(mem_read_data[m*WIDTH +: WIDTH])
        );
      end
    end
  endgenerate

  // Shadow words, updated in take order
  reg [ADDRESS_WIDTH-1:0] word_address [0:WORDS-1];
  reg [WIDTH-1:0]         shadow [0:WORDS-1];
  reg [WIDTH-1:0]         expected [0:CLIENTS-1][0:63];
  reg [5:0]               expected_head [0:CLIENTS-1];
  reg [5:0]               expected_tail [0:CLIENTS-1];
  reg [WORDS-1:0]         initialized;
  integer c;
  integer w;
  integer p;
  integer seed;
  reg [WIDTH-1:0] word;
  reg [31:0] draw;

  initial begin
    seed = SEED;
    word_address[0] = 10'h155 & {ADDRESS_WIDTH{1'b1}};
    word_address[1] = 10'h156 & {ADDRESS_WIDTH{1'b1}};
    word_address[2] = (10'h055 ^ (MACROS > 1 ? 10'h200 : 10'h001)) & {ADDRESS_WIDTH{1'b1}};
  end

  function [ADDRESS_WIDTH-1:0] pick_address;
    input [31:0] value;
    begin
      pick_address = word_address[value % WORDS];
    end
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      req_valid <= {CLIENTS{1'b0}};
      initialized <= {WORDS{1'b0}};
      checked <= 0;
      errors <= 0;
      writes <= 0;
      for (c = 0; c < CLIENTS; c = c + 1) begin
        expected_head[c] = 0;
        expected_tail[c] = 0;
      end
    end else begin
      // Check responses
      for (c = 0; c < CLIENTS; c = c + 1) begin
        if (rsp_valid[c]) begin
          if (expected_head[c] == expected_tail[c]) begin
            errors <= errors + 1;
            $display("arbiter W%0d client %0d: response with no read pending", WIDTH, c);
          end else begin
            if (rsp_data !== expected[c][expected_head[c]]) begin
              errors <= errors + 1;
              $display("arbiter W%0d client %0d: read %h expected %h", WIDTH, c, rsp_data, expected[c][expected_head[c]]);
            end
            checked <= checked + 1;
            expected_head[c] = expected_head[c] + 1;
          end
        end
      end

      // Apply takes in priority order, which is the take order within a cycle
      for (c = 0; c < CLIENTS; c = c + 1) begin
        if (req_valid[c] & req_ready[c]) begin
          for (w = 0; w < WORDS; w = w + 1) begin
            if (word_address[w] == req_address[c*ADDRESS_WIDTH +: ADDRESS_WIDTH]) begin
              if (req_write[c]) begin
                for (p = 0; p < PARTS; p = p + 1) begin
                  if (req_mask[c*PARTS + p]) begin
                    shadow[w][32*p +: 32] = req_data[c*WIDTH + 32*p +: 32];
                  end
                end
                initialized[w] <= 1'b1;
                writes <= writes + 1;
              end else begin
                expected[c][expected_tail[c]] = shadow[w];
                expected_tail[c] = expected_tail[c] + 1;
              end
            end
          end
        end
      end

      // New requests
      for (c = 0; c < CLIENTS; c = c + 1) begin
        if (~req_valid[c] | req_ready[c]) begin
          draw = $random(seed);
          req_valid[c] <= run & (draw[2:0] != 3'd0);
          draw = $random(seed);
          w = draw[15:0] % WORDS;
          req_address[c*ADDRESS_WIDTH +: ADDRESS_WIDTH] <= word_address[w];
          if (~initialized[w]) begin
            req_write[c] <= 1'b1;
            req_mask[c*PARTS +: PARTS] <= {PARTS{1'b1}};
          end else begin
            req_write[c] <= draw[16] | draw[17];
            req_mask[c*PARTS +: PARTS] <= draw[31:24] % (1 << PARTS);
          end
          for (p = 0; p < PARTS; p = p + 1) begin
            draw = $random(seed);
            word[32*p +: 32] = draw;
          end
          req_data[c*WIDTH +: WIDTH] <= word;
        end
      end
    end
  end

endmodule
