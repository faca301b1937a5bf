module meco_mcp_monitor #(
  // three cycles rather than two, because the final registers the bit counts every cycle and then delta_rate, so a
  // count captured in the first cycle could still reach header_fixed in the third
  parameter int CYCLES = 3
);

  logic [5:0] qp;
  logic [5:0] previous_qp;
  logic [5:0] from_qp;
  logic sampled = 1'b0;
  logic in_reset = 1'b0;
  int left = 0;
  int since = 0;
  longint gap = 0;
  longint least = 0;
  longint changes = 0;
  longint at_reset = 0;
  longint checked = 0;
  longint loads = 0;
  longint failures = 0;

  task automatic report(input string signal);
    failures++;
    $display("QP TWO-CYCLE FAIL cycle %0d: %s, in cycle %0d after QP' %0d became %0d", dvina_imd_tb.cycle, signal, since,
             from_qp, qp);
  endtask

  // sampled on the falling edge, where the gated shadow clock and the next state have settled
  always @(negedge dvina_imd_tb.clk) begin
    qp = dvina_imd_tb.dut.u_ctrl.settings.qp;
    if (dvina_imd_tb.dut.u_ctrl.load_shadow === 1'b1) begin
      loads++;
    end

    // the first reset takes the shadow from unknown to 0, which is checked but not counted as a change
    if (sampled && qp !== previous_qp) begin
      if (!$isunknown(previous_qp)) begin
        changes++;
        at_reset += in_reset;
      end
      from_qp = previous_qp;
      left = CYCLES;
      since = 0;
      gap = 0;
    end

    // earliest costing start after a change
    if (changes > 0 && gap >= 0) begin
      gap++;
      if (dvina_imd_tb.dut.u_bits.u_cost.start === 1'b1) begin
        least = (least == 0 || gap < least) ? gap : least;
        gap = -1;
      end
    end

    if (left > 0) begin
      since++;
      checked++;

      // no macroblock in flight
      if (dvina_imd_tb.dut.u_ctrl.outstanding !== 5'd0) begin
        report($sformatf("u_ctrl.outstanding is %0d", dvina_imd_tb.dut.u_ctrl.outstanding));
      end
      if (dvina_imd_tb.dut.u_ctrl.admit !== 1'b0) begin
        report("u_ctrl.admit is asserted");
      end
      if (!(dvina_imd_tb.dut.u_ctrl.state.name() inside {"IDLE", "DRAIN", "INIT", "ADMIT"})) begin
        report($sformatf("u_ctrl.state is %s", dvina_imd_tb.dut.u_ctrl.state.name()));
      end
      if (dvina_imd_tb.dut.u_bits.engine_active !== 3'd0) begin
        report($sformatf("u_bits.engine_active is %b", dvina_imd_tb.dut.u_bits.engine_active));
      end

      // costing idle, so that header_fixed (HEADER) and both rates (TOTAL) hold
      if (dvina_imd_tb.dut.u_bits.u_cost.start !== 1'b0) begin
        report("u_bits.u_cost.start is asserted");
      end
      if (dvina_imd_tb.dut.u_bits.u_cost.state.name() != "IDLE") begin
        report($sformatf("u_bits.u_cost.state is %s", dvina_imd_tb.dut.u_bits.u_cost.state.name()));
      end
      left--;
    end

    previous_qp = qp;
    in_reset = dvina_imd_tb.dut.u_ctrl.reset !== 1'b0;
    sampled = 1'b1;
  end

  final begin
    if (changes == 0) begin
      $display("QP TWO-CYCLE FAIL: no change of the shadow QP' seen, %0d loads", loads);
      $error("shadow QP' never changed");
    end else if (failures > 0) begin
      $display("QP TWO-CYCLE FAIL: %0d violations, %0d changes (%0d at reset), %0d cycles checked, %0d loads", failures,
               changes, at_reset, checked, loads);
      $error("two-cycle path from the shadow QP' violated");
    end else begin
      $display("QP TWO-CYCLE PASS: %0d changes (%0d at reset), %0d cycles checked, %0d loads, %s", changes, at_reset,
               checked, loads, least == 0 ? "no costing start after a change"
                                          : $sformatf("costing starts from cycle %0d after a change", least));
    end
  end

endmodule
