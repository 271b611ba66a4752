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
#   make place-timing   timing repair after placement, and a report of func mode
#   make cts            clock tree with the SRAMs clocked early, then timing repair
#   make grt            global routing with its repair and antenna diodes
#   make route          detailed routing and fill cells
#   make finish         final database, extraction, reports and the GDS
#   make picture       layout picture of a stage (PICTURE_STAGE=3_5_place_dp)
#   make flow-STEP      any stage of the flow by its own name (flow-do-3_3_place_gp
#                       reruns global placement from the saved floorplan)
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/maesteg_frm/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/maesteg_frm/$(FLOW_VARIANT)
# -j1: the flow's targets on one command line run in order even when this
# make runs side by side (make signoff); with a job slot to spare, route-4's
# ECO ran do-6_report and do-gds together and the GDS step found no DEF
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place place-detail place-timing picture check-place check-floorplan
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
place-timing: place-detail
	$(ORFS) 3_6_place_repair_timing
	$(ORFS) run REPORT_STAGE=3_6_place_repair_timing RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing

check-place:
	rm -f $(FLOW_LOGS)/check_place.log
	$(ORFS) run CHECK_STAGE=3_3_place_gp RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	grep -q "^PLACE CHECK PASS" $(FLOW_LOGS)/check_place.log

# A miss listed in the pending list reads OPEN and passes, like the command's
PENDING_LIST ?= $(CURDIR)/signoff/pending
check-floorplan:
	rm -f $(FLOW_LOGS)/check_floorplan.log
	$(ORFS) run CHECK_STAGE=3_5_place_dp RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan PENDING_LIST=$(PENDING_LIST)
	grep -E -q "^FLOORPLAN CHECK (PASS|OPEN)" $(FLOW_LOGS)/check_floorplan.log

PICTURE_STAGE ?= 3_5_place_dp
PICTURE_LAYERS ?= none
PICTURE_DIR = $(FLOW_WORK)/pictures
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
picture:
	mkdir -p $(PICTURE_DIR)
	$(ORFS) run PICTURE_DEF=$(PICTURE_DIR)/$(PICTURE_STAGE).def RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture
	klayout -zz -r flow/picture.py -rd def_file=$(PICTURE_DIR)/$(PICTURE_STAGE).def \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef)" \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd layer_props=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd layers=$(PICTURE_LAYERS) -rd image=$(PICTURE_DIR)/$(PICTURE_STAGE).png -rd width=1600

# The clock tree starts from the repaired placement, which the stock flow
# would skip
.PHONY: cts grt route finish
cts: place-timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_resize.tcl RUN_LOG_NAME_STEM=4_2_clock_sizing
	grep -q "^write_db.*4_cts.odb" $(FLOW_LOGS)/4_2_clock_sizing.log

grt: cts
	$(ORFS) do-5_1_grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold
	grep -q "^write_db.*5_1_grt.odb" $(FLOW_LOGS)/5_1_grt_hold.log

# The first detailed route is kept as 5_2_route_first.odb, extracted in a
# session of its own, and repaired on those wires into 5_2_route_repaired.odb.
# A second round on its extraction resizes on setup paths and buffers only
# nets near a limit or short of hold (5_2_route_resized.odb). A third round
# reads the functional constraints without the room for the late change,
# buffers the weak drivers of paths that still miss (5_2_route_mended.odb).
# The antenna stage then adds each gate input's own ratio (an SRAM pin's, a
# cell's Metal1) to the checker's and puts a diode by each pin within 10% of
# the rule (5_2_route_antenna.odb). Neither the third round nor the antenna
# stage's reroute is extracted, so the fix stage (eco/fix.tcl, as the late
# change's) extracts the result, buffers the weakest stage of each path that
# still misses setup at slow, routes those nets again and runs the antenna
# stage once more on them (5_2_route_fixed.odb, a copy where nothing misses).
# The fill step takes that as 5_2_route.odb.
route: grt
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_first.odb
	$(MAKE) --no-print-directory route-repair REPAIR_ROUND=1 REPAIR_IN=5_2_route_first REPAIR_OUT=5_2_route_repaired
	$(MAKE) --no-print-directory route-repair REPAIR_ROUND=2 REPAIR_IN=5_2_route_repaired REPAIR_OUT=5_2_route_resized
	$(MAKE) --no-print-directory route-repair REPAIR_ROUND=3 REPAIR_IN=5_2_route_resized REPAIR_OUT=5_2_route_mended
	$(MAKE) --no-print-directory route-antenna
	$(MAKE) --no-print-directory route-fix
	cp $(FLOW_RESULTS)/5_2_route_fixed.odb $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Antenna repair at every gate input (flow/antenna_gates.tcl): the flow's
