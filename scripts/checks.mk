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
