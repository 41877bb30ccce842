VIEWS_DB     ?= $(RESULTS)/6_final.odb
VIEWS_GDS    ?= $(RESULTS)/6_final.gds
VIEWS_OUT    ?= build/views
VIEWS_SOURCE ?= $(abspath $(VIEWS_DB))
VIEWS_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo +)
VIEWS_MODES  := func shift capture
KEEPOUT      := $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' flow/floorplan.mk)
VIEWS = onaway_ldpc.gds onaway_ldpc.lef onaway_ldpc_slow.lib onaway_ldpc_fast.lib \
  onaway_ldpc.v onaway_ldpc.spef $(foreach mode,$(VIEWS_MODES),onaway_ldpc_$(mode).sdc)

VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
  VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
  VIEWS_SOURCE="$(VIEWS_SOURCE)" VIEWS_COMMIT=$(VIEWS_COMMIT)

.PHONY: views views-write views-physical views-constraints views-models views-list

# HAND-OFF VIEWS
# The final stage is no prerequisite, so that any database can be given as
# VIEWS_DB. A session loads one corner only, because with both corners
# loaded the fast model took the slow clock-to-output. The slow session
# writes the LEF, the netlist and the SPEF, one session a mode writes that
# mode's SDC, and one session a corner writes the timing model from the
# func SDC. Sessions that run side by side get one thread each.
views: views-write
	$(MAKE) --no-print-directory views-check

views-write:
	@for input in $(VIEWS_DB) $(VIEWS_GDS); do \
	  test -s $$input || { echo "views: $$input is missing or empty" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_OUT)
	rm -rf $(addprefix $(VIEWS_OUT)/,$(VIEWS) work)
	cp $(VIEWS_GDS) $(VIEWS_OUT)/onaway_ldpc.gds
	$(MAKE) --no-print-directory views-physical
	$(MAKE) --no-print-directory -j $(NUM_CORES) views-constraints
	$(MAKE) --no-print-directory -j $(NUM_CORES) views-models
	python3 flow/lef_keepout.py $(VIEWS_OUT)/onaway_ldpc.lef $(KEEPOUT)
	$(MAKE) --no-print-directory views-list

views-physical:
	@start=$$(date +%s); \
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_physical CORNERS=slow VIEWS_STEP=physical; \
	echo "views: physical session took $$(( $$(date +%s) - start )) s"

views-constraints: $(addprefix views-sdc-,$(VIEWS_MODES))

views-sdc-%:
	mkdir -p $(VIEWS_OUT)/work
	@start=$$(date +%s); \
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_$* CORNERS=slow VIEWS_STEP=constraints VIEWS_MODE=$* NUM_CORES=1 \
	  > $(VIEWS_OUT)/work/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/work/sdc_$*.log; exit 1; }; \
	grep '^worst slack' $(VIEWS_OUT)/work/sdc_$*.log | sed 's/^/views: $* mode, /'; \
	echo "views: $* constraints session took $$(( $$(date +%s) - start )) s"

views-models: views-model-slow views-model-fast

views-model-%:
	mkdir -p $(VIEWS_OUT)/work
	@start=$$(date +%s); \
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_model_$* CORNERS=$* VIEWS_STEP=model NUM_CORES=1 \
	  > $(VIEWS_OUT)/work/model_$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/work/model_$*.log; exit 1; }; \
	grep '^worst slack\|set_driving_cell' $(VIEWS_OUT)/work/model_$*.log | sed 's/^/views: $* model, /'; \
	echo "views: $* model session took $$(( $$(date +%s) - start )) s"

views-list:
	@status=0; \
	for view in $(VIEWS); do \
	  if [ -s $(VIEWS_OUT)/$$view ]; then \
	    echo "views: $$view $$(stat -c %s $(VIEWS_OUT)/$$view) bytes"; \
	  else \
	    echo "views: $$view is missing or empty" >&2; status=1; \
	  fi; \
	done; \
	exit $$status

# READ-BACK
# OpenROAD reads the LEF and both models, KLayout's module compares the
# LEF pins with the GDS pins, and each corner and mode times the netlist
# with its SDC and the SPEF in a session of its own. Every check writes one
# PASS or FAIL line, and a check without a verdict fails.
VIEWS_CHECK_DIR  ?= $(VIEWS_OUT)
VIEWS_CHECK_RUNS ?= $(foreach corner,slow fast,$(addprefix $(corner)-,$(VIEWS_MODES)))
VIEWS_PYTHON     ?= $(or $(PYTHON_EXE),python3)
VIEWS_VERDICTS    = $(VIEWS_CHECK_DIR)/check

.PHONY: views-check views-check-read views-check-pins views-check-timing views-check-bad

views-check:
	rm -rf $(VIEWS_VERDICTS) && mkdir -p $(VIEWS_VERDICTS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory views-check-read || status=1; \
	$(MAKE) --no-print-directory views-check-pins || status=1; \
	$(MAKE) --no-print-directory -k -j $(NUM_CORES) views-check-timing || status=1; \
	echo "views-check: $$(( $$(date +%s) - start )) s"; \
	cat $(VIEWS_VERDICTS)/*.txt; \
	exit $$status

views-check-read:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_read.tcl RUN_LOG_NAME_STEM=views_read \
	  VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) KEEPOUT=$(KEEPOUT) > $(VIEWS_VERDICTS)/read.log 2>&1 || true
	@grep '^PASS\|^FAIL' $(VIEWS_VERDICTS)/read.log > $(VIEWS_VERDICTS)/read.txt || true
	@test $$(grep -c '^PASS' $(VIEWS_VERDICTS)/read.txt) -eq 3 || \
	  { grep -q '^FAIL' $(VIEWS_VERDICTS)/read.txt || echo "FAIL read: no verdict in $(VIEWS_VERDICTS)/read.log" >> $(VIEWS_VERDICTS)/read.txt; exit 1; }

views-check-pins:
	$(VIEWS_PYTHON) scripts/views_pins.py --lef $(VIEWS_CHECK_DIR)/onaway_ldpc.lef --gds $(VIEWS_CHECK_DIR)/onaway_ldpc.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(VIEWS_VERDICTS)/pins.txt 2>&1 || \
	  { grep -q '^FAIL' $(VIEWS_VERDICTS)/pins.txt || echo "FAIL pins: no verdict, $$(tail -1 $(VIEWS_VERDICTS)/pins.txt)" >> $(VIEWS_VERDICTS)/pins.txt; exit 1; }

views-check-timing: $(addprefix views-timing-,$(VIEWS_CHECK_RUNS))

views-timing-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$* \
	  VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) CORNERS=$$corner VIEWS_MODE=$$mode NUM_CORES=1 \
	  > $(VIEWS_VERDICTS)/timing_$*.log 2>&1 || true; \
	grep '^PASS\|^FAIL' $(VIEWS_VERDICTS)/timing_$*.log > $(VIEWS_VERDICTS)/timing_$*.txt || \
	  echo "FAIL timing $$corner $$mode: no verdict, $$(tail -1 $(VIEWS_VERDICTS)/timing_$*.log)" > $(VIEWS_VERDICTS)/timing_$*.txt; \
	grep -q '^PASS' $(VIEWS_VERDICTS)/timing_$*.txt

# The bad copy keeps the keep-out closed below M6, moves one LEF pin by a
# track, cuts the fast model in half and drops one net from the SPEF. The
# read-back must fail on each, and name it.
views-check-bad:
	rm -rf build/views_bad
	python3 tests/cases/views_bad/make_bad.py $(VIEWS_OUT) build/views_bad
	! $(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=build/views_bad VIEWS_CHECK_RUNS=slow-func
	grep -q '^FAIL lef: obstruction on M1 reaches into the keep-out' build/views_bad/check/read.txt
	grep -q '^FAIL liberty fast: .*onaway_ldpc_fast.lib does not read' build/views_bad/check/read.txt
	grep -q '^PASS liberty slow' build/views_bad/check/read.txt
	grep -q '^  harq_out_tlast on M[46] at .* in the LEF, GDS has it on M[46] at' build/views_bad/check/pins.txt
	grep -q '^FAIL timing slow func: 1 drivers with loads have no parasitics' build/views_bad/check/timing_slow-func.txt
	@echo "views-check-bad: the read-back failed on every planted fault"
