module sched_find_first #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  assign first[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign first[i] = request[i] & ~(|request[i-1:0]);
  end

endmodule
