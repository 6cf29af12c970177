// One reduction channel: ingress, channel clock gate, schedule, adder, buffer pair and result skid.
module rdu_channel (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  // PRODUCTS
  input  logic        prod_valid,
  output logic        prod_ready,
  input  logic [63:0] prod_value,
  input  logic [15:0] prod_row,
  input  logic        prod_last,

  // SKID TO THE MERGE
  output logic        skid_valid,
  output logic [79:0] skid_head,
  input  logic        skid_pop,

  // STATUS
  input  logic        clear_invalid,
  input  logic        clear_overflow,
  output logic        busy,
  output logic        invalid,
  output logic        overflow
);

  localparam int TAG_W = 18;

  logic              transfer;
  logic              gate_enable;
  logic              head_valid;
  logic [63:0]       head_value;
  logic [15:0]       head_row;
  logic              head_last;
  logic              head_pop;
  logic              ingress_drained;
  logic              gated_clk;
  logic              sched_idle;
  logic              issue_valid;
  logic [63:0]       operand_a;
  logic [63:0]       operand_b;
  logic              operand_a_bypass;
  logic              operand_b_bypass;
  logic [TAG_W-1:0]  issue_tag;
  logic              result_valid;
  logic [63:0]       result_sum;
  logic [TAG_W-1:0]  result_tag;
  logic              result_invalid;
  logic              result_overflow;
  logic [1:0]        read_enable;
  logic [5:0]        read_address_a;
  logic [63:0]       read_data_a;
  logic [5:0]        read_address_b;
  logic [63:0]       read_data_b;
  logic [1:0]        write_enable;
  logic [5:0]        write_address_a;
  logic [63:0]       write_data_a;
  logic [5:0]        write_address_b;
  logic [63:0]       write_data_b;
  logic              skid_push;
  logic [79:0]       skid_data;
  logic              credit_return;
  logic              skid_empty;

  // INGRESS
  rdu_ingress u_ingress (
    .clk        (clk),
    .rst        (rst),
    .enable     (enable),
    .prod_valid (prod_valid),
    .prod_ready (prod_ready),
    .prod_value (prod_value),
    .prod_row   (prod_row),
    .prod_last  (prod_last),
    .transfer   (transfer),
    .head_valid (head_valid),
    .head_value (head_value),
    .head_row   (head_row),
    .head_last  (head_last),
    .head_pop   (head_pop),
    .drained    (ingress_drained)
  );

  // CHANNEL CLOCK GATE
  // The enable is set by the port transfer that loads the ingress, so the
  // gate passes the next edge. The gate is held open while the core is in
  // reset by the reset term of its enable, not by this register.
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= transfer | (gate_enable & ~(ingress_drained & sched_idle & skid_empty));
    end
  end

  // BUSY is this register alone, so its synchronizer on reg_clk is driven
  // straight from a clk register: 0 in reset and at its release.
  assign busy = gate_enable;

  rdu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STICKY FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      invalid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      invalid <= (invalid & ~clear_invalid) | (result_valid & result_invalid);
      overflow <= (overflow & ~clear_overflow) | (result_valid & result_overflow);
    end
  end

  // SCHEDULE
  rdu_sched u_sched (
    .clk              (gated_clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_value       (head_value),
    .head_row         (head_row),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .issue_valid      (issue_valid),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .operand_a_bypass (operand_a_bypass),
    .operand_b_bypass (operand_b_bypass),
    .issue_tag        (issue_tag),
    .result_valid     (result_valid),
    .result_sum       (result_sum),
    .result_tag       (result_tag),
    .read_enable      (read_enable),
    .read_address_a   (read_address_a),
    .read_data_a      (read_data_a),
    .read_address_b   (read_address_b),
    .read_data_b      (read_data_b),
    .write_enable     (write_enable),
    .write_address_a  (write_address_a),
    .write_data_a     (write_data_a),
    .write_address_b  (write_address_b),
    .write_data_b     (write_data_b),
    .skid_push        (skid_push),
    .skid_data        (skid_data),
    .credit_return    (credit_return),
    .idle             (sched_idle)
  );

  // ADDER
  rdu_fadd #(
    .TAG_W (TAG_W)
  ) u_fadd (
    .clk          (gated_clk),
    .rst          (rst),
    .in_valid     (issue_valid),
    .in_a         (operand_a),
    .in_b         (operand_b),
    .in_a_bypass  (operand_a_bypass),
    .in_b_bypass  (operand_b_bypass),
    .in_tag       (issue_tag),
    .out_valid    (result_valid),
    .out_sum      (result_sum),
    .out_tag      (result_tag),
    .out_invalid  (result_invalid),
    .out_overflow (result_overflow)
  );

  // BUFFERS
  rdu_buffer u_buffer_a (
    .clk           (gated_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address_a),
    .read_data     (read_data_a),
    .write_enable  (write_enable[0]),
    .write_address (write_address_a),
    .write_data    (write_data_a)
  );

  rdu_buffer u_buffer_b (
    .clk           (gated_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address_b),
    .read_data     (read_data_b),
    .write_enable  (write_enable[1]),
    .write_address (write_address_b),
    .write_data    (write_data_b)
  );

  // RESULT SKID
  rdu_skid #(
    .DEPTH (12),
    .WIDTH (80)
  ) u_skid (
    .clk           (gated_clk),
    .rst           (rst),
    .push          (skid_push),
    .push_data     (skid_data),
    .head_valid    (skid_valid),
    .head_data     (skid_head),
    .pop           (skid_pop),
    .credit_return (credit_return),
    .empty         (skid_empty)
  );

endmodule
