PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= python3

OWN_DIR ?= $(PROJECT_DIR)/build/own
OWN_RESULTS ?= $(PROJECT_DIR)/build/flow/results/asap7/rdu_top/base
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
OWN_MACRO_MODEL ?= $(PROJECT_DIR)/sim/fakeregfile_64x64.sv
OWN_DEF ?= $(OWN_RESULTS)/6_final.def
FLOW_HOME ?= /opt/orfs/flow
OWN_LEFS ?= $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

# Sign-off writes one SPEF a corner, and CORNER in the path stands for its name. The value 'estimate'
# takes placement estimates instead, for a database that is not routed yet.
OWN_SPEF ?= $(PROJECT_DIR)/build/signoff/rdu/parasitics/CORNER.spef

# Empty takes the power corner of signoff/rdu.toml, which is the typical one unless [power] names another.
OWN_POWER_CORNER ?=
OWN_CLOCK_CORNERS ?= SS TT FF

OWN_SCRIPTS = $(PROJECT_DIR)/scripts
OWN_RUN = cd $(PROJECT_DIR) && $(PYTHON_EXE)

.PHONY: own-checks scan-flush xcheck idle-ratio physical-report spare-cells

# Each check is a target of its own, so that they can run side by side
# (make -k -j). Run with -k, every check runs, and the target fails if any of
# them failed.
own-checks: scan-flush xcheck idle-ratio physical-report spare-cells

scan-flush:
	@mkdir -p $(OWN_DIR)
	$(OWN_RUN) $(OWN_SCRIPTS)/scan_flush.py --netlist $(OWN_NETLIST) --macro-model $(OWN_MACRO_MODEL) \
		--out $(OWN_DIR)/scan_flush > $(OWN_DIR)/scan_flush.txt; \
		status=$$?; cat $(OWN_DIR)/scan_flush.txt; exit $$status

xcheck:
	@mkdir -p $(OWN_DIR)
	$(OWN_RUN) $(OWN_SCRIPTS)/xcheck.py --netlist $(OWN_NETLIST) --macro-model $(OWN_MACRO_MODEL) \
		--out $(OWN_DIR)/xcheck > $(OWN_DIR)/xcheck.txt; \
		status=$$?; cat $(OWN_DIR)/xcheck.txt; exit $$status

idle-ratio:
	@mkdir -p $(OWN_DIR)
	$(OWN_RUN) $(OWN_SCRIPTS)/idle_ratio.py --netlist $(OWN_NETLIST) --odb $(OWN_ODB) --spef $(OWN_SPEF) \
		--sdc $(OWN_SDC) --macro-model $(OWN_MACRO_MODEL) --bench $(PROJECT_DIR)/tb/rdu_tb.sv \
		--signoff-config $(PROJECT_DIR)/signoff/rdu.toml $(if $(OWN_POWER_CORNER),--corner $(OWN_POWER_CORNER)) \
		--out $(OWN_DIR)/idle_ratio > $(OWN_DIR)/idle_ratio.txt; \
		status=$$?; cat $(OWN_DIR)/idle_ratio.txt; exit $$status

physical-report:
	@mkdir -p $(OWN_DIR)
	$(OWN_RUN) $(OWN_SCRIPTS)/physical_report.py --odb $(OWN_ODB) --spef $(OWN_SPEF) --sdc $(OWN_SDC) \
		--corners $(OWN_CLOCK_CORNERS) --out $(OWN_DIR)/physical_report > $(OWN_DIR)/physical_report.txt; \
		status=$$?; cat $(OWN_DIR)/physical_report.txt; exit $$status

spare-cells:
	@mkdir -p $(OWN_DIR)
	$(OWN_RUN) $(OWN_SCRIPTS)/check_spares.py --def $(OWN_DEF) --lef $(OWN_LEFS) > $(OWN_DIR)/spare_cells.txt; \
		status=$$?; cat $(OWN_DIR)/spare_cells.txt; exit $$status
