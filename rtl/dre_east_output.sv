// Disparity output: three-entry buffer at the east port.
// It takes the level-2 pass-3 results, with 0xFF1 for each pixel whose match is marked
// weak, and, when the first beat of a frame leaves the pipeline, the frame-start beat,
// which carries no marks. The head entry drives the port directly.
// The full flag ignores this cycle's transfer, so that disp_ready reaches only the
// buffer's own registers. The third entry takes the beat in flight while the stall acts.
// The prior path decides whether the map seeds the frame before the frame's first
// request issues, and keeps that until the next header, which comes only after the
// frame's last request; so the flag is settled when the frame's first beat leaves.
module dre_east_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_pin,
  input  logic        stall,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [95:0] result_data,
  input  logic [7:0]  result_mark,
  input  logic        result_east,
  input  logic        result_frame_first,
  input  logic        frame_prior_used,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [95:0] disp_data,
  output logic        full_next
);

  logic        head_valid_q;
  logic        middle_valid_q;
  logic        tail_valid_q;
  logic [95:0] head_q;
  logic [95:0] middle_q;
  logic [95:0] tail_q;

  // push and pop
  logic        push;
  logic        pop;
  logic [95:0] marked_data;
  logic [95:0] push_data;

  assign push = result_valid && !stall && (result_east || result_frame_first);
  // The frame-start beat is all ones but for bit 0, which says whether the prior map seeded the frame
  always_comb begin
    for (int i = 0; i < 8; i++)
      marked_data[12*i +: 12] = result_mark[i] ? 12'hFF1 : result_data[12*i +: 12];
  end

  assign push_data = result_frame_first ? {{95{1'b1}}, frame_prior_used} : marked_data;
  assign disp_valid = head_valid_q && !reset_pin;
  assign pop = disp_valid && disp_ready;

  logic [1:0] count;
  logic [1:0] remaining;
  logic [1:0] count_next;
  logic       head_load;
  logic       middle_load;
  logic       tail_load;

  assign count = {1'b0, head_valid_q} + {1'b0, middle_valid_q} + {1'b0, tail_valid_q};
  assign remaining = count - {1'b0, pop};
  assign count_next = remaining + {1'b0, push};
  assign head_load = (pop && middle_valid_q) || (push && remaining == 2'd0);
  assign middle_load = (pop && tail_valid_q) || (push && remaining == 2'd1);
  assign tail_load = push && remaining == 2'd2;

  logic head_clock;
  logic middle_clock;
  logic tail_clock;

  dre_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  dre_clock_gate u_middle_gate (
    .clk      (clk),
    .enable   (middle_load),
    .scan_en  (scan_en),
    .gated_clk(middle_clock)
  );

  dre_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= middle_valid_q && pop ? middle_q : push_data;
  end

  always_ff @(posedge middle_clock) begin
    middle_q <= tail_valid_q && pop ? tail_q : push_data;
  end

  always_ff @(posedge tail_clock) begin
    tail_q <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      middle_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= count_next != 2'd0;
      middle_valid_q <= count_next[1];
      tail_valid_q <= count_next == 2'd3;
    end
  end

  // Full when the entries and this cycle's push fill all three, whether or not a
  // beat leaves. The stall then holds pushes, so a push never meets a full buffer.
  assign full_next = tail_valid_q || (middle_valid_q && push);
  assign disp_data = head_q;

endmodule