# antenna repair leaves out the ratio that each pin holds inside its cell (an
# SRAM LEF's ANTENNAMAXAREACAR, a standard cell's Metal1 pin)
.PHONY: route-antenna
route-antenna:
	rm -f $(FLOW_RESULTS)/5_2_route_antenna.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_gates.tcl ANTENNA_IN=5_2_route_mended ANTENNA_OUT=5_2_route_antenna \
	  ANTENNA_REPORT=5_2_route_antenna.rpt RUN_LOG_NAME_STEM=5_2_route_antenna
	grep -q "FLW-0983\|^write_db.*5_2_route_antenna.odb" $(FLOW_LOGS)/5_2_route_antenna.log
	test -s $(FLOW_RESULTS)/5_2_route_antenna.odb

# The last setup misses of the routed base, buffered at their weakest stage
# (eco/fix.tcl on 5_2_route_antenna.odb), and the antenna stage again on the
# buffered database; where nothing misses, the database is copied unchanged
.PHONY: route-fix
route-fix:
	rm -f $(FLOW_RESULTS)/5_2_route_fixed.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/fix.tcl FIX_IN=5_2_route_antenna FIX_OUT=5_2_route_fixed FIX_SDC=5_1_grt.sdc \
	  FIX_NAME=route_fix FIX_FILL=0 RUN_LOG_NAME_STEM=5_2_route_fixed
	if grep -q "FLW-0952" $(FLOW_LOGS)/5_2_route_fixed.log; then \
	  cp $(FLOW_RESULTS)/5_2_route_antenna.odb $(FLOW_RESULTS)/5_2_route_fixed.odb; \
	else \
	  grep -q "^write_db.*5_2_route_fixed.odb" $(FLOW_LOGS)/5_2_route_fixed.log && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_gates.tcl ANTENNA_IN=5_2_route_fixed ANTENNA_OUT=5_2_route_fixed \
	    ANTENNA_REPORT=5_2_route_fixed_antenna.rpt RUN_LOG_NAME_STEM=5_2_route_fixed_antenna && \
	  grep -q "FLW-0983\|^write_db.*5_2_route_fixed.odb" $(FLOW_LOGS)/5_2_route_fixed_antenna.log; \
	fi
	test -s $(FLOW_RESULTS)/5_2_route_fixed.odb

.PHONY: route-repair
route-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl EXTRACT_STAGE=$(REPAIR_IN) EXTRACT_SDC=5_1_grt.sdc RUN_LOG_NAME_STEM=$(REPAIR_IN)_extract
	grep -q "FLW-0970" $(FLOW_LOGS)/$(REPAIR_IN)_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl REPAIR_ROUND=$(REPAIR_ROUND) RUN_LOG_NAME_STEM=$(REPAIR_OUT)
	grep -q "^write_db.*$(REPAIR_OUT).odb" $(FLOW_LOGS)/$(REPAIR_OUT).log

# The flow's last timing report reads the final database as sign-off does
finish: route
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(MAKE) --no-print-directory final-timing

.PHONY: tree-report
TREE_STAGE ?= 6_final
TREE_SPEF ?=
tree-report:
	$(ORFS) run TREE_STAGE=$(TREE_STAGE) TREE_SPEF=$(TREE_SPEF) RUN_SCRIPT=$(CURDIR)/scripts/tree_report.tcl RUN_LOG_NAME_STEM=tree_$(TREE_STAGE)
	grep -q "^hold cells" $(FLOW_LOGS)/tree_$(TREE_STAGE).log

.PHONY: final-timing
final-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl RUN_LOG_NAME_STEM=final_timing
	grep -q "^tns max" $(FLOW_LOGS)/final_timing.log

flow-%:
	$(ORFS) $*

# ---------------------------------------------------------------------------
# Sign-off
#
#   make ci        what every landing runs: sign-off on the sources (bench,
#                  mutants, coverage), the flow through detailed placement with
#                  its gates, and early sign-off on the placed database
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/maesteg_frm.toml
SIGNOFF_CORES ?= 8

.PHONY: ci ci-function ci-early
ci: ci-function check-ports place-detail ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_function

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_5_place_dp.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# ---------------------------------------------------------------------------
# Full sign-off
#
#   make signoff   both revisions from a clean build: the base flow from
#                  synthesis to GDS, then the saturating revision's ECO on the
#                  base's routed database, the views of each, the sign-off
#                  command on each and the project's own checks; fails unless
#                  every one passes or reads OPEN for a miss in signoff/pending
# ---------------------------------------------------------------------------

