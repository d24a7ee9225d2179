# Surat-MSM: top-level make targets.
#
#   make help            list the targets
#
# Sections: settings; physical design (flow); sign-off.
# Build outputs go under build/ (never committed); short report excerpts under
# runs/.

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := msm_tile surat_msm
# The top's cell delay derates (constraints/surat_msm.func.sdc), for which the
# tile's early and late views are written (msm_tile-abstract, make handoff):
# the top derates the tile's cell as any other.
TILE_PAIR_DERATES := 0.95 1.05

# ---------------------------------------------------------------------------
# Physical design: OpenROAD-flow-scripts driven stage by stage
# (flow/lib/flow.mk). Each stage reruns only when the content of its inputs
# changes. Targets: LEVEL-synth, -floorplan, -place, -cts, -route, -eco, -final,
# LEVEL-STAGE-accept, LEVEL-clean; the stage names alone run both levels.
# ---------------------------------------------------------------------------

include $(ROOT)/flow/lib/flow.mk
include $(ROOT)/tests/tests.mk
include $(ROOT)/flow/lib/checks.mk
include $(ROOT)/flow/lib/flat.mk
include $(ROOT)/flow/lib/handoff.mk
include $(ROOT)/tests/scan/scan.mk
include $(ROOT)/tests/fourstate/fourstate.mk

# The tile's abstract (LEF and Liberty) for the top: from the tile's database
# after its clock tree (the top's tree builder balances the tile's clock pins
# with the view's insertion delay, which only a built tree gives), later from
# the final one (the default, now that the tile is routed; 4_cts lets the top
# build its tree before the tile is routed). TILE_ABSTRACT_SOURCE=3_place
# serves the top's placement while the tile's tree is not built yet.
TILE_RESULTS := $(FLOW_BUILD)/msm_tile/results/asap7/msm_tile/base
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_ABSTRACT_STAGE := $(or $(if $(filter 3_place,$(TILE_ABSTRACT_SOURCE)),place),\
  $(if $(filter 4_cts,$(TILE_ABSTRACT_SOURCE)),cts),final)

# One session a corner (several loaded at once give every view the slow
# clock-to-output): msm_tile_slow.lib, msm_tile_typ.lib, msm_tile_fast.lib,
# written by flow/lib/abstract.tcl (write_timing_model). The top's flow and
# sign-off time the tile with its early and late views of each corner,
# msm_tile_CORNER_early.lib and msm_tile_CORNER_late.lib (read_liberty -min
# and -max), which flow/lib/handoff_views.py writes from the plain view and
# the per-pin figures that flow/lib/handoff_view_figures.tcl measures in the
# same session (MSM_VIEW_FIGURES): setup and hold with the tile's derates,
# clock-to-output the earliest and the latest arrival with them, divided by
# the top's own cell delay derates (TILE_PAIR_DERATES, those of
# constraints/surat_msm.func.sdc), which the top puts on the tile as on any
# cell. The plain views are kinder than flat timing (no derates, and the
# latest clock-to-output stands for the earliest; Surat-MSM flat timing across
# the hierarchy, section Views against flat timing). The pair carries the
# hand-off's margin for the tile (HANDOFF_VIEW_MARGIN_msm_tile, flow/lib/
# handoff.mk), so that the flow's pair equals the hand-off's. TILE_PAIRS=0 writes the
# plain views alone (CI, on the placed tile). The stamp records the source
# stage and the scripts, so a change of either writes the views again.
TILE_PAIRS ?= 1
tile_abstract = $(call orfs,msm_tile,run,RUN_SCRIPT=$(FLOW_LIB)/abstract.tcl \
	RUN_LOG_NAME_STEM=abstract_$(1) CORNERS=$(1),MSM_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	$(if $(filter 1,$(TILE_PAIRS)),MSM_VIEW_FIGURES=$(TILE_RESULTS)/msm_tile_$(1).figures.tsv)) \
	$(if $(filter 1,$(TILE_PAIRS)),&& python3 $(FLOW_LIB)/handoff_views.py write \
	  --lib $(TILE_RESULTS)/msm_tile_$(1).lib --figures $(TILE_RESULTS)/msm_tile_$(1).figures.tsv \
	  --early $(TILE_RESULTS)/msm_tile_$(1)_early.lib --late $(TILE_RESULTS)/msm_tile_$(1)_late.lib \
	  --require "load_tables clock_slews driven pin_caps" --margin $(HANDOFF_VIEW_MARGIN_msm_tile) \
	  --above-derates $(TILE_PAIR_DERATES))

