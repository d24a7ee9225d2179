# Surat-MSM flow library, make part: the levels' Liberty views against flat
# timing of the routed design (doc/flat_timing.rst, section Views against
# flat timing). Included by flow/lib/handoff.mk: it compares the hand-off's
# views, on the hand-off's netlists and parasitics.
#
#   make flat-views    the comparison SDC and the wrapper of the top's view,
#                      then at each corner four OpenSTA sessions
#                      (flow/lib/flat_views.tcl: flat, top_view, tile_view,
#                      tile_pair; top_view reads the top's early view with
#                      -min and its late view with -max, as the chip's owner
#                      reads them; tile_view the tile's plain view, as the
#                      top's flow and sign-off read it; tile_pair the tile's
#                      early and late views, as the top's view sessions of
#                      make handoff read them),
#                      then the tables in FV_OUT and the excerpt FV_RUNS
#                      (flow/lib/flat_views.py); fails on a defect (a pair
#                      of views kinder than flat timing by more than
#                      FV_THRESHOLD ps, FV_TILE_PAIR_THRESHOLD for the tile's
#                      pair) or when a session's figures are missing; the
#                      tile's plain view is reported, not judged
#   make test-flat-views   the comparison's tests on planted inputs
#                      (tests/test_flat_views.py)
#
# A flat session takes about 3 minutes and 3.5 GB; the view sessions under a
# minute. They run one after another, each with FV_THREADS threads pinned to
# FV_CPUS.

FV_ROOT := $(or $(ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
FV_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)
# The hand-off's views, netlists, parasitics and SDC (make handoff).
FV_HANDOFF ?= $(FV_ROOT)/build/handoff
FV_TOP_V ?= $(FV_HANDOFF)/surat_msm/surat_msm.v
FV_TOP_SPEF ?= $(FV_HANDOFF)/surat_msm/surat_msm.spef
FV_TILE_V ?= $(FV_HANDOFF)/msm_tile/msm_tile.v
FV_TILE_SPEF ?= $(FV_HANDOFF)/msm_tile/msm_tile.spef
FV_TOP_SDC ?= $(FV_HANDOFF)/surat_msm/surat_msm.func.sdc
FV_INPUTS ?= $(FV_HANDOFF)/work/inputs.tsv
# The top's views: an early and a late view per corner (make handoff), which
# the top_view session reads with read_liberty -min and -max. $(call fv_top_lib,CORNER,ROLE)
fv_top_lib = $(FV_HANDOFF)/surat_msm/surat_msm_$(FV_VIEW_CORNER_$(1))_$(2).lib
# The tile's early and late views, which the tile_pair session reads so.
# $(call fv_tile_lib,CORNER,ROLE)
fv_tile_lib = $(FV_HANDOFF)/msm_tile/msm_tile_$(FV_VIEW_CORNER_$(1))_$(2).lib
# Corners: ss and ff, the hand-off's slow and fast views.
FV_CORNERS ?= ss ff
FV_VIEW_CORNER_ss := slow
FV_VIEW_CORNER_ff := fast
FV_LIB_LIST_ss := WC_NLDM_LIB_FILES
FV_LIB_LIST_ff := BC_NLDM_LIB_FILES
FV_MACRO_LIBS ?= $(FV_FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FV_FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FV_DESIGN_CONFIG ?= $(FV_ROOT)/flow/surat_msm/config.mk
FV_OUT ?= $(FV_ROOT)/build/flat/views
FV_RUNS ?= $(FV_ROOT)/runs/flat/views.txt
FV_THRESHOLD ?= 5
# The tile's early and late views' own threshold (ps): the top's flow is to read
# that pair, which is to be nowhere kinder than flat timing (0.05 ps: the
# figures' rounding).
FV_TILE_PAIR_THRESHOLD ?= 0.05
FV_STA ?= sta
# Paths to write beside each session's figures (sessions/SESSION.paths.txt), as
# 'from:PORT to:PORT through:PIN' words, e.g. FV_PATHS=from:grid_dr_ready.
FV_PATHS ?=
FV_CPUS ?= 11-14
FV_THREADS ?= 4

FV_KINDS := flat top_view tile_view tile_pair
FV_SESSIONS := $(foreach c,$(FV_CORNERS),$(foreach k,$(FV_KINDS),$(k)_$(c)))
fv_corner = $(lastword $(subst _, ,$(1)))
fv_kind = $(patsubst %_$(call fv_corner,$(1)),%,$(1))

.PHONY: flat-views flat-views-prepare flat-views-compare test-flat-views \
	$(addprefix flat-views-,$(FV_SESSIONS))

flat-views: flat-views-compare

flat-views-prepare:
	@mkdir -p $(FV_OUT)/sessions
	@for f in $(FV_TOP_V) $(FV_TOP_SPEF) $(FV_TILE_V) $(FV_TILE_SPEF) $(FV_TOP_SDC) \
	  $(foreach c,$(FV_CORNERS),$(call fv_top_lib,$(c),early) $(call fv_top_lib,$(c),late) \
	    $(FV_HANDOFF)/msm_tile/msm_tile_$(FV_VIEW_CORNER_$(c)).lib \
	    $(call fv_tile_lib,$(c),early) $(call fv_tile_lib,$(c),late)); do \
	  test -s $$f || { echo "flat-views: $$f is missing or empty (make handoff)"; exit 1; }; done
	cd $(FV_ROOT) && python3 flow/lib/flat_views.py sdc --handoff-sdc $(FV_TOP_SDC) --out $(FV_OUT)/compare.sdc
	cd $(FV_ROOT) && python3 flow/lib/flat_views.py wrapper \
	  --lib $(FV_HANDOFF)/surat_msm/surat_msm_slow_late.lib --module surat_msm_view --out $(FV_OUT)/wrapper.v
	@for corner in $(FV_CORNERS); do \
	  case $$corner in ss) list=$(FV_LIB_LIST_ss);; ff) list=$(FV_LIB_LIST_ff);; \
	    *) echo "flat-views: no Liberty list for corner $$corner"; exit 1;; esac; \
	  $(MAKE) --no-print-directory -s -f $(FV_FLOW_HOME)/Makefile DESIGN_CONFIG=$(FV_DESIGN_CONFIG) \
	    WORK_HOME=$(FV_OUT)/orfs FLOW_VARIANT=base print-$$list | sed -n "s/^$$list: *//p" \
	    > $(FV_OUT)/libs_$$corner.txt; \
	  test -s $(FV_OUT)/libs_$$corner.txt || { echo "flat-views: ORFS gave no $$list"; exit 1; }; \
	done

