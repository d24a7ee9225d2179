# Surat-MSM flow library, make part: runs OpenROAD-flow-scripts (ORFS) stage by
# stage for one level and reruns a stage only when the content of its inputs
# changes.
#
# ORFS compares file dates, and the checkout is laid anew each session, so every
# source file looks new. Here each stage has a checksum file (STAGE.sum) of its
# inputs' content that is rewritten only when that content changes, and a done
# file (STAGE.done) that is touched when the stage has run. A stage depends on
# its checksum file and on the previous stage's done file, and runs ORFS's
# do-STAGE targets, which do not check dates themselves.
#
# Included by the project's Makefile, which sets ROOT.

FLOW_HOME     ?= /opt/orfs/flow
FLOW_LIB      := $(ROOT)/flow/lib
FLOW_BUILD    ?= $(ROOT)/build/flow
# Where the stages' short report excerpts and pictures go.
FLOW_RUNS     ?= $(ROOT)/runs
# Threads of one ORFS run, and the processors it is pinned to.
FLOW_THREADS  ?= 8
FLOW_CPUS     ?= 0-7
# Cells that no step may use. The platform sets its own list with '=', so the
# list is given on make's command line: the platform's own entries, plus
# DFFHQx4 (it has no scan twin; flops are DFFHQN and become SDFH).
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The checksum tool.
SHA := sha256sum

# ORFS for one level: $(call orfs,LEVEL,TARGETS,EXTRA VARIABLES,ENVIRONMENT)
orfs = cd $(ROOT) && env $(4) taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_VARIANT=base \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(3) $(2)

