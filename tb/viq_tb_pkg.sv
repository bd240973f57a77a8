package viq_tb_pkg;

  import viq_model_pkg::*;

  localparam int ARCH_REGS = 32;
  localparam int RENAME_TAGS = 192;

  // long ops leave a pipe 16 cycles to find a free completion slot before MAX_LATENCY
  localparam int LONG_LATENCY = MAX_LATENCY - 16;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [8:0] tag_field(logic [7:0] tag);
    return {~^tag, tag};
  endfunction

  class viq_bench_op;
    longint serial;
    int rob;
    bit src_valid[2];
    logic [7:0] src_tag[2];
    bit dst_valid;
    logic [7:0] dst_tag;
    bit single_cycle;
    int latency;
    longint due_at;
    longint offer_at;
    bit bad_field[3];
    bit lose_completion;
    bit bad_completion;
    bit renamed;
    int retries;
    bit [32:0] payload_tag;
    bit payload_top;
    longint issued;
    longint accepted;
    int pipe;

    function new();
      serial = 0;
      rob = 0;
      for (int j = 0; j < 2; j++) begin
        src_valid[j] = 0;
        src_tag[j] = 8'($urandom);
      end
      dst_valid = 0;
      dst_tag = 8'($urandom);
      single_cycle = 0;
      latency = 0;
      due_at = -1;
      offer_at = 0;
      for (int f = 0; f < 3; f++)
        bad_field[f] = 0;
      lose_completion = 0;
      bad_completion = 0;
      renamed = 0;
      retries = 0;
      payload_top = 1'($urandom);
      issued = -1;
      accepted = -1;
      pipe = -1;
    endfunction

    function logic [OP_BITS-1:0] word();
      logic [OP_BITS-1:0] value;
      logic [8:0] field[3];
      field[0] = tag_field(src_tag[0]);
      field[1] = tag_field(src_tag[1]);
      field[2] = tag_field(dst_tag);
      for (int f = 0; f < 3; f++)
        if (bad_field[f])
          field[f][8] = ~field[f][8];
      value[0] = src_valid[0];
      value[1] = src_valid[1];
      value[2] = dst_valid;
      value[3] = single_cycle;
      value[11:4] = 8'(rob);
      value[43:12] = serial[31:0];
      value[44] = payload_top;
      value[53:45] = field[0];
      value[62:54] = field[1];
      value[71:63] = field[2];
      return value;
    endfunction

    // the recovery unit sends the op again, with rename's parity corrected
    function viq_bench_op retry(longint serial);
      viq_bench_op again = new();
      again.serial = serial;
      again.rob = rob;
      again.src_valid = src_valid;
      again.src_tag = src_tag;
      again.dst_valid = dst_valid;
      again.dst_tag = dst_tag;
      again.single_cycle = single_cycle;
      again.latency = latency;
      again.renamed = renamed;
      again.retries = retries + 1;
      again.payload_top = payload_top;
      return again;
    endfunction
  endclass

  function automatic longint serial_of(logic [OP_BITS-1:0] word);
    return longint'(word[43:12]);
  endfunction

  // register rename with a free list, so that a tag is written again only
  // after its producer has completed and every reader has issued
  class viq_rename;
    int map[ARCH_REGS];
    bit producer_open[TAGS];
    int readers[TAGS];
    int retired[$];
    int free_list[$];
    int spare[$];
    int recent[$];
    int rob_next;

    int src_percent;
    int dep_percent;
    int dst_percent;
    int single_percent;
    int latency_min;
    int latency_max;
    int long_percent;
    int stable_regs;
    int tag_limit;

    function new();
      src_percent = 60;
      dep_percent = 0;
      dst_percent = 70;
      single_percent = 70;
      latency_min = 2;
      latency_max = 8;
      long_percent = 0;
      stable_regs = 8;
      tag_limit = RENAME_TAGS;
      rob_next = 0;
      reset();
    endfunction

    function void reset();
      retired.delete();
      free_list.delete();
      spare.delete();
      recent.delete();
      for (int t = 0; t < TAGS; t++) begin
        producer_open[t] = 0;
        readers[t] = 0;
      end
      for (int a = 0; a < ARCH_REGS; a++)
        map[a] = a;
      for (int t = ARCH_REGS; t < RENAME_TAGS; t++)
        give_back(t);
    endfunction

    // a small tag pool brings a tag back soon after its last use
    function void set_tag_limit(int limit);
      int all[$];
      tag_limit = limit;
      all = {free_list, spare};
      free_list.delete();
      spare.delete();
      foreach (all[i])
        give_back(all[i]);
    endfunction

    function void give_back(int tag);
      if (tag < tag_limit)
        free_list.push_back(tag);
      else
        spare.push_back(tag);
    endfunction

    function int next_rob();
      int rob = rob_next;
      rob_next = (rob_next + 1) % 256;
      return rob;
    endfunction

    function viq_bench_op make();
      viq_bench_op op = new();
      op.renamed = 1;
      op.rob = next_rob();
      op.single_cycle = chance(single_percent);
      for (int j = 0; j < 2; j++) begin
        op.src_valid[j] = chance(src_percent);
        if (op.src_valid[j]) begin
          int arch;
          if (recent.size() > 0 && chance(dep_percent))
            arch = recent[$urandom_range(recent.size() - 1, 0)];
          else
            arch = $urandom_range(stable_regs - 1, 0);
          op.src_tag[j] = 8'(map[arch]);
          readers[map[arch]]++;
        end
      end
      if (chance(dst_percent) && free_list.size() > 0) begin
        int arch = stable_regs + $urandom_range(ARCH_REGS - stable_regs - 1, 0);
        int tag = free_list.pop_front();
        retired.push_back(map[arch]);
        map[arch] = tag;
        producer_open[tag] = 1;
        op.dst_valid = 1;
        op.dst_tag = 8'(tag);
        recent.push_back(arch);
        if (recent.size() > 4)
          void'(recent.pop_front());
      end
      if (!op.single_cycle)
        op.latency = chance(long_percent) ? $urandom_range(LONG_LATENCY, 40) : $urandom_range(latency_max, latency_min);
      return op;
    endfunction

    function void issued(viq_bench_op op);
      if (!op.renamed)
        return;
      for (int j = 0; j < 2; j++)
        if (op.src_valid[j] && readers[op.src_tag[j]] > 0)
          readers[op.src_tag[j]]--;
      reclaim();
    endfunction

    function void completed(logic [7:0] tag);
      if (tag >= RENAME_TAGS)
        return;
      producer_open[tag] = 0;
      reclaim();
    endfunction

    function void reclaim();
      for (int i = retired.size() - 1; i >= 0; i--)
        if (!producer_open[retired[i]] && readers[retired[i]] == 0) begin
          give_back(retired[i]);
          retired.delete(i);
        end
    endfunction
  endclass

  class viq_job;
    longint due;
    longint deadline;
    logic [8:0] field;
  endclass

  // execution pipes: single-cycle ops complete in the next cycle, others
  // when due and their pipe is free, at most one completion a pipe a cycle
  class viq_exec;
    longint single_due[SLICES];
    logic [8:0] single_field[SLICES];
    viq_job jobs[SLICES][$];
    int breaches;
    longint completions;
    bit extra_valid[SLICES];
    logic [8:0] extra_field[SLICES];

    function new();
      breaches = 0;
      completions = 0;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < SLICES; p++) begin
        single_due[p] = -1;
        jobs[p].delete();
        extra_valid[p] = 0;
      end
    endfunction

    function int busy();
      int count = 0;
      for (int p = 0; p < SLICES; p++) begin
        count += jobs[p].size();
        if (single_due[p] >= 0)
          count++;
      end
      return count;
    endfunction

    function void issue(int pipe, longint cycle, logic [OP_BITS-1:0] word, viq_bench_op op);
      logic [8:0] field = word[71:63];
      int latency;
      if (!word[2])
        return;
      if (op != null && op.bad_completion)
        field[8] = ~field[8];
      if (op != null && op.lose_completion)
        return;
      if (word[3]) begin
        single_due[pipe] = cycle + 1;
        single_field[pipe] = field;
      end else begin
        viq_job job = new();
        latency = (op != null && op.latency >= 2) ? op.latency : $urandom_range(8, 2);
        // a completion set for a given cycle must still keep the contract
        if (op != null && op.due_at >= 0) begin
          latency = int'(op.due_at - cycle);
          if (latency < 2 || latency > MAX_LATENCY)
            breaches++;
        end
        job.due = cycle + latency;
        job.deadline = cycle + MAX_LATENCY;
        job.field = field;
        jobs[pipe].push_back(job);
      end
    endfunction

    // a completion that no issued op asked for
    function void stray(int pipe, logic [8:0] field);
      extra_valid[pipe] = 1;
      extra_field[pipe] = field;
    endfunction

    function void drive(longint cycle, output logic [SLICES-1:0] valid, output logic [SLICES*9-1:0] tags);
      valid = '0;
      tags = '0;
      for (int p = 0; p < SLICES; p++) begin
        if (single_due[p] == cycle) begin
          valid[p] = 1;
          tags[p*9 +: 9] = single_field[p];
          single_due[p] = -1;
        end else if (extra_valid[p]) begin
          valid[p] = 1;
          tags[p*9 +: 9] = extra_field[p];
          extra_valid[p] = 0;
        end else begin
          int pick = -1;
          for (int i = 0; i < jobs[p].size(); i++)
            if (jobs[p][i].due <= cycle && (pick < 0 || jobs[p][i].due < jobs[p][pick].due))
              pick = i;
          if (pick >= 0) begin
            valid[p] = 1;
            tags[p*9 +: 9] = jobs[p][pick].field;
            if (cycle > jobs[p][pick].deadline)
              breaches++;
            jobs[p].delete(pick);
          end
        end
        if (valid[p])
          completions++;
      end
    endfunction
  endclass

endpackage