$(addprefix flat-views-,$(FV_SESSIONS)): flat-views-%: flat-views-prepare
	@echo "flat-views: session $* on CPUs $(FV_CPUS), log $(FV_OUT)/sessions/$*.log"
	@start=$$(date +%s); corner=$(call fv_corner,$*); \
	cd $(FV_ROOT) && env -u MSM_SCAN_FREE FV_KIND=$(call fv_kind,$*) FV_CORNER=$$corner \
	  FV_SDC=$(FV_OUT)/compare.sdc FV_LIBS="$$(cat $(FV_OUT)/libs_$$corner.txt) $(FV_MACRO_LIBS)" \
	  FV_OUT=$(FV_OUT)/sessions/$*.tsv FV_WORK=$(FV_OUT)/sessions/work_$* FV_ROOT=$(FV_ROOT) \
	  FV_THREADS=$(FV_THREADS) FLAT_TOP_V=$(FV_TOP_V) FLAT_TOP_SPEF=$(FV_TOP_SPEF) \
	  FLAT_TILE_V=$(FV_TILE_V) FLAT_TILE_SPEF=$(FV_TILE_SPEF) \
	  $(if $(filter top_view,$(call fv_kind,$*)),FV_VIEW_LIB_MIN=$(call fv_top_lib,$(call fv_corner,$*),early) \
	    FV_VIEW_LIB_MAX=$(call fv_top_lib,$(call fv_corner,$*),late) FV_VIEW_CELL=surat_msm) \
	  $(if $(filter tile_pair,$(call fv_kind,$*)),FV_VIEW_LIB_MIN=$(call fv_tile_lib,$(call fv_corner,$*),early) \
	    FV_VIEW_LIB_MAX=$(call fv_tile_lib,$(call fv_corner,$*),late) FV_VIEW_CELL=msm_tile \
	    FV_VIEW_SDC_DERATES='$(TILE_PAIR_DERATES)') \
	  $(if $(filter tile_view,$(call fv_kind,$*)),\
	    FV_VIEW_LIB=$(FV_HANDOFF)/msm_tile/msm_tile_$(FV_VIEW_CORNER_$(call fv_corner,$*)).lib) \
	  FV_WRAPPER=$(FV_OUT)/wrapper.v FV_WRAPPER_TOP=surat_msm_view FV_PATHS='$(FV_PATHS)' \
	  taskset -c $(FV_CPUS) $(FV_STA) -no_splash -exit $(FV_ROOT)/flow/lib/flat_views.tcl \
	  > $(FV_OUT)/sessions/$*.log 2>&1 \
	  || { tail -n 20 $(FV_OUT)/sessions/$*.log; echo "flat-views: session $* failed"; exit 1; }; \
	echo "flat-views: session $* took $$(( $$(date +%s) - start )) s"

flat-views-compare: $(addprefix flat-views-,$(FV_SESSIONS))
	cd $(FV_ROOT) && python3 flow/lib/flat_views.py compare --sessions $(FV_OUT)/sessions \
	  --corners '$(FV_CORNERS)' --view-corner '$(foreach c,$(FV_CORNERS),$(c)=$(FV_VIEW_CORNER_$(c)))' \
	  --top-lib '$(FV_HANDOFF)/surat_msm/surat_msm_{corner}_late.lib' \
	  --tile-lib '$(FV_HANDOFF)/msm_tile/msm_tile_{corner}.lib' \
	  --tile-pair-lib '$(FV_HANDOFF)/msm_tile/msm_tile_{corner}_late.lib' \
	  --sdc $(FV_OUT)/compare.sdc --out $(FV_OUT) --excerpt $(FV_RUNS) --inputs $(FV_INPUTS) \
	  --threshold $(FV_THRESHOLD) --tile-pair-threshold $(FV_TILE_PAIR_THRESHOLD)

test-flat-views:
	cd $(FV_ROOT) && python3 -m pytest -q -p no:cacheprovider tests/test_flat_views.py
