module viq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import viq_model_pkg::*;
  import viq_tb_pkg::*;

  localparam real REG_PERIOD_NS = 10.0;
  localparam int RST_CYCLES = 8;
  localparam int REG_RST_CYCLES = 4;
  localparam longint CYCLE_LIMIT = 40000;

  // design ports
  logic clk;
  logic rst_n;
  logic [LANES-1:0] disp_valid;
  logic [LANES*OP_BITS-1:0] disp_op;
  logic [LANES-1:0] disp_ready;
  logic [SLICES-1:0] issue_valid;
  logic [SLICES*OP_BITS-1:0] issue_op;
  logic [SLICES-1:0] cmpl_valid;
  logic [SLICES*9-1:0] cmpl_tag;
  logic flush_req;
  logic flush_ack;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  viq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_op(disp_op),
    .disp_ready(disp_ready),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .cmpl_valid(cmpl_valid),
    .cmpl_tag(cmpl_tag),
    .flush_req(flush_req),
    .flush_ack(flush_ack),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  viq_model model;
  viq_rename rename;
  viq_exec exec;

  string test_name;
  int seed;
  real period_ns;
  real reg_phase_ns;
  int bench_failures;
  int bench_reported;
  bit finished;

  // clk domain state
  longint cycle;
  event stepped;
  viq_bench_op queue[$];
  viq_bench_op by_serial[longint];
  viq_bench_op offered[LANES];
  longint serial_next;
  bit in_clk_reset;

  // dispatch knobs
  bit dispatch_on;
  bit auto_generate;
  int dispatch_width;
  int dispatch_percent;
  bit scatter_lanes;
  int retry_latency;

  // recovery unit knobs and state
  int ack_min;
  int ack_max;
  int ack_hold;
  int ack_queue[$];
  longint ack_at;
  int stray_ack_percent;
  longint flush_seen;
  int ack_delay;
  bit flush_taken;
  int ack_hold_left;
  longint last_ack_cycle;

  // reset-window knobs
  int reset_cmpl_percent;

  // completions on pipes with nothing in flight, every cycle
  logic [SLICES-1:0] flood_pipes;
  bit flood_bad_parity;
  longint flood_sent;

  // statistics
  longint accepted_count;
  longint issued_count;
  longint flush_count;
  int occupancy_log[longint];
  int accepted_log[longint];
  int issued_log[longint];
  logic [SLICES-1:0] issue_mask_log[longint];
  realtime time_log[longint];
  longint release_seen;
  longint first_accept_after_ack;
  int flush_mark;

  // register host
  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_HOLD, HOST_WAIT_RELEASE} host_state_t;
  event reg_stepped;
  host_state_t host_state;
  bit host_cmd_valid;
  bit host_cmd_write;
  logic [5:0] host_cmd_addr;
  logic [31:0] host_cmd_data;
  logic [31:0] host_result;
  bit host_abandoned;
  bit host_done;
  int host_hold;
  int host_wait;
  int host_hold_left;
  realtime host_req_time;
  realtime host_ack_time;

  function automatic void bench_fail(string message);
    bench_failures++;
    if (bench_reported < REPORT_LIMIT) begin
      $display("ERROR bench cycle %0d: %s", cycle, message);
      bench_reported++;
    end
  endfunction

  function automatic void note(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  function automatic void expect_equal(longint got, longint expected, string what);
    if (got != expected)
      bench_fail($sformatf("%s is %0d, expected %0d", what, got, expected));
  endfunction

  // ops

  function automatic viq_bench_op new_op();
    viq_bench_op op = new();
    op.serial = serial_next;
    serial_next++;
    return op;
  endfunction

  function automatic void enqueue(viq_bench_op op);
    by_serial[op.serial] = op;
    queue.push_back(op);
  endfunction

  function automatic viq_bench_op generate_op();
    viq_bench_op op = rename.make();
    op.serial = serial_next;
    serial_next++;
    by_serial[op.serial] = op;
    return op;
  endfunction

  // a directed op outside rename, on tags 192 and up
  function automatic viq_bench_op directed(bit single_cycle, int latency, int src0, int src1, int dst);
    viq_bench_op op = new_op();
    op.rob = rename.next_rob();
    op.single_cycle = single_cycle;
    op.latency = latency;
    if (src0 >= 0) begin
      op.src_valid[0] = 1;
      op.src_tag[0] = 8'(src0);
    end
    if (src1 >= 0) begin
      op.src_valid[1] = 1;
      op.src_tag[1] = 8'(src1);
    end
    if (dst >= 0) begin
      op.dst_valid = 1;
      op.dst_tag = 8'(dst);
    end
    return op;
  endfunction

  // clk domain step, at the falling edge: outputs of this cycle, inputs for its closing edge

  function automatic void bench_clk_reset();
    queue.delete();
    by_serial.delete();
    rename.reset();
    exec.reset();
    for (int lane = 0; lane < LANES; lane++)
      offered[lane] = null;
    flush_seen = -1;
    flush_taken = 0;
    ack_hold_left = 0;
    ack_at = -1;
  endfunction

  function automatic int next_ack_delay();
    if (ack_queue.size() > 0)
      return ack_queue.pop_front();
    return $urandom_range(ack_max, ack_min);
  endfunction

  task automatic clk_step();
    clk_view_t view;
    logic [LANES-1:0] ready;
    logic [SLICES-1:0] issued;
    logic [SLICES*OP_BITS-1:0] issued_ops;
    logic [SLICES-1:0] next_cmpl_valid;
    logic [SLICES*9-1:0] next_cmpl_tag;
    logic [LANES-1:0] next_valid;
    logic [LANES*OP_BITS-1:0] next_op;
    logic next_ack;
    viq_op dropped[$];

    ready = disp_ready;
    issued = issue_valid;
    issued_ops = issue_op;

    // core reset: rename, execution and recovery start again with it
    if (rst_n !== 1'b1) begin
      if (!in_clk_reset) begin
        in_clk_reset = 1;
        bench_clk_reset();
      end
      release_seen = CYCLE_LIMIT * 2;
      next_cmpl_valid = '0;
      next_cmpl_tag = '0;
      for (int p = 0; p < SLICES; p++)
        if (chance(reset_cmpl_percent)) begin
          next_cmpl_valid[p] = 1;
          next_cmpl_tag[p*9 +: 9] = tag_field(8'($urandom));
        end
      cmpl_valid = next_cmpl_valid;
      cmpl_tag = next_cmpl_tag;
      flush_ack = chance(reset_cmpl_percent);
      disp_valid = '0;
      view = sample_view();
      model.clk_step(cycle, view);
      return;
    end
    if (in_clk_reset)
      release_seen = cycle;
    in_clk_reset = 0;

    // recovery unit
    next_ack = 0;
    if (flush_req === 1'b1) begin
      if (flush_seen < 0) begin
        flush_seen = cycle;
        ack_delay = next_ack_delay();
        flush_taken = 0;
      end
      if (!flush_taken && ((ack_at >= 0 && cycle >= ack_at) || (ack_at < 0 && cycle - flush_seen >= ack_delay))) begin
        next_ack = 1;
        flush_taken = 1;
        ack_hold_left = ack_hold;
        ack_at = -1;
      end
    end else begin
      flush_seen = -1;
      flush_taken = 0;
      if (ack_hold_left > 0) begin
        next_ack = 1;
        ack_hold_left--;
      end else begin
        next_ack = chance(stray_ack_percent);
      end
    end
    if (cycle < release_seen + RESET_IGNORE)
      next_ack = chance(reset_cmpl_percent);

    // execution: completions of this cycle, then what issued in it
    exec.drive(cycle, next_cmpl_valid, next_cmpl_tag);
    for (int p = 0; p < SLICES; p++)
      if (flood_pipes[p] && !next_cmpl_valid[p]) begin
        next_cmpl_valid[p] = 1;
        next_cmpl_tag[p*9 +: 9] = tag_field(8'd250) ^ {flood_bad_parity, 8'd0};
        flood_sent++;
      end
    if (cycle < release_seen + RESET_IGNORE)
      for (int p = 0; p < SLICES; p++)
        if (!next_cmpl_valid[p] && chance(reset_cmpl_percent)) begin
          next_cmpl_valid[p] = 1;
          next_cmpl_tag[p*9 +: 9] = tag_field(8'($urandom));
        end
    for (int p = 0; p < SLICES; p++)
      if (next_cmpl_valid[p] && field_ok(next_cmpl_tag[p*9 +: 9]))
        rename.completed(next_cmpl_tag[p*9 +: 8]);
    for (int p = 0; p < SLICES; p++) begin
      logic [OP_BITS-1:0] word;
      viq_bench_op op;
      if (issued[p] !== 1'b1)
        continue;
      word = issued_ops[p*OP_BITS +: OP_BITS];
      if ($isunknown(word))
        continue;
      op = by_serial.exists(serial_of(word)) ? by_serial[serial_of(word)] : null;
      if (op == null || op.word() !== word || op.issued >= 0)
        continue;
      op.issued = cycle;
      op.pipe = p;
      exec.issue(p, cycle, word, op);
      rename.issued(op);
      issued_count++;
    end
    if (issued !== '0 && !$isunknown(issued))
      issue_mask_log[cycle] = issued;
    issued_log[cycle] = 0;
    for (int p = 0; p < SLICES; p++)
      if (issued[p] === 1'b1)
        issued_log[cycle]++;
    time_log[cycle] = $realtime;

    // rename: offer the oldest ops
    next_valid = '0;
    next_op = '0;
    for (int lane = 0; lane < LANES; lane++)
      offered[lane] = null;
    if (dispatch_on && chance(dispatch_percent)) begin
      int count = 0;
      int lanes[$];
      while (auto_generate && queue.size() < dispatch_width)
        queue.push_back(generate_op());
      for (int i = 0; i < queue.size() && count < dispatch_width; i++) begin
        if (queue[i].offer_at > cycle)
          break;
        count++;
      end
      if (scatter_lanes) begin
        int free[$];
        for (int lane = 0; lane < LANES; lane++)
          free.push_back(lane);
        free.shuffle();
        for (int i = 0; i < count; i++)
          lanes.push_back(free[i]);
        lanes.sort();
      end else begin
        for (int i = 0; i < count; i++)
          lanes.push_back(i);
      end
      for (int i = 0; i < count; i++) begin
        next_valid[lanes[i]] = 1;
        next_op[lanes[i]*OP_BITS +: OP_BITS] = queue[i].word();
        offered[lanes[i]] = queue[i];
      end
    end

    disp_valid = next_valid;
    disp_op = next_op;
    cmpl_valid = next_cmpl_valid;
    cmpl_tag = next_cmpl_tag;
    flush_ack = next_ack;

    view = sample_view();
    model.clk_step(cycle, view);

    // transfers leave the rename queue
    accepted_log[cycle] = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (offered[lane] != null && ready[lane] === 1'b1) begin
        foreach (queue[i])
          if (queue[i] == offered[lane]) begin
            queue.delete(i);
            break;
          end
        offered[lane].accepted = cycle;
        if (last_ack_cycle >= 0 && first_accept_after_ack < 0)
          first_accept_after_ack = cycle;
        accepted_count++;
        accepted_log[cycle]++;
      end
    occupancy_log[cycle] = model.pending_count();

    // the recovery unit sends discarded ops again, oldest first
    model.take_discarded(dropped);
    if (next_ack && flush_req === 1'b1) begin
      flush_count++;
      last_ack_cycle = cycle;
      first_accept_after_ack = -1;
    end
    for (int i = dropped.size() - 1; i >= 0; i--) begin
      longint old_serial = serial_of(dropped[i].word);
      viq_bench_op again;
      if (!by_serial.exists(old_serial)) begin
        bench_fail($sformatf("discarded op %h is not one of the bench's", dropped[i].word));
        continue;
      end
      again = by_serial[old_serial].retry(serial_next);
      serial_next++;
      if (retry_latency > 0 && !again.single_cycle)
        again.latency = retry_latency;
      by_serial[again.serial] = again;
      queue.push_front(again);
    end

    if (exec.breaches > 0) begin
      bench_fail($sformatf("the bench missed the execution contract's latency %0d times", exec.breaches));
      exec.breaches = 0;
    end
  endtask

  function automatic clk_view_t sample_view();
    clk_view_t view;
    view.rst_n = rst_n;
    view.disp_valid = disp_valid;
    view.disp_op = disp_op;
    view.disp_ready = disp_ready;
    view.issue_valid = issue_valid;
    view.issue_op = issue_op;
    view.cmpl_valid = cmpl_valid;
    view.cmpl_tag = cmpl_tag;
    view.flush_req = flush_req;
    view.flush_ack = flush_ack;
    return view;
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      clk_step();
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));
        finish_now();
      end
      ->stepped;
    end
  end

  // register host, at the falling edge of reg_clk

  always @(negedge reg_clk) begin
    if (!finished) begin
      reg_view_t view;
      view.reg_rst_n = reg_rst_n;
      view.reg_req = reg_req;
      view.reg_write = reg_write;
      view.reg_addr = reg_addr;
      view.reg_wdata = reg_wdata;
      view.reg_ack = reg_ack;
      view.reg_rdata = reg_rdata;
      model.reg_step(view);
      host_step();
      ->reg_stepped;
    end
  end

  task automatic host_step();
    if (reg_rst_n !== 1'b1) begin
      host_abort();
      return;
    end
    case (host_state)
      HOST_IDLE: if (host_cmd_valid && !host_done) begin
        reg_req = 1;
        reg_write = host_cmd_write;
        reg_addr = host_cmd_addr;
        reg_wdata = host_cmd_data;
        model.host_raised(host_cmd_write, host_cmd_addr, host_cmd_data);
        host_req_time = $realtime;
        host_ack_time = 0;
        host_wait = 0;
        host_state = HOST_WAIT_ACK;
      end
      HOST_WAIT_ACK: begin
        if (reg_ack === 1'b1) begin
          host_result = reg_rdata;
          host_ack_time = $realtime;
          if (host_hold > 0) begin
            host_hold_left = host_hold;
            host_state = HOST_HOLD;
          end else begin
            reg_req = 0;
            host_state = HOST_WAIT_RELEASE;
          end
        end else if (++host_wait > 100) begin
          bench_fail($sformatf("register access to %h got no reg_ack", host_cmd_addr));
          reg_req = 0;
          host_abandoned = 1;
          host_state = HOST_WAIT_RELEASE;
        end
      end
      HOST_HOLD: begin
        if (--host_hold_left <= 0) begin
          reg_req = 0;
          host_state = HOST_WAIT_RELEASE;
        end
      end
      HOST_WAIT_RELEASE: if (reg_ack !== 1'b1) begin
        host_state = HOST_IDLE;
        host_done = 1;
        host_cmd_valid = 0;
      end
      default: host_state = HOST_IDLE;
    endcase
    reg_write = reg_req ? reg_write : 1'($urandom);
  endtask

  function automatic void host_abort();
    reg_req = 0;
    if (host_state != HOST_IDLE) begin
      model.host_abandoned(host_cmd_write, host_cmd_addr, host_cmd_data);
      host_abandoned = 1;
      host_state = HOST_IDLE;
      host_done = 1;
      host_cmd_valid = 0;
    end
  endfunction

  task automatic reg_start(bit write, logic [5:0] addr, logic [31:0] data);
    wait (!host_cmd_valid || host_done);
    host_cmd_write = write;
    host_cmd_addr = addr;
    host_cmd_data = data;
    host_abandoned = 0;
    host_done = 0;
    host_ack_time = 0;
    host_req_time = 0;
    host_cmd_valid = 1;
  endtask

  task automatic reg_finish(output logic [31:0] result);
    wait (host_done);
    result = host_result;
  endtask

  task automatic reg_read(logic [5:0] addr, output logic [31:0] data);
    reg_start(0, addr, '0);
    reg_finish(data);
  endtask

  task automatic reg_write_word(logic [5:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_start(1, addr, data);
    reg_finish(ignored);
  endtask

  task automatic read_expect(logic [5:0] addr, logic [31:0] expected, logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if (host_abandoned)
      bench_fail($sformatf("read of %h was abandoned", addr));
    else if ((data & care) !== (expected & care))
      bench_fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, care));
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(reg_stepped);
  endtask

  task automatic wait_issued(viq_bench_op op, int limit = 400);
    int waited = 0;
    while (op.issued < 0 && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (op.issued < 0)
      bench_fail($sformatf("rob %0d did not issue within %0d cycles", op.rob, limit));
  endtask

  // wait for a flush that started after the mark, and for dispatch to resume
  task automatic wait_flush_done(int limit = 400, int mark = -1);
    int waited = 0;
    if (mark < 0)
      mark = flush_mark;
    while (!(model.flushes > mark && model.flush_state == FLUSH_IDLE && flush_req !== 1'b1) && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (model.flushes <= mark)
      bench_fail("flush_req did not rise");
    else if (model.flush_state != FLUSH_IDLE)
      bench_fail("the flush did not end with dispatch resuming");
    flush_mark = model.flushes;
  endtask

  // stop rename and let every accepted op issue and complete
  task automatic drain(int limit = 600);
    int waited = 0;
    auto_generate = 0;
    while ((queue.size() > 0 || model.pending_count() > 0 || model.inflight_total() > 0 || exec.busy() > 0 ||
            model.flush_state != FLUSH_IDLE || flush_req === 1'b1) && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (waited >= limit)
      bench_fail($sformatf("not drained after %0d cycles: %0d queued, %0d waiting, %0d in flight",
                           limit, queue.size(), model.pending_count(), model.inflight_total()));
    wait_cycles(4);
  endtask

  // resets, applied asynchronously in the first half of a clk or reg_clk cycle

  task automatic to_clk_phase(real fraction);
    @(stepped);
    #(period_ns / 2.0 + fraction * period_ns);
  endtask

  task automatic to_reg_phase(real fraction);
    @(reg_stepped);
    #(REG_PERIOD_NS / 2.0 + fraction * REG_PERIOD_NS);
  endtask

  task automatic pulse_rst(int cycles = RST_CYCLES);
    rst_n = 0;
    #(cycles * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_reg_rst(int cycles = REG_RST_CYCLES);
    reg_rst_n = 0;
    host_abort();
    #(cycles * REG_PERIOD_NS);
    reg_rst_n = 1;
  endtask

  // a time in the first half of both a reg_clk and a clk cycle
  task automatic to_both_phases();
    to_reg_phase(0.1);
    @(posedge clk);
    #(0.2 * period_ns);
  endtask

  task automatic pulse_both();
    fork
      pulse_rst();
      pulse_reg_rst();
    join
  endtask

  task automatic power_up();
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        #(RST_CYCLES * period_ns);
        to_clk_phase(0.2);
        rst_n = 1;
      end
      begin
        #(REG_RST_CYCLES * REG_PERIOD_NS);
        to_reg_phase(0.3);
        reg_rst_n = 1;
      end
    join
    wait_cycles(FIRST_DISPATCH + 2);
    wait_reg_cycles(3);
  endtask

  function automatic void traffic(int width, int percent, int src, int dep, int dst, int single, int lat_min, int lat_max, int long_percent);
    dispatch_width = width;
    dispatch_percent = percent;
    rename.src_percent = src;
    rename.dep_percent = dep;
    rename.dst_percent = dst;
    rename.single_percent = single;
    rename.latency_min = lat_min;
    rename.latency_max = lat_max;
    rename.long_percent = long_percent;
    auto_generate = 1;
    dispatch_on = 1;
  endfunction

  // wait until the op has left the rename queue
  task automatic wait_accepted(viq_bench_op op, int limit = 200);
    int waited = 0;
    while (queue_has(op) && waited < limit) begin
      @(stepped);
      waited++;
    end
    if (queue_has(op))
      bench_fail($sformatf("rob %0d was not accepted within %0d cycles", op.rob, limit));
  endtask

  function automatic bit queue_has(viq_bench_op op);
    foreach (queue[i])
      if (queue[i] == op)
        return 1;
    return 0;
  endfunction

  task automatic set_enables(logic [7:0] mask);
    reg_write_word(ADDR_DISP_ENABLE, {24'd0, mask});
  endtask

  // an op accepted with bad parity may be flagged once more before the flush clears it
  task automatic check_log(int kind, int slice, int rob, int count);
    logic [31:0] data;
    int slack;
    reg_read(ADDR_ERR_LOG, data);
    if (data[0] !== 1'b1 || data[3:1] != kind || (slice >= 0 && data[6:4] != slice) || (rob >= 0 && data[19:12] != rob))
      bench_fail($sformatf("ERR_LOG is %h, expected kind %0d slice %0d rob %0d", data, kind, slice, rob));
    slack = model.count_slack;
    reg_read(ADDR_ERR_COUNT, data);
    if (count >= 0 && (data < count || data > count + slack))
      bench_fail($sformatf("ERR_COUNT is %0d, expected %0d (or up to %0d more)", data, count, slack));
    $display("cycle %0d: ERR_COUNT %0d", cycle, data);
  endtask

  task automatic clear_log();
    reg_write_word(ADDR_ERR_LOG, $urandom);
    read_expect(ADDR_ERR_LOG, 0);
    read_expect(ADDR_ERR_COUNT, 0);
  endtask

  // sustained independent dispatch over all eight slices

  task automatic test_workload();
    longint start;
    longint open;
    longint close;
    longint accepted;
    longint issues;
    real dispatch_rate;
    real issue_rate;

    traffic(6, 100, 50, 0, 70, 75, 2, 6, 0);
    start = cycle;
    wait_cycles(1400);
    dispatch_on = 0;

    // window between two cycles of equal occupancy
    open = start + 150;
    close = -1;
    for (longint c = start + 1400; c >= open + 1000; c--)
      if (close < 0 && occupancy_log.exists(c - 1) && occupancy_log[c - 1] == occupancy_log[open - 1])
        close = c;
    if (close < 0) begin
      bench_fail("no cycle closes the throughput window at the opening occupancy");
      close = start + 1400;
    end
    accepted = 0;
    issues = 0;
    for (longint c = open; c < close; c++) begin
      accepted += accepted_log[c];
      issues += issued_log[c];
    end
    dispatch_rate = real'(accepted) / real'(close - open);
    issue_rate = real'(issues) / real'(close - open);
    $display("FIGURE dispatch_per_cycle %.3f", dispatch_rate);
    $display("FIGURE issue_per_cycle %.3f", issue_rate);
    $display("FIGURE load_from_ns %.3f", time_log[open] - period_ns / 2.0);
    $display("FIGURE load_to_ns %.3f", time_log[close - 1] + period_ns / 2.0);
    $display("workload window: cycles %0d to %0d at occupancy %0d, %0d accepted, %0d issued",
             open, close, occupancy_log[open - 1], accepted, issues);
    if (dispatch_rate < 6.0)
      bench_fail($sformatf("dispatch rate %.3f is below 6.0", dispatch_rate));
    if (issue_rate < 6.0)
      bench_fail($sformatf("issue rate %.3f is below 6.0", issue_rate));
  endtask

  // empty queue, no dispatch, no completions

  task automatic test_idle();
    longint from;
    traffic(6, 100, 50, 0, 70, 75, 2, 6, 0);
    wait_cycles(12);
    drain();
    from = cycle;
    wait_cycles(600);
    for (longint c = from; c < cycle; c++)
      if (issue_mask_log.exists(c))
        bench_fail($sformatf("issue_valid %b in idle cycle %0d", issue_mask_log[c], c));
    $display("FIGURE load_from_ns %.3f", time_log[from] - period_ns / 2.0);
    $display("FIGURE load_to_ns %.3f", time_log[cycle - 1] + period_ns / 2.0);
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_ERR_LOG, 0);
  endtask

  // dispatch into two enabled slices

  task automatic test_partial();
    longint from;
    longint issues;
    logic [7:0] enables = 8'h24;
    set_enables(enables);
    read_expect(ADDR_DISP_ENABLE, {24'd0, enables});
    traffic(2, 100, 50, 0, 70, 75, 2, 6, 0);
    wait_cycles(50);
    from = cycle;
    wait_cycles(700);
    issues = 0;
    for (longint c = from; c < cycle; c++) begin
      issues += issued_log[c];
      if (issue_mask_log.exists(c) && (issue_mask_log[c] & ~enables) != 0)
        bench_fail($sformatf("issue_valid %b outside the enabled slices %b", issue_mask_log[c], enables));
    end
    $display("FIGURE partial_issue_per_cycle %.3f", real'(issues) / real'(cycle - from));
    $display("FIGURE load_from_ns %.3f", time_log[from] - period_ns / 2.0);
    $display("FIGURE load_to_ns %.3f", time_log[cycle - 1] + period_ns / 2.0);
    drain();
    set_enables(8'hFF);
  endtask

  // directed ops: every op in the queue, in order, as fast as accepted
  task automatic directed_mode();
    drain();
    auto_generate = 0;
    dispatch_on = 1;
    dispatch_width = 6;
    dispatch_percent = 100;
    scatter_lanes = 0;
  endtask

  task automatic wait_all_issued(viq_bench_op ops[$], int limit = 400);
    foreach (ops[i])
      wait_issued(ops[i], limit);
  endtask

  // Ops in one slice, listed oldest first, that a completion in cycle done
  // wakes. Each issues one cycle after the older one, or once it is
  // selectable if it was accepted late.
  task automatic expect_age_order(viq_bench_op ops[$], longint done, int slice, string what);
    longint expected = done + 2;
    foreach (ops[i]) begin
      expected = max2(expected + 1, max2(done + 2, ops[i].accepted + SELECT_AFTER_TRANSFER) + 1);
      if (ops[i].issued != expected || ops[i].pipe != slice) begin
        bench_fail($sformatf("%s: rob %0d, %0d of %0d by age, issued in cycle %0d on pipe %0d, expected cycle %0d on pipe %0d",
                             what, ops[i].rob, i + 1, ops.size(), ops[i].issued, ops[i].pipe, expected, slice));
        break;
      end
    end
  endtask

  // Each round fills the slice, lets one set of ops go, refills the entries
  // they freed and then wakes every op in one cycle. The slice is full, so the
  // younger ops can only go where the leaving ops were, whichever entries the
  // slice chose for them. Rounds 5 to 8 let go the complement of rounds 1 to
  // 4, so whatever order the entries have, one round of each pair puts
  // younger ops ahead of older ones in that order.
  task automatic order_round(int slice, int round);
    viq_bench_op first;
    viq_bench_op holder;
    viq_bench_op last_fill;
    viq_bench_op leaving[$];
    viq_bench_op staying[$];
    longint woken;
    longint done;
    int tag_leave = 236;
    int tag_stay = 237;

    directed_mode();
    first = directed(0, LONG_LATENCY, -1, -1, tag_leave);
    enqueue(first);
    wait_issued(first);
    woken = first.issued + LONG_LATENCY;

    // the holder goes with the first set and then wakes the rest
    holder = directed(0, LONG_LATENCY, tag_leave, -1, tag_stay);
    enqueue(holder);
    leaving.push_back(holder);
    for (int e = 1; e < ENTRIES; e++) begin
      bit leave;
      case (round >= 5 ? round - 4 : round)
        0: leave = 0;
        1: leave = e <= ENTRIES / 2 - 3 || e == ENTRIES - 1;
        2: leave = e < ENTRIES * 2 / 3;
        3: leave = e % 2 == 0;
        default: leave = e >= ENTRIES / 2 - 3 && e < ENTRIES - 6;
      endcase
      if (round >= 5)
        leave = !leave;
      last_fill = directed(e % 3 == 0, 0, leave ? tag_leave : tag_stay, e % 4 == 1 ? 193 : -1, -1);
      enqueue(last_fill);
      if (leave)
        leaving.push_back(last_fill);
      else
        staying.push_back(last_fill);
    end
    for (int k = 0; k < leaving.size(); k++) begin
      viq_bench_op op = directed(k % 2, 0, -1, tag_stay, -1);
      op.offer_at = woken + 3 + leaving.size();
      enqueue(op);
      staying.push_back(op);
    end

    wait_all_issued(staying, 300);
    note($sformatf("round %0d: %0d ops leave first, the last fill was accepted %0d cycles before their wakeup",
                   round, leaving.size(), woken - last_fill.accepted));
    expect_age_order(leaving, woken, slice, "first set");
    done = holder.issued + LONG_LATENCY;
    expect_age_order(staying, done, slice, "full slice");
  endtask

  task automatic test_chains();
    viq_bench_op ops[$];
    viq_bench_op producer;
    viq_bench_op consumer;
    viq_bench_op early;
    viq_bench_op second;
    longint done;
    int worst;

    note("a chain inside one group crosses slices at every step");
    directed_mode();
    for (int k = 0; k < LANES; k++) begin
      ops.push_back(directed(1, 0, k == 0 ? -1 : 192 + k - 1, -1, 192 + k));
      enqueue(ops[k]);
    end
    wait_all_issued(ops);
    expect_equal(ops[0].issued - ops[0].accepted, 4, "issue latency of an independent op");
    worst = 0;
    for (int k = 1; k < LANES; k++) begin
      if (ops[k].issued - ops[k-1].issued > worst)
        worst = ops[k].issued - ops[k-1].issued;
      if (ops[k].pipe == ops[k-1].pipe)
        bench_fail("two ops of one group issued from one slice");
    end
    $display("FIGURE cross_slice_wakeup_cycles %0d", worst);
    if (worst > 4)
      bench_fail($sformatf("a dependent in another slice issued %0d cycles after its single-cycle producer, at most 4 allowed", worst));
    for (int k = 1; k < LANES; k++)
      expect_equal(ops[k].issued - ops[k-1].issued, 4, "cross-slice dependent issue distance");

    note("multi-cycle producer, dependent in the same group");
    ops.delete();
    producer = directed(0, 7, -1, -1, 200);
    consumer = directed(1, 0, 200, -1, 201);
    enqueue(producer);
    enqueue(consumer);
    wait_issued(consumer);
    expect_equal(consumer.issued - producer.issued, 7 + 3, "wakeup distance after a 7-cycle producer");

    note("one slice: a resident chain of single-cycle ops issues back to back");
    drain();
    set_enables(8'h08);
    ops.delete();
    producer = directed(0, 20, -1, -1, 202);
    enqueue(producer);
    for (int k = 0; k < 8; k++) begin
      ops.push_back(directed(1, 0, k == 0 ? 202 : 203 + k - 1, -1, 203 + k));
      enqueue(ops[k]);
    end
    wait_all_issued(ops);
    expect_equal(ops[0].issued - producer.issued, 20 + 3, "first op after a 20-cycle producer");
    for (int k = 1; k < 8; k++) begin
      expect_equal(ops[k].issued - ops[k-1].issued, 1, "same-slice single-cycle back-to-back distance");
      expect_equal(ops[k].pipe, 3, "pipe of the only enabled slice");
    end
    drain();
    set_enables(8'hFF);

    note("a completion and a dispatch reading its tag in one cycle");
    directed_mode();
    producer = directed(0, 10, -1, -1, 212);
    enqueue(producer);
    wait_issued(producer);
    done = producer.issued + 10;
    early = directed(1, 0, 212, -1, -1);
    early.offer_at = done - 1;
    consumer = directed(1, 0, 212, -1, -1);
    consumer.offer_at = done;
    enqueue(early);
    enqueue(consumer);
    wait_issued(consumer);
    expect_equal(early.accepted, done - 1, "cycle of the op accepted before the completion");
    expect_equal(consumer.accepted, done, "cycle of the op accepted with the completion");
    expect_equal(early.issued, done + 3, "issue of a waiting op woken by a completion");
    expect_equal(consumer.issued, done + 4, "issue of an op accepted with its completion");

    note("a clear and a set of one bit in one cycle: the clear wins, waiters still wake");
    directed_mode();
    producer = directed(0, 12, -1, -1, 214);
    early = directed(1, 0, 214, -1, -1);
    enqueue(producer);
    enqueue(early);
    wait_issued(producer);
    done = producer.issued + 12;
    second = directed(0, 6, -1, -1, 214);
    second.offer_at = done;
    consumer = directed(1, 0, 214, -1, -1);
    consumer.offer_at = done + 1;
    enqueue(second);
    enqueue(consumer);
    wait_issued(consumer);
    expect_equal(second.accepted, done, "cycle of the second writer");
    expect_equal(early.issued, done + 3, "issue of the resident waiter");
    expect_equal(consumer.issued, second.issued + 6 + 3, "issue of the reader of the second writer");

    note("two completions of one tag in one cycle");
    directed_mode();
    producer = directed(0, 20, -1, -1, 216);
    second = directed(0, 20, -1, -1, 216);
    consumer = directed(1, 0, 216, -1, -1);
    consumer.offer_at = cycle + 2;
    enqueue(producer);
    enqueue(second);
    enqueue(consumer);
    wait_issued(consumer);
    expect_equal(second.issued, producer.issued, "issue cycle of two ops of one group");
    expect_equal(consumer.issued, producer.issued + 20 + 3, "issue after two completions of one tag");
    drain();

    note("one slice: ops woken together issue oldest first, after refills in complementary sets of entries");
    set_enables(8'h08);
    for (int round = 0; round < 9; round++)
      order_round(3, round);
    drain();
    set_enables(8'hFF);

    note("ops that wake together issue oldest first, in slices filled deep");
    for (int round = 0; round < 5; round++) begin
      longint start;
      int depth = round < 3 ? ENTRIES - 4 : ENTRIES;
      directed_mode();
      ops.delete();
      producer = directed(0, 40 + 2 * round, -1, -1, 230);
      second = directed(0, 26, -1, -1, 231);
      enqueue(producer);
      enqueue(second);
      start = cycle;
      for (int k = 0; k < SLICES * depth; k++) begin
        viq_bench_op op;
        int tag = (round > 0 && k % 2 == 1) ? 231 : 230;
        bit refill = round != 3 && k >= SLICES * depth * 3 / 4;
        if (refill)
          tag = 230;
        op = directed(k % 3 == 0, 0, k % 5 == 0 ? 232 : tag, k % 5 == 0 ? tag : (k % 4 == 0 ? 233 : -1), k % 3 == 0 ? 234 : -1);
        op.latency = 2 + k % 5;
        if (refill)
          op.offer_at = start + 34 + round;
        ops.push_back(op);
        enqueue(op);
      end
      wait_all_issued(ops, 600);
    end
    drain();

    note("dependent code at low occupancy with long producers and the shortest watchdog");
    reg_write_word(ADDR_WD_COUNT, 0);
    read_expect(ADDR_WD_COUNT, 4);
    scatter_lanes = 1;
    traffic(2, 40, 70, 70, 75, 50, 2, 20, 10);
    wait_cycles(1200);
    drain();
  endtask

  // mixed traffic

  task automatic test_random();
    scatter_lanes = 1;
    stray_ack_percent = 2;
    for (int phase = 0; phase < 12; phase++) begin
      traffic($urandom_range(6, 1), $urandom_range(100, 30), $urandom_range(90, 20), $urandom_range(80, 0),
              $urandom_range(80, 40), $urandom_range(80, 30), 2, $urandom_range(30, 4), $urandom_range(20, 0));
      scatter_lanes = phase != 8;
      rename.set_tag_limit(phase % 3 == 1 ? 44 : RENAME_TAGS);
      if (phase == 3)
        reg_write_word(ADDR_WD_COUNT, 1);
      if (phase == 6 || phase == 9)
        set_enables(8'($urandom_range(255, 1)));
      if (phase == 10)
        set_enables(8'hFF);
      wait_cycles(250);
    end
    stray_ack_percent = 0;
    drain();
    rename.set_tag_limit(RENAME_TAGS);
    read_expect(ADDR_WD_COUNT, 4);
  endtask

  // every error kind from the ports and INJECT

  task automatic front(viq_bench_op op);
    by_serial[op.serial] = op;
    queue.push_front(op);
  endtask

  // One op misses the wakeup of its source and is woken by a second
  // completion of the tag delta cycles later. Up to WD_COUNT cycles no error
  // may follow. Beyond that a lost-wakeup error may follow or not, and the
  // bench takes either, but then it must be exactly that error.
  task automatic repaired_wakeup(int slice, int wd, int delta);
    viq_bench_op first;
    viq_bench_op second;
    viq_bench_op consumer;
    longint base;
    longint woken;
    longint rewoken;
    int mark;
    int robs[$];

    directed_mode();
    reg_write_word(ADDR_INJECT, slice << 4 | 2);
    base = cycle;
    woken = base + 30;
    rewoken = woken + delta;
    first = directed(0, 0, -1, -1, 205);
    first.due_at = woken;
    second = directed(0, 0, -1, -1, 205);
    second.due_at = rewoken;
    consumer = directed(1, 0, 205, -1, -1);
    enqueue(first);
    enqueue(second);
    enqueue(consumer);
    wait_accepted(consumer);
    model.wake_may_drop(consumer.word());
    mark = model.flushes;
    robs = '{consumer.rob};
    if (delta > wd)
      model.allow_fault(KIND_LOST_WAKEUP, slice, robs, woken + 2 + wd + 1 + FLUSH_MIN, rewoken + 1 + FLUSH_MAX,
                        $sformatf("lost wakeup repaired after %0d cycles", delta));
    wait_cycles(int'(rewoken + 1 + FLUSH_MAX + 4 - cycle));

    if (model.flushes > mark) begin
      if (delta <= wd)
        bench_fail($sformatf("a flush followed a wakeup repaired after %0d cycles, WD_COUNT is %0d", delta, wd));
      wait_flush_done(200, mark);
      check_log(KIND_LOST_WAKEUP, slice, consumer.rob, 0);
      clear_log();
      if (consumer.issued >= 0 && consumer.issued != rewoken + 3)
        bench_fail($sformatf("rob %0d issued in cycle %0d, expected %0d or not before the flush", consumer.rob, consumer.issued, rewoken + 3));
      note($sformatf("repaired after %0d cycles with WD_COUNT %0d: lost-wakeup error", delta, wd));
    end else begin
      expect_equal(consumer.issued, rewoken + 3, "issue cycle of an op woken by the second completion");
      read_expect(ADDR_ERR_LOG, 0);
      note($sformatf("repaired after %0d cycles with WD_COUNT %0d: no error", delta, wd));
    end
    drain();
  endtask

  task automatic test_errors();
    viq_bench_op bad;
    viq_bench_op producer;
    viq_bench_op other;
    viq_bench_op consumer;
    viq_bench_op ops[$];
    int robs[$];
    longint done;
    longint rise;
    int slice;
    int pipe;
    int wd;
    logic [7:0] rob_row;
    int repair_delays[$] = '{7, 8, 9, 10, 12, 16, 24, 32, 38};

    note("dispatch parity, in a source field and in an unused destination field");
    traffic(6, 100, 50, 30, 70, 60, 2, 8, 0);
    wait_cycles(40);
    bad = directed(1, 0, 194, 195, 196);
    bad.bad_field[1] = 1;
    front(bad);
    wait_flush_done();
    if (bad.issued >= 0)
      bench_fail("an op with a dispatch parity error issued");
    wait_cycles(10);
    check_log(KIND_DISPATCH_PARITY, 0, bad.rob, 0);
    clear_log();

    bad = directed(1, 0, -1, -1, -1);
    bad.bad_field[2] = 1;
    front(bad);
    wait_flush_done();
    check_log(KIND_DISPATCH_PARITY, 0, bad.rob, 0);
    clear_log();

    note("completion parity: no wakeup, and the consumer is retried after the flush");
    producer = directed(0, 8, -1, -1, 197);
    producer.bad_completion = 1;
    consumer = directed(1, 0, 197, -1, -1);
    front(consumer);
    front(producer);
    wait_flush_done();
    check_log(KIND_COMPLETION_PARITY, 0, 0, 0);
    clear_log();

    note("select parity: the op never leaves on issue_*");
    directed_mode();
    slice = 3;
    set_enables(8'h1 << slice);
    reg_write_word(ADDR_INJECT, slice << 4 | 1);
    read_expect(ADDR_INJECT, 0);
    bad = directed(1, 0, -1, -1, 198);
    enqueue(bad);
    wait_accepted(bad);
    model.forbid(bad.word());
    robs = '{bad.rob};
    model.expect_fault(KIND_SELECT_PARITY, slice, robs, bad.accepted + 3 + FLUSH_MIN, bad.accepted + 3 + FLUSH_MAX, "select parity");
    wait_flush_done();
    check_log(KIND_SELECT_PARITY, slice, bad.rob, 0);
    clear_log();
    drain();

    note("grant: two entries woken together");
    slice = 6;
    set_enables(8'h1 << slice);
    reg_write_word(ADDR_INJECT, slice << 4 | 3);
    read_expect(ADDR_INJECT, 0);
    producer = directed(0, 12, -1, -1, 199);
    consumer = directed(1, 0, 199, -1, -1);
    other = directed(1, 0, 199, -1, -1);
    enqueue(producer);
    enqueue(consumer);
    enqueue(other);
    wait_issued(producer);
    wait_accepted(other);
    model.forbid(consumer.word());
    model.forbid(other.word());
    done = producer.issued + 12;
    robs.delete();
    model.expect_fault(KIND_GRANT, slice, robs, done + 2 + FLUSH_MIN, done + 2 + FLUSH_MAX, "double grant");
    wait_flush_done();
    check_log(KIND_GRANT, slice, -1, 0);
    clear_log();
    drain();

    note("lost wakeup");
    slice = 1;
    reg_write_word(ADDR_WD_COUNT, 8);
    set_enables(8'h1 << slice);
    reg_write_word(ADDR_INJECT, slice << 4 | 2);
    producer = directed(0, 10, -1, -1, 200);
    consumer = directed(1, 0, 200, -1, -1);
    enqueue(producer);
    enqueue(consumer);
    wait_issued(producer);
    model.forbid(consumer.word());
    done = producer.issued + 10;
    robs = '{consumer.rob};
    model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + 8 + 2, done + SCRUB_PERIOD + 8 + 8 + 8, "lost wakeup");
    wait_flush_done(600);
    check_log(KIND_LOST_WAKEUP, slice, consumer.rob, 0);
    clear_log();
    drain();

    note("lost wakeup repaired by a second completion, at WD_COUNT and just beyond");
    set_enables(8'h04);
    foreach (repair_delays[i])
      repaired_wakeup(2, 8, repair_delays[i]);
    reg_write_word(ADDR_WD_COUNT, 20);
    repaired_wakeup(2, 20, 20);
    repaired_wakeup(2, 20, 23);
    reg_write_word(ADDR_WD_COUNT, 8);

    note("a second INJECT for a slice replaces the one still pending there");
    slice = 4;
    set_enables(8'h1 << slice);
    reg_write_word(ADDR_INJECT, slice << 4 | 1);
    reg_write_word(ADDR_INJECT, slice << 4 | 2);
    read_expect(ADDR_INJECT, 0);
    producer = directed(0, 10, -1, -1, 206);
    consumer = directed(1, 0, 206, -1, -1);
    enqueue(producer);
    enqueue(consumer);
    wait_issued(producer);
    model.forbid(consumer.word());
    done = producer.issued + 10;
    robs = '{consumer.rob};
    model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + 8 + 2, done + 1 + 9 * ENTRIES + 8 + 16 + FLUSH_MAX,
                       "lost wakeup planted over a select parity fault");
    wait_flush_done(600);
    check_log(KIND_LOST_WAKEUP, slice, consumer.rob, 0);
    clear_log();
    drain();
    reg_write_word(ADDR_WD_COUNT, 32);

    // The row carries one rob_id and the single ops below its complement, so
    // that a field read from a stale entry shows in ERR_LOG.
    note("grant: a row of entries from the lowest up woken together");
    slice = 6;
    rob_row = 8'hF5;
    set_enables(8'h1 << slice);
    reg_write_word(ADDR_INJECT, slice << 4 | 3);
    read_expect(ADDR_INJECT, 0);
    producer = directed(0, 40, -1, -1, 199);
    enqueue(producer);
    wait_issued(producer);
    ops.delete();
    for (int k = 0; k < ENTRIES - 4; k++) begin
      ops.push_back(directed(k % 2, 0, 199, 198, -1));
      ops[k].rob = rob_row;
      enqueue(ops[k]);
    end
    wait_accepted(ops[ENTRIES - 5]);
    foreach (ops[k])
      model.forbid(ops[k].word());
    done = producer.issued + 40;
    robs.delete();
    model.expect_fault(KIND_GRANT, slice, robs, done + 2 + FLUSH_MIN, done + 2 + FLUSH_MAX, "double grant in a row");
    wait_flush_done();
    check_log(KIND_GRANT, slice, -1, 0);
    clear_log();
    drain();

    note("stored tag parity: one waiting op among stale entries");
    wd = 32;
    reg_write_word(ADDR_INJECT, slice << 4 | 4);
    read_expect(ADDR_INJECT, 0);
    producer = directed(0, LONG_LATENCY, -1, -1, 221);
    consumer = directed(1, 0, 221, -1, -1);
    consumer.rob = rob_row ^ 8'hFF;
    enqueue(producer);
    enqueue(consumer);
    wait_accepted(consumer);
    model.forbid(consumer.word());
    robs = '{consumer.rob};
    model.expect_fault(KIND_STORED_PARITY, slice, robs, cycle, consumer.accepted + 9 * ENTRIES + wd + 16 + FLUSH_MAX,
                       "stored tag parity of one op");
    wait_flush_done(600);
    check_log(KIND_STORED_PARITY, slice, consumer.rob, 0);
    clear_log();
    drain();

    // the first completion matches only stale source tags of the row, so the
    // dropped wakeup must be the consumer's
    note("lost wakeup at a limit above 32, after a completion that only stale entries match");
    wd = 40;
    reg_write_word(ADDR_WD_COUNT, wd);
    reg_write_word(ADDR_INJECT, slice << 4 | 2);
    read_expect(ADDR_INJECT, 0);
    other = directed(0, 6, -1, -1, 198);
    producer = directed(0, 16, -1, -1, 200);
    consumer = directed(1, 0, 200, -1, -1);
    consumer.rob = rob_row ^ 8'hFF;
    enqueue(other);
    enqueue(producer);
    enqueue(consumer);
    wait_issued(producer);
    model.forbid(consumer.word());
    done = producer.issued + 16;
    robs = '{consumer.rob};
    model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + wd + 2, done + 1 + 9 * ENTRIES + wd + 16 + FLUSH_MAX,
                       "lost wakeup at a long limit");
    wait_flush_done(600);
    check_log(KIND_LOST_WAKEUP, slice, consumer.rob, 0);
    clear_log();
    drain();
    reg_write_word(ADDR_WD_COUNT, 32);

    note("stored tag parity: a chain keeps entries waiting past a scrub round");
    slice = 5;
    set_enables(8'h1 << slice);
    ops.delete();
    robs.delete();
    for (int k = 0; k < 5; k++) begin
      ops.push_back(directed(k == 4, k == 4 ? 0 : 60, k == 0 ? -1 : 220 + 2 * (k - 1), -1, k == 4 ? -1 : 220 + 2 * k));
      enqueue(ops[k]);
      if (k > 0)
        robs.push_back(ops[k].rob);
    end
    wait_accepted(ops[4]);
    retry_latency = 4;
    model.expect_fault(KIND_STORED_PARITY, slice, robs, cycle, cycle + 2 * SCRUB_PERIOD + 32 + 96, "stored tag parity");
    reg_write_word(ADDR_INJECT, slice << 4 | 4);
    wait_flush_done(800);
    check_log(KIND_STORED_PARITY, slice, -1, 0);
    clear_log();
    drain();
    retry_latency = 0;
    set_enables(8'hFF);

    note("count error: a completion with nothing in flight");
    exec.stray(3, tag_field(8'd230));
    wait_flush_done();
    check_log(KIND_COUNT, 0, 0, 0);

    note("a later error only counts");
    exec.stray(5, tag_field(8'd231));
    wait_flush_done();
    check_log(KIND_COUNT, 0, 0, 1);
    clear_log();

    note("count error: more than 64 ops with a destination in flight on one pipe");
    directed_mode();
    set_enables(8'h04);
    for (int k = 0; k <= INFLIGHT_LIMIT; k++) begin
      bad = directed(0, 0, -1, -1, 251);
      bad.lose_completion = 1;
      enqueue(bad);
    end
    wait_flush_done(400);
    check_log(KIND_COUNT, 0, 0, 1);
    clear_log();
    set_enables(8'hFF);

    note("count error: a lost completion ends in a drain that times out");
    directed_mode();
    producer = directed(0, 30, -1, -1, 232);
    producer.lose_completion = 1;
    enqueue(producer);
    wait_issued(producer);
    wait_cycles(3);
    bad = directed(1, 0, -1, -1, -1);
    bad.bad_field[0] = 1;
    enqueue(bad);
    wait_flush_done(300);
    if (first_accept_after_ack >= 0 && first_accept_after_ack <= last_ack_cycle + DRAIN_LIMIT)
      bench_fail($sformatf("dispatch resumed %0d cycles after flush_ack with a completion missing, the drain limit is %0d",
                           first_accept_after_ack - last_ack_cycle, DRAIN_LIMIT));
    drain();
    check_log(KIND_DISPATCH_PARITY, 0, bad.rob, 1);
    clear_log();

    note("two errors in one cycle: dispatch parity and completion parity");
    directed_mode();
    producer = directed(0, 15, -1, -1, 233);
    producer.bad_completion = 1;
    enqueue(producer);
    wait_issued(producer);
    done = producer.issued + 15;
    bad = directed(1, 0, -1, -1, -1);
    bad.bad_field[2] = 1;
    bad.offer_at = done;
    enqueue(bad);
    wait_flush_done();
    expect_equal(bad.accepted, done, "cycle of the bad op against the bad completion");
    check_log(KIND_DISPATCH_PARITY, 0, bad.rob, 1);
    clear_log();

    note("completion parity on a pipe with nothing in flight: two kinds in one cycle");
    exec.stray(2, tag_field(8'd234) ^ 9'h100);
    wait_flush_done();
    check_log(KIND_COMPLETION_PARITY, 0, 0, 1);
    clear_log();

    note("errors while a flush is under way and in the flush_ack cycle only count");
    for (int at_ack = 0; at_ack < 2; at_ack++) begin
      directed_mode();
      producer = directed(0, 30, -1, -1, 235);
      producer.bad_completion = 1;
      enqueue(producer);
      wait_issued(producer);
      done = producer.issued + 30;
      ack_at = at_ack ? done : done + 3;
      pipe = (producer.pipe + 1) % SLICES;
      exec.stray(pipe, tag_field(8'd236));
      wait_flush_done(200);
      expect_equal(last_ack_cycle, at_ack ? done : done + 3, "flush_ack cycle");
      check_log(KIND_COUNT, 0, 0, 1);
      clear_log();
    end

    note("dispatch goes on after all of it");
    traffic(6, 100, 50, 30, 70, 60, 2, 8, 0);
    wait_cycles(100);
  endtask

  // every planted fault in every slice

  task automatic test_faults();
    viq_bench_op bad;
    viq_bench_op producer;
    viq_bench_op ops[$];
    int robs[$];
    longint done;
    logic [31:0] data;

    directed_mode();
    retry_latency = 4;
    reg_write_word(ADDR_WD_COUNT, 255);
    for (int slice = 0; slice < SLICES; slice++) begin
      note($sformatf("select parity, double grant and stored tag parity in slice %0d", slice));
      set_enables(8'h1 << slice);

      reg_write_word(ADDR_INJECT, slice << 4 | 1);
      bad = directed(1, 0, -1, -1, 192 + slice);
      enqueue(bad);
      wait_accepted(bad);
      model.forbid(bad.word());
      robs = '{bad.rob};
      model.expect_fault(KIND_SELECT_PARITY, slice, robs, bad.accepted + 3 + FLUSH_MIN, bad.accepted + 3 + FLUSH_MAX, "select parity");
      wait_flush_done();

      reg_write_word(ADDR_INJECT, slice << 4 | 3);
      producer = directed(0, 8, -1, -1, 200 + slice);
      enqueue(producer);
      ops = '{directed(1, 0, 200 + slice, -1, -1), directed(0, 3, 200 + slice, -1, 208 + slice)};
      enqueue(ops[0]);
      enqueue(ops[1]);
      wait_issued(producer);
      wait_accepted(ops[1]);
      model.forbid(ops[0].word());
      model.forbid(ops[1].word());
      done = producer.issued + 8;
      robs.delete();
      model.expect_fault(KIND_GRANT, slice, robs, done + 2 + FLUSH_MIN, done + 2 + FLUSH_MAX, "double grant");
      wait_flush_done();

      // the row of woken entries ends one entry lower in each slice
      reg_write_word(ADDR_INJECT, slice << 4 | 3);
      producer = directed(0, 40, -1, -1, 200 + slice);
      enqueue(producer);
      wait_issued(producer);
      ops.delete();
      for (int k = 0; k < ENTRIES - 2 - slice; k++) begin
        ops.push_back(directed(k % 2, k % 3 == 0 ? 3 : 0, 200 + slice, -1, k % 3 == 0 ? 208 + slice : -1));
        enqueue(ops[k]);
      end
      wait_accepted(ops[ops.size() - 1]);
      foreach (ops[k])
        model.forbid(ops[k].word());
      done = producer.issued + 40;
      robs.delete();
      model.expect_fault(KIND_GRANT, slice, robs, done + 2 + FLUSH_MIN, done + 2 + FLUSH_MAX, "double grant in a row");
      wait_flush_done();

      ops.delete();
      robs.delete();
      for (int k = 0; k < 6; k++) begin
        ops.push_back(directed(k == 5, k == 5 ? 0 : LONG_LATENCY, k == 0 ? -1 : 216 + 2 * (k - 1), -1, k == 5 ? -1 : 216 + 2 * k));
        enqueue(ops[k]);
        if (k > 0)
          robs.push_back(ops[k].rob);
      end
      wait_accepted(ops[5]);
      read_expect(ADDR_STATUS, 32'h100 << slice);
      model.expect_fault(KIND_STORED_PARITY, slice, robs, cycle, cycle + 2 * SCRUB_PERIOD + 96, "stored tag parity");
      reg_write_word(ADDR_INJECT, slice << 4 | 4);
      wait_flush_done(800);
      drain();

      check_log(KIND_SELECT_PARITY, slice, bad.rob, 3);
      reg_write_word(ADDR_ERR_LOG, 0);
    end

    // every entry of the slice misses one wakeup; flush_ack waits until the
    // scrub has found them all, so each one after the first is counted
    reg_write_word(ADDR_WD_COUNT, 4);
    for (int slice = 0; slice < SLICES; slice++) begin
      note($sformatf("lost wakeups in every entry of slice %0d", slice));
      set_enables(8'h1 << slice);
      reg_write_word(ADDR_INJECT, slice << 4 | 2);
      producer = directed(0, LONG_LATENCY, -1, -1, 240 + slice);
      enqueue(producer);
      ops.delete();
      robs.delete();
      for (int k = 0; k < ENTRIES - 1; k++) begin
        ops.push_back(directed(k % 3 == 0, 0, k % 2 ? 240 + slice : 199, k % 2 ? 199 : 240 + slice, -1));
        enqueue(ops[k]);
        robs.push_back(ops[k].rob);
      end
      wait_issued(producer);
      wait_accepted(ops[ENTRIES - 2]);
      foreach (ops[k])
        model.forbid(ops[k].word());
      done = producer.issued + LONG_LATENCY;
      if (ops[ENTRIES - 2].accepted >= done - 3)
        bench_fail("the consumers were not all resident before their wakeup");
      ack_at = done + SCRUB_PERIOD + 4 + 16;
      model.expect_fault(KIND_LOST_WAKEUP, slice, robs, done + 4 + 2, done + SCRUB_PERIOD + 4 + 8 + 8, "lost wakeup");
      model.expect_counted(ENTRIES - 2);
      wait_flush_done(600);
      drain();
      check_log(KIND_LOST_WAKEUP, slice, -1, ENTRIES - 2);
      reg_write_word(ADDR_ERR_LOG, 0);
    end

    retry_latency = 0;
    reg_write_word(ADDR_WD_COUNT, 32);
    set_enables(8'hFF);
  endtask

  // wakeup compares in every entry, source and lane of every slice

  task automatic storm_round(int tag, bit near_miss, bit stale, bit swap);
    viq_bench_op first;
    viq_bench_op producer;
    viq_bench_op ops[$];

    directed_mode();
    if (stale)
      for (int k = 0; k < 4 * LANES; k++)
        enqueue(directed(1, 0, -1, -1, tag));
    drain();

    // the producer waits on a first op, so the consumers have time to fill every slice
    directed_mode();
    first = directed(0, 30, -1, -1, tag ^ 8'hFF);
    producer = directed(0, 40, tag ^ 8'hFF, -1, tag);
    enqueue(first);
    enqueue(producer);
    for (int k = 0; k < SLICES * (ENTRIES - 2); k++) begin
      bit second = (k % 2) ^ swap;
      viq_bench_op op = directed(k % 4 == 0, 0, second ? -1 : tag, second ? tag : (k % 3 == 0 ? 193 : -1), -1);
      ops.push_back(op);
      enqueue(op);
    end
    if (near_miss)
      for (int k = 0; k < 160; k++)
        enqueue(directed(1, 0, -1, -1, tag ^ (1 << (k % 8))));
    wait_all_issued(ops, 600);
    if (producer.issued >= 0)
      foreach (ops[k])
        if (ops[k].issued >= 0 && ops[k].issued < producer.issued + 40 + 3)
          bench_fail($sformatf("rob %0d issued in cycle %0d before its producer completed", ops[k].rob, ops[k].issued));
    drain();
  endtask

  // Every entry of the tested slices misses the wakeup of its one waiting
  // source, and a second completion of the tag wakes them all exactly
  // WD_COUNT cycles later, so no lost-wakeup error may be raised. The chain
  // that times the second completion waits in the host slice, which takes
  // no fault. The root gates are held open so that a watchdog left running
  // keeps counting after the slices have drained.
  task automatic repaired_round(int host, logic [7:0] tested);
    localparam int LINKS = 7;
    localparam int LINK_LATENCY = 58;
    localparam int WD = 255;
    localparam int TAG = 196;
    viq_bench_op chain[$];
    viq_bench_op first;
    viq_bench_op ops[$];
    int per_pipe[SLICES];
    int room;
    longint woken;
    longint rewoken;

    directed_mode();
    reg_write_word(ADDR_WD_COUNT, WD);
    reg_write_word(ADDR_GATE_FORCE, 32'hFF);
    for (int s = 0; s < SLICES; s++)
      if (tested[s])
        reg_write_word(ADDR_INJECT, s << 4 | 2);

    set_enables(8'h1 << host);
    for (int k = 0; k < LINKS; k++) begin
      chain.push_back(directed(0, LINK_LATENCY, k == 0 ? -1 : TAG + k, -1, k == LINKS - 1 ? TAG : TAG + k + 1));
      enqueue(chain[k]);
    end
    wait_accepted(chain[LINKS - 1]);
    set_enables(8'hFF);
    wait_issued(chain[1]);

    // exactly as many consumers as free entries, so that none is written later
    room = SLICES * ENTRIES;
    foreach (chain[k])
      if (chain[k].issued < 0)
        room--;
    first = directed(0, 60, -1, -1, TAG);
    enqueue(first);
    for (int k = 0; k < room; k++) begin
      bit second = k % 2;
      ops.push_back(directed(k % 4 == 0, 0, second ? (k % 3 == 0 ? 193 : -1) : TAG, second ? TAG : -1, -1));
      enqueue(ops[k]);
    end
    wait_issued(first);
    woken = first.issued + 60;
    rewoken = woken + WD;
    chain[LINKS - 1].due_at = rewoken;
    wait_accepted(ops[room - 1]);
    foreach (ops[k])
      model.wake_may_drop(ops[k].word());
    if (ops[room - 1].accepted + SELECT_AFTER_TRANSFER > woken)
      bench_fail($sformatf("the last consumer was accepted in cycle %0d, after the first wakeup in %0d", ops[room - 1].accepted, woken));

    wait_all_issued(ops, 600);
    wait_cycles(int'(rewoken + 9 * ENTRIES + 32 - cycle));
    foreach (per_pipe[s])
      per_pipe[s] = 0;
    foreach (ops[k]) begin
      if (ops[k].pipe < 0)
        continue;
      per_pipe[ops[k].pipe]++;
      if (tested[ops[k].pipe] && ops[k].issued < rewoken + 3)
        bench_fail($sformatf("rob %0d issued from slice %0d in cycle %0d, before the second completion of its tag in %0d woke it",
                             ops[k].rob, ops[k].pipe, ops[k].issued, rewoken));
      if (!tested[ops[k].pipe] && ops[k].issued >= rewoken)
        bench_fail($sformatf("rob %0d in slice %0d, which took no fault, issued in cycle %0d, after the second completion",
                             ops[k].rob, ops[k].pipe, ops[k].issued));
    end
    for (int s = 0; s < SLICES; s++)
      if (tested[s] && per_pipe[s] != ENTRIES)
        bench_fail($sformatf("slice %0d held %0d consumers, not one in each of its %0d entries", s, per_pipe[s], ENTRIES));
    note($sformatf("host %0d: %0d consumers repaired %0d cycles after the dropped wakeup in cycle %0d", host, room, WD, woken));
    reg_write_word(ADDR_GATE_FORCE, 0);
    reg_write_word(ADDR_WD_COUNT, 32);
  endtask

  task automatic test_wakeups();
    note("stale wakeup tags on every lane");
    storm_round(8'hC3, 0, 1, 0);
    storm_round(8'hC3, 0, 1, 1);
    note("near-miss tags on every lane, each tag bit both ways, each source");
    storm_round(8'hA5, 1, 0, 0);
    storm_round(8'hA5, 1, 0, 1);
    storm_round(8'h5A, 1, 0, 0);
    storm_round(8'h5A, 1, 0, 1);
    note("stale and near-miss together");
    storm_round(8'h96, 1, 1, 0);

    note("a dropped wakeup in every entry, repaired exactly WD_COUNT cycles later");
    repaired_round(0, 8'hFE);
    repaired_round(1, 8'h01);
  endtask

  // flushes with traffic in every stage and every flush_ack offset

  task automatic test_flush();
    viq_bench_op producer;
    viq_bench_op consumer;
    viq_bench_op bad;
    int tag;

    traffic(6, 100, 60, 40, 70, 60, 2, 10, 0);
    for (int offset = 0; offset < 10; offset++) begin
      wait_cycles(20);
      tag = 200 + 2 * offset;
      producer = directed(0, LONG_LATENCY, -1, -1, tag);
      consumer = directed(1, 0, tag, -1, -1);
      front(consumer);
      front(producer);
      wait_issued(producer);
      wait_cycles(3 + offset % 3);
      ack_queue.push_back(offset);
      ack_hold = offset % 3 == 0 ? 2 : 0;
      if (offset % 2 == 0) begin
        bad = directed(1, 0, -1, -1, -1);
        bad.bad_field[offset % 3] = 1;
        front(bad);
      end else begin
        bad = directed(0, 3, -1, -1, 250);
        bad.bad_completion = 1;
        front(bad);
      end
      wait_flush_done();
      ack_hold = 0;
      if (consumer.issued >= 0 && consumer.issued < producer.issued + LONG_LATENCY + 3)
        bench_fail($sformatf("rob %0d issued in cycle %0d before its producer completed", consumer.rob, consumer.issued));
      check_log(offset % 2 == 0 ? KIND_DISPATCH_PARITY : KIND_COMPLETION_PARITY, 0, offset % 2 == 0 ? bad.rob : 0, 0);
      reg_write_word(ADDR_ERR_LOG, 0);
    end
    wait_cycles(40);
  endtask

  // register map and port

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] count;
    int cleared;
    int logged;
    logic [7:0] mask;
    viq_bench_op producer;
    viq_bench_op consumer;
    viq_bench_op probe;

    note("reset values");
    read_expect(ADDR_WD_COUNT, 32'h20);
    read_expect(ADDR_DISP_ENABLE, 32'hFF);
    read_expect(ADDR_GATE_FORCE, 0);
    read_expect(ADDR_ERR_LOG, 0);
    read_expect(ADDR_ERR_COUNT, 0);
    read_expect(ADDR_INJECT, 0);
    read_expect(ADDR_STATUS, 0);

    note("unlisted addresses");
    for (int addr = 7; addr < 64; addr += 7) begin
      reg_write_word(6'(addr), 32'hFFFF_FFFF);
      read_expect(6'(addr), 0);
    end
    read_expect(ADDR_WD_COUNT, 32'h20);
    read_expect(ADDR_DISP_ENABLE, 32'hFF);
    read_expect(ADDR_GATE_FORCE, 0);

    note("fields and their limits");
    reg_write_word(ADDR_WD_COUNT, 0);
    read_expect(ADDR_WD_COUNT, 4);
    reg_write_word(ADDR_WD_COUNT, 3);
    read_expect(ADDR_WD_COUNT, 4);
    reg_write_word(ADDR_WD_COUNT, 4);
    read_expect(ADDR_WD_COUNT, 4);
    reg_write_word(ADDR_WD_COUNT, 5);
    read_expect(ADDR_WD_COUNT, 5);
    reg_write_word(ADDR_WD_COUNT, 32'hFFFF_FF80);
    read_expect(ADDR_WD_COUNT, 32'h80);
    reg_write_word(ADDR_WD_COUNT, 32'h20);
    reg_write_word(ADDR_DISP_ENABLE, 32'hFFFF_FF5A);
    read_expect(ADDR_DISP_ENABLE, 32'h5A);
    reg_write_word(ADDR_DISP_ENABLE, 32'hA5);
    read_expect(ADDR_DISP_ENABLE, 32'hA5);
    reg_write_word(ADDR_DISP_ENABLE, 32'hFF);
    reg_write_word(ADDR_GATE_FORCE, 32'hFFFF_FFFF);
    read_expect(ADDR_GATE_FORCE, 32'h1FF);
    reg_write_word(ADDR_GATE_FORCE, 32'h155);
    read_expect(ADDR_GATE_FORCE, 32'h155);
    reg_write_word(ADDR_GATE_FORCE, 32'hAA);
    read_expect(ADDR_GATE_FORCE, 32'hAA);
    reg_write_word(ADDR_GATE_FORCE, 0);
    read_expect(ADDR_GATE_FORCE, 0);

    note("read-only registers ignore writes");
    reg_write_word(ADDR_ERR_COUNT, 32'hFFFF);
    read_expect(ADDR_ERR_COUNT, 0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 0);

    note("the host holds reg_req after reg_ack");
    host_hold = 3;
    read_expect(ADDR_WD_COUNT, 32'h20);
    reg_write_word(ADDR_GATE_FORCE, 32'h100);
    read_expect(ADDR_GATE_FORCE, 32'h100);
    host_hold = 0;
    reg_write_word(ADDR_GATE_FORCE, 0);

    note("ERR_LOG write-clear and ERR_COUNT");
    reg_write_word(ADDR_ERR_LOG, 32'hFFFF_FFFF);
    read_expect(ADDR_ERR_LOG, 0);
    exec.stray(4, tag_field(8'd240));
    wait_flush_done();
    check_log(KIND_COUNT, 0, 0, 0);
    exec.stray(6, tag_field(8'd241));
    wait_flush_done();
    check_log(KIND_COUNT, 0, 0, 1);
    reg_write_word(ADDR_ERR_LOG, 32'h1234_5678);
    read_expect(ADDR_ERR_LOG, 0);
    read_expect(ADDR_ERR_COUNT, 0);

    // The log holds a count error when the write starts, and a completion
    // with bad parity on an idle pipe brings two errors in one cycle. The
    // write clears the log before or after that cycle, never between its
    // two errors, and never keeps the old record.
    note("ERR_LOG cleared while two errors of one cycle arrive");
    directed_mode();
    cleared = 0;
    logged = 0;
    for (int offset = 0; offset < 16; offset++) begin
      reg_write_word(ADDR_ERR_LOG, 0);
      exec.stray(4, tag_field(8'd247));
      wait_flush_done();
      reg_start(1, ADDR_ERR_LOG, $urandom);
      wait (host_state == HOST_WAIT_ACK);
      wait_cycles(offset);
      exec.stray(offset % SLICES, tag_field(8'd248) ^ 9'h100);
      reg_finish(data);
      wait_flush_done();
      reg_read(ADDR_ERR_LOG, data);
      reg_read(ADDR_ERR_COUNT, count);
      if (data == 0 && count == 0)
        cleared++;
      else if (data == 32'h5 && count == 1)
        logged++;
      else
        bench_fail($sformatf("ERR_LOG %h and ERR_COUNT %0d after a clear that met two errors of one cycle", data, count));
    end
    $display("ERR_LOG clear against two errors: %0d cleared, %0d logged", cleared, logged);
    if (cleared == 0 || logged == 0)
      bench_fail("the errors did not cross the ERR_LOG write in the sweep");
    clear_log();

    note("ERR_COUNT counts to 0xFFFF and stays there");
    directed_mode();
    ack_at = cycle + CYCLE_LIMIT;
    flood_sent = 0;
    flood_bad_parity = 1;
    flood_pipes = '1;
    wait_cycles(600);
    flood_pipes = '0;
    wait_cycles(LOG_SETTLE + 4);
    read_expect(ADDR_ERR_LOG, {28'd0, 3'(KIND_COMPLETION_PARITY), 1'b1});
    read_expect(ADDR_ERR_COUNT, 32'(2 * flood_sent - 1));
    flood_pipes = '1;
    while (2 * flood_sent - 1 < 32'hFFFF + 32)
      @(stepped);
    flood_pipes = '0;
    wait_cycles(LOG_SETTLE + 4);
    read_expect(ADDR_ERR_COUNT, 32'hFFFF);
    flood_pipes = '1;
    wait_cycles(40);
    flood_pipes = '0;
    wait_cycles(LOG_SETTLE + 4);
    read_expect(ADDR_ERR_COUNT, 32'hFFFF);
    read_expect(ADDR_ERR_LOG, {28'd0, 3'(KIND_COMPLETION_PARITY), 1'b1});
    $display("ERR_COUNT after %0d errors: saturated", 2 * flood_sent);
    ack_at = cycle + 1;
    wait_flush_done();
    clear_log();

    note("INJECT clears itself once the slice has it; a flush drops it in the slice");
    directed_mode();
    set_enables(8'hF7);
    reg_write_word(ADDR_INJECT, 32'hFFFF_FF31);
    read_expect(ADDR_INJECT, 0);
    reg_write_word(ADDR_INJECT, 0);
    read_expect(ADDR_INJECT, 0);
    exec.stray(1, tag_field(8'd242));
    wait_flush_done();
    clear_log();
    set_enables(8'h08);
    probe = directed(1, 0, -1, -1, 243);
    enqueue(probe);
    wait_issued(probe);
    expect_equal(probe.pipe, 3, "pipe of the probe op");
    drain();

    note("STATUS: a waiting op, a held flush and a drain");
    set_enables(8'h40);
    producer = directed(0, 60, -1, -1, 244);
    consumer = directed(1, 0, 244, -1, -1);
    enqueue(producer);
    enqueue(consumer);
    wait_issued(producer);
    read_expect(ADDR_STATUS, 32'h4000);
    drain();
    set_enables(8'hFF);
    producer = directed(0, 50, -1, -1, 245);
    producer.lose_completion = 1;
    enqueue(producer);
    wait_issued(producer);
    ack_at = cycle + 150;
    exec.stray((producer.pipe + 1) % SLICES, tag_field(8'd246));
    wait_cycles(8);
    read_expect(ADDR_STATUS, 32'h1);
    while (flush_req === 1'b1)
      @(stepped);
    read_expect(ADDR_STATUS, 32'h2, 32'h3);
    wait_flush_done(200);
    check_log(KIND_COUNT, 0, 0, 1);
    clear_log();

    note("dispatch enables under full traffic");
    traffic(6, 100, 60, 30, 70, 60, 2, 8, 0);
    for (int step = 0; step < 16; step++) begin
      case (step % 4)
        0: mask = 8'h1 << $urandom_range(7, 0);
        1: mask = 8'($urandom);
        2: mask = step == 6 ? 8'h00 : 8'h03;
        default: mask = 8'hFF;
      endcase
      set_enables(mask);
      read_expect(ADDR_DISP_ENABLE, {24'd0, mask});
      wait_cycles($urandom_range(40, 10));
    end
    set_enables(8'hFF);
    wait_cycles(20);
  endtask

  // resets of each domain, alone and together

  task automatic test_resets();
    viq_bench_op bad;
    logic [31:0] data;
    logic [7:0] value;
    realtime asserted;
    bit acked_before;
    bit early;

    note("rst_n alone in mid-traffic, with register writes on the clk side first");
    reg_write_word(ADDR_DISP_ENABLE, 32'h3C);
    reg_write_word(ADDR_WD_COUNT, 32'h11);
    reg_write_word(ADDR_GATE_FORCE, 32'h1A5);
    traffic(6, 100, 60, 40, 70, 60, 2, 30, 10);
    wait_cycles(80);
    reset_cmpl_percent = 30;
    to_clk_phase(0.25);
    pulse_rst();
    traffic(6, 100, 60, 40, 70, 60, 2, 30, 10);
    reg_start(0, ADDR_DISP_ENABLE, 0);
    reg_finish(data);
    expect_equal(data, 32'hFF, "DISP_ENABLE read first after rst_n");
    read_expect(ADDR_WD_COUNT, 32'h20);
    read_expect(ADDR_GATE_FORCE, 0);
    read_expect(ADDR_ERR_LOG, 0);
    wait_cycles(60);

    note("rst_n alone while a flush waits for flush_ack");
    ack_at = cycle + 1000;
    bad = directed(1, 0, -1, -1, -1);
    bad.bad_field[1] = 1;
    front(bad);
    bad = directed(1, 0, -1, -1, -1);
    bad.bad_field[2] = 1;
    front(bad);
    wait_cycles(12);
    if (flush_req !== 1'b1)
      bench_fail("no flush before the reset");
    to_clk_phase(0.35);
    pulse_rst();
    ack_at = -1;
    flush_mark = model.flushes;
    wait_cycles(60);
    read_expect(ADDR_ERR_LOG, 0);
    read_expect(ADDR_ERR_COUNT, 0);

    note("reg_rst_n alone in mid-traffic: the clk domain goes on");
    reg_start(0, ADDR_WD_COUNT, 0);
    wait_reg_cycles(1);
    to_reg_phase(0.15);
    pulse_reg_rst();
    read_expect(ADDR_WD_COUNT, 32'h20);
    wait_cycles(60);

    note("both together in mid-traffic");
    to_both_phases();
    pulse_both();
    read_expect(ADDR_DISP_ENABLE, 32'hFF);
    wait_cycles(60);
    drain();

    note("each reset in each cycle of a write; the next access starts in the first cycle after");
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 8; offset++) begin
        value = 8'h11 * (offset + 1) ^ 8'h80;
        traffic(3, 100, 60, 40, 70, 60, 2, 10, 0);
        reg_start(1, ADDR_DISP_ENABLE, {24'd0, value});
        wait (host_state == HOST_WAIT_ACK);
        asserted = host_req_time + REG_PERIOD_NS / 2.0 + offset * REG_PERIOD_NS + 0.15 * REG_PERIOD_NS;
        #(asserted - $realtime);
        acked_before = host_ack_time != 0;
        early = offset == 0;
        case (which)
          0: begin
            // land in the first half of a clk cycle
            to_clk_phase(0.1);
            pulse_rst();
          end
          1: pulse_reg_rst();
          default: begin
            @(posedge clk);
            #(0.2 * period_ns);
            pulse_both();
          end
        endcase
        if (which == 0)
          reg_finish(data);
        reg_start(0, ADDR_DISP_ENABLE, 0);
        reg_finish(data);
        if (host_abandoned)
          bench_fail("the read after a reset was abandoned");
        if (which == 0 && acked_before && data[7:0] != 8'hFF)
          bench_fail($sformatf("rst_n after reg_ack: DISP_ENABLE reads %h, expected the reset value", data));
        if (which == 0 && early && !acked_before && data[7:0] != value)
          bench_fail($sformatf("rst_n before the clk side took the write: DISP_ENABLE reads %h, expected %h", data, value));
        $display("reset %0d at offset %0d: DISP_ENABLE %h after writing %h", which, offset, data[7:0], value);
        set_enables(8'hFF);
        wait_cycles(10);
      end

    note("rst_n while reg_ack is high and the host holds reg_req");
    host_hold = 6;
    reg_start(0, ADDR_GATE_FORCE, 0);
    wait (host_state == HOST_HOLD);
    to_clk_phase(0.2);
    pulse_rst();
    reg_finish(data);
    host_hold = 0;
    read_expect(ADDR_GATE_FORCE, 0);
    reset_cmpl_percent = 0;
    wait_cycles(40);
  endtask

  // run control

  function automatic void finish_now();
    finished = 1;
    $finish;
  endfunction

  initial begin
    bench_failures = 0;
    bench_reported = 0;
    finished = 0;
    cycle = 0;
    serial_next = 1;
    in_clk_reset = 0;
    accepted_count = 0;
    issued_count = 0;
    flush_count = 0;
    last_ack_cycle = -1;
    first_accept_after_ack = -1;
    flush_mark = 0;
    release_seen = CYCLE_LIMIT * 2;
    dispatch_on = 0;
    auto_generate = 0;
    dispatch_width = 6;
    dispatch_percent = 100;
    scatter_lanes = 0;
    retry_latency = 0;
    ack_min = 0;
    ack_max = 6;
    ack_hold = 0;
    ack_at = -1;
    stray_ack_percent = 0;
    flush_seen = -1;
    flush_taken = 0;
    ack_hold_left = 0;
    reset_cmpl_percent = 0;
    flood_pipes = '0;
    flood_bad_parity = 0;
    flood_sent = 0;
    host_state = HOST_IDLE;
    host_cmd_valid = 0;
    host_done = 0;
    host_abandoned = 0;
    host_hold = 0;
    host_hold_left = 0;
    host_wait = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    reg_phase_ns = test_name == "resets" ? 6.21 : 3.37;
    void'($urandom(seed));

    model = new();
    rename = new();
    exec = new();

    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    disp_valid = '0;
    disp_op = '0;
    cmpl_valid = '0;
    cmpl_tag = '0;
    flush_ack = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(period_ns * (CYCLE_LIMIT + 1000));
        bench_fail("watchdog: simulation time ran out");
        finish_now();
      end
    join_none

    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "chains": test_chains();
      "random": test_random();
      "errors": test_errors();
      "faults": test_faults();
      "wakeups": test_wakeups();
      "flush": test_flush();
      "registers": test_registers();
      "resets": test_resets();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    logic [31:0] data;
    drain();
    model.quiet_check($sformatf("end of %s", test_name));
    reg_read(ADDR_ERR_LOG, data);
    reg_read(ADDR_ERR_COUNT, data);
    $display("bench: %0d ops accepted, %0d issued, %0d completions, %0d flushes, %0d register accesses",
             accepted_count, issued_count, exec.completions, flush_count, model.accesses);
    $display("FIGURE cycles %0d", cycle);
    finish_now();
  endtask

  final begin
    if (model != null)
      model.report();
    if (model == null || model.failures != 0 || bench_failures != 0) begin
      $error("%0d model and %0d bench checks failed", model == null ? 0 : model.failures, bench_failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
