// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module tni_scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  tni dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_re_tdata(64'd0),
    .s_axis_re_tvalid(1'b0),
    .s_axis_re_tready(),
    .s_axis_re_tlast(1'b0),
    .s_axis_re_tuser(1'b0),
    .m_axis_res_tdata(),
    .m_axis_res_tvalid(),
    .m_axis_res_tready(1'b0),
    .m_axis_res_tlast(),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .ctl_phase()
  );

  // pattern source, one xorshift state a chain
  logic [31:0] state [CHAINS];
  bit sent [CHAINS][SHIFTS + 1];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int arrival [CHAINS];
  int errors [CHAINS];
  int early [CHAINS];
  int compared [CHAINS];

  initial begin
    bit passed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      arrival[chain] = 0;
      errors[chain] = 0;
      early[chain] = 0;
      compared[chain] = 0;
    end

    // Bit n goes in before the n-th rising edge and should leave after edge n + LENGTH - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = next_state(state[chain]);
      sent[chain][1] = state[chain][0];
      scan_in[chain] = sent[chain][1];
    end

    // The clock gates' latches open while clk is low, so the first edge comes late.
    #(2 * PERIOD_NS);

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (arrival[chain] == 0 && !$isunknown(seen)) begin
          arrival[chain] = shift;
        end
        if (shift < LENGTH[chain]) begin
          // Every flop starts unknown, so a known bit here came by a shorter path.
          if (!$isunknown(seen)) begin
            early[chain]++;
          end
        end else begin
          compared[chain]++;
          if (seen !== (sent[chain][shift - LENGTH[chain] + 1] ^ INVERTS[chain])) begin
            errors[chain]++;
          end
        end
      end

      if (shift < SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] = next_state(state[chain]);
          sent[chain][shift + 1] = state[chain][0];
          scan_in[chain] = sent[chain][shift + 1];
        end
      end
    end

    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_passed;
      chain_passed = arrival[chain] == LENGTH[chain] && early[chain] == 0 && errors[chain] == 0;
      passed &= chain_passed;
      $display("scan shift: chain %2d %7s arrived after %4d shifts (order file %4d), %0d known early, %0d of %0d bits wrong  %s",
               chain, CLOCK[chain], arrival[chain], LENGTH[chain], early[chain], errors[chain], compared[chain],
               chain_passed ? "PASS" : "FAIL");
    end
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
