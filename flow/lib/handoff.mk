# Surat-MSM flow library, make part: the hand-off views of both levels from
# their final databases (doc/handoff.rst). Included by the project's Makefile
# after flow/lib/flow.mk.
#
#   make handoff       every view of msm_tile and surat_msm into
#                      HANDOFF_OUT/LEVEL/, then the checks and
#                      HANDOFF_OUT/MANIFEST.txt (flow/lib/handoff_check.py);
#                      fails when a view is missing or empty, does not read
#                      in OpenROAD, or breaks a check
#
# The inputs are copied first from HANDOFF_FLOW_BUILD (the flow's build, by
# default the live one) into HANDOFF_WORK, which is ORFS's WORK_HOME for the
# hand-off's own sessions; the flow's build is only read. Per level:
#
#   LEVEL.gds              final stream; the top's with the tile in
#                          (flow/lib/handoff_gds.py)
#   LEVEL.lef              abstract (flow/lib/handoff_physical.tcl,
#                          flow/lib/handoff_lef.py)
#   LEVEL.v                final netlist, scan chains in; scan_chains.txt
#   LEVEL.pwr.v            netlist with supply connections, for LVS
#                          (flow/lib/handoff_physical.tcl, flow/lib/handoff_pwr.py)
#   LEVEL.spef             extracted parasitics (one RC corner)
#   LEVEL.MODE.sdc         constraints of each mode (flow/lib/handoff_sdc.tcl,
#                          flow/lib/handoff_sdc.py)
#   LEVEL_CORNER.lib       Liberty timing view of each corner
#                          (flow/lib/abstract.tcl, one corner a session); for
#                          the levels of HANDOFF_EARLY_LATE an early and a
#                          late view, LEVEL_CORNER_early.lib (read with
#                          read_liberty -min) and LEVEL_CORNER_late.lib (-max),
#                          with the SDC's derates (flow/lib/handoff_view_figures.tcl
#                          in the same session, flow/lib/handoff_views.py):
#                          the top's in place of its plain view, the tile's
#                          beside it (HANDOFF_PLAIN_KEPT)

