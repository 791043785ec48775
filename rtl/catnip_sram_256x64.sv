module catnip_sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_pin;
  logic        write_pin;
  logic [7:0]  address_pin;
  logic [63:0] data_pin;
  logic [63:0] macro_data;

  // input registers, then registers at the macro pins; the pin stage holds the complement,
  // so that the kit's QN-only flip-flops need no inverter between the stages or at the pins
  catnip_delay #(
    .WIDTH(74),
    .DEPTH(2)
  ) u_input_delay (
    .clk(clk),
    .in_data({chip_enable, write_enable, address, write_data}),
    .out_data({enable_pin, write_pin, address_pin, data_pin})
  );

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable_pin),
    .we_in(write_pin),
    .addr_in(address_pin),
    .wd_in(data_pin),
    .rd_out(macro_data)
  );

  // output register; rd_out is undefined except in the cycle after a read, so read_data is
  // valid only in the cycle after the read returns, when its users take it
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
