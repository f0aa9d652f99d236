// Correlator: 8 x BAND Hamming units. Pixel i at band index j compares its left descriptor
// with window descriptor i + BAND-1 - j, the right descriptor at x - (b + j). The costs leave
// as sums of the registered half counts, so the argmin starts in the same cycle.
module dre_correlator #(
  parameter int BAND  = 16,
  parameter int TAG_W = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        stall,
  input  logic                        scan_en,

  input  logic                        window_valid,
  input  logic [32*(BAND+7)-1:0]      window_data,
  input  logic [255:0]                window_left,
  input  logic [7:0]                  window_base,
  input  logic [TAG_W-1:0]            window_tag,

  output logic                        cost_valid,
  output logic [6*8*BAND-1:0]         cost_data,
  output logic [7:0]                  cost_base,
  output logic [TAG_W-1:0]            cost_tag
);

  logic       enable;
  logic [7:0] pixel_clk;

  assign enable = window_valid && !stall;

  // Comparator array, one clock gate per pixel column
  for (genvar i = 0; i < 8; i++) begin : g_pixel
    dre_clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .scan_en  (scan_en),
      .gated_clk(pixel_clk[i])
    );

    for (genvar j = 0; j < BAND; j++) begin : g_band
      dre_hamming u_hamming (
        .clk  (pixel_clk[i]),
        .left (window_left[32*i +: 32]),
        .right(window_data[32*(i+BAND-1-j) +: 32]),
        .cost (cost_data[6*(BAND*i+j) +: 6])
      );
    end
  end

  // Beat information
  always_ff @(posedge pixel_clk[0]) begin
    cost_base <= window_base;
    cost_tag <= window_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cost_valid <= 1'b0;
    else if (!stall)
      cost_valid <= window_valid;
  end

endmodule
