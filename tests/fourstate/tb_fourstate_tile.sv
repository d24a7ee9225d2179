// Surat-MSM: four-state (0/1/X/Z) check of msm_tile, for Icarus Verilog (tests/fourstate/fourstate.py
// builds and runs it; doc/fourstate.rst).
//
// The tile is driven alone, as the Surat-MSM interface, section "Tile ports", describes its
// surroundings. Every input has a known value from time 0. Reset: rst_sync_n low for RESET_CYCLES
// rising clk edges with the stall low (the top holds the stall low while it is in reset), then
// high. After the release the bench plays RUN_CYCLES clk cycles:
// * an anterpolation pass and an interpolation pass of NP particles each, from the unit tile
//   vectors (tests/cases/unit_tile/, groups ANT_GROUP and INT_GROUP), the particles N_ANT or N_INT
//   enabled cycles apart, the passes 64 enabled cycles apart, op_pass and cfg_parity changed only
//   between passes; op_cell, op_off and op_charge carry known filler values in the other cycles;
// * the stall high in a fixed pattern of single and double cycles, changed just after rising clk
//   edges; the op_* inputs hold while it is high, as the top's registers do;
// * a bank model that answers rd_valid/rd_addr shown in enabled cycle e with the potential of the
//   word (the group's mem.hex) in enabled cycle e + 2 and holds rd_data otherwise.
//
// Checked at every rising clk edge from the first one after the release (values as sampled at the
// edge): the control outputs rd_valid, acc_valid and psum_valid are 0 or 1; the data outputs that
// a valid qualifies (rd_addr, acc_addr and acc_data, psum_data) are 0 or 1 in every bit while
// their valid is 1. At edges that end an enabled cycle the bench also compares rd_addr, acc_addr
// with acc_data and psum_data with the model's values of the vectors, in order, and at the end it
// requires every expected value to have been seen.
//
// Plusargs (the seen-to-fail cases of tests/test_fourstate.py):
//   +fs_x=NAME      input NAME (op_valid, op_pass, op_cell, op_off, op_charge, cfg_parity, stall,
//                   rd_data, scan_en) is left unknown (X) from the release on
//   +fs_no_reset    rst_sync_n is never low (it is high from time 0)
//   +fs_hold_reset  rst_sync_n is never released, so no edge is checked
//   +cases=DIR/     folder of the unit tile vectors (default tests/cases/unit_tile/)
// The first MAX_SHOWN unknown samples and value differences print a FOURSTATE X or VALUE line;
// at the end every output with unknown samples prints a FOURSTATE XSUM line (count and first
// sample). The last line is FOURSTATE PASS or FOURSTATE FAIL.
`timescale 1ns/1ps
module tb_fourstate_tile;
  import msm_pkg::*;

  localparam real HALF_LO = 0.472;
  localparam real HALF_HI = 0.471;
  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 560;
  localparam int NP = 4;
  localparam int ANT_GROUP = 1;
  localparam int INT_GROUP = 3;
  localparam int FIRST_OP = 24;
  localparam int PASS_GAP = 64;
  localparam int MAXG = 8;
  localparam int MAXP = 16;
  localparam int MAX_SHOWN = 20;

  // ---------------------------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------------------------

  reg          clk = 1'b0;
  reg          rst_sync_n = 1'b0;
  reg          stall = 1'b0;
  reg          op_valid = 1'b0;
  reg          op_pass = 1'b0;
  reg  [8:0]   op_cell = 9'd0;
  reg  [47:0]  op_off = 48'd0;
  reg  [15:0]  op_charge = 16'd0;
  reg  [2:0]   cfg_parity = 3'd0;
  reg  [31:0]  rd_data = 32'd0;
  reg          scan_en = 1'b0;
  reg  [1:0]   scan_in = 2'b00;
  wire         rd_valid;
  wire [5:0]   rd_addr;
  wire         acc_valid;
  wire [5:0]   acc_addr;
  wire [31:0]  acc_data;
  wire         psum_valid;
  wire [47:0]  psum_data;
  wire [1:0]   scan_out;

  msm_tile dut (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .stall      (stall),
    .op_valid   (op_valid),
    .op_pass    (op_pass),
    .op_cell    (op_cell),
    .op_off     (op_off),
    .op_charge  (op_charge),
    .cfg_parity (cfg_parity),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_data   (acc_data),
    .psum_valid (psum_valid),
    .psum_data  (psum_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    forever begin
      #(HALF_LO);
      clk = 1'b1;
      #(HALF_HI);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Vectors (formats: tests/unit/gen_unit_cases.py)
  // ---------------------------------------------------------------------------------------------

  reg [31:0] v_params [0:2];
  reg [31:0] v_groups [0:MAXG-1];
  reg [31:0] v_mem [0:MAXG*64-1];
  reg [79:0] v_part [0:MAXG*MAXP-1];
  reg [7:0]  v_rd [0:MAXG*MAXP*8-1];
  reg [39:0] v_acc [0:MAXG*MAXP*8-1];
  reg [47:0] v_ps [0:MAXG*MAXP*4-1];
  integer    pool;

  // The input left unknown (+fs_x=NAME), as a number (Icarus compares strings unreliably in
  // processes other than the one that read them).
  localparam int X_NONE = 0;
  localparam int X_OP_VALID = 1;
  localparam int X_OP_PASS = 2;
  localparam int X_OP_CELL = 3;
  localparam int X_OP_OFF = 4;
  localparam int X_OP_CHARGE = 5;
  localparam int X_CFG_PARITY = 6;
  localparam int X_STALL = 7;
  localparam int X_RD_DATA = 8;
  localparam int X_SCAN_EN = 9;

  string  cases_dir;
  string  fs_x_name;
  integer fs_x = X_NONE;
  integer n_groups;
  bit     no_reset;
  bit     hold_reset;

  // ---------------------------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------------------------

  integer edge_n = 0;          // rising clk edges since time 0
  integer release_edge = -1;   // the last edge before the release (checks start at the next one)
  integer checked_edges = 0;
  integer unknown = 0;
  integer mismatches = 0;
  integer shown = 0;
  integer en_next = 0;         // the number of the next enabled cycle after the release
  integer rd_seen = 0;
  integer acc_seen = 0;
  integer ps_seen = 0;
  integer stalled_cycles = 0;
  integer int_first;           // enabled cycle of the interpolation pass's first particle
  reg        p1_v = 1'b0;
  reg [5:0]  p1_a = 6'd0;
  reg        p2_v = 1'b0;
  reg [5:0]  p2_a = 6'd0;
  reg [31:0] filler = 32'h1234_5678;

  function automatic [31:0] xs(input [31:0] s);
    reg [31:0] t;
    begin
      t = s ^ (s << 13);
      t = t ^ (t >> 17);
      t = t ^ (t << 5);
      xs = t;
    end
  endfunction

  // The stall in clk cycle c after the release: none before the traffic, then single cycles and
  // pairs in a fixed pattern.
  function automatic bit stall_at(input integer c);
    stall_at = (c >= FIRST_OP - 8) && (((c % 13) == 4) || ((c % 29) == 17) || ((c % 29) == 18));
  endfunction

  // Outputs checked, with the count of their unknown samples and the first one.
  localparam int N_OUT = 7;
  function automatic string out_name(input integer id);
    case (id)
      0: out_name = "rd_valid";
      1: out_name = "acc_valid";
      2: out_name = "psum_valid";
      3: out_name = "rd_addr";
      4: out_name = "acc_addr";
      5: out_name = "acc_data";
      6: out_name = "psum_data";
      default: out_name = "?";
    endcase
  endfunction
  integer x_count [0:N_OUT-1];
  string  x_first [0:N_OUT-1];

  task automatic show_x(input integer id, input string value, input string why);
    string msg;
    begin
      unknown = unknown + 1;
      msg = $sformatf("%s = %s%s at clk edge %0d (cycle %0d after reset release, %0.3f ns)",
                      out_name(id), value, why, edge_n, edge_n - release_edge, $realtime);
      if (x_count[id] == 0) x_first[id] = msg;
      x_count[id] = x_count[id] + 1;
      if (shown < MAX_SHOWN) begin
        $display("FOURSTATE X %s", msg);
        shown = shown + 1;
      end
    end
  endtask

  task automatic mismatch(input string msg);
    mismatches = mismatches + 1;
    if (shown < MAX_SHOWN) begin
      $display("FOURSTATE VALUE %s at clk edge %0d (%0.3f ns)", msg, edge_n, $realtime);
      shown = shown + 1;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Checks and bank model, at every rising clk edge (values as sampled at the edge: the design's
  // registers take their new values after this process has read them)
  // ---------------------------------------------------------------------------------------------

  always @(posedge clk) begin : monitor
    integer k;
    edge_n = edge_n + 1;
    if (release_edge >= 0 && edge_n > release_edge) begin
      checked_edges = checked_edges + 1;
      if ((^rd_valid) === 1'bx) show_x(0, $sformatf("%b", rd_valid), "");
      if ((^acc_valid) === 1'bx) show_x(1, $sformatf("%b", acc_valid), "");
      if ((^psum_valid) === 1'bx) show_x(2, $sformatf("%b", psum_valid), "");
      if (rd_valid === 1'b1 && (^rd_addr) === 1'bx) show_x(3, $sformatf("%b", rd_addr), " with rd_valid 1");
      if (acc_valid === 1'b1 && (^acc_addr) === 1'bx) show_x(4, $sformatf("%b", acc_addr), " with acc_valid 1");
      if (acc_valid === 1'b1 && (^acc_data) === 1'bx) show_x(5, $sformatf("%h", acc_data), " with acc_valid 1");
      if (psum_valid === 1'b1 && (^psum_data) === 1'bx) show_x(6, $sformatf("%h", psum_data), " with psum_valid 1");
      if (stall === 1'b1) begin
        stalled_cycles = stalled_cycles + 1;
      end else begin
        // The edge ends an enabled cycle: outputs in order against the vectors, and the bank
        // model's two-stage read pipeline.
        if (rd_valid === 1'b1) begin
          k = (INT_GROUP * pool + rd_seen / 8) * 8 + rd_seen % 8;
          if (rd_seen >= NP * 8) mismatch("rd_valid beyond the particles played");
          else if (rd_addr !== v_rd[k][5:0]) mismatch($sformatf("rd_addr %h, expected %h (read %0d)", rd_addr, v_rd[k][5:0], rd_seen));
          rd_seen = rd_seen + 1;
        end
        if (acc_valid === 1'b1) begin
          k = (ANT_GROUP * pool + acc_seen / 8) * 8 + acc_seen % 8;
          if (acc_seen >= NP * 8) mismatch("acc_valid beyond the particles played");
          else if ({acc_addr, acc_data} !== v_acc[k][37:0]) mismatch($sformatf("acc %h %h, expected %h %h (product %0d)", acc_addr, acc_data, v_acc[k][37:32], v_acc[k][31:0], acc_seen));
          acc_seen = acc_seen + 1;
        end
        if (psum_valid === 1'b1) begin
          k = (INT_GROUP * pool + ps_seen / 4) * 4 + ps_seen % 4;
          if (ps_seen >= NP * 4) mismatch("psum_valid beyond the particles played");
          else if (psum_data !== v_ps[k]) mismatch($sformatf("psum_data %h, expected %h (beat %0d)", psum_data, v_ps[k], ps_seen));
          ps_seen = ps_seen + 1;
        end
        p2_v = p1_v;
        p2_a = p1_a;
        p1_v = rd_valid;
        p1_a = rd_addr;
        if (p2_v === 1'b1 && fs_x != X_RD_DATA) begin
          rd_data <= #(DRIVE_DELAY) v_mem[INT_GROUP * 64 + p2_a];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------------------------

  // Inputs for enabled cycle e (after the release): a particle of the anterpolation pass, of the
  // interpolation pass, or none.
  task automatic set_ops(input integer e);
    integer p;
    integer g;
    reg [79:0] w;
    begin
      g = -1;
      p = 0;
      if (e >= FIRST_OP && e < FIRST_OP + NP * N_ANT && (e - FIRST_OP) % N_ANT == 0) begin
        g = ANT_GROUP;
        p = (e - FIRST_OP) / N_ANT;
      end
      if (e >= int_first && e < int_first + NP * N_INT && (e - int_first) % N_INT == 0) begin
        g = INT_GROUP;
        p = (e - int_first) / N_INT;
      end
      // op_pass and cfg_parity change in the gap between the passes only.
      if (e == FIRST_OP - 16) begin
        op_pass = v_groups[ANT_GROUP][0];
        cfg_parity = v_groups[ANT_GROUP][3:1];
      end
      if (e == int_first - PASS_GAP / 2) begin
        op_pass = v_groups[INT_GROUP][0];
        cfg_parity = v_groups[INT_GROUP][3:1];
      end
      if (g >= 0) begin
        w = v_part[g * pool + p];
        op_valid = 1'b1;
        op_cell = w[8:0];
        op_off = w[56:9];
        op_charge = w[72:57];
      end else begin
        filler = xs(filler);
        op_valid = 1'b0;
        op_cell = filler[8:0];
        op_off = {filler[15:0], filler};
        op_charge = filler[31:16];
      end
      apply_x();
    end
  endtask

  task automatic apply_x();
    begin
      case (fs_x)
        X_OP_VALID: op_valid = 1'bx;
        X_OP_PASS: op_pass = 1'bx;
        X_OP_CELL: op_cell = 9'bx;
        X_OP_OFF: op_off = 48'bx;
        X_OP_CHARGE: op_charge = 16'bx;
        X_CFG_PARITY: cfg_parity = 3'bx;
        X_STALL: stall = 1'bx;
        X_RD_DATA: rd_data = 32'bx;
        X_SCAN_EN: scan_en = 1'bx;
        default: ;
      endcase
    end
  endtask

  initial begin : stimulus
    integer c;
    bit st;
    for (c = 0; c < N_OUT; c = c + 1) x_count[c] = 0;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/unit_tile/";
    if (!$value$plusargs("fs_x=%s", fs_x_name)) fs_x_name = "";
    if (fs_x_name == "op_valid") fs_x = X_OP_VALID;
    else if (fs_x_name == "op_pass") fs_x = X_OP_PASS;
    else if (fs_x_name == "op_cell") fs_x = X_OP_CELL;
    else if (fs_x_name == "op_off") fs_x = X_OP_OFF;
    else if (fs_x_name == "op_charge") fs_x = X_OP_CHARGE;
    else if (fs_x_name == "cfg_parity") fs_x = X_CFG_PARITY;
    else if (fs_x_name == "stall") fs_x = X_STALL;
    else if (fs_x_name == "rd_data") fs_x = X_RD_DATA;
    else if (fs_x_name == "scan_en") fs_x = X_SCAN_EN;
    else if (fs_x_name != "") begin
      $display("FOURSTATE FAIL: +fs_x=%0s names no input of the tile", fs_x_name);
      $finish;
    end
    if (fs_x != X_NONE) $display("FOURSTATE INFO input %0s is left unknown from the release on", fs_x_name);
    no_reset = $test$plusargs("fs_no_reset");
    hold_reset = $test$plusargs("fs_hold_reset");
    $readmemh({cases_dir, "params.hex"}, v_params);
    n_groups = v_params[0];
    pool = v_params[1];
    if ((^v_params[0]) === 1'bx || (^v_params[1]) === 1'bx || n_groups > MAXG || pool > MAXP || pool < NP || n_groups <= INT_GROUP) begin
      $display("FOURSTATE FAIL: the vectors in %s are missing or not as expected", cases_dir);
      $finish;
    end
    $readmemh({cases_dir, "groups.hex"}, v_groups, 0, n_groups - 1);
    $readmemh({cases_dir, "mem.hex"}, v_mem, 0, n_groups * 64 - 1);
    $readmemh({cases_dir, "particles.hex"}, v_part, 0, n_groups * pool - 1);
    $readmemh({cases_dir, "exp_rd.hex"}, v_rd, 0, n_groups * pool * 8 - 1);
    $readmemh({cases_dir, "exp_acc.hex"}, v_acc, 0, n_groups * pool * 8 - 1);
    $readmemh({cases_dir, "exp_psum.hex"}, v_ps, 0, n_groups * pool * 4 - 1);
    if (v_groups[ANT_GROUP][0] !== 1'b0 || v_groups[INT_GROUP][0] !== 1'b1) begin
      $display("FOURSTATE FAIL: the vectors in %s are missing or not as expected", cases_dir);
      $finish;
    end
    int_first = FIRST_OP + NP * N_ANT + PASS_GAP;
    $display("FOURSTATE INFO msm_tile, LANES %0d, N_INT %0d; anterpolation group %0d, interpolation group %0d, %0d particles each",
             LANES, N_INT, ANT_GROUP, INT_GROUP, NP);
    if (no_reset) rst_sync_n = 1'b1;
    // Reset: low at RESET_CYCLES rising edges, stall low.
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    if (!hold_reset) begin
      rst_sync_n = 1'b1;
      release_edge = edge_n;
    end
    set_ops(0);
    for (c = 0; c < RUN_CYCLES; c = c + 1) begin
      st = stall_at(c);
      if (fs_x != X_STALL) stall = st;
      @(posedge clk);
      #(DRIVE_DELAY);
      if (!st) begin
        en_next = en_next + 1;
        set_ops(en_next);
      end
    end
    report();
    $finish;
  end

  task automatic report();
    bit ok;
    begin
      ok = 1'b1;
      $display("FOURSTATE INFO checked %0d rising clk edges after the release (%0d of them ending a stalled cycle)",
               checked_edges, stalled_cycles);
      $display("FOURSTATE INFO traffic seen: %0d of %0d reads, %0d of %0d charge products, %0d of %0d partial-sum beats",
               rd_seen, NP * 8, acc_seen, NP * 8, ps_seen, NP * 4);
      if (checked_edges == 0) begin
        $display("FOURSTATE FAIL: rst_sync_n was never released, so no edge was checked");
        ok = 1'b0;
      end
      for (int i = 0; i < N_OUT; i = i + 1) begin
        if (x_count[i] > 0) $display("FOURSTATE XSUM %s: %0d unknown samples, the first: %s", out_name(i), x_count[i], x_first[i]);
      end
      if (unknown > 0) begin
        $display("FOURSTATE FAIL: %0d unknown samples of outputs", unknown);
        ok = 1'b0;
      end
      if (mismatches > 0) begin
        $display("FOURSTATE FAIL: %0d outputs differ from the vectors", mismatches);
        ok = 1'b0;
      end
      if (ok && (rd_seen != NP * 8 || acc_seen != NP * 8 || ps_seen != NP * 4)) begin
        $display("FOURSTATE FAIL: the traffic did not complete");
        ok = 1'b0;
      end
      if (ok) $display("FOURSTATE PASS");
    end
  endtask

endmodule
