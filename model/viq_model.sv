package viq_model_pkg;

  // sizes
  localparam int SLICES = 8;
  localparam int LANES = 6;
  localparam int ENTRIES = viq_pkg::ENTRIES;
  localparam int TAGS = 256;
  localparam int OP_BITS = 72;

  // timing at the ports
  localparam int MAX_LATENCY = 64;
  localparam int INFLIGHT_LIMIT = 64;
  localparam int DRAIN_LIMIT = MAX_LATENCY + 16;
  localparam int RESET_IGNORE = 3;
  localparam int FIRST_DISPATCH = 4;
  localparam int SELECT_AFTER_TRANSFER = 3;
  localparam int WAKE_AFTER_COMPLETION = 2;
  localparam int FLUSH_MIN = 2;
  localparam int FLUSH_MAX = 4;
  localparam int SCRUB_PERIOD = 8 * ENTRIES;
  localparam int WD_COUNT_MIN = 4;

  // bounds where the ports leave room; the testbench holds the design to these
  localparam int RESUME_LIMIT = 12;
  localparam int REG_ACK_LIMIT = 12;
  localparam int REG_RELEASE_LIMIT = 8;
  localparam int REG_FIRST_ACK_EDGE = 6;
  localparam int RECENT_ISSUE = 3;
  localparam int STATUS_SETTLE = 4;
  localparam int LOG_SETTLE = 8;
  localparam int INJECT_SETTLE = 16;
  localparam int REPORT_LIMIT = 40;

  // register map
  localparam logic [5:0] ADDR_WD_COUNT = 6'h00;
  localparam logic [5:0] ADDR_DISP_ENABLE = 6'h01;
  localparam logic [5:0] ADDR_GATE_FORCE = 6'h02;
  localparam logic [5:0] ADDR_ERR_LOG = 6'h03;
  localparam logic [5:0] ADDR_ERR_COUNT = 6'h04;
  localparam logic [5:0] ADDR_INJECT = 6'h05;
  localparam logic [5:0] ADDR_STATUS = 6'h06;

  localparam logic [7:0] WD_COUNT_RESET = 8'h20;
  localparam logic [7:0] DISP_ENABLE_RESET = 8'hFF;

  // error kinds
  localparam int KIND_DISPATCH_PARITY = 1;
  localparam int KIND_COMPLETION_PARITY = 2;
  localparam int KIND_SELECT_PARITY = 3;
  localparam int KIND_GRANT = 4;
  localparam int KIND_COUNT = 5;
  localparam int KIND_LOST_WAKEUP = 6;
  localparam int KIND_STORED_PARITY = 7;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // one port sample of the clk domain, inputs as driven for the coming edge
  typedef struct {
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
  } clk_view_t;

  // one port sample of the reg_clk domain
  typedef struct {
    logic reg_rst_n;
    logic reg_req;
    logic reg_write;
    logic [5:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
  } reg_view_t;

  function automatic bit field_ok(logic [8:0] field);
    return ^field === 1'b1;
  endfunction

  function automatic bit word_parity_ok(logic [OP_BITS-1:0] word);
    return field_ok(word[53:45]) && field_ok(word[62:54]) && field_ok(word[71:63]);
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  class viq_op;
    longint serial;
    logic [OP_BITS-1:0] word;
    longint transfer;
    int lane;
    logic [SLICES-1:0] allowed;
    bit ready_at_dispatch[2];
    viq_op producer[2];
    longint wake[2];
    bit wake_may_drop;
    longint second_wake[2];
    int slice;
    longint issued;
    bit forbidden;

    function new(longint serial, logic [OP_BITS-1:0] word, longint transfer, int lane, logic [SLICES-1:0] allowed);
      this.serial = serial;
      this.word = word;
      this.transfer = transfer;
      this.lane = lane;
      this.allowed = allowed;
      this.slice = -1;
      this.issued = -1;
      this.forbidden = 0;
      this.wake_may_drop = 0;
      for (int j = 0; j < 2; j++) begin
        ready_at_dispatch[j] = 1;
        producer[j] = null;
        wake[j] = -1;
        second_wake[j] = -1;
      end
    endfunction

    function bit src_valid(int j);
      return word[j];
    endfunction

    function logic [7:0] src_tag(int j);
      return j == 0 ? word[52:45] : word[61:54];
    endfunction

    function bit dst_valid();
      return word[2];
    endfunction

    function bit single_cycle();
      return word[3];
    endfunction

    function logic [7:0] dst_tag();
      return word[70:63];
    endfunction

    function logic [7:0] rob();
      return word[11:4];
    endfunction
  endclass

  class viq_error;
    int kind;
    int slice;
    int entry;
    int rob;
    int rob_set[$];
    longint cycle;

    function new(int kind, int slice, int entry, int rob);
      this.cycle = -1;
      this.kind = kind;
      this.slice = slice;
      this.entry = entry;
      this.rob = rob;
    endfunction
  endclass

  // an error that the testbench planted and whose cycle only the design knows
  class viq_fault;
    int kind;
    int slice;
    int rob_set[$];
    longint earliest;
    longint latest;
    bit optional;
    string what;
  endclass

  class viq_obligation;
    viq_op op;
    longint first;
    longint last;
    longint due;
  endclass

  typedef enum int {FLUSH_IDLE, FLUSH_ARMED, FLUSH_REQ, FLUSH_DRAIN, FLUSH_RESUME} flush_state_t;

  // one possible content of ERR_LOG and ERR_COUNT
  class viq_log;
    bit valid;
    int kind;
    int slice;
    int entry;
    int rob;
    int count;

    function void add(viq_error error);
      if (!valid) begin
        valid = 1;
        kind = error.kind;
        slice = error.slice;
        entry = error.entry;
        rob = error.rob_set.size() > 0 ? -1 : error.rob;
      end else if (count < 16'hFFFF) begin
        count++;
      end
    endfunction

    function bit same_as(logic [31:0] word);
      if (word[0] != valid)
        return 0;
      if (!valid)
        return word == 0;
      return word[3:1] == kind && word[6:4] == slice && (entry < 0 || word[11:7] == entry) && (rob < 0 || word[19:12] == rob);
    endfunction
  endclass

  class viq_model;

    int failures;
    int reported;
    longint checks;
    longint now;

    // reset
    bit seen_reset;
    bit in_reset;
    bit x_checks;
    longint release_cycle;

    // ops
    longint next_serial;
    viq_op pending[$];
    viq_op last_writer[TAGS];
    bit scoreboard[TAGS];
    int inflight[SLICES];
    logic [SLICES-1:0] group_slices[longint];
    longint issue_log[SLICES][longint];
    longint last_issue[SLICES];
    viq_obligation obligations[$];
    longint flush_rises[$];
    viq_op discarded[$];
    longint accepted_total;
    longint issued_total;

    // flush
    flush_state_t flush_state;
    longint error_cycle;
    longint ack_cycle;
    longint drain_end;
    longint last_discard;
    bit late_reported;
    bit resume_reported;
    viq_fault faults[$];
    viq_error cycle_errors[$];
    int flushes;
    int timeouts;

    // error log
    bit log_valid;
    int log_kind;
    int log_slice;
    int log_entry;
    int log_rob;
    int log_rob_set[$];
    int err_count;
    int count_slack;
    longint log_changed;
    viq_log log_options[$];
    viq_error window_errors[$];

    // registers
    logic [7:0] wd_count;
    logic [7:0] disp_enable;
    logic [8:0] gate_force;
    bit reg_uncertain[8];
    logic [31:0] reg_alternative[8];
    longint inject_written;

    // enable window of a write on its way
    bit enable_write_open;
    logic [7:0] enable_write_value;

    // register port
    bit req_previous;
    bit ack_previous;
    bit access_open;
    bit access_acked;
    bit access_write;
    logic [5:0] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;
    longint access_rise_sample;
    bit access_saw_reset;
    bit access_reset_write;
    bit access_announced;
    logic [31:0] must_one;
    logic [31:0] must_zero;
    longint reg_sample_count;
    longint req_fall_sample;
    int reg_reset_samples;
    int reg_release_samples;
    bit reg_seen_reset;
    longint accesses;
    longint clk_reset_release_sample;

    // status history
    logic [31:0] status_value[STATUS_SETTLE];
    logic [31:0] status_care[STATUS_SETTLE];

    function new();
      failures = 0;
      reported = 0;
      enable_write_open = 0;
      next_serial = 0;
      accepted_total = 0;
      issued_total = 0;
      checks = 0;
      now = 0;
      seen_reset = 0;
      in_reset = 0;
      x_checks = 0;
      release_cycle = -1000;
      reg_sample_count = 0;
      reg_reset_samples = 0;
      reg_release_samples = 0;
      reg_seen_reset = 0;
      req_previous = 0;
      ack_previous = 0;
      access_open = 0;
      access_acked = 0;
      access_announced = 0;
      accesses = 0;
      flushes = 0;
      timeouts = 0;
      clk_reset_release_sample = -1;
      clear_clk_domain();
    endfunction

    function void fail(string message);
      failures++;
      if (reported < REPORT_LIMIT) begin
        $display("ERROR model cycle %0d: %s", now, message);
        reported++;
      end
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    // clk domain reset state
    function void clear_clk_domain();
      pending.delete();
      obligations.delete();
      discarded.delete();
      faults.delete();
      cycle_errors.delete();
      group_slices.delete();
      flush_rises.delete();
      for (int s = 0; s < SLICES; s++) begin
        inflight[s] = 0;
        issue_log[s].delete();
        last_issue[s] = -1000;
      end
      for (int t = 0; t < TAGS; t++) begin
        scoreboard[t] = 1;
        last_writer[t] = null;
      end
      flush_state = FLUSH_IDLE;
      error_cycle = -1000;
      ack_cycle = -1000;
      drain_end = -1000;
      last_discard = -1000;
      late_reported = 0;
      resume_reported = 0;
      log_valid = 0;
      log_kind = 0;
      log_slice = 0;
      log_entry = 0;
      log_rob = 0;
      log_rob_set.delete();
      err_count = 0;
      count_slack = 0;
      log_changed = now;
      log_options.delete();
      window_errors.delete();
      wd_count = WD_COUNT_RESET;
      disp_enable = DISP_ENABLE_RESET;
      gate_force = '0;
      inject_written = -1000;
      for (int r = 0; r < 8; r++) begin
        reg_uncertain[r] = 0;
        reg_alternative[r] = '0;
      end
      for (int h = 0; h < STATUS_SETTLE; h++) begin
        status_value[h] = '0;
        status_care[h] = '0;
      end
    endfunction

    // enables that a group accepted now may follow
    function logic [7:0] enable_high();
      logic [7:0] mask = disp_enable;
      if (reg_uncertain[ADDR_DISP_ENABLE])
        mask |= reg_alternative[ADDR_DISP_ENABLE][7:0];
      if (enable_write_open)
        mask |= enable_write_value;
      return mask;
    endfunction

    function logic [7:0] enable_low();
      logic [7:0] mask = disp_enable;
      if (reg_uncertain[ADDR_DISP_ENABLE])
        mask &= reg_alternative[ADDR_DISP_ENABLE][7:0];
      if (enable_write_open)
        mask &= enable_write_value;
      return mask;
    endfunction

    function bit under_way();
      return flush_state == FLUSH_ARMED || flush_state == FLUSH_REQ || flush_state == FLUSH_DRAIN;
    endfunction

    function bit reset_window();
      return in_reset || now < release_cycle + FIRST_DISPATCH;
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    function int inflight_total();
      int total = 0;
      for (int s = 0; s < SLICES; s++)
        total += inflight[s];
      return total;
    endfunction

    // testbench expectations

    function void expect_fault(int kind, int slice, int rob_set[$], longint earliest, longint latest, string what);
      viq_fault fault = new();
      fault.kind = kind;
      fault.slice = slice;
      fault.rob_set = rob_set;
      fault.earliest = earliest;
      fault.latest = latest;
      fault.what = what;
      fault.optional = 0;
      faults.push_back(fault);
    endfunction

    // an error that the specification allows but does not require
    function void allow_fault(int kind, int slice, int rob_set[$], longint earliest, longint latest, string what);
      expect_fault(kind, slice, rob_set, earliest, latest, what);
      faults[$].optional = 1;
    endfunction

    // the op's first wakeup may be dropped by a planted fault; the next completion of the tag then wakes it
    function void wake_may_drop(logic [OP_BITS-1:0] word);
      foreach (pending[i])
        if (pending[i].word === word)
          pending[i].wake_may_drop = 1;
    endfunction

    // errors the design counts while a flush is held, at least this many
    function void expect_counted(int least);
      err_count += least;
      if (err_count > 16'hFFFF)
        err_count = 16'hFFFF;
      count_slack += 64;
      log_changed = now;
    endfunction

    function void forbid(logic [OP_BITS-1:0] word);
      foreach (pending[i])
        if (pending[i].word === word)
          pending[i].forbidden = 1;
    endfunction

    // error log

    function void raise_error(viq_error error);
      cycle_errors.push_back(error);
    endfunction

    function void record_errors();
      viq_error sorted[$];
      if (cycle_errors.size() == 0)
        return;

      // lower kind first, then lower slice
      foreach (cycle_errors[i]) begin
        int at = sorted.size();
        for (int k = 0; k < sorted.size(); k++)
          if (at == sorted.size() &&
              cycle_errors[i].kind * 16 + cycle_errors[i].slice < sorted[k].kind * 16 + sorted[k].slice)
            at = k;
        sorted.insert(at, cycle_errors[i]);
      end

      foreach (sorted[i]) begin
        sorted[i].cycle = now;
        if (access_open && !access_acked && access_write && access_addr == ADDR_ERR_LOG)
          window_errors.push_back(sorted[i]);
        foreach (log_options[k])
          log_options[k].add(sorted[i]);
        if (!log_valid) begin
          log_valid = 1;
          log_kind = sorted[i].kind;
          log_slice = sorted[i].slice;
          log_entry = sorted[i].entry;
          log_rob = sorted[i].rob;
          log_rob_set = sorted[i].rob_set;
        end else if (err_count < 16'hFFFF) begin
          err_count++;
        end
      end
      log_changed = now;
      if (!under_way() && flush_state != FLUSH_REQ) begin
        flush_state = FLUSH_ARMED;
        error_cycle = now;
        late_reported = 0;
      end
      cycle_errors.delete();
    endfunction

    function logic [31:0] log_word();
      logic [31:0] word = '0;
      word[0] = log_valid;
      word[3:1] = log_kind[2:0];
      word[6:4] = log_slice[2:0];
      word[11:7] = log_entry < 0 ? 5'd0 : log_entry[4:0];
      word[19:12] = log_rob < 0 ? 8'd0 : log_rob[7:0];
      return word;
    endfunction

    function logic [31:0] log_care();
      logic [31:0] care = 32'hFFFF_FFFF;
      if (log_entry < 0)
        care[11:7] = '0;
      if (log_rob < 0)
        care[19:12] = '0;
      if (now - log_changed < LOG_SETTLE)
        care = '0;
      return care;
    endfunction

    // register values as the design must hold them this cycle

    function void register_value(logic [5:0] addr, output logic [31:0] value, output logic [31:0] care);
      value = '0;
      care = 32'hFFFF_FFFF;
      case (addr)
        ADDR_WD_COUNT: value[7:0] = wd_count;
        ADDR_DISP_ENABLE: value[7:0] = disp_enable;
        ADDR_GATE_FORCE: value[8:0] = gate_force;
        ADDR_ERR_LOG: begin
          value = log_word();
          care = log_options.size() > 0 ? '0 : log_care();
        end
        ADDR_ERR_COUNT: begin
          value[15:0] = err_count[15:0];
          if (now - log_changed < LOG_SETTLE || log_options.size() > 0 || count_slack > 0)
            care = '0;
        end
        ADDR_INJECT: begin
          if (now - inject_written < INJECT_SETTLE)
            care = 32'hFFFF_FF88;
        end
        ADDR_STATUS: begin
          value = status_value[0];
          care = 32'hFFFF_FFFF;
          for (int h = 0; h < STATUS_SETTLE; h++)
            care &= status_care[h] & ~(status_value[h] ^ status_value[0]);
          care[31:16] = '1;
          care[7:2] = '1;
        end
        default: ;
      endcase
      if (addr < 8 && reg_uncertain[addr])
        care = '0;
    endfunction

    function void status_update(logic flush_req);
      logic [31:0] value = '0;
      logic [31:0] care = '0;
      value[0] = flush_req;
      care[0] = 1;
      value[1] = flush_state == FLUSH_DRAIN;
      care[1] = flush_state == FLUSH_DRAIN || (flush_state == FLUSH_IDLE && now - drain_end > STATUS_SETTLE);
      for (int s = 0; s < SLICES; s++) begin
        bit could = 0;
        bit surely = 0;
        foreach (pending[i]) begin
          if (pending[i].allowed[s])
            could = 1;
          if (pending[i].allowed == (8'h1 << s) && pending[i].transfer <= now - 4)
            surely = 1;
        end
        if (now - last_issue[s] <= RECENT_ISSUE || now - last_discard <= RECENT_ISSUE)
          could = 1;
        value[8+s] = surely;
        care[8+s] = surely || !could;
      end
      if (reset_window())
        care = '0;
      for (int h = STATUS_SETTLE - 1; h > 0; h--) begin
        status_value[h] = status_value[h-1];
        status_care[h] = status_care[h-1];
      end
      status_value[0] = value;
      status_care[0] = care;
    endfunction

    // readiness of an op issued from a slice

    function void selectable(viq_op op, int slice, output longint earliest, output longint latest);
      earliest = op.transfer + SELECT_AFTER_TRANSFER;
      latest = earliest;
      for (int j = 0; j < 2; j++) begin
        longint by_completion;
        longint by_second;
        longint fast_early;
        longint fast_late;
        viq_op producer;
        if (!op.src_valid(j) || op.ready_at_dispatch[j])
          continue;
        by_completion = op.wake[j] >= 0 ? op.wake[j] + WAKE_AFTER_COMPLETION : NEVER;
        by_second = by_completion;
        if (op.wake_may_drop)
          by_second = op.second_wake[j] >= 0 ? op.second_wake[j] + WAKE_AFTER_COMPLETION : NEVER;
        fast_early = NEVER;
        fast_late = NEVER;
        producer = op.producer[j];
        if (producer != null && producer.single_cycle() && producer.dst_valid() &&
            producer.issued >= 0 && producer.slice == slice &&
            producer.dst_tag() == op.src_tag(j)) begin
          // resident when the producer was selected: selectable as it issues.
          // Written in that same cycle: either the bypass or the completion may wake it.
          if (op.transfer + SELECT_AFTER_TRANSFER <= producer.issued - 1) begin
            fast_early = producer.issued;
            fast_late = producer.issued;
          end else if (op.transfer + SELECT_AFTER_TRANSFER == producer.issued) begin
            fast_early = producer.issued;
          end
        end
        earliest = max2(earliest, min2(by_completion, fast_early));
        latest = max2(latest, min2(by_second, fast_late));
      end
    endfunction

    // clk domain

    function void clk_step(longint cycle, clk_view_t view);
      now = cycle;

      if (view.rst_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset = 1;
          seen_reset = 1;
          clear_clk_domain();
          if (access_open && !access_acked) begin
            access_saw_reset = 1;
            if (access_write)
              access_reset_write = 1;
          end
        end else begin
          x_checks = 1;
          check(view.disp_ready === '0, $sformatf("disp_ready is %b while rst_n is low", view.disp_ready));
          check(view.issue_valid === '0, $sformatf("issue_valid is %b while rst_n is low", view.issue_valid));
          check(view.flush_req === 1'b0, $sformatf("flush_req is %b while rst_n is low", view.flush_req));
        end
        return;
      end

      if (in_reset) begin
        in_reset = 0;
        release_cycle = now;
        clk_reset_release_sample = reg_sample_count;
      end

      if (!seen_reset)
        return;

      if (x_checks) begin
        check(!$isunknown(view.disp_ready), $sformatf("disp_ready is unknown (%b)", view.disp_ready));
        check(!$isunknown(view.issue_valid), $sformatf("issue_valid is unknown (%b)", view.issue_valid));
        check(!$isunknown(view.flush_req), "flush_req is unknown");
      end

      // the synchronizer's two cycles and one more: outputs low, inputs ignored
      if (now < release_cycle + RESET_IGNORE) begin
        check(view.disp_ready === '0, $sformatf("disp_ready is %b in cycle %0d after rst_n rose", view.disp_ready, now - release_cycle));
        check(view.issue_valid === '0, $sformatf("issue_valid is %b in cycle %0d after rst_n rose", view.issue_valid, now - release_cycle));
        check(view.flush_req === 1'b0, $sformatf("flush_req is %b in cycle %0d after rst_n rose", view.flush_req, now - release_cycle));
        window_update();
        status_update(1'b0);
        return;
      end

      // then a cycle of scoreboard fill, and the first transfer in the fourth
      if (now < release_cycle + FIRST_DISPATCH)
        check(view.disp_ready === '0, $sformatf("disp_ready is %b in cycle %0d after rst_n rose", view.disp_ready, now - release_cycle));
      if (now == release_cycle + FIRST_DISPATCH)
        check(view.disp_ready === full_ready(enable_low()) || view.disp_ready === full_ready(enable_high()),
              $sformatf("disp_ready is %b in the fourth cycle after rst_n rose, expected %b", view.disp_ready, full_ready(enable_low())));

      begin
        bit good_now[TAGS];
        logic [7:0] good_tags[$];
        foreach (good_now[t])
          good_now[t] = 0;

        completions(view, good_now, good_tags);
        flush_control(view);
        issues(view);
        ready_checks(view);
        transfers(view, good_now);

        foreach (good_tags[i])
          scoreboard[good_tags[i]] = 1;
        foreach (pending[i])
          if (pending[i].transfer == now && pending[i].dst_valid())
            scoreboard[pending[i].dst_tag()] = 0;

        foreach (good_tags[i])
          foreach (pending[k])
            for (int j = 0; j < 2; j++)
              if (pending[k].transfer < now && pending[k].src_valid(j) && !pending[k].ready_at_dispatch[j] &&
                  pending[k].src_tag(j) == good_tags[i]) begin
                if (pending[k].wake[j] < 0)
                  pending[k].wake[j] = now;
                else if (pending[k].wake_may_drop && pending[k].second_wake[j] < 0 && pending[k].wake[j] < now)
                  pending[k].second_wake[j] = now;
              end
      end

      record_errors();
      drain_control();
      fault_deadlines();
      obligations_due();
      window_update();
      status_update(view.flush_req);
    endfunction

    function logic [LANES-1:0] full_ready(logic [7:0] enables);
      int slices = $countones(enables);
      if (slices > LANES)
        slices = LANES;
      return (LANES'(1) << slices) - LANES'(1);
    endfunction

    function void completions(clk_view_t view, ref bit good_now[TAGS], ref logic [7:0] good_tags[$]);
      for (int p = 0; p < SLICES; p++) begin
        logic [8:0] field;
        if (view.cmpl_valid[p] !== 1'b1)
          continue;
        field = view.cmpl_tag[p*9 +: 9];
        if (!field_ok(field)) begin
          viq_error error = new(KIND_COMPLETION_PARITY, 0, 0, 0);
          raise_error(error);
        end else if (!good_now[field[7:0]]) begin
          good_now[field[7:0]] = 1;
          good_tags.push_back(field[7:0]);
        end
        if (inflight[p] == 0) begin
          viq_error error = new(KIND_COUNT, 0, 0, 0);
          raise_error(error);
        end else begin
          inflight[p]--;
        end
      end
    endfunction

    function void flush_control(clk_view_t view);
      case (flush_state)
        FLUSH_IDLE, FLUSH_RESUME, FLUSH_ARMED: begin
          if (view.flush_req === 1'b1 && now == ack_cycle + 1) begin
            fail("flush_req did not fall in the cycle after flush_ack");
          end else if (view.flush_req === 1'b1) begin
            if (flush_state == FLUSH_ARMED) begin
              check(now >= error_cycle + FLUSH_MIN,
                    $sformatf("flush_req rose %0d cycles after the error in cycle %0d, at least %0d expected", now - error_cycle, error_cycle, FLUSH_MIN));
            end else begin
              int found = -1;
              foreach (faults[i])
                if (found < 0 && now >= faults[i].earliest && now <= faults[i].latest)
                  found = i;
              if (found < 0) begin
                fail("flush_req rose with no error to report");
              end else begin
                viq_error error = new(faults[found].kind, faults[found].slice, -1, -1);
                error.rob_set = faults[found].rob_set;
                if (faults[found].kind == KIND_GRANT)
                  error.rob_set.delete();
                if (faults[found].rob_set.size() == 1 && faults[found].kind != KIND_GRANT)
                  error.rob = faults[found].rob_set[0];
                else if (faults[found].kind != KIND_GRANT)
                  error.rob = -1;
                raise_error(error);
                record_errors();
                faults.delete(found);
              end
            end
            flush_state = FLUSH_REQ;
            flush_rises.push_back(now);
            flushes++;
            if (view.flush_ack === 1'b1)
              take_flush();
          end else if (flush_state == FLUSH_ARMED && now > error_cycle + FLUSH_MAX && !late_reported) begin
            fail($sformatf("flush_req did not rise within %0d cycles of the error in cycle %0d", FLUSH_MAX, error_cycle));
            late_reported = 1;
          end
        end
        FLUSH_REQ: begin
          if (view.flush_req !== 1'b1) begin
            fail("flush_req fell before flush_ack");
            flush_state = FLUSH_IDLE;
          end else if (view.flush_ack === 1'b1) begin
            take_flush();
          end
        end
        FLUSH_DRAIN: begin
          if (now == ack_cycle + 1)
            check(view.flush_req === 1'b0, "flush_req did not fall in the cycle after flush_ack");
          else
            check(view.flush_req === 1'b0, "flush_req rose during the drain");
        end
        default: ;
      endcase
    endfunction

    function void take_flush();
      ack_cycle = now;
      flush_state = FLUSH_DRAIN;
      foreach (pending[i])
        discarded.push_back(pending[i]);
      if (pending.size() != 0)
        last_discard = now;
      pending.delete();
    endfunction

    function void drain_control();
      if (flush_state != FLUSH_DRAIN)
        return;
      if (inflight_total() == 0) begin
        drain_done();
      end else if (now >= ack_cycle + DRAIN_LIMIT) begin
        // counted while the flush is still under way, so no second flush
        viq_error error = new(KIND_COUNT, 0, 0, 0);
        raise_error(error);
        record_errors();
        for (int s = 0; s < SLICES; s++)
          inflight[s] = 0;
        timeouts++;
        drain_done();
      end
    endfunction

    function void drain_done();
      flush_state = FLUSH_RESUME;
      drain_end = now;
      resume_reported = 0;
      for (int t = 0; t < TAGS; t++)
        scoreboard[t] = 1;
    endfunction

    function void issues(clk_view_t view);
      for (int s = 0; s < SLICES; s++) begin
        logic [OP_BITS-1:0] word;
        int found;
        viq_op op;
        longint earliest;
        longint latest;
        if (view.issue_valid[s] !== 1'b1)
          continue;
        word = view.issue_op[s*OP_BITS +: OP_BITS];
        check(flush_state != FLUSH_REQ, $sformatf("issue_valid[%0d] high while flush_req is high", s));
        check(flush_state != FLUSH_DRAIN && flush_state != FLUSH_RESUME, $sformatf("issue_valid[%0d] high before the flush has drained", s));
        if ($isunknown(word)) begin
          fail($sformatf("issue_op[%0d] is unknown while issue_valid is high", s));
          continue;
        end
        found = -1;
        foreach (pending[i])
          if (found < 0 && pending[i].word === word)
            found = i;
        if (found < 0) begin
          fail($sformatf("pipe %0d issued an op that is not waiting (issued twice, discarded or altered): %h", s, word));
          continue;
        end
        op = pending[found];
        pending.delete(found);
        check(!op.forbidden, $sformatf("pipe %0d issued rob %0d, which failed the select checks", s, op.rob()));
        check(op.allowed[s], $sformatf("pipe %0d issued rob %0d, accepted while slice %0d was not enabled (%b)", s, op.rob(), s, op.allowed));
        if (group_slices.exists(op.transfer)) begin
          check(!group_slices[op.transfer][s],
                $sformatf("slice %0d issued two ops of the group accepted in cycle %0d", s, op.transfer));
          group_slices[op.transfer][s] = 1;
        end else begin
          group_slices[op.transfer] = 8'h1 << s;
        end
        selectable(op, s, earliest, latest);
        check(now - 1 >= earliest,
              $sformatf("pipe %0d issued rob %0d in cycle %0d, but it is selectable only from cycle %0d (accepted in %0d)",
                        s, op.rob(), now, earliest, op.transfer));
        if (latest != NEVER && latest <= now - 2) begin
          viq_obligation duty = new();
          duty.op = op;
          duty.first = latest;
          duty.last = now - 2;
          duty.due = now + 8;
          obligations.push_back(duty);
        end
        op.slice = s;
        op.issued = now;
        issue_log[s][now] = op.serial;
        last_issue[s] = now;
        issued_total++;
        if (op.dst_valid()) begin
          inflight[s]++;
          if (inflight[s] > INFLIGHT_LIMIT) begin
            viq_error error = new(KIND_COUNT, 0, 0, 0);
            raise_error(error);
          end
        end
      end
    endfunction

    function void ready_checks(clk_view_t view);
      logic [LANES-1:0] ready = view.disp_ready;
      int count;
      int occupancy;
      if ($isunknown(ready))
        return;
      count = $countones(ready);
      check((ready & (ready + LANES'(1))) == '0, $sformatf("disp_ready %b is not filled from lane 0", ready));
      check(count <= $countones(enable_high()),
            $sformatf("disp_ready has %0d lanes with %0d slices enabled (%b)", count, $countones(enable_high()), enable_high()));
      case (flush_state)
        FLUSH_REQ: check(ready == '0, $sformatf("disp_ready is %b while flush_req is high", ready));
        FLUSH_DRAIN: check(ready == '0, $sformatf("disp_ready is %b before the drain has ended", ready));
        FLUSH_RESUME: begin
          if (ready != '0) begin
            flush_state = FLUSH_IDLE;
          end else if (now > drain_end + RESUME_LIMIT && enable_high() != '0 && !resume_reported) begin
            fail($sformatf("dispatch did not resume within %0d cycles of the drain ending in cycle %0d", RESUME_LIMIT, drain_end));
            resume_reported = 1;
          end
        end
        FLUSH_IDLE: begin
          if (now < release_cycle + FIRST_DISPATCH)
            return;
          occupancy = pending.size();
          for (int s = 0; s < SLICES; s++)
            for (longint c = now - RECENT_ISSUE; c <= now; c++)
              if (issue_log[s].exists(c))
                occupancy++;
          if (occupancy + LANES <= ENTRIES)
            check(count >= $countones(full_ready(enable_low())),
                  $sformatf("disp_ready is %b with %0d ops held or just issued, every enabled slice has room", ready, occupancy));
        end
        default: ;
      endcase
    endfunction

    function void transfers(clk_view_t view, ref bit good_now[TAGS]);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [OP_BITS-1:0] word;
        viq_op op;
        if (!(view.disp_valid[lane] === 1'b1 && view.disp_ready[lane] === 1'b1))
          continue;
        word = view.disp_op[lane*OP_BITS +: OP_BITS];
        op = new(next_serial, word, now, lane, enable_high());
        next_serial++;
        accepted_total++;
        // until the flush clears it, select or the scrub may flag the op once more
        if (!word_parity_ok(word)) begin
          viq_error error = new(KIND_DISPATCH_PARITY, 0, 0, int'(op.rob()));
          raise_error(error);
          count_slack++;
        end
        for (int j = 0; j < 2; j++) begin
          logic [7:0] tag = op.src_tag(j);
          if (!op.src_valid(j))
            continue;
          if (last_writer[tag] != null && last_writer[tag].transfer == now) begin
            op.ready_at_dispatch[j] = 0;
            op.producer[j] = last_writer[tag];
          end else if (scoreboard[tag] || good_now[tag]) begin
            op.ready_at_dispatch[j] = 1;
          end else begin
            op.ready_at_dispatch[j] = 0;
            op.producer[j] = last_writer[tag];
          end
        end
        if (op.dst_valid())
          last_writer[op.dst_tag()] = op;
        pending.push_back(op);
      end
    endfunction

    function void fault_deadlines();
      for (int i = faults.size() - 1; i >= 0; i--)
        if (now > faults[i].latest) begin
          if (!faults[i].optional)
            fail($sformatf("no flush for %s by cycle %0d", faults[i].what, faults[i].latest));
          faults.delete(i);
        end
    endfunction

    function bit exempt(longint cycle);
      foreach (flush_rises[i])
        if (flush_rises[i] >= cycle + 1 && flush_rises[i] <= cycle + 5)
          return 1;
      return 0;
    endfunction

    function void obligations_due();
      for (int i = obligations.size() - 1; i >= 0; i--) begin
        viq_obligation duty = obligations[i];
        int s;
        if (duty.due > now)
          continue;
        s = duty.op.slice;
        for (longint k = duty.first; k <= duty.last; k++) begin
          if (exempt(k))
            continue;
          checks++;
          if (!issue_log[s].exists(k + 1)) begin
            fail($sformatf("slice %0d issued nothing in cycle %0d while rob %0d (issued in %0d) was selectable from cycle %0d",
                           s, k + 1, duty.op.rob(), duty.op.issued, duty.first));
            break;
          end else if (issue_log[s][k + 1] > duty.op.serial) begin
            fail($sformatf("slice %0d issued a younger op in cycle %0d while rob %0d (issued in %0d) was selectable from cycle %0d",
                           s, k + 1, duty.op.rob(), duty.op.issued, duty.first));
            break;
          end
        end
        obligations.delete(i);
      end
    endfunction

    // the testbench takes the ops of the last flush to retry them
    function void take_discarded(ref viq_op ops[$]);
      ops = discarded;
      discarded.delete();
    endfunction

    // end of a test: nothing may stay behind
    function void quiet_check(string where);
      check(pending.size() == 0, $sformatf("%s: %0d accepted ops never issued", where, pending.size()));
      foreach (pending[i])
        if (i < 4)
          $display("  waiting: rob %0d accepted in cycle %0d word %h", pending[i].rob(), pending[i].transfer, pending[i].word);
      check(faults.size() == 0, $sformatf("%s: %0d planted faults not reported", where, faults.size()));
      check(flush_state == FLUSH_IDLE, $sformatf("%s: flush still under way (state %s)", where, flush_state.name()));
      check(inflight_total() == 0, $sformatf("%s: %0d completions still expected", where, inflight_total()));
    endfunction

    // register port

    function void window_update();
      logic [31:0] value;
      logic [31:0] care;
      if (!access_open || access_acked || access_write)
        return;
      register_value(access_addr, value, care);
      must_one &= value & care;
      must_zero &= ~value & care;
    endfunction

    function void reg_step(reg_view_t view);
      reg_sample_count++;

      if (view.reg_rst_n !== 1'b1) begin
        reg_reset_samples++;
        reg_release_samples = 0;
        reg_seen_reset = 1;
        if (reg_reset_samples >= 2)
          check(view.reg_ack === 1'b0, "reg_ack is not low while reg_rst_n is low");
        check(view.reg_req !== 1'b1 || reg_reset_samples == 1, "the host raised reg_req while reg_rst_n is low");
        if (access_open) begin
          if (access_write && !access_acked)
            write_abandoned();
          access_open = 0;
        end
        req_previous = 0;
        ack_previous = 0;
        return;
      end
      reg_reset_samples = 0;
      if (!reg_seen_reset)
        return;

      check(!$isunknown(view.reg_ack), "reg_ack is unknown");

      // The k-th sample after the release follows the k-th or the (k-1)-th
      // rising edge, so an acknowledge seen before the sixth sample came early.
      if (reg_release_samples < REG_FIRST_ACK_EDGE)
        reg_release_samples++;
      if (reg_release_samples < REG_FIRST_ACK_EDGE)
        check(view.reg_ack !== 1'b1,
              $sformatf("reg_ack is high in reg_clk cycle %0d after reg_rst_n rose, it can rise only on rising edge %0d",
                        reg_release_samples, REG_FIRST_ACK_EDGE));

      if (view.reg_req === 1'b1 && !req_previous) begin
        check(view.reg_ack !== 1'b1 || ack_previous, "reg_ack rose together with reg_req");
        check(!ack_previous, "the host raised reg_req before reg_ack fell");
        if (!access_announced)
          open_access(view.reg_write, view.reg_addr, view.reg_wdata);
        access_announced = 0;
        access_rise_sample = reg_sample_count;
      end

      if (view.reg_req === 1'b1 && access_open) begin
        access_acked = 0;

        if (!access_acked) begin
          if (view.reg_ack === 1'b1) begin
            access_acked = 1;
            access_rdata = view.reg_rdata;
            access_done();
          end else if (!access_saw_reset && !in_reset && reg_sample_count - access_rise_sample > REG_ACK_LIMIT) begin
            fail($sformatf("no reg_ack %0d reg_clk cycles after reg_req (address %h)", REG_ACK_LIMIT, access_addr));
            access_saw_reset = 1;
          end else if (access_saw_reset && !in_reset && clk_reset_release_sample >= 0 &&
                       reg_sample_count - max2(access_rise_sample, clk_reset_release_sample) > REG_ACK_LIMIT + 2) begin
            fail($sformatf("no reg_ack after rst_n released (address %h)", access_addr));
            clk_reset_release_sample = reg_sample_count + 1000000;
          end
        end else begin
          check(view.reg_ack === 1'b1, "reg_ack fell while reg_req was high");
          check(view.reg_rdata === access_rdata, "reg_rdata changed while reg_ack was high");
        end
      end else if (view.reg_req !== 1'b1) begin
        if (req_previous && access_open) begin
          check(access_acked, "the host lowered reg_req before reg_ack");
          req_fall_sample = reg_sample_count;
          access_open = 0;
        end
        if (view.reg_ack === 1'b1) begin
          check(ack_previous, "reg_ack rose with no request");
          if (reg_sample_count - req_fall_sample > REG_RELEASE_LIMIT) begin
            fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REG_RELEASE_LIMIT));
            req_fall_sample = reg_sample_count + 1000000;
          end
        end
      end

      req_previous = view.reg_req === 1'b1;
      ack_previous = view.reg_ack === 1'b1;
    endfunction

    // the host raised reg_req; the port sees it from the next reg_clk edge
    function void host_raised(bit write, logic [5:0] addr, logic [31:0] data);
      open_access(write, addr, data);
      access_announced = 1;
    endfunction

    function void open_access(bit write, logic [5:0] addr, logic [31:0] data);
      access_open = 1;
      access_acked = 0;
      access_write = write;
      access_addr = addr;
      access_wdata = data;
      access_rise_sample = reg_sample_count;
      access_saw_reset = in_reset;
      access_reset_write = 0;
      must_one = 32'hFFFF_FFFF;
      must_zero = 32'hFFFF_FFFF;
      window_errors.delete();
      if (write && addr == ADDR_DISP_ENABLE) begin
        enable_write_open = 1;
        enable_write_value = data[7:0];
      end
      accesses++;
    endfunction

    function void access_done();
      if (access_write) begin
        check(access_rdata === '0, $sformatf("reg_rdata is %h for a write, zero expected", access_rdata));
        if (access_reset_write)
          write_uncertain(access_addr, access_wdata);
        else
          write_effect(access_addr, access_wdata);
        enable_write_open = 0;
      end else begin
        read_check();
      end
    endfunction

    function logic [31:0] written_value(logic [5:0] addr, logic [31:0] data);
      logic [31:0] value = '0;
      case (addr)
        ADDR_WD_COUNT: value[7:0] = data[7:0] < WD_COUNT_MIN ? 8'(WD_COUNT_MIN) : data[7:0];
        ADDR_DISP_ENABLE: value[7:0] = data[7:0];
        ADDR_GATE_FORCE: value[8:0] = data[8:0];
        default: ;
      endcase
      return value;
    endfunction

    function void set_register(logic [5:0] addr, logic [31:0] value);
      case (addr)
        ADDR_WD_COUNT: wd_count = value[7:0];
        ADDR_DISP_ENABLE: disp_enable = value[7:0];
        ADDR_GATE_FORCE: gate_force = value[8:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] current_value(logic [5:0] addr);
      logic [31:0] value;
      logic [31:0] care;
      register_value(addr, value, care);
      return value;
    endfunction

    function void write_effect(logic [5:0] addr, logic [31:0] data);
      case (addr)
        ADDR_WD_COUNT, ADDR_DISP_ENABLE, ADDR_GATE_FORCE: begin
          set_register(addr, written_value(addr, data));
          reg_uncertain[addr] = 0;
        end
        ADDR_ERR_LOG: begin
          log_valid = 0;
          log_kind = 0;
          log_slice = 0;
          log_entry = 0;
          log_rob = 0;
          log_rob_set.delete();
          err_count = 0;
          if (flush_state == FLUSH_IDLE)
            count_slack = 0;
          log_changed = now;

          // errors that met the write: it cleared the log before or after the errors
          // of each cycle, never between two errors of one cycle
          log_options.delete();
          if (window_errors.size() > 0)
            for (int first = 0; first <= window_errors.size(); first++) begin
              viq_log option;
              if (first > 0 && first < window_errors.size() && window_errors[first].cycle == window_errors[first - 1].cycle)
                continue;
              option = new();
              for (int k = first; k < window_errors.size(); k++)
                option.add(window_errors[k]);
              log_options.push_back(option);
            end
          window_errors.delete();
        end
        ADDR_INJECT: inject_written = now;
        default: ;
      endcase
    endfunction

    // a write that a reset may have undone: either value until read back
    function void write_uncertain(logic [5:0] addr, logic [31:0] data);
      case (addr)
        ADDR_WD_COUNT, ADDR_DISP_ENABLE, ADDR_GATE_FORCE: begin
          logic [31:0] other = current_value(addr);
          logic [31:0] wanted = written_value(addr, data);
          if (other != wanted) begin
            reg_uncertain[addr] = 1;
            reg_alternative[addr] = wanted;
          end
        end
        ADDR_ERR_LOG: log_changed = now;
        ADDR_INJECT: inject_written = now;
        default: ;
      endcase
    endfunction

    // the host withdrew a request at a reg_rst_n that this model may not have sampled yet
    function void host_abandoned(bit write, logic [5:0] addr, logic [31:0] data);
      if (write) begin
        write_uncertain(addr, data);
        enable_write_open = 0;
      end
      access_open = 0;
      access_announced = 0;
    endfunction

    function void write_abandoned();
      write_uncertain(access_addr, access_wdata);
      enable_write_open = 0;
    endfunction

    function void read_check();
      logic [31:0] data = access_rdata;
      window_update();
      if ($isunknown(data)) begin
        fail($sformatf("reg_rdata is unknown for a read of address %h", access_addr));
        return;
      end
      if (access_addr < 8 && reg_uncertain[access_addr]) begin
        logic [31:0] first = current_value(access_addr);
        logic [31:0] second = reg_alternative[access_addr];
        check(data == first || data == second,
              $sformatf("read of address %h gave %h, expected %h or %h", access_addr, data, first, second));
        set_register(access_addr, data);
        reg_uncertain[access_addr] = 0;
        return;
      end
      if ((access_addr == ADDR_ERR_LOG || access_addr == ADDR_ERR_COUNT) && log_options.size() > 0) begin
        options_check(data);
        return;
      end
      if (access_addr == ADDR_ERR_COUNT && count_slack > 0 && now - log_changed >= LOG_SETTLE && flush_state == FLUSH_IDLE) begin
        check(data >= err_count && data <= err_count + count_slack,
              $sformatf("ERR_COUNT is %0d, expected %0d to %0d", data, err_count, err_count + count_slack));
        err_count = int'(data[15:0]);
        count_slack = 0;
        return;
      end
      checks++;
      if ((data & must_zero) != 0 || (~data & must_one) != 0)
        fail($sformatf("read of address %h gave %h; bits %h must be one and bits %h zero",
                       access_addr, data, must_one, must_zero));
      if (access_addr == ADDR_ERR_LOG && data[0] && log_rob_set.size() > 0 && now - log_changed >= LOG_SETTLE) begin
        bit member = 0;
        foreach (log_rob_set[i])
          if (log_rob_set[i] == int'(data[19:12]))
            member = 1;
        check(member, $sformatf("ERR_LOG holds rob %0d, which is none of the ops that could fail", data[19:12]));
      end
    endfunction

    // a read narrows the open outcomes of a clear that met errors
    function void options_check(logic [31:0] data);
      viq_log kept[$];
      foreach (log_options[i])
        if (access_addr == ADDR_ERR_LOG ? log_options[i].same_as(data) : data == log_options[i].count)
          kept.push_back(log_options[i]);
      check(kept.size() > 0, $sformatf("read of address %h gave %h, which no order of the clear and the errors gives", access_addr, data));
      if (kept.size() == 0)
        return;
      log_valid = kept[0].valid;
      log_kind = kept[0].kind;
      log_slice = kept[0].slice;
      log_entry = kept[0].entry;
      log_rob = kept[0].rob;
      log_rob_set.delete();
      err_count = kept[0].count;
      log_options = kept;
      if (access_addr == ADDR_ERR_COUNT || kept.size() == 1)
        log_options.delete();
    endfunction

    function void report();
      $display("model: %0d checks, %0d ops accepted, %0d issued, %0d flushes, %0d drain time-outs, %0d register accesses, %0d failures",
               checks, accepted_total, issued_total, flushes, timeouts, accesses, failures);
    endfunction

  endclass

endpackage
