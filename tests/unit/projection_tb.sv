// Unit testbench of pru_pass_ctrl and pru_projection against vectors from the projection model.
module projection_tb;

  parameter int ACC_LANES = 8;

  localparam int PERIOD = pru_pkg::issue_period(ACC_LANES);
  localparam int LATENCY = 23;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_WRITES = 2048;
  localparam int MIN_RECORDS = 3000;
  localparam int PARAMS = 19;
  localparam int RESET_SET = 3;
  localparam logic [4:0] TRACKER_EMPTY = 5'd31;
  localparam int RESET_AFTER = 100;
  localparam logic signed [17:0] SCALE_EDGE_MIN = 18'sd16384;   // column 0 or 1 one bit above the scale
  localparam logic [1:0] MISS_BELOW = 2'd1;                      // a tracked record below the scale
  localparam logic [1:0] MISS_SLACK = 2'd2;                      // scale too far below its nearest record's

  // DUT
  logic               clk;
  logic               rst_n;
  logic               pass_start;
  logic [4:0]         start_bits;
  logic               scale_keep;
  logic               scale_miss;
  logic               pass_set;
  logic [10:0]        pass_count;
  logic               rd_valid;
  logic               rd_set;
  logic [9:0]         rd_index;
  logic               param_we;
  logic [4:0]         param_addr;
  logic [31:0]        param_data;
  logic [7:0]         jac_exp [0:5];
  logic               rec_valid;
  logic [9:0]         rec_index;
  logic [127:0]       rec_data;
  logic               pr_valid;
  logic               pr_valid_next;
  logic [9:0]         pr_index;
  logic signed [17:0] pr_res_u;
  logic signed [17:0] pr_res_v;
  logic               pr_res_sat;
  logic signed [17:0] pr_jac_u [0:5];
  logic signed [17:0] pr_jac_v [0:5];
  logic [15:0]        pr_prior;
  logic               pr_excluded;
  logic               pr_behind;

  pru_pass_ctrl #(
    .ACC_LANES(ACC_LANES)
  ) u_pass_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pass_start(pass_start),
    .pass_set(pass_set),
    .pass_count(pass_count),
    .rd_valid(rd_valid),
    .rd_set(rd_set),
    .rd_index(rd_index)
  );

  pru_projection u_projection (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .param_we(param_we),
    .param_addr(param_addr),
    .param_data(param_data),
    .jac_exp(jac_exp),
    .pass_start(pass_start),
    .start_bits(start_bits),
    .scale_keep(scale_keep),
    .scale_miss(scale_miss),
    .rec_valid(rec_valid),
    .rec_index(rec_index),
    .rec_data(rec_data),
    .pr_valid(pr_valid),
    .pr_valid_next(pr_valid_next),
    .pr_index(pr_index),
    .pr_res_u(pr_res_u),
    .pr_res_v(pr_res_v),
    .pr_res_sat(pr_res_sat),
    .pr_jac_u(pr_jac_u),
    .pr_jac_v(pr_jac_v),
    .pr_prior(pr_prior),
    .pr_excluded(pr_excluded),
    .pr_behind(pr_behind)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  // Per segment: its parameter writes or a pass_start, the column exponents after them, a range of
  // records, the exponents, depth tracker and count of tracked records below the scale after the
  // records, and the exponents and tracker after a scale_keep when one follows. The model's miss
  // reasons come with the state after the writes, the records and the keep.
  bit           segment_writes [MAX_SEGMENTS];      // 0 for a pass_start alone
  bit           segment_pass [MAX_SEGMENTS];        // records through the pass control
  logic [47:0]  segment_exponents [MAX_SEGMENTS];
  logic [4:0]   segment_start_bits [MAX_SEGMENTS];
  logic [1:0]   written_miss [MAX_SEGMENTS];
  int           segment_write_first [MAX_SEGMENTS];
  int           segment_write_count [MAX_SEGMENTS];
  int           set_first [MAX_SEGMENTS];
  int           set_size [MAX_SEGMENTS];
  logic [47:0]  end_exponents [MAX_SEGMENTS];
  logic [4:0]   end_tracker [MAX_SEGMENTS];
  int           end_below [MAX_SEGMENTS];
  logic [1:0]   end_miss [MAX_SEGMENTS];
  bit           segment_ended [MAX_SEGMENTS];
  bit           segment_keep [MAX_SEGMENTS];
  logic [47:0]  keep_exponents [MAX_SEGMENTS];
  logic [4:0]   keep_tracker [MAX_SEGMENTS];
  logic [1:0]   keep_miss [MAX_SEGMENTS];
  int           set_count;
  logic [4:0]   write_address [MAX_WRITES];
  logic [31:0]  write_data [MAX_WRITES];
  int           write_count;
  logic [127:0] records [MAX_RECORDS];
  logic [251:0] expected_terms [MAX_RECORDS];
  logic [15:0]  expected_prior [MAX_RECORDS];
  logic [2:0]   expected_flags [MAX_RECORDS];
  bit           expected_near [MAX_RECORDS];
  bit           expected_at [MAX_RECORDS];         // depth bit length at the scale
  bit           expected_above [MAX_RECORDS];      // one bit above it
  int           record_count;
  int           below_tracked;
  int           below_behind;
  int           at_checked;
  int           above_checked;
  int           segment_below;                     // tracked records that the unit put below the scale
  int           keeps_moved;
  int           keeps_empty;
  int           misses_below;                      // segment ends that miss by each reason, and that meet it
  int           misses_slack;
  int           misses_met;

  // SCOREBOARD
  int  cycle;
  int  base;                         // first record of the running set
  int  expected_queue [$];           // record numbers in flight, oldest first
  int  due_queue [$];                // cycle in which each must leave
  bit  near_queue [$];               // the unit's below-scale flag of each, from cycle 17
  int  read_delay [2];               // requests on their way through the record set model, -1 for none
  int  reads_seen;
  int  last_read_cycle;
  int  checked;
  bit  expect_set;
  bit  valid_ahead;                  // pr_valid_next of the last cycle
  bit  failed = 0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL: %s", message);
    end
    failed = 1;
    $finish;
  endtask

  task automatic load_vectors(input string path);
    int    handle;
    int    status;
    string kind;
    logic [5:0]  flags;
    int          mode;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    set_count = 0;
    record_count = 0;
    write_count = 0;
    forever begin
      status = $fscanf(handle, "%s", kind);
      if (status != 1 || kind == "E") begin
        break;
      end
      if (kind == "P" || kind == "S") begin
        segment_writes[set_count] = kind == "P";
        segment_pass[set_count] = 1;
        written_miss[set_count] = '0;
        if (kind == "P") begin
          status = $fscanf(handle, "%h %d %h %d", segment_exponents[set_count], mode, segment_start_bits[set_count],
                           written_miss[set_count]);
          segment_pass[set_count] = mode != 0;
        end else begin
          status = $fscanf(handle, "%h", segment_exponents[set_count]);
        end
        segment_write_first[set_count] = write_count;
        segment_write_count[set_count] = 0;
        segment_ended[set_count] = 0;
        segment_keep[set_count] = 0;
        set_first[set_count] = record_count;
        set_size[set_count] = 0;
        set_count++;
      end else if (kind == "W") begin
        status = $fscanf(handle, "%h %h", write_address[write_count], write_data[write_count]);
        segment_write_count[set_count - 1]++;
        write_count++;
      end else if (kind == "Q") begin
        status = $fscanf(handle, "%h %h %d %d", end_exponents[set_count - 1], end_tracker[set_count - 1],
                         end_below[set_count - 1], end_miss[set_count - 1]);
        segment_ended[set_count - 1] = 1;
      end else if (kind == "K") begin
        status = $fscanf(handle, "%h %h %d", keep_exponents[set_count - 1], keep_tracker[set_count - 1],
                         keep_miss[set_count - 1]);
        segment_keep[set_count - 1] = 1;
      end else if (kind == "R") begin
        status = $fscanf(handle, "%h %h %h %h", records[record_count], expected_terms[record_count],
                         expected_prior[record_count], flags);
        expected_flags[record_count] = flags[2:0];
        expected_near[record_count] = flags[3];
        expected_at[record_count] = flags[4];
        expected_above[record_count] = flags[5];
        set_size[set_count - 1]++;
        record_count++;
      end else begin
        fail($sformatf("unknown line kind %s in %s", kind, path));
      end
    end
    $fclose(handle);
  endtask

  // Checks the outputs that the last rising edge produced.
  task automatic check_outputs();
    int    number;
    bit    near;
    logic [251:0] expected;
    logic [251:0] terms;
    if ($isunknown(pr_valid) || $isunknown(pr_valid_next) || $isunknown(rd_valid)) begin
      fail($sformatf("unknown valid at cycle %0d", cycle));
    end
    if (rst_n && pr_valid !== valid_ahead) begin
      fail($sformatf("pr_valid %b after pr_valid_next %b at cycle %0d", pr_valid, valid_ahead, cycle));
    end
    valid_ahead = pr_valid_next;

    // near_q holds from cycle 15 until the next record's cycle 15, at least seven cycles on
    if (u_projection.stage_q[17]) begin
      near_queue.push_back(u_projection.near_q);
    end

    if (due_queue.size() > 0 && due_queue[0] == cycle) begin
      if (!pr_valid) begin
        fail($sformatf("record %0d: no pr_valid %0d cycles after rec_valid", expected_queue[0], LATENCY));
      end
      if (near_queue.size() == 0) begin
        fail($sformatf("record %0d: left without passing cycle 17", expected_queue[0]));
      end
      number = expected_queue.pop_front();
      void'(due_queue.pop_front());
      near = near_queue.pop_front();
      expected = expected_terms[number];
      terms = {pr_jac_v[5], pr_jac_v[4], pr_jac_v[3], pr_jac_v[2], pr_jac_v[1], pr_jac_v[0],
               pr_jac_u[5], pr_jac_u[4], pr_jac_u[3], pr_jac_u[2], pr_jac_u[1], pr_jac_u[0],
               pr_res_v, pr_res_u};
      if (pr_index !== 10'(number - base)) begin
        fail($sformatf("record %0d: pr_index %0d, expected %0d", number, pr_index, number - base));
      end

      // scale cases
      if (near !== expected_near[number]) begin
        fail($sformatf("record %0d (%032h): below the scale %b in the unit, %b in the model", number,
                       records[number], near, expected_near[number]));
      end
      if (expected_near[number] && {pr_jac_u[0], pr_jac_u[1], pr_jac_u[2], pr_jac_v[0], pr_jac_v[1], pr_jac_v[2]} !== '0) begin
        fail($sformatf("record %0d: below the scale, but translation columns Ju %0d %0d %0d Jv %0d %0d %0d are not 0",
                       number, pr_jac_u[0], pr_jac_u[1], pr_jac_u[2], pr_jac_v[0], pr_jac_v[1], pr_jac_v[2]));
      end
      if (expected_at[number] && pr_jac_u[0] < SCALE_EDGE_MIN && pr_jac_v[1] < SCALE_EDGE_MIN) begin
        fail($sformatf("record %0d: at the scale, but Ju0 %0d and Jv1 %0d are both below %0d", number,
                       pr_jac_u[0], pr_jac_v[1], SCALE_EDGE_MIN));
      end
      if (expected_above[number] && pr_jac_u[0] < SCALE_EDGE_MIN && pr_jac_v[1] < SCALE_EDGE_MIN) begin
        fail($sformatf("record %0d: one bit above the scale, but Ju0 %0d and Jv1 %0d are both below %0d", number,
                       pr_jac_u[0], pr_jac_v[1], SCALE_EDGE_MIN));
      end

      // residual, rotation columns 3 to 5, translation columns 0 to 2
      if (terms[35:0] !== expected[35:0]) begin
        fail($sformatf("record %0d (%032h): residual %0d %0d, expected %0d %0d", number, records[number],
                       pr_res_u, pr_res_v, $signed(expected[17:0]), $signed(expected[35:18])));
      end
      if (terms[143:90] !== expected[143:90] || terms[251:198] !== expected[251:198]) begin
        fail($sformatf("record %0d (%032h): rotation columns\n  %027h %027h, expected\n  %027h %027h", number,
                       records[number], terms[143:90], terms[251:198], expected[143:90], expected[251:198]));
      end
      if (terms[89:36] !== expected[89:36] || terms[197:144] !== expected[197:144]) begin
        fail($sformatf("record %0d (%032h): translation columns\n  %027h %027h, expected\n  %027h %027h", number,
                       records[number], terms[89:36], terms[197:144], expected[89:36], expected[197:144]));
      end
      if (pr_prior !== expected_prior[number]
          || {pr_res_sat, pr_behind, pr_excluded} !== expected_flags[number]) begin
        fail($sformatf("record %0d: prior %04h flags %b, expected %04h %b", number, pr_prior,
                       {pr_res_sat, pr_behind, pr_excluded}, expected_prior[number], expected_flags[number]));
      end

      // counts, from the unit's flags
      if (near && !pr_behind && !pr_excluded && pr_prior != '0) begin
        segment_below++;
        below_tracked++;
      end
      below_behind += int'(near && pr_behind);
      at_checked += int'(expected_at[number]);
      above_checked += int'(expected_above[number]);
      checked++;
    end else if (pr_valid) begin
      fail($sformatf("pr_valid with no record due at cycle %0d", cycle));
    end
  endtask

  // Record set model: data two cycles after the request.
  task automatic record_set_model();
    int number;
    number = read_delay[1];
    read_delay[1] = read_delay[0];
    read_delay[0] = -1;
    if (rd_valid) begin
      if (rd_set !== expect_set) begin
        fail($sformatf("rd_set %b, expected %b", rd_set, expect_set));
      end
      if (rd_index !== 10'(reads_seen)) begin
        fail($sformatf("rd_index %0d, expected %0d", rd_index, reads_seen));
      end
      if (reads_seen > 0 && cycle - last_read_cycle != PERIOD) begin
        fail($sformatf("reads %0d cycles apart, expected %0d", cycle - last_read_cycle, PERIOD));
      end
      last_read_cycle = cycle;
      reads_seen++;
      read_delay[0] = base + int'(rd_index);
    end
    if (number >= 0) begin
      drive_record(number);
    end
  endtask

  task automatic drive_record(input int number);
    rec_valid = 1'b1;
    rec_index = 10'(number - base);
    rec_data = records[number];
    expected_queue.push_back(number);
    due_queue.push_back(cycle + LATENCY);
  endtask

  task automatic drive_idle();
    rec_valid = 1'b0;
    rec_index = 10'($urandom);
    rec_data = {$urandom, $urandom, $urandom, $urandom};
    param_we = 1'b0;
    param_addr = 5'($urandom);
    param_data = $urandom;
    pass_start = 1'b0;
    pass_count = 11'($urandom);
    pass_set = 1'($urandom);
    start_bits = 5'($urandom);
    scale_keep = 1'b0;
  endtask

  // One clock: outputs of the last edge are checked, then inputs for the next edge are driven.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_idle();
  endtask

  task automatic check_exponents(input int set, input logic [47:0] expected, input string when);
    for (int column = 0; column < 6; column++) begin
      if (jac_exp[column] !== expected[8*column +: 8]) begin
        fail($sformatf("segment %0d %s: jac_exp[%0d] %0d, expected %0d", set, when, column,
                       $signed(jac_exp[column]), $signed(expected[8*column +: 8])));
      end
    end
  endtask

  // start_bits is random in every other cycle, so that a scale taken from it anywhere but at a
  // z_min write shows.
  task automatic drive_write(input int set, input int write);
    param_we = 1'b1;
    param_addr = write_address[segment_write_first[set] + write];
    param_data = write_data[segment_write_first[set] + write];
    start_bits = segment_start_bits[set];
  endtask

  // The segment's writes in the order of the vectors, from the cycle after the call, with
  // start_bits held for one cycle more.
  task automatic drive_writes(input int set);
    for (int write = 0; write < segment_write_count[set]; write++) begin
      next_cycle();
      drive_write(set, write);
    end
    next_cycle();
    start_bits = segment_start_bits[set];
  endtask

  task automatic check_miss(input int set, input logic [1:0] reasons, input string when);
    string reason;
    reason = "no reason";
    if (reasons == MISS_BELOW) begin
      reason = "a tracked record below the scale";
    end else if (reasons == MISS_SLACK) begin
      reason = "the scale more than 4 bits below its nearest record's";
    end
    if (scale_miss !== (reasons != '0)) begin
      fail($sformatf("segment %0d %s: scale_miss %b, the model's miss %0d (%s)", set, when, scale_miss,
                     reasons != '0, reason));
    end
  endtask

  task automatic write_params(input int set);
    drive_writes(set);
    next_cycle();
    check_exponents(set, segment_exponents[set], "after its writes");
    check_miss(set, written_miss[set], "after its writes");
  endtask

  task automatic check_scale_state(input int set, input logic [47:0] exponents, input logic [4:0] tracker,
                                   input logic [1:0] reasons, input string when);
    check_exponents(set, exponents, when);
    if (u_projection.tracker_q !== tracker) begin
      fail($sformatf("segment %0d %s: depth tracker %0d, expected %0d", set, when, u_projection.tracker_q,
                     tracker));
    end
    check_miss(set, reasons, when);
  endtask

  // Exponents, depth tracker and records below the scale once the segment's records have left.
  task automatic check_segment_end(input int set);
    if (!segment_ended[set]) begin
      fail($sformatf("segment %0d has no end line", set));
    end
    check_scale_state(set, end_exponents[set], end_tracker[set], end_miss[set], "after its records");
    if (segment_below != end_below[set]) begin
      fail($sformatf("segment %0d: %0d tracked records below the scale, the model counts %0d", set, segment_below,
                     end_below[set]));
    end
    misses_below += int'(end_miss[set] == MISS_BELOW);
    misses_slack += int'(end_miss[set] == MISS_SLACK);
    misses_met += int'(end_miss[set] == '0 && end_tracker[set] != TRACKER_EMPTY);
  endtask

  // One scale_keep pulse with the pipeline empty. The scale and exponents move in the cycle after it,
  // and scale_miss holds until then.
  task automatic keep_scale(input int set);
    next_cycle();
    scale_keep = 1'b1;
    next_cycle();
    check_exponents(set, end_exponents[set], "in the cycle after scale_keep");
    check_miss(set, end_miss[set], "in the cycle after scale_keep");
    next_cycle();
    check_scale_state(set, keep_exponents[set], keep_tracker[set], keep_miss[set], "after scale_keep");
    if (keep_exponents[set] != end_exponents[set]) begin
      keeps_moved++;
    end else if (keep_tracker[set] == TRACKER_EMPTY) begin
      keeps_empty++;
    end
  endtask

  task automatic drain();
    while (expected_queue.size() > 0 || read_delay[0] >= 0 || read_delay[1] >= 0) begin
      next_cycle();
      record_set_model();
    end
    repeat (3) begin
      next_cycle();
    end
  endtask

  // A pass through the pass control at its issue period.
  task automatic run_pass(input int set);
    base = set_first[set];
    reads_seen = 0;
    expect_set = 1'(set);
    next_cycle();
    pass_start = 1'b1;
    pass_set = 1'(set);
    pass_count = 11'(set_size[set]);

    // pass_start empties the tracker and leaves the scale
    repeat (2) begin
      next_cycle();
      record_set_model();
    end
    check_exponents(set, segment_exponents[set], "after its pass_start");
    if (u_projection.tracker_q !== TRACKER_EMPTY) begin
      fail($sformatf("segment %0d: depth tracker %0d after pass_start", set, u_projection.tracker_q));
    end
    check_miss(set, '0, "after its pass_start");

    while (reads_seen < set_size[set]) begin
      next_cycle();
      record_set_model();
    end
    drain();
    if (reads_seen != set_size[set]) begin
      fail($sformatf("set %0d: %0d reads, expected %0d", set, reads_seen, set_size[set]));
    end
  endtask

  // Records driven directly with random gaps of 7 to 12 cycles, optionally with a reset part way.
  // The records that the reset flushes are driven again after it.
  task automatic run_direct(input int set, input bit with_reset);
    int gap;
    int number;
    bit reset_done;
    base = set_first[set];
    number = base;
    reset_done = 0;
    while (number < base + set_size[set]) begin
      if (with_reset && !reset_done && number == base + RESET_AFTER) begin
        reset_done = 1;
        next_cycle();
        rst_n = 1'b0;
        if (expected_queue.size() > 0) begin
          number = expected_queue[0];
        end
        expected_queue.delete();
        due_queue.delete();
        near_queue.delete();
        repeat (4) begin
          next_cycle();
        end
        rst_n = 1'b1;
        // the parameter write starts in the first cycle after reset
        if (u_projection.tracker_q !== TRACKER_EMPTY) begin
          fail("depth tracker not empty after reset");
        end
        for (int write = 0; write < segment_write_count[set]; write++) begin
          drive_write(set, write);
          next_cycle();
        end
        start_bits = segment_start_bits[set];
        next_cycle();
        check_exponents(set, segment_exponents[set], "after the writes that follow its reset");
        check_miss(set, written_miss[set], "after the writes that follow its reset");
        next_cycle();
      end
      next_cycle();
      drive_record(number);
      number++;
      gap = 6 + ($urandom % 6);
      repeat (gap) begin
        next_cycle();
      end
    end
    drain();
  endtask

  // Reads of a pass whose records are not driven. With cut_after below the count, a new
  // pass_start arrives after that many reads.
  task automatic count_reads(input logic [10:0] count, input logic set, input int cut_after);
    int expected;
    int deadline;
    expected = (count > 11'd1024) ? 1024 : int'(count);
    next_cycle();
    pass_start = 1'b1;
    pass_set = set;
    pass_count = count;
    reads_seen = 0;
    expect_set = set;
    deadline = cycle + cut_after * PERIOD + 2;
    while (reads_seen < cut_after) begin
      next_cycle();
      if (cycle > deadline) begin
        fail($sformatf("pass of %0d: %0d reads, expected %0d", count, reads_seen, cut_after));
      end
      if (rd_valid) begin
        if (rd_set !== expect_set || rd_index !== 10'(reads_seen)
            || (reads_seen > 0 && cycle - last_read_cycle != PERIOD)) begin
          fail($sformatf("pass of %0d: read %0d has set %b index %0d, %0d cycles after the last", count,
                         reads_seen, rd_set, rd_index, cycle - last_read_cycle));
        end
        last_read_cycle = cycle;
        reads_seen++;
      end
    end
    if (cut_after < expected) begin
      return;
    end
    repeat (2 * PERIOD) begin
      next_cycle();
      if (rd_valid) begin
        fail($sformatf("pass of %0d: a read after the last one", count));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    string path;
    int    zero_reads;

    cycle = 0;
    checked = 0;
    below_tracked = 0;
    below_behind = 0;
    at_checked = 0;
    above_checked = 0;
    keeps_moved = 0;
    keeps_empty = 0;
    misses_below = 0;
    misses_slack = 0;
    misses_met = 0;
    read_delay[0] = -1;
    read_delay[1] = -1;
    rst_n = 1'b0;
    drive_idle();

    if (!$value$plusargs("vectors=%s", path)) begin
      fail("no +vectors=FILE given");
    end
    load_vectors(path);
    if (record_count < MIN_RECORDS || set_count <= RESET_SET || segment_pass[RESET_SET]) begin
      fail($sformatf("%0d records in %0d segments read from %s, at least %0d needed", record_count, set_count,
                     path, MIN_RECORDS));
    end

    repeat (4) begin
      next_cycle();
    end
    rst_n = 1'b1;

    // a pass of no records issues no read
    next_cycle();
    pass_start = 1'b1;
    pass_count = 11'd0;
    zero_reads = 0;
    repeat (3 * PERIOD) begin
      next_cycle();
      if (rd_valid) begin
        zero_reads++;
      end
    end
    if (zero_reads != 0) begin
      fail($sformatf("a pass of 0 records issued %0d reads", zero_reads));
    end

    // counts above 1,024 read 1,024 records, and a pass_start during a pass restarts it
    count_reads(11'd2047, 1'b1, 1024);
    count_reads(11'd40, 1'b0, 15);
    count_reads(11'd3, 1'b1, 3);

    for (int set = 0; set < set_count; set++) begin
      segment_below = 0;
      if (segment_writes[set]) begin
        write_params(set);
      end
      if (segment_pass[set]) begin
        run_pass(set);
      end else begin
        run_direct(set, set == RESET_SET);
      end
      check_segment_end(set);
      if (segment_keep[set]) begin
        keep_scale(set);
      end
    end

    if (checked != record_count) begin
      fail($sformatf("%0d records checked of %0d", checked, record_count));
    end
    if (below_tracked == 0 || below_behind == 0 || at_checked == 0 || above_checked == 0) begin
      fail($sformatf("%0d tracked records and %0d behind z_min below the scale, %0d at it and %0d one bit above, at least one each needed",
                     below_tracked, below_behind, at_checked, above_checked));
    end
    if (keeps_moved == 0 || keeps_empty == 0) begin
      fail($sformatf("%0d scale_keep pulses moved the scale and %0d met an empty tracker, at least one each needed",
                     keeps_moved, keeps_empty));
    end
    if (misses_below == 0 || misses_slack == 0 || misses_met == 0) begin
      fail($sformatf("scale_miss after %0d segments by a record below the scale, %0d by the slack, met after %0d, at least one each needed",
                     misses_below, misses_slack, misses_met));
    end
    $display("%0d records in %0d segments checked at a read period of %0d, one reset with records in flight",
             checked, set_count, PERIOD);
    $display("below the scale: %0d tracked records and %0d behind z_min; %0d records at the scale, %0d one bit above",
             below_tracked, below_behind, at_checked, above_checked);
    $display("%0d scale_keep pulses moved the scale, %0d met an empty tracker", keeps_moved, keeps_empty);
    $display("scale_miss after %0d segments by a record below the scale and after %0d by the slack, met after %0d",
             misses_below, misses_slack, misses_met);

    // fail() ends the run only when time moves on, and none does from here
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
