// 256x64 single-port SRAM with registers on its control pins and, when
// READ_REGISTER is set, on its read data
module upt_sram_256x64 #(
  parameter READ_REGISTER = 1
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [63:0]  write_data,
  output wire [63:0]  read_data
);

  reg          chip_enable_q;
  reg          write_enable_q;
  reg  [7:0]   address_q;
  wire [63:0]  macro_read_data;

  // Pin registers
  always @(posedge clk) begin
    if (reset) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= enable;
      write_enable_q <= enable & write;
    end
  end

  always @(posedge clk) begin
    address_q <= address;
  end

  // The caller registers the write data on the same edge as the control pins,
  // once for every macro of its group.
  fakeram_256x64 macro (
    .clk    (clk),
    .ce_in  (chip_enable_q),
    .we_in  (write_enable_q),
    .addr_in(address_q),
    .wd_in  (write_data),
    .rd_out (macro_read_data)
  );

  // Read data
  // Without READ_REGISTER the caller selects among its macros first and
  // registers only the chosen word.
  generate
    if (READ_REGISTER) begin : read_register
      reg [63:0] read_data_q;

      always @(posedge clk) begin
        read_data_q <= macro_read_data;
      end

      assign read_data = read_data_q;
    end else begin : read_direct
      assign read_data = macro_read_data;
    end
  endgenerate

endmodule
