// Reset fan-out

module reset_fanout #(
  parameter int COPIES = 4
) (
  input  logic               clock,
  input  logic               reset,
  output logic [COPIES-1:0]  copies
);

  // Start every copy asserted, so no unit leaves reset before the source is seen
  logic [COPIES-1:0] copy = '1;

  // Keep each copy, so that synthesis does not merge them back into one net
  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    (* keep *) always_ff @(posedge clock) copy[index] <= reset;
  end

  assign copies = copy;

endmodule
