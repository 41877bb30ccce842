VIEWS_DB   ?= $(RESULTS)/6_final.odb
VIEWS_GDS  ?= $(RESULTS)/6_final.gds
VIEWS_OUT  ?= build/views
VIEWS_SPEF ?= 1
KEEPOUT    := $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' flow/floorplan.mk)
VIEWS = onaway_ldpc.gds onaway_ldpc.lef onaway_ldpc_slow.lib onaway_ldpc_fast.lib \
  onaway_ldpc.v onaway_ldpc.spef onaway_ldpc.sdc

.PHONY: views

# HAND-OFF VIEWS
# The final stage is no prerequisite, so that any database can be given as
# VIEWS_DB. Each corner has its own session, because with both corners
# loaded the fast model took the slow clock-to-output. The slow session
# also writes the LEF, the netlist and the SPEF that the fast one reads.
# VIEWS_SPEF=0 skips extraction (for a database without routing), and the
# target then fails for the missing SPEF.
views:
	@for input in $(VIEWS_DB) $(VIEWS_GDS); do \
	  test -s $$input || { echo "views: $$input is missing or empty" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_OUT)
	rm -f $(addprefix $(VIEWS_OUT)/,$(VIEWS))
	cp constraints/onaway_ldpc.sdc $(VIEWS_OUT)/onaway_ldpc.sdc
	cp $(VIEWS_GDS) $(VIEWS_OUT)/onaway_ldpc.gds
	for corner in slow fast; do \
	  start=$$(date +%s); \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_PHYSICAL=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) VIEWS_SPEF=$(VIEWS_SPEF); \
	  echo "views: $$corner session took $$(( $$(date +%s) - start )) s"; \
	done
	python3 flow/lef_keepout.py $(VIEWS_OUT)/onaway_ldpc.lef $(KEEPOUT)
	@status=0; \
	for view in $(VIEWS); do \
	  if [ -s $(VIEWS_OUT)/$$view ]; then \
	    echo "views: $$view $$(stat -c %s $(VIEWS_OUT)/$$view) bytes"; \
	  else \
	    echo "views: $$view is missing or empty" >&2; status=1; \
	  fi; \
	done; \
	exit $$status
