// The register port before (sched_reg_port_frozen, from
// tests/formal/sched_reg_port_frozen.sv) and after the reset fix
// (sched_reg_port, from rtl/top/sched_reg_port.sv), side by side on the same
// pins, each with its own reset synchronizers and core-side responder.
module reg_port_side #(
  parameter bit PATCHED = 1'b1
) (
  input  logic        clk,
  input  logic        mgmt_clk,
  input  logic        rst_n,
  input  logic        mgmt_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_pending,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  output logic        access_start,
  output logic        core_rst,
  output logic        mgmt_rst
);

  logic        mgmt_rst_core;
  logic        access_done;
  logic [31:0] access_rdata;

  sched_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst(core_rst));
  sched_reset_sync u_mgmt_reset (.clk(mgmt_clk), .rst_n(mgmt_rst_n), .rst(mgmt_rst));

  if (PATCHED) begin : g_port
    sched_reset_sync u_mgmt_reset_core (.clk(clk), .rst_n(mgmt_rst_n), .rst(mgmt_rst_core));

    sched_reg_port u_reg_port (
      .clk, .rst(core_rst), .mgmt_clk, .mgmt_rst, .mgmt_rst_core, .scan_en(1'b0),
      .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
      .access_pending, .access_write, .access_address, .access_wdata,
      .access_start, .access_done, .access_rdata
    );
  end else begin : g_port
    assign mgmt_rst_core = 1'b0;

    sched_reg_port_frozen u_reg_port (
      .clk, .rst(core_rst), .mgmt_clk, .mgmt_rst, .scan_en(1'b0),
      .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
      .access_pending, .access_write, .access_address, .access_wdata,
      .access_start, .access_done, .access_rdata
    );
  end

  // responder
  // The dispatcher starts a pending access one cycle after it is offered and
  // ends it three cycles later. The read data is the address and its inverse.
  logic [1:0] busy_count;
  logic       busy;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_start <= 1'b0;
      busy <= 1'b0;
      busy_count <= '0;
    end else begin
      access_start <= access_pending & ~access_start & ~busy;
      if (access_start) begin
        busy <= 1'b1;
        busy_count <= 2'd2;
      end else if (busy && busy_count != 0) begin
        busy_count <= busy_count - 2'd1;
      end else begin
        busy <= 1'b0;
      end
    end
  end

  assign access_done = busy && busy_count == 0;
  assign access_rdata = {~access_address, access_address};

endmodule

module reg_port_resets_tb;

  // clocks
  // The management clock runs 13 ps slow, so its phase against clk drifts
  // from one case to the next.
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #0.625 clk = ~clk;

  bit mgmt_clk_run = 1'b1;

  initial begin
    #0.3;
    forever #5.0065 mgmt_clk = mgmt_clk_run ? ~mgmt_clk : 1'b0;
  end

  // pins
  logic        rst_n = 1'b1;
  logic        mgmt_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic        reg_ack_new, reg_ack_old;
  logic [31:0] reg_rdata_new, reg_rdata_old;
  logic        pending_new, pending_old;
  logic        write_new, write_old;
  logic [15:0] address_new, address_old;
  logic [31:0] wdata_new, wdata_old;
  logic        start_new, start_old;
  logic        core_rst_new, core_rst_old;
  logic        mgmt_rst_new, mgmt_rst_old;

  reg_port_side #(.PATCHED(1'b1)) u_new (
    .clk, .mgmt_clk, .rst_n, .mgmt_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(reg_ack_new), .reg_rdata(reg_rdata_new), .access_pending(pending_new),
    .access_write(write_new), .access_address(address_new), .access_wdata(wdata_new),
    .access_start(start_new), .core_rst(core_rst_new), .mgmt_rst(mgmt_rst_new)
  );

  reg_port_side #(.PATCHED(1'b0)) u_old (
    .clk, .mgmt_clk, .rst_n, .mgmt_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(reg_ack_old), .reg_rdata(reg_rdata_old), .access_pending(pending_old),
    .access_write(write_old), .access_address(address_old), .access_wdata(wdata_old),
    .access_start(start_old), .core_rst(core_rst_old), .mgmt_rst(mgmt_rst_old)
  );

  // stray traffic
  // An access started, or an acknowledge raised, while the window is open
  // came from the start state and not from the requester.
  bit window = 1'b0;
  bit ack_window = 1'b0;
  int stray_new = 0, stray_old = 0;
  int stray_ack_new = 0, stray_ack_old = 0;
  logic reg_ack_new_q = 1'b0, reg_ack_old_q = 1'b0;

  always @(posedge clk) begin
    if (window && start_new) stray_new++;
    if (window && start_old) stray_old++;
  end

  always @(posedge mgmt_clk) begin
    if (ack_window && reg_ack_new === 1'b1 && reg_ack_new_q !== 1'b1 && !reg_req) stray_ack_new++;
    if (ack_window && reg_ack_old === 1'b1 && reg_ack_old_q !== 1'b1 && !reg_req) stray_ack_old++;
    reg_ack_new_q <= reg_ack_new;
    reg_ack_old_q <= reg_ack_old;
  end

  // lockstep comparison
  bit compare = 1'b0;
  int mismatches = 0;

  always @(posedge clk or posedge mgmt_clk) begin
    if (compare && {reg_ack_new, reg_rdata_new, pending_new, start_new} !== {reg_ack_old, reg_rdata_old, pending_old, start_old}) begin
      mismatches++;
      if (mismatches <= 5)
        $display("mismatch at %0t: ack %b/%b rdata %h/%h pending %b/%b start %b/%b", $realtime,
                 reg_ack_new, reg_ack_old, reg_rdata_new, reg_rdata_old, pending_new, pending_old, start_new, start_old);
    end
  end

  // comparator check
  // +sanity holds the wait flop set for 2 us, which the comparison must see
  initial begin
    if ($test$plusargs("sanity")) begin
      #5000.0 force u_new.g_port.u_reg_port.mgmt_wait = 1'b1;
      #2000.0 release u_new.g_port.u_reg_port.mgmt_wait;
    end
  end

  // start state
  // Both copies get the same values, and the new wait flop a random one. The
  // acknowledge path starts low, or the management side would drop a stale
  // request by itself before the resets.
  task automatic deposit(logic request, logic ack, logic [15:0] address, logic [31:0] wdata, logic write, int seed);
    logic [7:0] noise;
    noise = 8'($urandom(seed));
    u_new.g_port.u_reg_port.request = request;
    u_old.g_port.u_reg_port.request = request;
    u_new.g_port.u_reg_port.reg_ack = ack;
    u_old.g_port.u_reg_port.reg_ack = ack;
    u_new.g_port.u_reg_port.request_address = address;
    u_old.g_port.u_reg_port.request_address = address;
    u_new.g_port.u_reg_port.request_wdata = wdata;
    u_old.g_port.u_reg_port.request_wdata = wdata;
    u_new.g_port.u_reg_port.request_write = write;
    u_old.g_port.u_reg_port.request_write = write;
    u_new.g_port.u_reg_port.core_ack = 1'b0;
    u_old.g_port.u_reg_port.core_ack = 1'b0;
    u_new.g_port.u_reg_port.core_state = type(u_new.g_port.u_reg_port.core_state)'(noise[2:1]);
    u_old.g_port.u_reg_port.core_state = type(u_old.g_port.u_reg_port.core_state)'(noise[2:1]);
    u_new.g_port.u_reg_port.ack_sync = 1'b0;
    u_old.g_port.u_reg_port.ack_sync = 1'b0;
    u_new.g_port.u_reg_port.u_ack_sync.first_stage = 1'b0;
    u_old.g_port.u_reg_port.u_ack_sync.first_stage = 1'b0;
    u_new.g_port.u_reg_port.request_sync = noise[4];
    u_old.g_port.u_reg_port.request_sync = noise[4];
    u_new.g_port.u_reg_port.mgmt_wait = noise[5];
    u_new.g_port.u_mgmt_reset_core.rst = noise[6];
    u_new.g_port.u_mgmt_reset_core.first_stage = noise[7];
  endtask

  // requester
  // Sets each ok when that copy acknowledged within 40 cycles of mgmt_clk,
  // and for a read, with the data that belongs to the address.
  task automatic access(logic write, logic [15:0] address, logic [31:0] wdata, output bit ok_new, output bit ok_old);
    int cycles;
    bit seen_new, seen_old;
    @(posedge mgmt_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    seen_new = 0;
    seen_old = 0;
    for (cycles = 0; cycles < 40 && !(seen_new && seen_old); cycles++) begin
      @(posedge mgmt_clk);
      if (reg_ack_new === 1'b1 && !seen_new) seen_new = (write || reg_rdata_new === {~address, address});
      if (reg_ack_old === 1'b1 && !seen_old) seen_old = (write || reg_rdata_old === {~address, address});
    end
    reg_req <= 1'b0;
    for (cycles = 0; cycles < 40 && (reg_ack_new === 1'b1 || reg_ack_old === 1'b1); cycles++) @(posedge mgmt_clk);
    ok_new = seen_new;
    ok_old = seen_old;
  endtask

  // one power-up case
  // rst_n is low for core_low ns and rises at 100 ns into the case.
  // mgmt_rst_n falls offset ns from that rise and is low for mgmt_low ns.
  // A negative offset lets mgmt_rst_n fall first.
  int cases = 0;
  int unsafe_new = 0, unsafe_old = 0, hung_new = 0, hung_old = 0;
  real unsafe_max_new = -1000.0, unsafe_max_old = -1000.0;
  real unsafe_min_new = 1000.0, unsafe_min_old = 1000.0;

  task automatic power_up(real core_low, real offset, real mgmt_low, logic request, logic ack, int seed, bit clock_held = 1'b0);
    realtime start;
    bit ok_new, ok_old, late_new, late_old;
    int stray_before_new, stray_before_old, ack_before_new, ack_before_old;

    start = $realtime;
    reg_req = 1'b0;
    stray_before_new = stray_new;
    stray_before_old = stray_old;
    ack_before_new = stray_ack_new;
    ack_before_old = stray_ack_old;
    fork
      begin
        // the start state appears just before the first reset falls
        #((offset < -core_low ? 100.0 + offset : 100.0 - core_low) - 0.5);
        deposit(request, ack, 16'($urandom(seed)), $urandom(seed + 1), 1'b1, seed);
      end
      begin
        #(100.0 - core_low) rst_n = 1'b0;
        #(core_low) rst_n = 1'b1;
      end
      begin
        #(100.0 + offset) mgmt_rst_n = 1'b0;
        #(mgmt_low) mgmt_rst_n = 1'b1;
      end
      begin
        #(100.0 - core_low + 6.0) window = 1'b1;
      end
      begin
        // acknowledges are judged once the management reset has acted
        if (clock_held) begin
          mgmt_clk_run = 1'b0;
          #(100.0 + offset + mgmt_low + 20.0) mgmt_clk_run = 1'b1;
          ack_window = 1'b1;
        end else begin
          wait (mgmt_rst_new === 1'b1 && mgmt_rst_old === 1'b1);
          @(posedge mgmt_clk);
          @(posedge mgmt_clk);
          ack_window = 1'b1;
        end
      end
    join

    // both sides settled, then two real accesses
    #200.0;
    window = 1'b0;
    access(1'b1, 16'h2155, 32'h1234_5678, ok_new, ok_old);
    access(1'b0, 16'h3a0c, '0, late_new, late_old);
    ok_new &= late_new;
    ok_old &= late_old;
    ack_window = 1'b0;
    #100.0;

    cases++;
    if (stray_new != stray_before_new || stray_ack_new != ack_before_new) begin
      unsafe_new++;
      if (offset > unsafe_max_new) unsafe_max_new = offset;
      if (offset < unsafe_min_new) unsafe_min_new = offset;
    end
    if (stray_old != stray_before_old || stray_ack_old != ack_before_old) begin
      unsafe_old++;
      if (offset > unsafe_max_old) unsafe_max_old = offset;
      if (offset < unsafe_min_old) unsafe_min_old = offset;
    end
    if (!ok_new) hung_new++;
    if (!ok_old) hung_old++;
    if (!ok_new || !ok_old)
      $display("case core_low %0.3f offset %0.3f mgmt_low %0.1f request %b ack %b: new %s, old %s", core_low, offset, mgmt_low,
               request, ack, ok_new ? "answers" : "hangs", ok_old ? "answers" : "hangs");
  endtask

  task automatic summary(string name);
    $display("%s: %0d cases, stray access or acknowledge new %0d old %0d, no answer new %0d old %0d, unsafe offsets new %0.3f to %0.3f old %0.3f to %0.3f",
             name, cases, unsafe_new, unsafe_old, hung_new, hung_old, unsafe_min_new, unsafe_max_new, unsafe_min_old, unsafe_max_old);
    cases = 0;
    unsafe_new = 0;
    unsafe_old = 0;
    hung_new = 0;
    hung_old = 0;
    unsafe_max_new = -1000.0;
    unsafe_max_old = -1000.0;
    unsafe_min_new = 1000.0;
    unsafe_min_old = 1000.0;
  endtask

  // single resets, random traffic
  int core_resets = 0, mgmt_resets = 0, pending_resets = 0, answered = 0, compared = 0;

  always @(posedge clk) if (compare) compared++;

  task automatic single_resets(int count, int seed);
    bit ok_new, ok_old;
    int kind;
    void'($urandom(seed));
    compare = 1'b1;
    repeat (count) begin
      kind = $urandom_range(0, 3);
      fork
        begin
          if (kind == 1) begin
            #($urandom_range(0, 400) / 10.0);
            core_resets++;
            if (u_old.g_port.u_reg_port.request === 1'b1 && reg_ack_old !== 1'b1) pending_resets++;
            rst_n = 1'b0;
            #($urandom_range(5, 60) * 1.0);
            rst_n = 1'b1;
          end else if (kind == 2) begin
            #($urandom_range(0, 400) / 10.0);
            mgmt_resets++;
            mgmt_rst_n = 1'b0;
            #($urandom_range(40, 90) * 1.0);
            mgmt_rst_n = 1'b1;
          end
        end
        begin
          access($urandom_range(0, 1), 16'($urandom), $urandom, ok_new, ok_old);
          if (ok_new && ok_old) answered++;
        end
      join
      #($urandom_range(100, 300) * 1.0);
    end
    compare = 1'b0;
  endtask

  initial begin
    real offset;
    int seed;
    bit ok_new, ok_old;
    string mode;
    real edge_lengths[2] = '{40.0, 6.5};
    real edge_rises[2] = '{25.0, 23.0};
    real edge_first[2] = '{-5.0, -2.5};
    real edge_last[2] = '{5.0, 0.5};

    if (!$value$plusargs("mode=%s", mode)) mode = "sweep";

    // clean start, management reset first
    mgmt_rst_n = 1'b0;
    #50.0 rst_n = 1'b0;
    #10.0 rst_n = 1'b1;
    #10.0 mgmt_rst_n = 1'b1;
    #200.0;

    if (mode == "sweep") begin
      // R4-4 sweep: both at their minimum lengths, fall of mgmt_rst_n moved
      // across the rise of rst_n in steps of a twentieth of a clk cycle
      seed = 1;
      for (offset = -50.0; offset <= 6.0; offset += 0.0625) begin
        power_up(5.0, offset, 40.0, 1'b1, 1'b0, seed++);
      end
      summary("rst_n 5 ns, mgmt_rst_n 40 ns");
      for (offset = -95.0; offset <= 6.0; offset += 0.0625) begin
        power_up(60.0, offset, 80.0, 1'b1, 1'b0, seed++);
      end
      summary("rst_n 60 ns, mgmt_rst_n 80 ns");
    end

    if (mode == "single") begin
      if (!$value$plusargs("seed=%d", seed)) seed = 7;
      single_resets(3000, seed);
      $display("single resets: %0d accesses, %0d answered on both, %0d core resets (%0d with a request pending), %0d management resets, %0d clk edges compared, %0d mismatches",
               3000, answered, core_resets, pending_resets, mgmt_resets, compared, mismatches);
    end

    if (mode == "edges") begin
      // A real request rises while the core is in reset, so that it is
      // pending when rst_n rises. mgmt_rst_n then falls offset ns from that
      // rise, for its minimum length, or for 6.5 ns between two edges of
      // mgmt_clk (a glitch that only clk sees).
      foreach (edge_lengths[length]) begin
        for (offset = edge_first[length]; offset <= edge_last[length]; offset += 0.125) begin
          int taken_new, taken_old, acks_new, acks_old;
          @(posedge mgmt_clk);
          #0.1;
          rst_n = 1'b0;
          reg_write = 1'b1;
          reg_addr = 16'h3007;
          reg_wdata = 32'h55;
          reg_req = 1'b1;
          taken_new = 0;
          taken_old = 0;
          acks_new = 0;
          acks_old = 0;
          fork
            #(edge_rises[length]) rst_n = 1'b1;
            begin
              #(edge_rises[length] + offset) mgmt_rst_n = 1'b0;
              #(edge_lengths[length]) mgmt_rst_n = 1'b1;
            end
            begin
              #(edge_rises[length]);
              repeat (80) begin
                @(posedge clk);
                if (start_new) taken_new++;
                if (start_old) taken_old++;
              end
            end
          join
          repeat (40) begin
            @(posedge mgmt_clk);
            if (reg_ack_new === 1'b1) acks_new++;
            if (reg_ack_old === 1'b1) acks_old++;
          end
          reg_req = 1'b0;
          #200.0;
          access(1'b0, 16'h0001, '0, ok_new, ok_old);
          $display("edges: mgmt_rst_n low %0.1f ns from %0.3f ns: accesses new %0d old %0d, acknowledged new %0d old %0d, next access answered new %0d old %0d",
                   edge_lengths[length], offset, taken_new, taken_old, acks_new != 0, acks_old != 0, ok_new, ok_old);
          if (!ok_new || !ok_old) begin
            mgmt_rst_n = 1'b0;
            #60.0 mgmt_rst_n = 1'b1;
            #200.0;
          end
        end
      end
    end

    if (mode == "stopped") begin
      // management reset applied while mgmt_clk is held, so it never acts
      power_up(5.0, -30.0, 40.0, 1'b1, 1'b0, 3, 1'b1);
      summary("stopped");
    end

    $finish;
  end

endmodule
