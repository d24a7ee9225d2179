// Surat-MSM: a deliberately broken copy of the particle queue wrapper (rtl/top/msm_queue.sv) for
// the seen-to-fail case of the four-state check (tests/test_fourstate.py, doc/fourstate.rst):
// the reset of count is removed, so after a core reset the queue's count, empty and full_next,
// and through them part_ready, are unknown. The rest is the wrapper as it is; the test checks
// that, and fails if the wrapper changes. Never part of the design.
// Surat-MSM: particle queue, a first-in first-out queue of 256 particles in one single-port
// fakeram_256x128 (instance u_ram).
//
// Reads have priority: a cycle with rd_en reads the oldest particle, any other cycle writes the
// ingress register's particle if it holds one and the queue is not full. Pass control issues rd_en
// only in enabled cycles (stall low) and never while the queue is empty. The read data are the
// macro's rd_out in the cycle after the read; the broadcast's read data register takes them then.
// Pointers and count run on the free-running clk. The macro enable is low while the core is in
// reset, so no macro write is issued from the edge at which the reset takes effect.
module msm_queue (
  input  logic        clk,
  input  logic        rst_core_n,
  // write side (ingress register)
  input  logic        wr_req,
  input  logic [96:0] wr_data,
  output logic        wr_ack,
  // read side (pass control, broadcast)
  input  logic        rd_en,
  output logic [96:0] rd_data,
  // state: no particle stored; the queue will hold 256 particles in the next cycle
  output logic        empty,
  output logic        full_next
);

  logic [8:0]   count;
  logic [8:0]   count_d;
  logic [7:0]   wptr;
  logic [7:0]   rptr;
  logic         ce;
  logic [7:0]   addr;
  logic [127:0] wd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] rd;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wr_ack = wr_req & ~rd_en & ~count[8];

  always_comb begin
    count_d = count;
    if (wr_ack) begin
      count_d = count + 9'd1;
    end else if (rd_en) begin
      count_d = count - 9'd1;
    end
  end

  assign empty = (count == 9'd0);
  assign full_next = count_d[8];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      wptr <= 8'd0;
      rptr <= 8'd0;
    end else begin
      count <= count_d;
      if (wr_ack) begin
        wptr <= wptr + 8'd1;
      end
      if (rd_en) begin
        rptr <= rptr + 8'd1;
      end
    end
  end

  assign ce = (wr_ack | rd_en) & rst_core_n;
  assign addr = rd_en ? rptr : wptr;
  assign wd = {31'd0, wr_data};

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (wr_ack),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

  assign rd_data = rd[96:0];

endmodule
