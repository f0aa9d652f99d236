// Scan shift through every chain of a layout netlist, from an unknown start
`timescale 1ns/1ps

module dre_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [511:0] desc_data = '0;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic [95:0] disp_data;
  logic prior_valid = 1'b0;
  logic prior_ready;
  logic [63:0] prior_data = '0;
  logic cmap_valid;
  logic cmap_ready = 1'b0;
  logic [63:0] cmap_data;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dre dut (
    .clk,
    .rst_n,
    .desc_valid,
    .desc_ready,
    .desc_data,
    .disp_valid,
    .disp_ready,
    .disp_data,
    .prior_valid,
    .prior_ready,
    .prior_data,
    .cmap_valid,
    .cmap_ready,
    .cmap_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  int length [CHAINS];
  int inverters [CHAINS];
  logic invert [CHAINS];
  logic pattern [CHAINS][MAX_BITS];
  int pattern_bits = 64;
  int errors [CHAINS];
  int longest = 0;
  int error_total = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    logic [31:0] state;
    int value;

    // chain lengths from the netlist
    for (int i = 0; i < CHAINS; i++) begin
      errors[i] = 0;
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", i);
        $fatal(1);
      end
      length[i] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverters%0d=%%d", i), value));
      inverters[i] = value;
      // Each scan flop has only QN, so it inverts as well.
      invert[i] = 1'((length[i] + inverters[i]) % 2);
      if (length[i] > longest)
        longest = length[i];
    end
    void'($value$plusargs("pattern=%d", pattern_bits));
    if (longest + pattern_bits > MAX_BITS) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d pattern bits", longest, MAX_BITS);
      $fatal(1);
    end

    // pattern, a different xorshift sequence for each chain
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E3779B9 * (i + 1);
      for (int n = 0; n < longest + pattern_bits; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[i][n] = state[0];
      end
    end

    // Bit n enters before edge n+1, so after edge k the output holds bit k - length.
    for (int k = 0; k < longest + pattern_bits; k++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern[i][k];
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int i = 0; i < CHAINS; i++) begin
        if (k + 1 < length[i]) begin
          if (scan_out[i] !== 1'bx && errors[i] < 4) begin
            $display("ERROR chain %0d: scan_out is %b after %0d edges, before the chain's %0d flops are filled",
                     i, scan_out[i], k + 1, length[i]);
            errors[i]++;
          end
        end
        else if (k + 1 < length[i] + pattern_bits) begin
          if (scan_out[i] !== (pattern[i][k + 1 - length[i]] ^ invert[i]) && errors[i] < 4) begin
            $display("ERROR chain %0d: scan_out is %b after %0d edges, expected pattern bit %0d (%b)",
                     i, scan_out[i], k + 1, k + 1 - length[i], pattern[i][k + 1 - length[i]] ^ invert[i]);
            errors[i]++;
          end
        end
      end
      #(PERIOD_NS / 4);
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %s, %0d pattern bits %s", i, length[i], invert[i] ? "inverting" : "not inverting",
               pattern_bits, errors[i] ? "FAILED" : "out in order");
      error_total += errors[i];
    end
    if (error_total > 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
