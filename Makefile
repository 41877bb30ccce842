SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(CURDIR)
DESIGN_JSON ?= design.json
NUM_CORES   ?= 8
BUILD       := $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
RESULTS     := $(BUILD)/results/asap7/onaway_ldpc/$(FLOW_VARIANT)
REPORTS     := $(BUILD)/reports/asap7/onaway_ldpc/$(FLOW_VARIANT)
SIGNOFF_TOML := signoff/onaway_ldpc.toml

# The CI variant has its own stamps and results beside the normal build, and
# the same synthesis and floorplan settings.
ifeq ($(FLOW_VARIANT),ci)
FLOW_CONFIG := flow/ci.mk
STAMPS      := $(BUILD)/stamps/ci
else
FLOW_CONFIG := flow/config.mk
STAMPS      := $(BUILD)/stamps
endif

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin, and RVT is kept for
# the ECO's hold swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) \
  PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place cts grt route eco eco-route final gds
.PHONY: check-sdc-pins-bad check-floorplan check-floorplan-bad report-place early power-sources layout-image layout-routed layout-snapshot
.PHONY: ci signoff clean-flow

all: final

# STAGES
# A stage runs again when the hash of its inputs, which includes the hash of
# the stage before it, differs from the one stored after its last good run.
# Arguments: stage, stage before, input files, commands, result.
define stage
	@mkdir -p $(STAMPS)
	@sums=$$(sha256sum $(3)); \
	previous=$$(cat $(STAMPS)/$(2).hash 2>/dev/null || true); \
	hash=$$(printf '%s\n' "$$previous" "$$sums" '$(DONT_USE)' | sha256sum | cut -d' ' -f1); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1).hash; \
	  $(4); \
	  echo "$$hash" > $(STAMPS)/$(1).hash; \
	fi
endef

# Reports whether a stage's stored hash still matches its inputs, without
# running it. Arguments as for stage.
define stage_state
	@sums=$$(sha256sum $(3) 2>/dev/null || true); \
	previous=$$(cat $(STAMPS)/$(2).hash 2>/dev/null || true); \
	hash=$$(printf '%s\n' "$$previous" "$$sums" '$(DONT_USE)' | sha256sum | cut -d' ' -f1); \
	if [ ! -s $(5) ]; then echo "$(1): no result ($(notdir $(5)))"; echo $(1) >> $(STAMPS)/stale.txt; \
	elif [ "$$hash" != "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ]; then echo "$(1): inputs changed since its run"; echo $(1) >> $(STAMPS)/stale.txt; \
	else echo "$(1): current, $(notdir $(5)) of $$(date -u -r $(5) '+%Y-%m-%d %H:%M')"; fi
endef

# Only the parts of design.json that synthesis reads count, so a new bench
# run does not restart the flow.
DESIGN_SYNTH := $(BUILD)/design_synth.json
SYNTH_INPUTS = $(DESIGN_SYNTH) $(RTL_FILES) constraints/onaway_ldpc.sdc \
  flow/config.mk flow/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS = flow/floorplan.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/supplies.tcl
PLACE_STEPS = $(ORFS) do-place

# ORFS has no switch to leave out the repair after global placement, so the
# CI variant takes the global placement as the resized database.
ifeq ($(FLOW_VARIANT),ci)
PLACE_INPUTS += flow/ci.mk
PLACE_STEPS = $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; \
  cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_4_place_resized.odb; \
  $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
endif
CTS_INPUTS = flow/cts.mk flow/pre_cts.tcl flow/scan_enable.tcl flow/icg_split.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/scan_out_buffers.tcl \
  flow/clock_far_sinks.tcl flow/port_skew.tcl
GRT_INPUTS = flow/route.mk flow/pre_grt.tcl flow/post_grt_next.tcl flow/grt_procs.tcl flow/eco_procs.tcl flow/port_skew.tcl
ROUTE_INPUTS = flow/detail_route.tcl flow/router_env.sh

# Detailed routing runs the flow's own pass schedule (flow/detail_route.tcl)
# under jemalloc and a memory limit, at a pinned thread count, so that its
# passes repeat exactly.
ROUTE_THREADS ?= 14
ROUTE_STEPS = flow/router_env.sh $(ORFS) NUM_CORES=$(ROUTE_THREADS) run \
    RUN_SCRIPT=$(PROJECT_DIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route; \
  test -s $(RESULTS)/5_2_route.odb; \
  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
ECO_INPUTS = flow/eco.tcl flow/eco_procs.tcl flow/eco_modes.tcl flow/slvt_swap.tcl flow/rvt_swap.tcl \
  flow/clock_vt_swap.tcl flow/db_names.tcl scripts/check_sdc_uncertainty.py
ECO_ROUTE_INPUTS = flow/eco_route.tcl flow/eco_procs.tcl flow/port_skew.tcl flow/router_env.sh

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	@mkdir -p $(BUILD)
	@python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
	  json.dump({k: d.get(k) for k in ("top", "files", "inc", "defines", "macros")}, sys.stdout, indent=1)' \
	  > $(DESIGN_SYNTH)
	$(call stage,synth,none,$(SYNTH_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan,$(RESULTS)/2_floorplan.odb)

place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),$(PLACE_STEPS),$(RESULTS)/3_place.odb)

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),$(ORFS) do-cts,$(RESULTS)/4_cts.odb)

grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),$(ORFS) do-5_1_grt,$(RESULTS)/5_1_grt.odb)

route: grt
	$(call stage,route,grt,$(ROUTE_INPUTS),$(ROUTE_STEPS),$(RESULTS)/5_route.odb)

# The ECO works on the extracted routed database and only swaps Vt (LVT to
# SLVT for setup, LVT to RVT for small hold misses, and a capture
# register's clock buffers LVT to SLVT for a hold miss that no data cell
# can close), which keeps every wire. Each mode is timed from the project SDC in a session of its own,
# and the SDC that the stage hands on must carry no clock uncertainty on
# pins. Its database and SDC are the routed ones that final reads.
# The ECO route, which changes cells and routes the nets they touch, is
# left out of the chain: on run 019's routed database its first pass
# passed 44 GB at 12% and was stopped by the kernel. It stays as a target
# of its own for a block small enough to take it.
ECO_STEPS = rm -f $(RESULTS)/5_4_eco*.odb $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_eco_rvt_test.txt; \
  touch $(RESULTS)/5_eco_rvt_test.txt; \
  for step in extract func shift capture verify_shift verify_capture check; do \
    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl ECO_STEP=$$step RUN_LOG_NAME_STEM=5_4_eco_$$step; \
  done; \
  test -s $(RESULTS)/5_4_eco.odb; \
  python3 scripts/check_sdc_uncertainty.py $(RESULTS)/5_4_eco.sdc; \
  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
  cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

eco: route
	$(call stage,eco,route,$(ECO_INPUTS),$(ECO_STEPS),$(RESULTS)/5_4_eco.odb)

eco-route: eco
	$(call stage,eco_route,eco,$(ECO_ROUTE_INPUTS),flow/router_env.sh $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route,$(RESULTS)/5_route.odb)

final: eco
	$(call stage,final,eco,flow/config.mk,$(ORFS) do-finish do-gds,$(RESULTS)/6_final.gds)

gds: final