$(FLOW_BUILD)/msm_tile/stamp/abstract.src: FORCE
	@mkdir -p $(@D)
	@echo "$(TILE_ABSTRACT_SOURCE) pairs $(TILE_PAIRS) $(TILE_PAIR_DERATES) $$(cat $(addprefix $(FLOW_LIB)/,\
	  abstract.tcl handoff_view_figures.tcl handoff_views.py) | $(SHA) | cut -c1-16)" > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; fi

$(FLOW_BUILD)/msm_tile/stamp/abstract.done: $(FLOW_BUILD)/msm_tile/stamp/$(TILE_ABSTRACT_STAGE).done \
		$(FLOW_BUILD)/msm_tile/stamp/abstract.src
	$(call tile_abstract,slow)
	$(call tile_abstract,typ)
	$(call tile_abstract,fast)
	@touch $@

.PHONY: msm_tile-abstract
msm_tile-abstract: $(FLOW_BUILD)/msm_tile/stamp/abstract.done

# The top's netlist is linked against the tile's LEF from its first database
# on (ORFS's 1_synth step, at the start of the top's floorplan stage). The
# top reruns from its floorplan when the LEF's content changes (outline,
# pins, obstructions), not when the views are only written again from a
# later stage of the same tile: lef.sum is rewritten only on a change.
# TILE_AS_IS=1 takes the tile's present views without bringing the tile up to
# date first (the top's stages can then run while the tile's flow runs).
TILE_AS_IS ?= 0
TILE_VIEWS_DEP := $(if $(filter 1,$(TILE_AS_IS)),,$(FLOW_BUILD)/msm_tile/stamp/abstract.done)
TILE_LEF_SUM := $(FLOW_BUILD)/msm_tile/stamp/lef.sum
$(TILE_LEF_SUM): $(TILE_VIEWS_DEP)
	@$(SHA) $(TILE_RESULTS)/msm_tile.lef | cut -c1-64 > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; echo "flow: tile LEF changed"; fi
FLOW_EXTRA_DEPS_surat_msm_floorplan := $(TILE_LEF_SUM)

# The top's clock tree balances the tile clock pins with the tile registers'
# mean clock arrival (msm_tile_slow.clock, beside the views), and its repair
# reads the views' arcs: it reruns when the
# views' content changes (views.sum is rewritten only on a change), or the
# script that reads the pairs (flow/surat_msm/platform.tcl).
TILE_VIEWS_SUM := $(FLOW_BUILD)/msm_tile/stamp/views.sum
$(TILE_VIEWS_SUM): $(TILE_VIEWS_DEP)
	@$(SHA) $(addprefix $(TILE_RESULTS)/msm_tile_,slow.lib typ.lib fast.lib slow.clock \
	  $(foreach c,slow typ fast,$(c)_early.lib $(c)_late.lib)) $(ROOT)/flow/surat_msm/platform.tcl \
	  | sed 's|$(ROOT)/||' | cut -c1-64 > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; echo "flow: tile views changed"; fi
FLOW_EXTRA_DEPS_surat_msm_cts := $(TILE_VIEWS_SUM)
# The placement's timing reads the late slow view (flow/surat_msm/config.mk).
FLOW_EXTRA_DEPS_surat_msm_place := $(TILE_VIEWS_SUM)

# From the clock tree on, both levels run at the slow and the fast corner, so
# that hold is repaired at the fast one (with a margin for the flat timing
# across the levels); up to placement they run at the slow corner alone.
FLOW_LATE_VARS := CORNERS='slow fast' HOLD_SLACK_MARGIN=10
$(foreach level,$(LEVELS),$(foreach s,cts route eco final,\
  $(eval FLOW_VARS_$(level)_$(s) := $(FLOW_LATE_VARS))))
