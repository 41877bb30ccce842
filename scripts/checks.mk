# OWN CHECKS
# Scan shift, four-state reset and Vt mix, which signoff does not judge.
# Each prints one PASS or FAIL line and exits non-zero on a failure or when
# it cannot run.
CHECK_RESULTS ?= $(RESULTS)
CHECK_DB      ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.odb) $(CHECK_RESULTS)/3_place.odb)
CHECK_OUT     ?= build/checks
CHECK_THREADS ?= 4

.PHONY: check-own check-scan check-reset-x check-vt
.PHONY: check-own-bad check-scan-bad check-reset-x-bad check-vt-bad

check-own: check-scan check-reset-x check-vt

check-scan:
	python3 scripts/scan_shift.py --db $(CHECK_DB) --out $(CHECK_OUT)/scan --threads $(CHECK_THREADS)

check-reset-x:
	python3 scripts/reset_xcheck.py --out $(CHECK_OUT)/xcheck

check-vt:
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_DB) openroad -no_splash -exit scripts/check_vt.tcl | tee $(CHECK_OUT)/vt.txt

# BAD INPUTS
# Each check must fail on its planted fault, and name it.
check-own-bad: check-scan-bad check-reset-x-bad check-vt-bad

check-scan-bad:
	@mkdir -p $(CHECK_OUT)
	! python3 scripts/scan_shift.py --db $(CHECK_DB) --out $(CHECK_OUT)/scan_bad --threads $(CHECK_THREADS) \
	  --patch tests/cases/scan_bad/make_bad.py > $(CHECK_OUT)/scan_bad.txt
	cat $(CHECK_OUT)/scan_bad.txt
	grep -q '^FAIL scan: chains 4, 9 wrong' $(CHECK_OUT)/scan_bad.txt
	@echo "check-scan-bad: the swapped chains 4 and 9 failed"

check-reset-x-bad:
	@mkdir -p $(CHECK_OUT)
	! python3 scripts/reset_xcheck.py --out $(CHECK_OUT)/xcheck_bad \
	  --patch tests/cases/xcheck_bad/make_bad.py > $(CHECK_OUT)/xcheck_bad.txt
	cat $(CHECK_OUT)/xcheck_bad.txt
	grep -q '^FAIL reset-x: unknown control output' $(CHECK_OUT)/xcheck_bad.txt
	grep -q 'harq_out_tvalid at' $(CHECK_OUT)/xcheck_bad.txt
	@echo "check-reset-x-bad: the output register without reset failed"

check-vt-bad:
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_DB) BAD_DB=$(CHECK_OUT)/vt_bad.odb openroad -no_splash -exit tests/cases/vt_bad/make_bad.tcl
	! CHECK_DB=$(CHECK_OUT)/vt_bad.odb openroad -no_splash -exit scripts/check_vt.tcl > $(CHECK_OUT)/vt_bad.txt
	cat $(CHECK_OUT)/vt_bad.txt
	grep -q '^FAIL vt: SLVT' $(CHECK_OUT)/vt_bad.txt
	@echo "check-vt-bad: the design with a third of its cells in SLVT failed"

# CLOCK REPORT
# Clock arrivals at every register and at the port registers, one corner a
# session (SS, TT, FF). The figures go into the integration notes, and
# sign-off judges the skew. Without CLOCK_SPEF the wires are estimated from
# placement.
CLOCK_DB   ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.odb $(CHECK_RESULTS)/4_cts.odb))
CLOCK_SPEF ?=
CLOCK_RUN   = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl NUM_CORES=$(CHECK_THREADS)

.PHONY: clock-report clock-report-bad enable-report

# The worst clock-gate enable paths at SS, with the clock arrival at each end.
enable-report:
	@mkdir -p $(CHECK_OUT)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/enable_report.tcl NUM_CORES=$(CHECK_THREADS) \
	  CLOCK_DB=$(abspath $(CLOCK_DB)) RUN_LOG_NAME_STEM=enable_report > $(CHECK_OUT)/enable_paths.log
	grep -E '^(slack|ps|-?[0-9]|enable_report)' $(CHECK_OUT)/enable_paths.log | tee $(CHECK_OUT)/enable_paths.txt

clock-report:
	@mkdir -p $(CHECK_OUT)
	for corner in slow typical fast; do \
	  $(CLOCK_RUN) CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) CLOCK_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=clock_report_$$corner | tee $(CHECK_OUT)/clock_$$corner.txt; \
	done

