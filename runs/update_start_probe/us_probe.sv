module us_probe;

  // Every value below is read in an always block at the rising edge of clk, before the edge's
  // nonblocking updates, so it is the value that a flop clocked by that edge samples. Edges are
  // numbered from 1 at the first rising edge after time zero, as the bench's stream.cycle does.

  longint edge_number = 0;

  // samples, numbered from zero after each core reset
  int     accepted = 0;
  longint port_edge [8192];
  longint accept_edge [8192];
  longint last_valid_edge = -1;

  // frame boundaries taken by the sequencer
  int     boundaries = 0;
  int     frame_delay [64];
  bit     frame_active [64];
  longint boundary_edge [64];
  int     boundary_sample [64];

  // first residual after reset, for the bench's own 5-cycle figure
  bit     residual_seen = 0;

  // update starts
  longint start_set_edge = -1;
  string  history [4];
  bit     write_seen = 1;
  int     updates = 0;

  function automatic int max_spacing(input int first, input int last);
    int worst;
    worst = 0;
    for (int i = (first < 1 ? 1 : first); i <= last; i++) begin
      if (accept_edge[i] - accept_edge[i - 1] > worst) worst = int'(accept_edge[i] - accept_edge[i - 1]);
    end
    return worst;
  endfunction

  initial begin
    $display("PROBE columns: k active(k+1) D(k+1) r port_edge(r) accept_edge(r) set_edge first_high set-port high-port set-accept high-accept bench_edge(r) max_spacing last_taken");
  end

  always @(posedge icc_tb.clk) begin
    int k;
    int r;
    int d;
    bit active;
    edge_number = edge_number + 1;

    if (!icc_tb.dut.core_rst_n) begin
      accepted = 0;
      boundaries = 0;
    end else begin

      // sample acceptance
      if (icc_tb.dut.u_input.accept) begin
        accept_edge[accepted] = edge_number;
        port_edge[accepted] = last_valid_edge;
        accepted++;
      end

      // boundary, as the sequencer takes it
      if (icc_tb.dut.u_seq.state == 3'd1 && icc_tb.dut.u_seq.boundary) begin
        boundaries++;
        frame_delay[boundaries] = int'(icc_tb.dut.u_seq.delay);
        frame_active[boundaries] = icc_tb.dut.u_seq.pred_en;
        boundary_edge[boundaries] = edge_number;
        boundary_sample[boundaries] = accepted - 1;
        $display("PROBE boundary frame %0d at edge %0d: pred_en %0d, D %0d, last sample taken %0d (128j - D = %0d)",
                 boundaries, edge_number, icc_tb.dut.u_seq.pred_en, icc_tb.dut.u_seq.delay, accepted - 1,
                 128 * boundaries - int'(icc_tb.dut.u_seq.delay));
      end

      // update_start: the edge that loads it, and the first edge that samples it high
      if (icc_tb.dut.u_bin.in_valid & icc_tb.dut.u_bin.in_error & (icc_tb.dut.u_bin.in_index == 8'd0)) begin
        start_set_edge = edge_number;
      end
      if (icc_tb.dut.u_bin.update_start) begin
        k = boundaries - 1;
        d = frame_delay[k + 1];
        active = frame_active[k + 1];
        r = active ? 128 * (k + 1) - d + 46 : 128 * (k + 1) + 26;
        $display("PROBE %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                 k, active, d, r, port_edge[r], accept_edge[r], start_set_edge, edge_number,
                 start_set_edge - port_edge[r], edge_number - port_edge[r],
                 start_set_edge - accept_edge[r], edge_number - accept_edge[r],
                 icc_tb.stream.accept_edge[r], max_spacing(128 * (k + 1) - d - 8, r), accepted - 1);
        updates++;
      end

`ifdef PROBE_B0
      // suppression, from three edges before the set to three after it, from a history of the last edges
      history[edge_number % 4] = $sformatf("update_start %0d energy_top %02h limit %02h compare_in %0d update_exceeds %0d update_skip %0d update_suppress %0d skip_bit %0d read_status %0d update_we %0d",
                 icc_tb.dut.u_bin.update_start,
                 icc_tb.dut.u_bin.energy_top, icc_tb.dut.u_bin.energy_limit,
                 icc_tb.dut.u_bin.energy_top > icc_tb.dut.u_bin.energy_limit,
                 icc_tb.dut.u_bin.update_exceeds, icc_tb.dut.u_bin.update_skip,
                 icc_tb.dut.u_bin.update_suppress, icc_tb.dut.u_regs.update_skipped,
                 icc_tb.dut.u_regs.read_status, icc_tb.dut.u_bin.update_we);
      if (start_set_edge == edge_number) begin
        for (longint e = edge_number - 3; e < edge_number; e++) begin
          $display("PROBE_B0 edge %0d (set - %0d): %s", e, edge_number - e, history[e % 4]);
        end
      end
      if (start_set_edge > 0 && edge_number >= start_set_edge && edge_number <= start_set_edge + 3) begin
        $display("PROBE_B0 edge %0d (set + %0d): %s", edge_number, edge_number - start_set_edge, history[edge_number % 4]);
      end
      if (start_set_edge > 0 && icc_tb.dut.u_bin.update_we && !write_seen) begin
        write_seen = 1;
        $display("PROBE_B0 first update_we sampled at edge %0d (set + %0d), coef_write_pin %0d",
                 edge_number, edge_number - start_set_edge, icc_tb.dut.u_bin.coef_write_pin);
      end
      if (start_set_edge == edge_number) write_seen = 0;
`endif
    end

    if (icc_tb.dut.core_rst_n && icc_tb.res_valid === 1'b1 && !residual_seen) begin
      residual_seen = 1;
      $display("PROBE residual 0: res_valid first sampled high at edge %0d, sample 160 port_edge %0d accept_edge %0d (high-port %0d, high-accept %0d)",
               edge_number, port_edge[160], accept_edge[160], edge_number - port_edge[160], edge_number - accept_edge[160]);
    end
    if (!icc_tb.dut.core_rst_n) residual_seen = 0;
    if (icc_tb.smp_valid === 1'b1) last_valid_edge = edge_number;
  end

endmodule
