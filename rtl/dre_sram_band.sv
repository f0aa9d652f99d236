// Prior band macro, 2048 words of three 12-bit entries
module dre_sram_band (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);

  // The macro's top three bits are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({3'b000, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[35:0];

endmodule