HANDOFF_ROOT := $(or $(ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
HANDOFF_FLOW_BUILD ?= $(or $(FLOW_BUILD),$(HANDOFF_ROOT)/build/flow)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_CPUS ?= 11-14
HANDOFF_THREADS ?= 4
# A Python with KLayout's module, for the GDS.
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)

HANDOFF_LEVELS := msm_tile surat_msm
HANDOFF_MODES := func scan_shift
# ORFS corners: slow (SS), typ (TT), fast (FF).
HANDOFF_CORNERS := slow typ fast
# The top's supply pins: the stripes of its M8/M9 mesh, where the chip joins
# it; the abstract leaves those layers unobstructed.
HANDOFF_SUPPLY_LAYERS_surat_msm := M8 M9
# Hardened blocks whose GDS must be in the level's stream.
HANDOFF_BLOCKS_surat_msm := msm_tile
# The top's views are written from its hand-off SDC of mode func without a
# driving cell on the clocks (handoff_sdc.py --view); the tile's from its
# project SDC with MSM_VIEW, as the flow writes them (flow/lib/abstract.tcl).
HANDOFF_VIEW_SDC_surat_msm := $(HANDOFF_WORK)/sdc/surat_msm.func.view.sdc
# Levels whose hand-off gets an early and a late view per corner, with the
# SDC's derates: the top's, which the chip times with, and the tile's, which
# the top's own figure sessions read (below).
HANDOFF_EARLY_LATE := msm_tile surat_msm
handoff_early_late = $(filter $(1),$(HANDOFF_EARLY_LATE))
# Levels of HANDOFF_EARLY_LATE whose plain view (write_timing_model's) stays in
# the hand-off beside the pair: the tile's, with which the top's flow and
# sign-off were built (handoff_check.py compares them with the flow's copies).
HANDOFF_PLAIN_KEPT := msm_tile
# A margin (ps) that a level's early and late views carry on every setup and
# hold requirement and clock-to-output, the less kind way (handoff_views.py
# --margin); none unless set. $(HANDOFF_VIEW_MARGIN_LEVEL)
# The tile's pair: 4 ps, for what its tables do not model at the top's nets
# (make flat-views at 26dbab0 with the min input capacitances estimated: the
# earliest clock-to-output up to 2.8 ps kinder at SS at outputs whose lumped
# load the top's wires shield in part, the latest 3.3 ps kinder at FF at
# u_tile5/scan_out[1], whose transition at the far end of the top's 22 fF net
# the lumped table understates); the top's flow is to read this pair.
HANDOFF_VIEW_MARGIN_msm_tile ?= 4
HANDOFF_VIEW_MARGIN_surat_msm ?= 0
handoff_plain_kept = $(filter $(1),$(HANDOFF_PLAIN_KEPT))
# The Liberty files of a level in the hand-off. $(call handoff_libs,LEVEL)
handoff_libs = $(foreach c,$(HANDOFF_CORNERS),\
  $(if $(or $(call handoff_plain_kept,$(1)),$(if $(call handoff_early_late,$(1)),,yes)),$(1)_$(c).lib) \
  $(if $(call handoff_early_late,$(1)),$(1)_$(c)_early.lib $(1)_$(c)_late.lib))
# The tile's pair is written for a level above that derates its cell as any
# other (handoff_views.py --above-derates, as the flow writes it for the top:
# the project's Makefile, TILE_PAIR_DERATES); the top's for the chip carries
# its on-chip variation.
HANDOFF_ABOVE_DERATES_msm_tile = $(TILE_PAIR_DERATES)
# The top's view sessions read, for each hardened block, the block's early
# and late view of their corner (read_liberty -min and -max, the block's cells
# without the SDC's cell delay derates, which the pair carries) in place of
# its plain view: the corner's Liberty list of the top's configuration is
# taken from ORFS (print-LIST) with the block's plain view left out.
HANDOFF_PAIR_BLOCKS_surat_msm := msm_tile
handoff_corner_list_slow = SLOW_LIB_FILES
handoff_corner_list_typ = TYP_LIB_FILES
handoff_corner_list_fast = FAST_LIB_FILES
# The Liberty list file of a level's view session. $(call handoff_view_libs,LEVEL,CORNER)
handoff_view_libs = $(HANDOFF_WORK)/views/$(1)_$(2).libs

handoff_results = $(HANDOFF_WORK)/$(1)/results/asap7/$(1)/base
handoff_flow_results = $(abspath $(HANDOFF_FLOW_BUILD))/$(1)/results/asap7/$(1)/base

# ORFS for one level on the hand-off's work folder:
# $(call handoff_orfs,LEVEL,TARGET,VARIABLES,ENVIRONMENT,LOG)
define handoff_orfs
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: $(strip $(5)) (log $(HANDOFF_WORK)/logs/$(strip $(5)).log)"
	@cd $(HANDOFF_ROOT) && env $(4) taskset -c $(HANDOFF_CPUS) $(MAKE) --no-print-directory \
	  -f $(HANDOFF_FLOW_HOME)/Makefile DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(HANDOFF_WORK)/$(1) FLOW_VARIANT=base NUM_CORES=$(HANDOFF_THREADS) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(3) $(2) > $(HANDOFF_WORK)/logs/$(strip $(5)).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/$(strip $(5)).log; echo "handoff: $(strip $(5)) failed"; exit 1; }
endef

# Copy one input, keeping its date; kept only when the original's date and
# size did not change during the copy (the flow may be writing it) and, for a
# text file, its end is the format's end. $(call handoff_copy,ROLE,SOURCE,COPY,END or empty)
define handoff_copy
	@mkdir -p $(dir $(3))
	@test -s $(2) || { echo "handoff: $(2) is missing or empty"; exit 1; }
	@for try in 1 2 3 4 5 6; do \
	  before=$$(stat -c '%Y %s' $(2)); \
	  cp -p $(2) $(3).tmp; \
	  after=$$(stat -c '%Y %s' $(2)); \
	  if [ "$$before" = "$$after" ] && { [ -z '$(4)' ] || tail -n 5 $(3).tmp | grep -q '^$(4)'; }; then \
	    mv $(3).tmp $(3); break; \
	  fi; \
	  echo "handoff: $(2) is being written; trying again in 30 s"; rm -f $(3).tmp; sleep 30; \
	done; \
	test -f $(3) || { echo "handoff: no complete copy of $(2)"; exit 1; }
	@printf '%s\t%s\t%s\t%s\n' $(1) $(abspath $(2)) \
	  "$$(date -u -r $(2) '+%Y-%m-%d %H:%M:%S UTC')" "$$(stat -c %s $(2))" >> $(HANDOFF_WORK)/inputs.tsv
