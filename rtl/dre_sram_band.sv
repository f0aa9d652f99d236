// Prior band macro, 2048 words of three 12-bit entries, behind a clock gate of its own.
// The macro's clock runs only in a cycle in which it is enabled.
module dre_sram_band (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);

  logic macro_clk;

  dre_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  // The macro's top three bits are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({3'b000, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[35:0];

endmodule
