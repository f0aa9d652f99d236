// Reset pin register and its distribution stage
module dre_reset #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              reset_pin,
  output logic [COPIES-1:0] rst
);

  // pin register at the north edge
  (* keep *) logic pin_q;

  always_ff @(posedge clk) begin
    pin_q <= !rst_n;
  end

  // One copy for each region. The copies carry keep so that synthesis does not merge them.
  (* keep *) logic [COPIES-1:0] rst_q;

  always_ff @(posedge clk) begin
    rst_q <= {COPIES{pin_q}};
  end

  assign reset_pin = pin_q;
  assign rst = rst_q;

endmodule