endef

.PHONY: handoff handoff-inputs handoff-collect handoff-check \
	$(foreach l,$(HANDOFF_LEVELS),handoff-sdc-$(l) handoff-views-$(l) handoff-physical-$(l) \
	  handoff-gds-$(l) $(addprefix handoff-sdc-$(l)-,$(HANDOFF_MODES)) \
	  $(addprefix handoff-view-$(l)-,$(HANDOFF_CORNERS)))

handoff: handoff-check

# The inputs of one level. $(call handoff_copy_level,LEVEL)
define handoff_copy_level
	$(call handoff_copy,$(1)_database,$(call handoff_flow_results,$(1))/6_final.odb,$(call handoff_results,$(1))/6_final.odb,)
	$(call handoff_copy,$(1)_netlist,$(call handoff_flow_results,$(1))/6_final.v,$(call handoff_results,$(1))/6_final.v,endmodule)
	$(call handoff_copy,$(1)_spef,$(call handoff_flow_results,$(1))/6_final.spef,$(call handoff_results,$(1))/6_final.spef,\*END)
	$(call handoff_copy,$(1)_gds,$(call handoff_flow_results,$(1))/6_final.gds,$(call handoff_results,$(1))/6_final.gds,)
	$(call handoff_copy,$(1)_scan_chains,$(call handoff_flow_results,$(1))/scan_chains.txt,$(call handoff_results,$(1))/scan_chains.txt,)
endef

handoff-inputs:
	@rm -rf $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/started
	@printf '# Inputs of make handoff, copied by flow/lib/handoff.mk (generated).\n# role\toriginal\tmodified\tbytes\n' \
	  > $(HANDOFF_WORK)/inputs.tsv
	@echo "handoff: copying the final databases from $(HANDOFF_FLOW_BUILD)"
	$(call handoff_copy_level,msm_tile)
	$(call handoff_copy_level,surat_msm)
	@# The tile's views that the top was built with, to compare with the hand-off's.
	$(call handoff_copy,msm_tile_flow_lef,$(call handoff_flow_results,msm_tile)/msm_tile.lef,$(HANDOFF_WORK)/reference/msm_tile/msm_tile.lef,)
	$(call handoff_copy,msm_tile_flow_lib,$(call handoff_flow_results,msm_tile)/msm_tile_slow.lib,$(HANDOFF_WORK)/reference/msm_tile/msm_tile_slow.lib,)
	$(call handoff_copy,msm_tile_flow_lib,$(call handoff_flow_results,msm_tile)/msm_tile_typ.lib,$(HANDOFF_WORK)/reference/msm_tile/msm_tile_typ.lib,)
	$(call handoff_copy,msm_tile_flow_lib,$(call handoff_flow_results,msm_tile)/msm_tile_fast.lib,$(HANDOFF_WORK)/reference/msm_tile/msm_tile_fast.lib,)

# Constraints of one mode: the project's SDC in sign-off's state, resolved on
# the routed database (all three corners), written as the hand-off SDC, then
# read back in a fresh session. The top's sessions read the tile's views.
handoff_sdc_state = $(HANDOFF_WORK)/sdc/$(1).$(2)
define handoff_sdc_rules
handoff-sdc-$(1)-$(2): handoff-inputs $(if $(filter surat_msm,$(1)),handoff-views-msm_tile)
	@mkdir -p $(HANDOFF_WORK)/sdc
	$(call handoff_orfs,$(1),run,RUN_SCRIPT=$(HANDOFF_ROOT)/flow/lib/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_resolve_$(2) CORNERS='$(HANDOFF_CORNERS)',\
	  HANDOFF_SDC_STEP=resolve HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).$(2).sdc \
	  HANDOFF_SDC_DUMP=$(call handoff_sdc_state,$(1),$(2)).state.sdc \
	  HANDOFF_SDC_FACTS=$(call handoff_sdc_state,$(1),$(2)).facts.json HANDOFF_ROOT=$(HANDOFF_ROOT),\
	  $(1)_sdc_resolve_$(2))
	@cd $(HANDOFF_ROOT) && python3 flow/lib/handoff_sdc.py --sdc constraints/$(1).$(2).sdc \
	  --facts $(call handoff_sdc_state,$(1),$(2)).facts.json --level $(1) --mode $(2) \
	  --out $(call handoff_sdc_state,$(1),$(2)).sdc
	$(call handoff_orfs,$(1),run,RUN_SCRIPT=$(HANDOFF_ROOT)/flow/lib/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_check_$(2) CORNERS='$(HANDOFF_CORNERS)',\
	  HANDOFF_SDC_STEP=check HANDOFF_SDC=$(call handoff_sdc_state,$(1),$(2)).sdc \
	  HANDOFF_SDC_DUMP=$(call handoff_sdc_state,$(1),$(2)).check.sdc HANDOFF_ROOT=$(HANDOFF_ROOT),\
	  $(1)_sdc_check_$(2))
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(l),$(m)))))