# TRIAL STAGE
# The global-route stage on a copy of a tree database, in a variant of its
# own (TRIAL_VARIANT), with ORFS settings of its own (TRIAL_ARGS), so that
# no result of the chain is touched. For example the next chain's stage:
#   make grt-trial TRIAL_DB=<4_cts.odb> TRIAL_ARGS="POST_GLOBAL_ROUTE_TCL=..."
TRIAL_VARIANT ?= trial
TRIAL_DB      ?=
TRIAL_ARGS    ?=
TRIAL_RESULTS  = $(BUILD)/results/asap7/onaway_ldpc/$(TRIAL_VARIANT)
.PHONY: grt-trial grt-trial-run
grt-trial:
	test -s "$(TRIAL_DB)"
	test -s "$(basename $(TRIAL_DB)).sdc"
	rm -rf $(TRIAL_RESULTS) && mkdir -p $(TRIAL_RESULTS)
	cp $(TRIAL_DB) $(TRIAL_RESULTS)/4_cts.odb
	cp $(basename $(TRIAL_DB)).sdc $(TRIAL_RESULTS)/4_cts.sdc
	$(MAKE) --no-print-directory grt-trial-run FLOW_VARIANT=$(TRIAL_VARIANT)

grt-trial-run:
	$(ORFS) do-5_1_grt $(TRIAL_ARGS)

# STAGE STATE
# A sitting starts here: a stage that isn't current would run again, and
# every stage after it.
.PHONY: stage-state
stage-state:
	@mkdir -p $(STAMPS) && rm -f $(STAMPS)/stale.txt
	$(call stage_state,synth,none,$(SYNTH_INPUTS),,$(RESULTS)/1_synth.odb)
	$(call stage_state,floorplan,synth,$(FLOORPLAN_INPUTS),,$(RESULTS)/2_floorplan.odb)
	$(call stage_state,place,floorplan,$(PLACE_INPUTS),,$(RESULTS)/3_place.odb)
	$(call stage_state,cts,place,$(CTS_INPUTS),,$(RESULTS)/4_cts.odb)
	$(call stage_state,grt,cts,$(GRT_INPUTS),,$(RESULTS)/5_1_grt.odb)
	$(call stage_state,route,grt,$(ROUTE_INPUTS),,$(RESULTS)/5_route.odb)
	$(call stage_state,eco,route,$(ECO_INPUTS),,$(RESULTS)/5_4_eco.odb)
	$(call stage_state,final,eco,flow/config.mk,,$(RESULTS)/6_final.gds)
	@if [ -s $(STAMPS)/stale.txt ]; then echo "stage-state: first stage to run is $$(head -1 $(STAMPS)/stale.txt)"; exit 1; fi

# CHECKS
check-floorplan: place
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl \
	  | tee $(REPORTS)/check_floorplan.txt

# A pin value planted in a clean SDC must fail the check.
SDC_CHECK_INPUT ?= tests/cases/sdc_pins/clean.sdc
check-sdc-pins-bad:
	@mkdir -p $(BUILD)
	python3 scripts/check_sdc_uncertainty.py $(SDC_CHECK_INPUT)
	cp $(SDC_CHECK_INPUT) $(BUILD)/sdc_pins_bad.sdc
	echo 'set_clock_uncertainty -hold 15.0000 [get_pins {u_apb_regs/u_apb_state/q_reg_3_/CLK}]' >> $(BUILD)/sdc_pins_bad.sdc
	! python3 scripts/check_sdc_uncertainty.py $(BUILD)/sdc_pins_bad.sdc > $(BUILD)/sdc_pins_bad.txt
	grep -q '^FAIL sdc: .* sets clock uncertainty on pins in 1 commands' $(BUILD)/sdc_pins_bad.txt
	@echo "check-sdc-pins-bad: the check failed on the planted pin value"

# The bad case must fail, and fail for the planted faults.
check-floorplan-bad: place
	CHECK_DB=$(RESULTS)/3_place.odb BAD_DB=$(BUILD)/floorplan_bad.odb \
	  openroad -no_splash -exit tests/cases/floorplan_bad/make_bad.tcl
	! CHECK_DB=$(BUILD)/floorplan_bad.odb openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL pins: harq_out' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL macros:' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL macros: .*g_bank[^ ]*1[^ ]* has [0-9]* signal pins off the M4 tracks' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL macros: .*g_bank[^ ]*1[^ ]* overlaps ' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL macros: .*g_bank[^ ]*2[^ ]* is 0.000 um from .*table_macro' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL keepout:' $(BUILD)/floorplan_bad.txt
	grep -q '^FAIL keepout: 1 signal nets routed below M6' $(BUILD)/floorplan_bad.txt
	@echo "check-floorplan-bad: the check failed on every planted fault"

