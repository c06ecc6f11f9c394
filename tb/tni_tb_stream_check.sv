// Valid/ready rules of one channel, checked on the edges where sample is high
module tni_tb_stream_check #(
  parameter int WIDTH = 64,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             sample,
  input  logic             in_reset,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  logic pending = 1'b0;
  logic [WIDTH-1:0] pending_payload;
  int reported = 0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    if (reported < 10) begin
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, NAME, message);
    end
    reported++;
  endtask

  always @(posedge clk) begin
    if (enable && sample) begin
      if ($isunknown(valid) || (!in_reset && $isunknown(ready))) begin
        report("valid or ready unknown");
      end else if (valid && $isunknown(payload)) begin
        report($sformatf("payload unknown while valid: %h", payload));
      end

      if (in_reset && valid && ready) begin
        report("handshake while the port is in reset");
      end

      if (pending && !in_reset) begin
        if (!valid) begin
          report("valid fell before the transfer was taken");
        end else if (payload !== pending_payload) begin
          report($sformatf("payload changed while waiting for ready: %h became %h", pending_payload, payload));
        end
      end
    end

    if (sample) begin
      pending <= enable && valid && !ready && !in_reset;
      pending_payload <= payload;
    end
  end

endmodule
