module sched_register_file (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             sweeping,

  // register access
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_wdata,
  input  logic             access_step,
  input  logic [31:0]      entry_read_data,
  input  logic             counter_done,
  input  logic [63:0]      counter_value,
  output logic [31:0]      access_rdata,

  // error reports
  input  logic             worker_parity_error,
  input  logic [3:0][9:0]  stat_occupancy,
  input  logic [3:0]       stat_corrected,
  input  logic [3:0]       stat_uncorrectable,
  input  logic [3:0]       stat_parity,

  // error injection
  output logic             inject_worker,
  output logic [12:0]      inject_bits,
  input  logic             inject_done,
  output logic [3:0][1:0]  stat_inject,
  output logic [12:0]      stat_inject_bits
);

  localparam logic [31:0] IDENTIFICATION = 32'h5253_0001;
  localparam logic [1:0] TARGET_WORKER = 2'd3;

  // address decode
  logic       local_page;
  logic       write_step;
  logic [3:0] local_select;
  logic       high_word_select;
  logic       entry_select;

  assign local_page = access_address[15:5] == '0;
  assign write_step = access_step & access_write;
  assign local_select = access_address[3:0];
  assign high_word_select = (access_address[15:9] == 7'b0001000) & access_address[0];
  assign entry_select = (access_address[15:11] == 5'b00100) | (access_address[15:11] == 5'b00110);

  // error injection
  logic       armed;
  logic       second_enable;
  logic [5:0] second_bit;
  logic [5:0] first_bit;
  logic [1:0] target;
  logic [1:0] target_slice;
  logic       slice_target;

  assign slice_target = (target == 2'd1) | (target == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      second_enable <= 1'b0;
      second_bit <= '0;
      first_bit <= '0;
      target <= '0;
      target_slice <= '0;
    end else if (write_step & local_page & (access_address[4:0] == 5'd2)) begin
      armed <= access_wdata[31];
      second_enable <= access_wdata[16];
      second_bit <= access_wdata[15:10];
      first_bit <= access_wdata[9:4];
      target <= access_wdata[3:2];
      target_slice <= access_wdata[1:0];
    end else if ((target != TARGET_WORKER) | inject_done) begin
      armed <= 1'b0;
    end
  end

  assign inject_worker = armed & (target == TARGET_WORKER);
  assign inject_bits = {second_enable, second_bit, first_bit};

  // The slice takes the bits with a one-cycle command, so they are held in a
  // register of their own loaded with that command.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        stat_inject[i] <= 2'd0;
      end else begin
        stat_inject[i] <= (armed & slice_target & (target_slice == 2'(i))) ? target : 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (armed & slice_target) begin
      stat_inject_bits <= {second_enable, second_bit, first_bit};
    end
  end

  // slice reports
  logic [3:0][9:0]  occupancy;
  logic [3:0][2:0]  error_event;
  logic [3:0][2:0][15:0] error_count;

  always_ff @(posedge clk) begin
    occupancy <= stat_occupancy;
    for (int i = 0; i < 4; i++) begin
      error_event[i] <= {stat_parity[i], stat_uncorrectable[i], stat_corrected[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (rst) begin
          error_count[i][k] <= '0;
        end else if (error_event[i][k] & ~&error_count[i][k]) begin
          error_count[i][k] <= error_count[i][k] + 16'd1;
        end
      end
    end
  end

  logic [15:0] parity_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_count <= '0;
    end else if (worker_parity_error & ~&parity_count) begin
      parity_count <= parity_count + 16'd1;
    end
  end

  // read data
  logic [31:0] high_word;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      high_word <= '0;
    end else if (counter_done) begin
      high_word <= counter_value[63:32];
    end
  end

  always_comb begin
    read_value = '0;
    if (local_page & ~access_address[4]) begin
      case (local_select)
        4'd0: read_value = IDENTIFICATION;
        4'd1: read_value = {31'd0, ~sweeping};
        4'd2: read_value = {armed, 14'd0, second_enable, second_bit, first_bit, target, target_slice};
        4'd3: read_value = {16'd0, parity_count};
        default: read_value = '0;
      endcase
    end else if (local_page) begin
      case (local_select[1:0])
        2'd0: read_value = {22'd0, occupancy[local_select[3:2]]};
        2'd1: read_value = {16'd0, error_count[local_select[3:2]][0]};
        2'd2: read_value = {16'd0, error_count[local_select[3:2]][1]};
        default: read_value = {16'd0, error_count[local_select[3:2]][2]};
      endcase
    end else if (high_word_select) begin
      read_value = high_word;
    end else if (entry_select) begin
      read_value = entry_read_data;
    end
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = access_step | counter_done;

  sched_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= counter_done ? counter_value[31:0] : read_value;
  end

endmodule