clock-report-bad:
	@mkdir -p $(CHECK_OUT)
	CLOCK_DB=$(abspath $(CLOCK_DB)) BAD_DB=$(abspath $(CHECK_OUT))/clock_bad.odb \
	  openroad -no_splash -exit tests/cases/clock_bad/make_bad.tcl
	! $(CLOCK_RUN) CLOCK_DB=$(abspath $(CHECK_OUT))/clock_bad.odb CLOCK_SPEF= CLOCK_CORNER=slow \
	  RUN_LOG_NAME_STEM=clock_report_bad > $(CHECK_OUT)/clock_bad.txt
	tail -5 $(CHECK_OUT)/clock_bad.txt
	grep -q '^FAIL clock_report: clk reaches no register clock pin' $(CHECK_OUT)/clock_bad.txt
	@echo "clock-report-bad: the database with its clock port cut off failed"

# OWN FIGURES
# Figures of a final database that sit beside the sign-off run: the static
# drop (sign-off's own ir check), clock-pin slew at TT, the port registers'
# window at SS, the Vt mix, scan shift and power at SS under the workload's
# activity. Each part prints its figures and fails when it cannot run, and
# the target runs every part and fails if any failed.
CHECK_SPEF   ?= $(wildcard $(basename $(CHECK_DB)).spef)
FIGURES_OUT  := $(CHECK_OUT)/figures
OWN_FIGURES  := figure-ir figure-clock-slew figure-port-window check-vt check-scan figure-power

.PHONY: own-figures $(filter figure-%,$(OWN_FIGURES)) figure-power-bad clock-slew-bad
.PHONY: electrical-sort electrical-sort-bad

own-figures:
	@status=0; \
	for part in $(OWN_FIGURES); do \
	  echo "own-figures: $$part"; \
	  $(MAKE) --no-print-directory $$part CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) || status=1; \
	done; \
	exit $$status

# The sign-off command's ir check is the drop figure: the sources of
# flow/power_sources.toml, the macros' stated power and 3% of the supply on
# each net. It reads the database that the configuration names.
figure-ir:
	@mkdir -p $(FIGURES_OUT)
	signoff run $(SIGNOFF_TOML) --only ir --out build/signoff/figure-ir -j $(SIGNOFF_JOBS) \
	  | tee $(FIGURES_OUT)/ir.txt

# The session's log keeps the tool's messages, and the figures go to the
# terminal, also when the session fails.
figure-clock-slew figure-port-window: figure-%:
	@mkdir -p $(FIGURES_OUT)
	corner=$(if $(filter clock-slew,$*),typical,slow); status=0; \
	$(CLOCK_RUN) CLOCK_DB=$(abspath $(CHECK_DB)) CLOCK_SPEF=$(abspath $(CHECK_SPEF)) CLOCK_CORNER=$$corner \
	  RUN_LOG_NAME_STEM=figure_clock_$$corner > $(FIGURES_OUT)/clock_$$corner.log || status=1; \
	grep -E "^(FAIL|clock_report $$corner|  )" $(FIGURES_OUT)/clock_$$corner.log | tee $(FIGURES_OUT)/clock_$$corner.txt || status=1; \
	exit $$status

POWER_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/workload_power.tcl NUM_CORES=$(CHECK_THREADS) \
  CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) POWER_MACROS=$(abspath $(FIGURES_OUT))/power/macro_mw.txt

figure-power:
	@mkdir -p $(FIGURES_OUT)
	python3 scripts/workload_activity.py --out $(FIGURES_OUT)/power --threads $(CHECK_THREADS) \
	  | tee $(FIGURES_OUT)/activity_run.txt
	status=0; \
	$(POWER_RUN) POWER_ACTIVITY=$(abspath $(FIGURES_OUT))/power/activity.txt RUN_LOG_NAME_STEM=workload_power \
	  > $(FIGURES_OUT)/power.log || status=1; \
	grep -E '^(FAIL|PASS|workload_power)' $(FIGURES_OUT)/power.log | tee $(FIGURES_OUT)/power.txt || status=1; \
	exit $$status

# ELECTRICAL MISSES
# The sign-off electrical report sorted by driver cell and net class, with
# each net's routed length and whether the repair after global routing
# touched it. ELECTRICAL_REPORT names the report of a sign-off run.
TREE_DB ?= $(CHECK_RESULTS)/4_cts.odb
GRT_DB  ?= $(CHECK_RESULTS)/5_1_grt.odb

