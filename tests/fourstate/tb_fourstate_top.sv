// Surat-MSM: four-state (0/1/X/Z) check of surat_msm (eight tiles, the SRAM macros as the
// project's models), for Icarus Verilog (tests/fourstate/fourstate.py builds and runs it;
// doc/fourstate.rst).
//
// Every input has a known value from time 0. Resets as the Surat-MSM interface, section Resets:
// rst_n and apb_presetn are high at time 0 and fall at RESET_FALL_NS, before the first clock edge
// (the first flip-flops of the synchronisers clear at once); apb_presetn rises after
// APB_RESET_EDGES rising apb_pclk edges, rst_n after CORE_RESET_EDGES rising clk edges (the
// interface fixes no order between the two). clk runs at 943 ps, apb_pclk at 10 ns; the stream
// inputs change STREAM_DELAY after a rising clk edge, the APB inputs APB_DELAY after a rising
// apb_pclk edge.
//
// Deposits: compiled with FS_DEPOSITS, the bench includes fourstate_deposits.vh (written by
// fourstate.py from its list) at the DEPOSIT_EDGE-th rising clk edge after the resets fall, when
// the core reset has taken effect and both resets are still low. Each line there gives one
// register without reset a known value.
//
// Traffic after the release, through the ports only (vectors of tests/cases/, formats in
// model/gen_cases.py):
//   1. STATUS read until the core has left its reset; INFO read; DRAIN, refused with PSLVERR
//      (the idle set 1 is invalid); a read of an unmapped address, answered with PSLVERR.
//   2. ORIGIN, PASS = 1, COUNT = NP written; LOAD (into set 1) with the 512 words of
//      workload_int/grid_in.hex on grid_ld_*, with gaps in grid_ld_valid; STATUS read until the
//      load is done and set 1 valid.
//   3. DRAIN of set 1 (idle and valid) with grid_dr_ready low at times: 512 words, each equal to
//      the word loaded.
//   4. SWAP; the first NP particles of workload_int on part_*; START; res_ready low in bursts (the
//      stall rises); the 4 NP result beats compared with workload_int/results.hex; STATUS read
//      until done; PASS_CYCLES and STALL_CYCLES read (the crossing handshake); done cleared.
//   5. PASS = 0; START; the first NP particles of workload_ant; STATUS read until done.
//   6. TAIL_CYCLES idle clk cycles.
//
// Checked at every rising clk edge after rst_n has risen (values as sampled at the edge): the
// control outputs part_ready, grid_ld_ready, grid_dr_valid and res_valid are 0 or 1; from the
// release of apb_presetn on, apb_pready and apb_pslverr too, at every rising clk and apb_pclk
// edge. The data that a valid qualifies are 0 or 1 in every bit while it is 1: res_data with
// res_valid, grid_dr_data with grid_dr_valid, apb_prdata in the access cycle that completes a
// read. Each step of the traffic must complete within its limit.
//
// Plusargs (the seen-to-fail cases of tests/test_fourstate.py):
//   +fs_x=NAME      input NAME (part_valid, part_data, grid_ld_valid, grid_ld_data,
//                   grid_dr_ready, res_ready, apb_psel, apb_penable, apb_pwrite, apb_paddr,
//                   apb_pwdata, apb_pstrb, apb_pprot, scan_en) is left unknown from the release on
//   +fs_no_reset    rst_n and apb_presetn are never low
//   +fs_hold_reset  rst_n is never released, so no clk edge is checked
//   +fs_idle        no traffic: IDLE_CYCLES idle clk cycles after the release, with one STATUS
//                   read in the middle
//   +cases=DIR/     folder of the case folders (default tests/cases/)
// The first MAX_SHOWN unknown samples and value differences print a FOURSTATE X or VALUE line;
// at the end every output with unknown samples prints a FOURSTATE XSUM line (count and first
// sample). The last line is FOURSTATE PASS or FOURSTATE FAIL.
`timescale 1ns/1ps
module tb_fourstate_top;
  import msm_pkg::*;

  localparam real CLK_LO = 0.472;
  localparam real CLK_HI = 0.471;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_OFFSET = 2.3;
  localparam real STREAM_DELAY = 0.33;
  localparam real APB_DELAY = 1.0;
  localparam real RESET_FALL_NS = 0.1;
  localparam int APB_RESET_EDGES = 4;
  localparam int CORE_RESET_EDGES = 48;
  localparam int DEPOSIT_EDGE = 8;
  localparam int NP = 4;
  localparam int TAIL_CYCLES = 100;
  localparam int IDLE_CYCLES = 400;
  localparam int MAX_SHOWN = 20;
  localparam int APB_MAX_WAITS = 100;
  localparam real WATCHDOG_NS = 6000.0;

  localparam logic [11:0] A_PASS = 12'h000;
  localparam logic [11:0] A_COUNT = 12'h004;
  localparam logic [11:0] A_ORIGIN = 12'h008;
  localparam logic [11:0] A_CTRL = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010;
  localparam logic [11:0] A_PASS_CYCLES = 12'h014;
  localparam logic [11:0] A_STALL_CYCLES = 12'h018;
  localparam logic [11:0] A_INFO = 12'h01C;
  localparam logic [11:0] A_UNMAPPED = 12'h100;
  localparam logic [3:0] C_START = 4'h1;
  localparam logic [3:0] C_SWAP = 4'h2;
  localparam logic [3:0] C_LOAD = 4'h4;
  localparam logic [3:0] C_DRAIN = 4'h8;
  localparam int S_BUSY = 0;
  localparam int S_DONE = 1;
  localparam int S_LOADING = 2;
  localparam int S_DRAINING = 3;
  localparam int S_VALID1 = 6;
  localparam int S_CORE_RESET = 9;

  // ---------------------------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------------------------

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          part_valid = 1'b0;
  reg  [127:0] part_data = 128'd0;
  reg          apb_pclk = 1'b0;
  reg          apb_presetn = 1'b1;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg  [3:0]   apb_pstrb = 4'd0;
  reg  [2:0]   apb_pprot = 3'd0;
  reg          grid_ld_valid = 1'b0;
  reg  [63:0]  grid_ld_data = 64'd0;
  reg          grid_dr_ready = 1'b0;
  reg          res_ready = 1'b0;
  reg          scan_en = 1'b0;
  reg  [SCAN_CHAINS-1:0] scan_in = '0;
  wire         part_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         grid_ld_ready;
  wire         grid_dr_valid;
  wire [63:0]  grid_dr_data;
  wire         res_valid;
  wire [63:0]  res_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  surat_msm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .part_valid    (part_valid),
    .part_ready    (part_ready),
    .part_data     (part_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .grid_ld_valid (grid_ld_valid),
    .grid_ld_ready (grid_ld_ready),
    .grid_ld_data  (grid_ld_data),
    .grid_dr_valid (grid_dr_valid),
    .grid_dr_ready (grid_dr_ready),
    .grid_dr_data  (grid_dr_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    forever begin
      #(CLK_LO);
      clk = 1'b1;
      #(CLK_HI);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      apb_pclk = 1'b1;
      #(PCLK_HALF);
      apb_pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------------------------

  localparam int MAXP = 512;

  reg [31:0]  int_par [0:3];
  reg [127:0] int_part [0:MAXP-1];
  reg [63:0]  int_grid [0:511];
  reg [63:0]  int_res [0:4*MAXP-1];
  reg [31:0]  ant_par [0:3];
  reg [127:0] ant_part [0:MAXP-1];

  // The input left unknown (+fs_x=NAME), as a number.
  localparam int X_NONE = 0;
  localparam int X_PART_VALID = 1;
  localparam int X_PART_DATA = 2;
  localparam int X_GRID_LD_VALID = 3;
  localparam int X_GRID_LD_DATA = 4;
  localparam int X_GRID_DR_READY = 5;
  localparam int X_RES_READY = 6;
  localparam int X_APB_PSEL = 7;
  localparam int X_APB_PENABLE = 8;
  localparam int X_APB_PWRITE = 9;
  localparam int X_APB_PADDR = 10;
  localparam int X_APB_PWDATA = 11;
  localparam int X_APB_PSTRB = 12;
  localparam int X_APB_PPROT = 13;
  localparam int X_SCAN_EN = 14;

  string  cases_dir;
  string  fs_x_name;
  integer fs_x = X_NONE;
  bit     no_reset;
  bit     hold_reset;
  bit     idle_only;

  // ---------------------------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------------------------

  integer clk_edge = 0;
  integer pclk_edge = 0;
  integer core_release_edge = -1;   // last clk edge before rst_n rose
  integer apb_release_edge = -1;    // last apb_pclk edge before apb_presetn rose
  bit     apb_released = 1'b0;
  integer checked_clk = 0;
  integer checked_pclk = 0;
  integer unknown = 0;
  integer mismatches = 0;
  integer step_failures = 0;
  integer shown = 0;
  bit     released_x = 1'b0;        // the +fs_x input is unknown from now on

  // Streams: the words each source offers, and what the sinks have taken.
  integer gl_n = 0;                 // grid words to offer
  integer gl_taken = 0;
  integer pq_n = 0;                 // particles to offer
  integer pq_taken = 0;
  reg [127:0] pq [0:2*NP-1];
  integer res_exp_n = 0;            // result beats expected so far
  integer res_seen = 0;
  integer dr_exp_n = 0;             // drain words expected so far
  integer dr_seen = 0;
  integer stall_like = 0;           // clk cycles with res_ready low while res_valid high
  integer cyc_since = 0;            // clk cycles since the release (for the sink patterns)
  bit     res_sink_on = 1'b0;
  reg [31:0] pass_cycles = 32'd0;
  reg [31:0] stall_cycles = 32'd0;
  bit     dr_sink_on = 1'b0;

  // Outputs checked, with the count of their unknown samples and the first one.
  localparam int N_OUT = 9;
  function automatic string out_name(input integer id);
    case (id)
      0: out_name = "part_ready";
      1: out_name = "grid_ld_ready";
      2: out_name = "grid_dr_valid";
      3: out_name = "res_valid";
      4: out_name = "apb_pready";
      5: out_name = "apb_pslverr";
      6: out_name = "res_data";
      7: out_name = "grid_dr_data";
      8: out_name = "apb_prdata";
      default: out_name = "?";
    endcase
  endfunction
  integer x_count [0:N_OUT-1];
  string  x_first [0:N_OUT-1];

  task automatic show_x(input integer id, input string value, input string why, input string where);
    string msg;
    begin
      unknown = unknown + 1;
      msg = $sformatf("%s = %s%s at %s (%0.3f ns)", out_name(id), value, why, where, $realtime);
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
      $display("FOURSTATE VALUE %s at clk edge %0d (%0.3f ns)", msg, clk_edge, $realtime);
      shown = shown + 1;
    end
  endtask

  task automatic step_fail(input string msg);
    step_failures = step_failures + 1;
    $display("FOURSTATE STEP %s (%0.3f ns)", msg, $realtime);
  endtask

  function automatic string clk_where();
    clk_where = $sformatf("clk edge %0d (cycle %0d after rst_n release)", clk_edge, clk_edge - core_release_edge);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Checks at every rising clk edge (values as sampled at the edge)
  // ---------------------------------------------------------------------------------------------

  always @(posedge clk) begin : clk_monitor
    string w;
    clk_edge = clk_edge + 1;
    if (core_release_edge >= 0 && clk_edge > core_release_edge) begin
      checked_clk = checked_clk + 1;
      cyc_since = cyc_since + 1;
      w = clk_where();
      if ((^part_ready) === 1'bx) show_x(0, $sformatf("%b", part_ready), "", w);
      if ((^grid_ld_ready) === 1'bx) show_x(1, $sformatf("%b", grid_ld_ready), "", w);
      if ((^grid_dr_valid) === 1'bx) show_x(2, $sformatf("%b", grid_dr_valid), "", w);
      if ((^res_valid) === 1'bx) show_x(3, $sformatf("%b", res_valid), "", w);
      if (apb_released) begin
        if ((^apb_pready) === 1'bx) show_x(4, $sformatf("%b", apb_pready), "", w);
        if ((^apb_pslverr) === 1'bx) show_x(5, $sformatf("%b", apb_pslverr), "", w);
      end
      if (res_valid === 1'b1 && (^res_data) === 1'bx) show_x(6, $sformatf("%h", res_data), " with res_valid 1", w);
      if (grid_dr_valid === 1'b1 && (^grid_dr_data) === 1'bx)
        show_x(7, $sformatf("%h", grid_dr_data), " with grid_dr_valid 1", w);
    end
  end

  always @(posedge apb_pclk) begin : pclk_monitor
    string w;
    pclk_edge = pclk_edge + 1;
    if (apb_released && pclk_edge > apb_release_edge) begin
      checked_pclk = checked_pclk + 1;
      w = $sformatf("apb_pclk edge %0d (cycle %0d after apb_presetn release)", pclk_edge, pclk_edge - apb_release_edge);
      if ((^apb_pready) === 1'bx) show_x(4, $sformatf("%b", apb_pready), "", w);
      if ((^apb_pslverr) === 1'bx) show_x(5, $sformatf("%b", apb_pslverr), "", w);
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1 &&
          (^apb_prdata) === 1'bx)
        show_x(8, $sformatf("%h", apb_prdata), " completing a read", w);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stream sources and sinks (each holds valid and data until the transfer)
  // ---------------------------------------------------------------------------------------------

  always @(posedge clk) begin : grid_source
    bit xfer;
    xfer = grid_ld_valid === 1'b1 && grid_ld_ready === 1'b1;
    if (xfer) gl_taken = gl_taken + 1;
    if (grid_ld_valid !== 1'b1 || xfer) begin
      // a gap of one cycle in every seven words offered
      if (gl_taken < gl_n && (cyc_since % 7) != 3) begin
        grid_ld_valid <= #(STREAM_DELAY) 1'b1;
        grid_ld_data <= #(STREAM_DELAY) int_grid[gl_taken];
      end else begin
        grid_ld_valid <= #(STREAM_DELAY) 1'b0;
        grid_ld_data <= #(STREAM_DELAY) {32'h5a5a_0000 + cyc_since, 32'h0000_a5a5};
      end
    end
    if (released_x && fs_x == X_GRID_LD_VALID) grid_ld_valid <= #(STREAM_DELAY) 1'bx;
    if (released_x && fs_x == X_GRID_LD_DATA) grid_ld_data <= #(STREAM_DELAY) 64'bx;
  end

  always @(posedge clk) begin : particle_source
    bit xfer;
    xfer = part_valid === 1'b1 && part_ready === 1'b1;
    if (xfer) pq_taken = pq_taken + 1;
    if (part_valid !== 1'b1 || xfer) begin
      if (pq_taken < pq_n) begin
        part_valid <= #(STREAM_DELAY) 1'b1;
        part_data <= #(STREAM_DELAY) pq[pq_taken];
      end else begin
        part_valid <= #(STREAM_DELAY) 1'b0;
        part_data <= #(STREAM_DELAY) {4{32'hc3c3_0000 + cyc_since}};
      end
    end
    if (released_x && fs_x == X_PART_VALID) part_valid <= #(STREAM_DELAY) 1'bx;
    if (released_x && fs_x == X_PART_DATA) part_data <= #(STREAM_DELAY) 128'bx;
  end

  // Results: res_ready low for 9 cycles in every 23 while the sink is on (a beat is held and the
  // stall rises), high otherwise.
  always @(posedge clk) begin : result_sink
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_seen >= res_exp_n) mismatch($sformatf("result beat %h beyond those expected", res_data));
      else if (res_data !== int_res[res_seen]) mismatch($sformatf("result beat %0d is %h, expected %h", res_seen, res_data, int_res[res_seen]));
      res_seen = res_seen + 1;
    end
    if (res_valid === 1'b1 && res_ready === 1'b0) stall_like = stall_like + 1;
    res_ready <= #(STREAM_DELAY) !(res_sink_on && (cyc_since % 23) >= 14);
    if (released_x && fs_x == X_RES_READY) res_ready <= #(STREAM_DELAY) 1'bx;
  end

  // Drain: grid_dr_ready low in 3 cycles of every 11 while the sink is on; each word must be the
  // one loaded (the drain comes before any pass).
  always @(posedge clk) begin : drain_sink
    if (grid_dr_valid === 1'b1 && grid_dr_ready === 1'b1) begin
      if (dr_seen >= dr_exp_n) mismatch($sformatf("drain word %h beyond those expected", grid_dr_data));
      else if (grid_dr_data !== int_grid[dr_seen])
        mismatch($sformatf("drain word %0d is %h, loaded %h", dr_seen, grid_dr_data, int_grid[dr_seen]));
      dr_seen = dr_seen + 1;
    end
    grid_dr_ready <= #(STREAM_DELAY) dr_sink_on && (cyc_since % 11) >= 3;
    if (released_x && fs_x == X_GRID_DR_READY) grid_dr_ready <= #(STREAM_DELAY) 1'bx;
  end

  // ---------------------------------------------------------------------------------------------
  // APB master (the stimulus process alone uses it)
  // ---------------------------------------------------------------------------------------------

  task automatic apb_idle_inputs();
    begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'd0;
      apb_pwdata = 32'd0;
      apb_pstrb = 4'd0;
      apb_pprot = 3'd0;
      apply_apb_x();
    end
  endtask

  task automatic apply_apb_x();
    begin
      if (released_x) begin
        case (fs_x)
          X_APB_PSEL: apb_psel = 1'bx;
          X_APB_PENABLE: apb_penable = 1'bx;
          X_APB_PWRITE: apb_pwrite = 1'bx;
          X_APB_PADDR: apb_paddr = 12'bx;
          X_APB_PWDATA: apb_pwdata = 32'bx;
          X_APB_PSTRB: apb_pstrb = 4'bx;
          X_APB_PPROT: apb_pprot = 3'bx;
          default: ;
        endcase
      end
    end
  endtask

  // One access; ok is 0 if it hung (no apb_pready 1 within APB_MAX_WAITS cycles).
  task automatic apb(input bit wr, input [11:0] addr, input [31:0] wdata,
                     output [31:0] rdata, output reg err, output bit ok);
    integer waits;
    bit done;
    begin
      ok = 1'b1;
      rdata = 32'd0;
      err = 1'b0;
      @(posedge apb_pclk);
      #(APB_DELAY);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = wr;
      apb_paddr = addr;
      apb_pwdata = wr ? wdata : 32'd0;
      apb_pstrb = wr ? 4'hf : 4'h0;
      apb_pprot = 3'd0;
      apply_apb_x();
      @(posedge apb_pclk);
      #(APB_DELAY);
      apb_penable = 1'b1;
      apply_apb_x();
      waits = 0;
      done = 1'b0;
      while (!done) begin
        @(posedge apb_pclk);
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          done = 1'b1;
        end else begin
          waits = waits + 1;
          if (waits > APB_MAX_WAITS) begin
            ok = 1'b0;
            done = 1'b1;
            step_fail($sformatf("APB %s of %h: no apb_pready 1 in %0d cycles", wr ? "write" : "read", addr, APB_MAX_WAITS));
          end
        end
      end
      #(APB_DELAY);
      apb_idle_inputs();
    end
  endtask

  function automatic string answer(input logic e);
    if (e === 1'b1) answer = "PSLVERR";
    else if (e === 1'b0) answer = "OKAY";
    else answer = "an unknown apb_pslverr";
  endfunction

  task automatic apb_wr(input [11:0] addr, input [31:0] wdata, input bit expect_err, input string what);
    reg [31:0] d;
    reg e;
    bit ok;
    begin
      apb(1'b1, addr, wdata, d, e, ok);
      if (ok && e !== expect_err) step_fail($sformatf("%s: write of %h to %h answered %s", what, wdata, addr, answer(e)));
    end
  endtask

  task automatic apb_rd(input [11:0] addr, input bit expect_err, output [31:0] d, input string what);
    reg e;
    bit ok;
    begin
      apb(1'b0, addr, 32'd0, d, e, ok);
      if (ok && e !== expect_err) step_fail($sformatf("%s: read of %h answered %s", what, addr, answer(e)));
    end
  endtask

  // STATUS read until (STATUS & mask) == val, at most max_reads reads; 1 if it got there.
  task automatic wait_status(input [31:0] mask, input [31:0] val, input integer max_reads, input string what, output bit ok);
    reg [31:0] s;
    integer n;
    begin
      ok = 1'b0;
      for (n = 0; n < max_reads && !ok; n = n + 1) begin
        apb_rd(A_STATUS, 1'b0, s, what);
        if ((s & mask) === val) ok = 1'b1;
      end
      if (!ok) step_fail($sformatf("%s: STATUS %h after %0d reads, expected %h in the bits %h", what, s, max_reads, val, mask));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------------------------

  initial begin : stimulus
    integer i;
    reg [31:0] d;
    bit ok;
    for (i = 0; i < N_OUT; i = i + 1) x_count[i] = 0;
    read_plusargs();
    // Both resets fall at RESET_FALL_NS, before the first clock edge: the first flip-flops of the
    // synchronisers clear at once (asynchronous assertion), as in the device.
    #(RESET_FALL_NS);
    if (!no_reset) begin
      rst_n = 1'b0;
      apb_presetn = 1'b0;
    end
    fork
      begin
        repeat (APB_RESET_EDGES) @(posedge apb_pclk);
        #(APB_DELAY);
        apb_presetn = 1'b1;
        apb_release_edge = pclk_edge;
        apb_released = 1'b1;
      end
      begin
        repeat (DEPOSIT_EDGE) @(posedge clk);
        #(STREAM_DELAY);
        apply_deposits();
        repeat (CORE_RESET_EDGES - DEPOSIT_EDGE) @(posedge clk);
        #(STREAM_DELAY);
        if (!hold_reset) begin
          rst_n = 1'b1;
          core_release_edge = clk_edge;
        end
      end
    join
    released_x = 1'b1;
    apply_input_x();
    if (hold_reset) begin
      repeat (IDLE_CYCLES) @(posedge clk);
    end else if (idle_only) begin
      repeat (IDLE_CYCLES / 2) @(posedge clk);
      apb_rd(A_STATUS, 1'b0, d, "STATUS");
      repeat (IDLE_CYCLES / 2) @(posedge clk);
    end else begin
      traffic(ok);
      repeat (TAIL_CYCLES) @(posedge clk);
    end
    report();
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    step_fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    report();
    $finish;
  end

  task automatic apply_deposits();
    begin
`ifdef FS_DEPOSITS
`include "fourstate_deposits.vh"
`endif
    end
  endtask

  task automatic apply_input_x();
    begin
      case (fs_x)
        X_SCAN_EN: scan_en = 1'bx;
        default: ;
      endcase
      apply_apb_x();
    end
  endtask

  task automatic traffic(output bit ok);
    reg [31:0] d;
    integer i;
    integer t0;
    begin
      // 1. The core leaves its reset; INFO; a refused command and an unmapped address.
      wait_status(32'h1 << S_CORE_RESET, 32'h0, 10, "core reset release (STATUS.core in reset)", ok);
      apb_rd(A_INFO, 1'b0, d, "INFO");
      if (d[3:0] !== LANES[3:0]) step_fail($sformatf("INFO reads %h, expected LANES %0d", d, LANES));
      apb_wr(A_CTRL, {28'd0, C_DRAIN}, 1'b1, "DRAIN of the invalid idle set 1 (refused)");
      apb_rd(A_UNMAPPED, 1'b1, d, "unmapped address");
      // 2. LOAD into set 1.
      apb_wr(A_ORIGIN, int_par[2], 1'b0, "ORIGIN");
      apb_wr(A_PASS, 32'd1, 1'b0, "PASS");
      apb_wr(A_COUNT, NP, 1'b0, "COUNT");
      apb_wr(A_CTRL, {28'd0, C_LOAD}, 1'b0, "LOAD");
      gl_n = 512;
      wait_status((32'h1 << S_LOADING) | (32'h1 << S_VALID1), 32'h1 << S_VALID1, 40, "load of set 1", ok);
      if (gl_taken != 512) step_fail($sformatf("load: %0d grid words taken, expected 512", gl_taken));
      if (ok) begin
        // 3. DRAIN of set 1 (idle and valid): the words as loaded.
        dr_exp_n = 512;
        dr_sink_on = 1'b1;
        apb_wr(A_CTRL, {28'd0, C_DRAIN}, 1'b0, "DRAIN of set 1");
        wait_status(32'h1 << S_DRAINING, 32'h0, 40, "drain of set 1", ok);
        t0 = clk_edge;
        while (dr_seen < 512 && clk_edge - t0 < 200) @(posedge clk);
        if (dr_seen != 512) step_fail($sformatf("drain: %0d words, expected 512", dr_seen));
        dr_sink_on = 1'b0;
      end
      if (ok) begin
        // 4. SWAP, interpolation pass.
        apb_wr(A_CTRL, {28'd0, C_SWAP}, 1'b0, "SWAP");
        for (i = 0; i < NP; i = i + 1) pq[i] = int_part[i];
        res_exp_n = 4 * NP;
        res_sink_on = 1'b1;
        pq_n = NP;
        apb_wr(A_CTRL, {28'd0, C_START}, 1'b0, "START (interpolation)");
        wait_status((32'h1 << S_BUSY) | (32'h1 << S_DONE), 32'h1 << S_DONE, 40, "interpolation pass", ok);
        if (res_seen != 4 * NP) step_fail($sformatf("interpolation: %0d result beats, expected %0d", res_seen, 4 * NP));
        apb_rd(A_PASS_CYCLES, 1'b0, pass_cycles, "PASS_CYCLES");
        apb_rd(A_STALL_CYCLES, 1'b0, stall_cycles, "STALL_CYCLES");
        apb_wr(A_STATUS, 32'h1 << S_DONE, 1'b0, "STATUS done clear");
        res_sink_on = 1'b0;
      end
      if (ok) begin
        // 5. Anterpolation pass.
        apb_wr(A_PASS, 32'd0, 1'b0, "PASS");
        for (i = 0; i < NP; i = i + 1) pq[NP + i] = ant_part[i];
        pq_n = 2 * NP;
        apb_wr(A_CTRL, {28'd0, C_START}, 1'b0, "START (anterpolation)");
        wait_status((32'h1 << S_BUSY) | (32'h1 << S_DONE), 32'h1 << S_DONE, 40, "anterpolation pass", ok);
        apb_wr(A_STATUS, 32'h1 << S_DONE, 1'b0, "STATUS done clear");
      end
    end
  endtask

  task automatic read_plusargs();
    begin
      if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/";
      if (!$value$plusargs("fs_x=%s", fs_x_name)) fs_x_name = "";
      no_reset = $test$plusargs("fs_no_reset");
      hold_reset = $test$plusargs("fs_hold_reset");
      idle_only = $test$plusargs("fs_idle");
      if (fs_x_name == "part_valid") fs_x = X_PART_VALID;
      else if (fs_x_name == "part_data") fs_x = X_PART_DATA;
      else if (fs_x_name == "grid_ld_valid") fs_x = X_GRID_LD_VALID;
      else if (fs_x_name == "grid_ld_data") fs_x = X_GRID_LD_DATA;
      else if (fs_x_name == "grid_dr_ready") fs_x = X_GRID_DR_READY;
      else if (fs_x_name == "res_ready") fs_x = X_RES_READY;
      else if (fs_x_name == "apb_psel") fs_x = X_APB_PSEL;
      else if (fs_x_name == "apb_penable") fs_x = X_APB_PENABLE;
      else if (fs_x_name == "apb_pwrite") fs_x = X_APB_PWRITE;
      else if (fs_x_name == "apb_paddr") fs_x = X_APB_PADDR;
      else if (fs_x_name == "apb_pwdata") fs_x = X_APB_PWDATA;
      else if (fs_x_name == "apb_pstrb") fs_x = X_APB_PSTRB;
      else if (fs_x_name == "apb_pprot") fs_x = X_APB_PPROT;
      else if (fs_x_name == "scan_en") fs_x = X_SCAN_EN;
      else if (fs_x_name != "") begin
        $display("FOURSTATE FAIL: +fs_x=%0s names no input of surat_msm", fs_x_name);
        $finish;
      end
      if (fs_x != X_NONE) $display("FOURSTATE INFO input %0s is left unknown from the release on", fs_x_name);
      $readmemh({cases_dir, "workload_int/params.hex"}, int_par, 0, 3);
      $readmemh({cases_dir, "workload_ant/params.hex"}, ant_par, 0, 3);
      if (int_par[0] !== 32'd1 || ant_par[0] !== 32'd0 || (^int_par[3]) === 1'bx || (^ant_par[3]) === 1'bx ||
          int_par[3] < NP || ant_par[3] < NP || int_par[3] > MAXP || ant_par[3] > MAXP) begin
        $display("FOURSTATE FAIL: the vectors in %s are missing or not as expected", cases_dir);
        $finish;
      end
      $readmemh({cases_dir, "workload_int/particles.hex"}, int_part, 0, int_par[3] - 1);
      $readmemh({cases_dir, "workload_int/grid_in.hex"}, int_grid, 0, 511);
      $readmemh({cases_dir, "workload_int/results.hex"}, int_res, 0, 4 * int_par[3] - 1);
      $readmemh({cases_dir, "workload_ant/particles.hex"}, ant_part, 0, ant_par[3] - 1);
      if ((^int_grid[511]) === 1'bx || (^int_res[4 * NP - 1]) === 1'bx || (^ant_part[NP - 1]) === 1'bx) begin
        $display("FOURSTATE FAIL: the vectors in %s are missing or not as expected", cases_dir);
        $finish;
      end
      if (hold_reset || idle_only)
        $display("FOURSTATE INFO surat_msm, LANES %0d, N_INT %0d; no traffic", LANES, N_INT);
      else
        $display("FOURSTATE INFO surat_msm, LANES %0d, N_INT %0d; traffic: load, interpolation and anterpolation passes of %0d particles each, drain",
                 LANES, N_INT, NP);
    end
  endtask

  task automatic report();
    bit ok;
    begin
      ok = 1'b1;
      $display("FOURSTATE INFO checked %0d rising clk edges after the release of rst_n and %0d rising apb_pclk edges after the release of apb_presetn",
               checked_clk, checked_pclk);
      $display("FOURSTATE INFO traffic seen: %0d grid words loaded, %0d of %0d drain words, %0d particles taken, %0d of %0d result beats",
               gl_taken, dr_seen, dr_exp_n, pq_taken, res_seen, res_exp_n);
      $display("FOURSTATE INFO interpolation pass: PASS_CYCLES %0d, STALL_CYCLES %0d; %0d clk cycles with a result beat held by res_ready low",
               pass_cycles, stall_cycles, stall_like);
      if (checked_clk == 0) begin
        $display("FOURSTATE FAIL: rst_n was never released, so no clk edge was checked");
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
      if (step_failures > 0) begin
        $display("FOURSTATE FAIL: %0d steps of the traffic did not complete", step_failures);
        ok = 1'b0;
      end
      if (ok) $display("FOURSTATE PASS");
    end
  endtask

endmodule
