// Control outputs after a hard reset from an unknown start
`timescale 1ns / 1ps

module tni_xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 11;
  localparam string NAME [OUTPUTS] = '{
    "s_axis_re_tready", "m_axis_res_tvalid", "m_axis_res_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_bresp", "s_axil_bvalid", "s_axil_arready", "s_axil_rresp", "s_axil_rvalid", "ctl_phase"
  };

  real period_ns = 0.952;
  string label = "RTL";
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire s_axis_re_tready;
  wire [63:0] m_axis_res_tdata;
  wire m_axis_res_tvalid;
  wire m_axis_res_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire ctl_phase;
  wire [15:0] scan_out;

  // idle inputs: nothing offered, every response taken at once
  tni dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .s_axis_re_tdata(64'd0),
    .s_axis_re_tvalid(1'b0),
    .s_axis_re_tready(s_axis_re_tready),
    .s_axis_re_tlast(1'b0),
    .s_axis_re_tuser(1'b0),
    .m_axis_res_tdata(m_axis_res_tdata),
    .m_axis_res_tvalid(m_axis_res_tvalid),
    .m_axis_res_tready(1'b1),
    .m_axis_res_tlast(m_axis_res_tlast),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .ctl_phase(ctl_phase)
  );

  function automatic logic [1:0] sample(int index);
    case (index)
      0: return {1'b0, s_axis_re_tready};
      1: return {1'b0, m_axis_res_tvalid};
      2: return {1'b0, m_axis_res_tlast};
      3: return {1'b0, s_axil_awready};
      4: return {1'b0, s_axil_wready};
      5: return s_axil_bresp;
      6: return {1'b0, s_axil_bvalid};
      7: return {1'b0, s_axil_arready};
      8: return s_axil_rresp;
      9: return {1'b0, s_axil_rvalid};
      default: return {1'b0, ctl_phase};
    endcase
  endfunction

  int unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int unknown_at_start;

  initial begin
    bit passed;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("label=%s", label));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1;
    end

    // Outputs that are all known before the first edge would mean the start was not unknown.
    #(period_ns / 4);
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(sample(index))) begin
        unknown_at_start++;
      end
    end
    #(period_ns / 4);

    // rst_n rises on the last falling edge of the reset
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      rst_n = cycle < RESET_CYCLES - 1 ? 1'b0 : 1'b1;
      #(period_ns / 2);
    end

    // sampled at each falling edge, from the first rising edge after the release
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(sample(index))) begin
          unknown[index]++;
          last_unknown[index] = cycle;
        end
      end
      #(period_ns / 2);
    end

    passed = unknown_at_start > 0;
    $display("x after reset, %s: %0d of %0d outputs unknown before the first edge (limit: at least 1)  %s",
             label, unknown_at_start, OUTPUTS, passed ? "PASS" : "FAIL");
    for (int index = 0; index < OUTPUTS; index++) begin
      passed &= unknown[index] == 0;
      $display("x after reset, %s: %s unknown in %0d of %0d cycles (limit 0), last in cycle %0d  %s",
               label, NAME[index], unknown[index], RUN_CYCLES, last_unknown[index], unknown[index] == 0 ? "PASS" : "FAIL");
    end
    if (passed) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