electrical-sort:
	test -n "$(ELECTRICAL_REPORT)"
	python3 scripts/electrical_sort.py --report $(ELECTRICAL_REPORT) --final $(CHECK_DB) \
	  --tree $(TREE_DB) --routed $(GRT_DB) --out $(FIGURES_OUT)/electrical

# BAD INPUTS OF THE FIGURES
# A report line of another layout, a SAIF entry without its toggle count,
# an activity line without its duty, an activity file whose registers name
# no flop, and an SRAM clock pin cut off its tree must each stop their part.
# Only the renamed registers and the cut clock pin need a database.
electrical-sort-bad:
	@mkdir -p $(FIGURES_OUT)
	! python3 scripts/electrical_sort.py --report tests/cases/electrical_bad/check_types.txt \
	  --final $(CHECK_DB) --tree $(TREE_DB) --routed $(GRT_DB) --out $(FIGURES_OUT)/electrical_bad \
	  > $(FIGURES_OUT)/electrical_bad.txt
	cat $(FIGURES_OUT)/electrical_bad.txt
	grep -q '^FAIL electrical_sort: tests/cases/electrical_bad/check_types.txt:9: unparsed line' $(FIGURES_OUT)/electrical_bad.txt
	@echo "electrical-sort-bad: the line of another layout stopped the sort"

figure-power-bad:
	@mkdir -p $(FIGURES_OUT)/power_bad
	python3 tests/cases/power_bad/make_saif.py $(FIGURES_OUT)/power_bad/planted.saif
	! python3 scripts/workload_activity.py --out $(FIGURES_OUT)/power_bad --saif $(FIGURES_OUT)/power_bad/planted.saif \
	  --window 10 60 > $(FIGURES_OUT)/activity_bad.txt
	cat $(FIGURES_OUT)/activity_bad.txt
	grep -q '^FAIL workload_activity: .*power_bad/planted.saif:15: unparsed SAIF line' $(FIGURES_OUT)/activity_bad.txt
	! $(POWER_RUN) POWER_ACTIVITY=$(abspath tests/cases/power_bad/activity.txt) RUN_LOG_NAME_STEM=workload_power_line \
	  > $(FIGURES_OUT)/power_line_bad.log
	grep '^FAIL' $(FIGURES_OUT)/power_line_bad.log
	grep -q '^FAIL workload_power: .*activity.txt: unparsed line .register u_apb_regs.ctrl_table_ok' $(FIGURES_OUT)/power_line_bad.log
	test -s $(FIGURES_OUT)/power/activity.txt
	python3 tests/cases/power_bad/make_bad.py $(FIGURES_OUT)/power/activity.txt $(FIGURES_OUT)/power_bad/activity.txt
	! $(POWER_RUN) POWER_ACTIVITY=$(abspath $(FIGURES_OUT))/power_bad/activity.txt RUN_LOG_NAME_STEM=workload_power_bad \
	  > $(FIGURES_OUT)/power_bad.log
	grep -E '^(FAIL|workload_power)' $(FIGURES_OUT)/power_bad.log
	grep -q '^FAIL workload_power: only 0.0% of the flops matched an RTL register' $(FIGURES_OUT)/power_bad.log
	@echo "figure-power-bad: the SAIF entry without its count, the short activity line and the renamed registers failed"

clock-slew-bad:
	@mkdir -p $(FIGURES_OUT)
	CLOCK_DB=$(abspath $(CHECK_DB)) BAD_DB=$(abspath $(FIGURES_OUT))/clock_slew_bad.odb \
	  openroad -no_splash -exit tests/cases/clock_slew_bad/make_bad.tcl
	! $(CLOCK_RUN) CLOCK_DB=$(abspath $(FIGURES_OUT))/clock_slew_bad.odb CLOCK_SPEF= CLOCK_CORNER=typical \
	  RUN_LOG_NAME_STEM=clock_slew_bad > $(FIGURES_OUT)/clock_slew_bad.txt
	grep '^FAIL' $(FIGURES_OUT)/clock_slew_bad.txt
	grep -q '^FAIL clock_report: SRAM clock pin .* has no clk arrival at the typical corner' $(FIGURES_OUT)/clock_slew_bad.txt
	@echo "clock-slew-bad: the SRAM clock pin cut off its tree failed"
