// ctl_clk is clk passed by a clock gate on every other edge. The gate's enable
// register toggles each cycle and is held at 1 in reset, so ctl_clk runs at the
// clk rate while reset is held and the register file sees its reset. A soft
// reset request from the register file resets the processing for four cycles.
module tni_clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset_req,
  output logic ctl_clk,
  output logic ctl_phase,
  output logic rst_sync,
  output logic rst_proc,
  output logic rst_ctl,
  output logic soft_active
);

  localparam int SOFT_RESET_CYCLES = 4;

  // hard reset
  logic synchronized_reset;
  logic rst_sync_q;

  tni_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (synchronized_reset)
  );

  always_ff @(posedge clk) begin
    rst_sync_q <= synchronized_reset;
  end

  // divider
  logic divider_q;
  logic ctl_phase_q;

  always_ff @(posedge clk) begin
    if (rst_sync_q) begin
      divider_q <= 1'b1;
    end else begin
      divider_q <= !divider_q;
    end
  end

  // Kept apart from divider_q so that it can be placed at the north edge.
  always_ff @(posedge clk) begin
    if (rst_sync_q) begin
      ctl_phase_q <= 1'b1;
    end else begin
      ctl_phase_q <= !ctl_phase_q;
    end
  end

  tni_clock_gate u_divider (
    .clk         (clk),
    .enable      (divider_q),
    .test_enable (test_mode),
    .gated_clk   (ctl_clk)
  );

  // register file reset
  logic rst_ctl_q;

  always_ff @(posedge ctl_clk) begin
    rst_ctl_q <= rst_sync_q;
  end

  // soft reset
  logic soft_request_q;
  logic soft_start;
  logic soft_active_next;
  logic soft_active_q;
  logic [1:0] soft_count_q;
  logic rst_proc_q;

  assign soft_start = soft_reset_req && !soft_request_q;
  assign soft_active_next = soft_start || (soft_active_q && soft_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (rst_sync_q) begin
      soft_request_q <= 1'b0;
      soft_active_q <= 1'b0;
      soft_count_q <= 2'd0;
    end else begin
      soft_request_q <= soft_reset_req;
      soft_active_q <= soft_active_next;
      if (soft_start) begin
        soft_count_q <= 2'(SOFT_RESET_CYCLES - 1);
      end else if (soft_count_q != 2'd0) begin
        soft_count_q <= soft_count_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rst_proc_q <= synchronized_reset || (!rst_sync_q && soft_active_next);
  end

  assign ctl_phase = ctl_phase_q;
  assign rst_sync = rst_sync_q;
  assign rst_proc = rst_proc_q;
  assign rst_ctl = rst_ctl_q;
  assign soft_active = soft_active_q;

endmodule
