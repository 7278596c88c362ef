// Unit testbench of pru_solver and pru_problem_ctrl against problems from the solver model.
module solver_tb;

  localparam int MAX_LINES = 65536;
  localparam int MAX_PROBLEMS = 32;
  localparam int PASS_LINES = 29;
  localparam int PASS_DELAY = 40;
  localparam int BUSY_RESULTS = 150;
  localparam int TIMEOUT = 2000000;

  // problem control commands
  localparam logic [3:0] CMD_PASS = 4'd1;
  localparam logic [3:0] CMD_FINAL = 4'd2;
  localparam logic [3:0] CMD_ATTEMPT = 4'd3;
  localparam logic [3:0] CMD_BAD_PIVOT = 4'd4;
  localparam logic [3:0] CMD_REJECT = 4'd5;
  localparam logic [3:0] CMD_ACCEPT = 4'd6;
  localparam logic [3:0] CMD_CONVERGED = 4'd7;
  localparam logic [3:0] CMD_KEEP = 4'd12;
  localparam logic [4:0] PARAM_ZMIN = 5'd16;

  // DUT
  logic         clk;
  logic         rst_n;
  logic         prob_ready;
  logic         prob_set;
  logic [10:0]  prob_received;
  logic [3:0]   prob_errors;
  logic         prob_take;
  logic [4:0]   shadow_addr;
  logic [31:0]  shadow_data;
  logic         set_release;
  logic         release_set;
  logic         pass_start;
  logic         pass_start_next;
  logic         pass_set;
  logic         pass_final;
  logic [10:0]  pass_count;
  logic         pass_done;
  logic         scale_keep;
  logic         scale_miss;
  logic         results_free;
  logic         header_load;
  logic [127:0] header_data [0:3];
  logic [10:0]  header_count;
  logic         ctrl_idle;
  logic         param_we;
  logic [4:0]   param_addr;
  logic [31:0]  param_data;
  logic [47:0]  acc_sum [0:26];
  logic [47:0]  acc_cost;
  logic         acc_saturated;
  logic [7:0]   jac_exp [0:5];

  logic         solver_start;
  logic         solver_running;
  logic         command_valid;
  logic [3:0]   command;
  logic         config_read;
  logic [4:0]   config_addr;
  logic         limit_reached;
  logic         problem_empty;
  logic         pass_idle;
  logic         scale_missed;
  logic         solver_results_free;
  logic [31:0]  pose_word [0:11];
  logic [31:0]  cost_word;
  logic [31:0]  damping_word;

  pru_problem_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .prob_ready(prob_ready),
    .prob_set(prob_set),
    .prob_received(prob_received),
    .prob_errors(prob_errors),
    .prob_take(prob_take),
    .shadow_addr(shadow_addr),
    .shadow_data(shadow_data),
    .set_release(set_release),
    .release_set(release_set),
    .pass_start(pass_start),
    .pass_start_next(pass_start_next),
    .pass_set(pass_set),
    .pass_final(pass_final),
    .pass_count(pass_count),
    .pass_done(pass_done),
    .scale_keep(scale_keep),
    .scale_miss(scale_miss),
    .results_free(results_free),
    .header_load(header_load),
    .header_data(header_data),
    .header_count(header_count),
    .ctrl_idle(ctrl_idle),
    .solver_start(solver_start),
    .solver_running(solver_running),
    .command_valid(command_valid),
    .command(command),
    .config_read(config_read),
    .config_addr(config_addr),
    .limit_reached(limit_reached),
    .problem_empty(problem_empty),
    .pass_idle(pass_idle),
    .scale_missed(scale_missed),
    .solver_results_free(solver_results_free),
    .pose_word(pose_word),
    .cost_word(cost_word),
    .damping_word(damping_word)
  );

  pru_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(solver_start),
    .running(solver_running),
    .command_valid(command_valid),
    .command(command),
    .config_read(config_read),
    .config_addr(config_addr),
    .limit_reached(limit_reached),
    .problem_empty(problem_empty),
    .pass_idle(pass_idle),
    .results_free(solver_results_free),
    .scale_missed(scale_missed),
    .shadow_data(shadow_data),
    .param_we(param_we),
    .param_addr(param_addr),
    .param_data(param_data),
    .acc_sum(acc_sum),
    .acc_cost(acc_cost),
    .acc_saturated(acc_saturated),
    .jac_exp(jac_exp),
    .pose_word(pose_word),
    .cost_word(cost_word),
    .damping_word(damping_word)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  logic [127:0] lines [MAX_LINES];
  int problem_count;
  int config_base [MAX_PROBLEMS];
  int pass_base [MAX_PROBLEMS];
  int pass_total [MAX_PROBLEMS];
  int write_base [MAX_PROBLEMS];
  int write_total [MAX_PROBLEMS];
  int header_base [MAX_PROBLEMS];

  bit failed = 0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL: %s", message);
    end
    failed = 1;
    $finish;
  endtask

  task automatic read_vectors();
    string path;
    int line;
    if (!$value$plusargs("vectors=%s", path)) begin
      fail("no +vectors=FILE given");
    end
    for (int index = 0; index < MAX_LINES; index++) begin
      lines[index] = '0;
    end
    $readmemh(path, lines);
    if (lines[0] == '0) begin
      fail($sformatf("no vectors read from %s", path));
    end
    problem_count = int'(lines[0]);
    if (problem_count < 5 || problem_count > MAX_PROBLEMS) begin
      fail($sformatf("%0d problems in %s, 5 to %0d expected", problem_count, path, MAX_PROBLEMS));
    end
    line = 1;
    for (int problem = 0; problem < problem_count; problem++) begin
      config_base[problem] = line;
      line += 29;
      pass_total[problem] = int'(lines[line]);
      pass_base[problem] = line + 1;
      line += 1 + PASS_LINES * pass_total[problem];
      write_total[problem] = int'(lines[line]);
      write_base[problem] = line + 1;
      line += 1 + write_total[problem];
      header_base[problem] = line;
      line += 5;
    end
    // the file ends in a line of ones
    if (lines[line] != '1) begin
      fail($sformatf("%s does not end after %0d problems", path, problem_count));
    end
  endtask

  // Control outputs must be known and quiet after a reset.
  task automatic check_idle(input string when);
    if (ctrl_idle !== 1'b1 || solver_running !== 1'b0 || param_we !== 1'b0 || pass_start !== 1'b0
        || header_load !== 1'b0 || prob_take !== 1'b0 || set_release !== 1'b0 || solver_start !== 1'b0
        || command_valid !== 1'b0 || config_read !== 1'b0 || pass_start_next !== 1'b0 || scale_keep !== 1'b0
        || scale_missed !== 1'b0) begin
      fail($sformatf("solver or problem control not idle %s", when));
    end
  endtask

  // RUNS
  // Every problem runs once in order. Problem 1 then runs again and is cut
  // by rst_n in its second attempt, and runs a third time after the reset.
  localparam int RESET_AT = 1500;
  localparam int ABORTED_PROBLEM = 1;

  function automatic int problem_of(input int run);
    return (run < problem_count) ? run : ABORTED_PROBLEM;
  endfunction

  // LOADER
  // Each problem is offered as soon as the previous one is taken, so the
  // configuration changes under a running problem.
  logic [31:0] shadow [0:27];
  int offered;

  assign shadow_data = (shadow_addr < 5'd28) ? shadow[shadow_addr] : 32'd0;

  task automatic offer(input int problem);
    for (int word = 0; word < 28; word++) begin
      shadow[word] = lines[config_base[problem] + word][31:0];
    end
    prob_set = 1'(problem);
    prob_received = lines[config_base[problem] + 28][10:0];
    prob_errors = lines[config_base[problem] + 28][19:16];
    prob_ready = 1'b1;
  endtask

  always @(posedge clk) begin
    if (rst_n && prob_take) begin
      if (!prob_ready) begin
        fail("prob_take with no problem offered");
      end
      prob_ready <= 1'b0;
      offered++;
      if (offered <= problem_count) begin
        #1 offer(problem_of(offered));
      end
    end
  end

  // PROBLEM UNDER TEST
  int run;
  int current;
  bit run_closed;
  int passes_seen;
  int writes_seen;
  int releases_seen;
  int headers_seen;
  int since_start;

  always @(posedge clk) begin
    if (rst_n && solver_start) begin
      if (run >= 0 && !run_closed) begin
        fail($sformatf("run %0d started before run %0d ended", run + 1, run));
      end
      run++;
      current = problem_of(run);
      run_closed = 0;
      passes_seen = 0;
      writes_seen = 0;
      since_start = 0;
    end else begin
      since_start++;
    end
    results_free <= since_start >= BUSY_RESULTS;
  end

  // FRONT END
  // The sums read as a marked pattern and the saturation and scale miss as
  // random bits while a pass runs, so that a read before pass_done shows as a
  // mismatch. scale_miss then shows the pass's own miss until a keep or a
  // z_min write moves the scale, which the projection does two edges later.
  int pass_line;
  int pass_wait;
  logic scale_moved;

  always @(posedge clk) begin
    pass_done <= 1'b0;
    scale_moved <= scale_keep || (param_we && param_addr == PARAM_ZMIN);
    if (!rst_n || scale_moved) begin
      scale_miss <= 1'b0;
    end
    if (rst_n && pass_start) begin
      if (passes_seen >= pass_total[current]) begin
        fail($sformatf("problem %0d: pass %0d not in the model", current, passes_seen));
      end
      pass_line = pass_base[current] + PASS_LINES * passes_seen;
      if (pass_final !== lines[pass_line][1]) begin
        fail($sformatf("problem %0d pass %0d: pass_final %b", current, passes_seen, pass_final));
      end
      if (pass_set !== 1'(current) || pass_count !== lines[header_base[current] + 4][10:0]) begin
        fail($sformatf("problem %0d pass %0d: set %b count %0d", current, passes_seen, pass_set, pass_count));
      end
      if (writes_seen == 0) begin
        fail($sformatf("problem %0d: pass before any parameter write", current));
      end
      for (int term = 0; term < 27; term++) begin
        acc_sum[term] <= 48'hA5A5_A5A5_A5A5;
      end
      acc_cost <= 48'hA5A5_A5A5_A5A5;
      acc_saturated <= 1'($urandom);
      scale_miss <= 1'($urandom);
      passes_seen++;
      pass_wait = PASS_DELAY;
    end else if (pass_wait > 0) begin
      pass_wait--;
      acc_saturated <= 1'($urandom);
      scale_miss <= 1'($urandom);
      if (pass_wait == 0) begin
        acc_saturated <= lines[pass_line][0];
        scale_miss <= lines[pass_line][2];
        acc_cost <= lines[pass_line + 1][47:0];
        for (int term = 0; term < 27; term++) begin
          acc_sum[term] <= lines[pass_line + 2 + term][47:0];
        end
        for (int column = 0; column < 6; column++) begin
          jac_exp[column] <= lines[pass_line][8 + 8 * column +: 8];
        end
        pass_done <= 1'b1;
      end
    end
  end

  // PASS COMMANDS AND SCALE
  // Each cycle: pass_start exactly one cycle after a pass command and never
  // otherwise, pass_idle again after pass_done, and scale_keep exactly one
  // cycle after each keep or accept command.
  bit pass_commanded;
  bit keep_due;
  bit done_before;
  int attempts_seen;
  int accepts_in_problem;
  int keep_commands;
  int keeps_in_problem;
  int keeps_seen;

  // a candidate pass that saturated must be rejected
  bit verdict_due;
  bit verdict_saturated;
  int saturated_rejects;

  // kept passes that missed their scale, and their repeats
  bit missed_expected;
  bit after_keep;
  bit repeat_due;
  bit final_due;
  int commands_after_keep;
  int writes_after_keep;
  bit repeat_commanded;
  bit repeat_running;
  bit equations_missed;
  int kept_pass;
  logic [3:0] keep_kind;
  int start_repeats;
  int accept_repeats;
  int limit_misses;
  int unkept_misses;

  function automatic int limit_of(input int problem);
    return int'(lines[config_base[problem] + 24][23:16]);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_commanded = 0;
      keep_due = 0;
      done_before = 0;
      verdict_due = 0;
      missed_expected = 0;
      after_keep = 0;
      repeat_due = 0;
      final_due = 0;
      repeat_commanded = 0;
      repeat_running = 0;
      equations_missed = 0;
    end else begin
      if (solver_start) begin
        attempts_seen = 0;
        accepts_in_problem = 0;
        keep_commands = 0;
        keeps_in_problem = 0;
        after_keep = 0;
        repeat_due = 0;
        final_due = 0;
        equations_missed = 0;
      end

      // one pass_start for each pass command
      if (pass_start !== pass_commanded) begin
        fail($sformatf("problem %0d pass %0d: pass_start %b with%s a pass command in the cycle before", current,
                       passes_seen, pass_start, pass_commanded ? "" : "out"));
      end
      if (pass_start_next !== (command_valid && (command == CMD_PASS || command == CMD_FINAL))) begin
        fail($sformatf("problem %0d: pass_start_next %b with command_valid %b command %0d", current,
                       pass_start_next, command_valid, command));
      end
      if (done_before && !pass_start && pass_idle !== 1'b1) begin
        fail($sformatf("problem %0d pass %0d: pass_idle low after pass_done", current, passes_seen));
      end
      pass_commanded = command_valid && (command == CMD_PASS || command == CMD_FINAL);
      done_before = pass_done;

      // scale_keep
      if (scale_keep !== keep_due) begin
        fail($sformatf("problem %0d: scale_keep %b, expected %b, after %0d keep commands and %0d accepts",
                       current, scale_keep, keep_due, keep_commands, accepts_in_problem));
      end
      keeps_in_problem += int'(scale_keep);
      keeps_seen += int'(scale_keep);
      keep_due = command_valid && (command == CMD_KEEP || command == CMD_ACCEPT);
      if (command_valid && command == CMD_ATTEMPT) begin
        attempts_seen++;
      end
      if (command_valid && command == CMD_ACCEPT) begin
        accepts_in_problem++;
      end
      if (command_valid && command == CMD_KEEP) begin
        if (limit_of(current) == 0 || attempts_seen != 0 || keep_commands != 0) begin
          fail($sformatf("problem %0d: keep command with limit %0d after %0d attempts and %0d keep commands",
                         current, limit_of(current), attempts_seen, keep_commands));
        end
        keep_commands++;
      end

      // missed kept passes
      if (scale_missed !== missed_expected) begin
        fail($sformatf("problem %0d pass %0d: scale_missed %b, the last kept pass %s its scale", current,
                       passes_seen, scale_missed, missed_expected ? "missed" : "met"));
      end
      if (pass_start) begin
        repeat_running = repeat_commanded;
        repeat_commanded = 0;
      end
      if (pass_done && repeat_running) begin
        equations_missed = 0;
      end
      if (param_we && repeat_due) begin
        fail($sformatf("problem %0d: parameter write to address %0d between a kept pass that missed its scale and its repeat",
                       current, param_addr));
      end
      writes_after_keep += int'(param_we);

      // The next pass after a keep or accept is a repeat, a pass with no parameter write before
      // it, exactly when the kept pass missed with an attempt left. A miss at the limit goes
      // straight to the final pass.
      if (command_valid && after_keep) begin
        if (repeat_due && command != CMD_PASS) begin
          fail($sformatf("problem %0d pass %0d: command %0d after keeping a pass that missed its scale, not a pass",
                         current, passes_seen, command));
        end
        if (final_due && command != CMD_FINAL) begin
          fail($sformatf("problem %0d pass %0d: command %0d after keeping a pass that missed its scale at the limit of %0d attempts, not the final pass",
                         current, passes_seen, command, limit_of(current)));
        end
        if (!repeat_due && !final_due && commands_after_keep == 0 && command == CMD_PASS) begin
          fail($sformatf("problem %0d pass %0d: a pass command after keeping a pass that met its scale", current,
                         passes_seen));
        end
        if (command == CMD_PASS || command == CMD_FINAL) begin
          if ((command == CMD_PASS && writes_after_keep == 0) != repeat_due) begin
            fail($sformatf("problem %0d pass %0d: %s after keeping pass %0d, which %s its scale with %0d of %0d attempts run",
                           current, passes_seen, repeat_due ? "no repeat" : "a repeat", kept_pass,
                           missed_expected ? "missed" : "met", attempts_seen, limit_of(current)));
          end
          if (repeat_due) begin
            repeat_commanded = 1;
            start_repeats += int'(keep_kind == CMD_KEEP);
            accept_repeats += int'(keep_kind == CMD_ACCEPT);
          end
          limit_misses += int'(final_due);
          after_keep = 0;
          repeat_due = 0;
          final_due = 0;
        end
        commands_after_keep++;
      end
      if (command_valid && command == CMD_ATTEMPT && equations_missed) begin
        fail($sformatf("problem %0d: attempt %0d on the equations of pass %0d, which missed its scale, before its repeat ended",
                       current, attempts_seen, kept_pass));
      end
      if (command_valid && (command == CMD_KEEP || command == CMD_ACCEPT)) begin
        missed_expected = lines[pass_line][2];
        kept_pass = passes_seen - 1;
        after_keep = 1;
        commands_after_keep = 0;
        writes_after_keep = 0;
        repeat_due = missed_expected && attempts_seen < limit_of(current);
        final_due = missed_expected && attempts_seen >= limit_of(current);
        equations_missed = missed_expected;
        keep_kind = command;
      end

      // candidate pass verdict
      if (pass_start && !pass_final && attempts_seen != 0 && !repeat_running) begin
        if (verdict_due) begin
          fail($sformatf("problem %0d pass %0d: candidate pass before the verdict on the last", current,
                         passes_seen));
        end
        verdict_due = 1;
      end
      if (pass_done && !pass_final) begin
        verdict_saturated = lines[pass_line][0];
      end
      if (command_valid && (command == CMD_REJECT || command == CMD_ACCEPT) && verdict_due) begin
        if (verdict_saturated && command == CMD_ACCEPT) begin
          fail($sformatf("problem %0d pass %0d: candidate accepted with acc_saturated high", current,
                         passes_seen - 1));
        end
        saturated_rejects += int'(verdict_saturated);
        verdict_due = 0;
      end

      // what the header shows
      if (header_load) begin
        if (keeps_in_problem != keep_commands + accepts_in_problem) begin
          fail($sformatf("problem %0d: %0d scale_keep pulses after %0d keep commands and %0d accepts", current,
                         keeps_in_problem, keep_commands, accepts_in_problem));
        end
        if (keep_commands != int'(attempts_seen > 0)) begin
          fail($sformatf("problem %0d: %0d keep commands and %0d attempts", current, keep_commands, attempts_seen));
        end
        if (limit_of(current) == 0 && pass_total[current] > 0 && lines[pass_base[current]][2]) begin
          unkept_misses++;
        end
      end
    end
  end

  // PARAMETER WRITES
  logic [36:0] expected_write;

  always @(posedge clk) begin
    if (rst_n && param_we) begin
      if (writes_seen >= write_total[current]) begin
        fail($sformatf("problem %0d: parameter write %0d not in the model", current, writes_seen));
      end
      expected_write = lines[write_base[current] + writes_seen][36:0];
      if (param_addr !== expected_write[36:32] || param_data !== expected_write[31:0]) begin
        fail($sformatf("problem %0d write %0d: address %0d data %08h, expected address %0d data %08h",
                       current, writes_seen, param_addr, param_data, expected_write[36:32],
                       expected_write[31:0]));
      end
      writes_seen++;
    end
  end

  // HEADER AND RELEASE
  always @(posedge clk) begin
    if (rst_n && header_load) begin
      if (!results_free) begin
        fail($sformatf("problem %0d: header loaded while results were not free", current));
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (header_data[beat] !== lines[header_base[current] + beat]) begin
          fail($sformatf("problem %0d header beat %0d: %032h, expected %032h", current, beat,
                         header_data[beat], lines[header_base[current] + beat]));
        end
      end
      if (header_count !== lines[header_base[current] + 4][10:0]) begin
        fail($sformatf("problem %0d: header_count %0d", current, header_count));
      end
      if (passes_seen != pass_total[current] || writes_seen != write_total[current]) begin
        fail($sformatf("problem %0d: %0d passes and %0d writes, expected %0d and %0d", current,
                       passes_seen, writes_seen, pass_total[current], write_total[current]));
      end
      $display("problem %0d: header matches, %0d passes, %0d parameter writes, summary %08h", current,
               passes_seen, writes_seen, header_data[3][95:64]);
      headers_seen++;
    end
    if (rst_n && set_release) begin
      if (release_set !== 1'(current) || run_closed || headers_seen != releases_seen + 1) begin
        fail($sformatf("problem %0d: release of set %b out of order", current, release_set));
      end
      releases_seen++;
      run_closed = 1;
    end
  end

  // ACCEPTED COST
  // An accepted step must lower the accepted cost. Costs are non-negative,
  // so their patterns order as integers.
  logic [31:0] cost_before;
  int accepts_seen;

  always @(posedge clk) begin
    if (rst_n && command_valid && command == CMD_ATTEMPT) begin
      cost_before = cost_word;
    end
    if (rst_n && command_valid && command == CMD_ACCEPT) begin
      if (cost_word >= cost_before || cost_word[31]) begin
        fail($sformatf("problem %0d: accepted cost %08h not below %08h", current, cost_word, cost_before));
      end
      accepts_seen++;
    end
  end

  // SOLVE ATTEMPT TIME
  // Cycles from the attempt command to the candidate pass or the bad-pivot command.
  int attempt_start;
  int attempt_count;
  int attempt_cycles;
  int attempt_longest;
  int cycle;

  // An attempt that converges, or that rst_n cuts, has neither, so it is
  // dropped. Left open it was closed by the next problem's starting pass.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n || solver_start || (command_valid && command == CMD_CONVERGED)) begin
      attempt_start = -1;
    end
    if (rst_n && command_valid && command == CMD_ATTEMPT) begin
      attempt_start = cycle;
    end
    if (rst_n && attempt_start >= 0
        && ((pass_start && !pass_final) || (command_valid && command == CMD_BAD_PIVOT))) begin
      attempt_count++;
      attempt_cycles += cycle - attempt_start;
      if (cycle - attempt_start > attempt_longest) begin
        attempt_longest = cycle - attempt_start;
      end
      attempt_start = -1;
    end
  end

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    prob_ready = 1'b0;
    prob_set = 1'b0;
    prob_received = '0;
    prob_errors = '0;
    pass_done = 1'b0;
    pass_commanded = 0;
    keep_due = 0;
    done_before = 0;
    verdict_due = 0;
    verdict_saturated = 0;
    saturated_rejects = 0;
    attempts_seen = 0;
    accepts_in_problem = 0;
    keep_commands = 0;
    keeps_in_problem = 0;
    keeps_seen = 0;
    missed_expected = 0;
    after_keep = 0;
    repeat_due = 0;
    final_due = 0;
    commands_after_keep = 0;
    writes_after_keep = 0;
    repeat_commanded = 0;
    repeat_running = 0;
    equations_missed = 0;
    kept_pass = 0;
    keep_kind = '0;
    start_repeats = 0;
    accept_repeats = 0;
    limit_misses = 0;
    unkept_misses = 0;
    scale_miss = 1'b0;
    scale_moved = 1'b0;
    results_free = 1'b0;
    acc_cost = '0;
    acc_saturated = 1'b0;
    for (int term = 0; term < 27; term++) begin
      acc_sum[term] = '0;
    end
    for (int column = 0; column < 6; column++) begin
      jac_exp[column] = '0;
    end
    run = -1;
    current = -1;
    run_closed = 1;
    offered = 0;
    releases_seen = 0;
    headers_seen = 0;
    pass_wait = 0;
    attempt_start = -1;
    accepts_seen = 0;
    attempt_count = 0;
    attempt_cycles = 0;
    attempt_longest = 0;
    cycle = 0;
    read_vectors();

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_idle("after the first reset");
    offer(0);

    fork
      begin
        // reset in mid-problem, then the same problem from the start
        wait (run == problem_count && since_start == RESET_AT);
        @(negedge clk);
        if (passes_seen < 2) begin
          fail($sformatf("reset came after %0d passes, not in an attempt", passes_seen));
        end
        $display("reset in problem %0d after %0d passes and %0d parameter writes", current, passes_seen,
                 writes_seen);
        rst_n = 1'b0;
        prob_ready = 1'b0;
        pass_wait = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        run_closed = 1;
        repeat (3) @(negedge clk);
        check_idle("after the reset in mid-problem");
        offered = problem_count + 1;
        offer(ABORTED_PROBLEM);
        wait (releases_seen == problem_count + 1);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        fail($sformatf("timeout with %0d of %0d runs done", releases_seen, problem_count + 1));
      end
    join_any

    if (!ctrl_idle || solver_running) begin
      fail("problem control not idle at the end");
    end
    if (accepts_seen == 0) begin
      fail("no accepted step seen");
    end
    if (saturated_rejects == 0 || keeps_seen == 0) begin
      fail($sformatf("verdict and scale checks not run: %0d saturated candidates rejected, %0d scale_keep pulses",
                     saturated_rejects, keeps_seen));
    end
    if (start_repeats == 0 || accept_repeats == 0 || limit_misses == 0 || unkept_misses == 0) begin
      fail($sformatf("repeat checks not run: %0d repeats of a starting pass, %0d of an accepted candidate, %0d accepted candidates missed at the limit, %0d missed starting passes under limit 0",
                     start_repeats, accept_repeats, limit_misses, unkept_misses));
    end
    if (attempt_count > 0) begin
      $display("FIGURE attempt_cycles mean %0d longest %0d over %0d attempts",
               attempt_cycles / attempt_count, attempt_longest, attempt_count);
    end
    $display("%0d saturated candidates rejected, %0d scale_keep pulses", saturated_rejects, keeps_seen);
    $display("%0d repeats of a starting pass and %0d of an accepted candidate, %0d accepted candidates missed at the limit, %0d missed starting passes under limit 0",
             start_repeats, accept_repeats, limit_misses, unkept_misses);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
