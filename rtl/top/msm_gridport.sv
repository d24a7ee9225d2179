// Surat-MSM: grid port (grid_ld_* and grid_dr_*), load and drain of the idle macro set.
//
// All registers run on the free-running clk: the grid port is not stalled and does not touch the
// active set. Grid point n = x + 8 y + 64 z is bit-wise n[2:0] = x, n[5:3] = y, n[8:6] = z; with the
// set's origin parities org = {oz, oy, ox} its bank is {n[6], n[3], n[0]} ^ org and its word address
// {n[8:7], n[5:4], n[2:1]} (Surat-MSM interface, grid, banks and words).
//
// Load: ld_start captures ld_origin and restarts the word count. grid_ld_ready is a register; a word
// taken at an edge is written into its bank in the next cycle (gl_wen one-hot, full word). ld_done
// is high in the cycle that writes the last word.
//
// Drain: words are read in grid order, one per cycle, into the output register grid_dr_data. A read
// is issued only while fewer than two reads wait for the output register; their data wait at the
// macro outputs, which hold until the next read of the same macro. Two consecutive grid points lie
// in different banks (x parity), so two waiting reads never share a macro. With grid_dr_ready high
// one word leaves per cycle; the read issue depends on registers only. gd_sel selects the bank of
// the oldest waiting read; every other bank drives zero on gd_rdata, so the eight are ORed.
//
// Timing of the drain read data. gd_sel is a one-hot register, loaded at the same edge as the
// oldest waiting read changes, from the bank of the read that becomes the oldest (decoded in the
// cycle before, from registers, beside the port). The path into grid_dr_data is therefore that
// register, the wires to the banks, the bank's gate of the macro read data, the wires back and the
// eight-input OR, with no decode in it; each select bit drives one bank only.
//
// Overlap rule: a load that runs behind a drain (the drain started first or in the same cycle) takes
// grid point m only once the drain has read the physical word that m writes, whose drain index is m
// with bits 0, 3 and 6 (the x, y, z parities) flipped where ld_origin and dr_origin differ. The
// check for the next cycle's grid_ld_ready uses the count of drain reads already performed, so the
// drain has read the word at least three edges before the load writes it.
module msm_gridport (
  input  logic             clk,
  input  logic             rst_core_n,
  // pass control
  input  logic             ld_start,
  input  logic [2:0]       ld_origin,
  input  logic             dr_start,
  input  logic [2:0]       dr_origin,
  output logic             ld_busy,
  output logic             dr_busy,
  output logic             ld_done,
  // top ports
  input  logic             grid_ld_valid,
  output logic             grid_ld_ready,
  input  logic [63:0]      grid_ld_data,
  output logic             grid_dr_valid,
  input  logic             grid_dr_ready,
  output logic [63:0]      grid_dr_data,
  // banks, idle set
  output logic [7:0]       gl_wen,
  output logic [5:0]       gl_addr,
  output logic [63:0]      gl_wdata,
  output logic [7:0]       gd_ren,
  output logic [5:0]       gd_addr,
  output logic [7:0]       gd_sel,
  input  logic [7:0][63:0] gd_rdata
);

  // Load state. ld_cnt counts the words taken; 512 when no load runs or all words are taken.
  logic [9:0]  ld_cnt;
  logic [2:0]  ld_org;
  logic        ld_rdy_q;
  logic [7:0]  ld_wen_q;
  logic [5:0]  ld_addr_q;
  logic [63:0] ld_data_q;

  logic        ld_xfer;
  logic [9:0]  ld_cnt_inc;
  logic [2:0]  ld_bank;
  logic [2:0]  flip;
  logic [9:0]  flip_mask;
  logic        ld_ok_cnt;
  logic        ld_ok_inc;
  logic        ld_wr;

  // Drain state. dr_cnt counts the reads issued; 512 when no drain runs or all reads are issued.
  logic [9:0]  dr_cnt;
  logic [2:0]  dr_org;
  logic [1:0]  dr_pend;
  logic [7:0]  dr_sel_q;
  logic [2:0]  dr_pend_bank1;
  logic        dr_vld_q;
  logic [63:0] dr_data_q;

  logic        dr_iss;
  logic [2:0]  dr_bank;
  logic        dr_pop;
  logic        dr_take;
  logic [63:0] dr_rdata;

  // ---------------------------------------------------------------------------------------------
  // Load
  // ---------------------------------------------------------------------------------------------
  assign grid_ld_ready = ld_rdy_q & rst_core_n;
  assign ld_xfer = grid_ld_valid & grid_ld_ready;
  assign ld_cnt_inc = ld_cnt + 10'd1;
  assign ld_bank = {ld_cnt[6], ld_cnt[3], ld_cnt[0]} ^ ld_org;

  // Grid point m may be taken once the drain has issued the read of index m ^ flip_mask. With no
  // drain running dr_cnt is 512 and every m < 512 may be taken; m = 512 never can.
  assign flip = ld_org ^ dr_org;
  assign flip_mask = {3'b000, flip[2], 2'b00, flip[1], 2'b00, flip[0]};
  assign ld_ok_cnt = dr_cnt > (ld_cnt ^ flip_mask);
  assign ld_ok_inc = dr_cnt > (ld_cnt_inc ^ flip_mask);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ld_cnt <= 10'd512;
    end else if (ld_start) begin
      ld_cnt <= 10'd0;
    end else if (ld_xfer) begin
      ld_cnt <= ld_cnt_inc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ld_org <= 3'd0;
    end else if (ld_start) begin
      ld_org <= ld_origin;
    end
  end

  // The word taken at an edge is written in the next cycle; the registers below load every cycle
  // and are used only in the cycle after a transfer.
  always_ff @(posedge clk) begin
    ld_rdy_q <= ld_xfer ? ld_ok_inc : ld_ok_cnt;
    ld_wen_q <= {7'd0, ld_xfer} << ld_bank;
    ld_addr_q <= {ld_cnt[8:7], ld_cnt[5:4], ld_cnt[2:1]};
    ld_data_q <= grid_ld_data;
  end

  assign gl_wen = ld_wen_q;
  assign gl_addr = ld_addr_q;
  assign gl_wdata = ld_data_q;

  assign ld_wr = |ld_wen_q;
  assign ld_done = ld_cnt[9] & ld_wr;
  assign ld_busy = ~ld_cnt[9] | ld_wr;

  // ---------------------------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------------------------
  assign dr_iss = ~dr_cnt[9] & ~dr_pend[1];
  assign dr_bank = {dr_cnt[6], dr_cnt[3], dr_cnt[0]} ^ dr_org;
  assign gd_ren = {7'd0, dr_iss} << dr_bank;
  assign gd_addr = {dr_cnt[8:7], dr_cnt[5:4], dr_cnt[2:1]};

  assign grid_dr_valid = dr_vld_q & rst_core_n;
  assign grid_dr_data = dr_data_q;
  assign dr_pop = grid_dr_valid & grid_dr_ready;
  // The oldest waiting read moves into the output register when that is empty or sends.
  assign dr_take = (dr_pend != 2'd0) & (~dr_vld_q | dr_pop);
  assign gd_sel = dr_sel_q;
  assign dr_rdata = gd_rdata[0] | gd_rdata[1] | gd_rdata[2] | gd_rdata[3] | gd_rdata[4] | gd_rdata[5] | gd_rdata[6] | gd_rdata[7];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      dr_cnt <= 10'd512;
    end else if (dr_start) begin
      dr_cnt <= 10'd0;
    end else if (dr_iss) begin
      dr_cnt <= dr_cnt + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      dr_org <= 3'd0;
    end else if (dr_start) begin
      dr_org <= dr_origin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      dr_pend <= 2'd0;
      dr_vld_q <= 1'b0;
    end else begin
      dr_pend <= dr_pend + {1'b0, dr_iss} - {1'b0, dr_take};
      dr_vld_q <= dr_take | (dr_vld_q & ~dr_pop);
    end
  end

  // Banks of the waiting reads, oldest first: the oldest one-hot (dr_sel_q, which drives gd_sel),
  // the younger as a bank number.
  always_ff @(posedge clk) begin
    if (!dr_pend[1]) begin
      dr_pend_bank1 <= dr_bank;
    end
    if ((dr_pend == 2'd0) | dr_take) begin
      dr_sel_q <= 8'd1 << (dr_pend[1] ? dr_pend_bank1 : dr_bank);
    end
    if (dr_take) begin
      dr_data_q <= dr_rdata;
    end
  end

  assign dr_busy = ~dr_cnt[9] | (dr_pend != 2'd0) | dr_vld_q;

  // ---------------------------------------------------------------------------------------------
  // Rules this port relies on or guarantees (checked in simulation only).
  // ---------------------------------------------------------------------------------------------
  // Drain index of the word that the load writes in this cycle, from its bank and address.
  logic [2:0]  wr_bank;
  logic [9:0]  wr_drain_index;

  assign wr_bank[0] = ld_wen_q[1] | ld_wen_q[3] | ld_wen_q[5] | ld_wen_q[7];
  assign wr_bank[1] = ld_wen_q[2] | ld_wen_q[3] | ld_wen_q[6] | ld_wen_q[7];
  assign wr_bank[2] = ld_wen_q[4] | ld_wen_q[5] | ld_wen_q[6] | ld_wen_q[7];
  assign wr_drain_index = {1'b0, ld_addr_q[5:4], wr_bank[2] ^ dr_org[2], ld_addr_q[3:2], wr_bank[1] ^ dr_org[1], ld_addr_q[1:0], wr_bank[0] ^ dr_org[0]};

  // Drain index of the oldest waiting read (only its bank bits are used), and its bank.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  rd_oldest_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  rd_oldest_bank;

  assign rd_oldest_index = dr_cnt - {8'd0, dr_pend};
  assign rd_oldest_bank = {rd_oldest_index[6], rd_oldest_index[3], rd_oldest_index[0]} ^ dr_org;

  // The checks below start once the core reset has been seen: gate-level runs start every
  // register at random. chk_on serves the checks alone; synthesis, which drops assertions,
  // removes it.
  logic chk_on;

  initial begin
    chk_on = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_core_n) begin
      chk_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    // Pass control starts a load only when none runs, and a drain only when no load or drain runs.
    assert (!chk_on || !rst_core_n || !ld_start || !ld_busy);
    assert (!chk_on || !rst_core_n || !dr_start || !(ld_busy || dr_busy));
    // Overlap rule: the drain has read every word that the load writes.
    assert (!chk_on || !rst_core_n || !ld_wr || (dr_cnt > wr_drain_index));
    // The registered select shows the bank of the oldest waiting read.
    assert (!chk_on || !rst_core_n || (dr_pend == 2'd0) || (gd_sel == (8'd1 << rd_oldest_bank)));
  end

endmodule