SIGNOFF_OUT = build/signoff/maesteg_frm
ECO_SIGNOFF_CONFIG = signoff/maesteg_frm_eco.toml
ECO_SIGNOFF_OUT = build/signoff/maesteg_frm_eco
ECO_FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/maesteg_frm/eco
# Each sign-off run writes its figures to runs/signoff.csv (one row set per
# revision), so that git diff shows whether a rebuild repeats the last
# committed run; SIGNOFF_RECORD= leaves the file alone
SIGNOFF_RECORD ?= --record

# Every check runs even after one fails, so that one run shows all misses,
# and the two revisions' sign-off runs side by side (make -k -j2).
# The command exits 0 for OPEN, so its verdict is read from its log.
.PHONY: signoff signoff-base signoff-eco
signoff:
	rm -rf $(foreach v,base eco eco_synth,$(foreach d,results logs reports objects,$(FLOW_WORK)/$(d)/ihp-sg13g2/maesteg_frm/$(v)))
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory power-sources
	git diff --exit-code signoff/maesteg_frm.power.toml
	$(MAKE) --no-print-directory -k -j2 signoff-base eco-signoff SIGNOFF_CORES=7

# The saturating revision from the base's routed database, while the base's
# sign-off runs beside it
.PHONY: eco-signoff
eco-signoff:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory signoff-eco

