FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WORK_HOME := $(PROJECT_DIR)/build/flow
STAGE_DIR = $(WORK_HOME)/results/asap7/rdu_top/base
PYTHON_EXE ?= python3
# Pinned thread counts: a run repeats exactly only at the same counts.
# The flow's stages use NUM_CORES; the detailed router has its own
# (ROUTE_THREADS in flow/config.mk).
NUM_CORES ?= 14

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place ci-flow check-floorplan cts grt route final signoff signoff-checks clean-flow ci

# CI
# Everything that CI runs: bench and mutants, the model, the adder and the flow through global placement.
ci:
	bash scripts/ci.sh

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# CI FLOW
# Through global placement, then the flow checks in both modes and the
# floorplan and spare cell checks on fresh DEF files.
CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

ci-flow:
	$(ORFS) $(STAGE_DIR)/3_3_place_gp.odb
	rm -f $(STAGE_DIR)/2_floorplan.def $(STAGE_DIR)/3_3_place_gp.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check.tcl RUN_LOG_NAME_STEM=ci_floorplan \
		CHECK_ODB=2_floorplan.odb CHECK_DEF=$(STAGE_DIR)/2_floorplan.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check.tcl RUN_LOG_NAME_STEM=ci_func CHECK_GRID=1 CHECK_ENDPOINTS=1 \
		CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(PROJECT_DIR)/constraints/func.sdc CHECK_DEF=$(STAGE_DIR)/3_3_place_gp.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check.tcl RUN_LOG_NAME_STEM=ci_shift \
		CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(PROJECT_DIR)/constraints/shift.sdc
	$(MAKE) --no-print-directory -k check-floorplan check-spares

check-floorplan:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(PROJECT_DIR)/flow/config.mk \
		--floorplan $(STAGE_DIR)/2_floorplan.def --placed $(STAGE_DIR)/3_3_place_gp.def --lef $(CELL_LEFS)

.PHONY: check-spares
check-spares:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_spares.py --def $(STAGE_DIR)/3_3_place_gp.def --lef $(CELL_LEFS)

# FROZEN PINS
# flow/pins.tcl holds every signal pin of release 1.1's final database.
PINS_ODB ?= $(STAGE_DIR)/6_final.odb
PINS_SOURCE ?= the final database of release 1.1 (commit ca4bd74, run 022)

.PHONY: freeze-pins
freeze-pins:
	PINS_ODB=$(PINS_ODB) PINS_FILE=$(PROJECT_DIR)/flow/pins.tcl PINS_SOURCE="$(PINS_SOURCE)" \
		openroad -no_init -exit $(PROJECT_DIR)/scripts/freeze_pins.tcl

# LATER STAGES
# Timing is repaired at the slow and fast corners from the clock tree on.
# Placement keeps the synthesis corner alone, as in the CI flow.
LATE_CORNERS = CORNERS="slow fast"

cts:
	$(ORFS) place
	$(ORFS) $(LATE_CORNERS) cts

grt:
	$(ORFS) place
	$(ORFS) $(LATE_CORNERS) grt

route:
	$(ORFS) place
	$(ORFS) $(LATE_CORNERS) route

final:
	$(ORFS) place
	$(ORFS) $(LATE_CORNERS) route
	$(MAKE) --no-print-directory eco
	$(ORFS) $(LATE_CORNERS) finish

# ECO
# Sign-off's own extraction of the routed database, then threshold swaps, slew
# buffers and hold cells on it (flow/eco.tcl). The result takes the place of the routed
# database ahead of the finish stage, which writes the final database and GDS.
ECO_DIR = $(PROJECT_DIR)/build/eco
ECO_START = $(STAGE_DIR)/5_3_fillcell
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
# The hold pass runs only for endpoints that the fast corner alone reads
# below this (ps), sign-off's own limit. Its routed round passes over the
# whole die, and in run 026 it did not converge: the router lost the access
# points of three scan pins in turn and its spacing violations grew with each
# restart. The swaps pass keeps ECO_HOLD_MARGIN.
ECO_HOLD_PASS_MARGIN ?= 0
# Once a pin is over the slew limit on the extracted wires, every net with
# pins over the limit less this many percent gets buffers.
ECO_SLEW_MARGIN ?= 10
# Port registers are brought this many ps inside sign-off's arrival limit.
ECO_PORT_MARGIN ?= 5
# The extraction runs its three corners beside each other; seven jobs keep
# its memory well inside the machine's.
ECO_JOBS ?= 7

