// Result output. Each report becomes one packet of ten header beats and one
// C/I beat per tile. Every beat is requested a cycle ahead and lands in the
// output register only if it is the next one due; a beat that could not land
// behind a stall is requested again, so the stream needs no skid buffer and
// tready never reaches the C/I buffer's address. On a soft reset the pending
// beat stays until taken, an open packet is closed with an abort beat, and
// only then does the output reset.
module tni_res_out
  import tni_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           soft_active,

  input  logic           rpt_valid,
  output logic           rpt_done,
  input  window_report_t rpt,

  output logic           ci_rd_en,
  output logic [7:0]     ci_rd_addr,
  input  logic [63:0]    ci_rd_data,

  output logic [63:0]    m_axis_res_tdata,
  output logic           m_axis_res_tvalid,
  input  logic           m_axis_res_tready,
  output logic           m_axis_res_tlast,

  output logic           aborted_event,
  output logic           draining
);

  localparam logic [15:0] PACKET_MARK = 16'h544E;

  logic active;
  logic [8:0] final_beat;
  logic [8:0] next_beat;
  logic request_valid;
  logic [8:0] request_beat;
  logic arrival_valid;
  logic [8:0] arrival_beat;
  logic [15:0] window_number;
  logic done;

  logic out_valid;
  logic out_last;
  logic [63:0] out_data;
  logic packet_open;
  logic draining_q;
  logic out_abort;
  logic [1:0] aborted;

  // soft reset handling
  logic soft_pending;
  logic taken;
  logic last_taken;
  logic still_open;
  logic clean;
  logic send_abort;

  assign soft_pending = soft_active | draining_q;
  assign taken = out_valid & m_axis_res_tready;
  assign last_taken = taken & out_last;
  assign still_open = packet_open & ~last_taken;
  assign clean = ~out_valid & ~packet_open;
  assign send_abort = soft_pending & still_open & (~out_valid | taken);

  // landing of the beat requested last cycle
  logic out_free;
  logic arrival_due;
  logic land;
  logic land_final;
  logic final_due;
  logic start;

  assign out_free = ~out_valid | m_axis_res_tready;
  assign arrival_due = arrival_valid && arrival_beat == next_beat;
  assign final_due = next_beat == final_beat;
  assign land = active && !soft_pending && arrival_due && out_free;
  assign land_final = land && final_due;
  assign start = !active && rpt_valid && !done && !soft_pending;

  // next request: the beat after the one in flight if that one will be due,
  // else the due beat again. Both outcomes are prepared before tready is
  // known, which keeps the port's input path short.
  logic [8:0] due_landed;
  logic [8:0] request_landed;
  logic [8:0] request_held;
  logic [8:0] due_next;
  logic [8:0] request_next;
  logic more_landed;
  logic more_held;

  assign due_landed = next_beat + 9'd1;
  assign request_landed = (request_valid && request_beat == due_landed) ? due_landed + 9'd1 : due_landed;
  assign request_held = (request_valid && request_beat == next_beat) ? next_beat + 9'd1 : next_beat;
  assign due_next = land ? due_landed : next_beat;
  assign request_next = land ? request_landed : request_held;
  assign more_landed = request_landed <= final_beat && !final_due;
  assign more_held = request_held <= final_beat;

  always_ff @(posedge clk) begin
    if (rst || (soft_pending && clean)) begin
      active <= 1'b0;
      request_valid <= 1'b0;
      arrival_valid <= 1'b0;
      done <= 1'b0;
      window_number <= '0;
    end else begin
      done <= land_final;
      arrival_valid <= request_valid && !soft_pending;

      if (start) begin
        active <= 1'b1;
        next_beat <= '0;
        request_beat <= '0;
        request_valid <= 1'b1;
        final_beat <= rpt.tiles + 9'(HEADER_BEATS - 1);
      end else if (active) begin
        if (land) begin
          next_beat <= due_next;
        end
        request_beat <= request_next;
        request_valid <= !soft_pending && (land ? more_landed : more_held);
        if (land_final) begin
          active <= 1'b0;
        end
        if (land && next_beat == '0) begin
          window_number <= window_number + 1'b1;
        end
      end
    end
    arrival_beat <= request_beat;
  end

  assign ci_rd_en = request_valid && request_beat >= 9'(HEADER_BEATS);
  assign ci_rd_addr = 8'(request_beat - 9'(HEADER_BEATS));
  assign rpt_done = done;

  // beat contents
  logic [63:0] arrival_data;

  always_comb begin
    if (arrival_beat == 9'd0) begin
      arrival_data = {PACKET_MARK, 23'd0, rpt.tiles, window_number};
    end else if (arrival_beat == 9'd1) begin
      arrival_data = {32'd0, rpt.cell_index};
    end else if (arrival_beat < 9'(HEADER_BEATS)) begin
      arrival_data = {16'd0, rpt.sum[3'(arrival_beat - 9'd2)]};
    end else begin
      arrival_data = ci_rd_data;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      packet_open <= 1'b0;
      draining_q <= 1'b0;
      aborted <= '0;
    end else begin
      aborted <= {aborted[0], taken & out_abort};

      if (land || send_abort) begin
        out_valid <= 1'b1;
        out_abort <= send_abort;
      end else if (taken) begin
        out_valid <= 1'b0;
        out_abort <= 1'b0;
      end

      if (land && next_beat == '0) begin
        packet_open <= 1'b1;
      end else if (last_taken) begin
        packet_open <= 1'b0;
      end

      draining_q <= soft_active | (draining_q & ~clean);
    end

    if (land) begin
      out_data <= arrival_data;
    end else if (send_abort) begin
      out_data <= '1;
    end
  end

  // tlast is reset with the valid bit, so no stream control reads unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (land) begin
      out_last <= land_final;
    end else if (send_abort) begin
      out_last <= 1'b1;
    end
  end

  assign m_axis_res_tdata = out_data;
  assign m_axis_res_tlast = out_last;
  assign m_axis_res_tvalid = out_valid & ~rst;
  assign aborted_event = |aborted;
  assign draining = draining_q;

endmodule
