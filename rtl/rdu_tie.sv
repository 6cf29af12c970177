// Tie cell wrapper that keeps a constant as its own cell for a metal-only change.
module rdu_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : gen_high
    (* keep *)
    TIEHIx1_ASAP7_75t_L u_tie (
      .H(value)
    );
  end else begin : gen_low
    (* keep *)
    TIELOx1_ASAP7_75t_L u_tie (
      .L(value)
    );
  end

endmodule
