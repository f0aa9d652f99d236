// Argmin of each pixel's BAND costs. A balanced tree of 16 leaves picks the smaller cost at
// every node, the lower index on a tie, and carries the winner's two neighbour costs along
// for the subpixel fit. Leaves past BAND hold a cost no real one reaches. The first two
// levels run in the cycle of the costs, the last two after the node registers.
module dre_argmin #(
  parameter int BAND  = 16,
  parameter int TAG_W = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        stall,
  input  logic                        scan_en,

  input  logic                        cost_valid,
  input  logic [6*8*BAND-1:0]         cost_data,
  input  logic [7:0]                  cost_base,
  input  logic [TAG_W-1:0]            cost_tag,

  output logic                        best_valid,
  output logic [4*8-1:0]              best_index,
  output logic [6*8-1:0]              best_cost,
  output logic [6*8-1:0]              best_below,
  output logic [6*8-1:0]              best_above,
  output logic [7:0]                  best_base,
  output logic [TAG_W-1:0]            best_tag
);

  localparam int NODES = (BAND + 3) / 4;
  localparam logic [5:0] NO_COST = 6'h3F;

  typedef struct packed {
    logic [5:0] cost;
    logic [5:0] below;
    logic [5:0] above;
  } candidate_t;

  localparam candidate_t NO_CANDIDATE = '{cost: NO_COST, below: 6'd0, above: 6'd0};

  // Leaves
  candidate_t leaf [8][16];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 16; j++) begin
        leaf[i][j] = NO_CANDIDATE;
        if (j < BAND) begin
          leaf[i][j].cost = cost_data[6*(BAND*i+j) +: 6];
          if (j > 0)
            leaf[i][j].below = cost_data[6*(BAND*i+j-1) +: 6];
          if (j < BAND - 1)
            leaf[i][j].above = cost_data[6*(BAND*i+j+1) +: 6];
        end
      end
    end
  end

  // Levels 1 and 2
  candidate_t level_one [8][8];
  logic       upper_one [8][8];
  candidate_t level_two [8][4];
  logic [1:0] index_two [8][4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 8; n++) begin
        upper_one[i][n] = leaf[i][2*n+1].cost < leaf[i][2*n].cost;
        level_one[i][n] = upper_one[i][n] ? leaf[i][2*n+1] : leaf[i][2*n];
      end
      for (int n = 0; n < 4; n++) begin
        index_two[i][n][1] = level_one[i][2*n+1].cost < level_one[i][2*n].cost;
        level_two[i][n] = index_two[i][n][1] ? level_one[i][2*n+1] : level_one[i][2*n];
        index_two[i][n][0] = index_two[i][n][1] ? upper_one[i][2*n+1] : upper_one[i][2*n];
      end
    end
  end

  // Node registers and levels 3 and 4, one clock gate per pixel column
  logic             enable_node;
  logic [7:0]       node_clk;
  logic             node_valid;
  logic [7:0]       node_base;
  logic [TAG_W-1:0] node_tag;
  candidate_t       winner       [8];
  logic [3:0]       winner_index [8];

  assign enable_node = cost_valid && !stall;

  for (genvar i = 0; i < 8; i++) begin : g_pixel
    candidate_t node       [NODES];
    logic [1:0] node_index [NODES];

    dre_clock_gate u_gate (
      .clk      (clk),
      .enable   (enable_node),
      .scan_en  (scan_en),
      .gated_clk(node_clk[i])
    );

    always_ff @(posedge node_clk[i]) begin
      for (int n = 0; n < NODES; n++) begin
        node[n] <= level_two[i][n];
        node_index[n] <= index_two[i][n];
      end
    end

    candidate_t level_two_q [4];
    logic [1:0] index_two_q [4];
    candidate_t level_three [2];
    logic [2:0] index_three [2];

    always_comb begin
      for (int n = 0; n < 4; n++) begin
        level_two_q[n] = NO_CANDIDATE;
        index_two_q[n] = 2'd0;
        if (n < NODES) begin
          level_two_q[n] = node[n];
          index_two_q[n] = node_index[n];
        end
      end

      for (int n = 0; n < 2; n++) begin
        index_three[n][2] = level_two_q[2*n+1].cost < level_two_q[2*n].cost;
        level_three[n] = index_three[n][2] ? level_two_q[2*n+1] : level_two_q[2*n];
        index_three[n][1:0] = index_three[n][2] ? index_two_q[2*n+1] : index_two_q[2*n];
      end

      winner_index[i][3] = level_three[1].cost < level_three[0].cost;
      winner[i] = winner_index[i][3] ? level_three[1] : level_three[0];
      winner_index[i][2:0] = winner_index[i][3] ? index_three[1] : index_three[0];
    end
  end

  always_ff @(posedge node_clk[0]) begin
    node_base <= cost_base;
    node_tag <= cost_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      node_valid <= 1'b0;
    else if (!stall)
      node_valid <= cost_valid;
  end

  // Winner registers
  logic clk_best;

  dre_clock_gate u_gate_best (
    .clk      (clk),
    .enable   (node_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_best)
  );

  always_ff @(posedge clk_best) begin
    for (int i = 0; i < 8; i++) begin
      best_index[4*i +: 4] <= winner_index[i];
      best_cost[6*i +: 6] <= winner[i].cost;
      best_below[6*i +: 6] <= winner[i].below;
      best_above[6*i +: 6] <= winner[i].above;
    end
    best_base <= node_base;
    best_tag <= node_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      best_valid <= 1'b0;
    else if (!stall)
      best_valid <= node_valid;
  end

endmodule
