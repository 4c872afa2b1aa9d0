// Rusizi-BPR top-level testbench

module bpr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bpr_pkg::*;

  localparam int MAX_JOBS = 256;
  localparam int BLOCK_BEATS = 208;
  localparam int MAX_BEATS = MAX_JOBS * BLOCK_BEATS;
  localparam int MAX_PLAY = 1024;
  localparam int RING_IDS = 4096;
  localparam int MAX_ERRORS = 10;
  localparam longint IDLE_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam real RING_PERIOD = 10.0;
  localparam real POWERUP_RING_RESET_NS = 3000.0;

  // a domain's registers clear at this rising edge of its clock after its reset is asserted
  localparam int RESET_EDGES = 3;

  // neighbour modes
  localparam int STEADY = 0;
  localparam int RANDOM = 1;
  localparam int SINGLE = 2;
  localparam int HOLD = 3;

  // ring registers
  localparam logic [7:0] ADDR_LAMBDA = 8'h00;
  localparam logic [7:0] ADDR_PASS_CAP = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SYNC = 8'h03;
  localparam logic [15:0] LAMBDA_RESET = 16'h0040;
  localparam logic [1:0] PASS_CAP_RESET = 2'd3;

  // clocks
  real core_period;
  logic core_clk;
  logic ring_clk;

  initial begin
    core_period = 0.842;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // start the ring clock at an offset unrelated to the core period
  initial begin
    ring_clk = 1'b0;
    #3.7183;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic core_rst_n;
  logic ring_rst_n;
  logic pixel_phase;
  logic fill_tvalid;
  wire fill_tready;
  logic [255:0] fill_tdata;
  logic fill_tlast;
  logic [1:0] fill_tuser;
  logic job_valid;
  wire job_ready;
  logic [95:0] job_data;
  wire result_valid;
  logic result_ready;
  wire [95:0] result_data;
  logic ring_in_valid;
  wire ring_in_ready;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  logic ring_out_ready;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  rusizi_bpr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pixel_phase(pixel_phase),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .fill_tuser(fill_tuser),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int seed;
  int error_count;
  longint core_cycle;
  longint ring_cycle;
  bit bench_started = 1'b0;

  // left without an initial value, so that it shows how the simulator started the flops
  logic [63:0] start_state;

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at core cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end
  endtask

  // seeded generator, so that a run repeats whatever the simulator does with $urandom
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  task automatic phase(input string name);
    $display("[%0d] phase: %s", core_cycle, name);
  endtask

  // case storage
  logic [127:0] job_mem [MAX_JOBS];
  logic [95:0] expected_mem [MAX_JOBS];
  logic [263:0] beat_mem [MAX_BEATS];
  string job_name [MAX_JOBS];
  int case_jobs;

  function automatic logic [15:0] job_lambda(input int job);
    return job_mem[job][111:96];
  endfunction

  function automatic logic [1:0] job_pass_cap(input int job);
    return job_mem[job][113:112];
  endfunction

  function automatic bit job_at_reset_settings(input int job);
    return job_lambda(job) == LAMBDA_RESET && job_pass_cap(job) == PASS_CAP_RESET;
  endfunction

  function automatic bit block_well_formed(input int job);
    int kinds [4];
    logic [263:0] beat;
    kinds = '{0, 0, 0, 0};
    for (int b = 0; b < BLOCK_BEATS; b++) begin
      beat = beat_mem[job * BLOCK_BEATS + b];
      kinds[beat[257:256]]++;
      if (beat[258] != (b == BLOCK_BEATS - 1)) return 1'b0;
    end
    return kinds[0] == 96 && kinds[1] == 96 && kinds[2] == 16;
  endfunction

  task automatic load_set(input string name, output int first, output int count);
    string prefix;
    string suffixes [4];
    logic [31:0] count_mem [1];
    int fd;
    prefix = {"tests/cases/", name};
    suffixes = '{".count.hex", ".jobs.hex", ".fill.hex", ".results.hex"};
    foreach (suffixes[i]) begin
      fd = $fopen({prefix, suffixes[i]}, "r");
      if (fd == 0) begin
        report_error($sformatf("case file %s%s is missing", prefix, suffixes[i]));
        finish_bench();
      end
      $fclose(fd);
    end
    count_mem[0] = '0;
    $readmemh({prefix, ".count.hex"}, count_mem);
    count = int'(count_mem[0]);
    first = case_jobs;
    if (count < 1 || first + count > MAX_JOBS) begin
      report_error($sformatf("case set %s holds %0d jobs, the bench takes 1 to %0d", name, count, MAX_JOBS - first));
      finish_bench();
    end
    $readmemh({prefix, ".jobs.hex"}, job_mem, first, first + count - 1);
    $readmemh({prefix, ".results.hex"}, expected_mem, first, first + count - 1);
    $readmemh({prefix, ".fill.hex"}, beat_mem, first * BLOCK_BEATS, (first + count) * BLOCK_BEATS - 1);
    for (int j = first; j < first + count; j++) begin
      job_name[j] = $sformatf("%s:%0d", name, j - first);
      if (!block_well_formed(j)) begin
        report_error($sformatf("fill of %s is not 96, 96 and 16 beats with tlast on the last", job_name[j]));
        finish_bench();
      end
    end
    case_jobs = first + count;
    $display("loaded case set %s: %0d jobs", name, count);
  endtask

  function automatic string result_text(input logic [95:0] value);
    string text;
    text = $sformatf("mv0 (%0d,%0d) mv1 (%0d,%0d) cost %0d", $signed(value[11:0]), $signed(value[23:12]),
                     $signed(value[35:24]), $signed(value[47:36]), value[65:48]);
    if (value[95:66] != 0) text = {text, $sformatf(" bits 95:66 %h", value[95:66])};
    return text;
  endfunction

  // playlist of case jobs, in the order that fills, jobs and results follow
  int play [MAX_PLAY];
  int play_len;

  task automatic play_add(input int job);
    if (play_len >= MAX_PLAY) begin
      report_error("playlist full");
      finish_bench();
    end
    play[play_len] = job;
    play_len++;
  endtask

  // pixel clock phase
  always @(posedge core_clk) pixel_phase <= ~pixel_phase;

  // neighbour state, 594 MHz side
  int fill_pos;
  int fill_beat;
  int job_pos;
  int result_pos;
  int fill_limit;
  int job_limit;
  int fill_mode;
  int job_mode;
  int result_mode;
  int gap_percent;
  int stall_percent;
  int source_generation;
  int results_since_reset;
  int result_rise_pos;
  int last_take_pos;
  longint last_take_cycle;
  bit result_waiting;
  logic [95:0] result_held;
  longint job_accept_cycle [MAX_PLAY];
  bit job_clean [MAX_PLAY];
  longint cap_latency [4];
  int cap_latency_pos [4];
  longint last_core_transfer;

  // settings requests from the job source to the ring master
  bit settings_request_valid;
  int settings_request_pos;
  int settings_request_generation;
  bit settings_busy;

  // what the ring registers hold, in the order that words are served
  logic [15:0] ring_lambda;
  logic [1:0] ring_pass_cap;
  int settings_epoch;
  int confirmed_epoch;

  // a job may be offered once the ring shows its settings and SYNC has read low since
  function automatic bit settings_ready(input int position);
    int job;
    job = play[position];
    return ring_lambda == job_lambda(job) && ring_pass_cap == job_pass_cap(job) && confirmed_epoch == settings_epoch;
  endfunction

  // core reset tracking: phase 1 asserted, 2 released
  int core_reset_phase;
  int core_reset_count;
  bit core_outputs_reset;
  bit core_reset_acted = 1'b0;
  int core_restarts;
  bit stability_armed;
  bit stability_last_transfer;
  logic [98:0] stability_last;

  // set while ring_rst_n has stayed low since the core's reset acted
  bit ring_held_since_core_reset;
  bit early_ready_reported;

  task automatic restart_sources();
    fill_pos = result_pos;
    fill_beat = 0;
    job_pos = result_pos;
    source_generation++;
    results_since_reset = 0;
    result_rise_pos = -1;
    last_take_pos = -1;
    result_waiting = 1'b0;
    settings_request_valid = 1'b0;
    core_restarts++;
    if (bench_started) $display("[%0d] core reset acting: sources restart from job %0d", core_cycle, result_pos);
  endtask

  task automatic track_core_reset();
    if (!core_rst_n) begin
      if (core_reset_phase != 1) begin
        core_reset_phase = 1;
        core_reset_count = 0;
      end
      core_reset_count++;
      if (core_reset_count == RESET_EDGES + 1) begin
        core_reset_acted = 1'b1;
        ring_held_since_core_reset = !ring_rst_n;
        early_ready_reported = 1'b0;
        restart_sources();
      end
    end else if (core_reset_phase == 1) begin
      if (core_reset_count <= RESET_EDGES) restart_sources();
      core_reset_phase = 2;
      core_reset_count = 1;
    end else if (core_reset_phase == 2) begin
      core_reset_count++;
      if (core_reset_count > 8) core_reset_phase = 0;
    end
    core_outputs_reset = (core_reset_phase == 1 && core_reset_count > RESET_EDGES)
                      || (core_reset_phase == 2 && core_reset_count <= RESET_EDGES);
  endtask

  // check what the core shows in reset and between transfer edges
  task automatic monitor_core_ports();
    logic [98:0] observed;
    if (core_outputs_reset && (fill_tready || job_ready || result_valid)) begin
      report_error($sformatf("core in reset but fill_tready %b job_ready %b result_valid %b",
                             fill_tready, job_ready, result_valid));
    end
    if (ring_held_since_core_reset && job_ready && !early_ready_reported) begin
      report_error("job_ready high while ring_rst_n has stayed low since the core reset acted, so the core holds no settings from the ring");
      early_ready_reported = 1'b1;
    end
    observed = {fill_tready, job_ready, result_valid, result_data};
    if (stability_armed && core_reset_phase == 0 && !stability_last_transfer && observed != stability_last) begin
      report_error($sformatf("fill_tready, job_ready, result_valid or result_data changed at an edge that is not a transfer edge (%b%b%b -> %b%b%b)",
                             stability_last[98], stability_last[97], stability_last[96],
                             observed[98], observed[97], observed[96]));
    end
    stability_last = observed;
    stability_last_transfer = !pixel_phase;
    stability_armed = core_reset_phase == 0 && bench_started;
  endtask

  function automatic bit sources_running();
    return !(core_reset_phase == 1 && core_reset_count <= RESET_EDGES);
  endfunction

  // result sink: mode decision
  task automatic serve_results();
    int job;
    longint latency;
    int cap;
    if (result_waiting && core_reset_phase == 0 && (!result_valid || result_data != result_held)) begin
      report_error($sformatf("result for job %0d dropped or changed while it waited: held %h, now valid %b data %h",
                             result_pos, result_held, result_valid, result_data));
    end
    result_waiting = 1'b0;

    // measure the cycles from acceptance to the result
    if (result_valid && core_reset_phase == 0 && result_rise_pos != result_pos) begin
      result_rise_pos = result_pos;
      if (result_pos >= job_pos) begin
        report_error($sformatf("result_valid high with no job outstanding (job %0d not yet accepted)", result_pos));
      end else if (job_clean[result_pos] || (last_take_pos == result_pos - 1 && core_cycle - last_take_cycle >= 64)) begin
        latency = core_cycle - job_accept_cycle[result_pos];
        cap = int'(job_pass_cap(play[result_pos]));
        if (cap_latency[cap] < 0) begin
          cap_latency[cap] = latency;
          cap_latency_pos[cap] = result_pos;
        end else if (cap_latency[cap] != latency) begin
          report_error($sformatf("job %0d at pass cap %0d took %0d cycles to its result, job %0d took %0d",
                                 result_pos, cap + 1, latency, cap_latency_pos[cap], cap_latency[cap]));
        end
      end
    end

    if (result_valid && result_ready) begin
      last_core_transfer = core_cycle;
      if (result_pos >= play_len || result_pos >= job_pos) begin
        report_error($sformatf("result %h taken with no job outstanding", result_data));
      end else begin
        job = play[result_pos];
        if (result_data !== expected_mem[job]) begin
          report_error($sformatf("job %0d (%s) result mismatch: expected %s, got %s (expected %h, got %h)",
                                 result_pos, job_name[job], result_text(expected_mem[job]),
                                 result_text(result_data), expected_mem[job], result_data));
        end else begin
          $display("[%0d] job %0d (%s) lambda %0d pass cap %0d: %s, taken %0d cycles after acceptance",
                   core_cycle, result_pos, job_name[job], job_lambda(job), job_pass_cap(job) + 1,
                   result_text(result_data), core_cycle - job_accept_cycle[result_pos]);
        end
        last_take_pos = result_pos;
        last_take_cycle = core_cycle;
        result_pos++;
        results_since_reset++;
      end
    end else if (result_valid) begin
      result_waiting = 1'b1;
      result_held = result_data;
    end

    case (result_mode)
      STEADY: result_ready <= 1'b1;
      RANDOM: result_ready <= random_range(0, 99) >= stall_percent;
      SINGLE: result_ready <= result_valid && !result_ready;
      default: result_ready <= 1'b0;
    endcase
  endtask

  // job source: motion estimation
  task automatic drive_jobs();
    bit offer;
    if (job_valid && job_ready) begin
      if (fill_pos <= job_pos) begin
        report_error($sformatf("job %0d accepted before the last beat of its fill (beat %0d of block %0d taken so far)",
                               job_pos, fill_beat, fill_pos));
      end
      if (ring_held_since_core_reset) begin
        report_error($sformatf("job %0d accepted while ring_rst_n has stayed low since the core reset acted", job_pos));
      end
      last_core_transfer = core_cycle;
      job_accept_cycle[job_pos] = core_cycle;
      job_clean[job_pos] = result_pos == job_pos;
      job_pos++;
    end

    offer = 1'b0;
    if (job_valid && !job_ready && job_mode != SINGLE && sources_running()) begin
      offer = 1'b1;
    end else if (sources_running() && job_pos < play_len && job_pos < job_limit) begin
      if (settings_ready(job_pos)) begin
        settings_request_valid = 1'b0;
        case (job_mode)
          RANDOM: offer = random_range(0, 99) >= gap_percent;
          SINGLE: offer = job_ready && !job_valid;
          default: offer = 1'b1;
        endcase
      end else begin
        settings_request_pos = job_pos;
        settings_request_generation = source_generation;
        settings_request_valid = 1'b1;
      end
    end else begin
      settings_request_valid = 1'b0;
    end

    job_valid <= offer;
    if (offer) job_data <= job_mem[play[job_pos]][95:0];
  endtask

  // fill source: reference cache
  task automatic drive_fill();
    bit offer;
    logic [263:0] beat;
    if (fill_tvalid && fill_tready) begin
      last_core_transfer = core_cycle;
      fill_beat++;
      if (fill_beat == BLOCK_BEATS) begin
        fill_beat = 0;
        fill_pos++;
      end
    end

    offer = 1'b0;
    if (fill_tvalid && !fill_tready && sources_running()) begin
      offer = 1'b1;
    end else if (sources_running() && fill_pos < play_len && (fill_beat > 0 || fill_pos < fill_limit)) begin
      case (fill_mode)
        RANDOM: offer = random_range(0, 99) >= gap_percent;
        SINGLE: offer = fill_tready && !fill_tvalid;
        default: offer = 1'b1;
      endcase
    end

    fill_tvalid <= offer;
    if (offer) begin
      beat = beat_mem[play[fill_pos] * BLOCK_BEATS + fill_beat];
      fill_tdata <= beat[255:0];
      fill_tuser <= beat[257:256];
      fill_tlast <= beat[258];
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    track_core_reset();
    if (ring_rst_n) ring_held_since_core_reset = 1'b0;

    // leave the ports alone until the first reset has cleared the core registers
    if (core_reset_acted) begin
      monitor_core_ports();
      if (!pixel_phase) begin
        serve_results();
        drive_jobs();
        drive_fill();
      end
    end

    if (bench_started && core_cycle - last_core_transfer > IDLE_LIMIT) begin
      report_error($sformatf("watchdog: no fill, job or result transfer for %0d cycles (fill %0d.%0d, job %0d, result %0d of %0d)",
                             IDLE_LIMIT, fill_pos, fill_beat, job_pos, result_pos, play_len));
      finish_bench();
    end
    if (core_cycle > CYCLE_LIMIT) begin
      report_error($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_bench();
    end
  end

  // outputs change only at a rising edge of their own clock
  realtime core_edge_time;
  realtime ring_edge_time;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(fill_tready or job_ready or result_valid or result_data) begin
    if (bench_started && $realtime != core_edge_time) begin
      report_error($sformatf("a core output changed at %0.3f ns, between core_clk edges", $realtime));
    end
  end

  always @(ring_in_ready or ring_out_valid or ring_out_data) begin
    if (bench_started && $realtime != ring_edge_time) begin
      report_error($sformatf("a ring output changed at %0.3f ns, between ring_clk edges", $realtime));
    end
  end

  // ring master state
  logic [31:0] send_words [$];
  int send_ids [$];
  logic [31:0] flight_sent [$];
  logic [31:0] flight_expect [$];
  logic [31:0] flight_mask [$];
  int flight_ids [$];
  bit ring_done [RING_IDS];
  bit ring_lost [RING_IDS];
  logic [31:0] ring_response [RING_IDS];
  int ring_next_id;
  bit ring_in_gaps;
  int ring_stall_percent;
  bit ring_out_block;
  bit ring_out_waiting;
  logic [31:0] ring_out_held;
  int ring_words_accepted;
  int ring_words_returned;
  int ring_words_dropped;
  int ring_reset_phase;
  int ring_reset_count;
  bit ring_outputs_reset;
  bit ring_reset_acted = 1'b0;

  task automatic settings_changed();
    settings_epoch++;
  endtask

  task automatic ring_registers_reset();
    ring_lambda = LAMBDA_RESET;
    ring_pass_cap = PASS_CAP_RESET;
    settings_changed();
  endtask

  task automatic ring_expectation(input logic [31:0] word, output logic [31:0] expected_word, output logic [31:0] mask);
    expected_word = word;
    mask = '1;
    if (word[31]) return;
    if (word[29:24] != 0) begin
      expected_word[29:24] = word[29:24] - 6'd1;
      return;
    end
    expected_word[31] = 1'b1;
    if (word[30]) begin
      if (ring_reset_phase != 1 && word[23:16] == ADDR_LAMBDA) begin
        ring_lambda = word[15:0];
        settings_changed();
      end else if (ring_reset_phase != 1 && word[23:16] == ADDR_PASS_CAP) begin
        ring_pass_cap = word[1:0];
        settings_changed();
      end
    end else begin
      case (word[23:16])
        ADDR_LAMBDA: expected_word[15:0] = ring_lambda;
        ADDR_PASS_CAP: expected_word[15:0] = {14'd0, ring_pass_cap};
        ADDR_STATUS: mask[15:0] = '0;
        ADDR_SYNC: mask[15:0] = '0;
        default: expected_word[15:0] = '0;
      endcase
    end
    if (ring_reset_phase == 1) mask[15:0] = '0;
  endtask

  task automatic track_ring_reset();
    int dropped;
    if (!ring_rst_n) begin
      if (ring_reset_phase != 1) begin
        ring_reset_phase = 1;
        ring_reset_count = 0;
      end
      ring_reset_count++;
      if (ring_reset_count == RESET_EDGES + 1) ring_reset_acted = 1'b1;
    end else if (ring_reset_phase == 1) begin
      ring_reset_phase = 2;
      ring_reset_count = 1;

      // drop the words that the reset cleared from the slave
      dropped = 0;
      while (flight_ids.size() > 0) begin
        int id;
        void'(flight_sent.pop_front());
        void'(flight_expect.pop_front());
        void'(flight_mask.pop_front());
        id = flight_ids.pop_front();
        if (id >= 0) begin
          ring_lost[id] = 1'b1;
          ring_done[id] = 1'b1;
        end
        dropped++;
      end
      ring_words_dropped += dropped;
      if (bench_started) $display("[%0d] ring reset released: %0d words held in the slave were cleared", core_cycle, dropped);
      ring_out_waiting = 1'b0;
    end else if (ring_reset_phase == 2) begin
      ring_reset_count++;
      if (ring_reset_count > 4) ring_reset_phase = 0;
    end
    ring_outputs_reset = (ring_reset_phase == 1 && ring_reset_count > RESET_EDGES)
                      || (ring_reset_phase == 2 && ring_reset_count <= RESET_EDGES);
  endtask

  task automatic receive_ring_word(input logic [31:0] word);
    logic [31:0] sent;
    logic [31:0] expected_word;
    logic [31:0] mask;
    int id;
    if (flight_ids.size() == 0) begin
      report_error($sformatf("ring word %h came out with no word outstanding", word));
      return;
    end
    sent = flight_sent.pop_front();
    expected_word = flight_expect.pop_front();
    mask = flight_mask.pop_front();
    id = flight_ids.pop_front();
    ring_words_returned++;
    if (((word ^ expected_word) & mask) != 0) begin
      report_error($sformatf("ring word %h came back as %h, expected %h (mask %h)", sent, word, expected_word, mask));
    end
    if (id >= 0) begin
      ring_response[id] = word;
      ring_lost[id] = 1'b0;
      ring_done[id] = 1'b1;
    end
  endtask

  task automatic accept_ring_word();
    logic [31:0] word;
    logic [31:0] expected_word;
    logic [31:0] mask;
    int id;
    word = send_words.pop_front();
    id = send_ids.pop_front();
    ring_expectation(word, expected_word, mask);
    flight_sent.push_back(word);
    flight_expect.push_back(expected_word);
    flight_mask.push_back(mask);
    flight_ids.push_back(id);
    ring_words_accepted++;
  endtask

  // check and drive the ring ports
  task automatic serve_ring_ports();
    if (ring_outputs_reset && (ring_in_ready || ring_out_valid)) begin
      report_error($sformatf("ring in reset but ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
    end
    if (ring_out_waiting && ring_reset_phase == 0 && !(ring_out_valid && ring_out_data == ring_out_held)) begin
      report_error($sformatf("ring word %h withdrawn or changed before it was taken (now valid %b data %h)",
                             ring_out_held, ring_out_valid, ring_out_data));
    end
    ring_out_waiting = 1'b0;

    if (ring_out_valid && ring_out_ready) begin
      receive_ring_word(ring_out_data);
    end else if (ring_out_valid) begin
      ring_out_waiting = 1'b1;
      ring_out_held = ring_out_data;
    end

    if (ring_in_valid && ring_in_ready) accept_ring_word();

    if (ring_in_valid && !ring_in_ready) begin
      ring_in_valid <= 1'b1;
    end else if (send_words.size() > 0 && !(ring_in_gaps && random_range(0, 99) < 30)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_words[0];
    end else begin
      ring_in_valid <= 1'b0;
    end

    if (ring_out_block) begin
      ring_out_ready <= 1'b0;
    end else if (ring_stall_percent > 0) begin
      ring_out_ready <= random_range(0, 99) >= ring_stall_percent;
    end else begin
      ring_out_ready <= 1'b1;
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    track_ring_reset();

    // leave the ports alone until the first reset has cleared the ring registers
    if (ring_reset_acted) serve_ring_ports();
  end

  // ring transactions
  function automatic logic [31:0] ring_command(input bit write, input logic [5:0] hop, input logic [7:0] addr,
                                               input logic [15:0] data);
    return {1'b0, write, hop, addr, data};
  endfunction

  task automatic ring_post(input logic [31:0] word);
    send_words.push_back(word);
    send_ids.push_back(-1);
  endtask

  task automatic ring_transact(input logic [31:0] word, output logic [31:0] response, output bit lost);
    int id;
    int waited;
    id = ring_next_id;
    ring_next_id = (ring_next_id + 1) % RING_IDS;
    ring_done[id] = 1'b0;
    ring_lost[id] = 1'b0;
    send_words.push_back(word);
    send_ids.push_back(id);
    waited = 0;
    while (!ring_done[id]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 3000) begin
        report_error($sformatf("ring word %h got no response in 3000 ring cycles", word));
        finish_bench();
      end
    end
    response = ring_response[id];
    lost = ring_lost[id];
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data, output bit lost);
    logic [31:0] response;
    ring_transact(ring_command(1'b1, 6'd0, addr, data), response, lost);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data, output bit lost);
    logic [31:0] response;
    ring_transact(ring_command(1'b0, 6'd0, addr, 16'h0000), response, lost);
    data = response[15:0];
  endtask

  // poll SYNC until the settings shown by the ring are in the core
  task automatic ring_sync_wait();
    int epoch;
    logic [15:0] value;
    bit lost;
    for (int attempt = 0; attempt < 200; attempt++) begin
      epoch = settings_epoch;
      ring_read(ADDR_SYNC, value, lost);
      if (settings_epoch != epoch) return;
      if (!lost && !value[0]) begin
        confirmed_epoch = epoch;
        return;
      end
    end
    report_error("SYNC bit 0 stayed high for 200 reads");
  endtask

  function automatic bit settings_request_current(input int position, input int generation);
    return settings_request_valid && settings_request_pos == position && settings_request_generation == generation;
  endfunction

  // program each job's settings before it is offered
  initial begin : settings_manager
    int position;
    int generation;
    logic [15:0] lambda;
    logic [1:0] pass_cap;
    bit lost;
    settings_busy = 1'b0;
    wait (bench_started);
    forever begin
      @(posedge ring_clk);
      if (settings_request_valid && !settings_ready(settings_request_pos)) begin
        settings_busy = 1'b1;
        position = settings_request_pos;
        generation = settings_request_generation;
        lambda = job_lambda(play[position]);
        pass_cap = job_pass_cap(play[position]);
        while (settings_request_current(position, generation) && !settings_ready(position)) begin
          if (ring_lambda != lambda) begin
            ring_write(ADDR_LAMBDA, lambda, lost);
          end else if (ring_pass_cap != pass_cap) begin
            ring_write(ADDR_PASS_CAP, {14'd0, pass_cap}, lost);
          end else begin
            ring_sync_wait();
          end
        end
        settings_busy = 1'b0;
      end
    end
  end

  // traffic for the other slaves of the ring
  bit background_traffic;

  function automatic logic [31:0] background_word();
    logic [7:0] addr;
    case (random_range(0, 3))
      0: return ring_command(1'(random_range(0, 1)), 6'(random_range(1, 63)), 8'(random_word()), 16'(random_word()));
      1: return {1'b1, 31'(random_word())};
      2: begin
        addr = random_range(0, 1) != 0 ? 8'(random_range(0, 3)) : 8'(random_range(4, 255));
        return ring_command(1'b0, 6'd0, addr, 16'(random_word()));
      end
      default: begin
        addr = random_range(0, 1) != 0 ? 8'(random_range(2, 3)) : 8'(random_range(4, 255));
        return ring_command(1'b1, 6'd0, addr, 16'(random_word()));
      end
    endcase
  endfunction

  initial begin : background
    wait (bench_started);
    forever begin
      @(negedge ring_clk);
      if (background_traffic && send_words.size() < 3 && random_range(0, 99) < 25) ring_post(background_word());
    end
  end

  // sequencing helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_results(input int count);
    while (result_pos < count) @(negedge core_clk);
  endtask

  task automatic wait_ring_idle();
    while (send_words.size() > 0 || flight_ids.size() > 0) @(negedge ring_clk);
  endtask

  task automatic open_sources();
    @(negedge core_clk);
    fill_limit = MAX_PLAY;
    job_limit = MAX_PLAY;
  endtask

  // stop offering new jobs once the one on the port has been taken
  task automatic hold_jobs();
    @(negedge core_clk);
    job_limit = job_pos + (job_valid ? 1 : 0);
    while (job_pos < job_limit || settings_busy) @(negedge core_clk);
  endtask

  task automatic quiesce();
    hold_jobs();
    wait_results(job_pos);
  endtask

  // allow STATUS its lag, then require it to stay at the count
  task automatic check_status(input string where);
    logic [15:0] value;
    bit lost;
    int matched;
    matched = 0;
    for (int attempt = 0; attempt < 16 && matched < 4; attempt++) begin
      ring_read(ADDR_STATUS, value, lost);
      if (!lost && value == 16'(results_since_reset)) begin
        matched++;
      end else if (matched > 0) begin
        break;
      end
      wait_ring(3);
    end
    if (matched == 4) begin
      $display("[%0d] STATUS reads %0d %s", core_cycle, value, where);
    end else begin
      report_error($sformatf("STATUS reads %0d %s, %0d results were sent since the last core reset",
                             value, where, results_since_reset));
    end
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;
    bit lost;
    ring_read(addr, value, lost);
    if (lost || value != expected) begin
      report_error($sformatf("%s reads %h (lost %b), expected %h", what, value, lost, expected));
    end
  endtask

  // resets at their minimum lengths unless told otherwise
  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    $display("[%0d] core reset asserted for %0d cycles (fill %0d.%0d, job %0d, result %0d)",
             core_cycle, cycles, fill_pos, fill_beat, job_pos, result_pos);
    core_rst_n = 1'b0;
    #(core_period * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles, input real offset);
    @(posedge ring_clk);
    #(offset);
    $display("[%0d] ring reset asserted for %0d ring cycles (%0d ring words outstanding)",
             core_cycle, cycles, flight_ids.size());
    ring_rst_n = 1'b0;
    ring_registers_reset();
    #(RING_PERIOD * cycles);
    ring_rst_n = 1'b1;
    ring_registers_reset();
  endtask

  task automatic both_reset_pulse();
    @(posedge core_clk);
    #(core_period * 0.3);
    $display("[%0d] both resets asserted (fill %0d.%0d, job %0d, result %0d, %0d ring words outstanding)",
             core_cycle, fill_pos, fill_beat, job_pos, result_pos, flight_ids.size());
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_registers_reset();
    #(core_period * CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    #(RING_PERIOD * RING_RESET_CYCLES - core_period * CORE_RESET_CYCLES);
    ring_rst_n = 1'b1;
    ring_registers_reset();
  endtask

  // wait for a word that is already queued to be taken by the slave
  task automatic wait_ring_accepted(input int count);
    while (ring_words_accepted < count) @(posedge ring_clk);
  endtask

  // case selection
  int reset_first;
  int reset_count;
  int short_job;
  int other_job;
  int default_job;

  // pick short jobs and a job at the reset values from the loaded sets
  task automatic load_reset_set();
    int first;
    int count;
    load_set("reset", reset_first, reset_count);
    load_set("random", first, count);
    load_set("workload", first, count);
    short_job = -1;
    other_job = -1;
    default_job = -1;
    for (int j = 0; j < case_jobs; j++) begin
      if (job_at_reset_settings(j)) begin
        if (default_job < 0) default_job = j;
      end else if (short_job < 0 || job_pass_cap(j) < job_pass_cap(short_job)) begin
        short_job = j;
      end
    end
    for (int j = 0; j < case_jobs; j++) begin
      if (!job_at_reset_settings(j) && job_lambda(j) != job_lambda(short_job)
          && (other_job < 0 || job_pass_cap(j) < job_pass_cap(other_job))) begin
        other_job = j;
      end
    end
    if (short_job < 0 || other_job < 0 || default_job < 0) begin
      report_error("the reset, random and workload sets lack two jobs of different lambda or a job at the reset values");
      finish_bench();
    end
    $display("short jobs %s (lambda %0d, pass cap %0d) and %s (lambda %0d, pass cap %0d), reset-value job %s",
             job_name[short_job], job_lambda(short_job), job_pass_cap(short_job) + 1,
             job_name[other_job], job_lambda(other_job), job_pass_cap(other_job) + 1, job_name[default_job]);
  endtask

  task automatic play_reset_set(input int count);
    int base;
    base = play_len;
    for (int i = 0; i < count; i++) play_add(reset_first + (base + i) % reset_count);
  endtask

  task automatic finish_run(input string where);
    wait_results(play_len);
    wait_ring_idle();
    check_status(where);
  endtask

  // workload: back-to-back jobs at steady ports
  task automatic run_workload();
    int first;
    int count;
    longint interval;
    longint block_cycles;
    load_set("workload", first, count);
    for (int j = first; j < first + count; j++) play_add(j);
    phase("workload: back-to-back jobs, fill never stalls, result sink always ready");
    open_sources();
    wait_results(play_len);
    block_cycles = 0;
    for (int p = 1; p < play_len; p++) begin
      interval = job_accept_cycle[p] - job_accept_cycle[p - 1];
      $display("interval between jobs %0d and %0d: %0d cycles", p - 1, p, interval);
      if (p > 1 && interval != block_cycles) begin
        report_error($sformatf("jobs %0d to %0d took %0d cycles, jobs before took %0d", p - 1, p, interval, block_cycles));
      end
      if (interval > block_cycles) block_cycles = interval;
    end
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE samples_per_cycle %0d", SAMPLES_PER_CYCLE);
    wait_ring_idle();
    check_status("after the workload");
  endtask

  // directed: every case set that covers a design review finding
  task automatic run_directed();
    string sets [6];
    int first [6];
    int count [6];
    int end_pos [6];
    sets = '{"r1_phase0", "r2_flat", "r3_passcap", "r4_saturate", "r15_range", "r16_overshoot"};
    foreach (sets[s]) begin
      load_set(sets[s], first[s], count[s]);
      for (int j = first[s]; j < first[s] + count[s]; j++) play_add(j);
      end_pos[s] = play_len;
    end
    open_sources();
    foreach (sets[s]) begin
      phase($sformatf("case set %s, %0d jobs", sets[s], count[s]));
      wait_results(end_pos[s]);
      $display("[%0d] case set %s done", core_cycle, sets[s]);
    end
    finish_run("after the directed sets");
  endtask

  // random back-pressure on every port
  task automatic run_random();
    int first;
    int count;
    load_set("random", first, count);
    for (int j = first; j < first + count; j++) play_add(j);
    gap_percent = 10 + random_range(0, 40);
    stall_percent = 10 + random_range(0, 50);
    ring_stall_percent = 10 + random_range(0, 50);
    fill_mode = RANDOM;
    job_mode = RANDOM;
    result_mode = RANDOM;
    ring_in_gaps = 1'b1;
    background_traffic = 1'b1;
    phase($sformatf("random: %0d%% source gaps, %0d%% result stalls, %0d%% ring stalls, traffic to other slaves",
                    gap_percent, stall_percent, ring_stall_percent));
    open_sources();
    for (int p = 0; p < play_len; p++) begin
      wait_results(p + 1);
      if (random_range(0, 3) == 0) begin
        @(negedge core_clk);
        result_mode = HOLD;
        wait_core(random_range(200, 1500));
        result_mode = RANDOM;
      end
    end
    background_traffic = 1'b0;
    finish_run("after the random run");
  endtask

  // core reset alone
  task automatic run_core_reset();
    int restart;
    int waited;
    int centre_offsets [2];
    centre_offsets = '{74, 77};
    load_reset_set();
    open_sources();

    phase("core reset while a result waits, the next job runs and a fill streams");
    play_reset_set(4);
    @(negedge core_clk);
    result_mode = HOLD;
    waited = 0;
    while (!(job_pos >= result_pos + 2 && fill_beat > 40) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000) $display("note: the fill did not start while the result waited");
    core_reset_pulse(CORE_RESET_CYCLES);
    result_mode = STEADY;
    finish_run("after a core reset in mid-traffic");

    phase("core reset in mid-fill, with the job offered ahead of its fill");
    play_reset_set(2);
    restart = result_pos;
    core_reset_pulse(CORE_RESET_CYCLES);
    while (!(fill_pos == restart && fill_beat >= 100)) @(negedge core_clk);
    core_reset_pulse(CORE_RESET_CYCLES);
    finish_run("after a core reset in mid-fill");

    phase("core reset with the fill ahead of the job");
    quiesce();
    play_reset_set(2);
    restart = play_len - 2;
    while (fill_pos <= restart) @(negedge core_clk);
    wait_core(20);
    core_reset_pulse(CORE_RESET_CYCLES);
    open_sources();
    finish_run("after a core reset with the fill ahead");

    // Reset inside the centre candidate of pass 1, whose rows 7 to 22 start the
    // prediction and original reads. List 0's first prediction takes 46 cycles
    // and every row two more, which puts these offsets in rows 14 and 15, one on
    // each beat of a row.
    foreach (centre_offsets[k]) begin
      phase($sformatf("core reset %0d cycles after an accepted job, inside the centre candidate of pass 1",
                      centre_offsets[k]));
      quiesce();
      play_add(short_job);
      restart = play_len - 1;
      while (fill_pos <= restart) @(negedge core_clk);
      open_sources();
      while (job_pos <= restart) @(negedge core_clk);
      while (core_cycle < job_accept_cycle[restart] + centre_offsets[k]) @(negedge core_clk);
      core_reset_pulse(CORE_RESET_CYCLES);
      finish_run("after a core reset inside the centre candidate");
    end

    phase("core resets at random points of a running job");
    for (int i = 0; i < 3; i++) begin
      play_reset_set(2);
      wait_core(random_range(50, 1200));
      core_reset_pulse(CORE_RESET_CYCLES);
    end
    finish_run("after core resets at random points");
  endtask

  // ring reset alone
  task automatic run_ring_reset();
    bit lost;
    logic [15:0] value;
    int accepted;
    load_reset_set();
    open_sources();
    play_reset_set(2);
    wait_results(1);

    phase("ring reset in mid-traffic, with words held during the reset and sent in its first cycle after");
    background_traffic = 1'b1;
    ring_stall_percent = 30;
    hold_jobs();
    wait_core(200);
    fork
      ring_reset_pulse(RING_RESET_CYCLES, 2.71);
      begin
        @(negedge ring_rst_n);
        #(RING_PERIOD * 2.5);
        background_traffic = 1'b0;
        ring_post(ring_command(1'b0, 6'd0, ADDR_SYNC, 16'h0000));
        ring_post(ring_command(1'b1, 6'd7, ADDR_LAMBDA, 16'h1234));
        ring_post({1'b1, 1'b0, 6'd0, ADDR_STATUS, 16'h5678});
        ring_post(ring_command(1'b0, 6'd0, ADDR_LAMBDA, 16'h0000));
        ring_post(ring_command(1'b0, 6'd0, ADDR_PASS_CAP, 16'h0000));
        ring_post(ring_command(1'b0, 6'd0, 8'h44, 16'h0000));
      end
    join
    wait_ring_idle();
    ring_stall_percent = 0;
    check_register(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA after a ring reset");
    check_register(ADDR_PASS_CAP, {14'd0, PASS_CAP_RESET}, "PASS_CAP after a ring reset");
    play_reset_set(2);
    open_sources();
    finish_run("after a ring reset in mid-traffic");

    phase("ring reset between jobs without a later write: the next job runs at the reset values");
    quiesce();
    play_add(other_job);
    open_sources();
    wait_results(play_len);
    hold_jobs();
    play_add(default_job);
    ring_reset_pulse(RING_RESET_CYCLES, 6.18);
    open_sources();
    wait_results(play_len);
    play_add(short_job);
    finish_run("after a ring reset between jobs");

    phase("ring reset with two words held in the slave behind a stalled ring_out_ready");
    quiesce();
    @(negedge ring_clk);
    ring_out_block = 1'b1;
    accepted = ring_words_accepted;
    for (int i = 0; i < 4; i++) ring_post(ring_command(1'b0, 6'(i), ADDR_LAMBDA, 16'h0000));
    wait_ring(12);
    if (flight_ids.size() > 2) begin
      report_error($sformatf("the slave took %0d words with ring_out_ready low, it holds at most two", flight_ids.size()));
    end
    ring_reset_pulse(RING_RESET_CYCLES, 1.41);
    @(negedge ring_clk);
    ring_out_block = 1'b0;
    wait_ring_idle();
    check_register(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA after a ring reset with words held");

    phase("ring resets in the ring cycles after a result, while the count goes to the ring");
    for (int offset = 0; offset < 4; offset++) begin
      quiesce();
      play_add(short_job);
      open_sources();
      wait_results(play_len);
      hold_jobs();
      wait_ring(offset);
      ring_reset_pulse(RING_RESET_CYCLES, 3.3 + offset);
      wait_ring(10);
      check_status($sformatf("after a ring reset %0d ring cycles after a result", offset));
    end
    open_sources();
    play_add(other_job);
    finish_run("after the ring resets");
  endtask

  // both resets together, from a random point of random traffic
  task automatic run_both_reset();
    load_reset_set();
    gap_percent = 20;
    stall_percent = 30;
    ring_stall_percent = 25;
    fill_mode = RANDOM;
    job_mode = RANDOM;
    result_mode = RANDOM;
    ring_in_gaps = 1'b1;
    background_traffic = 1'b1;
    open_sources();
    play_reset_set(2);
    for (int i = 0; i < 4; i++) begin
      phase($sformatf("both resets together at their minimum lengths, round %0d", i));
      play_reset_set(2);
      wait_core(random_range(30, 2500));
      if (i == 3) begin
        fork
          ring_reset_pulse(RING_RESET_CYCLES, 0.77);
          begin
            wait_core(random_range(2, 30));
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        join
      end else begin
        both_reset_pulse();
      end
    end
    background_traffic = 1'b0;
    play_reset_set(1);
    finish_run("after both resets");
    check_register(ADDR_SYNC, 16'h0000, "SYNC at the end");
  endtask

  // one settings write and its transfer to the core, with a reset of one domain at an offset
  localparam int CORE_SWEEP_STEP = 5;

  task automatic decoy_then_write(input int job, output int accepted);
    bit lost;
    if (ring_pass_cap != job_pass_cap(job)) ring_write(ADDR_PASS_CAP, {14'd0, job_pass_cap(job)}, lost);
    ring_write(ADDR_LAMBDA, job_lambda(job) ^ 16'h0150, lost);
    ring_sync_wait();
    accepted = ring_words_accepted + 1;
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, job_lambda(job)));
    wait_ring_accepted(accepted);
  endtask

  // time one transfer from a write until SYNC reads low, in ring cycles
  task automatic measure_transfer(output int ring_cycles);
    int accepted;
    longint start;
    accepted = ring_words_accepted + 1;
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, ring_lambda ^ 16'h0001));
    wait_ring_accepted(accepted);
    start = ring_cycle;
    ring_sync_wait();
    ring_cycles = int'(ring_cycle - start);
    $display("[%0d] a settings write reads back as synchronised after %0d ring cycles", core_cycle, ring_cycles);
  endtask

  task automatic run_transfer_reset();
    int accepted;
    int job;
    int ring_span;
    int core_span;
    load_reset_set();
    open_sources();
    play_add(short_job);
    wait_results(play_len);
    quiesce();
    measure_transfer(ring_span);

    // leave out the ring cycle of the SYNC read's own round trip
    ring_span--;
    core_span = int'(real'(ring_span) * RING_PERIOD / core_period);

    phase($sformatf("ring reset in each of %0d ring cycles from a settings write", ring_span + 1));
    for (int offset = 0; offset <= ring_span; offset++) begin
      quiesce();
      if (offset == 0 || offset == ring_span / 2) begin
        job = default_job;
        play_add(job);
        decoy_then_write(short_job, accepted);
      end else begin
        job = offset % 2 == 0 ? short_job : other_job;
        play_add(job);
        decoy_then_write(job == short_job ? other_job : short_job, accepted);
      end
      wait_ring(offset);
      ring_reset_pulse(RING_RESET_CYCLES, 2.9);
      open_sources();
      wait_results(play_len);
    end

    phase($sformatf("core reset every %0d core cycles over %0d core cycles from a settings write", CORE_SWEEP_STEP, core_span));
    for (int offset = 0; offset <= core_span; offset += CORE_SWEEP_STEP) begin
      quiesce();
      job = (offset / CORE_SWEEP_STEP) % 2 == 0 ? short_job : other_job;
      @(negedge core_clk);
      fill_limit = play_len;
      play_add(job);
      decoy_then_write(job, accepted);
      wait_core(offset);
      core_reset_pulse(CORE_RESET_CYCLES);
      open_sources();
      wait_results(play_len);
    end

    phase("second core reset across the snapshot that the core asks for after a core reset");
    for (int offset = 0; offset <= core_span; offset += 17) begin
      quiesce();
      play_add(short_job);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core(offset);
      core_reset_pulse(CORE_RESET_CYCLES);
      open_sources();
      wait_results(play_len);
    end

    phase("ring reset in each ring cycle of the snapshot that the core asks for after a core reset");
    for (int offset = 0; offset < ring_span; offset++) begin
      quiesce();
      play_add(offset % 2 == 0 ? short_job : other_job);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          wait_ring(offset);
          ring_reset_pulse(RING_RESET_CYCLES, 4.4);
        end
      join
      open_sources();
      wait_results(play_len);
    end
    finish_run("after the transfer sweeps");
  endtask

  // settings writes that meet a transfer or a core reset
  task automatic run_ring_writes();
    int accepted;
    bit lost;
    logic [15:0] value;
    load_reset_set();
    open_sources();
    play_add(other_job);
    wait_results(play_len);

    phase("back-to-back writes, with PASS_CAP bits 15:2 set, read back at once");
    quiesce();
    play_add(short_job);
    @(negedge ring_clk);
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, job_lambda(short_job) ^ 16'h0a00));
    ring_post(ring_command(1'b1, 6'd0, ADDR_PASS_CAP, {14'h3fff, job_pass_cap(short_job)}));
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, job_lambda(short_job)));
    ring_read(ADDR_SYNC, value, lost);
    if (!lost && !value[0]) report_error("SYNC bit 0 low right after a write");
    check_register(ADDR_LAMBDA, job_lambda(short_job), "LAMBDA after back-to-back writes");
    check_register(ADDR_PASS_CAP, {14'd0, job_pass_cap(short_job)}, "PASS_CAP after a write with bits 15:2 set");
    open_sources();
    wait_results(play_len);

    phase("three lambda writes within 50 ns, the first while a transfer runs");
    quiesce();
    play_add(other_job);
    @(negedge ring_clk);
    ring_post(ring_command(1'b1, 6'd0, ADDR_PASS_CAP, {14'd0, job_pass_cap(other_job)}));
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, 16'h7fff));
    accepted = ring_words_accepted + 2;
    wait_ring_accepted(accepted);
    wait_ring(2);
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, 16'h0003));
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, 16'hffff));
    ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, job_lambda(other_job)));
    wait_ring_idle();
    open_sources();
    wait_results(play_len);

    phase("a lambda write in each ring cycle of a long core reset");
    quiesce();
    play_add(short_job);
    @(posedge core_clk);
    #(core_period * 0.3);
    $display("[%0d] core reset asserted for 8 ring cycles", core_cycle);
    core_rst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, i == 7 ? job_lambda(short_job) : 16'(i * 1111)));
      if (i == 3) ring_post(ring_command(1'b1, 6'd0, ADDR_PASS_CAP, {14'd0, job_pass_cap(short_job)}));
    end
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    open_sources();
    wait_results(play_len);

    phase("core reset at its minimum length in each ring cycle of a write burst");
    for (int offset = 0; offset < 6; offset++) begin
      quiesce();
      play_add(offset % 2 == 0 ? other_job : short_job);
      @(negedge ring_clk);
      ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, 16'h0bad));
      ring_post(ring_command(1'b1, 6'd0, ADDR_PASS_CAP, {14'd0, job_pass_cap(play[play_len - 1])}));
      ring_post(ring_command(1'b1, 6'd0, ADDR_LAMBDA, job_lambda(play[play_len - 1])));
      wait_ring(offset);
      core_reset_pulse(CORE_RESET_CYCLES);
      open_sources();
      wait_results(play_len);
    end

    phase("writes to read-only and unused addresses change nothing");
    quiesce();
    play_add(short_job);
    ring_write(ADDR_STATUS, 16'hffff, lost);
    ring_write(ADDR_SYNC, 16'h0000, lost);
    ring_write(8'h04, 16'h1234, lost);
    ring_write(8'hff, 16'h4321, lost);
    check_register(ADDR_LAMBDA, ring_lambda, "LAMBDA after writes elsewhere");
    check_register(ADDR_PASS_CAP, {14'd0, ring_pass_cap}, "PASS_CAP after writes elsewhere");
    check_register(8'h04, 16'h0000, "unused address 0x04");
    check_register(8'hff, 16'h0000, "unused address 0xff");
    open_sources();
    play_add(other_job);
    finish_run("after the ring writes");
  endtask

  // offer each job and take each result in exactly one pixel clock cycle
  task automatic run_phase();
    load_reset_set();
    fill_mode = SINGLE;
    job_mode = SINGLE;
    result_mode = SINGLE;
    phase("job_valid and result_ready for exactly one 594 MHz cycle, one fill beat every other cycle");
    open_sources();
    play_reset_set(3);
    wait_results(2);
    phase("core reset of an odd length, which moves the pixel phase against the reset");
    core_reset_pulse(CORE_RESET_CYCLES + 1);
    play_reset_set(2);
    finish_run("after single-cycle transfers");
  endtask

  // Power-up: both resets are asserted before the first clock edge, the core's is released
  // after its minimum of 4 cycles and the ring's is held well past one block's fill, while
  // the block and its job are offered at once. Run it with +verilator+rand+reset+1: every
  // flop then starts at one, and the ring's settings request and snapshot (LAMBDA 0xFFFF)
  // read as a transfer until the ring's reset acts.
  task automatic run_powerup();
    longint release_cycle;

    // The SRAM wrappers' request flops start at one too, so their collision checks are
    // switched off until the core reset has cleared them.
    $assertoff(0, dut);
    if (start_state === '1) begin
      $display("power-up from all ones: the ring's settings request and snapshot start at one");
    end else if (start_state === '0) begin
      report_error("every flop started at zero, so the ring's settings request powers up low and the test shows nothing");
    end else begin
      $display("power-up from another start (probe %h)", start_state);
    end
    load_reset_set();
    play_add(default_job);

    // offer the job at once, as the ring will show these values once its reset ends
    confirmed_epoch = settings_epoch;
    fill_limit = MAX_PLAY;
    job_limit = MAX_PLAY;
    phase($sformatf("power-up: core reset for %0d cycles, ring reset for %0.0f ns, block and job %s offered at once",
                    CORE_RESET_CYCLES, POWERUP_RING_RESET_NS, job_name[default_job]));

    // release the core reset at its minimum length
    #(core_period * CORE_RESET_CYCLES - $realtime);
    core_rst_n = 1'b1;
    wait_core(4);
    $asserton(0, dut);
    bench_started = 1'b1;
    last_core_transfer = core_cycle;

    // hold the ring reset past the fill
    #(POWERUP_RING_RESET_NS - $realtime);
    if (fill_pos < 1) begin
      report_error($sformatf("the fill had reached only beat %0d when ring_rst_n was released, so job_ready was never put to the test",
                             fill_beat));
    end
    ring_rst_n = 1'b1;
    release_cycle = core_cycle;
    $display("[%0d] ring reset released at %0.3f ns, block filled, %0d jobs accepted", core_cycle, $realtime, job_pos);
    wait_results(1);
    $display("[%0d] the job was accepted %0d core cycles (%0.1f ns) after the ring reset was released",
             core_cycle, job_accept_cycle[0] - release_cycle, real'(job_accept_cycle[0] - release_cycle) * core_period);
    finish_run("after power-up");
    check_register(ADDR_LAMBDA, LAMBDA_RESET, "LAMBDA after power-up");
    check_register(ADDR_PASS_CAP, {14'd0, PASS_CAP_RESET}, "PASS_CAP after power-up");
    check_register(ADDR_SYNC, 16'h0000, "SYNC after power-up");
  endtask

  // cycle trace on +trace
  // Print a TRACE line for each completed transfer, since the bench writes no
  // files. Cycles count in the port's own clock from the first edge that
  // samples its reset released (cycle 0), and later resets do not restart them.
  bit trace_on;
  longint trace_core_cycle = -1;
  longint trace_ring_cycle = -1;
  logic trace_transfer_edge = 1'b0;

  initial trace_on = $test$plusargs("trace");

  always @(posedge core_clk) begin
    if (trace_on && (trace_core_cycle >= 0 || core_rst_n === 1'b1)) begin
      trace_core_cycle++;
      if (trace_transfer_edge && fill_tvalid && fill_tready) begin
        $display("TRACE core %0d fill %0d %0d %h", trace_core_cycle, fill_tuser, fill_tlast, fill_tdata);
      end
      if (trace_transfer_edge && job_valid && job_ready) begin
        $display("TRACE core %0d job %h", trace_core_cycle, job_data);
      end
      if (trace_transfer_edge && result_valid && result_ready) begin
        $display("TRACE core %0d result %h", trace_core_cycle, result_data);
      end
    end
    trace_transfer_edge = pixel_phase;
  end

  always @(posedge ring_clk) begin
    if (trace_on && (trace_ring_cycle >= 0 || ring_rst_n === 1'b1)) begin
      trace_ring_cycle++;
      if (ring_in_valid && ring_in_ready) $display("TRACE ring %0d ring_in %h", trace_ring_cycle, ring_in_data);
      if (ring_out_valid && ring_out_ready) $display("TRACE ring %0d ring_out %h", trace_ring_cycle, ring_out_data);
    end
  end

  // main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9e3779b9 ^ 32'(seed);
    error_count = 0;
    core_cycle = 0;
    ring_cycle = 0;
    case_jobs = 0;
    play_len = 0;

    // neighbour defaults
    pixel_phase = test_name == "phase" ? 1'b1 : 1'b0;
    fill_pos = 0;
    fill_beat = 0;
    job_pos = 0;
    result_pos = 0;
    fill_limit = 0;
    job_limit = 0;
    fill_mode = STEADY;
    job_mode = STEADY;
    result_mode = STEADY;
    gap_percent = 0;
    stall_percent = 0;
    source_generation = 0;
    results_since_reset = 0;
    result_rise_pos = -1;
    last_take_pos = -1;
    last_take_cycle = 0;
    result_waiting = 1'b0;
    result_held = '0;
    foreach (cap_latency[c]) begin
      cap_latency[c] = -1;
      cap_latency_pos[c] = -1;
    end
    last_core_transfer = 0;
    settings_request_valid = 1'b0;
    settings_request_pos = -1;
    settings_request_generation = -1;
    core_reset_phase = 0;
    core_reset_count = 0;
    core_outputs_reset = 1'b0;
    core_restarts = 0;
    ring_held_since_core_reset = 1'b0;
    early_ready_reported = 1'b0;
    stability_armed = 1'b0;
    stability_last_transfer = 1'b0;
    stability_last = '0;

    // ring defaults
    ring_next_id = 0;
    ring_in_gaps = 1'b0;
    ring_stall_percent = 0;
    ring_out_block = 1'b0;
    ring_out_waiting = 1'b0;
    ring_out_held = '0;
    ring_words_accepted = 0;
    ring_words_returned = 0;
    ring_words_dropped = 0;
    ring_reset_phase = 0;
    ring_reset_count = 0;
    ring_outputs_reset = 1'b0;
    ring_lambda = LAMBDA_RESET;
    ring_pass_cap = PASS_CAP_RESET;
    settings_epoch = 1;
    confirmed_epoch = 0;
    background_traffic = 1'b0;

    // port defaults
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tlast = 1'b0;
    fill_tuser = '0;
    job_valid = 1'b0;
    job_data = '0;
    result_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, SAMPLES_PER_CYCLE %0d",
             test_name, seed, core_period, RING_PERIOD, SAMPLES_PER_CYCLE);

    // release both resets from time zero, except at power-up, whose test releases them
    if (test_name != "powerup") begin
      #(RING_PERIOD * 6);
      ring_rst_n = 1'b1;
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
      wait_core(4);
      bench_started = 1'b1;
      last_core_transfer = core_cycle;
    end

    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "random": run_random();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_reset": run_both_reset();
      "transfer_reset": run_transfer_reset();
      "ring_writes": run_ring_writes();
      "phase": run_phase();
      "powerup": run_powerup();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d jobs checked, %0d core restarts, %0d ring words checked, %0d cleared by ring resets, %0d core cycles",
             test_name, result_pos, core_restarts, ring_words_returned, ring_words_dropped, core_cycle);
    finish_bench();
  end

endmodule