# The modes one after another (a session a mode), and for the top the SDC of
# its views.
define handoff_sdc_level_rules
handoff-sdc-$(1): $(addprefix handoff-sdc-$(1)-,$(HANDOFF_MODES))
	$(if $(HANDOFF_VIEW_SDC_$(1)),@cd $(HANDOFF_ROOT) && python3 flow/lib/handoff_sdc.py --view \
	  --sdc constraints/$(1).func.sdc --facts $(call handoff_sdc_state,$(1),func).facts.json \
	  --level $(1) --mode func --out $(HANDOFF_VIEW_SDC_$(1)))
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_level_rules,$(l))))
handoff-sdc-surat_msm-scan_shift: handoff-sdc-surat_msm-func
handoff-sdc-msm_tile-scan_shift: handoff-sdc-msm_tile-func

# The Liberty list of a level's view session at a corner without the early
# and late views of its HANDOFF_PAIR_BLOCKS (each must be in the list once, as
# the level's flow reads them with read_liberty -min and -max through its
# PLATFORM_TCL, flow/surat_msm/platform.tcl), which the session reads as a pair
# itself (MSM_VIEW_BLOCK_PAIRS), and those present.
# $(call handoff_pair_libs,LEVEL,CORNER)
define handoff_pair_libs
	@mkdir -p $(HANDOFF_WORK)/views
	@list=$$$$(cd $(HANDOFF_ROOT) && $(MAKE) --no-print-directory -s -f $(HANDOFF_FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1) \
	  FLOW_VARIANT=base print-$(handoff_corner_list_$(2)) | sed -n 's/^$(handoff_corner_list_$(2)): *//p'); \
	test -n "$$$$list" || { echo "handoff: ORFS gave no $(handoff_corner_list_$(2)) for $(1)"; exit 1; }; \
	for b in $(HANDOFF_PAIR_BLOCKS_$(1)); do \
	  for role in early late; do \
	    count=$$$$(printf '%s\n' $$$$list | grep -c "/$$$${b}_$(2)_$$$${role}\.lib$$$$"); \
	    test "$$$$count" = 1 || { echo "handoff: $(handoff_corner_list_$(2)) of $(1) names $$$${b}_$(2)_$$$${role}.lib $$$$count times, expected once"; exit 1; }; \
	    list=$$$$(printf '%s\n' $$$$list | grep -v "/$$$${b}_$(2)_$$$${role}\.lib$$$$"); \
	    test -s $(HANDOFF_WORK)/$$$$b/results/asap7/$$$$b/base/$$$${b}_$(2)_$$$$role.lib \
	      || { echo "handoff: no $$$${b}_$(2)_$$$$role.lib for the view of $(1)"; exit 1; }; \
	  done; \
	done; \
	echo $$$$list > $(call handoff_view_libs,$(1),$(2))
endef

