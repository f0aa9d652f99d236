// Helmond-DRE top: input buffer, sequencer, band-base source, pipeline, median,
// warper and the two output buffers. Scan chains are stitched after synthesis.
module dre #(
  parameter int BAND = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [511:0] desc_data,

  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [95:0]  disp_data,

  input  logic         prior_valid,
  output logic         prior_ready,
  input  logic [63:0]  prior_data,

  output logic         cmap_valid,
  input  logic         cmap_ready,
  output logic [63:0]  cmap_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Tag bits: 0 frame's first beat, 1 level-2 pass 3 (east), 2 level-0 pass 3 (north),
  // 3 first beat of the map, 4 median stored, 6:5 seed-store lane, 13:7 seed-store word.
  localparam int TAG_W = 14;

  // reset and stall copies
  logic       reset_pin;
  logic [3:0] rst;
  logic [3:0] stall;

  dre_reset #(
    .COPIES(4)
  ) u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .reset_pin(reset_pin),
    .rst      (rst)
  );

  // descriptor input
  logic         beat_valid;
  logic [511:0] header;
  logic         issue;
  logic         issue_last;
  logic [1:0]   base_count_next;
  logic         starved_next;
  logic         prior_idle;
  logic         header_take;

  dre_input_buffer u_input (
    .clk            (clk),
    .rst            (rst[0]),
    .reset_pin      (reset_pin),
    .stall          (stall[0]),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .head_valid     (beat_valid),
    .head_data      (header),
    .issue          (issue),
    .issue_last     (issue_last),
    .base_count_next(base_count_next),
    .starved_next   (starved_next),
    .prior_idle     (prior_idle),
    .header_take    (header_take)
  );

  // map tag and cost limit of the frame
  // Bits 5:0 of the limit field are 60 for no limit, above every cost.
  logic [7:0] map_tag_q;
  logic [5:0] limit_q;

  always_ff @(posedge clk) begin
    if (header_take) begin
      map_tag_q <= header[111:104];
      limit_q <= header[125:120];
    end
  end

  // sequencer
  logic             request_valid;
  logic             request_seed;
  logic [6:0]       request_word;
  logic [1:0]       request_lane;
  logic             request_upsample;
  logic             request_check;
  logic [7:0]       request_lag;
  logic [7:0]       request_group;
  logic [TAG_W-1:0] request_tag;
  logic             request_last;
  logic             request_accept;
  logic             base_valid;
  logic [7:0]       base_value;
  logic [7:0]       base_group;
  logic [TAG_W-1:0] base_tag;
  logic             base_last;
  logic [7:0]       issue_word;
  logic [7:0]       issue_base;
  logic [TAG_W-1:0] issue_tag;
  logic             east_full_next;
  logic             north_full_next;

  dre_sequencer #(
    .TAG_W       (TAG_W),
    .STALL_COPIES(4)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst[0]),
    .header_take     (header_take),
    .frame_groups    (header[42:37]),
    .frame_rows      (header[58:50]),
    .request_valid   (request_valid),
    .request_seed    (request_seed),
    .request_word    (request_word),
    .request_lane    (request_lane),
    .request_upsample(request_upsample),
    .request_check   (request_check),
    .request_lag     (request_lag),
    .request_group   (request_group),
    .request_tag     (request_tag),
    .request_last    (request_last),
    .request_accept  (request_accept),
    .beat_valid      (beat_valid),
    .base_valid      (base_valid),
    .base_value      (base_value),
    .base_group      (base_group),
    .base_tag        (base_tag),
    .base_last       (base_last),
    .issue           (issue),
    .issue_last      (issue_last),
    .issue_word      (issue_word),
    .issue_base      (issue_base),
    .issue_tag       (issue_tag),
    .base_count_next (base_count_next),
    .starved_next    (starved_next),
    .east_full_next  (east_full_next),
    .north_full_next (north_full_next),
    .stall           (stall)
  );

  // band-base source and seed store
  logic             seed_valid;
  logic [7:0]       seed_value;
  logic             seed_pop;
  logic             prior_used;
  logic             median_valid;
  logic [11:0]      median_value;
  logic [TAG_W-1:0] median_tag;

  dre_base_source #(
    .BAND (BAND),
    .TAG_W(TAG_W)
  ) u_base (
    .clk             (clk),
    .rst             (rst[2]),
    .stall           (stall[0]),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_seed    (request_seed),
    .request_word    (request_word),
    .request_lane    (request_lane),
    .request_upsample(request_upsample),
    .request_check   (request_check),
    .request_lag     (request_lag),
    .request_group   (request_group),
    .request_tag     (request_tag),
    .request_last    (request_last),
    .request_accept  (request_accept),
    .seed_valid      (seed_valid),
    .seed_value      (seed_value),
    .seed_pop        (seed_pop),
    .median_valid    (median_valid),
    .median_value    (median_value),
    .median_store    (median_tag[4]),
    .median_word     (median_tag[13:7]),
    .median_lane     (median_tag[6:5]),
    .pop             (issue),
    .head_valid      (base_valid),
    .head_base       (base_value),
    .head_group      (base_group),
    .head_tag        (base_tag),
    .head_last       (base_last),
    .count_next      (base_count_next)
  );

  // row store, correlator, argmin and subpixel fitter
  logic             result_valid;
  logic [95:0]      result_data;
  logic [7:0]       result_mark;
  logic [TAG_W-1:0] result_tag;

  dre_pipeline #(
    .BAND (BAND),
    .TAG_W(TAG_W)
  ) u_pipeline (
    .clk        (clk),
    .rst        (rst[1]),
    .stall      (stall[1]),
    .scan_en    (scan_en),
    .issue_valid(issue),
    .issue_word (issue_word),
    .issue_base (issue_base),
    .issue_left (header[255:0]),
    .issue_right(header[511:256]),
    .issue_tag  (issue_tag),
    .header_limit(limit_q),
    .res_valid  (result_valid),
    .res_data   (result_data),
    .res_mark   (result_mark),
    .res_tag    (result_tag)
  );

  // lower median
  dre_median #(
    .TAG_W(TAG_W)
  ) u_median (
    .clk       (clk),
    .rst       (rst[1]),
    .stall     (stall[2]),
    .scan_en   (scan_en),
    .in_valid  (result_valid),
    .in_data   (result_data),
    .in_tag    (result_tag),
    .out_valid (median_valid),
    .out_median(median_value),
    .out_tag   (median_tag)
  );

  // east output
  dre_east_output u_east (
    .clk               (clk),
    .rst               (rst[2]),
    .reset_pin         (reset_pin),
    .stall             (stall[2]),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_mark       (result_mark),
    .result_east       (result_tag[1]),
    .result_frame_first(result_tag[0]),
    .frame_prior_used  (prior_used),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_data         (disp_data),
    .full_next         (east_full_next)
  );

  // coarse-map output
  dre_cmap_output u_cmap (
    .clk             (clk),
    .rst             (rst[2]),
    .reset_pin       (reset_pin),
    .stall           (stall[2]),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_cmap     (result_tag[2]),
    .result_map_first(result_tag[3]),
    .map_tag         (map_tag_q),
    .cmap_valid      (cmap_valid),
    .cmap_ready      (cmap_ready),
    .cmap_data       (cmap_data),
    .full_next       (north_full_next)
  );

  // Prior input and warper. The port's valid is masked in reset as its ready is,
  // so the warper never counts a word that the fabric did not hand over.
  logic prior_ready_warper;

  dre_prior #(
    .BAND(BAND)
  ) u_prior (
    .clk          (clk),
    .rst          (rst[3]),
    .stall        (stall[3]),
    .scan_en      (scan_en),
    .cfg_load     (header_take),
    .cfg_width    (header[42:32]),
    .cfg_height   (header[58:48]),
    .cfg_prior_w  (header[74:64]),
    .cfg_prior_h  (header[90:80]),
    .cfg_prior_en (header[95]),
    .cfg_seed     (header[103:96]),
    .cfg_prior_tag(header[119:112]),
    .cfg_map_tag  (header[111:104]),
    .cfg_axx      (header[151:128]),
    .cfg_axy      (header[183:160]),
    .cfg_ax0      (header[215:192]),
    .cfg_ayx      (header[247:224]),
    .cfg_ayy      (header[279:256]),
    .cfg_ay0      (header[311:288]),
    .cfg_gain     (header[335:320]),
    .cfg_offset   (header[351:336]),
    .idle         (prior_idle),
    .prior_valid  (prior_valid && !reset_pin),
    .prior_ready  (prior_ready_warper),
    .prior_data   (prior_data),
    .seed_valid   (seed_valid),
    .seed_value   (seed_value),
    .seed_pop     (seed_pop),
    .prior_used   (prior_used)
  );

  assign prior_ready = prior_ready_warper && !reset_pin;

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
