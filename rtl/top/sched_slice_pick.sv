module sched_slice_pick
  import sched_pkg::*;
(
  input  logic [3:0][KEY_BITS:0] rank,
  input  logic [1:0]             pointer,
  output logic                   found,
  output logic [3:0]             winner,
  output logic [1:0]             slice,
  output logic [KEY_BITS-1:0]    key
);

  // Lowest rank wins. Of equal ranks, the slice met first going up from the
  // pointer wins, so exactly one bit of winner is set when any slice has a
  // request. A slice's distance from the pointer is an unsigned 2-bit number,
  // so that the search runs pointer, pointer + 1, ... and wraps from 3 to 0.
  logic [3:0][1:0] distance;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      distance[i] = 2'(unsigned'(i)) - pointer;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = ~rank[i][KEY_BITS];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          if (distance[i] < distance[j]) begin
            winner[i] &= rank[i] <= rank[j];
          end else begin
            winner[i] &= rank[i] < rank[j];
          end
        end
      end
    end
  end

  assign found = |winner;
  assign slice = {winner[3] | winner[2], winner[3] | winner[1]};

  always_comb begin
    key = '0;
    for (int i = 0; i < 4; i++) begin
      key |= winner[i] ? rank[i][KEY_BITS-1:0] : '0;
    end
  end

endmodule