# Liberty view of one corner: flow/lib/abstract.tcl on the final database, the
# corner alone in the session. The top's sessions read the tile's hand-off
# early and late views of their corner (HANDOFF_PAIR_BLOCKS_surat_msm). The
# corners of a level run one after another (each session also writes the
# level's LEF beside the views). For a level of HANDOFF_EARLY_LATE the
# session also writes the figures with the derates (LEVEL_CORNER.figures.tsv),
# and flow/lib/handoff_views.py writes the early and the late view from them
# and write_timing_model's view.
handoff_prev_corner_typ = slow
handoff_prev_corner_fast = typ
define handoff_view_rules
handoff-view-$(1)-$(2): handoff-inputs $(if $(HANDOFF_VIEW_SDC_$(1)),handoff-sdc-$(1) handoff-views-msm_tile) \
		$(if $(handoff_prev_corner_$(2)),handoff-view-$(1)-$(handoff_prev_corner_$(2)))
	$(if $(HANDOFF_PAIR_BLOCKS_$(1)),$(call handoff_pair_libs,$(1),$(2)))
	$(call handoff_orfs,$(1),run,RUN_SCRIPT=$(HANDOFF_ROOT)/flow/lib/abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_abstract_$(2) CORNERS=$(2) \
	  $(if $(HANDOFF_VIEW_SDC_$(1)),MSM_SDC_FILE=$(HANDOFF_VIEW_SDC_$(1))) \
	  $(if $(HANDOFF_PAIR_BLOCKS_$(1)),$(handoff_corner_list_$(2))="$$$$(cat $(call handoff_view_libs,$(1),$(2)))"),\
	  MSM_ABSTRACT_SOURCE=6_final $(if $(call handoff_early_late,$(1)),MSM_VIEW_FIGURES=$(call handoff_results,$(1))/$(1)_$(2).figures.tsv) \
	  $(if $(HANDOFF_PAIR_BLOCKS_$(1)),MSM_VIEW_BLOCK_PAIRS='$(foreach b,$(HANDOFF_PAIR_BLOCKS_$(1)),$(b) $(call handoff_results,$(b))/$(b)_$(2)_early.lib $(call handoff_results,$(b))/$(b)_$(2)_late.lib)'),$(1)_view_$(2))
	@test -s $(call handoff_results,$(1))/$(1)_$(2).lib || { echo "handoff: no $(1)_$(2).lib"; exit 1; }
	$(if $(call handoff_early_late,$(1)),@cd $(HANDOFF_ROOT) && python3 flow/lib/handoff_views.py write \
	  --lib $(call handoff_results,$(1))/$(1)_$(2).lib --figures $(call handoff_results,$(1))/$(1)_$(2).figures.tsv \
	  --require "load_tables clock_slews driven pin_caps" --margin $(or $(HANDOFF_VIEW_MARGIN_$(1)),0) \
	  $(if $(HANDOFF_ABOVE_DERATES_$(1)),--above-derates $(HANDOFF_ABOVE_DERATES_$(1))) \
	  --early $(call handoff_results,$(1))/$(1)_$(2)_early.lib --late $(call handoff_results,$(1))/$(1)_$(2)_late.lib)
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rules,$(l),$(c)))))
$(foreach l,$(HANDOFF_LEVELS),$(eval handoff-views-$(l): $(addprefix handoff-view-$(l)-,$(HANDOFF_CORNERS))))

# LEF abstract and the netlist with supply connections.
define handoff_physical_rules
handoff-physical-$(1): handoff-inputs $(if $(filter surat_msm,$(1)),handoff-views-msm_tile)
	$(call handoff_orfs,$(1),run,RUN_SCRIPT=$(HANDOFF_ROOT)/flow/lib/handoff_physical.tcl \
	  RUN_LOG_NAME_STEM=handoff_physical,\
	  HANDOFF_PHYSICAL_OUT=$(HANDOFF_WORK)/phys HANDOFF_SUPPLY_LAYERS='$(HANDOFF_SUPPLY_LAYERS_$(1))',\
	  $(1)_physical)
	@cd $(HANDOFF_ROOT) && python3 flow/lib/handoff_lef.py --lef $(HANDOFF_WORK)/phys/$(1).abstract.lef \
	  --facts $(HANDOFF_WORK)/phys/$(1).physical.json --free-layers '$(HANDOFF_SUPPLY_LAYERS_$(1))' \
	  --out $(HANDOFF_WORK)/phys/$(1).lef
	@cd $(HANDOFF_ROOT) && python3 flow/lib/handoff_pwr.py --netlist $(HANDOFF_WORK)/phys/$(1).pwr.raw.v \
	  --top $(1) --out $(HANDOFF_WORK)/phys/$(1).pwr.v
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_physical_rules,$(l))))

