module sched_count_array
  import sched_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [SERVICES-1:0]             read_row,
  output logic [QUEUES_PER_SERVICE-1:0]   row_nonempty,
  output logic [2*QUEUES_PER_SERVICE-1:0] row_count,

  input  logic                            op_valid,
  input  logic                            op_increment,
  input  logic [QUEUES_PER_SERVICE-1:0]   op_column,

  input  logic                            fix_valid,
  input  logic [QUEUE_BITS-1:0]           fix_queue,
  input  logic                            fix_nonempty,
  input  logic [1:0]                      fix_count,

  input  logic                            clear_valid,
  input  logic [QUEUE_BITS-1:0]           clear_queue,

  output logic [2*QUEUES_PER_SERVICE-1:0] row_after
);

  localparam int KEYS = QUEUES_PER_SERVICE;

  logic [SERVICES-1:0] fix_row;
  logic [KEYS-1:0]     fix_column;
  logic [SERVICES-1:0] clear_row;
  logic [KEYS-1:0]     clear_column;
  logic                fix_in_row;
  logic                clear_in_row;
  logic                fix_same;
  logic                clear_same;
  logic                current_nonempty;
  logic [1:0]          current_count;
  logic                base_nonempty;
  logic [1:0]          base_count;
  logic                op_nonempty;
  logic [1:0]          op_count;
  logic [KEYS-1:0]     nonempty_part [SERVICES];
  logic [2*KEYS-1:0]   count_part [SERVICES];
  logic [KEYS-1:0]     after_nonempty;
  logic [2*KEYS-1:0]   after_count;

  assign fix_row = SERVICES'(1) << fix_queue[QUEUE_BITS-1:KEY_BITS];
  assign fix_column = KEYS'(1) << fix_queue[KEY_BITS-1:0];
  assign clear_row = SERVICES'(1) << clear_queue[QUEUE_BITS-1:KEY_BITS];
  assign clear_column = KEYS'(1) << clear_queue[KEY_BITS-1:0];

  // read port
  always_comb begin
    row_nonempty = '0;
    row_count = '0;
    for (int row = 0; row < SERVICES; row++) begin
      row_nonempty |= nonempty_part[row];
      row_count |= count_part[row];
    end
  end

  // new state of the operation's queue, on top of a fix of the same queue
  assign fix_in_row = fix_valid & |(fix_row & read_row);
  assign clear_in_row = clear_valid & |(clear_row & read_row);
  assign fix_same = fix_in_row & |(fix_column & op_column);
  assign clear_same = clear_in_row & |(clear_column & op_column);

  always_comb begin
    current_nonempty = |(op_column & row_nonempty);
    current_count = '0;
    for (int key = 0; key < KEYS; key++) begin
      current_count |= op_column[key] ? row_count[2*key +: 2] : 2'd0;
    end
  end

  assign base_nonempty = fix_same ? fix_nonempty : current_nonempty & ~clear_same;
  assign base_count = fix_same ? fix_count : current_count;

  // the count holds the number of requests minus one, saturated at 3
  always_comb begin
    if (op_increment) begin
      op_nonempty = 1'b1;
      op_count = !base_nonempty ? 2'd0 : (base_count == 2'd3) ? 2'd3 : base_count + 2'd1;
    end else begin
      op_nonempty = base_nonempty & (base_count != 2'd0);
      op_count = base_count - 2'd1;
    end
  end

  // rows
  for (genvar row = 0; row < SERVICES; row++) begin : g_row
    logic              row_clock;
    logic              op_here;
    logic              fix_here;
    logic              clear_here;
    logic [KEYS-1:0]   nonempty;
    logic [2*KEYS-1:0] count;

    assign op_here = op_valid & read_row[row];
    assign fix_here = fix_valid & fix_row[row];
    assign clear_here = clear_valid & clear_row[row];

    sched_clock_gate u_gate (
      .clk(clk),
      .enable(rst | op_here | fix_here | clear_here),
      .scan_en(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int key = 0; key < KEYS; key++) begin
        if (rst) begin
          nonempty[key] <= 1'b0;
        end else if (op_here && op_column[key]) begin
          nonempty[key] <= op_nonempty;
          count[2*key +: 2] <= op_count;
        end else if (fix_here && fix_column[key]) begin
          nonempty[key] <= fix_nonempty;
          count[2*key +: 2] <= fix_count;
        end else if (clear_here && clear_column[key]) begin
          nonempty[key] <= 1'b0;
        end
      end
    end

    assign nonempty_part[row] = read_row[row] ? nonempty : '0;
    assign count_part[row] = read_row[row] ? count : '0;
  end

  // read row after this cycle's updates, in requests capped at three
  always_comb begin
    after_nonempty = row_nonempty;
    after_count = row_count;
    for (int key = 0; key < KEYS; key++) begin
      if (op_valid && op_column[key]) begin
        after_nonempty[key] = op_nonempty;
        after_count[2*key +: 2] = op_count;
      end else if (fix_in_row && fix_column[key]) begin
        after_nonempty[key] = fix_nonempty;
        after_count[2*key +: 2] = fix_count;
      end else if (clear_in_row && clear_column[key]) begin
        after_nonempty[key] = 1'b0;
      end
    end
    for (int key = 0; key < KEYS; key++) begin
      if (!after_nonempty[key]) begin
        row_after[2*key +: 2] = 2'd0;
      end else if (after_count[2*key +: 2] >= 2'd2) begin
        row_after[2*key +: 2] = 2'd3;
      end else begin
        row_after[2*key +: 2] = after_count[2*key +: 2] + 2'd1;
      end
    end
  end

endmodule