report-place: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

early: place
	signoff run $(SIGNOFF_TOML) --early $(RESULTS)/3_place.odb -j $(NUM_CORES)

power-sources: floorplan
	openroad -no_splash -exit flow/power_sources.tcl

layout-image: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/layout_image.tcl RUN_LOG_NAME_STEM=layout_image
	python3 flow/layout_image.py $(BUILD)/objects/asap7/onaway_ldpc/base/layout_placed.txt doc/layout_placed.png

layout-routed: final
	klayout -zz -r flow/layout_routed.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=doc/layout_routed.png

# A routed database that has not reached the final stage (by default the
# route stage's own) streamed to GDS without fill and rendered like the
# final layout.
SNAPSHOT ?= $(RESULTS)/5_2_route.odb
SNAPSHOT_WORK := $(BUILD)/snapshot
layout-snapshot:
	test -s $(SNAPSHOT)
	rm -rf $(SNAPSHOT_WORK) && mkdir -p $(SNAPSHOT_WORK)/results/asap7/onaway_ldpc/base \
	  $(SNAPSHOT_WORK)/logs/asap7/onaway_ldpc/base
	SNAPSHOT=$(abspath $(SNAPSHOT)) SNAPSHOT_DEF=$(SNAPSHOT_WORK)/results/asap7/onaway_ldpc/base/6_final.def \
	  openroad -no_splash -exit flow/snapshot_def.tcl
	$(ORFS) WORK_HOME=$(SNAPSHOT_WORK) do-gds
	test -s $(SNAPSHOT_WORK)/results/asap7/onaway_ldpc/base/6_1_merged.gds
	klayout -zz -r flow/layout_routed.py -rd gds=$(SNAPSHOT_WORK)/results/asap7/onaway_ldpc/base/6_1_merged.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=doc/layout_routed.png

# CI
# CI places the variant ci (flow/ci.mk) with its own stamps and results, so
# a normal make never sees it. Synthesis and the floorplan are the normal
# ones. Global placement is not timing driven and stops at 20% overflow, and
# the repair after it and the improvement pass of detailed placement are
# left out. The floorplan, scan, Vt, tap and constraint checks read this
# placement. Its slack, wire length, repair buffers and bin density are not
# judged in CI. They are left to make signoff, which places with the normal
# settings, together with every stage after placement.
# The function checks, the probe build and the reset check need no layout,
# so they start with the flow, and the checks of the placement take the job
# slots that they leave.
CI_JOBS      ?= 6
SIGNOFF_JOBS ?= 6

ci: model-check vectors-bad
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-function ci-flow

.PHONY: ci-function ci-signoff ci-flow
ci-function: ci-signoff check-sdc-pins-bad check-probes check-probes-bad check-reset-x check-reset-x-bad check-queue-reach check-queue-reach-bad

ci-signoff:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

# ORFS steps named on one command line would run at once under a job server,
# so the flow itself runs with one job.
ci-flow:
	$(MAKE) --no-print-directory -j 1 FLOW_VARIANT=ci place
	$(MAKE) --no-print-directory FLOW_VARIANT=ci check-floorplan check-floorplan-bad \
	  check-scan check-scan-bad check-vt check-vt-bad early

# SIGN-OFF
# The own checks run even when the command fails, and either failure fails
# the target.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_TOML) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-own || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# MODEL AND BENCH
-include model/Makefile.inc
include scripts/checks.mk
include flow/views.mk
-include tb/Makefile.inc
