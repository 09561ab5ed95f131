module sched_bank_locator
  import sched_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [SERVICES-1:0]             read_row,
  output logic [2*QUEUES_PER_SERVICE-1:0] row_bank,
  input  logic                            write_valid,
  input  logic [QUEUE_BITS-1:0]           write_queue,
  input  logic [1:0]                      write_bank
);

  localparam int KEYS = QUEUES_PER_SERVICE;

  logic [SERVICES-1:0] write_row;
  logic [KEYS-1:0]     write_column;
  logic [2*KEYS-1:0]   bank_part [SERVICES];

  assign write_row = SERVICES'(1) << write_queue[QUEUE_BITS-1:KEY_BITS];
  assign write_column = KEYS'(1) << write_queue[KEY_BITS-1:0];

  always_comb begin
    row_bank = '0;
    for (int row = 0; row < SERVICES; row++) begin
      row_bank |= bank_part[row];
    end
  end

  for (genvar row = 0; row < SERVICES; row++) begin : g_row
    logic              row_clock;
    logic              write_here;
    logic [2*KEYS-1:0] bank;

    assign write_here = write_valid & write_row[row];

    sched_clock_gate u_gate (
      .clk(clk),
      .enable(rst | write_here),
      .scan_en(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int key = 0; key < KEYS; key++) begin
        if (rst) begin
          bank[2*key +: 2] <= 2'd0;
        end else if (write_here && write_column[key]) begin
          bank[2*key +: 2] <= write_bank;
        end
      end
    end

    assign bank_part[row] = read_row[row] ? bank : '0;
  end

endmodule
