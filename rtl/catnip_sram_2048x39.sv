module catnip_sram_2048x39 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic        enable_in;
  logic        write_in;
  logic [10:0] address_in;
  logic [38:0] data_in;
  logic        enable_pin;
  logic        write_pin;
  logic [10:0] address_pin;
  logic [38:0] data_pin;
  logic        read_pin;
  logic [38:0] macro_data;

  // input registers, then registers at the macro pins
  always_ff @(posedge clk) begin
    enable_in <= chip_enable;
    write_in <= write_enable;
    address_in <= address;
    data_in <= write_data;
    enable_pin <= enable_in;
    write_pin <= write_in;
    address_pin <= address_in;
    data_pin <= data_in;
  end

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(enable_pin),
    .we_in(write_pin),
    .addr_in(address_pin),
    .wd_in(data_pin),
    .rd_out(macro_data)
  );

  // output register, loaded only one cycle after a read because rd_out is undefined otherwise
  always_ff @(posedge clk) begin
    read_pin <= enable_pin && !write_pin;
  end

  always_ff @(posedge clk) begin
    if (read_pin) begin
      read_data <= macro_data;
    end
  end

endmodule
