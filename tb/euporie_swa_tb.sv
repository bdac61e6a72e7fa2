// Euporie-SWA top-level testbench

module euporie_swa_tb;
  import swa_model_pkg::*;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_clk = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic in_valid = 1'b0;
  wire in_ready;
  logic [127:0] in_data = '0;
  logic [31:0] in_coord = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [127:0] out_data;
  wire [7:0] out_index;
  logic csr_req = 1'b0;
  wire csr_ack;
  logic csr_we = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  // The one-lane bench sets LANES through a define, because the main bench
  // must build the top at its default size.
`ifdef EUPORIE_SWA_LANES
  euporie_swa #(
    .LANES (`EUPORIE_SWA_LANES)
  ) dut (
`else
  euporie_swa dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_coord  (in_coord),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_index (out_index),
    .csr_req   (csr_req),
    .csr_ack   (csr_ack),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrAxis = 12'h004;
  localparam logic [11:0] AddrSize = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrCount = 12'h010;
  localparam logic [11:0] AddrScale = 12'h020;
  localparam logic [15:0] DefaultScale = 16'h5C55;

  // Limits taken from the specification
  localparam real CoreResetNs = 80.0;
  localparam real ControlResetNs = 40.0;
  localparam int RegionLimit = 76000;
  localparam int GroupWork = 32768;

  // Bench limits. The resets act through two-stage synchronizers, far inside
  // 40 ns, and a region is released a few query heads before its last group
  // starts to leave, far inside 1000 cycles.
  localparam real ResetActsNs = 40.0;
  localparam int ReadyAfterReset = 64;
  localparam int ReleaseSlack = 1000;
  localparam int AckEdgesBeforeBlock = 3;
  localparam int CsrTimeout = 400;
  localparam int MaxJobs = 320;

  localparam int CoordRandom = 0;
  localparam int CoordFew = 1;
  localparam int CoordEqual = 2;
  localparam int CoordReverse = 3;
  localparam int CoordLine = 4;

  localparam int SinkAlways = 0;
  localparam int SinkRandom = 1;
  localparam int SinkQuarter = 2;
  localparam int SinkScripted = 3;
  localparam int SinkStopped = 4;

  localparam int JobQueued = 0;
  localparam int JobStarted = 1;
  localparam int JobLoaded = 2;
  localparam int JobFinished = 3;
  localparam int JobAbandoned = 4;

  typedef struct {
    int job;
    int row;
    int head;
    logic [7:0] index;
    slice_t data;
  } beat_t;

  // Run selection and clocks
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.7407;
  longint cycle = 0;
  longint watchdog_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The control clock is offset so that its edges never meet those of clk.
  initial begin
    #1.303;
    forever begin
      #2.5;
      ctl_clk = ~ctl_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reporting
  int error_count = 0;

  function automatic void note(string text);
    $display("[%11.2f ns] %s", $realtime, text);
  endfunction

  function automatic void error(string text);
    error_count++;
    $display("[%11.2f ns] ERROR: %s", $realtime, text);
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (model_errors != 0)
      error($sformatf("the model left its number ranges %0d times", model_errors));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  always @(posedge clk) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Random numbers
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_slice();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Bench state
  bit checks_on = 1'b0;
  int lanes = 0;

  swa_region job_model [MaxJobs];
  int job_valid_percent [MaxJobs];
  int job_state [MaxJobs];
  int job_beats [MaxJobs];
  longint job_start [MaxJobs];
  longint job_last_beat [MaxJobs];
  longint job_end [MaxJobs];
  longint job_last_group_out [MaxJobs];
  longint job_group_done [MaxJobs][4];
  int jobs_queued = 0;

  beat_t expected [$];

  // Register shadow, as software sees it
  logic shadow_axis = 1'b0;
  int shadow_size = 256;
  logic [15:0] shadow_scale [Heads];
  logic shadow_size_error = 1'b0;
  logic shadow_config_late = 1'b0;
  bit config_late_unknown = 1'b0;
  int started_count = 0;
  int finished_count = 0;
  real count_change_time = -1000.0;

  // Source
  int source_job = 0;
  bit source_busy = 1'b0;
  bit presenting = 1'b0;
  int source_voxel = 0;
  int source_beat = 0;
  bit ready_low_due = 1'b0;
  bit source_hold = 1'b0;
  bit starts_meet_writes = 1'b0;
  int started_in_write = -1;

  // Source pattern. Pattern 0 keeps a presented beat until it is taken. The
  // others withdraw a beat that is not taken: 1 offers in even cycles only, 2
  // in odd cycles only, and 3 only in the cycle after it saw in_ready high, with
  // one bubble where a region's last beat falls due.
  int source_pattern = 0;
  bit source_saw_ready = 1'b0;
  bit source_bubble_done = 1'b0;

  // Sink
  int sink_mode = SinkAlways;
  int sink_percent = 100;
  int sink_budget = 0;
  int sink_stall = 0;
  bit stall_pending = 1'b0;
  logic [127:0] held_data = '0;
  logic [7:0] held_index = '0;
  bit idle_valid_reported = 1'b0;
  bit check_release = 1'b0;

  // Core reset tracking
  bit core_reset_active = 1'b1;
  bit core_release_done = 1'b0;
  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  longint core_release_cycle = 0;
  bit ready_late_reported = 1'b0;

  // Control port tracking
  bit csr_busy = 1'b0;
  bit csr_write_busy = 1'b0;
  bit request_at_edge = 1'b0;
  bit ack_seen = 1'b0;
  int core_low_edges = 0;
  int control_low_edges = 0;
  int request_started = 0;
  int request_finished = 0;
  real request_time = 0.0;
  real csr_ack_time = 0.0;

  function automatic void clear_state();
    for (int h = 0; h < Heads; h++)
      shadow_scale[h] = DefaultScale;
    for (int j = 0; j < MaxJobs; j++) begin
      job_model[j] = null;
      job_valid_percent[j] = 100;
      job_state[j] = JobQueued;
      job_beats[j] = 0;
      job_start[j] = 0;
      job_last_beat[j] = 0;
      job_end[j] = 0;
      job_last_group_out[j] = 0;
      for (int g = 0; g < 4; g++)
        job_group_done[j][g] = 0;
    end
  endfunction

  // Region data, drawn from a generator of its own
  class region_maker;
    int unsigned state;

    function new(int seed);
      state = 32'h6A09E667 ^ (32'(seed) * 32'h9E3779B9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    function logic [15:0] scale();
      case (below(8))
        0: return 16'h0000;
        1: return 16'hFFFF;
        2: return 16'h0001;
        3: return 16'h8000;
        4: return 16'(word() >> 20);
        5: return 16'(word());
        default: return 16'h5C55;
      endcase
    endfunction

    function swa_region region(int voxels, int coord_mode);
      swa_region made;
      int shift [Heads];
      logic [15:0] common;
      made = new(voxels);
      common = 16'(word());
      for (int h = 0; h < Heads; h++)
        shift[h] = (below(4) == 0) ? 0 : 1 + 2 * below(4);

      for (int i = 0; i < voxels; i++) begin
        logic [7:0] x;
        logic [7:0] y;
        x = 8'(word());
        y = 8'(word());
        case (coord_mode)
          CoordFew: begin
            x = 8'(below(4));
            y = 8'(below(4));
          end
          CoordEqual: begin
            x = common[7:0];
            y = common[15:8];
          end
          CoordReverse: x = 8'(255 - i);
          CoordLine: x = 8'(below(4));
          default: ;
        endcase
        made.coord[i] = {16'(word()), y, x};

        // Q and K of a head share a range, which sets how sharp its weights are.
        for (int b = 0; b < 2 * Heads; b++) begin
          int head_shift;
          head_shift = (below(8) == 0) ? below(8) : shift[b % Heads];
          for (int c = 0; c < Channels; c++) begin
            logic signed [7:0] value;
            value = 8'(word());
            made.beat[i][b][8 * c +: 8] = value >>> head_shift;
          end
        end

        // Some V slices sit at one end of the range, to reach saturation.
        for (int h = 0; h < Heads; h++) begin
          int kind;
          kind = below(16);
          for (int c = 0; c < Channels; c++)
            made.beat[i][2 * Heads + h][8 * c +: 8] = (kind == 0) ? 8'h80 : (kind == 1) ? 8'h7F : 8'(word());
        end
      end
      return made;
    endfunction

    function swa_region copy(swa_region original);
      swa_region made;
      made = new(original.size);
      for (int i = 0; i < original.size; i++) begin
        made.coord[i] = original.coord[i];
        for (int b = 0; b < BeatsPerVoxel; b++)
          made.beat[i][b] = original.beat[i][b];
      end
      return made;
    endfunction
  endclass

  region_maker maker;

  function automatic logic [15:0] pick_scale();
    return maker.scale();
  endfunction

  function automatic swa_region make_region(int voxels, int coord_mode);
    return maker.region(voxels, coord_mode);
  endfunction

  function automatic int queue_job(swa_region region, int valid_percent);
    int job;
    job = jobs_queued;
    if (job >= MaxJobs) begin
      error("bench: too many regions queued");
      return job;
    end
    job_model[job] = region;
    job_valid_percent[job] = valid_percent;
    job_state[job] = JobQueued;
    jobs_queued++;
    return job;
  endfunction

  // Region start: copy the configuration and push the expected rows
  function automatic void start_region(int job);
    swa_region region;
    region = job_model[job];
    if (csr_write_busy && !starts_meet_writes)
      error($sformatf("region %0d started while a register write was in flight", job));
    if (csr_write_busy)
      started_in_write = job;
    if (shadow_size != region.size)
      error($sformatf("bench: region %0d of %0d voxels started with REGION_SIZE %0d", job, region.size, shadow_size));
    region.axis = shadow_axis;
    for (int h = 0; h < Heads; h++)
      region.scale[h] = shadow_scale[h];
    region.compute();
    for (int row = 0; row < region.size; row++)
      for (int h = 0; h < Heads; h++)
        expected.push_back('{job: job, row: row, head: h, index: 8'(region.row_index(row)), data: region.row_slice(row, h)});
    job_state[job] = JobStarted;
    job_start[job] = cycle + 1;
    started_count++;
    count_change_time = $realtime;
    note($sformatf("region %0d started: %0d voxels, axis %0d", job, region.size, region.axis));
  endfunction

  function automatic void accept_beat();
    if (source_voxel == 0 && source_beat == 0)
      start_region(source_job);
    job_beats[source_job]++;
    source_beat++;
    if (source_beat == BeatsPerVoxel) begin
      source_beat = 0;
      source_voxel++;
    end
    if (source_voxel == job_model[source_job].size) begin
      if (job_state[source_job] == JobStarted)
        job_state[source_job] = JobLoaded;
      job_last_beat[source_job] = cycle + 1;
      ready_low_due = 1'b1;
      source_busy = 1'b0;
      source_job++;
    end
  endfunction

  // Source
  function automatic void drive_source();
    bit last_due;
    if (!source_busy && source_job < jobs_queued && (!csr_write_busy || starts_meet_writes) && !source_hold
        && rst_n && checks_on) begin
      source_busy = 1'b1;
      source_voxel = 0;
      source_beat = 0;
      source_bubble_done = 1'b0;
    end
    last_due = 1'b0;
    if (source_busy)
      last_due = source_voxel == job_model[source_job].size - 1 && source_beat == BeatsPerVoxel - 1;
    case (source_pattern)
      0: begin
        if (!presenting && source_busy)
          presenting = random_percent(job_valid_percent[source_job]);
      end
      1: presenting = source_busy && cycle % 2 == 0;
      2: presenting = source_busy && cycle % 2 == 1;
      default: begin
        presenting = source_busy && source_saw_ready && (!last_due || source_bubble_done);
        if (source_busy && source_saw_ready && last_due)
          source_bubble_done = 1'b1;
      end
    endcase
    source_saw_ready = in_ready === 1'b1;

    in_valid = presenting;
    if (presenting) begin
      in_data = job_model[source_job].beat[source_voxel][source_beat];
      in_coord = (source_beat == 0) ? job_model[source_job].coord[source_voxel] : random_word();
    end else begin
      in_data = random_slice();
      in_coord = random_word();
    end

    if (presenting && in_ready === 1'b1) begin
      accept_beat();
      presenting = 1'b0;
    end
  endfunction

  // Output beat against the model
  function automatic void take_beat();
    beat_t want;
    swa_region region;
    int group;
    int last_group;
    want = expected.pop_front();
    region = job_model[want.job];
    if (out_index !== want.index || out_data !== want.data) begin
      error($sformatf("region %0d row %0d head %0d: out_index %0d data %h, expected index %0d data %h",
                      want.job, want.row, want.head, out_index, out_data, want.index, want.data));
    end

    group = want.row / GroupSize;
    last_group = region.group_count() - 1;
    if (group == last_group && want.row == GroupSize * group && want.head == 0) begin
      job_last_group_out[want.job] = cycle + 1;
      if (check_release && want.job + 1 < jobs_queued && job_state[want.job + 1] != JobQueued
          && job_start[want.job + 1] + ReleaseSlack < cycle + 1)
        error($sformatf("region %0d started %0d cycles before the last group of region %0d began to leave",
                        want.job + 1, cycle + 1 - job_start[want.job + 1], want.job));
    end
    if (want.head == Heads - 1 && (want.row == region.size - 1 || want.row % GroupSize == GroupSize - 1))
      job_group_done[want.job][group] = cycle + 1;
    if (want.head == Heads - 1 && want.row == region.size - 1) begin
      job_state[want.job] = JobFinished;
      job_end[want.job] = cycle + 1;
      finished_count++;
      count_change_time = $realtime;
      note($sformatf("region %0d finished: %0d rows, %0d cycles from its first beat", want.job, region.size,
                     job_end[want.job] - job_start[want.job]));
    end
  endfunction

  function automatic void drive_sink();
    if (stall_pending && !core_reset_active) begin
      if (out_valid !== 1'b1)
        error("out_valid fell without a transfer");
      else if (out_data !== held_data || out_index !== held_index)
        error("out_data or out_index changed while out_valid waited for out_ready");
    end

    case (sink_mode)
      SinkRandom: begin
        if (sink_stall > 0) begin
          sink_stall--;
          out_ready = 1'b0;
        end else if (random_below(3000) == 0) begin
          sink_stall = 200 + random_below(4000);
          out_ready = 1'b0;
        end else begin
          out_ready = random_percent(sink_percent);
        end
      end
      SinkQuarter: out_ready = (cycle % 4 == 0);
      SinkScripted: begin
        if (sink_budget > 0) begin
          out_ready = 1'b1;
        end else if (sink_stall > 0) begin
          sink_stall--;
          out_ready = 1'b0;
        end else begin
          out_ready = 1'b1;
        end
      end
      SinkStopped: out_ready = 1'b0;
      default: out_ready = 1'b1;
    endcase

    if (checks_on && out_valid === 1'b1 && expected.size() == 0) begin
      if (!idle_valid_reported)
        error("out_valid is high with no row expected");
      idle_valid_reported = 1'b1;
    end
    if (out_valid === 1'b1 && out_ready && expected.size() > 0) begin
      take_beat();
      if (sink_mode == SinkScripted && sink_budget > 0)
        sink_budget--;
    end
    stall_pending = checks_on && out_valid === 1'b1 && !out_ready;
    held_data = out_data;
    held_index = out_index;
  endfunction

  // Core reset: drop the region in flight and return the registers to reset values
  function automatic void core_released();
    while (expected.size() > 0) begin
      beat_t dropped;
      dropped = expected.pop_front();
      job_state[dropped.job] = JobAbandoned;
    end
    for (int j = 0; j < jobs_queued; j++)
      if (job_state[j] == JobStarted || job_state[j] == JobLoaded)
        job_state[j] = JobAbandoned;
    if (source_busy && job_beats[source_job] > 0) begin
      job_state[source_job] = JobAbandoned;
      source_job++;
    end
    source_busy = 1'b0;
    presenting = 1'b0;
    ready_low_due = 1'b0;
    stall_pending = 1'b0;
    shadow_axis = 1'b0;
    shadow_size = 256;
    shadow_size_error = 1'b0;
    shadow_config_late = 1'b0;
    config_late_unknown = 1'b0;
    for (int h = 0; h < Heads; h++)
      shadow_scale[h] = DefaultScale;
    started_count = 0;
    finished_count = 0;
  endfunction

  function automatic void watch_core_reset();
    if (!rst_n) begin
      core_release_done = 1'b0;
      if (!core_reset_active) begin
        core_reset_active = 1'b1;
        ready_late_reported = 1'b0;
      end
      if (checks_on && $realtime - core_fall_time >= ResetActsNs) begin
        if (in_ready !== 1'b0)
          error("in_ready is high while the core is in reset");
        if (out_valid !== 1'b0)
          error("out_valid is high while the core is in reset");
      end
    end else if (core_reset_active) begin
      if (!core_release_done) begin
        core_release_done = 1'b1;
        core_release_cycle = cycle;
        core_released();
      end
      if (checks_on && out_valid !== 1'b0)
        error("out_valid is high before in_ready rose after a core reset");
      if (in_ready === 1'b1) begin
        core_reset_active = 1'b0;
      end else if (checks_on && cycle - core_release_cycle > ReadyAfterReset && !ready_late_reported) begin
        ready_late_reported = 1'b1;
        error($sformatf("in_ready did not rise within %0d cycles of the end of a core reset", ReadyAfterReset));
      end
    end
  endfunction

  // Stream side, every clk cycle
  always @(negedge clk) begin
    watch_core_reset();
    if (checks_on && ($isunknown(in_ready) || $isunknown(out_valid)))
      error("in_ready or out_valid is unknown");
    if (ready_low_due) begin
      ready_low_due = 1'b0;
      if (checks_on && in_ready === 1'b1 && rst_n)
        error("in_ready is high in the cycle after a region's last beat");
    end
    drive_source();
    drive_sink();
  end

  // Control side, every ctl_clk cycle
  always @(posedge ctl_clk) begin
    request_at_edge = csr_req;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    control_low_edges = ctl_rst_n ? 0 : control_low_edges + 1;
  end

  always @(negedge ctl_clk) begin
    if (checks_on) begin
      if ($isunknown(csr_ack))
        error("csr_ack is unknown");
      if (csr_ack === 1'b1 && !ack_seen) begin
        if (!request_at_edge && control_low_edges == 0)
          error("csr_ack rose with no request");
        if (core_low_edges > AckEdgesBeforeBlock)
          error("csr_ack rose while the core was in reset");
      end
      if (csr_ack !== 1'b1 && ack_seen && request_at_edge && rst_n && ctl_rst_n && !core_reset_active)
        error("csr_ack fell while csr_req was high");
      if (csr_ack === 1'b1 && control_low_edges > AckEdgesBeforeBlock)
        error("csr_ack is high during a control reset");
    end
    ack_seen = (csr_ack === 1'b1);
  end

  // Register effects as software expects them
  function automatic bit scale_address(logic [11:0] address);
    return address >= AddrScale && address < AddrScale + 4 * Heads && address[1:0] == 2'b00;
  endfunction

  // A write that met a region start or finish may or may not set CONFIG_LATE.
  function automatic void judge_config_write();
    bit moved;
    moved = request_started != started_count || request_finished != finished_count
            || count_change_time > request_time - period_ns;
    if (moved) begin
      config_late_unknown = !shadow_config_late;
    end else if (started_count != finished_count) begin
      shadow_config_late = 1'b1;
      config_late_unknown = 1'b0;
    end
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    if (address == AddrAxis) begin
      shadow_axis = data[0];
      judge_config_write();
    end else if (address == AddrSize) begin
      if (data == 0 || data > 256) begin
        shadow_size_error = 1'b1;
      end else begin
        shadow_size = int'(data);
        judge_config_write();
      end
    end else if (address == AddrStatus) begin
      if (data[0])
        shadow_size_error = 1'b0;
      if (data[2]) begin
        shadow_config_late = 1'b0;
        config_late_unknown = 1'b0;
      end
    end else if (scale_address(address)) begin
      shadow_scale[(address - AddrScale) >> 2] = data[15:0];
      judge_config_write();
    end
  endfunction

  // A write that a control reset cut off may still have landed
  function automatic void lose_write(logic [11:0] address, logic [31:0] data);
    if (address == AddrAxis || scale_address(address) || (address == AddrSize && data != 0 && data <= 256)) begin
      config_late_unknown = !shadow_config_late;
    end else if (address == AddrStatus && data[2] && shadow_config_late) begin
      shadow_config_late = 1'b0;
      config_late_unknown = 1'b1;
    end
  endfunction

  function automatic bit count_within(int value, int low, int high);
    return 16'(value - low) <= 16'(high - low);
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] data);
    logic [31:0] want;
    bit moved;
    moved = request_started != started_count || request_finished != finished_count;
    if (address == AddrId) begin
      if (data[31:8] != 24'h535741 || !(data[7:0] inside {8'd1, 8'd2}))
        error($sformatf("ID reads %h", data));
      return;
    end
    if (address == AddrCount) begin
      if (!count_within(int'(data[15:0]), request_started, started_count)
          || !count_within(int'(data[31:16]), request_finished, finished_count))
        error($sformatf("REGION_COUNT reads %h, expected started %0d..%0d and finished %0d..%0d", data,
                        request_started, started_count, request_finished, finished_count));
      return;
    end
    if (address == AddrStatus) begin
      want = {29'b0, shadow_config_late, started_count != finished_count, shadow_size_error};
      if (config_late_unknown)
        want[2] = data[2];
      if (moved ? (data[31:3] != 0 || data[2] != want[2] || data[0] != want[0]) : data != want)
        error($sformatf("STATUS reads %h, expected %h", data, want));

      // the flag cannot change between accesses, so take its value
      shadow_config_late = data[2];
      config_late_unknown = 1'b0;
      return;
    end
    if (address == AddrAxis)
      want = {31'b0, shadow_axis};
    else if (address == AddrSize)
      want = 32'(shadow_size);
    else if (scale_address(address))
      want = {16'b0, shadow_scale[(address - AddrScale) >> 2]};
    else
      want = 32'h0;
    if (data != want)
      error($sformatf("register %h reads %h, expected %h", address, data, want));
  endfunction

  // Four-phase access; a control reset makes software drop it
  logic agent_write = 1'b0;
  logic [11:0] agent_address = '0;
  logic [31:0] agent_data = '0;
  logic [31:0] agent_read_data = '0;
  bit agent_acked = 1'b0;
  int agent_requested = 0;
  int agent_done = 0;

  // One process performs every access, so that callers stay small.
  initial forever begin
    int waited;
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit acked;
    wait (agent_requested != agent_done);
    write = agent_write;
    address = agent_address;
    data = agent_data;
    acked = 1'b0;
    read_data = '0;
    @(negedge ctl_clk);
    while (!ctl_rst_n)
      @(negedge ctl_clk);
    csr_busy = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    csr_write_busy = write;
    request_started = started_count;
    request_finished = finished_count;
    request_time = $realtime;

    waited = 0;
    forever begin
      @(negedge ctl_clk);
      if (!ctl_rst_n)
        break;
      if (csr_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
      if (rst_n && !core_reset_active)
        waited++;
      if (waited > CsrTimeout) begin
        error($sformatf("no csr_ack for the %s of register %h", write ? "write" : "read", address));
        break;
      end
    end

    if (acked) begin
      csr_ack_time = $realtime;
      read_data = csr_rdata;
      if (write)
        apply_write(address, data);
    end
    if (write && !acked)
      lose_write(address, data);
    csr_req = 1'b0;

    waited = 0;
    while (acked && csr_ack === 1'b1 && ctl_rst_n) begin
      @(negedge ctl_clk);
      waited++;
      if (waited > CsrTimeout) begin
        error("csr_ack stayed high after csr_req fell");
        break;
      end
    end
    if (acked) begin
      csr_we = random_word() % 2 == 0;
      csr_addr = 12'(random_word());
      csr_wdata = random_word();
    end
    csr_write_busy = 1'b0;
    csr_busy = 1'b0;
    agent_read_data = read_data;
    agent_acked = acked;
    agent_done++;
  end

  task automatic csr_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked);
    if (agent_requested != agent_done)
      error("bench: two register accesses at once");
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_requested++;
    wait (agent_done == agent_requested);
    read_data = agent_read_data;
    acked = agent_acked;
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    csr_transfer(1'b1, address, data, ignored, acked);
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    bit acked;
    csr_transfer(1'b0, address, '0, data, acked);
  endtask

  task automatic csr_check(logic [11:0] address);
    logic [31:0] data;
    bit acked;
    csr_transfer(1'b0, address, '0, data, acked);
    if (acked)
      check_read(address, data);
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    csr_read(AddrId, data);
    check_read(AddrId, data);
    lanes = int'(data[7:0]);
    if (lanes < 1 || lanes > 2)
      lanes = 1;
    note($sformatf("ID %h, %0d lanes", data, lanes));
  endtask

  task automatic configure(int size, logic axis, bit new_scales);
    csr_write(AddrSize, size);
    csr_write(AddrAxis, {31'b0, axis});
    if (new_scales)
      for (int h = 0; h < Heads; h++)
        csr_write(AddrScale + 12'(4 * h), {16'(random_word()), pick_scale()});
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic longint region_budget(int voxels);
    int groups;
    groups = (voxels + GroupSize - 1) / GroupSize;
    return longint'(groups) * GroupWork * 2 + 24 * voxels * 4 + 20000;
  endfunction

  task automatic wait_started(int job);
    longint limit;
    limit = cycle + region_budget(256) * 2;
    while (job_state[job] == JobQueued && cycle < limit)
      @(negedge clk);
    if (job_state[job] == JobQueued)
      error($sformatf("region %0d never started", job));
  endtask

  task automatic wait_finished(int job);
    longint limit;
    wait_started(job);
    limit = cycle + region_budget(job_model[job].size) + (sink_mode == SinkAlways ? 0 : 40000);
    while ((job_state[job] == JobStarted || job_state[job] == JobLoaded) && cycle < limit)
      @(negedge clk);
    if (job_state[job] != JobFinished)
      error($sformatf("region %0d did not finish: %0d output beats still expected", job, expected.size()));
  endtask

  task automatic wait_core_ready();
    longint limit;
    limit = cycle + 2000;
    while ((core_reset_active || !rst_n) && cycle < limit)
      @(negedge clk);
  endtask

  task automatic finish_idle();
    wait_cycles(300);
    if (expected.size() != 0)
      error($sformatf("%0d output beats never left", expected.size()));
    if (out_valid === 1'b1)
      error("out_valid is high at the end of the test");
  endtask

  // Resets
  task automatic core_reset_pulse(real low_ns);
    core_fall_time = $realtime;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic control_reset_pulse(real low_ns);
    ctl_rst_n = 1'b0;
    #(low_ns);
    ctl_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real control_ns, real core_ns);
    fork
      control_reset_pulse(control_ns);
      core_reset_pulse(core_ns);
    join
  endtask

  // Both resets are low from time zero, each for its minimum length.
  task automatic power_on_release();
    #(ControlResetNs - $realtime);
    ctl_rst_n = 1'b1;
    #(CoreResetNs - ControlResetNs);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    checks_on = 1'b1;
    note($sformatf("test %s, seed %0d: resets released", test_name, seed));
  endtask

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // Sustained workload: two full regions back to back
  task automatic run_workload();
    int first;
    int second;
    longint region_cycles;
    longint spans;
    longint group_cycles;
    check_release = 1'b1;
    first = queue_job(make_region(256, CoordRandom), 100);
    power_on_release();
    read_lanes();
    wait_started(first);
    configure(256, 1'b1, 1'b1);
    second = queue_job(make_region(256, CoordRandom), 100);
    wait_finished(first);
    wait_finished(second);
    csr_check(AddrCount);
    csr_check(AddrStatus);

    // mean of the three group intervals inside each region
    region_cycles = job_end[first] - job_start[first];
    if (job_end[second] - job_start[second] > region_cycles)
      region_cycles = job_end[second] - job_start[second];
    spans = job_group_done[first][3] - job_group_done[first][0] + job_group_done[second][3] - job_group_done[second][0];
    group_cycles = (spans + 5) / 6;
    figure("region_cycles", region_cycles);
    figure("group_cycles", group_cycles);
    figure("lanes", lanes);
    if (lanes == 2 && region_cycles > RegionLimit)
      error($sformatf("a region took %0d cycles, over %0d", region_cycles, RegionLimit));
    if (group_cycles > GroupWork / lanes)
      error($sformatf("groups completed every %0d cycles, over %0d", group_cycles, GroupWork / lanes));
    finish_idle();
  endtask

  // Short regions back to back
  task automatic run_regions();
    int sizes [6] = '{64, 1, 63, 65, 200, 256};
    int jobs [6];
    check_release = 1'b1;
    power_on_release();
    read_lanes();
    configure(sizes[0], 1'b0, 1'b1);
    jobs[0] = queue_job(make_region(sizes[0], CoordReverse), 100);
    for (int k = 1; k < 6; k++) begin
      wait_started(jobs[k - 1]);
      configure(sizes[k], 1'(k / 2), k % 2 == 0);
      jobs[k] = queue_job(make_region(sizes[k], k == 3 ? CoordFew : CoordRandom), 100);
    end
    for (int k = 0; k < 6; k++)
      wait_finished(jobs[k]);
    csr_check(AddrCount);
    finish_idle();
  endtask

  // Equal keys and both axis settings
  task automatic run_keys();
    swa_region line_region;
    swa_region copy;
    int jobs [5];
    check_release = 1'b1;
    power_on_release();
    read_lanes();
    configure(66, 1'b0, 1'b1);
    jobs[0] = queue_job(make_region(66, CoordEqual), 100);
    wait_started(jobs[0]);
    configure(40, 1'b1, 1'b0);
    jobs[1] = queue_job(make_region(40, CoordFew), 100);
    wait_started(jobs[1]);
    configure(32, 1'b0, 1'b1);
    line_region = make_region(32, CoordLine);
    jobs[2] = queue_job(line_region, 100);
    wait_started(jobs[2]);

    // same voxels again on the other axis
    csr_write(AddrAxis, 1);
    copy = maker.copy(line_region);
    jobs[3] = queue_job(copy, 100);
    wait_started(jobs[3]);
    configure(20, 1'b1, 1'b1);
    jobs[4] = queue_job(make_region(20, CoordEqual), 100);
    for (int k = 0; k < 5; k++)
      wait_finished(jobs[k]);
    finish_idle();
  endtask

  // Input bubbles and output back-pressure
  task automatic run_stalls();
    int bursty;
    int quarter;
    longint interval;
    power_on_release();
    read_lanes();
    configure(100, 1'b1, 1'b1);
    sink_mode = SinkRandom;
    sink_percent = 6;
    bursty = queue_job(make_region(100, CoordRandom), 55);
    wait_started(bursty);
    configure(128, 1'b0, 1'b1);
    quarter = queue_job(make_region(128, CoordRandom), 80);
    wait_finished(bursty);
    if (job_state[quarter] == JobFinished || job_group_done[quarter][0] != 0)
      error("bench: the second region left before the sink changed");
    sink_mode = SinkQuarter;
    note("sink takes one beat in four");
    wait_finished(quarter);
    interval = job_group_done[quarter][1] - job_group_done[quarter][0];
    figure("group_cycles_slow_sink", interval);
    if (interval > GroupWork / lanes)
      error($sformatf("with one beat in four taken, groups completed %0d cycles apart, over %0d", interval, GroupWork / lanes));
    sink_mode = SinkAlways;
    finish_idle();
  endtask

  // Register accesses, idle and during traffic
  task automatic run_registers();
    logic [11:0] unmapped [15] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC,
                                   12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h021, 12'h03F};
    int sizes [8] = '{5, 17, 3, 40, 2, 9, 1, 33};
    int jobs [8];
    power_on_release();
    read_lanes();

    note("reset values and unmapped addresses");
    for (int a = 0; a <= 12'h03C; a += 4)
      csr_check(12'(a));
    foreach (unmapped[i])
      csr_check(unmapped[i]);

    note("field widths and ignored writes");
    csr_write(AddrAxis, 32'hFFFF_FFFF);
    csr_check(AddrAxis);
    csr_write(AddrAxis, 32'hFFFF_FFFE);
    csr_check(AddrAxis);
    for (int h = 0; h < Heads; h++) begin
      csr_write(AddrScale + 12'(4 * h), random_word());
      csr_check(AddrScale + 12'(4 * h));
    end
    csr_write(AddrSize, 7);
    csr_write(AddrId, 32'h0);
    csr_write(AddrCount, 32'hFFFF_FFFF);
    csr_write(AddrStatus, 32'hFFFF_FFFE);
    foreach (unmapped[i])
      csr_write(unmapped[i], random_word() | 32'h1);
    for (int a = 0; a <= 12'h03C; a += 4)
      csr_check(12'(a));

    note("refused sizes and the sticky error");
    csr_write(AddrSize, 0);
    csr_check(AddrSize);
    csr_check(AddrStatus);
    csr_write(AddrStatus, 32'h0);
    csr_check(AddrStatus);
    csr_write(AddrStatus, 32'h2);
    csr_check(AddrStatus);
    csr_write(AddrStatus, 32'h1);
    csr_check(AddrStatus);
    csr_write(AddrSize, 257);
    csr_check(AddrStatus);
    csr_write(AddrSize, 256);
    csr_check(AddrSize);
    csr_check(AddrStatus);
    csr_write(AddrStatus, 32'hFFFF_FFFF);
    csr_check(AddrStatus);
    csr_write(AddrSize, 511);
    csr_write(AddrSize, 512);
    csr_write(AddrSize, 32'h1000);
    csr_check(AddrSize);
    csr_check(AddrStatus);
    csr_write(AddrStatus, 32'h1);

    note("writes during and between regions");
    configure(sizes[0], 1'b0, 1'b1);
    for (int k = 0; k < 8; k++) begin
      jobs[k] = queue_job(make_region(sizes[k], k % 3 == 0 ? CoordFew : CoordRandom), 70);
      wait_started(jobs[k]);
      csr_check(AddrStatus);
      csr_check(AddrCount);
      if (k == 3) begin
        csr_write(AddrSize, 0);
        csr_check(AddrStatus);
      end
      if (k < 7) begin
        csr_write(AddrSize, sizes[k + 1]);
        csr_write(AddrAxis, {31'b0, 1'(k + 1)});
        csr_write(AddrScale + 12'(4 * (k % Heads)), {16'h0, pick_scale()});
        csr_check(AddrSize);
      end
      if (k % 2 == 1) begin
        wait_finished(jobs[k]);
        csr_check(AddrCount);
        csr_check(AddrStatus);
        csr_write(AddrStatus, 32'h1);
        csr_write(AddrScale + 12'(4 * ((k + 3) % Heads)), {16'h0, pick_scale()});
        csr_check(AddrStatus);
      end
    end
    wait_finished(jobs[7]);
    csr_check(AddrCount);
    csr_check(AddrStatus);
    finish_idle();
  endtask

  // Core reset at every beat position of a voxel, and during an output stall
  task automatic run_core_reset();
    int job;
    int last;
    real low;
    job = queue_job(make_region(256, CoordRandom), 100);
    power_on_release();
    for (int beat = 0; beat < BeatsPerVoxel; beat++) begin
      while (job_beats[job] < BeatsPerVoxel + beat && cycle < 100000)
        @(negedge clk);

      // Move the reset edge through the cycle, off the 10 ps grid of both clocks.
      #(0.045 + 0.030 * (beat % 20));
      if (beat < BeatsPerVoxel - 1)
        job = queue_job(make_region(256, CoordRandom), 100);
      low = (beat % 3 == 0) ? CoreResetNs : CoreResetNs + 7.3 * (beat % 7);
      note($sformatf("core reset at beat %0d of voxel 1, %0.1f ns", beat, low));
      core_reset_pulse(low);
      wait_core_ready();
    end
    if (lanes == 0)
      read_lanes();

    note("a closing region after the resets");
    csr_write(AddrSize, 3);
    last = queue_job(make_region(3, CoordRandom), 100);
    wait_finished(last);
    csr_check(AddrCount);

    note("core reset during an output stall");
    configure(66, 1'b1, 1'b1);
    sink_mode = SinkScripted;
    sink_budget = 3 * RowBeats + 3;
    sink_stall = 1000000;
    job = queue_job(make_region(66, CoordRandom), 100);
    wait_started(job);
    while (sink_budget > 0 && cycle < 200000)
      @(negedge clk);
    wait_cycles(3000);
    if (out_valid !== 1'b1)
      error("bench: out_valid is not waiting before the stall reset");
    core_reset_pulse(CoreResetNs);
    wait_core_ready();
    sink_mode = SinkAlways;
    csr_write(AddrSize, 3);
    last = queue_job(make_region(3, CoordFew), 100);
    wait_finished(last);
    csr_check(AddrCount);
    csr_check(AddrScale);
    finish_idle();
  endtask

  // Control and core resets in the middle of a four-phase access
  task automatic run_csr_reset();
    logic [31:0] data;
    bit acked;
    real offset;
    int job;
    logic [15:0] after;
    power_on_release();
    read_lanes();

    note("core reset during a register write");
    for (int i = 0; i < 20; i++) begin
      offset = -4.895 + 3.37 * i;
      csr_write(AddrAxis, 1);
      @(negedge ctl_clk);
      fork
        csr_transfer(1'b1, AddrScale + 12, 32'h1000 + i, data, acked);
        begin
          #(5.0 + offset);
          core_reset_pulse(CoreResetNs);
        end
      join
      wait_core_ready();
      note($sformatf("  reset %0.2f ns after csr_req: %s", offset,
                     csr_ack_time < core_fall_time ? "acknowledged before it" :
                     csr_ack_time < core_rise_time ? "acknowledged as it began" : "acknowledged after it"));
      csr_check(AddrScale + 12);
      csr_check(AddrAxis);
    end

    note("core reset during a register read");
    for (int i = 0; i < 16; i++) begin
      offset = -4.895 + 4.03 * i;
      csr_write(AddrScale + 12, 32'hA000 + i);
      @(negedge ctl_clk);
      fork
        csr_check(AddrScale + 12);
        begin
          #(5.0 + offset);
          core_reset_pulse(CoreResetNs);
        end
      join
      wait_core_ready();
    end

    note("control reset during register accesses, with traffic");
    csr_write(AddrSize, 24);
    job = queue_job(make_region(24, CoordRandom), 60);
    wait_started(job);
    for (int i = 0; i < 16; i++) begin
      offset = -4.895 + 3.91 * i;
      @(negedge ctl_clk);
      fork
        csr_transfer(i % 4 != 3, AddrScale + 12, 32'h2000 + i, data, acked);
        begin
          #(5.0 + offset);
          control_reset_pulse(ControlResetNs);
        end
      join
      after = shadow_scale[3];
      csr_read(AddrScale + 12, data);

      // an unacknowledged write may or may not have landed
      if (data[31:16] != 0 || (data[15:0] != after && (acked || i % 4 == 3 || data[15:0] != 16'h2000 + i)))
        error($sformatf("SCALE_3 reads %h after a control reset, expected %h%s", data, after,
                        (acked || i % 4 == 3) ? "" : $sformatf(" or %h", 16'h2000 + i)));
      note($sformatf("  control reset %0.2f ns after csr_req of a %s: %s, SCALE_3 %h", offset,
                     i % 4 == 3 ? "read" : "write", acked ? "acknowledged" : "dropped", data[15:0]));
      shadow_scale[3] = data[15:0];
      csr_check(AddrCount);
      csr_check(AddrSize);
    end
    if (job_state[job] == JobFinished)
      error("bench: the region ended before the control resets did");
    wait_finished(job);
    finish_idle();
  endtask

  // Minimum reset lengths, alone and together, and the first access after each
  task automatic run_min_resets();
    int job;
    int closing;
    power_on_release();
    read_lanes();
    csr_write(AddrScale + 4, 32'h1357);
    configure(2, 1'b1, 1'b0);
    job = queue_job(make_region(2, CoordRandom), 100);
    wait_finished(job);

    note("control reset alone, minimum length");
    control_reset_pulse(ControlResetNs);
    csr_check(AddrScale + 4);
    csr_check(AddrCount);
    csr_check(AddrSize);

    note("core reset alone, minimum length");
    fork
      core_reset_pulse(CoreResetNs);
      begin
        #1.005;
        job = queue_job(make_region(256, CoordRandom), 100);
        @(posedge rst_n);
        csr_check(AddrScale + 4);
        if (csr_ack_time < core_rise_time)
          error("csr_ack rose before the core reset ended");
      end
    join
    wait_core_ready();
    while (job_beats[job] < 30 && cycle < 400000)
      @(negedge clk);

    note("both resets together, control released first");
    csr_write(AddrScale + 4, 32'h2468);
    fork
      both_reset_pulse(ControlResetNs, CoreResetNs);
      begin
        #1.005;
        job = queue_job(make_region(256, CoordRandom), 100);
        @(posedge ctl_rst_n);
        csr_check(AddrScale + 4);
        if (csr_ack_time < core_rise_time)
          error("csr_ack rose before the core reset ended");
      end
    join
    wait_core_ready();
    while (job_beats[job] < 30 && cycle < 400000)
      @(negedge clk);

    note("both resets together, released together");
    csr_write(AddrScale + 4, 32'h1111);
    fork
      both_reset_pulse(CoreResetNs, CoreResetNs);
      begin
        @(posedge rst_n);
        csr_write(AddrScale + 4, 32'h0F0F);
      end
    join
    wait_core_ready();
    csr_check(AddrScale + 4);

    note("both resets during a register write");
    @(negedge ctl_clk);
    fork
      begin
        logic [31:0] ignored;
        bit acked;
        csr_transfer(1'b1, AddrScale + 8, 32'h7777, ignored, acked);
      end
      begin
        #(5.0 + 12.1);
        both_reset_pulse(ControlResetNs, CoreResetNs);
      end
    join
    wait_core_ready();
    csr_check(AddrScale + 8);
    csr_check(AddrScale + 4);

    note("a region after the resets");
    configure(2, 1'b0, 1'b1);
    closing = queue_job(make_region(2, CoordRandom), 100);
    wait_finished(closing);
    csr_check(AddrCount);

    note("test mode: resets without synchronizers");
    test_mode = 1'b1;
    wait_cycles(4);
    both_reset_pulse(ControlResetNs, CoreResetNs);
    wait_core_ready();
    csr_check(AddrScale);
    configure(1, 1'b1, 1'b1);
    closing = queue_job(make_region(1, CoordRandom), 100);
    wait_finished(closing);

    // One cycle of core reset must clear every pipeline, here the drain's
    // reads in flight, because every clock gate is open during it.
    note("test mode: one cycle of raw core reset during a drain");
    configure(64, 1'b0, 1'b1);
    job = queue_job(make_region(64, CoordRandom), 100);
    wait_started(job);
    while ((expected.size() > 40 * RowBeats || out_valid !== 1'b1) && cycle < 400000)
      @(negedge clk);
    if (expected.size() == 0 || out_valid !== 1'b1)
      error("bench: no drain in progress for the one-cycle reset");
    #0.05;
    core_reset_pulse(period_ns);
    wait_core_ready();
    configure(1, 1'b1, 1'b1);
    closing = queue_job(make_region(1, CoordRandom), 100);
    wait_finished(closing);
    wait_cycles(10);
    test_mode = 1'b0;
    wait_cycles(10);
    csr_check(AddrCount);
    closing = queue_job(make_region(1, CoordRandom), 100);
    wait_finished(closing);
    finish_idle();
  endtask

  // 65 voxels with a 15,000-cycle sink stall after row 4
  task automatic run_long_stall();
    int first;
    int second;
    power_on_release();
    read_lanes();
    configure(65, 1'b0, 1'b1);
    sink_mode = SinkScripted;
    sink_budget = 5 * RowBeats;
    sink_stall = 15000;
    first = queue_job(make_region(65, CoordRandom), 100);
    wait_started(first);
    csr_write(AddrSize, 3);
    second = queue_job(make_region(3, CoordRandom), 100);
    wait_finished(first);
    wait_finished(second);
    csr_check(AddrCount);
    finish_idle();
  endtask

  // in_valid held across regions while software changes the axis
  task automatic run_held_valid();
    int first;
    int second;
    longint write_cycle;
    logic [31:0] data;
    check_release = 1'b1;
    power_on_release();
    read_lanes();
    configure(40, 1'b0, 1'b1);
    first = queue_job(make_region(40, CoordRandom), 100);
    second = queue_job(make_region(40, CoordRandom), 100);
    while (job_last_beat[first] == 0 && cycle < 100000)
      @(negedge clk);
    wait_cycles(3000);
    if (job_state[second] != JobQueued)
      error("the next region started right after the last beat of the previous one");
    csr_write(AddrAxis, 1);
    write_cycle = cycle;
    csr_read(AddrCount, data);
    if (data[15:0] != 1)
      error($sformatf("REGION_COUNT reads %h while the next region waits, expected one region started", data));
    if (job_state[second] != JobQueued)
      error("the next region started before the axis write landed");
    note($sformatf("axis written %0d cycles after the last beat of region %0d", write_cycle - job_last_beat[first], first));
    wait_finished(first);
    wait_finished(second);
    if (job_model[second].axis != 1'b1)
      error("the second region did not take the new axis");
    csr_check(AddrCount);
    finish_idle();
  endtask

  // Sources that withdraw beats not taken, each through a whole region
  task automatic run_bubble_source();
    int jobs [6];
    power_on_release();
    read_lanes();
    for (int k = 0; k < 6; k++) begin
      source_pattern = 1 + k % 3;
      configure(1 + k % 3, 1'(k / 3), 1'b1);
      jobs[k] = queue_job(make_region(1 + k % 3, CoordRandom), 100);
      wait_finished(jobs[k]);
      if (job_state[jobs[k]] != JobFinished)
        break;
      note($sformatf("source pattern %0d: region %0d loaded in %0d cycles", source_pattern, jobs[k],
                     job_last_beat[jobs[k]] - job_start[jobs[k]]));
    end
    source_pattern = 0;
    csr_check(AddrCount);
    finish_idle();
  endtask

  // Recompute a region that took a write which met its start
  function automatic void retake_config(int job);
    swa_region region;
    int waiting;
    region = job_model[job];
    region.axis = shadow_axis;
    for (int h = 0; h < Heads; h++)
      region.scale[h] = shadow_scale[h];
    region.compute();
    waiting = 0;
    foreach (expected[i]) begin
      if (expected[i].job == job) begin
        expected[i].index = 8'(region.row_index(expected[i].row));
        expected[i].data = region.row_slice(expected[i].row, expected[i].head);
        waiting++;
      end
    end
    if (waiting != region.size * Heads)
      error($sformatf("bench: region %0d let rows leave before its configuration was known", job));
  endfunction

  // One configuration write of a kind; REGION_SIZE keeps its value
  task automatic write_config(int kind, int head);
    logic [15:0] scale;
    case (kind)
      0: csr_write(AddrAxis, {31'b0, !shadow_axis});
      1: csr_write(AddrSize, shadow_size);
      default: begin
        scale = pick_scale();
        if (scale == shadow_scale[head])
          scale ^= 16'h0101;
        csr_write(AddrScale + 12'(4 * head), {16'(random_word()), scale});
      end
    endcase
  endtask

  task automatic check_status(logic [31:0] want);
    logic [31:0] data;
    csr_read(AddrStatus, data);
    if (data != want)
      error($sformatf("STATUS reads %h, expected %h", data, want));
    else
      check_read(AddrStatus, data);
  endtask

  // CONFIG_LATE: set by each kind of write, cleared, swept over region starts and finishes
  task automatic run_config_late();
    string kinds [3] = '{"AXIS", "REGION_SIZE", "SCALE"};
    int job;
    int late;
    logic [31:0] data;
    power_on_release();
    read_lanes();

    note("writes while idle and refused sizes");
    configure(3, 1'b0, 1'b1);
    check_status(32'h0);
    csr_write(AddrSize, 0);
    csr_write(AddrSize, 300);
    check_status(32'h1);
    csr_write(AddrStatus, 32'h4);
    check_status(32'h1);
    csr_write(AddrStatus, 32'h1);
    check_status(32'h0);

    note("each kind of write during a region, and the clears");
    for (int kind = 0; kind < 3; kind++) begin
      sink_mode = SinkScripted;
      sink_budget = 0;
      sink_stall = 1000000;
      job = queue_job(make_region(3, CoordRandom), 100);
      wait_started(job);
      wait_cycles(40);
      csr_write(AddrSize, 0);
      check_status(32'h3);
      csr_write(AddrStatus, 32'h1);
      check_status(32'h2);
      write_config(kind, kind);
      check_status(32'h6);
      csr_write(AddrSize, 257);
      csr_write(AddrStatus, 32'h2);
      check_status(32'h7);
      case (kind)
        0: begin
          csr_write(AddrStatus, 32'h4);
          check_status(32'h3);
          csr_write(AddrStatus, 32'h1);
        end
        1: begin
          csr_write(AddrStatus, 32'hFFFF_FFFB);
          check_status(32'h6);
          csr_write(AddrStatus, 32'h4);
        end
        default: csr_write(AddrStatus, 32'h5);
      endcase
      check_status(32'h2);
      note($sformatf("  %s write during region %0d set CONFIG_LATE", kinds[kind], job));
      sink_stall = 0;
      wait_finished(job);
      check_status(32'h0);
    end
    sink_mode = SinkAlways;

    // Negative offsets raise csr_req after the start, the others start the
    // region that many cycles after csr_req rose.
    note("writes around a region start");
    starts_meet_writes = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset <= 40; offset++) begin
        csr_write(AddrStatus, 32'h4);
        source_hold = 1'b1;
        job = queue_job(make_region(3, CoordRandom), 100);
        started_in_write = -1;
        fork
          begin
            if (offset < 0) begin
              wait_started(job);
              wait_cycles(-offset);
            end
            write_config(kind, (offset + 8) % Heads);
          end
          begin
            if (offset >= 0) begin
              wait (csr_req === 1'b1);
              wait_cycles(offset);
            end
            source_hold = 1'b0;
          end
        join
        wait_started(job);
        csr_read(AddrStatus, data);
        check_read(AddrStatus, data);
        late = int'(data[2]);
        if (started_in_write == job && !data[2])
          retake_config(job);
        note($sformatf("  %s write, start %0d cycles after csr_req: CONFIG_LATE %0d", kinds[kind], offset, late));
        wait_finished(job);
      end
    end
    starts_meet_writes = 1'b0;

    note("writes around a region finish");
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset <= 40; offset++) begin
        sink_mode = SinkScripted;
        sink_budget = 3 * RowBeats - 1;
        sink_stall = 1000000;
        job = queue_job(make_region(3, CoordRandom), 100);
        wait_started(job);
        while ((expected.size() > 1 || out_valid !== 1'b1) && cycle < watchdog_cycles)
          @(negedge clk);
        csr_write(AddrStatus, 32'h4);
        fork
          begin
            if (offset < 0) begin
              while (job_state[job] != JobFinished && cycle < watchdog_cycles)
                @(negedge clk);
              wait_cycles(-offset);
            end
            write_config(kind, (offset + 8) % Heads);
          end
          begin
            if (offset >= 0) begin
              wait (csr_req === 1'b1);
              wait_cycles(offset);
            end
            sink_stall = 0;
          end
        join
        wait_finished(job);
        csr_read(AddrStatus, data);
        check_read(AddrStatus, data);
        note($sformatf("  %s write, finish %0d cycles after csr_req: CONFIG_LATE %0d", kinds[kind], offset, data[2]));
      end
    end
    sink_mode = SinkAlways;

    note("core reset clears CONFIG_LATE");
    sink_mode = SinkScripted;
    sink_budget = 0;
    sink_stall = 1000000;
    job = queue_job(make_region(3, CoordRandom), 100);
    wait_started(job);
    write_config(2, 5);
    check_status(32'h6);
    core_reset_pulse(CoreResetNs);
    wait_core_ready();
    sink_mode = SinkAlways;
    check_status(32'h0);
    configure(3, 1'b1, 1'b1);
    check_status(32'h0);
    job = queue_job(make_region(3, CoordFew), 100);
    wait_finished(job);
    csr_check(AddrCount);
    check_status(32'h0);
    finish_idle();
  endtask

  // One lane: a full region and a short odd one, at the one-lane group time
  task automatic run_one_lane();
    int full;
    int odd;
    longint group_cycles;
    check_release = 1'b1;
    full = queue_job(make_region(256, CoordRandom), 100);
    power_on_release();
    read_lanes();
    if (lanes != 1)
      error($sformatf("test one_lane needs a one-lane build, ID gives %0d lanes", lanes));
    wait_started(full);
    configure(71, 1'b1, 1'b1);
    odd = queue_job(make_region(71, CoordFew), 100);
    wait_finished(full);
    wait_finished(odd);
    csr_check(AddrCount);

    group_cycles = (job_group_done[full][3] - job_group_done[full][0] + 1) / 3;
    figure("one_lane_region_cycles", job_end[full] - job_start[full]);
    figure("one_lane_group_cycles", group_cycles);
    if (group_cycles > GroupWork)
      error($sformatf("groups completed every %0d cycles at one lane, over %0d", group_cycles, GroupWork));
    finish_idle();
  endtask

`ifdef EUPORIE_SWA_RTL_PROBES
  // CONFIG_LATE against the loader's copy, from inside the core. The names
  // exist only in the RTL, so only an RTL build may define this.
  int probe_open = 0;
  int probe_finished = 0;
  bit probe_missed = 1'b0;
  bit probe_armed = 1'b0;
  logic probe_late = 1'b0;

  always @(posedge clk) begin
    bit write;
    bit copy;
    bit clear;
    bit finish;
    int open;
    if (probe_armed && dut.u_csr.config_late_q !== probe_late)
      error($sformatf("CONFIG_LATE is %b inside the core, expected %b", dut.u_csr.config_late_q, probe_late));

    // sample the cycle that this edge ends
    write = dut.u_csr.access_write === 1'b1 && (dut.u_csr.select_axis === 1'b1 || dut.u_csr.select_scale != 0
            || (dut.u_csr.select_size === 1'b1 && dut.u_csr.size_legal === 1'b1));
    clear = dut.u_csr.access_write === 1'b1 && dut.u_csr.select_status === 1'b1 && dut.u_csr.access_wdata_q[2] === 1'b1;
    copy = dut.u_loader.region_start === 1'b1;
    finish = finished_count != probe_finished;
    probe_finished = finished_count;

    // A write missed the copy when a copied region is open at its edge. It
    // is judged one cycle later, and a set wins over a clear.
    if (dut.u_csr.rst !== 1'b0) begin
      probe_open = 0;
      probe_missed = 1'b0;
      probe_late = 1'b0;
      probe_armed = dut.u_csr.rst === 1'b1;
    end else begin
      probe_late = probe_missed ? 1'b1 : clear ? 1'b0 : dut.u_csr.config_late_q;
      open = probe_open + int'(copy);
      probe_missed = write && open > 0;
      probe_open = open - int'(finish);
    end
  end
`endif

  // Test selection
  initial begin
    clear_state();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    maker = new(seed);
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h2545F491);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "workload": watchdog_cycles = 420000;
      "regions": watchdog_cycles = 520000;
      "stalls": watchdog_cycles = 260000;
      "one_lane": watchdog_cycles = 300000;
      "config_late": watchdog_cycles = 900000;
      default: watchdog_cycles = 200000;
    endcase

    case (test_name)
      "workload": run_workload();
      "regions": run_regions();
      "keys": run_keys();
      "stalls": run_stalls();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "csr_reset": run_csr_reset();
      "min_resets": run_min_resets();
      "long_stall": run_long_stall();
      "held_valid": run_held_valid();
      "bubble_source": run_bubble_source();
      "config_late": run_config_late();
      "one_lane": run_one_lane();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
