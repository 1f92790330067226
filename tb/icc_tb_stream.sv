module icc_tb_stream
  import icc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        smp_valid,
  output logic [13:0] smp_data,
  input  logic        res_valid,
  input  logic [15:0] res_data
);

  // clk rising edges since time zero, and the time of the last one
  longint cycle = 0;
  real    rise_time = 0.0;

  // case data
  logic [15:0] samples [MAX_SAMPLES];
  logic [15:0] expected [MAX_SAMPLES];
  int          sample_count = 0;
  int          expected_count = 0;

  // accepted samples since the last core reset, by the edge that took them
  longint accept_edge [MAX_SAMPLES];
  int     accepted = 0;
  int     offered = 0;
  int     early = 0;
  int     dropped = 0;

  // residual monitor
  bit          monitor_on = 0;
  int          residuals = 0;
  int          compared = 0;
  longint      residual_edge [MAX_SAMPLES];
  bit          have_offset = 0;
  longint      offset = 0;
  logic [15:0] last_data;
  bit          last_known = 0;
  int          mismatches = 0;
  int          rails = 0;

  // Residuals of a trial whose write may land on either of two samples follow one of two orders,
  // the same one throughout the trial. The first residual in which the orders differ picks it.
  logic [15:0] alternate [MAX_SAMPLES];
  int          trial_of [MAX_SAMPLES];
  int          order [MAX_TRIALS];
  bit          broken [MAX_TRIALS];
  bit          two_orders = 0;

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rise_time = $realtime;
  end

  task automatic load(string folder, int count);
    $readmemh({folder, "/samples.hex"}, samples, 0, count - 1);
    $readmemh({folder, "/residuals.hex"}, expected, 0, count - 1);
    sample_count = count;
    expected_count = count;
    two_orders = 0;
    rails = 0;
  endtask

  // trials give the first and last sample of each trial
  task automatic load_orders(string folder, input logic [31:0] trials [MAX_TRIALS], input int count);
    $readmemh({folder, "/alternate.hex"}, alternate, 0, sample_count - 1);
    for (int n = 0; n < sample_count; n++) trial_of[n] = -1;
    for (int t = 0; t < count; t++) begin
      order[t] = 0;
      broken[t] = 0;
      for (int n = int'(trials[t][31:16]); n <= int'(trials[t][15:0]); n++) trial_of[n] = t;
    end
    two_orders = 1;
  endtask

  function automatic bit follows_order(input int index, input logic [15:0] data);
    int t;
    if (!two_orders || trial_of[index] < 0 || expected[index] === alternate[index]) return data === expected[index];
    t = trial_of[index];
    if (order[t] == 0) begin
      if (data === expected[index]) order[t] = 1;
      else if (data === alternate[index]) order[t] = 2;
    end
    return order[t] == 1 ? data === expected[index] : order[t] == 2 ? data === alternate[index] : 0;
  endfunction

  // a core reset empties the pipeline and numbers samples from zero again
  function automatic void restart();
    accepted = 0;
    residuals = 0;
    last_known = 0;
  endfunction

  function automatic longint since_accept();
    return accepted == 0 ? 1000000 : cycle + 1 - accept_edge[accepted - 1];
  endfunction

  // Drive one offer for the next rising edge. Called at a falling edge; the offer ends at the
  // next falling edge unless another one follows at once.
  task automatic offer(input logic [13:0] value, input bit taken);
    smp_valid = 1'b1;
    smp_data = value;
    offered++;
    if (taken) begin
      accept_edge[accepted] = cycle + 1;
      accepted++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // next sample of the case at the nominal spacing, later if the caller has paused
  task automatic send();
    @(negedge clk);
    while (since_accept() < SPACING) @(negedge clk);
    offer(samples[accepted][13:0], 1);
  endtask

  task automatic send_early(input int after);
    while (since_accept() < after) @(negedge clk);
    if (since_accept() >= SPACING) fail("early offer scheduled too late");
    offer(14'($urandom()), 0);
    early++;
  endtask

  // Valid held high for count accepted samples, with the seven cycles between each pair
  // offered too and dropped as early.
  task automatic send_held(input int count);
    @(negedge clk);
    while (since_accept() < SPACING) @(negedge clk);
    for (int i = 0; i < count; i++) begin
      offer(samples[accepted][13:0], 1);
      if (i < count - 1) begin
        repeat (SPACING - 1) begin
          offer(14'($urandom()), 0);
          early++;
        end
      end
    end
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // residual e(i) may leave only once sample i + 160 is taken, then always the same number of
  // cycles after it; a residual counts as received at the edge after its strobe
  always @(negedge clk) begin
    // rst_n resets every core register, the output register too
    if (monitor_on && !rst_n && (res_valid !== 1'b0 || res_data !== 16'h0)) begin
      fail($sformatf("res_valid %b res_data %h while rst_n is asserted", res_valid, res_data));
    end
    if (monitor_on && rst_n) begin
      if (res_valid === 1'b1) begin
        if (residuals >= expected_count) begin
          fail($sformatf("residual %0d is one more than the case has", residuals));
        end else if (accepted < residuals + OUTPUT_LAG + 1) begin
          fail($sformatf("residual %0d leaves before sample %0d is taken (%0d taken)",
                         residuals, residuals + OUTPUT_LAG, accepted));
        end else begin
          residual_edge[residuals] = cycle + 1;
          if (!have_offset) begin
            offset = cycle + 1 - accept_edge[residuals + OUTPUT_LAG];
            have_offset = 1;
            $display("residuals leave %0d cycles after the sample %0d later", offset, OUTPUT_LAG);
          end else if (cycle + 1 - accept_edge[residuals + OUTPUT_LAG] != offset) begin
            fail($sformatf("residual %0d leaves %0d cycles after sample %0d, not %0d", residuals,
                           cycle + 1 - accept_edge[residuals + OUTPUT_LAG], residuals + OUTPUT_LAG, offset));
          end
          if (!follows_order(residuals, res_data)) begin
            mismatches++;
            if (two_orders && trial_of[residuals] >= 0 && expected[residuals] !== alternate[residuals]) begin
              broken[trial_of[residuals]] = 1;
              fail($sformatf("residual %0d is %0d, the model gives %0d with the write on its sample and %0d with it on the next",
                             residuals, $signed(res_data), $signed(expected[residuals]), $signed(alternate[residuals])));
            end else begin
              fail($sformatf("residual %0d is %0d, the model gives %0d", residuals,
                             $signed(res_data), $signed(expected[residuals])));
            end
          end
          if (res_data === 16'h7FFF || res_data === 16'h8000) rails++;
          compared++;
        end
        residuals++;
        last_data = res_data;
        last_known = 1;
      end else if (last_known && res_data !== last_data) begin
        fail($sformatf("res_data changed to %h without res_valid", res_data));
        last_data = res_data;
      end
    end
  end

  // latency of residual i at the nominal rate, or -1 where a gap lies between its sample and the
  // sample that releases it
  function automatic longint latency(int index);
    if (index >= residuals || accept_edge[index + OUTPUT_LAG] - accept_edge[index] != OUTPUT_LAG * SPACING) begin
      return -1;
    end
    return residual_edge[index] - accept_edge[index];
  endfunction

endmodule