# The top's sessions with corners read the tile's early and late views as a
# pair (flow/surat_msm/platform.tcl, in place of the platform's PLATFORM_TCL,
# which it sources; the platform's config sets PLATFORM_TCL with '=', so it is
# given on make's command line).
$(foreach s,cts route eco final,\
  $(eval FLOW_VARS_surat_msm_$(s) += PLATFORM_TCL=$(ROOT)/flow/surat_msm/platform.tcl))
# The top's repair after the tree keeps 25 ps of setup slack at the slow
# corner (the requirement's margin is 20 ps at sign-off; the ECO keeps the
# same, flow/surat_msm/eco.tcl).
FLOW_VARS_surat_msm_cts += SETUP_SLACK_MARGIN=25

# The top's synthesis reads no tile view (flow/surat_msm/config.mk), and
# strips the tile instances' parameter values by a hook of its own.
FLOW_VARS_surat_msm_synth := MSM_SYNTH=1
FLOW_EXTRA_synth_surat_msm := $(FLOW_LIB)/hooks/synth_canonicalize.tcl
# The top's ECO re-balances the tile clock pins with the tree's procedures.
FLOW_EXTRA_eco_surat_msm := $(ROOT)/flow/surat_msm/clock.tcl

$(foreach level,$(LEVELS),$(eval $(call flow_level_rules,$(level))))

.PHONY: synth floorplan place cts route eco final
synth: msm_tile-synth surat_msm-synth
floorplan: msm_tile-floorplan surat_msm-floorplan
place: msm_tile-place surat_msm-place
cts: msm_tile-cts surat_msm-cts
route: msm_tile-route surat_msm-route
eco: msm_tile-eco surat_msm-eco
final: msm_tile-final surat_msm-final

# The register files' ports on a stage's database of the top (slacks of the
# write and read inputs and of the read data, flow/surat_msm/sram_ports.tcl),
# for the clock plan of their clock pins: build/flow/surat_msm/report/
# sram_ports_STEM.txt. SRAM_PORTS_SOURCE: 3_place (ideal clocks, the
# default), 4_cts, 5_route or 6_final.
SRAM_PORTS_SOURCE ?= 3_place
.PHONY: surat_msm-sram-ports
surat_msm-sram-ports:
	@mkdir -p $(FLOW_BUILD)/surat_msm/report
	$(call orfs,surat_msm,run,RUN_SCRIPT=$(ROOT)/flow/surat_msm/sram_ports.tcl \
	  RUN_LOG_NAME_STEM=sram_ports_$(SRAM_PORTS_SOURCE) CORNERS='slow fast' \
	  PLATFORM_TCL=$(ROOT)/flow/surat_msm/platform.tcl,SRAM_PORTS_SOURCE=$(SRAM_PORTS_SOURCE) \
	  SRAM_PORTS_OUT=$(FLOW_BUILD)/surat_msm/report/sram_ports_$(SRAM_PORTS_SOURCE).txt)

# ---------------------------------------------------------------------------
# Sign-off: constraints and taps before routing ('signoff help early'), on
# each level's newest database from placement on (the top: its synthesised
# netlist before it is placed). The top's run reads the tile's present views.
# ---------------------------------------------------------------------------