.PHONY: eco
eco: $(STAGE_DIR)/5_4_eco.odb

# The swaps pass runs with both corners loaded; each corner is then read
# alone, as sign-off reads it (flow/eco_check.tcl). Only if the fast corner
# alone still reads hold below ECO_HOLD_PASS_MARGIN does the hold pass run, with
# hold cells on those endpoints and a routed round. The readings of the
# result go into build/eco/*_final.txt and the stage's logs, and the wires
# that the round changed into build/eco/round_changes.txt.
ECO_RUN = $(ORFS) $(LATE_CORNERS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl \
	ECO_DIR=$(ECO_DIR) ECO_SPEF_DIR=$(ECO_DIR)/extract/parasitics \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)
ECO_CHECK = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_check.tcl ECO_SPEF_DIR=$(ECO_DIR)/extract/parasitics

$(STAGE_DIR)/5_4_eco.odb: $(ECO_START).odb $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/flow/eco_ports.tcl $(PROJECT_DIR)/flow/eco_check.tcl $(PROJECT_DIR)/flow/hold.tcl
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cd $(PROJECT_DIR) && signoff run signoff/rdu.toml --only parasitics -D layout=$(ECO_START) \
		--out $(ECO_DIR)/extract -j $(ECO_JOBS) > $(ECO_DIR)/extract.log 2>&1 || { tail -n 20 $(ECO_DIR)/extract.log; exit 1; }
	$(MAKE) --no-print-directory eco-passes

