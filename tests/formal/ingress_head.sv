// An ingress without a head entry holds nothing, so its drained output is high.
module ingress_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        prod_valid,
  input  logic [63:0] prod_value,
  input  logic [15:0] prod_row,
  input  logic        prod_last,
  input  logic        head_pop
);

  logic        prod_ready;
  logic        transfer;
  logic        head_valid;
  logic [63:0] head_value;
  logic [15:0] head_row;
  logic        head_last;
  logic        drained;
  logic        started = 1'b0;

  rdu_ingress u_ingress (.*);

  always_ff @(posedge clk)
    started <= 1'b1;

  // The schedule pops only a valid head.
  always_comb begin
    if (!started)
      assume (rst);
    assume (!head_pop || head_valid);
    if (started && !rst)
      assert (head_valid || drained);
  end

endmodule