TOP_RESULTS := $(FLOW_BUILD)/surat_msm/results/asap7/surat_msm/base
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))
EARLY_TILE = $(call newest,$(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/3_place.odb)
EARLY_TOP = $(or $(call newest,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/3_place.odb),\
  $(wildcard $(TOP_RESULTS)/1_2_yosys.v))

.PHONY: early early-msm_tile early-surat_msm
early: early-msm_tile early-surat_msm

early-msm_tile:
	@test -n "$(EARLY_TILE)" || { echo "early: no placed tile yet; make msm_tile-place first"; exit 1; }
	taskset -c $(FLOW_CPUS) signoff run signoff/msm_tile.toml -j $(FLOW_THREADS) \
	  --early $(EARLY_TILE) --out build/signoff-early/msm_tile

early-surat_msm:
	@test -n "$(EARLY_TOP)" || { echo "early: no top database yet; make surat_msm-synth first"; exit 1; }
	taskset -c $(FLOW_CPUS) signoff run signoff/surat_msm.toml -j $(FLOW_THREADS) \
	  --early $(EARLY_TOP) --out build/signoff-early/surat_msm

# ---------------------------------------------------------------------------
# CI: both levels synthesised from a clean build of their own (build/ci, so
# that the flow's databases stay); the tile floorplanned and placed (with its
# own setup repair) and its views written from the placed database
# (TILE_ABSTRACT_SOURCE = 3_place); then, in order:
#
# - signoff --early on the tile's placed database (3_place.odb): lock, SDC,
#   constrained endpoints, exceptions and the taps ('signoff help early').
#   Its output is kept in signoff-early/msm_tile.txt, and CI fails unless the
#   run exits 0 and its last line is its pass verdict, SIGNOFF PARTIAL
#   (flow/lib/checks/early_verdict.py);
# - ci-targets: the floorplan and scan targets of the specification, on the
#   placed tile and on both levels' flow settings (utilisation, keep-out, pin
#   edges, macro orientation, scan chains, routing layers:
#   flow/lib/checks/targets.py; Physical checks of the routed layouts,
#   section "Targets at placement (CI)");
#   report in build/ci/targets/summary.txt;
# - signoff --early on the top's synthesised netlist, with the tile's placed
#   views: without them signoff takes the tile as a black box with its RTL's
#   ports and no arcs, and leaves every path into and out of the eight tiles
#   unjudged ('signoff help early'), so the run points at them (-D tile,
#   tile_slow, ...).
#
# The tile's placement is most of the target's time.
# ---------------------------------------------------------------------------

CI_BUILD := $(ROOT)/build/ci
CI_FLOW := $(CI_BUILD)/flow
CI_TILE := $(CI_FLOW)/msm_tile/results/asap7/msm_tile/base
CI_TOP := $(CI_FLOW)/surat_msm/results/asap7/surat_msm/base
CI_TARGETS := $(CI_BUILD)/targets
ci_make = $(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW) FLOW_RUNS=$(CI_BUILD)/runs

.PHONY: ci-synth-early ci-targets
ci-synth-early:
	rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)/signoff-early
	@date +%s > $(CI_BUILD)/start
	$(ci_make) msm_tile-synth surat_msm-synth
	@date +%s > $(CI_BUILD)/tile_views_start
	$(ci_make) TILE_ABSTRACT_SOURCE=3_place TILE_PAIRS=0 msm_tile-abstract
	@echo "ci: tile floorplan, placement and views took $$(( $$(date +%s) - $$(cat $(CI_BUILD)/tile_views_start) )) s"
	taskset -c $(FLOW_CPUS) signoff run signoff/msm_tile.toml -j $(FLOW_THREADS) \
	  -D results=$(CI_TILE) --early $(CI_TILE)/3_place.odb --out $(CI_BUILD)/signoff-early/msm_tile \
	  | tee $(CI_BUILD)/signoff-early/msm_tile.txt
	python3 flow/lib/checks/early_verdict.py $(CI_BUILD)/signoff-early/msm_tile.txt
	$(MAKE) --no-print-directory ci-targets
	taskset -c $(FLOW_CPUS) signoff run signoff/surat_msm.toml -j $(FLOW_THREADS) \
	  -D results=$(CI_TOP) -D tile=$(CI_TILE) -D tile_slow=$(CI_TILE)/msm_tile_slow.lib \
	  -D tile_typical=$(CI_TILE)/msm_tile_typ.lib -D tile_fast=$(CI_TILE)/msm_tile_fast.lib \
	  --early $(CI_TOP)/1_2_yosys.v --out $(CI_BUILD)/signoff-early/surat_msm
	@echo "ci: ci-synth-early took $$(( $$(date +%s) - $$(cat $(CI_BUILD)/start) )) s"