# The passes and readings on the extraction in build/eco/extract, which
# must be that of ECO_START.
.PHONY: eco-passes
eco-passes:
	rm -f $(STAGE_DIR)/5_4_eco.odb $(STAGE_DIR)/5_4_eco_ports.odb $(STAGE_DIR)/5_4_eco_swaps.odb $(ECO_DIR)/*.txt $(ECO_DIR)/*.def
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_4_eco_ports \
		ECO_SPEF_DIR=$(ECO_DIR)/extract/parasitics ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) \
		ECO_START_ODB=$(ECO_START).odb ECO_RESULT_ODB=$(STAGE_DIR)/5_4_eco_ports.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_swaps ECO_PASS=swaps \
		ECO_START_ODB=$(STAGE_DIR)/5_4_eco_ports.odb ECO_RESULT_ODB=$(STAGE_DIR)/5_4_eco_swaps.odb
	$(ECO_CHECK) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_check_fast_swaps ECO_CHECK_MARGIN=$(ECO_HOLD_PASS_MARGIN) \
		ECO_CHECK_ODB=$(STAGE_DIR)/5_4_eco_swaps.odb ECO_CHECK_OUT=$(ECO_DIR)/hold_fast_swaps.txt
	if grep -qv '^#\|^worst ' $(ECO_DIR)/hold_fast_swaps.txt; then \
		$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_hold ECO_PASS=hold ECO_HOLD_ENDS=$(ECO_DIR)/hold_fast_swaps.txt \
			ECO_START_ODB=$(STAGE_DIR)/5_4_eco_swaps.odb ECO_RESULT_ODB=$(STAGE_DIR)/5_4_eco.odb.partial \
		&& $(PYTHON_EXE) $(PROJECT_DIR)/scripts/def_net_changes.py $(ECO_DIR)/round_before.def \
			$(ECO_DIR)/round_after.def --edited $(ECO_DIR)/round_nets.txt > $(ECO_DIR)/round_changes.txt \
		&& cat $(ECO_DIR)/round_changes.txt; \
	else \
		cp $(STAGE_DIR)/5_4_eco_swaps.odb $(STAGE_DIR)/5_4_eco.odb.partial; \
	fi
	$(ECO_CHECK) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_check_fast \
		ECO_CHECK_ODB=$(STAGE_DIR)/5_4_eco.odb.partial ECO_CHECK_OUT=$(ECO_DIR)/hold_fast_final.txt & \
	$(ECO_CHECK) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_check_slow \
		ECO_CHECK_ODB=$(STAGE_DIR)/5_4_eco.odb.partial ECO_CHECK_OUT=$(ECO_DIR)/setup_slow_final.txt; \
	status=$$?; wait $$! || status=1; exit $$status
	mv $(STAGE_DIR)/5_4_eco.odb.partial $(STAGE_DIR)/5_4_eco.odb
	cp $(STAGE_DIR)/5_4_eco.odb $(STAGE_DIR)/5_route.odb

# SIGN-OFF
# The run records its figures in runs/signoff.csv, which is committed with the
# layout that made them. OWN_CHECKS lists the make targets of the project's own sign-off scripts.
# They run even after the command fails, and a run without any of them fails.
OWN_CHECKS ?= own-checks

# The checks run seven at a time, since the routing and DRC checks each hold
# several GB. Each step's start goes into build/signoff_stages.txt.
SIGNOFF_JOBS ?= 7
# A recording run writes its figures into runs/signoff.csv. A release run
# (SIGNOFF_MODE=--release) instead compares them with the committed record and
# allows nothing on the pending list.
SIGNOFF_MODE ?= --record
STAGE_LOG = $(PROJECT_DIR)/build/signoff_stages.txt
SIGNOFF_LOG = $(PROJECT_DIR)/build/signoff.log

# The own scripts and the views need the extracted wires, which the sign-off
# run writes only as one of its checks, and its routing check alone takes
# about an hour (run 015). So a second extraction by the same command, of the
# same layout, runs beside it, and the own scripts and views run on that while
# the sign-off run goes on. Once both are done, each corner's SPEF must equal
# the sign-off run's, line for line but for the *DATE line of its header, or
# the target fails.
HANDOFF_EXTRACT = $(PROJECT_DIR)/build/handoff_extract
HANDOFF_JOBS ?= 3
HANDOFF_SPEF = $(HANDOFF_EXTRACT)/parasitics/CORNER.spef

signoff: clean-flow
	mkdir -p $(PROJECT_DIR)/build
	date -u "+%F %T flow" > $(STAGE_LOG)
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory signoff-checks

# The sign-off run, the own scripts and the views on the layout in
# build/flow, without building it.
signoff-checks:
	cd $(PROJECT_DIR) && status=0; \
	date -u "+%F %T signoff" >> $(STAGE_LOG); \
	rm -f $(SIGNOFF_LOG).status; \
	{ signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) signoff/rdu.toml > $(SIGNOFF_LOG) 2>&1; \
		echo $$? > $(SIGNOFF_LOG).status; date -u "+%F %T signoff done" >> $(STAGE_LOG); } & \
	date -u "+%F %T hand-off extraction" >> $(STAGE_LOG); \
	rm -rf $(HANDOFF_EXTRACT); \
	signoff run signoff/rdu.toml --only parasitics --out $(HANDOFF_EXTRACT) -j $(HANDOFF_JOBS) \
		> $(HANDOFF_EXTRACT).log 2>&1 || { tail -n 20 $(HANDOFF_EXTRACT).log; status=1; }; \
	date -u "+%F %T own checks and views" >> $(STAGE_LOG); \
	if [ -z "$(strip $(OWN_CHECKS))" ]; then \
		echo "signoff: OWN_CHECKS names no checks" >&2; \
		status=1; \
	else \
		$(MAKE) --no-print-directory -k -j 5 $(OWN_CHECKS) views \
			OWN_SPEF=$(HANDOFF_SPEF) VIEWS_SPEF=$(HANDOFF_SPEF) || status=1; \
	fi; \
	date -u "+%F %T own checks and views done" >> $(STAGE_LOG); \
	wait; \
	cat $(SIGNOFF_LOG); \
	[ "$$(cat $(SIGNOFF_LOG).status 2>/dev/null)" = 0 ] || { echo "signoff: the sign-off run failed" >&2; status=1; }; \
	for corner in SS TT FF; do \
		diff -q -I '^\*DATE ' $(PROJECT_DIR)/build/signoff/rdu/parasitics/$$corner.spef $(HANDOFF_EXTRACT)/parasitics/$$corner.spef \
			|| { echo "signoff: the hand-off extraction of $$corner differs from the sign-off run's" >&2; status=1; }; \
	done; \
	date -u "+%F %T end" >> $(STAGE_LOG); \
	exit $$status

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# OWN SIGN-OFF SCRIPTS
include $(PROJECT_DIR)/scripts/own_checks.mk

# HAND-OFF VIEWS
include $(PROJECT_DIR)/scripts/views.mk

# METAL-ONLY CHANGE
# The metal-only change on release 1.2's final database (scripts/metal_eco.mk)
# runs at commit 2a1af6e, whose RTL and layout it was made for. It is not part
# of this build.
