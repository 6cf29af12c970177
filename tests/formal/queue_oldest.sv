// No write port of the write-back queue takes its write from slot 4.
module queue_oldest (
  input  logic        clk,
  input  logic        rst,
  input  logic        head_valid,
  input  logic [63:0] head_value,
  input  logic [15:0] head_row,
  input  logic        head_last,
  input  logic [63:0] result_sum,
  input  logic [8:0]  tag_filler,
  input  logic [63:0] read_data_a,
  input  logic [63:0] read_data_b,
  input  logic        credit_return
);

  localparam logic [1:0] KIND_EMIT = 2'd0;
  localparam logic [1:0] KIND_ENTRY = 2'd2;

  // Same layout and decode as the schedule's own step class.
  typedef struct packed {
    logic       single;
    logic       load;
    logic       add_continue;
    logic       add_save;
    logic       add_keep;
    logic       add_end;
    logic       to_carry;
    logic [2:0] row_column;
  } step_class_t;

  function automatic step_class_t classify(
    input logic [63:0] starts,
    input logic [6:0]  filled_count,
    input logic        split_flag,
    input logic [2:0]  line,
    input logic [2:0]  column
  );
    logic [5:0]  entry;
    logic        filled;
    logic        filled_next;
    logic        start_here;
    logic        start_next;
    logic        continues;
    logic [7:0]  line_starts;
    logic        fragment_found;
    logic [2:0]  fragment_column;
    logic        head_end;
    logic        later_entry;
    step_class_t result;

    entry = {line, column};
    filled = {1'b0, entry} < filled_count;
    filled_next = ({1'b0, entry} + 7'd1) < filled_count;
    start_here = starts[entry];
    start_next = starts[entry + 6'd1];
    continues = (&entry) ? split_flag : filled_next & ~start_next;
    line_starts = starts[{line, 3'b000} +: 8];
    fragment_found = 1'b0;
    fragment_column = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (3'(c) <= column && line_starts[c]) begin
        fragment_found = 1'b1;
        fragment_column = 3'(c);
      end
    end
    head_end = filled & ~start_here & ~continues & ~fragment_found;
    later_entry = (column != 3'd7) & filled_next;

    result.single = filled & start_here & ~continues;
    result.load = filled & start_here & continues;
    result.add_continue = filled & ~start_here & continues;
    result.add_save = head_end & later_entry;
    result.add_keep = head_end & ~later_entry;
    result.add_end = filled & ~start_here & ~continues & fragment_found;
    result.to_carry = &entry;
    result.row_column = (result.single | result.add_end) ? fragment_column : 3'd0;
    return result;
  endfunction

  logic        head_pop;
  logic        issue_valid;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic        operand_a_bypass;
  logic        operand_b_bypass;
  logic [17:0] issue_tag;
  logic        result_valid;
  logic [17:0] result_tag;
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

  // The product head, the SRAM data, the sums and the credit return are left free.
  rdu_sched u_sched (.*);

  // ADDER AS A TAG PIPELINE
  // Only the kind and location bits of a tag are carried. The row index of an
  // emitted sum is cut in the script, and tag bits 15 to 7 come from a free input.
  logic [7:0]      valid_pipeline;
  logic [7:0][8:0] tag_pipeline;
  logic [7:0]      nonleading_pipeline;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipeline <= '0;
    end else begin
      valid_pipeline <= {valid_pipeline[6:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipeline <= {tag_pipeline[6:0], issue_tag[17:16], issue_tag[6:0]};
    nonleading_pipeline <= {nonleading_pipeline[6:0], issue_valid & u_sched.issue_nonleading};
  end

  assign result_valid = valid_pipeline[7];
  assign result_tag = {tag_pipeline[7][8:7], tag_filler, tag_pipeline[7][6:0]};

  always_ff @(posedge clk)
    started <= 1'b1;

  // CYCLES SINCE THE LAST SWAP
  logic [5:0] since_swap;                     // saturates at 63

  always_ff @(posedge clk) begin
    if (rst) begin
      since_swap <= 6'd63;
    end else if (u_sched.swap) begin
      since_swap <= 6'd1;
    end else if (since_swap != 6'd63) begin
      since_swap <= since_swap + 6'd1;
    end
  end

  // ENTRY WRITES BY BUFFER ROLE
  logic       fill;
  logic [3:0] fill_queued;
  logic [3:0] drain_queued;
  logic [3:0] fill_in_flight;
  logic [3:0] drain_in_flight;
  logic [3:0] drain_nonleading;
  logic       fill_arriving;
  logic       drain_arriving;
  logic [6:0] step_index;

  always_comb begin
    fill = u_sched.fill;
    fill_queued = '0;
    drain_queued = '0;
    for (int i = 0; i < 8; i++) begin
      fill_queued = fill_queued + 4'(u_sched.u_queue.slot_valid[i] & (u_sched.u_queue.slot_buffer[i] == fill));
      drain_queued = drain_queued + 4'(u_sched.u_queue.slot_valid[i] & (u_sched.u_queue.slot_buffer[i] != fill));
    end

    fill_in_flight = '0;
    drain_in_flight = '0;
    drain_nonleading = '0;
    for (int k = 0; k < 8; k++) begin
      logic entry;
      logic nonleading;
      entry = u_sched.shadow_valid[k] & (u_sched.shadow_location[k].kind == KIND_ENTRY);
      nonleading = (k < 7) ? u_sched.shadow_nonleading[k] : nonleading_pipeline[6];
      fill_in_flight = fill_in_flight + 4'(entry & (u_sched.shadow_location[k].buffer == fill));
      drain_in_flight = drain_in_flight + 4'(entry & (u_sched.shadow_location[k].buffer != fill));
      drain_nonleading = drain_nonleading + 4'(entry & nonleading & (u_sched.shadow_location[k].buffer != fill));
    end

    fill_arriving = result_valid & (result_tag[17:16] == KIND_ENTRY) & (result_tag[6] == fill);
    drain_arriving = result_valid & (result_tag[17:16] == KIND_ENTRY) & (result_tag[6] != fill);
    drain_nonleading = drain_nonleading + 4'(drain_arriving & nonleading_pipeline[7]);
    step_index = 7'({u_sched.step_column, u_sched.step_line}) - 7'd8;
  end

  // PROPERTY
  always_comb begin
    if (!started)
      assume (rst);
    if (started) begin
      assert (!(u_sched.u_queue.take_slot[0] && u_sched.u_queue.oldest[0][4]));
      assert (!(u_sched.u_queue.take_slot[1] && u_sched.u_queue.oldest[1][4]));
    end
  end

  // HELPER INVARIANTS
  always_comb begin
    if (started) begin
      // adder against the schedule's shadow
      for (int k = 0; k < 7; k++) begin
        assert (valid_pipeline[k] == u_sched.shadow_valid[k + 1]);
        if (valid_pipeline[k]) begin
          assert (tag_pipeline[k][8:7] == u_sched.shadow_location[k + 1].kind);
          if (tag_pipeline[k][8:7] != KIND_EMIT)
            assert (tag_pipeline[k][6:0] == u_sched.shadow_location[k + 1][6:0]);
          if (k < 6)
            assert (nonleading_pipeline[k] == u_sched.shadow_nonleading[k + 1]);
        end
      end

      // fill state
      assert (u_sched.fill_empty == (u_sched.fill_count == 7'd0));
      assert (u_sched.fill_single == (u_sched.fill_count == 7'd1));
      assert (u_sched.fill_count <= 7'd64);
      assert (u_sched.drain_count <= 7'd64);
      if (u_sched.row_open && !u_sched.beyond)
        assert (u_sched.position != 3'd0 && u_sched.fill_count == 7'(u_sched.base) + 7'(u_sched.position));
      if (u_sched.row_open && u_sched.beyond)
        assert (u_sched.fill_count == 7'(u_sched.base) + 7'd8);
      if (u_sched.row_open)
        assert (u_sched.slot == u_sched.base + 6'(u_sched.position));

      // queue occupancy
      assert (u_sched.u_queue.count <= 4'd8);

      // fill-buffer writes wait only behind leading products
      assert (5'(fill_queued) + 5'(fill_in_flight) + 5'(fill_arriving) <= 5'd9);
      for (int k = 0; k < 8; k++)
        if (u_sched.shadow_valid[k] && u_sched.shadow_location[k].kind == KIND_ENTRY && u_sched.shadow_location[k].buffer == fill)
          assert (since_swap >= 6'(9 + k));
      if (fill_arriving || fill_queued != 4'd0)
        assert (since_swap >= 6'd17);
      if (fill_queued != 4'd0 || fill_in_flight != 4'd0 || fill_arriving)
        assert (u_sched.fill_count >= 7'd8);

      // drain-buffer writes left over from the fill role
      if (since_swap >= 6'd9)
        assert (5'(drain_queued) + 5'(drain_nonleading) <= 5'd1);
      else
        assert (5'(drain_queued) + 5'(drain_nonleading) <= 5'd10 - 5'(since_swap));
      if (drain_queued != 4'd0 || drain_nonleading != 4'd0)
        assert (u_sched.drain_active && u_sched.drain_count >= 7'd8);
      if (drain_queued != 4'd0)
        assert (since_swap <= 6'd18);
      if (!u_sched.drain_active)
        assert (drain_in_flight == 4'd0);

      // line actions of the drain
      for (int l = 0; l < 8; l++) begin
        if (u_sched.pending_save[l])
          assert (u_sched.drain_count > 7'(8 * l + 1) && !u_sched.start[!fill][8 * l] && u_sched.start[!fill][8 * l + 1]);
        if (u_sched.head_in_entry[l])
          assert (u_sched.drain_count > 7'(8 * l + 1) && !u_sched.start[!fill][8 * l]);
        if (u_sched.pending_emit[l])
          assert (u_sched.drain_count > 7'(8 * l) && u_sched.start[!fill][8 * l]);
      end

      // drain sweep
      if (u_sched.drain_active)
        assert (u_sched.drain_count != 7'd0);
      if (u_sched.drain_count != 7'd0)
        assert (u_sched.drain_last_column == ((u_sched.drain_count > 7'd8) ? 3'd7 : u_sched.drain_count[2:0] - 3'd1));
      if (u_sched.drain_active && !u_sched.boundary_phase) begin
        assert (u_sched.step_column != 3'd0 && u_sched.step_column <= u_sched.drain_last_column);
        assert (u_sched.step_class == classify(u_sched.start[!fill], u_sched.drain_count, u_sched.drain_split, u_sched.step_line, u_sched.step_column));
        if (since_swap != 6'd63)
          assert (step_index <= 7'(since_swap));
      end
    end
  end

endmodule
