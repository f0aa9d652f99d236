// Row-store bank, one 64 x 256 single-port macro behind a clock gate of its own.
// The macro's clock runs only in a cycle in which it is enabled, so a cycle without an
// access costs it no clock-pin energy, and its read data stay as the last read left them
// until the next access.
module dre_sram_row (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  dre_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
