// Datapath from issue to result: row store, window alignment, correlator, argmin and
// subpixel fit, with the weak-match marks beside the results. The depth is fixed at nine
// cycles from issue to the registered result, and the stall freezes every stage, so a beat's
// results appear nine unstalled cycles after it.
module dre_pipeline #(
  parameter int BAND  = 16,
  parameter int TAG_W = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              scan_en,

  input  logic              issue_valid,
  input  logic [7:0]        issue_word,
  input  logic [7:0]        issue_base,
  input  logic [255:0]      issue_left,
  input  logic [255:0]      issue_right,
  input  logic [TAG_W-1:0]  issue_tag,
  input  logic [5:0]        header_limit,

  output logic              res_valid,
  output logic [95:0]       res_data,
  output logic [7:0]        res_mark,
  output logic [TAG_W-1:0]  res_tag
);

  // Row store
  logic                    span_valid;
  logic [32*(BAND+10)-1:0] span_data;
  logic [255:0]            span_left;
  logic [7:0]              span_base;
  logic [TAG_W-1:0]        span_tag;

  dre_row_store #(
    .BAND (BAND),
    .TAG_W(TAG_W)
  ) u_row_store (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .scan_en    (scan_en),
    .issue_valid(issue_valid),
    .issue_word (issue_word),
    .issue_base (issue_base),
    .issue_left (issue_left),
    .issue_right(issue_right),
    .issue_tag  (issue_tag),
    .span_valid (span_valid),
    .span_data  (span_data),
    .span_left  (span_left),
    .span_base  (span_base),
    .span_tag   (span_tag)
  );

  // Window alignment
  logic                    window_valid;
  logic [32*(BAND+7)-1:0]  window_data;
  logic [255:0]            window_left;
  logic [7:0]              window_base;
  logic [TAG_W-1:0]        window_tag;

  dre_window_align #(
    .BAND (BAND),
    .TAG_W(TAG_W)
  ) u_window_align (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .scan_en     (scan_en),
    .span_valid  (span_valid),
    .span_data   (span_data),
    .span_left   (span_left),
    .span_base   (span_base),
    .span_tag    (span_tag),
    .window_valid(window_valid),
    .window_data (window_data),
    .window_left (window_left),
    .window_base (window_base),
    .window_tag  (window_tag)
  );

  // Correlator
  logic                    cost_valid;
  logic [6*8*BAND-1:0]     cost_data;
  logic [7:0]              cost_base;
  logic [TAG_W-1:0]        cost_tag;

  dre_correlator #(
    .BAND (BAND),
    .TAG_W(TAG_W)
  ) u_correlator (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .scan_en     (scan_en),
    .window_valid(window_valid),
    .window_data (window_data),
    .window_left (window_left),
    .window_base (window_base),
    .window_tag  (window_tag),
    .cost_valid  (cost_valid),
    .cost_data   (cost_data),
    .cost_base   (cost_base),
    .cost_tag    (cost_tag)
  );

  // Argmin
  logic                    best_valid;
  logic [4*8-1:0]          best_index;
  logic [6*8-1:0]          best_cost;
  logic [6*8-1:0]          best_below;
  logic [6*8-1:0]          best_above;
  logic [7:0]              best_base;
  logic [TAG_W-1:0]        best_tag;

  dre_argmin #(
    .BAND (BAND),
    .TAG_W(TAG_W)
  ) u_argmin (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .scan_en    (scan_en),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .cost_base  (cost_base),
    .cost_tag   (cost_tag),
    .best_valid (best_valid),
    .best_index (best_index),
    .best_cost  (best_cost),
    .best_below(best_below),
    .best_above (best_above),
    .best_base  (best_base),
    .best_tag   (best_tag)
  );

  // Subpixel fit
  dre_subpixel #(
    .BAND (BAND),
    .TAG_W(TAG_W)
  ) u_subpixel (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .scan_en    (scan_en),
    .best_valid (best_valid),
    .best_index (best_index),
    .best_cost  (best_cost),
    .best_below(best_below),
    .best_above (best_above),
    .best_base  (best_base),
    .best_tag   (best_tag),
    .best_first (best_tag[0]),
    .header_limit(header_limit),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_mark   (res_mark),
    .res_tag    (res_tag)
  );

endmodule
