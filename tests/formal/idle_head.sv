// The schedule never reports idle while a product waits at the ingress head.
module idle_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        head_valid,
  input  logic [63:0] head_value,
  input  logic [15:0] head_row,
  input  logic        head_last,
  input  logic        result_valid,
  input  logic [63:0] result_sum,
  input  logic [17:0] result_tag,
  input  logic [63:0] read_data_a,
  input  logic [63:0] read_data_b,
  input  logic        credit_return
);

  logic        head_pop;
  logic        issue_valid;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic        operand_a_bypass;
  logic        operand_b_bypass;
  logic [17:0] issue_tag;
  logic [1:0]  read_enable;
  logic [5:0]  read_address_a;
  logic [5:0]  read_address_b;
  logic [1:0]  write_enable;
  logic [5:0]  write_address_a;
  logic [63:0] write_data_a;
  logic [5:0]  write_address_b;
  logic [63:0] write_data_b;
  logic        skid_push;
  logic [79:0] skid_data;
  logic        idle;
  logic        started = 1'b0;

  // The adder, SRAM and skid inputs are left free, so every value they can take is covered.
  rdu_sched u_sched (.*);

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (rst);
    if (started && !rst)
      assert (!(head_valid && idle));
  end

endmodule
