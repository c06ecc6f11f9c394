// AXI4-Lite rules of the register bus, checked on ctl_clk edges
module tni_tb_axil_check (
  input  logic        clk,
  input  logic        enable,
  input  logic        ctl_edge,
  input  logic        in_reset,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          errors
);

  int channel_errors [5];
  int rule_errors = 0;

  assign errors = rule_errors + channel_errors[0] + channel_errors[1] + channel_errors[2]
                  + channel_errors[3] + channel_errors[4];

  // per-channel handshake rules
  tni_tb_stream_check #(.WIDTH(12), .NAME("AXI4-Lite AW")) u_aw (
    .clk(clk), .enable(enable), .sample(ctl_edge), .in_reset(in_reset),
    .valid(awvalid), .ready(awready), .payload(awaddr), .errors(channel_errors[0]));

  tni_tb_stream_check #(.WIDTH(36), .NAME("AXI4-Lite W")) u_w (
    .clk(clk), .enable(enable), .sample(ctl_edge), .in_reset(in_reset),
    .valid(wvalid), .ready(wready), .payload({wstrb, wdata}), .errors(channel_errors[1]));

  tni_tb_stream_check #(.WIDTH(2), .NAME("AXI4-Lite B")) u_b (
    .clk(clk), .enable(enable), .sample(ctl_edge), .in_reset(in_reset),
    .valid(bvalid), .ready(bready), .payload(bresp), .errors(channel_errors[2]));

  tni_tb_stream_check #(.WIDTH(12), .NAME("AXI4-Lite AR")) u_ar (
    .clk(clk), .enable(enable), .sample(ctl_edge), .in_reset(in_reset),
    .valid(arvalid), .ready(arready), .payload(araddr), .errors(channel_errors[3]));

  tni_tb_stream_check #(.WIDTH(34), .NAME("AXI4-Lite R")) u_r (
    .clk(clk), .enable(enable), .sample(ctl_edge), .in_reset(in_reset),
    .valid(rvalid), .ready(rready), .payload({rresp, rdata}), .errors(channel_errors[4]));

  // one write and one read in progress
  logic write_open = 1'b0;
  logic read_open = 1'b0;

  task automatic report(input string message);
    rule_errors++;
    if (rule_errors <= 10) begin
      $display("BENCH FAIL %0.3f ns AXI4-Lite: %s", $realtime, message);
    end
  endtask

  always @(posedge clk) begin
    if (enable && ctl_edge) begin
      if (in_reset) begin
        write_open <= 1'b0;
        read_open <= 1'b0;
      end else begin
        if (awready !== wready) begin
          report("awready and wready differ");
        end

        if (bvalid && !write_open) begin
          report("bvalid without an accepted write");
        end
        if (rvalid && !read_open) begin
          report("rvalid without an accepted read");
        end
        if (awvalid && awready && write_open && !(bvalid && bready)) begin
          report("write accepted before the previous response was taken");
        end
        if (arvalid && arready && read_open && !(rvalid && rready)) begin
          report("read accepted before the previous data was taken");
        end
        if (awvalid && awready && !(wvalid && wready)) begin
          report("address accepted without its data");
        end

        if (awvalid && awready) begin
          write_open <= 1'b1;
        end else if (bvalid && bready) begin
          write_open <= 1'b0;
        end
        if (arvalid && arready) begin
          read_open <= 1'b1;
        end else if (rvalid && rready) begin
          read_open <= 1'b0;
        end
      end
    end
  end

endmodule
