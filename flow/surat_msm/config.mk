# ORFS configuration of the top, surat_msm: the top's own logic, 17 SRAM
# macros and eight hardened msm_tile macros. Run through the project's
# Makefile (make surat_msm-STAGE), which sets DONT_USE_CELLS on make's command
# line and builds the tile's abstract first.

MSM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MSM_ROOT
export MSM_LEVEL = surat_msm

export PLATFORM = asap7
export DESIGN_NAME = surat_msm
export DESIGN_NICKNAME = surat_msm

# Synthesis settings (their own file: the synthesis stage reruns only when
# they, the RTL or the SDC change).
include $(MSM_ROOT)/flow/surat_msm/synth.mk

# Macros: the kit's register files and queue RAM, and the tile's abstract
# (LEF, and the slow-corner Liberty written from its database; the flow
# runs at the slow corner).
PLATFORM_DIR_ASAP7 := $(FLOW_HOME)/platforms/asap7
# The tile's results sit beside the top's under the flow's build folder
# (WORK_HOME is build/flow/surat_msm, or another build's, from the Makefile).
TILE_ABSTRACT_DIR := $(abspath $(WORK_HOME)/../msm_tile/results/asap7/msm_tile/base)
# Synthesis (MSM_SYNTH = 1, from the Makefile) reads no tile view: the tile is
# a black box there, whose RTL's local parameters the tile's Liberty cell
# lacks (Yosys's hierarchy check stops on them), and a clean build has no
# views yet.
# The stages before the tree, which run at the slow corner alone, read the
# tile's late slow view (the latest clock-to-output, setup with the tile's
# derates), without a corner: as one view for every check.
ifeq ($(MSM_SYNTH),1)
TILE_LEF :=
TILE_SLOW_LIB :=
else
TILE_LEF := $(wildcard $(TILE_ABSTRACT_DIR)/msm_tile.lef)
TILE_SLOW_LIB := $(wildcard $(TILE_ABSTRACT_DIR)/msm_tile_slow_late.lib)
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR_ASAP7)/lef/fakeregfile_64x64.lef \
	$(PLATFORM_DIR_ASAP7)/lef/fakeram_256x128.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeregfile_64x64.lib \
	$(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeram_256x128.lib $(TILE_SLOW_LIB)
# The GDS merge takes the tile's own final GDS; the kit's register files and
# queue RAM have none (fakeregfile, fakeram), which the merge is told to allow.
export ADDITIONAL_GDS = $(TILE_ABSTRACT_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
# Liberty of each corner, for runs with CORNERS set (from the clock tree on).
# The register files and the queue RAM have a typical view only (their SDC
# derate is 10%); the tile has an early and a late view a corner, which
# flow/surat_msm/platform.tcl (PLATFORM_TCL of those runs) reads with
# read_liberty -min and -max, and which the SDC derates as every cell.
SRAM_LIBS = $(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeregfile_64x64.lib \
	$(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeram_256x128.lib
TILE_PAIR = $(TILE_ABSTRACT_DIR)/msm_tile_$(1)_early.lib $(TILE_ABSTRACT_DIR)/msm_tile_$(1)_late.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(call TILE_PAIR,slow)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(call TILE_PAIR,typ)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(call TILE_PAIR,fast)

# Floorplan from flow/surat_msm/floorplan.tcl: outline from the tile's size,
# macros and pins by query, the keep-out.
export PRE_FLOORPLAN_TCL = $(MSM_ROOT)/flow/lib/hooks/pre_floorplan.tcl
export FOOTPRINT_TCL = $(MSM_ROOT)/flow/lib/hooks/footprint.tcl
export POST_FLOORPLAN_TCL = $(MSM_ROOT)/flow/lib/hooks/post_floorplan.tcl
export POST_TAPCELL_TCL = $(MSM_ROOT)/flow/lib/hooks/post_tapcell.tcl
export PDN_TCL = $(MSM_ROOT)/flow/surat_msm/pdn.tcl
# The synthesised netlist's buffers are removed at the floorplan instead of
# a setup repair without wires (the high-fanout bank selects are unbuffered
# until placement's repair, so that repair would run long for nothing).
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export POST_GLOBAL_PLACE_TCL = $(MSM_ROOT)/flow/lib/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MSM_ROOT)/flow/lib/hooks/post_detail_place.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree (flow/surat_msm/clock.tcl), as for the tile.
export PRE_CTS_TCL = $(MSM_ROOT)/flow/lib/hooks/pre_cts.tcl
export POST_CTS_TCL = $(MSM_ROOT)/flow/lib/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MSM_SDC_FILE := $(SDC_FILE)

# Final report: M8 and M9 resistance for the drop analysis (floorplan.tcl).
export PRE_FINAL_REPORT_TCL = $(MSM_ROOT)/flow/lib/hooks/pre_final_report.tcl

# Routing: the top routes signals up to M7; M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

export TNS_END_PERCENT = 100