# The targets on the CI build's placed tile (after ci-synth-early, which runs
# it): placed.def and placed.block written from 3_place.odb in an OpenROAD
# session (flow/lib/checks/placed_def.tcl), then flow/lib/checks/targets.py.
ci-targets:
	@test -f $(CI_TILE)/3_place.odb || { echo "ci-targets: no $(CI_TILE)/3_place.odb; run make ci-synth-early"; exit 1; }
	rm -rf $(CI_TARGETS)
	@mkdir -p $(CI_TARGETS)
	cd $(ROOT) && TARGETS_ODB=$(CI_TILE)/3_place.odb TARGETS_OUT=$(CI_TARGETS) \
	  taskset -c $(FLOW_CPUS) openroad -no_init -exit flow/lib/checks/placed_def.tcl \
	  > $(CI_TARGETS)/placed_def.log 2>&1 || { tail -n 20 $(CI_TARGETS)/placed_def.log; exit 1; }
	cd $(ROOT) && python3 flow/lib/checks/targets.py --root $(ROOT) \
	  --def $(CI_TARGETS)/placed.def --block $(CI_TARGETS)/placed.block \
	  --scan-chains $(CI_TILE)/scan_chains.txt --top-netlist $(CI_TOP)/1_2_yosys.v \
	  --kit $(FLOW_HOME)/platforms/asap7 --out $(CI_TARGETS)

# The target checks' and the verdict check's own tests (tests/test_targets.py):
# each item fails on a planted bad input.
.PHONY: test-targets
test-targets:
	cd $(ROOT) && FLOW_HOME=$(FLOW_HOME) python3 -m pytest -q -p no:cacheprovider tests/test_targets.py

# ---------------------------------------------------------------------------
# The top's bump pattern for sign-off's drop analysis: feed points on the M9
# straps of the final DEF (flow/lib/bumps.py), written to
# signoff/surat_msm.bumps.toml (committed, generated).
# ---------------------------------------------------------------------------

.PHONY: surat_msm-bumps
surat_msm-bumps:
	python3 flow/lib/bumps.py $(TOP_RESULTS)/6_final.def signoff/surat_msm.bumps.toml

# ---------------------------------------------------------------------------
# Every result from the committed files, in order: both levels to GDS, the
# tile's full sign-off (its figures are the top's tile power), the top's
# bump pattern and full sign-off, then the project's own analyses. About
# three hours on 8 cores from an empty build folder.
# ---------------------------------------------------------------------------

# SIGNOFF_FLAGS adds flags to both full sign-off runs (--record writes their
# figures to runs/signoff.csv; --release applies the release bars).
SIGNOFF_FLAGS ?=

.PHONY: results signoff-tile signoff-top
signoff-tile: msm_tile-final
	taskset -c $(FLOW_CPUS) signoff run signoff/msm_tile.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS)
# The top's run reads the tile's late views (signoff/surat_msm.toml: one Liberty
# file a corner for a [[macro]]); its timing group then runs again with the
# tile's early views, into build/signoff/surat_msm-early (a run of some checks
# ends SIGNOFF PARTIAL when all of them pass; flow/lib/checks/early_verdict.py
# fails on any other last line or exit code). Setup is judged on the late
# views, hold on the early ones; both runs must pass.
SIGNOFF_TOP_EARLY := build/signoff/surat_msm-early
signoff-top: surat_msm-final surat_msm-bumps
	taskset -c $(FLOW_CPUS) signoff run signoff/surat_msm.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory signoff-top-early
.PHONY: signoff-top-early
signoff-top-early:
	@mkdir -p $(SIGNOFF_TOP_EARLY)
	taskset -c $(FLOW_CPUS) signoff run signoff/surat_msm.toml -j $(FLOW_THREADS) \
	  -D tile_slow=$(TILE_RESULTS)/msm_tile_slow_early.lib -D tile_typical=$(TILE_RESULTS)/msm_tile_typ_early.lib \
	  -D tile_fast=$(TILE_RESULTS)/msm_tile_fast_early.lib --only timing --out $(SIGNOFF_TOP_EARLY) \
	  | tee $(SIGNOFF_TOP_EARLY).txt
	python3 flow/lib/checks/early_verdict.py $(SIGNOFF_TOP_EARLY).txt
results: msm_tile-final signoff-tile surat_msm-final surat_msm-bumps signoff-top
	$(MAKE) power-breakdown
	$(MAKE) flat
	$(MAKE) checks scan-flush-tile scan-flush-top
	$(MAKE) flat-check