# Sign-off of each revision on its routed database, with its views and checks
signoff-base:
	$(MAKE) --no-print-directory views
	mkdir -p build/signoff $(CHECK_WORK)/antenna
	status=0; \
	$(MAKE) --no-print-directory check-antenna >$(CHECK_WORK)/antenna/base.log 2>&1 & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) 2>&1 | tee build/signoff/maesteg_frm.log; \
	grep -q "^SIGNOFF PASS" build/signoff/maesteg_frm.log || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FLOW_RESULTS)/6_final.odb CHECK_WORK=$(CHECK_WORK)/base || status=1; \
	$(MAKE) --no-print-directory check-xprop CHECK_WORK=$(CHECK_WORK)/base || status=1; \
	$(MAKE) --no-print-directory check-tm2 GDS=$(FLOW_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory tree-report TREE_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef || status=1; \
	wait $$antenna || status=1; \
	cat $(CHECK_WORK)/antenna/base.log; \
	exit $$status

signoff-eco:
	$(MAKE) --no-print-directory views FLOW_VARIANT=eco
	mkdir -p build/signoff $(CHECK_WORK)/antenna
	status=0; \
	$(MAKE) --no-print-directory check-antenna FLOW_VARIANT=eco >$(CHECK_WORK)/antenna/eco.log 2>&1 & antenna=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) 2>&1 | tee build/signoff/maesteg_frm_eco.log; \
	grep -q "^SIGNOFF PASS" build/signoff/maesteg_frm_eco.log || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(ECO_FLOW_RESULTS)/6_final.odb CHECK_WORK=$(CHECK_WORK)/eco || status=1; \
	$(MAKE) --no-print-directory eco-xprop || status=1; \
	$(MAKE) --no-print-directory check-tm2 GDS=$(ECO_FLOW_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory tree-report FLOW_VARIANT=eco TREE_SPEF=$(abspath $(ECO_SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef || status=1; \
	wait $$antenna || status=1; \
	cat $(CHECK_WORK)/antenna/eco.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Project checks
#
#   make check-scan     scan shift through every chain of a database
#                       (SCAN_DB, default the latest stage from placement on)
#   make check-xprop    four-state reset simulation of the RTL
#   make check-ports    every bench run on the RTL of release 1.0 and on rtl/,
#                       with the output ports compared in every clock cycle
#   make check-tm2      TopMetal2 space of wide lines (TM2.bR) on a GDS
#                       (GDS, default the final GDS)
#   make check-tm2-bad  the same check on a copy with two lines 3 um apart,
#                       which passes only if the check fails
#   make check-antenna  antenna ratios of the final GDS of FLOW_VARIANT (or
#                       ANTENNA_GDS) under the kit's deck with each diode
#                       counted only where it joins at or below the layer
# ---------------------------------------------------------------------------

# Stage names sort in flow order, so the last one is the latest database
SCAN_DB ?= $(lastword $(sort $(wildcard $(FLOW_RESULTS)/[3-6]_*.odb)))
CHECK_WORK ?= $(CURDIR)/build/checks

.PHONY: check-scan check-xprop check-ports check-tm2 check-tm2-bad
check-scan:
	scripts/check_scan.sh "$(SCAN_DB)" $(CHECK_WORK)/scan

check-xprop:
	scripts/check_xprop.sh $(CHECK_WORK)/xprop

check-ports:
	scripts/check_ports.sh $(CHECK_WORK)/ports

GDS ?= $(FLOW_RESULTS)/6_final.gds
PYTHON_EXE ?= python3
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py "$(GDS)"

# The deck is derived from the kit's at run time into the work folder; each
# marker is named by the SRAM that holds it
ANTENNA_GDS ?= $(FLOW_RESULTS)/6_final.gds
ANTENNA_DEF ?= $(dir $(ANTENNA_GDS))6_final.def
ANTENNA_WORK ?= $(CHECK_WORK)/antenna/$(FLOW_VARIANT)
ANTENNA_THREADS ?= 2
ANTENNA_LEFS = $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(SRAM_LEF_DIR)/$(m).lef)
.PHONY: check-antenna
check-antenna:
	$(PYTHON_EXE) scripts/check_antenna.py "$(ANTENNA_GDS)" $(ANTENNA_WORK) --def "$(ANTENNA_DEF)" \
	  $(foreach l,$(ANTENNA_LEFS),--lef $(l)) --threads $(ANTENNA_THREADS) --label $(FLOW_VARIANT)

# Without a GDS the copy is a small layout that holds only the two lines
check-tm2-bad:
	mkdir -p $(CHECK_WORK)/tm2
	$(PYTHON_EXE) scripts/check_tm2.py --bad-copy "$(GDS)" $(CHECK_WORK)/tm2/bad.gds
	$(PYTHON_EXE) scripts/check_tm2.py $(CHECK_WORK)/tm2/bad.gds >$(CHECK_WORK)/tm2/bad.log; status=$$?; \
	cat $(CHECK_WORK)/tm2/bad.log; \
	test $$status -ne 0 && grep -q "^TM2.bR: 3.000 um over 100.000 um" $(CHECK_WORK)/tm2/bad.log

# ---------------------------------------------------------------------------
# Hand-off views
#
#   make views     GDS, LEF, Liberty at slow and fast, netlist, SPEF of each
#                  corner and the SDC of each mode, from the routed database of
#                  FLOW_VARIANT (base, or eco for the saturating revision), in
#                  build/views/FLOW_VARIANT
# ---------------------------------------------------------------------------

VIEWS_DIR = $(CURDIR)/build/views/$(FLOW_VARIANT)
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(VIEWS_DIR) \
  PROJECT_SDC=$(CURDIR)/constraints/maesteg_frm.sdc

.PHONY: views
views:
	rm -rf $(VIEWS_DIR)
	$(VIEW_RUN) CORNERS=slow VIEW_CORNER=slow VIEW_MODE=func RUN_LOG_NAME_STEM=views_slow_func
	$(VIEW_RUN) CORNERS=fast VIEW_CORNER=fast VIEW_MODE=func RUN_LOG_NAME_STEM=views_fast_func
	$(VIEW_RUN) CORNERS=slow VIEW_CORNER=slow VIEW_MODE=shift RUN_LOG_NAME_STEM=views_slow_shift
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/maesteg_frm.gds
	test -s $(VIEWS_DIR)/maesteg_frm.lef -a -s $(VIEWS_DIR)/maesteg_frm_slow.lib -a -s $(VIEWS_DIR)/maesteg_frm_fast.lib
	test -s $(VIEWS_DIR)/maesteg_frm_slow.spef -a -s $(VIEWS_DIR)/maesteg_frm_fast.spef -a -s $(VIEWS_DIR)/maesteg_frm.v
	test -s $(VIEWS_DIR)/maesteg_frm_func.sdc -a -s $(VIEWS_DIR)/maesteg_frm_shift.sdc

# ---------------------------------------------------------------------------
# Unit picture
#
#   make picture-units PICTURE_STAGE=...   macros, registers by unit and other
#                                          cells of a saved stage, in build/flow/pictures
# ---------------------------------------------------------------------------

.PHONY: picture-units
picture-units:
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(PICTURE_DIR)/$(PICTURE_STAGE).boxes \
	  openroad -no_init -exit flow/picture_units.tcl
	klayout -zz -r flow/picture_units.py -rd boxes=$(PICTURE_DIR)/$(PICTURE_STAGE).boxes \
	  -rd image=$(PICTURE_DIR)/$(PICTURE_STAGE)_units.png -rd size=900

# ---------------------------------------------------------------------------
# Feed points of the static drop
#
#   make power-sources   writes signoff/maesteg_frm.power.toml from the
#                        floorplan's TopMetal1 straps
# ---------------------------------------------------------------------------

.PHONY: power-sources
power-sources:
	POWER_DB=$(FLOW_RESULTS)/2_floorplan.odb POWER_SOURCES=signoff/maesteg_frm.power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

include eco/function.mk
include eco/layout.mk
