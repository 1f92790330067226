module icc_tb;
  import icc_tb_pkg::*;

  // clocks and resets

  real  clk_period = 7.142;
  real  hclk_period = 10.0;
  real  hclk_start = 2.3;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(hclk_start);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // design

  logic        smp_valid;
  logic [13:0] smp_data;
  logic        res_valid;
  logic [15:0] res_data;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [7:0]  scan_out;

  icc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  icc_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  icc_tb_stream stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  string test = "workload";
  int    seed = 1;

  // case data

  string       case_folder;
  logic [31:0] counts [8];
  logic [31:0] energies [MAX_FRAMES];
  logic [119:0] events [MAX_EVENTS];
  logic [71:0] snapshots [MAX_EXTRA];
  logic [17:0] notch_history [MAX_EXTRA];
  logic [39:0] phases [16];
  int          frame_total;
  int          event_count;
  int          extra_count;
  int          saturated_frames;
  int          next_event;

  task automatic load_case(input string name);
    case_folder = {"tests/cases/", name};
    $readmemh({case_folder, "/counts.hex"}, counts);
    frame_total = counts[2];
    event_count = counts[3];
    extra_count = counts[4];
    saturated_frames = counts[5];
    if (counts[0] == 0 || counts[0] > MAX_SAMPLES || counts[1] != counts[0] - OUTPUT_LAG
        || frame_total * FRAME_SAMPLES > counts[0] || frame_total > MAX_FRAMES || event_count > MAX_EVENTS) begin
      fail($sformatf("%s/counts.hex is not a case", case_folder));
      $display("BENCH FAIL");
      $finish;
    end
    stream.load(case_folder, counts[0]);
    $readmemh({case_folder, "/energies.hex"}, energies, 0, frame_total - 1);
    $readmemh({case_folder, "/events.hex"}, events, 0, event_count - 1);
    if (name == "coef") $readmemh({case_folder, "/snapshots.hex"}, snapshots, 0, extra_count - 1);
    if (name == "sweep" || name == "notch_jump" || name == "notch_strong") begin
      $readmemh({case_folder, "/notch.hex"}, notch_history, 0, extra_count - 1);
    end
    if (name == "delay") $readmemh({case_folder, "/phases.hex"}, phases, 0, extra_count - 1);
    if (name == "notch_timing") load_trials();
    // the orders of the notch trials change the frame energies, which the model gives for one order
    compare_energies = name != "notch_timing";
    next_event = 0;
    for (int i = 0; i < event_count; i++) if (events[i][87:80] == STREAM_COEF) placed_writes++;
    $display("case %s: %0d samples, %0d frames, %0d events", name, counts[0], frame_total, event_count);
  endtask

  // waiting

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  function automatic real reset_length();
    return 4.0 * (clk_period > hclk_period ? clk_period : hclk_period);
  endfunction

  // core reset history, for judging the responses of transfers near a reset

  real core_down [256];
  real core_up [256];
  int  core_resets = 0;

  function automatic real clk_rise_after(input real when);
    return ($floor(when / clk_period + 0.5) + 0.5) * clk_period;
  endfunction

  function automatic real hclk_rise_after(input real when);
    real first;
    first = hclk_start + hclk_period / 2.0;
    return first + ($floor((when - first) / hclk_period) + 1.0) * hclk_period;
  endfunction

  // The core leaves its reset at the second or third clk edge after rst_n rises. Address phases up to
  // the second hclk edge after that get ERROR, and one at the third edge may. A release within a
  // picosecond of a clk edge may be taken at that edge or the next.
  function automatic real error_window_end(input real up, input int edges);
    real when;
    when = up;
    repeat (edges) when = clk_rise_after(when);
    repeat (edges) when = hclk_rise_after(when);
    return when;
  endfunction

  function automatic bit judge(input response_t response, input real address_time, input real done_time,
                               input logic [11:0] address);
    bit must_error;
    bit may_error;
    real window;
    must_error = 0;
    may_error = 0;
    // the AHB side sees the assertion of rst_n through a two-flop synchronizer on hclk
    window = 3.0 * hclk_period + 0.01;
    if (response == ABORTED) return 0;
    for (int i = 0; i < core_resets; i++) begin
      if (address_time >= core_down[i] && address_time <= core_up[i]) begin
        must_error = 1;
      end else if (address_time < core_down[i] && done_time > core_down[i] + window) begin
        must_error = 1;
      end else if (address_time < core_down[i] && done_time > core_down[i]) begin
        may_error = 1;
      end else if (address_time > core_up[i] && address_time <= error_window_end(core_up[i] - 0.002, 2) + 0.01) begin
        must_error = 1;
      end else if (address_time > core_up[i] && address_time <= error_window_end(core_up[i] + 0.002, 3) + 0.01) begin
        may_error = 1;
      end
    end
    if (must_error && response != ERROR) begin
      fail($sformatf("transfer at 0x%03h met the core in reset and still ended OKAY", address));
    end
    if (!must_error && !may_error && response == ERROR) begin
      fail($sformatf("transfer at 0x%03h got ERROR with the core out of reset", address));
    end
    // an OKAY inside the window is a real transfer, with its side effects, such as a clearing STATUS read
    return response == OKAY && !must_error;
  endfunction

  // Register access with the reset rules: an ERROR that a core reset excuses, or a hresetn
  // abort, is retried. It runs in one process, so that its code exists once in the model.

  int          access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  bit          access_busy = 0;
  event        access_start;
  event        access_end;

  task automatic access(input int kind, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    while (access_busy) @(negedge hclk);
    access_busy = 1;
    access_kind = kind;
    access_address = address;
    access_data = data;
    -> access_start;
    @(access_end);
    result = access_result;
    access_busy = 0;
  endtask

  always begin
    @(access_start);
    run_access();
    -> access_end;
  end

  task automatic run_access();
    response_t response;
    int waits;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb.transfer(access_kind == 1, access_address, 3'b010, access_data, access_result, response, waits);
      if (judge(response, ahb.address_time, ahb.done_time, access_address)) return;
    end
    fail($sformatf("no transfer at 0x%03h completed", access_address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    access(0, address, 0, data);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", what, address, data, value, mask));
    end
  endtask

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_down[core_resets] = $realtime;
    core_up[core_resets] = 1.0e30;
    core_resets++;
    stream.restart();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_up[core_resets - 1] = $realtime;
  endtask

  task automatic wait_ready(input bit expect_drop);
    logic [31:0] status;
    bit first;
    real released;
    first = 1;
    released = core_up[core_resets - 1];
    forever begin
      read_reg(REG_STATUS, status);
      if (first && expect_drop && !(status & STATUS_DROP)) begin
        fail($sformatf("STATUS reads %h: DROP is not set by a sample offered before READY", status));
      end
      first = 0;
      if (status & STATUS_READY) break;
      if ($realtime > released + 2000 * clk_period) begin
        fail("STATUS.READY stays low 2000 cycles after the core reset");
        return;
      end
    end
    if (ahb.done_time < released + CLEAR_CYCLES * clk_period) begin
      fail($sformatf("STATUS.READY is set %0.1f cycles after rst_n rises, before the clear can end",
                     (ahb.done_time - released) / clk_period));
    end
  endtask

  task automatic startup();
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_down[0] = 0.0;
    core_up[0] = 1.0e30;
    core_resets = 1;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    #3.1;
    core_reset_release();
    stream.monitor_on = 1;
    wait_ready(0);
  endtask

  // every register at its reset value, as after a core reset with the clear done
  task automatic expect_reset_values(input int sections);
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after reset");
    expect_reg(REG_NOTCH_CTRL, NOTCH_CTRL_RESET, "NOTCH_CTRL after reset");
    expect_reg(REG_ERR_ENERGY, 0, "ERR_ENERGY after reset");
    expect_reg(REG_FRAME_COUNT, 0, "FRAME_COUNT after reset");
    expect_reg(REG_FRAME_CYCLES, 0, "FRAME_CYCLES after reset");
    expect_reg(REG_COEF_ADDR, 0, "COEF_ADDR after reset");
    for (int i = 0; i < sections; i++) begin
      expect_reg(REG_NOTCH_C + 12'(4 * i), 0, $sformatf("NOTCH_C%0d after reset", i));
    end
    foreach (clear_bins[i]) begin
      write_reg(REG_COEF_ADDR, clear_bins[i]);
      expect_reg(REG_COEF_RE, 0, $sformatf("coefficient %0d after the clear, real part", clear_bins[i]));
      expect_reg(REG_COEF_IM, 0, $sformatf("coefficient %0d after the clear, imaginary part", clear_bins[i]));
    end
    write_reg(REG_COEF_ADDR, 0);
    expect_reg(REG_STATUS, STATUS_READY, "STATUS after the clear", STATUS_READY | STATUS_PRED_ACTIVE);
  endtask

  int clear_bins [4] = '{0, 40, 47, 128};

  // frame energy poller

  bit poll_on = 0;
  bit poll_pause = 0;
  bit poll_idle = 1;
  int last_frame_count = 0;
  logic [31:0] energy_read [MAX_FRAMES];
  int frames_checked = 0;

  task automatic energy_poller();
    logic [31:0] count;
    logic [31:0] energy;
    logic [31:0] again;
    response_t response;
    int waits;
    bit usable;
    forever begin
      poll_idle = 1;
      wait (poll_on && !poll_pause);
      poll_idle = 0;
      ahb.transfer(0, REG_FRAME_COUNT, 3'b010, 0, count, response, waits);
      usable = judge(response, ahb.address_time, ahb.done_time, REG_FRAME_COUNT);
      if (poll_pause || !usable) continue;
      if (count != last_frame_count) begin
        if (count != last_frame_count + 1) begin
          fail($sformatf("FRAME_COUNT went from %0d to %0d between two polls", last_frame_count, count));
        end
        ahb.transfer(0, REG_ERR_ENERGY, 3'b010, 0, energy, response, waits);
        usable = judge(response, ahb.address_time, ahb.done_time, REG_ERR_ENERGY);
        if (poll_pause || !usable) continue;
        ahb.transfer(0, REG_FRAME_COUNT, 3'b010, 0, again, response, waits);
        usable = judge(response, ahb.address_time, ahb.done_time, REG_FRAME_COUNT);
        if (poll_pause || !usable) continue;
        if (again != count) begin
          fail($sformatf("frame %0d completed while ERR_ENERGY of frame %0d was read", again - 1, count - 1));
        end else if (count > frame_total) begin
          fail($sformatf("FRAME_COUNT reaches %0d, the case has %0d frames", count, frame_total));
        end else begin
          energy_read[count - 1] = energy;
          if (energy !== energies[count - 1]) begin
            fail($sformatf("ERR_ENERGY of frame %0d is %h, the model gives %h", count - 1, energy, energies[count - 1]));
          end
          frames_checked++;
        end
        last_frame_count = count;
      end
      poll_idle = 1;
      repeat ($urandom_range(0, 24)) @(negedge hclk);
    end
  endtask

  task automatic stop_poller();
    poll_pause = 1;
    wait (poll_idle);
  endtask

  // Testbench processes that need the bus for a while hold the poller. A hold must never cover two
  // frame completions, so it starts only once the poller has compared the last completed frame.
  int poll_holds = 0;

  task automatic hold_poller();
    logic [31:0] count;
    if (poll_holds == 0) begin
      read_reg(REG_FRAME_COUNT, count);
      while (poll_on && int'(count) > last_frame_count) @(negedge hclk);
    end
    poll_holds++;
    poll_pause = 1;
    wait (poll_idle);
  endtask

  task automatic release_poller();
    poll_holds--;
    if (poll_holds == 0) poll_pause = 0;
  endtask

  task automatic resume_poller(input bit fresh);
    if (fresh) begin
      last_frame_count = 0;
      frames_checked = 0;
    end
    poll_pause = 0;
  endtask

  // events of the case: register writes and read checks before the sample they belong to

  localparam int WRITE = 0;
  localparam int CHECK = 1;
  localparam int STREAM_COEF = 2;
  localparam int RELOAD = 3;
  localparam int RACING = 4;
  localparam int SAT_FRAME = 5;
  localparam int NOTCH_PLACED = 7;
  localparam int STOP_READ = 8;

  // processes started by events, which the end of the case waits for
  int background = 0;

  task automatic apply_events(input int index);
    logic [31:0] data;
    int kind;
    int setting;
    int address;
    logic [31:0] value;
    logic [31:0] other;
    while (next_event < event_count && int'(events[next_event][119:104]) == index) begin
      kind = int'(events[next_event][87:80]);
      setting = int'(events[next_event][103:88]);
      address = int'(events[next_event][75:64]);
      value = events[next_event][63:32];
      other = events[next_event][31:0];
      if (kind == NOTCH_PLACED) begin
        placed_notch_write(index, int'(signed'(16'(setting))), 12'(address), value);
        next_event++;
        continue;
      end
      if (kind == STOP_READ) begin
        stopped_read(setting, address % 256, address / 256, value[23:0], other[23:0]);
        next_event++;
        continue;
      end
      if (kind == STREAM_COEF) begin
        background++;
        fork
          automatic int anchor = index;
          automatic int stratum = setting;
          automatic int bin_index = address;
          automatic logic [47:0] word = {other[23:0], value[23:0]};
          placed_write(anchor, stratum, bin_index, word);
        join_none
        next_event++;
        continue;
      end
      if (kind == RELOAD) begin
        reload_bins[reload_count] = address;
        reload_words[reload_count] = {other[23:0], value[23:0]};
        reload_count++;
        if (next_event + 1 == event_count || int'(events[next_event + 1][87:80]) != RELOAD) begin
          background++;
          fork
            automatic int anchor = setting;
            reload_when_inactive(anchor);
          join_none
        end
        next_event++;
        continue;
      end
      if (kind == RACING) begin
        background++;
        fork
          automatic int anchor = index;
          automatic int last = setting;
          racing_reads(anchor, last);
        join_none
        next_event++;
        continue;
      end
      if (kind == SAT_FRAME) begin
        background++;
        fork
          automatic int anchor = index;
          saturation_read(anchor);
        join_none
        next_event++;
        continue;
      end
      if (setting != 0) stream.pause(setting);
      if (kind == WRITE) begin
        write_reg(events[next_event][75:64], events[next_event][63:32]);
        if (events[next_event][75:64] == REG_COEF_IM && first_coefficient_done == 0.0) begin
          first_coefficient_done = ahb.done_time;
        end
      end else begin
        read_reg(events[next_event][75:64], data);
        if ((data & events[next_event][31:0]) !== events[next_event][63:32]) begin
          fail($sformatf("before sample %0d: 0x%03h reads %h, expected %h under mask %h", index,
                         events[next_event][75:64], data, events[next_event][63:32], events[next_event][31:0]));
        end
      end
      next_event++;
    end
  endtask

  bit stream_stop = 0;

  task automatic stream_case(input int first, input int last);
    for (int n = first; n < last; n++) begin
      sample_sent = 0;
      apply_events(n);
      before_sample(n);
      if (stream_stop) return;
      if (sample_sent) begin
        after_sample(n);
        continue;
      end
      if (stream.accepted != n) begin
        fail($sformatf("bench out of step: sample %0d with %0d taken", n, stream.accepted));
        return;
      end
      if (held_at(n) && n + 2 < last) begin
        stream.send_held(3);
        n += 2;
      end else begin
        stream.send();
      end
      after_sample(n);
    end
  endtask

  // all residuals out and every frame energy compared
  bit compare_energies = 1;

  task automatic finish_case();
    real limit;
    limit = $realtime + 8000 * clk_period;
    while ((stream.residuals < stream.expected_count - OUTPUT_LAG || (compare_energies && frames_checked < frame_total)
            || background > 0) && $realtime < limit) begin
      stream.pause(16);
    end
    stream.pause(200);
    stop_poller();
    if (stream.residuals != stream.expected_count - OUTPUT_LAG) begin
      fail($sformatf("%0d residuals left, the case gives %0d", stream.residuals, stream.expected_count - OUTPUT_LAG));
    end
    if (compare_energies && frames_checked != frame_total) begin
      fail($sformatf("ERR_ENERGY compared for %0d frames of %0d", frames_checked, frame_total));
    end
    if (background != 0) fail($sformatf("%0d testbench processes of the case did not end", background));
    $display("compared %0d residuals and %0d frame energies", stream.compared, frames_checked);
  endtask

  function automatic longint worst_latency(input int first, input int last);
    longint worst;
    worst = -1;
    for (int i = first; i <= last && i < stream.residuals; i++) begin
      if (stream.latency(i) > worst) worst = stream.latency(i);
    end
    return worst;
  endfunction

  function automatic longint best_latency(input int first, input int last);
    longint best;
    best = -1;
    for (int i = first; i <= last && i < stream.residuals; i++) begin
      if (stream.latency(i) >= 0 && (best < 0 || stream.latency(i) < best)) best = stream.latency(i);
    end
    return best;
  endfunction

  // test hooks around each sample

  int reset_points [16];
  int ahb_reset_point = -1;
  int held_points [2] = '{300, 900};
  int gap_point = 1100;

  // the input stops after the last sample of frame 5, and nothing else moves the samples around it
  int held_gap_point = 6 * FRAME_SAMPLES;
  localparam int HELD_GAP = 1000;

  function automatic bit near_held_gap(input int n);
    return n >= held_gap_point - OUTPUT_LAG - 8 && n <= held_gap_point + OUTPUT_LAG + 16;
  endfunction

  int coefficient_reads = 0;
  int coefficient_bin = 0;
  int notch_reads = 0;
  int most_coefficient_wait = 0;
  bit sat_before_checked = 0;

  function automatic bit held_at(input int n);
    return case_name == "early_gap" && (n == held_points[0] || n == held_points[1]);
  endfunction

  task automatic before_sample(input int n);
    case (case_name)
      "resets": begin
        if (n == ahb_reset_point && stream_pass == 0) fork ahb_reset_alone(); join_none
        if (n == reset_points[stream_pass]) core_reset_sequence(stream_pass % 3 == 2, stream_pass % 3 != 0);
      end
      "sweep", "notch_jump", "notch_strong": if (n > 1 && n % 24 == 0) notch_readback(n);
      "early_gap": begin
        if (n == gap_point) long_gap();
        else if (n == held_gap_point) begin
          while (stream.since_accept() < SPACING + HELD_GAP - 1) @(negedge clk);
        end
        else if (!near_held_gap(n) && $urandom_range(0, 15) == 0) stream.pause($urandom_range(1, 120));
      end
      "burst": if (n == 4 * FRAME_SAMPLES + 30) begin
        expect_reg(REG_STATUS, 0, "STATUS.SAT before the burst", STATUS_SAT);
        sat_before_checked = 1;
      end
      "sticky": if (n >= 40 && n % 20 == 0 && sweep_step <= sweep_last) sticky_step(0);
      default: ;
    endcase
  endtask

  task automatic after_sample(input int n);
    logic [31:0] status;
    if (case_name == "early_gap" && n > 0 && !near_held_gap(n) && $urandom_range(0, 9) == 0) begin
      stream.send_early($urandom_range(1, 7));
      if ($urandom_range(0, 1)) begin
        read_reg(REG_STATUS, status);
        if (!(status & STATUS_EARLY)) fail($sformatf("STATUS.EARLY not set by an early offer after sample %0d", n));
        if (status & (STATUS_DROP | STATUS_SAT)) fail($sformatf("STATUS %h after an early offer", status));
        expect_reg(REG_STATUS, 0, "STATUS.EARLY after a clearing read", STATUS_EARLY);
        early_checks++;
      end
    end
  endtask

  int early_checks = 0;
  int stream_pass = 0;
  bit core_done = 0;
  bit sample_sent = 0;

  // hresetn alone, at a random point of the traffic; the sample path must not notice
  task automatic ahb_reset_alone();
    real down;
    real up;
    logic [31:0] data;
    logic [7:0] address;
    response_t response;
    int waits;
    #($urandom_range(0, 9999) / 1000.0);
    poll_pause = 1;
    hresetn = 1'b0;
    down = $realtime;
    wait (poll_idle);
    ahb.acquire();
    wait_until(down + reset_length());
    @(negedge hclk);
    hresetn = 1'b1;
    up = $realtime;
    address = 8'($urandom());
    ahb.transfer(1, REG_COEF_ADDR, 3'b010, {24'h0, address}, data, response, waits, 1, 1);
    if (response != OKAY) fail("write in the first cycle after hresetn did not complete OKAY");
    ahb.transfer(0, REG_COEF_ADDR, 3'b010, 0, data, response, waits, 0, 1);
    if (response != OKAY || data !== {24'h0, address}) fail($sformatf("COEF_ADDR reads %h after hresetn, written %h", data, address));
    ahb.transfer(0, REG_ID, 3'b010, 0, data, response, waits, 0, 1);
    if (response != OKAY || data !== ID_VALUE) fail("ID read after hresetn failed");
    ahb.release_bus();
    $display("hresetn alone at sample %0d for %0.1f ns", stream.accepted, up - down);
    poll_pause = 0;
  endtask

  // rst_n alone or with hresetn, at a random point of the traffic, for the minimum length;
  // with idle set the bus is kept free so that a transfer starts in the first cycle after it
  task automatic core_reset_sequence(input bit both, input bit idle);
    real core_at;
    real ahb_at;
    logic [31:0] data;
    response_t response;
    int waits;
    if (idle) begin
      poll_pause = 1;
      wait (poll_idle);
      ahb.acquire();
    end
    stream.pause($urandom_range(0, 7));
    #($urandom_range(0, 7000) / 1000.0);
    ahb_at = 0.0;
    if (both && $urandom_range(0, 1)) begin
      hresetn = 1'b0;
      ahb_at = $realtime;
      #($urandom_range(0, 10000) / 1000.0);
      core_reset_assert();
    end else begin
      core_reset_assert();
      if (both) begin
        #($urandom_range(0, 10000) / 1000.0);
        hresetn = 1'b0;
        ahb_at = $realtime;
      end
    end
    core_at = core_down[core_resets - 1];
    if (!idle) poll_pause = 1;
    core_done = 0;
    fork
      begin
        wait_until(core_at + reset_length());
        @(negedge clk);
        core_reset_release();
        // first clk cycle after rst_n rises: the core is still in reset, so it is taken by nobody
        stream.offer(14'($urandom()), 0);
        // third cycle: the clear runs, so the sample is dropped with DROP
        stream.pause(1);
        stream.offer(14'($urandom()), 0);
        core_done = 1;
      end
      begin
        if (both) begin
          wait_until(ahb_at + reset_length());
          @(negedge hclk);
          hresetn = 1'b1;
        end
      end
    join_none
    wait (rst_n && hresetn);
    if (idle) begin
      ahb.transfer(0, REG_ID, 3'b010, 0, data, response, waits, 1, 1);
      if (judge(response, ahb.address_time, ahb.done_time, REG_ID) && data !== ID_VALUE) begin
        fail($sformatf("ID reads %h in the first cycle after the reset", data));
      end
      ahb.release_bus();
    end
    wait (core_done);
    wait (poll_idle);
    wait_ready(1);
    expect_reset_values(3);
    $display("pass %0d: %s at sample %0d, %s", stream_pass, both ? "rst_n and hresetn" : "rst_n alone",
             reset_points[stream_pass], idle ? $sformatf("first transfer after it %s", response.name()) : "poller in flight");
    resume_poller(1);
    stream_stop = 1;
  endtask

  int sweep_written [3] = '{0, 0, 0};
  int sweep_kept [3] = '{0, 0, 0};

  task automatic sweep_point(input int kind, input bit on_clk, input int point, input logic [31:0] first_value,
                             input logic [31:0] second_value, input logic [31:0] third_value);
    logic [31:0] data;
    response_t response;
    int waits;
    real address_at;
    real down;
    write_reg(REG_NOTCH_CTRL, first_value);
    expect_reg(REG_NOTCH_CTRL, first_value, "NOTCH_CTRL before the sweep point");
    fork
      ahb.transfer(1, REG_NOTCH_CTRL, 3'b010, second_value, data, response, waits);
      begin
        @(ahb.address_driven);
        address_at = $realtime + hclk_period / 2.0;
        if (!on_clk) begin
          wait_until(point < 0 ? address_at - 3.0 : address_at + 5.0 + point * hclk_period);
        end else begin
          wait_until(address_at);
          repeat (point + 1) @(posedge clk);
          #(clk_period / 2.0);
        end
        down = $realtime;
        if (kind != 1) hresetn = 1'b0;
        if (kind != 0) core_reset_assert();
        wait_until(down + reset_length());
        fork
          if (kind != 1) begin
            @(negedge hclk);
            hresetn = 1'b1;
          end
          if (kind != 0) begin
            #($urandom_range(0, 3000) / 1000.0);
            core_reset_release();
          end
        join
      end
    join
    if (kind != 0) begin
      if (response != ABORTED) void'(judge(response, ahb.address_time, ahb.done_time, REG_NOTCH_CTRL));
      read_reg(REG_NOTCH_CTRL, data);
      if (data === NOTCH_CTRL_RESET) sweep_kept[kind]++;
      else begin
        fail($sformatf("reset %0d at %s point %0d: NOTCH_CTRL reads %h after the core reset", kind,
                       on_clk ? "clk" : "hclk", point, data));
      end
    end else begin
      read_reg(REG_NOTCH_CTRL, data);
      if (data === second_value) sweep_written[0]++;
      else if (data === first_value && response != OKAY) sweep_kept[0]++;
      else fail($sformatf("hresetn at %s point %0d: NOTCH_CTRL reads %h after a write of %h over %h (%s)",
                          on_clk ? "clk" : "hclk", point, data, second_value, first_value, response.name()));
    end
    write_reg(REG_NOTCH_CTRL, third_value);
    expect_reg(REG_NOTCH_CTRL, third_value, "NOTCH_CTRL written after the reset");
  endtask

  // A NOTCH_C(i) write replaces c when the next sample reaches section i, so one sample is taken and
  // given time to pass the cascade before the read-back.
  task automatic check_field(input logic [11:0] address, input logic [31:0] mask, input int sign_bits);
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] expected;
    foreach (patterns[i]) begin
      write_reg(address, patterns[i]);
      if (sign_bits) begin
        stream.send();
        stream.pause(64);
      end
      expected = sign_bits ? sign_extend(patterns[i], sign_bits) : patterns[i] & mask;
      expect_reg(address, expected, $sformatf("field read back of %h", patterns[i]));
    end
    write_reg(address, 0);
    if (sign_bits) stream.send();
  endtask

  function automatic bit mapped(input logic [11:0] address, input int sections);
    return address <= REG_FRAME_CYCLES || (address >= REG_NOTCH_C && address < REG_NOTCH_C + 12'(4 * sections));
  endfunction

  task automatic unmapped(input logic [11:0] address);
    write_reg(address, 32'hFFFF_FFFF);
    expect_reg(address, 0, "unmapped address");
  endtask

  task automatic write_coefficient(input int index, input logic [23:0] real_part, input logic [23:0] imag_part);
    write_reg(REG_COEF_ADDR, index);
    write_reg(REG_COEF_RE, {8'h00, real_part});
    write_reg(REG_COEF_IM, {8'h00, imag_part});
  endtask

  task automatic expect_coefficient(input int index, input logic [23:0] real_part, input logic [23:0] imag_part);
    write_reg(REG_COEF_ADDR, index);
    expect_reg(REG_COEF_RE, sign_extend({8'h00, real_part}, 24), $sformatf("coefficient %0d, real part", index));
    expect_reg(REG_COEF_IM, sign_extend({8'h00, imag_part}, 24), $sformatf("coefficient %0d, imaginary part", index));
  endtask

  longint read_address;
  longint read_done;
  int     read_waits;

  task automatic racing_coefficient_read();
    logic [31:0] count_first;
    logic [31:0] count_last;
    logic [31:0] real_part;
    logic [31:0] imag_part;
    int bin_index;
    int waits;
    response_t response;
    bit found;
    bin_index = int'(snapshots[coefficient_bin][55:48]);
    coefficient_bin = (coefficient_bin + 1) % 7;
    read_reg(REG_FRAME_COUNT, count_first);
    write_reg(REG_COEF_ADDR, bin_index);
    ahb.transfer(0, REG_COEF_RE, 3'b010, 0, real_part, response, waits);
    read_address = edge_at(ahb.address_time);
    read_done = edge_at(ahb.done_time);
    read_waits = waits;
    if (response != OKAY) fail("coefficient read failed");
    if (waits > most_coefficient_wait) most_coefficient_wait = waits;
    if (waits > LONGEST_READ_WAIT) begin
      fail($sformatf("coefficient read of bin %0d waited %0d hclk cycles, the stated longest wait is %0d", bin_index,
                     waits, LONGEST_READ_WAIT));
    end
    read_reg(REG_COEF_IM, imag_part);
    read_reg(REG_FRAME_COUNT, count_last);
    found = 0;
    for (int i = 0; i < extra_count; i++) begin
      if (int'(snapshots[i][55:48]) == bin_index && int'(snapshots[i][71:56]) + 1 >= int'(count_first)
          && int'(snapshots[i][71:56]) <= int'(count_last)
          && real_part === sign_extend({8'h00, snapshots[i][23:0]}, 24)
          && imag_part === sign_extend({8'h00, snapshots[i][47:24]}, 24)) begin
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("coefficient %0d reads (%h, %h) between frame counts %0d and %0d, no state of the model",
                     bin_index, real_part, imag_part, count_first, count_last));
    end
    coefficient_reads++;
  endtask

  // clk edges: the one that took a sample, the next one, and the one nearest a past time

  task automatic wait_accepted(input int index);
    while (stream.accepted <= index) @(negedge clk);
  endtask

  task automatic wait_edge(input longint number);
    while (stream.cycle + 1 < number) @(negedge clk);
  endtask

  function automatic longint edge_at(input real when);
    return stream.cycle - longint'((stream.rise_time - when) / clk_period);
  endfunction

  function automatic longint boundary_edge(input int anchor);
    return stream.accept_edge[anchor] + BOUNDARY_DELAY;
  endfunction

  // coefficient writes placed in the schedule of a running stream

  string stratum_names [4] = '{"multiply pass", "gap before the update", "update", "gap after the update"};
  int    stratum_writes [4] = '{0, 0, 0, 0};
  int    placed_writes = 0;
  int    placed_done = 0;
  bit    coefficient_words_busy = 0;

  // A write placed in the schedule of the frame whose boundary sample is anchor waits while C is held
  // and is served at once in the gaps. One in the multiply pass or the gap after it lands before that
  // frame's update, and one in the update or the gap after it before the next multiply pass.
  task automatic placed_write(input int anchor, input int stratum, input int bin_index, input logic [47:0] word);
    longint boundary;
    longint first;
    longint last;
    longint target;
    longint address_edge;
    longint done_edge;
    logic [31:0] ignored;
    response_t response;
    int waits;
    wait_accepted(anchor);
    boundary = boundary_edge(anchor);
    case (stratum)
      0: begin
        first = boundary + MULTIPLY_START;
        last = boundary + INVERSE_END;
      end
      1: begin
        first = boundary + INVERSE_END;
        last = boundary + FRAME_PERIOD + UPDATE_START;
      end
      2: begin
        first = boundary + FRAME_PERIOD + UPDATE_START;
        last = boundary + FRAME_PERIOD + UPDATE_END;
      end
      default: begin
        first = boundary + FRAME_PERIOD + UPDATE_END;
        last = boundary + FRAME_PERIOD + MULTIPLY_START;
      end
    endcase
    target = first + PLACE_MARGIN + longint'($urandom_range(0, 32'(last - first - 2 * PLACE_MARGIN)));

    wait_edge(target - 200);
    hold_poller();
    wait_edge(target - 40);
    if (coefficient_words_busy) fail("two placed coefficient writes overlap");
    coefficient_words_busy = 1;
    write_reg(REG_COEF_ADDR, 32'(bin_index));
    write_reg(REG_COEF_RE, {8'h00, word[23:0]});
    wait_edge(target);
    ahb.transfer(1, REG_COEF_IM, 3'b010, {8'h00, word[47:24]}, ignored, response, waits);
    address_edge = edge_at(ahb.address_time);
    done_edge = edge_at(ahb.done_time);
    coefficient_words_busy = 0;
    release_poller();

    $display("coefficient %0d written in the %s, %0d cycles after a boundary: done after %0d cycles, %0d waits",
             bin_index, stratum_names[stratum], address_edge - boundary, done_edge - boundary, waits);
    if (response != OKAY) fail($sformatf("placed write of coefficient %0d got %s", bin_index, response.name()));
    if (address_edge < first + PLACE_MARGIN / 2 || address_edge > last - PLACE_MARGIN / 2) begin
      fail($sformatf("placed write issued %0d cycles after the boundary, outside its stratum", address_edge - boundary));
    end
    if (waits > LONGEST_WAIT) fail($sformatf("a coefficient write waited %0d hclk cycles", waits));
    if (stratum % 2 == 1 && waits > REGISTER_WAIT) begin
      fail($sformatf("coefficient write in the %s waited %0d hclk cycles", stratum_names[stratum], waits));
    end
    if (stratum == 0 && done_edge < boundary + INVERSE_END - EDGE_TOLERANCE) begin
      fail($sformatf("coefficient write done %0d cycles after the boundary, inside the multiply pass that ends at %0d",
                     done_edge - boundary, INVERSE_END));
    end
    if (stratum == 2 && done_edge < boundary + FRAME_PERIOD + UPDATE_END - EDGE_TOLERANCE) begin
      fail($sformatf("coefficient write done %0d cycles after the boundary, inside the update that ends at %0d",
                     done_edge - boundary, FRAME_PERIOD + UPDATE_END));
    end
    if (stratum < 2 && done_edge >= boundary + FRAME_PERIOD + UPDATE_START) begin
      fail($sformatf("coefficient write done %0d cycles after the boundary, after the update started", done_edge - boundary));
    end
    if (done_edge >= boundary + FRAME_PERIOD + MULTIPLY_START) begin
      fail($sformatf("coefficient write done %0d cycles after the boundary, after the next multiply pass started",
                     done_edge - boundary));
    end
    stratum_writes[stratum]++;
    placed_done++;
    background--;
  endtask

  // W reloaded at once when PRED_ACTIVE first reads zero after PRED_EN was cleared

  int          reload_bins [16];
  logic [47:0] reload_words [16];
  int          reload_count = 0;
  bit          reload_done = 0;

  task automatic reload_when_inactive(input int anchor);
    logic [31:0] status;
    real last_one;
    real first_zero;
    longint boundary;
    int polls;
    int delay;
    int fall;
    hold_poller();
    last_one = 0.0;
    polls = 0;
    forever begin
      read_reg(REG_STATUS, status);
      if (!(status & STATUS_PRED_ACTIVE)) break;
      last_one = ahb.address_time;
      polls++;
      if (polls > 1000) begin
        fail("PRED_ACTIVE stays one after PRED_EN was cleared");
        break;
      end
    end
    first_zero = ahb.address_time;
    for (int i = 0; i < reload_count; i++) begin
      write_reg(REG_COEF_ADDR, 32'(reload_bins[i]));
      write_reg(REG_COEF_RE, {8'h00, reload_words[i][23:0]});
      write_reg(REG_COEF_IM, {8'h00, reload_words[i][47:24]});
    end
    release_poller();

    // PRED_ACTIVE must read one until the last active frame's update ends, and zero soon after. That
    // update follows a boundary without a prediction, so it ends earlier than in an active frame.
    delay = FRAME_SAMPLES - anchor % FRAME_SAMPLES;
    fall = LAST_UPDATE_END + SPACING * (delay - 1);
    if (stream.accepted <= anchor) begin
      fail($sformatf("PRED_ACTIVE reads zero before sample %0d, the boundary after the last active frame", anchor));
    end else begin
      boundary = boundary_edge(anchor);
      $display("PRED_ACTIVE read one %0d and zero %0d cycles after the boundary, the update ends at %0d; %0d words reloaded",
               edge_at(last_one) - boundary, edge_at(first_zero) - boundary, fall, reload_count);
      if (edge_at(first_zero) < boundary + fall - EDGE_TOLERANCE) begin
        fail($sformatf("PRED_ACTIVE reads zero %0d cycles after the boundary, before the last update ends at %0d",
                       edge_at(first_zero) - boundary, fall));
      end
      if (edge_at(last_one) > boundary + fall + EDGE_TOLERANCE) begin
        fail($sformatf("PRED_ACTIVE still reads one %0d cycles after the boundary", edge_at(last_one) - boundary));
      end
    end
    reload_done = 1;
    background--;
  endtask

  // The first two reads fall in the first active frame, whose multiply pass starts early because no
  // update of an earlier frame runs ahead of it: one before that pass, served at once, and one just
  // after its start, which waits until its inverse transform ends.
  task automatic racing_reads(input int anchor, input int last);
    longint boundary;
    longint target;
    wait_accepted(anchor);
    boundary = boundary_edge(anchor);
    for (int i = 0; stream.accepted < last; i++) begin
      if (i == 0) target = boundary + $urandom_range(160, FIRST_MULTIPLY_START - PLACE_MARGIN - 40);
      if (i == 1) target = boundary + $urandom_range(FIRST_MULTIPLY_START + PLACE_MARGIN, FIRST_MULTIPLY_START + 2 * PLACE_MARGIN);
      if (i < 2) wait_edge(target - 100);
      hold_poller();
      if (i < 2) wait_edge(target);
      racing_coefficient_read();
      release_poller();
      if (i < 2) begin
        $display("coefficient read %0d cycles after the first active boundary: done after %0d cycles, %0d waits",
                 read_address - boundary, read_done - boundary, read_waits);
      end
      if (i == 0 && read_address > boundary + FIRST_MULTIPLY_START - PLACE_MARGIN / 2) begin
        fail("the first coefficient read came too late to fall before the first multiply pass");
      end
      if (i == 0 && read_waits > REGISTER_WAIT) begin
        fail($sformatf("coefficient read before the first multiply pass waited %0d hclk cycles", read_waits));
      end
      if (i == 1 && (read_done < boundary + FIRST_INVERSE_END - EDGE_TOLERANCE
                     || read_done >= boundary + FRAME_PERIOD + UPDATE_START)) begin
        fail($sformatf("coefficient read in the first multiply pass done %0d cycles after its boundary, not after the pass",
                       read_done - boundary));
      end
      if (i >= 1) repeat ($urandom_range(100, 250)) @(negedge clk);
    end
    background--;
  endtask

  // SAT is set once a frame, at one cycle of the residual pass. The first frames find that cycle by
  // back-to-back STATUS reads, and the others place one clearing read on each cycle around it.

  int     saturation_found = 0;
  longint saturation_sum = 0;
  int     saturation_step = -13;
  int     saturation_last = 12;
  int     saturation_before = 0;
  int     saturation_after = 0;
  int     saturation_kept = 0;

  task automatic saturation_read(input int anchor);
    logic [31:0] status;
    logic [31:0] later;
    longint boundary;
    longint previous;
    longint point;
    response_t response;
    int waits;
    wait_accepted(anchor);
    boundary = boundary_edge(anchor);

    if (saturation_found < 3) begin
      wait_edge(boundary + RESIDUAL_START - 120);
      hold_poller();
      previous = stream.cycle;
      status = 0;
      while (!(status & STATUS_SAT) && stream.cycle < boundary + RESIDUAL_END + 200) begin
        read_reg(REG_STATUS, status);
        if (!(status & STATUS_SAT)) previous = edge_at(ahb.address_time);
      end
      if (status & STATUS_SAT) begin
        saturation_sum += (previous + edge_at(ahb.address_time)) / 2 - boundary;
        saturation_found++;
        $display("SAT set between %0d and %0d cycles after the boundary", previous - boundary,
                 edge_at(ahb.address_time) - boundary);
      end else begin
        fail("SAT is not set in the residual pass of a frame with a saturated residual");
      end
      expect_reg(REG_STATUS, 0, "SAT after its clearing read", STATUS_SAT);
      release_poller();
      background--;
      return;
    end

    if (saturation_step > saturation_last) begin
      background--;
      return;
    end
    point = boundary + saturation_sum / saturation_found + saturation_step;
    wait_edge(point - 200);
    hold_poller();
    ahb.acquire();
    wait_edge(point);
    ahb.transfer(0, REG_STATUS, 3'b010, 0, status, response, waits, 1, 1);
    ahb.release_bus();
    wait_edge(boundary + saturation_sum / saturation_found + saturation_last + 40);
    read_reg(REG_STATUS, later);
    if (later & STATUS_SAT) expect_reg(REG_STATUS, 0, "SAT after its clearing read", STATUS_SAT);
    release_poller();
    if (response != OKAY) fail("STATUS read in the SAT sweep failed");
    if ((status & STATUS_SAT) && (later & STATUS_SAT)) saturation_kept++;
    else if (status & STATUS_SAT) saturation_before++;
    else if (later & STATUS_SAT) saturation_after++;
    else fail($sformatf("SAT event lost by a STATUS read %0d cycles from it", saturation_step));
    saturation_step++;
    background--;
  endtask

  // The residuals held when the input stops leave later by exactly the length of the gap, and those
  // released after it at the nominal latency again.
  task automatic held_gap_latency();
    longint gap;
    longint nominal;
    longint latency;
    int wrong;
    gap = stream.accept_edge[held_gap_point] - stream.accept_edge[held_gap_point - 1] - SPACING;
    nominal = LATENCY;
    if (gap != HELD_GAP) fail($sformatf("the gap after sample %0d is %0d cycles, not %0d", held_gap_point - 1, gap, HELD_GAP));
    wrong = 0;
    for (int n = held_gap_point - OUTPUT_LAG; n < held_gap_point + 8; n++) begin
      latency = stream.residual_edge[n] - stream.accept_edge[n];
      if (latency != nominal + (n < held_gap_point ? gap : 0)) begin
        if (wrong == 0) fail($sformatf("residual %0d leaves %0d cycles after its sample across a %0d-cycle gap",
                                       n, latency, gap));
        wrong++;
      end
    end
    $display("gap of %0d cycles after sample %0d: residuals %0d to %0d left %0d cycles after their samples, then %0d",
             gap, held_gap_point - 1, held_gap_point - OUTPUT_LAG, held_gap_point - 1, nominal + gap, nominal);
  endtask

  task automatic long_gap();
    stream.pause(3000);
    if (stream.residuals != stream.accepted - OUTPUT_LAG) begin
      fail($sformatf("%0d residuals out 3000 cycles into a gap, %0d samples taken", stream.residuals, stream.accepted));
    end
  endtask

  task automatic notch_readback(input int n);
    logic [31:0] data;
    read_reg(REG_NOTCH_C, data);
    if (data !== sign_extend({14'h0, notch_history[n - 1]}, 18) && data !== sign_extend({14'h0, notch_history[n - 2]}, 18)) begin
      fail($sformatf("NOTCH_C0 reads %h after sample %0d, the model has %h", data, n - 1,
                     sign_extend({14'h0, notch_history[n - 1]}, 18)));
    end
    if ($signed(data) > C_LIMIT || $signed(data) < -C_LIMIT) begin
      fail($sformatf("NOTCH_C0 reads %0d after sample %0d, beyond 1.0 in magnitude", $signed(data), n - 1));
    end
    if (n % 384 == 0) $display("after sample %0d NOTCH_C0 = %0d", n - 1, $signed(data));
    notch_reads++;
  endtask

  // NOTCH_CTRL and NOTCH_C(i) written against the acceptance of a sample. The offset counts clk edges
  // from the edge that takes the sample to the first one after the write's request, which leaves one
  // hclk edge after its address phase. Every register write crosses in the same number of cycles, so
  // writes at one offset must all land on the same sample. A write that has completed before the edge
  // that takes the sample must land on it, and one whose address phase comes after that edge must not.

  int trial_section [MAX_TRIALS];
  int trial_offset [MAX_TRIALS];
  int trial_rule [MAX_TRIALS];
  int trial_count = 0;

  function automatic longint edge_after(input real when);
    return longint'($floor(when / clk_period + 0.5)) + 1;
  endfunction

  task automatic placed_notch_write(input int n, input int offset, input logic [11:0] address, input logic [31:0] value);
    longint earliest;
    longint accept;
    longint measured;
    real drive;
    logic [31:0] ignored;
    response_t response;
    int waits;
    earliest = stream.accept_edge[n - 1] + SPACING + 2;
    ahb.acquire();
    @(negedge hclk);

    // the first falling hclk edge from which the write's request comes late enough for the sample
    drive = $realtime;
    accept = edge_after(drive + 1.5 * hclk_period) - offset;
    while (accept < earliest || accept < stream.cycle + 3) begin
      drive += hclk_period;
      accept = edge_after(drive + 1.5 * hclk_period) - offset;
    end
    fork
      begin
        wait_until(drive);
        ahb.transfer(1, address, 3'b010, value, ignored, response, waits, 1, 1);
      end
      begin
        @(negedge clk);
        while (stream.cycle + 1 < accept) @(negedge clk);
        stream.offer(stream.samples[n][13:0], 1);
      end
    join
    ahb.release_bus();
    sample_sent = 1;
    measured = edge_after(ahb.address_time + hclk_period) - stream.accept_edge[n];
    if (response != OKAY) fail($sformatf("placed write at 0x%03h got %s", address, response.name()));
    if (measured != offset) fail($sformatf("write at 0x%03h placed at offset %0d, aimed at %0d", address, measured, offset));
    trial_section[trial_count] = address == REG_NOTCH_CTRL ? -1 : int'(address - REG_NOTCH_C) / 4;
    trial_offset[trial_count] = offset;
    if (ahb.done_time < (stream.accept_edge[n] - 0.5) * clk_period) trial_rule[trial_count] = 1;
    else if (ahb.address_time > (stream.accept_edge[n] - 0.5) * clk_period) trial_rule[trial_count] = 2;
    else trial_rule[trial_count] = 0;
    trial_count++;
  endtask

  // Each trial shows the write on its own sample (order 1) or on the next (order 2), or on neither
  // when one of its residuals follows no order. The order may change with the offset only once, from 1
  // to 2, and never differs between the registers.
  task automatic notch_order_results();
    int first;
    int last;
    int own;
    int next;
    int neither;
    int outcome;
    int offset_outcome;
    int lowest;
    int highest;
    int done_before;
    int issued_after;
    string line;
    done_before = 0;
    issued_after = 0;
    own = 0;
    next = 0;
    neither = 0;
    first = 1000;
    last = -1000;
    lowest = 1000;
    highest = -1000;
    if (trial_count != extra_count) fail($sformatf("%0d placed notch writes of %0d", trial_count, extra_count));
    for (int t = 0; t < trial_count; t++) begin
      if (trial_offset[t] < lowest) lowest = trial_offset[t];
      if (trial_offset[t] > highest) highest = trial_offset[t];
    end
    for (int offset = lowest; offset <= highest; offset++) begin
      line = "";
      offset_outcome = 0;
      for (int t = 0; t < trial_count; t++) begin
        if (trial_offset[t] != offset) continue;
        outcome = stream.broken[t] ? 0 : stream.order[t];
        line = {line, $sformatf(" %s %s", trial_section[t] < 0 ? "NOTCH_CTRL" : $sformatf("NOTCH_C%0d", trial_section[t]),
                                outcome == 1 ? "own" : outcome == 2 ? "next" : "neither")};
        if (outcome == 1) own++;
        else if (outcome == 2) next++;
        else neither++;
        if (outcome == 1 && offset > last) last = offset;
        if (outcome == 2 && offset < first) first = offset;
        if (outcome != 0 && offset_outcome != 0 && outcome != offset_outcome) begin
          fail($sformatf("notch writes at offset %0d landed on different samples", offset));
        end
        if (outcome != 0) offset_outcome = outcome;
        if (outcome != 0 && trial_rule[t] != 0 && outcome != trial_rule[t]) begin
          fail($sformatf("notch write at offset %0d, %s, landed on the %s sample", offset,
                         trial_rule[t] == 1 ? "done before the sample was taken" : "issued after the sample was taken",
                         outcome == 1 ? "same" : "next"));
        end
        if (trial_rule[t] == 1) done_before++;
        if (trial_rule[t] == 2) issued_after++;
      end
      $display("offset %0d:%s", offset, line);
    end
    $display("notch writes: %0d on their own sample, %0d on the next, %0d on neither", own, next, neither);
    $display("notch writes: %0d done before their sample was taken, %0d issued after it", done_before, issued_after);
    if (done_before == 0 || issued_after == 0) fail("the offsets do not reach both ends of the stated rule");
    if (neither != 0) fail($sformatf("%0d notch writes landed on neither sample", neither));
    if (own == 0 || next == 0) fail("the offsets do not span the sample's acceptance");
    if (last >= first) begin
      fail($sformatf("a notch write at offset %0d landed on its own sample and one at offset %0d on the next", last, first));
    end
  endtask

  // A coefficient read with the input stopped in a multiply pass waits for the pass to end and no
  // longer, since the update that follows needs samples that do not come. A bus reset follows. When the
  // read is cut short by that reset instead, the core still finishes it, and the read in the first cycle
  // after the reset waits for that.
  localparam int STOP_LIMIT = 3000;
  int stops = 0;

  logic [31:0] stop_data;
  response_t   stop_response;
  int          stop_waits;
  bit          stop_done;

  // a read on the held bus, left waiting after limit hclk cycles
  task automatic read_stopped(input logic [11:0] address, input bit now, input int limit);
    longint cycles;
    stop_done = 0;
    fork
      begin
        ahb.transfer(0, address, 3'b010, 0, stop_data, stop_response, stop_waits, now, 1);
        stop_done = 1;
      end
    join_none
    @(ahb.address_driven);
    cycles = ahb.cycle;
    while (!stop_done && ahb.cycle < cycles + limit) @(negedge hclk);
  endtask

  task automatic stopped_read(input int anchor, input int bin_index, input bit cut, input logic [23:0] real_part,
                              input logic [23:0] imag_part);
    longint boundary;
    logic [31:0] data;
    logic [31:0] imag_read;
    response_t response;
    int waits;
    boundary = boundary_edge(anchor);
    hold_poller();
    write_reg(REG_COEF_ADDR, 32'(bin_index));
    ahb.wait_limit = 10 * STOP_LIMIT;
    ahb.acquire();
    read_stopped(REG_COEF_RE, 0, cut ? 20 : STOP_LIMIT);
    data = stop_data;
    if (cut && stop_done) fail("COEF_RE read in a multiply pass did not wait");
    if (!cut && !stop_done) begin
      fail($sformatf("COEF_RE read with the input stopped %0d cycles after the boundary still waits after %0d hclk cycles",
                     stream.cycle - boundary, STOP_LIMIT));
    end
    if (!cut && stop_done) begin
      $display("COEF_RE read with the input stopped: issued %0d cycles after the boundary, done after %0d, %0d waits",
               edge_at(ahb.address_time) - boundary, edge_at(ahb.done_time) - boundary, stop_waits);
      if (stop_response != OKAY) fail($sformatf("COEF_RE read with the input stopped got %s", stop_response.name()));
      if (stop_waits > LONGEST_READ_WAIT) begin
        fail($sformatf("COEF_RE read with the input stopped waited %0d hclk cycles", stop_waits));
      end
      if (edge_at(ahb.done_time) < boundary + INVERSE_END - EDGE_TOLERANCE) begin
        fail($sformatf("COEF_RE read done %0d cycles after the boundary, inside the multiply pass",
                       edge_at(ahb.done_time) - boundary));
      end
    end

    // bus reset, then a read in its first cycle
    @(negedge hclk);
    hresetn = 1'b0;
    wait_until($realtime + reset_length());
    @(negedge hclk);
    hresetn = 1'b1;
    wait (stop_done);
    read_stopped(REG_ID, 1, STOP_LIMIT);
    if (!stop_done) begin
      fail($sformatf("ID read after hresetn, with the input stopped, still waits after %0d hclk cycles", STOP_LIMIT));
      $display("BENCH FAIL: the bus does not recover while the input is stopped");
      $finish;
      return;
    end
    $display("ID read in the first cycle after hresetn: %s after %0d waits, done %0d cycles after the boundary",
             stop_response.name(), stop_waits, edge_at(ahb.done_time) - boundary);
    if (stop_response != OKAY || stop_data !== ID_VALUE) begin
      fail($sformatf("ID read after hresetn got %s %h", stop_response.name(), stop_data));
    end
    if (cut && stop_waits > LONGEST_READ_WAIT) fail($sformatf("ID read after hresetn waited %0d hclk cycles", stop_waits));
    if (cut && edge_at(ahb.done_time) < boundary + INVERSE_END) begin
      fail("ID read after hresetn done before the coefficient read that the reset cut short");
    end
    if (!cut && stop_waits > REGISTER_WAIT) fail($sformatf("ID read after hresetn waited %0d hclk cycles", stop_waits));

    // W as the update before the multiply pass left it
    if (cut) ahb.transfer(0, REG_COEF_RE, 3'b010, 0, data, response, waits, 0, 1);
    ahb.transfer(0, REG_COEF_IM, 3'b010, 0, imag_read, response, waits, 0, 1);
    if (data !== sign_extend({8'h00, real_part}, 24) || imag_read !== sign_extend({8'h00, imag_part}, 24)) begin
      fail($sformatf("coefficient %0d reads (%h, %h) with the input stopped, the model has (%h, %h)", bin_index, data,
                     imag_read, sign_extend({8'h00, real_part}, 24), sign_extend({8'h00, imag_part}, 24)));
    end
    ahb.release_bus();
    ahb.wait_limit = 2000;
    release_poller();
    stops++;
  endtask

  task automatic load_trials();
    logic [31:0] trials [MAX_TRIALS];
    if (extra_count > MAX_TRIALS) fail($sformatf("%s holds %0d trials", case_folder, extra_count));
    $readmemh({case_folder, "/trials.hex"}, trials, 0, extra_count - 1);
    stream.load_orders(case_folder, trials, extra_count);
  endtask

  // Another case in the same run, from a core reset. The reset is asserted after a rising edge, away
  // from the falling edge at which the monitor checks the residual port.
  task automatic next_case(input string name);
    @(posedge clk);
    core_reset_assert();
    wait_until(core_down[core_resets - 1] + reset_length());
    @(negedge clk);
    core_reset_release();
    case_name = name;
    load_case(name);
    stream.compared = 0;
    notch_reads = 0;
    wait_ready(0);
    if (compare_energies) begin
      if (!poll_on) begin
        poll_on = 1;
        fork energy_poller(); join_none
      end
      resume_poller(1);
    end
    stream_case(0, counts[0]);
    finish_case();
    case_results(name);
  endtask

  task automatic case_results(input string name);
    case (name)
      "notch_timing": notch_order_results();
      "notch_jump", "notch_strong": begin
        $display("%0d NOTCH_C0 reads followed the model, %0d residuals at full scale", notch_reads, stream.rails);
        if (stream.rails != 0) fail($sformatf("%0d residuals of the %s case sit at full scale", stream.rails, name));
      end
      "coef_stop": if (stops != 2) fail($sformatf("%0d coefficient reads with the input stopped, the case has 2", stops));
      default: ;
    endcase
  endtask

  task automatic sticky_step(input bit drop);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] flag;
    response_t response;
    int waits;
    longint event_edge;
    real start;
    real edge_time;
    flag = drop ? STATUS_DROP : STATUS_EARLY;
    read_reg(REG_STATUS, first);
    if (first & flag) fail("sticky bit set before its event");

    // the event's rising edge, some 40 cycles ahead, and a read placed around it
    ahb.acquire();
    @(negedge clk);
    event_edge = stream.cycle + 40;
    edge_time = stream.rise_time + 40 * clk_period;
    start = edge_time - (sweep_step + 2) * clk_period - hclk_period / 2.0;
    fork
      begin
        wait_until(start);
        @(negedge hclk);
        ahb.transfer(0, REG_STATUS, 3'b010, 0, second, response, waits, 1, 1);
      end
      begin
        if (!drop) begin
          while (stream.cycle + 1 < event_edge - 4) @(negedge clk);
          stream.offer(stream.samples[stream.accepted][13:0], 1);
          sample_sent = 1;
        end
        while (stream.cycle + 1 < event_edge) @(negedge clk);
        stream.offer(14'($urandom()), 0);
      end
    join
    ahb.release_bus();
    if (response != OKAY) fail("STATUS read in the sweep failed");
    read_reg(REG_STATUS, third);
    if (!(second & flag) && !(third & flag)) begin
      lost_events++;
      fail($sformatf("%s event %0d cycles into a STATUS read was lost", drop ? "DROP" : "EARLY", sweep_step));
    end
    if ((second & flag) && (third & flag)) kept_in_read++;
    if (third & flag) expect_reg(REG_STATUS, 0, "sticky bit after its clearing read", flag);
    sweep_step++;
  endtask

  // A read in the first hclk cycle after hresetn meets the core half of the handshake still in reset. Its
  // request may be taken only once that half has left reset at the second clk edge and the request has
  // then passed the four synchronizer flops and the address capture, so the acknowledge toggles at the
  // eighth clk edge at the earliest. Four hclk flops and the registered response follow, so the read
  // cannot end before the fifth hclk edge after the first one that follows that clk edge.
  task automatic first_read_after_bus_reset(input int pulses);
    logic [31:0] data;
    response_t response;
    int waits;
    int fewest;
    int most;
    real earliest;
    fewest = 1000;
    most = 0;
    for (int i = 0; i < pulses; i++) begin
      ahb.acquire();
      repeat (1 + i % 4) @(negedge hclk);
      hresetn = 1'b0;
      wait_until($realtime + reset_length());
      @(negedge hclk);
      hresetn = 1'b1;
      fork
        ahb.transfer(0, REG_CTRL, 3'b010, 0, data, response, waits, 1, 1);
        begin
          repeat (8) @(posedge clk);
          @(posedge hclk);
          earliest = $realtime + 5.0 * hclk_period;
        end
      join
      ahb.release_bus();
      if (response != OKAY || data !== 32'hFF00_0A51) begin
        fail($sformatf("read in the first cycle after hresetn got %s %h", response.name(), data));
      end else if (ahb.done_time < earliest - 0.01) begin
        fail($sformatf("read in the first cycle after hresetn ended %0.1f ns before its request can cross",
                       earliest - ahb.done_time));
      end
      if (waits < fewest) fewest = waits;
      if (waits > most) most = waits;
    end
    $display("%0d reads in the first cycle after hresetn: %0d to %0d wait cycles", pulses, fewest, most);
  endtask

  task automatic check_bus();
    int sections;
    int most;
    logic [31:0] data;
    logic [31:0] enable_mask;
    response_t response;
    int waits;
    real down;
    expect_reset_values(3);

    // sections present
    write_reg(REG_NOTCH_CTRL, NOTCH_CTRL_RESET | 32'h3F);
    read_reg(REG_NOTCH_CTRL, data);
    enable_mask = data & 32'h3F;
    sections = $countones(enable_mask);
    if (enable_mask != (32'h1 << sections) - 1 || sections < 3 || sections > 6) begin
      fail($sformatf("NOTCH_CTRL.EN reads %b, not 3 to 6 sections from bit 0", enable_mask[5:0]));
    end
    $display("%0d notch sections", sections);
    write_reg(REG_NOTCH_CTRL, NOTCH_CTRL_RESET);
    for (int i = 3; i < sections; i++) begin
      expect_reg(REG_NOTCH_C + 12'(4 * i), 0, $sformatf("NOTCH_C%0d after reset", i));
    end

    // read and write fields
    check_field(REG_CTRL, CTRL_MASK, 0);
    check_field(REG_NOTCH_CTRL, NOTCH_CTRL_MASK | enable_mask, 0);
    check_field(REG_COEF_ADDR, 32'hFF, 0);
    for (int i = 0; i < sections; i++) check_field(REG_NOTCH_C + 12'(4 * i), 32'h3FFFF, 18);
    write_reg(REG_CTRL, CTRL_RESET);
    write_reg(REG_NOTCH_CTRL, NOTCH_CTRL_RESET);

    // coefficient words
    write_coefficient(5, 24'h800001, 24'h7FFFFF);
    write_coefficient(0, 24'h123456, 24'hFEDCBA);
    write_coefficient(128, 24'h7FFFFF, 24'h800000);
    expect_coefficient(5, 24'h800001, 24'h7FFFFF);
    expect_coefficient(0, 24'h123456, 24'hFEDCBA);
    expect_coefficient(128, 24'h7FFFFF, 24'h800000);
    write_reg(REG_COEF_ADDR, 5);
    write_reg(REG_COEF_RE, 32'h0011_1111);
    expect_coefficient(5, 24'h800001, 24'h7FFFFF);
    write_reg(REG_COEF_ADDR, 6);
    expect_reg(REG_COEF_IM, 32'h007F_FFFF, "COEF_IM holds the imaginary part of the last COEF_RE read");

    // read-only registers ignore writes
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      logic [31:0] original;
      address = i == 0 ? REG_ID : i == 1 ? REG_ERR_ENERGY : i == 2 ? REG_FRAME_COUNT : REG_FRAME_CYCLES;
      read_reg(address, original);
      write_reg(address, ~original);
      expect_reg(address, original, "read-only register after a write");
    end

    // unmapped words read zero and ignore writes, and no mapped register has an alias
    for (int address = 12'h028; address < 12'h040; address += 4) unmapped(12'(address));
    for (int i = sections; i < 8; i++) unmapped(REG_NOTCH_C + 12'(4 * i));
    for (int bit_index = 6; bit_index < 12; bit_index++) begin
      for (int i = 0; i < 4; i++) begin
        logic [11:0] alias_address;
        alias_address = (i == 0 ? REG_CTRL : i == 1 ? REG_NOTCH_CTRL : i == 2 ? REG_COEF_ADDR : REG_NOTCH_C)
                        | 12'(1 << bit_index);
        if (!mapped(alias_address, sections)) unmapped(alias_address);
      end
    end
    unmapped(12'hFFC);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after writes to other addresses");
    expect_reg(REG_NOTCH_CTRL, NOTCH_CTRL_RESET, "NOTCH_CTRL after writes to other addresses");
    expect_reg(REG_COEF_ADDR, 6, "COEF_ADDR after writes to other addresses");
    stream.send();
    stream.pause(64);
    expect_reg(REG_NOTCH_C, 0, "NOTCH_C0 after writes to other addresses");

    // byte address bits 1:0 are ignored
    expect_reg(12'h001, ID_VALUE, "ID at byte address 1");
    expect_reg(12'h003, ID_VALUE, "ID at byte address 3");
    write_reg(12'h006, 32'hFF00_0A51);
    expect_reg(REG_CTRL, 32'hFF00_0A51, "CTRL written at byte address 6");
    write_reg(REG_CTRL, CTRL_RESET);

    // sizes other than a word end with ERROR and touch nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb.transfer(0, REG_ID, 3'(size), 0, data, response, waits);
      if (response != ERROR) fail($sformatf("read of size %0d got %s", size, response.name()));
      ahb.transfer(1, REG_CTRL, 3'(size), 32'h0000_0F71, data, response, waits);
      if (response != ERROR) fail($sformatf("write of size %0d got %s", size, response.name()));
      write_reg(REG_COEF_ADDR, 5);
      ahb.transfer(1, REG_COEF_IM, 3'(size), 32'h0000_0001, data, response, waits);
      if (response != ERROR) fail($sformatf("COEF_IM write of size %0d got %s", size, response.name()));
    end
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after writes of other sizes");
    expect_coefficient(5, 24'h800001, 24'h7FFFFF);

    // IDLE, BUSY, not selected, and selected while another slave holds hready low
    ahb.idle_transfer(2'b00, REG_CTRL);
    ahb.idle_transfer(2'b01, REG_CTRL);
    ahb.unselected_write(REG_CTRL, 32'h0000_0F71);
    ahb.write_while_not_ready(REG_CTRL, 32'h0000_0F71, 3);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after IDLE, BUSY, unselected and not-ready cycles");

    // every access with the core in reset ends with ERROR
    core_reset_assert();
    repeat (5) @(negedge hclk);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? REG_ID : i == 1 ? REG_CTRL : i == 2 ? REG_STATUS : REG_COEF_RE;
      ahb.transfer(i == 1, address, 3'b010, 32'h0000_0F71, data, response, waits);
      if (response != ERROR) fail($sformatf("transfer at 0x%03h with the core in reset got %s", address, response.name()));
    end
    @(negedge clk);
    core_reset_release();
    wait_ready(0);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after writes during the core reset");

    // a transfer that waits when the core reset asserts
    fork
      ahb.transfer(0, REG_ID, 3'b010, 0, data, response, waits);
      begin
        @(ahb.address_driven);
        #(hclk_period * 1.5 + 2.0);
        core_reset_assert();
        wait_until(core_down[core_resets - 1] + reset_length());
        core_reset_release();
      end
    join
    void'(judge(response, ahb.address_time, ahb.done_time, REG_ID));
    if (response != ERROR) fail($sformatf("register read waiting at the core reset got %s", response.name()));
    wait_ready(0);

    // a coefficient read waiting on the post-reset clear when the core reset asserts again
    core_reset_assert();
    wait_until(core_down[core_resets - 1] + reset_length());
    core_reset_release();
    repeat (4) @(negedge hclk);
    fork
      ahb.transfer(0, REG_COEF_RE, 3'b010, 0, data, response, waits);
      begin
        @(ahb.address_driven);
        repeat (12) @(negedge hclk);
        core_reset_assert();
        wait_until(core_down[core_resets - 1] + reset_length());
        core_reset_release();
      end
    join
    if (response != ERROR) fail($sformatf("coefficient read waiting on the clear got %s at the core reset", response.name()));
    wait_ready(0);

    // a transfer in the first cycle after each reset
    ahb.acquire();
    @(negedge hclk);
    hresetn = 1'b0;
    down = $realtime;
    wait_until(down + reset_length());
    @(negedge hclk);
    hresetn = 1'b1;
    ahb.transfer(1, REG_CTRL, 3'b010, 32'hFF00_0A51, data, response, waits, 1, 1);
    if (response != OKAY) fail($sformatf("write in the first cycle after hresetn got %s", response.name()));
    ahb.release_bus();
    expect_reg(REG_CTRL, 32'hFF00_0A51, "CTRL written in the first cycle after hresetn");
    first_read_after_bus_reset(10);

    ahb.acquire();
    core_reset_assert();
    wait_until(core_down[core_resets - 1] + reset_length());
    @(negedge clk);
    core_reset_release();
    ahb.transfer(0, REG_ID, 3'b010, 0, data, response, waits, 1, 1);
    if (judge(response, ahb.address_time, ahb.done_time, REG_ID) && data !== ID_VALUE) fail("ID read after rst_n");
    $display("read in the first cycle after rst_n: %s", response.name());
    repeat (3) @(negedge hclk);
    ahb.transfer(0, REG_ID, 3'b010, 0, data, response, waits, 0, 1);
    if (response != OKAY || data !== ID_VALUE) fail($sformatf("ID read 3 cycles after rst_n got %s %h", response.name(), data));
    ahb.release_bus();
    wait_ready(0);

    // the clear empties the coefficient memory
    expect_reset_values(sections);
    write_coefficient(64, 24'h0ABCDE, 24'h765432);
    core_reset_assert();
    wait_until(core_down[core_resets - 1] + reset_length());
    core_reset_release();
    wait_ready(0);
    expect_coefficient(64, 0, 0);

    // wait states of plain register reads and writes
    most = 0;
    for (int i = 0; i < 16; i++) begin
      ahb.transfer(i % 2, i % 2 ? REG_COEF_ADDR : REG_ID, 3'b010, 32'(i), data, response, waits);
      if (waits > most) most = waits;
      if (i % 2 == 0 && (waits < READ_WAIT_MIN || waits > READ_WAIT_MAX)) begin
        fail($sformatf("a register read got %0d wait states, not %0d to %0d", waits, READ_WAIT_MIN, READ_WAIT_MAX));
      end
      if (i % 2 == 1 && (waits < WRITE_WAIT_MIN || waits > WRITE_WAIT_MAX)) begin
        fail($sformatf("a register write got %0d wait states, not %0d to %0d", waits, WRITE_WAIT_MIN, WRITE_WAIT_MAX));
      end
    end
    $display("register access: at most %0d wait cycles", most);
  endtask

  // each reset asserted in every hclk and clk cycle of a register write's transfer
  task automatic reset_sweep();
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] third_value;
    logic [31:0] data;
    response_t response;
    int waits;
    int points;
    first_value = 32'h5555_0A05;
    second_value = 32'hAAAA_0502;
    third_value = 32'h1234_0301;
    write_reg(REG_NOTCH_CTRL, first_value);
    ahb.transfer(1, REG_NOTCH_CTRL, 3'b010, second_value, data, response, waits);
    points = waits + 3;
    $display("a register write waits %0d cycles; sweeping %0d hclk and %0d clk points per reset",
             waits, points + 1, int'((points + 1) * hclk_period / clk_period) + 1);
    for (int kind = 0; kind < 3; kind++) begin
      for (int point = -1; point < points; point++) begin
        sweep_point(kind, 0, point, first_value, second_value, third_value);
      end
      for (int point = 0; point <= int'((points + 1) * hclk_period / clk_period); point++) begin
        sweep_point(kind, 1, point, first_value, second_value, third_value);
      end
    end
    wait_ready(0);
    $display("hresetn alone: register written at %0d points, kept at %0d", sweep_written[0], sweep_kept[0]);
    $display("rst_n alone: reset value at %0d points; rst_n and hresetn: reset value at %0d points", sweep_kept[1],
             sweep_kept[2]);
  endtask

  real first_coefficient_done = 0.0;
  int  sweep_step = -2;
  int  sweep_last = 14;
  int  kept_in_read = 0;
  int  lost_events = 0;

  // tests, around one stream of the case

  task automatic coef_startup();
    real released;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_down[0] = 0.0;
    core_up[0] = 1.0e30;
    core_resets = 1;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (6) @(negedge hclk);
    @(negedge clk);
    core_reset_release();
    released = $realtime;
    stream.monitor_on = 1;
    fork
      begin
        // samples from the first cycle on, all before READY
        for (int i = 0; i < 31; i++) begin
          stream.offer(14'($urandom()), 0);
          stream.dropped++;
          stream.pause(SPACING - 1);
        end
      end
      begin
        // the events of sample 0 open with a coefficient write that must wait for the clear
        apply_events(0);
      end
    join
    if (first_coefficient_done < released + CLEAR_CYCLES * clk_period) begin
      fail($sformatf("coefficient write completed %0.1f cycles after rst_n, before the clear ends",
                     (first_coefficient_done - released) / clk_period));
    end
    $display("first coefficient write completed %0.1f cycles after rst_n rose",
             (first_coefficient_done - released) / clk_period);
    wait_ready(1);
  endtask

  task automatic sticky_drop_sweep();
    real released;
    sweep_step = -2;
    kept_in_read = 0;
    while (sweep_step <= sweep_last) begin
      core_reset_assert();
      wait_until(core_down[core_resets - 1] + reset_length());
      core_reset_release();
      released = $realtime;
      repeat (4) @(negedge hclk);
      while (sweep_step <= sweep_last && $realtime + 120 * clk_period < released + (CLEAR_CYCLES - 8) * clk_period) begin
        sticky_step(1);
      end
      wait_ready(0);
    end
    $display("DROP offered at %0d positions around a clearing STATUS read: %0d lost, %0d read as one and kept",
             sweep_last + 3, lost_events, kept_in_read);
    sweep_step = -2;
    kept_in_read = 0;
    lost_events = 0;
  endtask

  task automatic workload_figures();
    logic [31:0] cycles;
    longint latency;
    read_reg(REG_FRAME_CYCLES, cycles);
    latency = worst_latency(0, stream.residuals - 1);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE frame_cycles %0d", cycles[15:0]);
    if (latency < 0) fail("no residual at the nominal rate to measure the latency on");
    if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
    if (latency != best_latency(0, stream.residuals - 1)) fail("latency differs between samples at the nominal rate");
    if (latency != LATENCY) fail($sformatf("latency %0d cycles, the schedule gives %0d", latency, LATENCY));
    if (cycles[15:0] > FRAME_LIMIT) fail($sformatf("FRAME_CYCLES %0d exceeds %0d", cycles[15:0], FRAME_LIMIT));
    if (cycles[15:0] != INVERSE_END) fail($sformatf("FRAME_CYCLES reads %0d, the schedule gives %0d", cycles[15:0], INVERSE_END));
    expect_reg(REG_STATUS, STATUS_READY | STATUS_PRED_ACTIVE, "STATUS after the workload", STATUS_DEFINED);
    $display("register waits: at most %0d hclk cycles over %0d transfers", ahb.most_waits, ahb.transfers);
  endtask

  task automatic delay_figures();
    longint latency;
    longint worst;
    worst = -1;
    for (int i = 0; i < extra_count; i++) begin
      latency = worst_latency(int'(phases[i][39:24]), int'(phases[i][23:8]));
      $display("samples %0d to %0d, D = %0d: latency %0d cycles", phases[i][39:24], phases[i][23:8], phases[i][7:0], latency);
      if (latency < 0) fail($sformatf("no residual at the nominal rate with D = %0d", phases[i][7:0]));
      if (worst >= 0 && latency >= 0 && latency != worst) fail("latency depends on D");
      if (latency > worst) worst = latency;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds %0d", worst, LATENCY_LIMIT));
    if (worst != LATENCY) fail($sformatf("latency %0d cycles, the schedule gives %0d", worst, LATENCY));
  endtask

  // the predictor must not learn a white wanted signal, so its residual energy may not fall
  task automatic white_energy();
    real early;
    real late;
    early = 0.0;
    late = 0.0;
    for (int k = 1; k < 9; k++) early += energy_read[k];
    for (int k = frame_total - 8; k < frame_total; k++) late += energy_read[k];
    $display("mean ERR_ENERGY %0.0f in frames 1 to 8, %0.0f in the last eight", early / 8.0, late / 8.0);
    if (late < 0.9 * early) fail("the residual energy of the white signal falls");
  endtask

  string case_name = "";
  int    passes = 1;

  initial begin
    bit saturated;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns", test, seed, clk_period);
    case (test)
      "workload", "resets", "coef", "delay", "early_gap", "burst", "sweep", "sticky", "white": case_name = test;
      "notch_timing", "notch_jump", "notch_strong", "coef_stop": case_name = test;
      "ahb": case_name = "";
      default: begin
        fail({"no test named ", test});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    if (case_name != "") load_case(case_name);
    if (test == "coef") coef_startup();
    else startup();

    case (test)
      "ahb": check_bus();
      "resets": begin
        reset_sweep();
        // core resets cycle through rst_n with the poller in flight, rst_n with the bus idle, and both
        passes = 8;
        ahb_reset_point = $urandom_range(250, 500);
        reset_points[0] = $urandom_range(ahb_reset_point + 150, 1000);
        for (int i = 1; i < passes - 1; i++) reset_points[i] = $urandom_range(170, 1000);
        reset_points[passes - 1] = -1;
        $display("hresetn alone at sample %0d; core resets at samples %0d %0d %0d %0d %0d %0d %0d", ahb_reset_point,
                 reset_points[0], reset_points[1], reset_points[2], reset_points[3], reset_points[4], reset_points[5],
                 reset_points[6]);
      end
      "burst": begin
        saturated = 0;
        for (int k = 0; k < frame_total; k++) if (energies[k] == 32'hFFFF_FFFF) saturated = 1;
        if (!saturated || saturated_frames == 0) fail("the burst case holds no saturated frame");
      end
      "sticky": sticky_drop_sweep();
      default: ;
    endcase

    if (case_name != "") begin
      poll_on = compare_energies;
      if (poll_on) fork energy_poller(); join_none
      for (stream_pass = 0; stream_pass < passes; stream_pass++) begin
        stream_stop = 0;
        if (stream_pass > 0) next_event = 0;
        stream_case(stream.accepted, counts[0]);
        if (!stream_stop) break;
      end
      if (stream_pass != passes - 1) fail("the stream passes did not run in order");
      finish_case();
    end

    case (test)
      "ahb": next_case("notch_timing");
      "notch_timing", "notch_jump", "notch_strong", "coef_stop": case_results(test);
      "workload": workload_figures();
      "coef": begin
        $display("%0d coefficient reads against the updates, longest wait %0d hclk cycles", coefficient_reads,
                 most_coefficient_wait);
        if (coefficient_reads < 8) fail("too few coefficient reads");
        $display("%0d of %0d placed coefficient writes: %0d in the multiply pass, %0d in the gap before the update, %0d in the update, %0d in the gap after it",
                 placed_done, placed_writes, stratum_writes[0], stratum_writes[1], stratum_writes[2], stratum_writes[3]);
        if (placed_done != placed_writes || placed_writes == 0) fail("not every placed coefficient write was made");
        foreach (stratum_writes[i]) if (stratum_writes[i] == 0) fail({"no coefficient write placed in the ", stratum_names[i]});
        if (!reload_done) fail("W was not reloaded after the predictor stopped");
      end
      "delay": delay_figures();
      "early_gap": begin
        $display("%0d early offers, %0d STATUS.EARLY checks", stream.early, early_checks);
        if (early_checks < 10 || stream.early < 40) fail("too few early offers");
        held_gap_latency();
        next_case("coef_stop");
      end
      "burst": begin
        if (!sat_before_checked) fail("STATUS.SAT was not read before the burst");
        expect_reg(REG_STATUS, STATUS_SAT, "STATUS.SAT after the burst", STATUS_SAT);
        expect_reg(REG_STATUS, 0, "STATUS.SAT after a clearing read", STATUS_SAT);
      end
      "sweep": begin
        $display("%0d NOTCH_C0 reads followed the model", notch_reads);
        next_case("notch_jump");
        next_case("notch_strong");
      end
      "white": white_energy();
      "sticky": begin
        if (sweep_step <= sweep_last) fail("the EARLY sweep did not finish");
        $display("EARLY offered at %0d positions around a clearing STATUS read: %0d lost, %0d read as one and kept",
                 sweep_last + 3, lost_events, kept_in_read);
        $display("SAT read at %0d positions around its event: %0d before it, %0d after it, %0d read as one and kept",
                 saturation_last + 14, saturation_before, saturation_after, saturation_kept);
        if (saturation_step <= saturation_last) fail("the SAT sweep did not finish");
        if (saturation_before == 0 || saturation_after + saturation_kept == 0) fail("the SAT sweep does not span its event");
      end
      default: ;
    endcase

    if (ahb.most_waits > LONGEST_WAIT) fail($sformatf("a transfer waited %0d hclk cycles", ahb.most_waits));
    if (failures == 0 && stream.mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #1.5ms;
    fail("watchdog: the test did not end within 1.5 ms");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
