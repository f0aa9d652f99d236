// Disparity output: three-entry buffer at the east port.
// It takes the level-2 pass-3 results, with 0xFF1 for each pixel whose match is marked
// weak, and, when the first beat of a frame leaves the pipeline, the frame-start beat,
// which carries no marks. The entries are written in place and the port reads the head
// through a pointer, so that disp_ready reaches only the pointer and the count.
// The full flag ignores this cycle's transfer for the same reason. The third entry
// takes the beat in flight while the stall acts.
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

  logic [1:0]  count_q;
  logic        valid_q;
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [2:0][95:0] entry_q;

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
  assign disp_valid = valid_q && !reset_pin;
  assign pop = disp_valid && disp_ready;

  // entries, each on its own gate
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clock;

    dre_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push && write_q == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q[i] <= push_data;
    end
  end

  // count and pointers
  logic [1:0] count_next;

  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      valid_q <= 1'b0;
      write_q <= 2'd0;
      read_q <= 2'd0;
    end else begin
      count_q <= count_next;
      valid_q <= count_next != 2'd0;
      if (push)
        write_q <= write_q == 2'd2 ? 2'd0 : write_q + 2'd1;
      if (pop)
        read_q <= read_q == 2'd2 ? 2'd0 : read_q + 2'd1;
    end
  end

  // Full when the entries and this cycle's push fill all three, whether or not a
  // beat leaves. The stall then holds pushes, so a push never meets a full buffer.
  // The pointer never reaches 3; the select gives entry 2 there, so that the read
  // has a value at every index.
  assign full_next = count_q == 2'd3 || (count_q == 2'd2 && push);
  assign disp_data = read_q[1] ? entry_q[2] : entry_q[read_q[0]];

endmodule