# GDS: the final stream, with the blocks' own GDS merged in where missing.
define handoff_gds_rules
handoff-gds-$(1): handoff-inputs
	@mkdir -p $(HANDOFF_WORK)/gds
	@cd $(HANDOFF_ROOT) && taskset -c $(HANDOFF_CPUS) $(HANDOFF_PYTHON) flow/lib/handoff_gds.py --level $(1) \
	  --gds $(call handoff_results,$(1))/6_final.gds \
	  $(foreach b,$(HANDOFF_BLOCKS_$(1)),--block $(b)=$(call handoff_results,$(b))/6_final.gds) \
	  --out $(HANDOFF_WORK)/gds/$(1).gds --facts $(HANDOFF_WORK)/gds/$(1).gds.json
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_gds_rules,$(l))))

# Each level's views into HANDOFF_OUT/LEVEL/.
handoff-collect: $(foreach l,$(HANDOFF_LEVELS),handoff-sdc-$(l) handoff-views-$(l) \
		handoff-physical-$(l) handoff-gds-$(l))
	@$(foreach l,$(HANDOFF_LEVELS),\
	  rm -rf $(HANDOFF_OUT)/$(l) && mkdir -p $(HANDOFF_OUT)/$(l) && \
	  cp $(HANDOFF_WORK)/gds/$(l).gds $(HANDOFF_OUT)/$(l)/$(l).gds && \
	  cp $(HANDOFF_WORK)/phys/$(l).lef $(HANDOFF_OUT)/$(l)/$(l).lef && \
	  cp $(HANDOFF_WORK)/phys/$(l).pwr.v $(HANDOFF_OUT)/$(l)/$(l).pwr.v && \
	  cp $(call handoff_results,$(l))/6_final.v $(HANDOFF_OUT)/$(l)/$(l).v && \
	  cp $(call handoff_results,$(l))/6_final.spef $(HANDOFF_OUT)/$(l)/$(l).spef && \
	  cp $(call handoff_results,$(l))/scan_chains.txt $(HANDOFF_OUT)/$(l)/scan_chains.txt && \
	  $(foreach m,$(HANDOFF_MODES),cp $(call handoff_sdc_state,$(l),$(m)).sdc $(HANDOFF_OUT)/$(l)/$(l).$(m).sdc && ) \
	  $(foreach f,$(call handoff_libs,$(l)),cp $(call handoff_results,$(l))/$(f) $(HANDOFF_OUT)/$(l)/$(f) && ) \
	  true && ) true
	@echo "handoff: views in $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_LEVELS))"

handoff-check: handoff-collect
	@tech_lef=$$($(MAKE) --no-print-directory -s -f $(HANDOFF_FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/msm_tile/config.mk WORK_HOME=$(HANDOFF_WORK)/msm_tile \
	  FLOW_VARIANT=base print-TECH_LEF | sed -n 's/^TECH_LEF: *//p'); \
	rcx=$$($(MAKE) --no-print-directory -s -f $(HANDOFF_FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/msm_tile/config.mk WORK_HOME=$(HANDOFF_WORK)/msm_tile \
	  FLOW_VARIANT=base print-RCX_RULES | sed -n 's/^RCX_RULES: *//p'); \
	test -n "$$tech_lef" -a -n "$$rcx" || { echo "handoff: ORFS gave no TECH_LEF or RCX_RULES"; exit 1; }; \
	cd $(HANDOFF_ROOT) && taskset -c $(HANDOFF_CPUS) python3 flow/lib/handoff_check.py \
	  --out $(HANDOFF_OUT) --work $(HANDOFF_WORK) --levels '$(HANDOFF_LEVELS)' \
	  --modes '$(HANDOFF_MODES)' --early-late '$(HANDOFF_EARLY_LATE)' \
	  --plain-kept '$(HANDOFF_PLAIN_KEPT)' --tech-lef $$tech_lef --rcx-rules $$rcx \
	  --elapsed "took $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/started) )) s up to the checks"
	@echo "handoff: make handoff took $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/started) )) s"

# The early and late views' tests (tests/test_handoff_views.py): OpenSTA reading
# an early and a late view with -min and -max, a small block's pair against its
# flat timing, and the planted figures and pairs that must fail.
.PHONY: test-handoff-views
test-handoff-views:
	cd $(HANDOFF_ROOT) && taskset -c $(HANDOFF_CPUS) python3 -m pytest -q -p no:cacheprovider tests/test_handoff_views.py

# The views against flat timing (make flat-views) compare the hand-off's
# views, on the hand-off's netlists and parasitics.
include $(dir $(lastword $(filter %/handoff.mk,$(MAKEFILE_LIST))))flat_views.mk