# The files and settings whose content decides whether a stage reruns, by level
# and stage. $(1) is the level.
flow_sdc = $(ROOT)/constraints/$(1).func.sdc
flow_rtl = $(shell python3 $(FLOW_LIB)/design_files.py $(1))
# The report scripts (report*.tcl), the abstract's (abstract.tcl), the flat
# timing analysis (flat*.tcl) and the hand-off views (handoff*.tcl) only read
# a stage's database, so they are no stage's input; the ECO's (eco*.tcl) are
# the eco stage's alone.
flow_common = $(ROOT)/flow/$(1)/config.mk $(call flow_sdc,$(1)) \
	$(sort $(filter-out $(FLOW_LIB)/report% $(FLOW_LIB)/abstract.tcl $(FLOW_LIB)/flat% $(FLOW_LIB)/eco% $(FLOW_LIB)/handoff%,\
	  $(wildcard $(FLOW_LIB)/*.tcl)) \
	$(wildcard $(FLOW_LIB)/hooks/*.tcl $(ROOT)/flow/$(1)/setup.tcl))
# Synthesis reads the clock period from synth.mk, not from the SDC, so the SDC
# is an input from the floorplan on: it is copied over the synthesised
# database's SDC before the floorplan runs (flow_do_floorplan).
flow_inputs_synth = $(call flow_rtl,$(1)) $(ROOT)/flow/$(1)/synth.mk $(FLOW_EXTRA_synth_$(1))
flow_inputs_floorplan = $(call flow_common,$(1)) $(wildcard $(ROOT)/flow/$(1)/floorplan.tcl \
	$(ROOT)/flow/$(1)/pdn.tcl) $(FLOW_EXTRA_floorplan_$(1))
flow_inputs_place = $(call flow_common,$(1)) $(wildcard $(ROOT)/flow/$(1)/place.tcl)
flow_inputs_cts = $(call flow_common,$(1)) $(wildcard $(ROOT)/flow/$(1)/clock.tcl)
flow_inputs_route = $(call flow_common,$(1)) $(wildcard $(ROOT)/flow/$(1)/route.tcl)
flow_inputs_eco = $(call flow_common,$(1)) $(FLOW_EXTRA_eco_$(1)) $(wildcard $(ROOT)/flow/$(1)/eco.tcl \
	$(if $(wildcard $(ROOT)/flow/$(1)/eco.tcl),$(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_stage.tcl \
	$(FLOW_LIB)/eco_extract.tcl))
flow_inputs_final = $(call flow_common,$(1))

# ORFS targets of each stage.
flow_do_synth     = do-yosys-canonicalize do-yosys do-1_synth
flow_do_floorplan = do-floorplan
flow_do_place     = do-place
flow_do_cts       = do-cts
flow_do_route     = do-route
flow_do_eco       = run
flow_do_final     = do-finish do-gds

# The top's netlist can only be linked into a database (ORFS's 1_synth step)
# once the tile's LEF exists, so at the top that step opens the floorplan
# stage and synthesis runs Yosys alone.
flow_do_synth_surat_msm     = do-yosys-canonicalize do-yosys
flow_do_floorplan_surat_msm = do-1_synth do-floorplan

# The eco stage runs a level's flow/LEVEL/eco.tcl on the routed database
# (flow/lib/eco_stage.tcl writes 5_route.odb from the route stage's
# 5_3_fillcell.odb in its first pass, the round, and mends hold on the
# round's extracted result in its second, the touch-up); a level without one
# has nothing to run there, and the final stage reads the route stage's
# 5_route.odb.
FLOW_STAGES := synth floorplan place cts route eco final
flow_prev_floorplan = synth
flow_prev_place     = floorplan
flow_prev_cts       = place
flow_prev_route     = cts
flow_prev_eco       = route
flow_prev_final     = eco
flow_has_eco = $(wildcard $(ROOT)/flow/$(1)/eco.tcl)
flow_vars_eco = RUN_SCRIPT=$(FLOW_LIB)/eco_stage.tcl RUN_LOG_NAME_STEM=5_4_eco
flow_env_eco = MSM_RUNS=$(FLOW_RUNS)/$(1) MSM_ECO_PASS=1 MSM_ECO_DB=5_3_fillcell.odb \
	MSM_ECO_SPEF=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/5_4_eco_in.spef
flow_vars_eco_touch = RUN_SCRIPT=$(FLOW_LIB)/eco_stage.tcl RUN_LOG_NAME_STEM=5_4_eco_touch
flow_env_eco_touch = MSM_RUNS=$(FLOW_RUNS)/$(1) MSM_ECO_PASS=2 MSM_ECO_DB=5_route.odb \
	MSM_ECO_SPEF=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/5_4_eco_touch.spef
# The routed database's extraction, in a session of its own before each pass
# (flow/lib/eco_extract.tcl).
flow_vars_eco_extract = RUN_SCRIPT=$(FLOW_LIB)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
flow_vars_eco_touch_extract = RUN_SCRIPT=$(FLOW_LIB)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_touch_extract

# After a stage: the level's own report script (flow/lib/report.tcl), if the
# stage has one; it writes build/flow/LEVEL/report/STAGE.* and excerpts in runs/.
flow_report_stages := synth place cts route final
flow_report_stages_surat_msm := floorplan place cts route final

# One stage of one level: $(call flow_stage_rules,LEVEL,STAGE)
define flow_stage_rules
# The checksum of the stage's inputs: file contents, the ORFS location, the
# cells barred and the stage's ORFS variables from the command line (thread
# counts are left out, and so is this file, which only runs the stages).
$(FLOW_BUILD)/$(1)/stamp/$(2).sum: FORCE
	@mkdir -p $$(@D)
	@{ $(SHA) $$(sort $$(call flow_inputs_$(2),$(1))); \
	   echo "dont_use $(FLOW_DONT_USE)"; echo "vars $(FLOW_VARS_$(1)) $(FLOW_VARS_$(1)_$(2))"; \
	   echo "flow_home $(FLOW_HOME)"; } | sed 's|$(ROOT)/||' > $$@.tmp
	@if cmp -s $$@.tmp $$@; then rm -f $$@.tmp; else mv $$@.tmp $$@; echo "flow: $(1) $(2) inputs changed"; fi

$(FLOW_BUILD)/$(1)/stamp/$(2).done: $(FLOW_BUILD)/$(1)/stamp/$(2).sum \
		$(if $(flow_prev_$(2)),$(FLOW_BUILD)/$(1)/stamp/$(flow_prev_$(2)).done) \
		$(FLOW_EXTRA_DEPS_$(1)_$(2))
	@echo "flow: running $(1) $(2)"
	$(if $(filter floorplan,$(2)),cp $$(call flow_sdc,$(1)) $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_synth.sdc)
	$(if $(filter eco,$(2)),$(if $(call flow_has_eco,$(1)),\
	  $$(call orfs,$(1),run,$(FLOW_VARS_$(1)) $(FLOW_VARS_$(1)_$(2)) $(flow_vars_eco_extract),$(call flow_env_eco,$(1))) && \
	  $$(call orfs,$(1),run,$(FLOW_VARS_$(1)) $(FLOW_VARS_$(1)_$(2)) $(flow_vars_eco),$(call flow_env_eco,$(1))) && \
	  $$(call orfs,$(1),run,$(FLOW_VARS_$(1)) $(FLOW_VARS_$(1)_$(2)) $(flow_vars_eco_touch_extract),$(call flow_env_eco_touch,$(1))) && \
	  $$(call orfs,$(1),run,$(FLOW_VARS_$(1)) $(FLOW_VARS_$(1)_$(2)) $(flow_vars_eco_touch),$(call flow_env_eco_touch,$(1))),\
	  @echo "flow: $(1) has no ECO (flow/$(1)/eco.tcl)"),\
	  $$(call orfs,$(1),$(or $(flow_do_$(2)_$(1)),$(flow_do_$(2))),$(FLOW_VARS_$(1)) $(FLOW_VARS_$(1)_$(2))))
	$(if $(filter $(2),$(or $(flow_report_stages_$(1)),$(flow_report_stages))),$$(call flow_report,$(1),$(2)))
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(FLOW_BUILD)/$(1)/stamp/$(2).done

# The stage's report alone, again (flow/lib/report.tcl).
.PHONY: $(1)-$(2)-report
$(1)-$(2)-report:
	$$(call flow_report,$(1),$(2))

# Take the stage's present inputs as those of its last run, without running
# it: for edits that cannot change its result (comments, settings of later
# stages). Accept stages in their order.
.PHONY: $(1)-$(2)-accept
$(1)-$(2)-accept: $(FLOW_BUILD)/$(1)/stamp/$(2).sum
	touch $(FLOW_BUILD)/$(1)/stamp/$(2).done
endef

# The report after a stage: $(call flow_report,LEVEL,STAGE). ORFS's 'run'
# target loads the stage's database with the flow's libraries and SDC in a
# fresh OpenROAD session and runs flow/lib/report.tcl, which writes
# build/flow/LEVEL/report/STAGE.* and short excerpts under runs/LEVEL/;
# runs/summary.txt then gathers the excerpts' figures (flow/lib/summary.py).
flow_report = $(call orfs,$(1),run,RUN_SCRIPT=$(FLOW_LIB)/report.tcl RUN_LOG_NAME_STEM=report_$(2) \
	$(FLOW_VARS_$(1)) $(FLOW_VARS_$(1)_$(2)),MSM_STAGE=$(2) MSM_RUNS=$(FLOW_RUNS)/$(1) MSM_REPORTS=$(FLOW_BUILD)/$(1)/report) \
	$(if $(filter $(2),place final),&& $(call flow_png,$(1),$(2))) \
	&& python3 $(FLOW_LIB)/summary.py $(FLOW_RUNS)

# A small picture of the layout after placement and at the end:
# runs/LEVEL/STAGE.png (flow/lib/layout_png.py).
flow_png = klayout -zz -r $(FLOW_LIB)/layout_png.py -rd def=$(FLOW_BUILD)/$(1)/report/$(2).def \
	-rd lefs="$$(cat $(FLOW_BUILD)/$(1)/report/$(2)_lefs.txt)" -rd out=$(FLOW_RUNS)/$(1)/$(2).png \
	-rd width=600

# All stages of one level: $(call flow_level_rules,LEVEL)
define flow_level_rules
$(foreach s,$(FLOW_STAGES),$(eval $(call flow_stage_rules,$(1),$(s))))

# Which stages would run: the checksums are brought up to date (that is all
# a stage's run starts with), nothing runs.
.PHONY: $(1)-status
$(1)-status: $(foreach s,$(FLOW_STAGES),$(FLOW_BUILD)/$(1)/stamp/$(s).sum)
	@prev=""; stale=0; for s in $(FLOW_STAGES); do \
	  d=$(FLOW_BUILD)/$(1)/stamp/$$$$s; \
	  if [ $$$$stale = 1 ] || [ ! -e $$$$d.done ] || [ $$$$d.sum -nt $$$$d.done ] || \
	     { [ -n "$$$$prev" ] && [ $$$$prev -nt $$$$d.done ]; }; then \
	    stale=1; echo "$(1) $$$$s: to run"; else echo "$(1) $$$$s: up to date"; fi; \
	  prev=$$$$d.done; done

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $(FLOW_BUILD)/$(1)
endef

.PHONY: FORCE
FORCE:
