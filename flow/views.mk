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

# STAND-IN
# A small design with the block's ports and constraints, routed with the
# stock steps, for trying the views and their read-back. Every tenth logic
# cell goes to RVT after routing. Then, for example:
#   make FLOW_VARIANT=small FLOW_CONFIG=tests/cases/views_small/config.mk views views-check-bad
.PHONY: views-small views-small-build
views-small:
	$(MAKE) --no-print-directory FLOW_VARIANT=small FLOW_CONFIG=tests/cases/views_small/config.mk views-small-build

views-small-build:
	$(ORFS) VERILOG_FILES=$(PROJECT_DIR)/tests/cases/views_small/onaway_ldpc.sv route
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/views_small/rvt_swap.tcl RUN_LOG_NAME_STEM=rvt_swap \
	  SWAP_DB=$(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# READ-BACK
# OpenROAD reads the LEF against the database it came from and both
# models, KLayout's module compares the LEF pins with the GDS pins and the
# netlist's cells with the GDS cells, each corner and mode times the
# netlist with its SDC and the SPEF in a session of its own, and each
# corner compares the model's port arcs with flat timing. Every check
# writes PASS or FAIL lines, and a check without a verdict fails.
VIEWS_CHECK_DIR     ?= $(VIEWS_OUT)
VIEWS_CHECK_RUNS    ?= $(foreach corner,slow fast,$(addprefix $(corner)-,$(VIEWS_MODES)))
VIEWS_CHECK_CORNERS ?= slow fast
VIEWS_PYTHON        ?= $(or $(PYTHON_EXE),python3)
VIEWS_VERDICTS       = $(VIEWS_CHECK_DIR)/check
VIEWS_EMPTY         := $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' flow/config.mk)

.PHONY: views-check views-check-read views-check-pins views-check-cells views-check-timing views-check-arcs views-check-bad

views-check:
	rm -rf $(VIEWS_VERDICTS) && mkdir -p $(VIEWS_VERDICTS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory views-check-read || status=1; \
	$(MAKE) --no-print-directory views-check-pins || status=1; \
	$(MAKE) --no-print-directory views-check-cells || status=1; \
	$(MAKE) --no-print-directory -k -j $(NUM_CORES) views-check-timing views-check-arcs || status=1; \
	echo "views-check: $$(( $$(date +%s) - start )) s"; \
	cat $(VIEWS_VERDICTS)/*.txt; \
	exit $$status

views-check-read:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_read.tcl RUN_LOG_NAME_STEM=views_read \
	  VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_DB=$(abspath $(VIEWS_DB)) KEEPOUT=$(KEEPOUT) \
	  > $(VIEWS_VERDICTS)/read.log 2>&1 || true
	@grep '^PASS\|^FAIL' $(VIEWS_VERDICTS)/read.log > $(VIEWS_VERDICTS)/read.txt || true
	@test $$(grep -c '^PASS' $(VIEWS_VERDICTS)/read.txt) -eq 10 || grep -q '^FAIL' $(VIEWS_VERDICTS)/read.txt || \
	  echo "FAIL read: no verdict in $(VIEWS_VERDICTS)/read.log" >> $(VIEWS_VERDICTS)/read.txt
	@! grep -q '^FAIL' $(VIEWS_VERDICTS)/read.txt

views-check-pins:
	$(VIEWS_PYTHON) scripts/views_pins.py --lef $(VIEWS_CHECK_DIR)/onaway_ldpc.lef --gds $(VIEWS_CHECK_DIR)/onaway_ldpc.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(VIEWS_VERDICTS)/pins.txt 2>&1 || \
	  { grep -q '^FAIL' $(VIEWS_VERDICTS)/pins.txt || echo "FAIL pins: no verdict, $$(tail -1 $(VIEWS_VERDICTS)/pins.txt)" >> $(VIEWS_VERDICTS)/pins.txt; exit 1; }

views-check-cells:
	$(VIEWS_PYTHON) scripts/views_cells.py --gds $(VIEWS_CHECK_DIR)/onaway_ldpc.gds --netlist $(VIEWS_CHECK_DIR)/onaway_ldpc.v \
	  --allow-empty '$(VIEWS_EMPTY)' > $(VIEWS_VERDICTS)/cells.txt 2>&1 || \
	  { grep -q '^FAIL' $(VIEWS_VERDICTS)/cells.txt || echo "FAIL cells: no verdict, $$(tail -1 $(VIEWS_VERDICTS)/cells.txt)" >> $(VIEWS_VERDICTS)/cells.txt; exit 1; }

views-check-timing: $(addprefix views-timing-,$(VIEWS_CHECK_RUNS))

views-timing-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$* \
	  VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) CORNERS=$$corner VIEWS_MODE=$$mode NUM_CORES=1 \
	  > $(VIEWS_VERDICTS)/timing_$*.log 2>&1 || true; \
	grep '^PASS\|^FAIL' $(VIEWS_VERDICTS)/timing_$*.log > $(VIEWS_VERDICTS)/timing_$*.txt || true; \
	grep -q "^PASS timing $$corner $$mode:" $(VIEWS_VERDICTS)/timing_$*.txt || grep -q '^FAIL' $(VIEWS_VERDICTS)/timing_$*.txt || \
	  echo "FAIL timing $$corner $$mode: no verdict, $$(tail -1 $(VIEWS_VERDICTS)/timing_$*.log)" >> $(VIEWS_VERDICTS)/timing_$*.txt; \
	! grep -q '^FAIL' $(VIEWS_VERDICTS)/timing_$*.txt

# The flat side of the port arcs comes from OpenROAD, and the comparison
# with the model from scripts/views_arcs.py.
views-check-arcs: $(addprefix views-arcs-,$(VIEWS_CHECK_CORNERS))

views-arcs-%:
	@$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_arcs.tcl RUN_LOG_NAME_STEM=views_arcs_$* \
	  VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) CORNERS=$* NUM_CORES=1 \
	  > $(VIEWS_VERDICTS)/arcs_$*.log 2>&1 || true; \
	grep '^PASS\|^FAIL' $(VIEWS_VERDICTS)/arcs_$*.log > $(VIEWS_VERDICTS)/arcs_$*.txt || true; \
	if grep -q '^arcs: ' $(VIEWS_VERDICTS)/arcs_$*.log; then \
	  $(VIEWS_PYTHON) scripts/views_arcs.py --lib $(VIEWS_CHECK_DIR)/onaway_ldpc_$*.lib --corner $* \
	    --flat $(VIEWS_CHECK_DIR)/work/onaway_ldpc_arcs_$*.tsv >> $(VIEWS_VERDICTS)/arcs_$*.txt 2>> $(VIEWS_VERDICTS)/arcs_$*.log || true; \
	fi; \
	grep -q "^PASS arcs $*:" $(VIEWS_VERDICTS)/arcs_$*.txt || grep -q "^FAIL arcs $*:" $(VIEWS_VERDICTS)/arcs_$*.txt || \
	  echo "FAIL arcs $*: no verdict, $$(tail -1 $(VIEWS_VERDICTS)/arcs_$*.log)" >> $(VIEWS_VERDICTS)/arcs_$*.txt; \
	! grep -q '^FAIL' $(VIEWS_VERDICTS)/arcs_$*.txt

# The bad copy closes the keep-out below M6 again, moves one LEF pin by a
# track, puts another on the other pin layer, widens a third, grows the
# macro, drops the M7 obstruction, shifts one setup arc of the slow model,
# cuts the fast model in half, sets clock uncertainty on a clock pin in
# the func SDC and a driving cell in the slow model's SDC, drops one net
# from the SPEF and swaps one netlist cell to an RVT kind that the GDS
# lacks. One more slow func session then runs without the RVT flip-flop
# Liberty. The read-back must fail on each, and name it.
VIEWS_BAD := build/views_bad
views-check-bad:
	rm -rf $(VIEWS_BAD)
	python3 tests/cases/views_bad/make_bad.py $(VIEWS_OUT) $(VIEWS_BAD) > $(VIEWS_BAD).txt
	cat $(VIEWS_BAD).txt
	! $(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(VIEWS_BAD) VIEWS_CHECK_RUNS=slow-func VIEWS_CHECK_CORNERS=slow
	mkdir -p $(VIEWS_BAD)/check_rvt
	libraries="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | grep -v '_SEQ_RVT_SS_' | xargs)"; \
	test -n "$$libraries"; \
	! $(MAKE) --no-print-directory views-timing-slow-func VIEWS_CHECK_DIR=$(VIEWS_BAD) VIEWS_VERDICTS=$(VIEWS_BAD)/check_rvt \
	  SLOW_LIB_FILES="$$libraries"
	grep -q '^FAIL lef: obstruction on M1 reaches into the keep-out' $(VIEWS_BAD)/check/read.txt
	grep -q '^FAIL lef: SIZE .*, the database.s die is ' $(VIEWS_BAD)/check/read.txt
	grep -q '^FAIL lef pins: harq_out_tlast has M[0-9] (.*) in the LEF where the database has M[0-9] (' $(VIEWS_BAD)/check/read.txt
	grep -qF "FAIL lef pins: $$(sed -n 's/^make_bad: layer of //p' $(VIEWS_BAD).txt) has $$(sed -n 's/^make_bad: .* moved from M[0-9] to //p' $(VIEWS_BAD).txt) (" $(VIEWS_BAD)/check/read.txt
	grep -qF "FAIL lef pins: $$(sed -n 's/^make_bad: width of //p' $(VIEWS_BAD).txt) has " $(VIEWS_BAD)/check/read.txt
	grep -q '^FAIL lef obstructions: obstruction M1 (.*) in the LEF, expected M1 (' $(VIEWS_BAD)/check/read.txt
	grep -q '^FAIL lef obstructions: no obstruction on M7, where the database has shapes' $(VIEWS_BAD)/check/read.txt
	grep -q '^FAIL liberty fast: .*onaway_ldpc_fast.lib does not read' $(VIEWS_BAD)/check/read.txt
	grep -q '^PASS liberty slow' $(VIEWS_BAD)/check/read.txt
	grep -q '^FAIL uncertainty func: clock uncertainty on pins in .*set_clock_uncertainty -hold 15' $(VIEWS_BAD)/check/read.txt
	grep -q '^FAIL model sdc slow: set_driving_cell in .*onaway_ldpc_func_model_slow.sdc' $(VIEWS_BAD)/check/read.txt
	grep -q '^  harq_out_tlast on M[0-9] at .* in the LEF, GDS has it on M[0-9] at' $(VIEWS_BAD)/check/pins.txt
	grep -qF "FAIL cells: $$(sed -n 's/^make_bad: netlist cell swapped to //p' $(VIEWS_BAD).txt) (1 cells in the netlist) is not in the GDS" $(VIEWS_BAD)/check/cells.txt
	grep -q '^FAIL sdc func: the view has "set_clock_uncertainty -hold 15.0000 \[get_pins ' $(VIEWS_BAD)/check/timing_slow-func.txt
	grep -q '^FAIL rvt slow: no RVT Liberty SEQ at SS in the slow session' $(VIEWS_BAD)/check_rvt/timing_slow-func.txt
	grep -q '^FAIL timing slow func: 1 drivers with loads have no parasitics' $(VIEWS_BAD)/check/timing_slow-func.txt
	grep -qF "FAIL arcs slow: setup $$(sed -n 's/^make_bad: slow model setup of //p' $(VIEWS_BAD).txt) is " $(VIEWS_BAD)/check/arcs_slow.txt
	@echo "views-check-bad: the read-back failed on every planted fault"

# PORT TIMING
# The worst setup and hold slack from each group's inputs and to its
# outputs, from the views and their func SDC, one corner a session. The
# scan ports have no setup check in func and are left out. A
# group that matches no port must stop it (port-timing-bad).
PORT_GROUPS ?= desc_* llr_* harq_in_* harq_out_* dec_* apb_*
PORT_TIMING_OUT = $(VIEWS_CHECK_DIR)/ports

.PHONY: port-timing port-timing-bad
port-timing: $(addprefix port-timing-,$(VIEWS_CHECK_CORNERS))

port-timing-%:
	@mkdir -p $(PORT_TIMING_OUT)
	@status=0; \
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_$* \
	  VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) CORNERS=$* NUM_CORES=1 PORT_GROUPS="$(PORT_GROUPS)" \
	  > $(PORT_TIMING_OUT)/$*.log 2>&1 || status=1; \
	grep -E '^(FAIL|PASS|port_timing|  )' $(PORT_TIMING_OUT)/$*.log | tee $(PORT_TIMING_OUT)/$*.txt; \
	grep -q '^PASS port_timing' $(PORT_TIMING_OUT)/$*.txt || status=1; \
	exit $$status

port-timing-bad:
	! $(MAKE) --no-print-directory port-timing-slow PORT_GROUPS="desc_* nosuch_*" PORT_TIMING_OUT=$(VIEWS_CHECK_DIR)/ports_bad
	grep -q '^FAIL port_timing slow: group nosuch_\* matches no port' $(VIEWS_CHECK_DIR)/ports_bad/slow.txt
	@echo "port-timing-bad: the group that matches no port stopped the report"
