/* Input of tests/test_targets.py: the top's ports (buses narrowed, the scan ports at full
   width) and its macro instances, in the form of Yosys's netlist. */

module surat_msm(clk, rst_n, part_valid, part_ready, part_data, apb_pclk, apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot, apb_prdata, apb_pready, apb_pslverr, grid_ld_valid, grid_ld_ready, grid_ld_data, grid_dr_valid, grid_dr_ready, grid_dr_data, res_valid, res_ready, res_data, scan_en, scan_in, scan_out);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input part_valid;
  wire part_valid;
  output part_ready;
  wire part_ready;
  input [1:0] part_data;
  wire [1:0] part_data;
  input apb_pclk;
  wire apb_pclk;
  input apb_presetn;
  wire apb_presetn;
  input apb_psel;
  wire apb_psel;
  input apb_penable;
  wire apb_penable;
  input apb_pwrite;
  wire apb_pwrite;
  input [1:0] apb_paddr;
  wire [1:0] apb_paddr;
  input [1:0] apb_pwdata;
  wire [1:0] apb_pwdata;
  input [1:0] apb_pstrb;
  wire [1:0] apb_pstrb;
  input [1:0] apb_pprot;
  wire [1:0] apb_pprot;
  output [1:0] apb_prdata;
  wire [1:0] apb_prdata;
  output apb_pready;
  wire apb_pready;
  output apb_pslverr;
  wire apb_pslverr;
  input grid_ld_valid;
  wire grid_ld_valid;
  output grid_ld_ready;
  wire grid_ld_ready;
  input [1:0] grid_ld_data;
  wire [1:0] grid_ld_data;
  output grid_dr_valid;
  wire grid_dr_valid;
  input grid_dr_ready;
  wire grid_dr_ready;
  output [1:0] grid_dr_data;
  wire [1:0] grid_dr_data;
  output res_valid;
  wire res_valid;
  input res_ready;
  wire res_ready;
  output [1:0] res_data;
  wire [1:0] res_data;
  input scan_en;
  wire scan_en;
  input [18:0] scan_in;
  wire [18:0] scan_in;
  output [18:0] scan_out;
  wire [18:0] scan_out;
  fakeregfile_64x64 \u_bank0.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank0.u_mem.u_set1  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank1.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank1.u_mem.u_set1  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank2.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank2.u_mem.u_set1  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank3.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank3.u_mem.u_set1  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank4.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank4.u_mem.u_set1  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank5.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank5.u_mem.u_set1  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank6.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank6.u_mem.u_set1  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank7.u_mem.u_set0  (
    .clk(clk)
  );
  fakeregfile_64x64 \u_bank7.u_mem.u_set1  (
    .clk(clk)
  );
  fakeram_256x128 \u_queue.u_ram  (
    .clk(clk)
  );
  msm_tile u_tile0 (
    .clk(clk)
  );
  msm_tile u_tile1 (
    .clk(clk)
  );
  msm_tile u_tile2 (
    .clk(clk)
  );
  msm_tile u_tile3 (
    .clk(clk)
  );
  msm_tile u_tile4 (
    .clk(clk)
  );
  msm_tile u_tile5 (
    .clk(clk)
  );
  msm_tile u_tile6 (
    .clk(clk)
  );
  msm_tile u_tile7 (
    .clk(clk)
  );
endmodule
