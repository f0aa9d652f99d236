// Window alignment: BAND + 7 descriptors taken from the span at the window's offset
module dre_window_align #(
  parameter int BAND  = 16,
  parameter int TAG_W = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        stall,
  input  logic                        scan_en,

  input  logic                        span_valid,
  input  logic [32*(BAND+10)-1:0]     span_data,
  input  logic [255:0]                span_left,
  input  logic [7:0]                  span_base,
  input  logic [TAG_W-1:0]            span_tag,

  output logic                        window_valid,
  output logic [32*(BAND+7)-1:0]      window_data,
  output logic [255:0]                window_left,
  output logic [7:0]                  window_base,
  output logic [TAG_W-1:0]            window_tag
);

  // Descriptor shift, one level per offset bit
  // The window starts at descriptor (1 - b - BAND) mod 8 of its first word, and
  // the span has already dropped the half word that bit 2 selects.
  logic [1:0]             offset;
  logic [32*(BAND+8)-1:0] shift_two;
  logic [32*(BAND+7)-1:0] aligned;

  assign offset = 2'(2'd0 - span_base[1:0] - 2'(BAND - 1));
  assign shift_two = offset[1] ? span_data[32*(BAND+10)-1:64] : span_data[32*(BAND+8)-1:0];
  assign aligned = offset[0] ? shift_two[32*(BAND+8)-1:32] : shift_two[32*(BAND+7)-1:0];

  // Window registers
  logic clk_window;

  dre_clock_gate u_gate_window (
    .clk      (clk),
    .enable   (span_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_window)
  );

  always_ff @(posedge clk_window) begin
    window_data <= aligned;
    window_left <= span_left;
    window_base <= span_base;
    window_tag <= span_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else if (!stall)
      window_valid <= span_valid;
  end

endmodule
