// Constant from kept tie cells of the kit, so that a metal-only change can set its bits anew.
module tie_cells #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (VALUE[i]) begin : g_high
      (* dont_touch = "true" *)
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value[i])
      );
    end else begin : g_low
      (* dont_touch = "true" *)
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value[i])
      );
    end
  end

endmodule
