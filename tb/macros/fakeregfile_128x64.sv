// Pin activity of every engine buffer. The top-level testbench watches the
// engines' clocks and buffer reads here, since the macros keep their names in
// flattened and synthesized designs where the engines' own signals do not.
package tni_rf_activity_pkg;
  longint clock_edges = 0;
  longint reads = 0;
  string last_clocked = "";
  string last_read = "";
endpackage

// Simulation model of the fakeregfile_128x64 macro with the ports of its
// LEF and Liberty view: one masked write and one read a cycle.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // activity
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  always @(posedge rclk) begin
    tni_rf_activity_pkg::clock_edges++;
    tni_rf_activity_pkg::last_clocked = instance_name;
    if (ren_in !== 1'b0) begin
      tni_rf_activity_pkg::reads++;
      tni_rf_activity_pkg::last_read = instance_name;
    end
  end

endmodule
