# Sign-off configuration of the top, surat_msm: eight hardened stencil tiles (msm_tile), sixteen
# grid-bank macros and the particle queue under the top's own logic. The specification's limits
# are in the included file; what follows the implementation (files, modes, macros, crossings,
# scan) is here. The tile is signed off first with signoff/msm_tile.toml.
#
#   signoff run signoff/surat_msm.toml
#   signoff run signoff/surat_msm.toml --early build/flow/surat_msm/results/asap7/surat_msm/base/1_2_yosys.v --out build/signoff-early/surat_msm

# The bump pattern (the drop analysis's feed points, [power] sources) is generated from the top's
# final DEF by flow/lib/bumps.py (make surat_msm-bumps) into its own file.
include = ["signoff/surat_msm.limits.toml", "signoff/surat_msm.bumps.toml"]
design = "design.json"
# About 208,000 cells flat; the tools' time-outs are scaled accordingly.
patience = 4

[vars]
# Flow results of both levels (flow/lib/flow.mk: ORFS with WORK_HOME build/flow/LEVEL).
results = "build/flow/surat_msm/results/asap7/surat_msm/base"
tile = "build/flow/msm_tile/results/asap7/msm_tile/base"
# The tile's timing views, one file per corner, each written in a session with that corner alone.
# The tile has an early and a late view a corner (the Makefile's msm_tile-abstract), and [[macro]]
# takes one file a corner: this run reads the late views (latest clock-to-output), which are
# not kinder than flat timing for setup; 'make signoff-top' runs the timing group again with
# the early views (-D tile_slow=... _early.lib), which are not kinder for hold.
tile_slow = "build/flow/msm_tile/results/asap7/msm_tile/base/msm_tile_slow_late.lib"
tile_typical = "build/flow/msm_tile/results/asap7/msm_tile/base/msm_tile_typ_late.lib"
tile_fast = "build/flow/msm_tile/results/asap7/msm_tile/base/msm_tile_fast_late.lib"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The longest bound on a crossing or an asynchronous input: one period of the slower clock
# (constraints/surat_msm.*.sdc bound every crossing by one period of its receiving clock).
[timing]
max_delay_ns = 10.0

# ---------------------------------------------------------------------------------------------
# Modes: functional (clk 943 ps, apb_pclk 10 ns, asynchronous) and scan shift (both 10 ns).
# ---------------------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/surat_msm.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/surat_msm.scan_shift.sdc"]

# ---------------------------------------------------------------------------------------------
# Macros. The kit's views serve for the two SRAMs, with the project's own simulation models
# (the kit's fakeregfile model has the wrong ports). The tile is a hardened block: its RTL stays
# in design.json, its views come from the tile's flow.
# ---------------------------------------------------------------------------------------------
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "msm_tile"
lef = "$tile/msm_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile_slow", typical = "$tile_typical", fast = "$tile_fast" }

# ---------------------------------------------------------------------------------------------
# Ports that the interface leaves unused (Surat-MSM interface, sections Particle word, Result beat
# and APB registers).
# ---------------------------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["part_data[97]", "part_data[98]", "part_data[99]", "part_data[100]", "part_data[101]", "part_data[102]", "part_data[103]", "part_data[104]", "part_data[105]", "part_data[106]", "part_data[107]", "part_data[108]", "part_data[109]", "part_data[110]", "part_data[111]", "part_data[112]", "part_data[113]", "part_data[114]", "part_data[115]", "part_data[116]", "part_data[117]", "part_data[118]", "part_data[119]", "part_data[120]", "part_data[121]", "part_data[122]", "part_data[123]", "part_data[124]", "part_data[125]", "part_data[126]", "part_data[127]"]
reason = "bits [127:97] of the particle word are reserved and ignored (Surat-MSM interface, section Particle word)"

[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field in byte 3 and the block makes no protection check, so PPROT, PSTRB[3] and PWDATA[31:24] are read by no register (Surat-MSM interface, section APB registers)"

[[allow]]
what = "constant_output"
names = ["res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "bits [63:59] of a result beat are zero by definition (Surat-MSM interface, section Result beat)"

# ---------------------------------------------------------------------------------------------
# Scan: the RTL declares scan_in[18:0] and scan_out[18:0] (outputs tied low); the flow swaps the
# top's flops for scan flops after the floorplan and stitches its three chains after global
# placement; the tiles' chains pass through one to one.
# ---------------------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the top's three chains are added by the flow after synthesis; scan_en is low in functional mode"

# ---------------------------------------------------------------------------------------------
# Clock-domain crossings (architecture plan, section 5; doc/interface.rst, Resets and APB
# registers). clk and apb_pclk are asynchronous.
# ---------------------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "asynchronous resets: each asserts at once at the two asynchronous-clear flops of its msm_reset_sync, whose release is synchronised to the clock (rst_n also feeds the APB domain's copy of the core reset)"

# The APB domain's copy of the core reset, read in the core as a level through its own msm_sync
# (u_regs.u_core.u_sync_crst), to arm the core side of the handshake after a core reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core_apb.rst_n"]
reason = "one bit, a level that changes only at apb_pclk edges (the output register of the APB domain's reset synchroniser), read only through the two-flop msm_sync u_sync_crst in u_regs.u_core; the core side waits for it low and then high before it serves a request (Surat-MSM interface, section Resets)"

# The registers are named as the synthesised netlist names them: after the output port of their
# module (msm_regs_apb, msm_regs_core, msm_passctl) that carries them to the other side.

# APB to core: the request of the four-phase handshake, one bit (msm_regs_apb req_q), into the
# core's synchroniser u_regs.u_core.u_sync_req.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.req"]
reason = "the APB side's request, raised only while request and synchronised acknowledge are both low and held until the acknowledge is seen; one msm_sync in the core"

# Core to APB: the acknowledge, the pass-completion toggle and the status bits, each a core
# register read by its own msm_sync in u_regs.u_apb.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.ack", "u_regs.u_core.done_tgl", "u_passctl.st_busy", "u_passctl.st_loading", "u_passctl.st_draining", "u_passctl.active", "u_passctl.st_valid"]
reason = "the acknowledge, the done toggle and the STATUS bits busy, loading, draining, active set and the two set-valid flags, each bit independent of the others and read through its own synchroniser"

# APB to core: the command word and the counter select, held while the request is up.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.x_read", "u_regs.u_apb.x_sel", "u_regs.u_apb.x_bits", "u_regs.u_apb.x_pass", "u_regs.u_apb.x_count", "u_regs.u_apb.x_origin"]
reason = "request data, loaded only while request and synchronised acknowledge are both low and stable until the acknowledge is seen; the core uses them only behind its synchronised request (cmd_valid, the snapshot enable); bench assertions a_data_held in msm_regs_apb and msm_regs_core"

# Core to APB: the answer and the counter snapshot, held while the acknowledge is up.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.resp_ok", "u_regs.u_core.resp_data"]
reason = "response data, written only at the edge where the acknowledge rises and held while it is high; the APB side reads them only behind its synchronised acknowledge; bench assertion a_resp_held in msm_regs_core"
