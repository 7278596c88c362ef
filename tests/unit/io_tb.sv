// Unit testbench of the stream ports, loader, record sets, result store and stream output.
module io_tb;

  localparam int CONFIG_BEATS = 7;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_RECEIVED = 2047;  // top of the loader's record count
  localparam int ERROR_SHORT = 1;
  localparam int ERROR_SURPLUS = 2;
  localparam int ERROR_CONFIG = 4;
  localparam longint TIMEOUT = 400000;
  localparam int DEPTH_VECTOR_WORDS = 16384;
  localparam logic [31:0] DEPTH_MAGIC = 32'h4442_5631;
  localparam logic [31:0] DEPTH_TRAILER = 32'h4442_5645;
  localparam logic [4:0] DEPTH_EMPTY = 5'd31;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic port_rst_n;
  logic rst_n;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  pru_reset_sync u_reset_sync (
    .clk(clk),
    .rst_async_n(rst_pin_n),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n)
  );

  // DUT SIGNALS
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready = 1'b0;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         beat_ready;
  logic         load_open;
  logic         load_valid;
  logic         load_write;
  logic         load_set;
  logic [9:0]   load_index;
  logic [127:0] load_data;
  logic         staged_valid;
  logic         set_a_rec_valid;
  logic         set_a_staged_valid;
  logic [9:0]   set_a_rec_index;
  logic [127:0] set_a_rec_data;
  logic         set_b_rec_valid;
  logic         set_b_staged_valid;
  logic [9:0]   set_b_rec_index;
  logic [127:0] set_b_rec_data;
  logic         rec_valid;
  logic [9:0]   rec_index;
  logic [127:0] rec_data;
  logic [127:0] staged_data;

  logic         prob_ready;
  logic         prob_set;
  logic [10:0]  prob_received;
  logic [3:0]   prob_errors;
  logic [4:0]   prob_depth_bits;
  logic         depth_settled;
  logic         prob_take = 1'b0;
  logic [4:0]   shadow_addr = '0;
  logic [31:0]  shadow_data;
  logic         set_release = 1'b0;
  logic         release_set = 1'b0;
  logic         rd_valid = 1'b0;
  logic         rd_set = 1'b0;
  logic [9:0]   rd_index = '0;
  logic         pass_start = 1'b0;
  logic         pass_final = 1'b0;
  logic         rw_valid = 1'b0;
  logic [9:0]   rw_index = '0;
  logic [63:0]  rw_entry = '0;
  logic         header_load = 1'b0;
  logic [127:0] header_data [0:3] = '{default: '0};
  logic [10:0]  header_count = '0;
  logic         results_free;
  logic         entry_read_valid;
  logic [9:0]   entry_read_index;
  logic         entry_valid;
  logic [63:0]  entry_data;
  logic         stray_error;
  logic         bist_active = 1'b0;
  logic         bist_en = 1'b0;
  logic         status_done;
  logic         status_converged;
  logic         status_error;
  logic [5:0]   busy;
  logic [5:0]   idle;
  logic [3:0]   mismatch_a;
  logic [3:0]   mismatch_b;
  logic [3:0]   mismatch_result;

  // DUT
  pru_stream_in u_stream_in (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_ready(beat_ready),
    .load_open(load_open),
    .scan_en(1'b0),
    .bist_active(bist_active),
    .busy(busy[0]),
    .idle(idle[0])
  );

  pru_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_ready(beat_ready),
    .load_open(load_open),
    .load_valid(load_valid),
    .load_write(load_write),
    .load_set(load_set),
    .load_index(load_index),
    .load_data(load_data),
    .staged_valid(staged_valid),
    .staged_data(staged_data),
    .prob_ready(prob_ready),
    .prob_set(prob_set),
    .prob_received(prob_received),
    .prob_errors(prob_errors),
    .prob_depth_bits(prob_depth_bits),
    .depth_settled(depth_settled),
    .prob_take(prob_take),
    .shadow_addr(shadow_addr),
    .shadow_data(shadow_data),
    .set_release(set_release),
    .release_set(release_set),
    .bist_en(bist_en),
    .stray_error(stray_error),
    .busy(busy[1]),
    .idle(idle[1])
  );

  pru_record_set #(.SET(1'b0)) u_set_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_write(load_write),
    .load_set(load_set),
    .load_index(load_index),
    .load_data(load_data),
    .rd_valid(rd_valid),
    .rd_set(rd_set),
    .rd_index(rd_index),
    .rec_valid(set_a_rec_valid),
    .rec_index(set_a_rec_index),
    .rec_data(set_a_rec_data),
    .staged_valid(set_a_staged_valid),
    .busy(busy[2]),
    .idle(idle[2]),
    .bist_en('0),
    .bist_ce('0),
    .bist_we('0),
    .bist_addr('0),
    .bist_value('0),
    .bist_inject('0),
    .bist_check('0),
    .bist_expect('0),
    .bist_mismatch(mismatch_a)
  );

  pru_record_set #(.SET(1'b1)) u_set_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_write(load_write),
    .load_set(load_set),
    .load_index(load_index),
    .load_data(load_data),
    .rd_valid(rd_valid),
    .rd_set(rd_set),
    .rd_index(rd_index),
    .rec_valid(set_b_rec_valid),
    .rec_index(set_b_rec_index),
    .rec_data(set_b_rec_data),
    .staged_valid(set_b_staged_valid),
    .busy(busy[3]),
    .idle(idle[3]),
    .bist_en('0),
    .bist_ce('0),
    .bist_we('0),
    .bist_addr('0),
    .bist_value('0),
    .bist_inject('0),
    .bist_check('0),
    .bist_expect('0),
    .bist_mismatch(mismatch_b)
  );

  pru_io_record_merge u_merge (
    .set_a_rec_valid(set_a_rec_valid),
    .set_a_staged_valid(set_a_staged_valid),
    .set_a_rec_index(set_a_rec_index),
    .set_a_rec_data(set_a_rec_data),
    .set_b_rec_valid(set_b_rec_valid),
    .set_b_staged_valid(set_b_staged_valid),
    .set_b_rec_index(set_b_rec_index),
    .set_b_rec_data(set_b_rec_data),
    .rec_valid(rec_valid),
    .staged_valid(staged_valid),
    .rec_index(rec_index),
    .rec_data(rec_data),
    .staged_data(staged_data)
  );

  pru_result_store u_result_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pass_start(pass_start),
    .pass_final(pass_final),
    .rw_valid(rw_valid),
    .rw_index(rw_index),
    .rw_entry(rw_entry),
    .entry_read_valid(entry_read_valid),
    .entry_read_index(entry_read_index),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .busy(busy[4]),
    .idle(idle[4]),
    .bist_en('0),
    .bist_ce('0),
    .bist_we('0),
    .bist_addr('0),
    .bist_value('0),
    .bist_inject('0),
    .bist_check('0),
    .bist_expect('0),
    .bist_mismatch(mismatch_result)
  );

  pru_stream_out u_stream_out (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(1'b0),
    .header_load(header_load),
    .header_data(header_data),
    .header_count(header_count),
    .results_free(results_free),
    .entry_read_valid(entry_read_valid),
    .entry_read_index(entry_read_index),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .stray_error(stray_error),
    .bist_active(bist_active),
    .status_done(status_done),
    .status_converged(status_converged),
    .status_error(status_error),
    .busy(busy[5]),
    .idle(idle[5])
  );

  // CHECKING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // EXPECTED PROBLEMS
  class problem_t;
    int id;
    logic [31:0] words [28];
    logic [127:0] records [$];
    int received;
    int load_errors;
    int depth_bits = -1;               // the model's bound, -1 where the bench has none
  endclass

  class packet_t;
    logic [129:0] beats [$];           // {tuser, tlast, tdata}
    bit converged;
    bit error;
  endclass

  problem_t expected_problems [$];
  packet_t expected_packets [$];
  int orphans_expected = 0;
  int orphans_seen = 0;
  int problems_sent = 0;
  int problems_done = 0;
  int packets_done = 0;

  // loading rules, applied to each packet as it is queued
  bit model_held = 0;
  logic [31:0] model_words [28];
  int model_errors = 0;

  // depth bound expectations from the model, one per problem while the depth phase queues
  bit depth_watch = 0;
  int depth_expected [$];              // {records used, bound bits}
  bit depth_tags [$];                  // each packet queued: a record packet that loads

  function automatic void model_packet(bit is_config, logic [127:0] data [$]);
    problem_t problem;
    int count;
    int limit;
    int used;
    if (is_config) begin
      if (data.size() < CONFIG_BEATS) begin
        orphans_expected++;
        return;
      end
      model_errors = 0;
      if (data.size() > CONFIG_BEATS || model_held) begin
        model_errors = ERROR_CONFIG;
      end
      for (int word = 0; word < 28; word++) begin
        model_words[word] = data[word / 4][32 * (word % 4) +: 32];
      end
      model_held = 1;
      return;
    end
    if (!model_held) begin
      orphans_expected++;
      return;
    end
    problem = new();
    problem.id = problems_sent;
    problem.words = model_words;
    count = int'(model_words[24][10:0]);
    limit = (count < MAX_RECORDS) ? count : MAX_RECORDS;
    problem.load_errors = model_errors;
    if (data.size() > limit) begin
      problem.load_errors |= ERROR_SURPLUS;
    end
    if (data.size() < count) begin
      problem.load_errors |= ERROR_SHORT;
    end
    used = (limit < data.size()) ? limit : data.size();
    problem.received = (data.size() < MAX_RECEIVED) ? data.size() : MAX_RECEIVED;
    for (int index = 0; index < used; index++) begin
      problem.records.push_back(data[index]);
    end
    if (depth_watch) begin
      if (depth_expected.size() == 0) begin
        fail($sformatf("problem %0d has no depth bound in the vectors", problem.id));
      end else begin
        int expected;
        expected = depth_expected.pop_front();
        problem.depth_bits = expected & 'h1F;
        if ((expected >> 16) != used) begin
          fail($sformatf("problem %0d uses %0d records here and %0d in the depth vectors", problem.id, used, expected >> 16));
        end
      end
    end
    expected_problems.push_back(problem);
    problems_sent++;
    model_held = 0;
  endfunction

  // CORRESPONDENCE STREAM SOURCE
  // Every stand-in drives on the falling edge, so that what the DUT samples on
  // the next rising edge is settled and a transfer is known half a cycle early.
  logic [130:0] source_queue [$];      // {first, tuser, tlast, tdata}
  bit source_pending = 0;
  bit source_first = 0;
  int source_gap = 0;
  int gap_percent = 0;
  int hold_percent = 0;
  longint transfer_log [$];
  longint in_transfers = 0;
  int config_waits = 0;

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void queue_packet(bit is_config, logic [127:0] data [$]);
    if (depth_watch) begin
      depth_tags.push_back(!is_config && model_held);
    end
    for (int index = 0; index < data.size(); index++) begin
      source_queue.push_back({index == 0, is_config, index == data.size() - 1, data[index]});
    end
    model_packet(is_config, data);
  endfunction

  function automatic void queue_config(int count, int beats = CONFIG_BEATS);
    logic [127:0] data [$];
    for (int beat = 0; beat < beats; beat++) begin
      data.push_back(random_beat());
    end
    if (beats >= CONFIG_BEATS) begin
      data[6][10:0] = 11'(count);
    end
    queue_packet(1, data);
  endfunction

  function automatic void queue_records(int count);
    logic [127:0] data [$];
    for (int index = 0; index < count; index++) begin
      data.push_back(random_beat());
    end
    queue_packet(0, data);
  endfunction

  function automatic void queue_problem(int count, int received);
    queue_config(count);
    queue_records(received);
  endfunction

  always @(negedge clk) begin
    if (!source_pending) begin
      if (source_gap > 0) begin
        source_gap--;
        s_axis_tvalid = 1'b0;
      end else if (source_queue.size() > 0) begin
        {source_first, s_axis_tuser, s_axis_tlast, s_axis_tdata} = source_queue[0];
        s_axis_tvalid = 1'b1;
        source_pending = 1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
    if (s_axis_tvalid && !s_axis_tready && source_first && s_axis_tuser && prob_ready) begin
      config_waits++;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      if (rst_n !== 1'b1) begin
        fail("correspondence beat taken while the logic behind the port is in reset");
      end
      if (source_first && s_axis_tuser && prob_ready) begin
        fail("configuration packet taken while a loaded problem waits");
      end
      void'(source_queue.pop_front());
      source_pending = 0;
      transfer_log.push_back(cycle + 1);
      in_transfers++;
      if ($urandom_range(99) < hold_percent) begin
        source_gap = 20 + $urandom_range(200);
      end else if ($urandom_range(99) < gap_percent) begin
        source_gap = 1 + $urandom_range(3);
      end
    end
  end

  // RESULT STREAM SINK
  // Modes: 0 always ready, 1 random, 2 single-cycle pulses, 3 long holds.
  int sink_mode = 0;
  int sink_count = 0;
  int sink_beat = 0;
  longint out_transfers = 0;
  bit done_due = 0;
  bit done_converged = 0;
  bit status_error_model = 0;
  bit status_error_next = 0;
  bit packet_end_now = 0;
  bit packet_error_now = 0;

  always @(negedge clk) begin
    unique case (sink_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = ($urandom_range(1) == 1);
      2: begin
        if (sink_count > 0) begin
          sink_count--;
          m_axis_tready = 1'b0;
        end else begin
          sink_count = 2 + $urandom_range(12);
          m_axis_tready = 1'b1;
        end
      end
      default: begin
        if (sink_count > 0) begin
          sink_count--;
        end else begin
          sink_count = 1 + $urandom_range(150);
          m_axis_tready = !m_axis_tready;
        end
      end
    endcase

    // status lines for the edge that has just passed
    if (rst_n === 1'b1) begin
      if (status_done !== done_due) begin
        fail($sformatf("status_done is %b, expected %b", status_done, done_due));
      end
      if (done_due && status_converged !== done_converged) begin
        fail("status_converged does not follow the finished packet");
      end
      if (status_error !== status_error_model) begin
        fail($sformatf("status_error is %b, expected %b", status_error, status_error_model));
      end
    end

    packet_end_now = 0;
    packet_error_now = 0;
    done_due = 0;
    if (m_axis_tvalid && m_axis_tready) begin
      if (rst_n !== 1'b1) begin
        fail("result beat transferred while the logic behind the port is in reset");
      end
      out_transfers++;
      if (expected_packets.size() == 0) begin
        fail("result beat with no packet expected");
      end else begin
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== expected_packets[0].beats[sink_beat]) begin
          fail($sformatf("result beat %0d of packet %0d: got user %b last %b data %h, expected %h", sink_beat, packets_done,
                         m_axis_tuser, m_axis_tlast, m_axis_tdata, expected_packets[0].beats[sink_beat]));
        end
        sink_beat++;
        if (m_axis_tlast) begin
          if (sink_beat != expected_packets[0].beats.size()) begin
            fail($sformatf("packet %0d ended after %0d beats, expected %0d", packets_done, sink_beat, expected_packets[0].beats.size()));
          end
          packet_end_now = 1;
          packet_error_now = expected_packets[0].error;
          done_due = 1;
          done_converged = expected_packets[0].converged;
          void'(expected_packets.pop_front());
          sink_beat = 0;
          packets_done++;
        end
      end
    end

    status_error_model = packet_end_now ? (packet_error_now || stray_error) : (status_error_model || stray_error);
    if (stray_error && rst_n === 1'b1) begin
      orphans_seen++;
    end
    if (rst_n !== 1'b1) begin
      status_error_model = 0;
      done_due = 0;
    end
  end

  // PASS READS
  // Each read expects its record two cycles after the request.
  typedef struct {
    longint due;
    int index;
    logic [127:0] data;
  } read_t;

  read_t reads_expected [$];

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      reads_expected.delete();
    end else begin
      if (rec_valid) begin
        if (reads_expected.size() == 0) begin
          fail("record returned with no read outstanding");
        end else begin
          if (reads_expected[0].due != cycle) begin
            fail($sformatf("record %0d returned at cycle %0d, expected %0d", reads_expected[0].index, cycle, reads_expected[0].due));
          end
          if (rec_index !== 10'(reads_expected[0].index) || rec_data !== reads_expected[0].data) begin
            fail($sformatf("record %0d read back as index %0d data %h, expected %h", reads_expected[0].index, rec_index, rec_data, reads_expected[0].data));
          end
          void'(reads_expected.pop_front());
        end
      end else if (reads_expected.size() > 0 && reads_expected[0].due <= cycle) begin
        fail($sformatf("record %0d not returned", reads_expected[0].index));
        void'(reads_expected.pop_front());
      end
    end
  end

  // DEPTH BOUND MONITOR
  // The loader writes a record to the set port in the cycle after it takes the beat, and the bound
  // holds it in its first stage one cycle later, so depth_settled is low while a record is on the
  // set port and in the cycle after each counting record (not excluded, prior above 0) there. A
  // record packet that loads
  // empties the bound at its first beat, which is seen in the next cycle.
  bit loader_boundary = 1;
  bit loader_records = 0;              // the packet at the loader is a record packet
  bit record_taken = 0;                // the loader took a record beat in the previous cycle
  bit counting_written = 0;            // a counting record was on the set port in the previous cycle
  bit written_now;
  bit clear_due = 0;
  int depth_checks = 0;
  int settled_lows = 0;
  int clears_seen = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      loader_boundary = 1;
      record_taken = 0;
      counting_written = 0;
      clear_due = 0;
    end else begin
      written_now = load_valid && load_write && record_taken;
      if (depth_settled !== !(written_now || counting_written)) begin
        fail($sformatf("depth_settled is %b, expected %b", depth_settled, !(written_now || counting_written)));
      end
      if (!depth_settled) begin
        settled_lows++;
      end
      if (clear_due) begin
        clears_seen++;
        if (prob_depth_bits !== DEPTH_EMPTY) begin
          fail($sformatf("depth bound %0d after the first beat of a record packet, expected %0d", prob_depth_bits, DEPTH_EMPTY));
        end
      end
      clear_due = 0;

      counting_written = written_now && !load_data[120] && load_data[119:104] != '0;
      record_taken = 0;
      if (beat_valid && beat_ready) begin
        if (loader_boundary) begin
          loader_records = !beat_user;
          if (depth_watch) begin
            if (depth_tags.size() == 0) begin
              fail("a packet reached the loader that the depth phase did not queue");
            end else if (depth_tags.pop_front()) begin
              clear_due = 1;
            end
          end
        end
        record_taken = loader_records;
        loader_boundary = beat_last;
      end
    end
  end

  // PROBLEM AND PASS CONTROL STAND-IN
  int hold_max = 0;                    // refinement time of a problem, in cycles
  int read_gap_max = 0;
  int last_set = -1;
  int set_alternations = 0;
  int overlaps = 0;
  bit holding_set = 0;
  bit control_enable = 1;
  bit control_busy = 0;

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic control_problem();
    problem_t problem;
    packet_t packet;
    logic [31:0] word_value;
    int set;
    int received;
    int count;
    int used;
    int load_errors;
    int all_errors;
    logic [63:0] entries [$];
    logic [127:0] header [4];
    logic [31:0] summary;

    while (!(prob_ready && control_enable)) begin
      tick();
    end
    if (expected_problems.size() == 0) begin
      fail("loaded problem with none expected");
      return;
    end
    problem = expected_problems.pop_front();
    control_busy = 1;

    // configuration
    for (int word = 0; word < 28; word++) begin
      shadow_addr = 5'(word);
      tick();
      word_value = shadow_data;
      // reserved words are not held
      if (word_value !== ((word >= 25) ? 32'd0 : problem.words[word])) begin
        fail($sformatf("problem %0d configuration word %0d is %h, expected %h", problem.id, word, word_value,
                       (word >= 25) ? 32'd0 : problem.words[word]));
      end
    end
    set = int'(prob_set);
    received = int'(prob_received);
    load_errors = int'(prob_errors);

    // depth bound, read after the configuration as problem control does at its z_min write
    if (depth_settled !== 1'b1) begin
      fail($sformatf("problem %0d: depth_settled low when the bound is read", problem.id));
    end
    if (problem.depth_bits >= 0) begin
      depth_checks++;
      if (prob_depth_bits !== 5'(problem.depth_bits)) begin
        fail($sformatf("problem %0d depth bound %0d, expected %0d", problem.id, prob_depth_bits, problem.depth_bits));
      end
    end
    if (received != problem.received) begin
      fail($sformatf("problem %0d received %0d records, expected %0d", problem.id, received, problem.received));
    end

    // n as problem control forms it
    count = int'(problem.words[24][10:0]);
    used = (count < received) ? count : received;
    used = (MAX_RECORDS < used) ? MAX_RECORDS : used;
    if (used != problem.records.size()) begin
      fail($sformatf("problem %0d uses %0d records, expected %0d", problem.id, used, problem.records.size()));
    end
    if (load_errors != problem.load_errors) begin
      fail($sformatf("problem %0d load errors %b, expected %b", problem.id, load_errors[3:0], problem.load_errors[3:0]));
    end
    if (last_set >= 0 && set != last_set) begin
      set_alternations++;
    end
    last_set = set;
    prob_take = 1'b1;
    holding_set = 1;
    tick();
    prob_take = 1'b0;

    // one pass over the records
    for (int index = 0; index < problem.records.size(); index++) begin
      read_t read;
      rd_valid = 1'b1;
      rd_set = 1'(set);
      rd_index = 10'(index);
      read.due = cycle + 2;
      read.index = index;
      read.data = problem.records[index];
      reads_expected.push_back(read);
      tick();
      rd_valid = 1'b0;
      repeat ($urandom_range(read_gap_max)) begin
        tick();
      end
    end
    repeat (3) begin
      tick();
    end

    // refinement, during which the next problem may load
    repeat ($urandom_range(hold_max)) begin
      tick();
    end

    // a pass that is not final must not write entries
    pass_start = 1'b1;
    pass_final = 1'b0;
    tick();
    pass_start = 1'b0;
    for (int index = 0; index < problem.records.size() && index < 8; index++) begin
      rw_valid = 1'b1;
      rw_index = 10'(index);
      rw_entry = {$urandom(), $urandom()};
      tick();
    end
    rw_valid = 1'b0;

    // final pass, once the previous results have drained
    while (!results_free) begin
      tick();
    end
    pass_start = 1'b1;
    pass_final = 1'b1;
    tick();
    pass_start = 1'b0;
    pass_final = 1'b0;
    for (int index = 0; index < problem.records.size(); index++) begin
      entries.push_back({$urandom(), $urandom()});
      rw_valid = 1'b1;
      rw_index = 10'(index);
      rw_entry = entries[index];
      tick();
      rw_valid = 1'b0;
      repeat ($urandom_range(read_gap_max)) begin
        tick();
      end
    end
    rw_valid = 1'b0;
    tick();

    set_release = 1'b1;
    release_set = 1'(set);
    holding_set = 0;
    tick();
    set_release = 1'b0;

    // header
    all_errors = load_errors << 27;
    if (used == 0) begin
      all_errors |= 1 << 31;
    end
    summary = 32'(used) | (32'($urandom_range(255)) << 16) | (32'($urandom_range(1)) << 24) | 32'(all_errors);
    if (all_errors != 0) begin
      summary |= 32'd1 << 25;
    end
    for (int beat = 0; beat < 4; beat++) begin
      header[beat] = random_beat();
    end
    header[3][95:64] = summary;
    header[3][127:96] = '0;
    packet = new();
    packet.converged = summary[24];
    packet.error = summary[25];
    for (int beat = 0; beat < 4; beat++) begin
      packet.beats.push_back({1'b1, beat == 3 && used == 0, header[beat]});
    end
    for (int index = 0; index < used; index += 2) begin
      logic [63:0] upper;
      upper = (index + 1 < used) ? entries[index + 1] : 64'd0;
      packet.beats.push_back({1'b0, index + 2 >= used, upper, entries[index]});
    end
    expected_packets.push_back(packet);
    if (!results_free) begin
      fail("result store not free after the final pass");
    end
    header_load = 1'b1;
    for (int beat = 0; beat < 4; beat++) begin
      header_data[beat] = header[beat];
    end
    header_count = 11'(used);
    tick();
    header_load = 1'b0;
    control_busy = 0;
    problems_done++;
  endtask

  always @(negedge clk) begin
    if (prob_ready && holding_set) begin
      overlaps++;
    end
  end

  initial begin
    forever begin
      wait (rst_n === 1'b1);
      fork
        begin
          forever begin
            control_problem();
          end
        end
        begin
          wait (rst_n !== 1'b1);
        end
      join_any
      disable fork;
      prob_take = 1'b0;
      set_release = 1'b0;
      rd_valid = 1'b0;
      pass_start = 1'b0;
      pass_final = 1'b0;
      rw_valid = 1'b0;
      header_load = 1'b0;
      holding_set = 0;
      control_busy = 0;
      last_set = -1;
    end
  end

  // BUSY TERMS
  // With the stand-in as problem control, the OR of the busy terms is what the
  // top registers as status_busy. Judged before each edge, it must be high
  // exactly from the edge that takes the first beat of a configuration packet
  // until the edge that passes the last result beat.
  bit busy_watch = 0;
  bit busy_config_seen = 0;
  bit busy_result_done = 0;
  bit busy_boundary = 1;

  always @(posedge clk) begin
    if (busy_watch) begin
      if (((|busy) || control_busy) !== (busy_config_seen && !busy_result_done)) begin
        fail($sformatf("busy terms %b, control %b, expected %b", busy, control_busy, busy_config_seen && !busy_result_done));
      end
      if (s_axis_tvalid && s_axis_tready) begin
        if (busy_boundary && s_axis_tuser) begin
          busy_config_seen = 1;
        end
        busy_boundary = s_axis_tlast;
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
        busy_result_done = 1;
      end
    end
  end

  // TEST SEQUENCE
  task automatic wait_quiet(string phase, int limit = 200000);
    int waited;
    waited = 0;
    while (!(expected_problems.size() == 0 && expected_packets.size() == 0 && source_queue.size() == 0 && !control_busy
             && !source_pending && idle == 6'b111111 && !prob_ready)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain (%0d problems, %0d packets, %0d beats left)", phase,
                       expected_problems.size(), expected_packets.size(), source_queue.size()));
        return;
      end
    end
    repeat (10) begin
      tick();
    end
    if (busy !== 6'b000000) begin
      fail($sformatf("%s: busy flags %b with nothing held (idle %b, out busy %b)", phase, busy, idle, u_stream_out.busy));
    end
    if (orphans_seen != orphans_expected) begin
      fail($sformatf("%s: %0d stray errors seen, expected %0d", phase, orphans_seen, orphans_expected));
    end
  endtask

  task automatic flush_expectations();
    source_queue.delete();
    expected_problems.delete();
    expected_packets.delete();
    model_held = 0;
    sink_beat = 0;
    orphans_expected = 0;
    orphans_seen = 0;
  endtask

  // Reset with the given number of correspondence and result beats already
  // transferred in the current traffic, tvalid held high throughout.
  task automatic reset_at(longint in_count, longint out_count, int length);
    longint fall;
    longint rise;
    while (in_transfers < in_count || out_transfers < out_count) begin
      tick();
    end
    rst_pin_n = 1'b0;
    fall = cycle;
    while (cycle < fall + 3) begin
      tick();
    end
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail("ports still open at the third edge after reset");
    end
    if (rst_n !== 1'b0) begin
      fail("logic reset not asserted at the third edge after reset");
    end

    // everything held is lost; the host offers a new problem at once
    flush_expectations();
    source_pending = 0;
    source_gap = 0;
    queue_problem(3, 3);
    {source_first, s_axis_tuser, s_axis_tlast, s_axis_tdata} = source_queue[0];
    s_axis_tvalid = 1'b1;
    source_pending = 1;
    while (cycle < fall + longint'(length)) begin
      tick();
    end
    rst_pin_n = 1'b1;
    rise = cycle;
    while (cycle < rise + 2) begin
      tick();
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail("port open before the third edge after reset release");
      end
    end
    tick();
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready not high at the third edge after reset release");
    end
    if (!(s_axis_tvalid && s_axis_tready)) begin
      fail("first beat after reset not taken");
    end
  endtask

  task automatic phase_rules();
    // ordinary sizes
    queue_problem(5, 5);
    queue_problem(1, 1);
    queue_problem(2, 2);
    // count 0, surplus, short
    queue_problem(0, 3);
    queue_problem(10, 15);
    queue_problem(20, 12);
    // repeated configuration
    queue_config(4);
    queue_problem(6, 6);
    // short configuration with nothing held, then a whole problem
    queue_config(0, 3);
    queue_problem(2, 2);
    // short configuration after a whole one leaves the first in place
    queue_config(3);
    queue_config(0, 4);
    queue_records(3);
    // long configuration
    queue_config(4, 9);
    queue_records(4);
    // records with no configuration
    queue_records(5);
    // counts above 1,024, short only when fewer records arrive than the count
    queue_problem(2000, 1030);
    queue_problem(1500, 1024);
    queue_problem(1500, 1500);
    queue_problem(1025, 1025);
    queue_problem(1033, 1033);
    queue_problem(1100, 1300);
    queue_problem(1500, 1100);
    queue_problem(2047, 2100);
    wait_quiet("loading rules");
  endtask

  task automatic phase_busy();
    gap_percent = 0;
    hold_percent = 0;
    hold_max = 0;
    read_gap_max = 0;
    sink_mode = 0;
    busy_config_seen = 0;
    busy_result_done = 0;
    busy_boundary = 1;
    busy_watch = 1;

    // record packets with nothing held, one with tuser high on a later beat
    queue_records(7);
    queue_records(1);
    queue_records(2);
    queue_records(30);
    queue_records(7);
    source_queue[source_queue.size() - 4][129] = 1'b1;
    wait_quiet("record packets with no configuration");
    if (busy_config_seen) begin
      fail("record packets counted as a configuration");
    end

    // one problem from idle
    queue_problem(5, 5);
    wait_quiet("busy terms of one problem");
    if (!busy_result_done) begin
      fail("busy terms: the result packet was not seen");
    end
    busy_watch = 0;
  endtask

  task automatic phase_full_rate();
    longint first_beat;
    // one beat per cycle with a free set and a steady source
    gap_percent = 0;
    hold_percent = 0;
    first_beat = in_transfers + longint'(CONFIG_BEATS);
    queue_problem(1024, 1024);
    while (in_transfers < first_beat + 1024) begin
      tick();
    end
    if (transfer_log[first_beat + 1023] - transfer_log[first_beat] != 1023) begin
      fail($sformatf("1,024 records took %0d cycles", transfer_log[first_beat + 1023] - transfer_log[first_beat] + 1));
    end
    wait_quiet("full rate");
  endtask

  task automatic phase_traffic(int problems, int mode);
    int alternations_before;
    int overlaps_before;
    alternations_before = set_alternations;
    overlaps_before = overlaps;
    sink_mode = mode;
    gap_percent = 30;
    hold_percent = 2;
    hold_max = 3000;
    read_gap_max = 3;
    for (int problem = 0; problem < problems; problem++) begin
      int count;
      int received;
      count = ($urandom_range(7) == 0) ? $urandom_range(1100) : $urandom_range(60);
      received = ($urandom_range(3) == 0) ? $urandom_range(70) : count;
      if (received > 1100) begin
        received = 1100;
      end
      if (received == 0) begin
        received = 1;
      end
      if ($urandom_range(9) == 0) begin
        queue_config($urandom_range(20));
      end
      if ($urandom_range(11) == 0) begin
        queue_records(1 + $urandom_range(4));
      end
      queue_problem(count, received);
    end
    wait_quiet($sformatf("traffic with sink mode %0d", mode));
    if (set_alternations - alternations_before < problems - 2) begin
      fail($sformatf("sets alternated %0d times in %0d problems", set_alternations - alternations_before, problems));
    end
    if (overlaps == overlaps_before) begin
      fail("no problem loaded while another was refined");
    end
  endtask

  task automatic phase_config_wait();
    int waits_before;
    waits_before = config_waits;
    gap_percent = 0;
    hold_percent = 0;
    hold_max = 1500;
    sink_mode = 0;
    for (int problem = 0; problem < 4; problem++) begin
      queue_problem(30, 30);
    end
    wait_quiet("configuration wait");
    if (config_waits == waits_before) begin
      fail("no configuration packet waited for the shadow configuration");
    end
  endtask

  // Packets from the model's depth vectors, each problem's bound checked where the stand-in reads it.
  logic [127:0] depth_vectors [0:DEPTH_VECTOR_WORDS-1];

  task automatic phase_depth_bound();
    string path;
    int packets;
    int problems;
    int position;
    int checks_before;
    int clears_before;
    int lows_before;
    gap_percent = 20;
    hold_percent = 0;
    hold_max = 50;
    read_gap_max = 1;
    sink_mode = 1;

    if (!$value$plusargs("depth_vectors=%s", path)) begin
      fail("no +depth_vectors file given, so the depth bound is not checked");
      return;
    end
    depth_vectors[0] = '0;
    $readmemh(path, depth_vectors);
    if (depth_vectors[0][127:96] !== DEPTH_MAGIC) begin
      fail($sformatf("%s holds no depth vectors", path));
      return;
    end
    packets = int'(depth_vectors[0][31:0]);
    problems = int'(depth_vectors[0][63:32]);
    position = 1;
    for (int problem = 0; problem < problems; problem++) begin
      depth_expected.push_back(int'(depth_vectors[position][31:0]));
      position++;
    end

    checks_before = depth_checks;
    clears_before = clears_seen;
    lows_before = settled_lows;
    depth_tags.delete();
    depth_watch = 1;
    for (int packet = 0; packet < packets; packet++) begin
      logic [127:0] data [$];
      int beats;
      beats = int'(depth_vectors[position][31:16]);
      for (int beat = 0; beat < beats; beat++) begin
        data.push_back(depth_vectors[position + 1 + beat]);
      end
      queue_packet(depth_vectors[position][0], data);
      position += 1 + beats;
    end
    if (depth_vectors[position][127:96] !== DEPTH_TRAILER) begin
      fail($sformatf("depth vectors end at word %0d without their trailer", position));
    end

    wait_quiet("depth bound");
    depth_watch = 0;
    if (depth_expected.size() != 0) begin
      fail($sformatf("%0d depth bounds left over", depth_expected.size()));
    end
    if (depth_checks - checks_before != problems) begin
      fail($sformatf("%0d of %0d depth bounds checked", depth_checks - checks_before, problems));
    end
    if (depth_tags.size() != 0) begin
      fail($sformatf("%0d packets queued in the depth phase never reached the loader", depth_tags.size()));
    end
    if (clears_seen == clears_before || settled_lows == lows_before) begin
      fail("depth phase: the bound was never emptied or depth_settled never fell");
    end
  endtask

  task automatic phase_bist();
    longint taken;
    gap_percent = 0;

    // a request that finds a problem held is refused and leaves it intact
    hold_max = 200;
    queue_problem(40, 40);
    queue_problem(40, 40);
    while (!(prob_ready && holding_set)) begin
      tick();
    end
    bist_active = 1'b1;
    repeat (5) begin
      tick();
    end
    bist_active = 1'b0;
    wait_quiet("refused BIST request");

    // a run from idle
    bist_active = 1'b1;
    tick();
    tick();
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high while BIST runs");
    end
    bist_en = 1'b1;
    queue_problem(4, 4);
    taken = in_transfers;
    repeat (40) begin
      tick();
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high while BIST runs");
      end
    end
    if (in_transfers != taken) begin
      fail("correspondence beat taken while BIST runs");
    end
    bist_en = 1'b0;
    bist_active = 1'b0;
    wait_quiet("after BIST");
  endtask

  task automatic phase_reset();
    gap_percent = 0;
    hold_percent = 0;
    hold_max = 0;
    read_gap_max = 0;
    sink_mode = 0;

    // every offset of a short problem on the input
    for (int offset = 0; offset < CONFIG_BEATS + 4; offset++) begin
      queue_problem(4, 4);
      reset_at(in_transfers + longint'(offset), 0, 4 + offset % 3);
      wait_quiet($sformatf("input reset at beat %0d", offset));
    end

    // every offset of a result packet on the output
    for (int offset = 0; offset < 6; offset++) begin
      queue_problem(4, 4);
      while (!m_axis_tvalid) begin
        tick();
      end
      reset_at(0, out_transfers + longint'(offset), 4);
      wait_quiet($sformatf("output reset at beat %0d", offset));
    end

    // both streams busy: a long load while results stream out
    for (int round = 0; round < 3; round++) begin
      queue_problem(300, 300);
      while (out_transfers == 0 || expected_packets.size() == 0) begin
        tick();
      end
      queue_problem(600, 600);
      reset_at(in_transfers + longint'(50 + $urandom_range(500)), out_transfers + longint'($urandom_range(20)), 4 + round);
      wait_quiet($sformatf("reset with both streams busy, round %0d", round));
    end
  endtask

  initial begin
    repeat (6) begin
      tick();
    end
    rst_pin_n = 1'b1;
    repeat (6) begin
      tick();
    end
    if (idle !== 6'b111111) begin
      fail($sformatf("idle flags %b after reset", idle));
    end

    phase_rules();
    $display("loading rules: %0d problems, %0d packets, %0d errors", problems_done, packets_done, errors);
    phase_busy();
    $display("busy terms: %0d problems, %0d packets, %0d errors", problems_done, packets_done, errors);
    phase_full_rate();
    phase_config_wait();
    phase_traffic(12, 1);
    phase_traffic(8, 2);
    phase_traffic(6, 3);
    $display("traffic: %0d problems, %0d packets, %0d alternations, %0d overlap cycles, %0d errors",
             problems_done, packets_done, set_alternations, overlaps, errors);
    phase_depth_bound();
    $display("depth bound: %0d bounds checked, %0d record packets emptied it, depth_settled low in %0d cycles, %0d errors",
             depth_checks, clears_seen, settled_lows, errors);
    phase_bist();
    phase_reset();
    $display("resets: %0d problems, %0d packets, %0d errors", problems_done, packets_done, errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (cycle > TIMEOUT);
    fail("timeout");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
