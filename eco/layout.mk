# Late change, layout side: the saturating RTL resynthesised, and the ECO on the base's routed database
#
#   make eco-synth   synthesis of build/eco/src/rtl with the base's settings (FLOW_VARIANT=eco_synth)
#   make eco         the ECO on the base's 6_final.odb with its extraction
#                    6_final.spef, the fix of its last setup misses
#                    (eco-fix), the antenna repair at the SRAM inputs on the
#                    rerouted database (eco-antenna), then the flow's final
#                    report and GDS (FLOW_VARIANT=eco)

ECO_CORES ?= 8
ECO_START ?= $(FLOW_WORK)/results/ihp-sg13g2/maesteg_frm/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/maesteg_frm/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/maesteg_frm/eco
# -j1, as ORFS in the Makefile: its targets on one line run in order
ECO_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ECO_CORES)

.PHONY: eco-synth eco
# The sources exist only once eco-src has run, so the shell lists them
eco-synth: eco-src
	$(ECO_FLOW) FLOW_VARIANT=eco_synth VERILOG_FILES="$$(echo $(CURDIR)/$(ECO_SRC)/rtl/*.sv)" \
	  do-yosys-canonicalize do-yosys

# The run target pipes through tee, so the ECO's verdict is read from its log
eco:
	test -s $(ECO_START)/6_final.odb -a -s $(ECO_START)/6_final.sdc -a -s $(ECO_START)/6_final.spef
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	ECO_START_DB=$(abspath $(ECO_START))/6_final.odb ECO_START_SDC=$(abspath $(ECO_START))/6_final.sdc \
	  ECO_START_SPEF=$(abspath $(ECO_START))/6_final.spef \
	  $(ECO_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco
	grep -q "^write_db.*6_1_fill.odb" $(ECO_LOGS)/6_eco.log
	$(MAKE) --no-print-directory eco-fix
	$(MAKE) --no-print-directory eco-antenna
	$(ECO_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# The last setup misses of the routed change, buffered at their weakest
# stage (eco/fix.tcl); it writes 6_1_fill.odb again, or leaves it where
# nothing misses
.PHONY: eco-fix
eco-fix:
	$(ECO_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/fix.tcl RUN_LOG_NAME_STEM=6_eco_fix
	grep -q "FLW-0952\|^write_db.*6_1_fill.odb" $(ECO_LOGS)/6_eco_fix.log

# The base flow's antenna stage at every gate input (flow/antenna_gates.tcl)
# on the ECO's routed database, its reroutes and the fix's included: fill
# cells come out around new diodes and go in again; it writes 6_1_fill.odb
# again, or leaves it where no pin is exposed
.PHONY: eco-antenna
eco-antenna:
	$(ECO_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/antenna_gates.tcl ANTENNA_IN=6_1_fill ANTENNA_OUT=6_1_fill \
	  ANTENNA_FILL=1 ANTENNA_REPORT=6_eco_antenna.rpt RUN_LOG_NAME_STEM=6_eco_antenna
	grep -q "FLW-0983\|^write_db.*6_1_fill.odb" $(ECO_LOGS)/6_eco_antenna.log
