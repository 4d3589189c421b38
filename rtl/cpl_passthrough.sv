module cpl_passthrough (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stage3_valid,
  input  logic        stage3_sof,
  input  logic        stage3_sol,
  input  logic [27:0] stage3_height,
  input  logic [1:0]  stage3_tip,
  input  logic        stage3_labeled,
  input  logic [8:0]  stage3_label,

  output logic        east_valid,
  output logic        east_sof,
  output logic        east_sol,
  output logic [27:0] east_height,
  output logic [1:0]  east_tip,
  output logic [8:0]  east_label
);

  // launch register beside the labeler
  logic        launch_valid;
  logic        launch_sof;
  logic        launch_sol;
  logic [27:0] launch_height;
  logic [1:0]  launch_tip;
  logic [8:0]  launch_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    launch_sof    <= stage3_sof;
    launch_sol    <= stage3_sol;
    launch_height <= stage3_height;
    launch_tip    <= stage3_tip;
    launch_label  <= stage3_label & {9{stage3_labeled}};
  end

  // crossing register near the die centre
  logic        crossing_valid;
  logic        crossing_sof;
  logic        crossing_sol;
  logic [27:0] crossing_height;
  logic [1:0]  crossing_tip;
  logic [8:0]  crossing_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    crossing_sof    <= launch_sof;
    crossing_sol    <= launch_sol;
    crossing_height <= launch_height;
    crossing_tip    <= launch_tip;
    crossing_label  <= launch_label;
  end

  // east output registers, zero between pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid  <= 1'b0;
      east_sof    <= 1'b0;
      east_sol    <= 1'b0;
      east_height <= '0;
      east_tip    <= '0;
      east_label  <= '0;
    end else begin
      east_valid  <= crossing_valid;
      east_sof    <= crossing_sof & crossing_valid;
      east_sol    <= crossing_sol & crossing_valid;
      east_height <= crossing_height & {28{crossing_valid}};
      east_tip    <= crossing_tip & {2{crossing_valid}};
      east_label  <= crossing_label & {9{crossing_valid}};
    end
  end

endmodule
