// Seed store: one two-port 128 x 64 register file on the core clock. Each port's clock
// has a clock gate of its own and runs only in a cycle in which that port is enabled.
module dre_sram_seed (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  dre_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_enable),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  dre_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