# Where each level's power goes, by class of instance, from the full sign-off
# run's per-instance power table and the final DEF (flow/lib/power_breakdown.py):
# runs/LEVEL/power.txt.
.PHONY: power-breakdown
power-breakdown:
	python3 flow/lib/power_breakdown.py --level msm_tile \
	  --instances build/signoff/msm_tile/power/instances.tsv \
	  --def $(TILE_RESULTS)/6_final.def --out runs/msm_tile/power.txt
	python3 flow/lib/power_breakdown.py --level surat_msm \
	  --instances build/signoff/surat_msm/power/instances.tsv \
	  --def $(TOP_RESULTS)/6_final.def --out runs/surat_msm/power.txt

# ---------------------------------------------------------------------------
# The project's sign-off (README): from the committed files, both levels to
# GDS with the ECO stage, the full sign-off of both levels (figures recorded
# in runs/signoff.csv), flat timing across the levels, the own physical
# checks, the scan flush of both final netlists and the four-state
# simulation. Fails when any of them fails. 'make release' is the same run
# with sign-off's release bars, followed by the hand-off views: a release
# compares its figures with the committed record (runs/signoff.csv), which
# 'make signoff' writes, so a release run writes no record itself.
# ---------------------------------------------------------------------------

.PHONY: signoff release signoff-tools
# The tools that the run's last step needs are checked before the 2.5-hour
# build starts, so that a missing one fails the run at once, not at its end.
signoff-tools:
	@python3 -c "import pytest" 2>/dev/null || { echo "signoff: python3 has no pytest (python3 -m pip install pytest)"; exit 1; }
	@command -v iverilog >/dev/null && command -v vvp >/dev/null || { echo "signoff: iverilog or vvp missing (apt-get install iverilog)"; exit 1; }
	@command -v signoff >/dev/null || { echo "signoff: the signoff command is missing"; exit 1; }
signoff: signoff-tools
	@mkdir -p $(ROOT)/build && date +%s > $(ROOT)/build/signoff_start
	$(MAKE) results SIGNOFF_FLAGS="$(or $(SIGNOFF_FLAGS),--record)"
	$(MAKE) test-fourstate
	@echo "signoff: all items passed in $$(( $$(date +%s) - $$(cat $(ROOT)/build/signoff_start) )) s"
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release"
	$(MAKE) handoff

# ---------------------------------------------------------------------------
# Help
# ---------------------------------------------------------------------------

.PHONY: help
help:
	@echo "Physical design (LEVEL = msm_tile or surat_msm):"
	@echo "  make LEVEL-synth | -floorplan | -place | -cts | -route | -eco | -final"
	@echo "  make synth | floorplan | place | cts | route | final    both levels"
	@echo "  make msm_tile-abstract     tile LEF and Liberty for the top"
	@echo "  make surat_msm-bumps       the top's bump pattern for sign-off (from its final DEF)"
	@echo "  make results               every result: both levels, both sign-off runs, own analyses"
	@echo "  make signoff               the project's sign-off: make results with the figures"
	@echo "                             recorded, then the four-state simulation; fails on any miss"
	@echo "  make release               make signoff with sign-off's release bars, then make handoff"
	@echo "  make flat flat-check       flat timing across the hierarchy (doc/flat_timing.rst)"
	@echo "  make checks                keep-out, channels, utilisation, SLVT (doc/checks.rst)"
	@echo "  make handoff flat-views    hand-off views of both levels, and them against flat timing"
	@echo "  make scan-flush-tile|-top  scan chain flush on the final netlists (doc/scan.rst)"
	@echo "  make LEVEL-STAGE-accept    take a stage's present inputs as run (edits that"
	@echo "                             cannot change its result), without running it"
	@echo "  make LEVEL-clean           remove the level's flow outputs"
	@echo "Sign-off:"
	@echo "  make early                 signoff --early on both levels"
	@echo "  make ci-synth-early        clean synthesis of both levels, the tile's placed"
	@echo "                             views, signoff --early on both netlists (build/ci)"
	@echo "Settings: FLOW_THREADS=$(FLOW_THREADS) FLOW_CPUS=$(FLOW_CPUS)"
