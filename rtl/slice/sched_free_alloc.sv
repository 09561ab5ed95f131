module sched_free_alloc
  import sched_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  allocate,
  output logic                  entry_valid,
  output logic [ENTRY_BITS-1:0] entry,
  input  logic                  free_valid,
  input  logic [ENTRY_BITS-1:0] free_entry,
  output logic [9:0]            occupancy,
  output logic                  spare_one,
  output logic                  spare_two
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = ENTRIES / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BIT_BITS = $clog2(GROUP_SIZE);

  logic [GROUP_SIZE-1:0] group_free [GROUPS];
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic [GROUPS-1:0]     group_pick;
  logic                  group_pick_valid;
  logic [GROUP_SIZE-1:0] candidates;
  logic [GROUP_SIZE-1:0] candidate_first;
  logic                  refill;
  logic                  take;
  logic [GROUP_BITS-1:0] group_number;
  logic [BIT_BITS-1:0]   bit_number;
  logic [GROUPS-1:0]     free_group;
  logic [GROUP_SIZE-1:0] free_bit;
  logic [9:0]            occupancy_next;
  logic [9:0]            occupancy_up;
  logic [9:0]            occupancy_down;
  logic                  at_most_509;
  logic                  at_most_510;
  logic                  at_most_511;

  // first level, the lowest group with a free entry
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |group_free[g];
    end
  end

  sched_find_first #(
    .WIDTH(GROUPS)
  ) u_group (
    .request(group_any),
    .first(group_first)
  );

  always_ff @(posedge clk) begin
    group_pick <= group_first;
    group_pick_valid <= ~rst & (|group_any);
  end

  // second level, one cycle later. the picked group may have lost its last
  // free entry to the previous refill, and the refill then waits a cycle.
  always_comb begin
    candidates = '0;
    group_number = '0;
    for (int g = 0; g < GROUPS; g++) begin
      candidates |= group_pick[g] ? group_free[g] : '0;
      group_number |= group_pick[g] ? GROUP_BITS'(g) : '0;
    end
  end

  sched_find_first #(
    .WIDTH(GROUP_SIZE)
  ) u_bit (
    .request(candidates),
    .first(candidate_first)
  );

  always_comb begin
    bit_number = '0;
    for (int b = 0; b < GROUP_SIZE; b++) begin
      bit_number |= candidate_first[b] ? BIT_BITS'(b) : '0;
    end
  end

  assign refill = group_pick_valid & (~entry_valid | allocate);
  assign take = refill & (|candidates);

  // prefetched entry, already removed from the map
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (take) begin
      entry_valid <= 1'b1;
      entry <= {group_number, bit_number};
    end else if (allocate) begin
      entry_valid <= 1'b0;
    end
  end

  // free map
  assign free_group = GROUPS'(1) << free_entry[ENTRY_BITS-1:BIT_BITS];
  assign free_bit = GROUP_SIZE'(1) << free_entry[BIT_BITS-1:0];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  group_clock;
    logic                  take_here;
    logic                  free_here;
    logic [GROUP_SIZE-1:0] map;

    assign take_here = take & group_pick[g];
    assign free_here = free_valid & free_group[g];

    sched_clock_gate u_gate (
      .clk(clk),
      .enable(rst | take_here | free_here),
      .scan_en(scan_en),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (rst) begin
        map <= '1;
      end else begin
        map <= (map & ~(take_here ? candidate_first : '0)) | (free_here ? free_bit : '0);
      end
    end

    assign group_free[g] = map;
  end

  // allocation is decided late in the cycle, so it only selects among sums
  // and comparisons prepared from the occupancy register.
  assign occupancy_up = occupancy + 10'd1;
  assign occupancy_down = occupancy - 10'd1;
  assign at_most_509 = (occupancy <= 10'(ENTRIES - 3));
  assign at_most_510 = (occupancy <= 10'(ENTRIES - 2));
  assign at_most_511 = (occupancy <= 10'(ENTRIES - 1));

  always_comb begin
    if (allocate && !free_valid) begin
      occupancy_next = occupancy_up;
      spare_one = at_most_510;
      spare_two = at_most_509;
    end else if (!allocate && free_valid) begin
      occupancy_next = occupancy_down;
      spare_one = 1'b1;
      spare_two = at_most_511;
    end else begin
      occupancy_next = occupancy;
      spare_one = at_most_511;
      spare_two = at_most_510;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

endmodule
