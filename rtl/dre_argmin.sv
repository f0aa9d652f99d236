// Argmin of each pixel's BAND costs, the lower index on a tie, with the winner's two
// neighbour costs carried along for the subpixel fit. In the cycle of the costs each group
// of four leaves is decided at once from its six pair compares, and after the node
// registers two more levels pick the winner. Leaves past BAND hold a cost no real one reaches.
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

  // Groups of four leaves
  // Leaf a of a group wins when it is below every leaf under it and not above
  // any leaf over it. Deciding from all six compares at once keeps a compare
  // and a wide select off the path from the costs to the node registers.
  candidate_t level_two [8][4];
  logic [1:0] index_two [8][4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 4; n++) begin
        logic [3:0] under [4];
        logic [3:0] wins;

        for (int a = 0; a < 4; a++) begin
          under[a] = 4'd0;
          for (int b = 0; b < a; b++)
            under[a][b] = leaf[i][4*n+a].cost < leaf[i][4*n+b].cost;
        end

        wins[0] = !under[1][0] && !under[2][0] && !under[3][0];
        wins[1] = under[1][0] && !under[2][1] && !under[3][1];
        wins[2] = under[2][0] && under[2][1] && !under[3][2];
        wins[3] = under[3][0] && under[3][1] && under[3][2];

        index_two[i][n] = {wins[2] || wins[3], wins[1] || wins[3]};
        level_two[i][n] = '0;
        for (int a = 0; a < 4; a++) begin
          if (wins[a])
            level_two[i][n] = level_two[i][n] | leaf[i][4*n+a];
        end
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
