# Maesteg-FRM

.PHONY: all
all: place-detail

# ---------------------------------------------------------------------------
# Physical flow
#
#   make synth          synthesis (LANES=7 for another lane count)
#   make floorplan      outline, pins, scan flops, macros, rows, power grid
#   make place          global placement with chains stitched, then the CI gate
#   make place-detail   resizing and detailed placement, then the floorplan check
#   make flow-STEP      any stage of the flow by its own name (flow-do-3_3_place_gp
#                       reruns global placement from the saved floorplan)
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/maesteg_frm/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/maesteg_frm/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place place-detail check-place check-floorplan
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place

place-detail: place
	$(ORFS) 3_5_place_dp
	$(MAKE) --no-print-directory check-floorplan

# The flow's run target pipes through tee, so each check's verdict is read from its log
check-place:
	rm -f $(FLOW_LOGS)/check_place.log
	$(ORFS) run CHECK_STAGE=3_3_place_gp RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	grep -q "^PLACE CHECK PASS" $(FLOW_LOGS)/check_place.log

check-floorplan:
	rm -f $(FLOW_LOGS)/check_floorplan.log
	$(ORFS) run CHECK_STAGE=3_5_place_dp RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	grep -q "^FLOORPLAN CHECK PASS" $(FLOW_LOGS)/check_floorplan.log

flow-%:
	$(ORFS) $*
