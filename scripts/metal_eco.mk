# METAL-ONLY CHANGE
METAL_ECO_DIR = $(PROJECT_DIR)/build/metal_eco
METAL_ECO_PROJECT = $(METAL_ECO_DIR)/project
METAL_ECO_PATCH = $(PROJECT_DIR)/eco/version_0x02.patch
# The value that the patch gives VERSION. The equivalence check of the
# result fails if the two disagree.
METAL_ECO_VERSION = 0x02
METAL_ECO_START ?= $(STAGE_DIR)/6_final
# Sign-off's extraction of METAL_ECO_START. A run of make signoff leaves
# one in build/signoff/rdu/parasitics, which can be given here instead.
METAL_ECO_SPEF_DIR ?= $(METAL_ECO_DIR)/extract/parasitics
METAL_ECO_HOLD_GAIN ?= 5
# The spare's own wires have no extracted parasitics in the script's
# session, so setup at the endpoint must keep this much (ps) with the spare in.
METAL_ECO_SETUP_MARGIN ?= 20
# Hold endpoints read below this (ps) at FF alone are listed for the script.
METAL_ECO_LIST_MARGIN ?= 20

METAL_ECO_WORK = $(METAL_ECO_DIR)/flow
METAL_ECO_RESULTS = $(METAL_ECO_WORK)/results/asap7/rdu_top/metal_eco
METAL_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(METAL_ECO_WORK) \
	FLOW_VARIANT=metal_eco \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: metal-eco metal-eco-copy metal-eco-synth metal-eco-signoff

# Layout of the change on 1.2's final database, and the patched copy's netlist
metal-eco: metal-eco-synth $(METAL_ECO_RESULTS)/6_final.gds

# PATCHED COPY
# The patch is applied in a staging folder, and only files whose contents
# differ go on into the copy, so that the copy's synthesis reruns only when
# a source really changed. Sign-off's faults refresh the copy too, from a
# project with the fault planted.
metal-eco-copy:
	mkdir -p $(METAL_ECO_DIR)/source $(METAL_ECO_PROJECT)
	rsync -a --delete --exclude /build --exclude /.git $(PROJECT_DIR)/ $(METAL_ECO_DIR)/source/
	patch -p1 --batch --quiet -d $(METAL_ECO_DIR)/source -i $(METAL_ECO_PATCH)
	rsync -rlp --checksum --delete --exclude /build $(METAL_ECO_DIR)/source/ $(METAL_ECO_PROJECT)/
	cd $(PROJECT_DIR) && $(PYTHON_EXE) scripts/eco_design.py build/metal_eco/project > $(METAL_ECO_DIR)/design.json

# RESYNTHESIS
# The copy's own make and build folder, with the project's synthesis script.
metal-eco-synth: metal-eco-copy
	$(MAKE) --no-print-directory -C $(METAL_ECO_PROJECT) synth NUM_CORES=$(NUM_CORES)

# HOLD AT FF ON THE START
$(METAL_ECO_DIR)/extract/parasitics/FF.spef: $(METAL_ECO_START).odb
	rm -rf $(METAL_ECO_DIR)/extract
	mkdir -p $(METAL_ECO_DIR)
	cd $(PROJECT_DIR) && signoff run signoff/rdu.toml --only parasitics -D layout=$(METAL_ECO_START) \
		--out $(METAL_ECO_DIR)/extract -j $(ECO_JOBS) > $(METAL_ECO_DIR)/extract.log 2>&1 || { tail -n 20 $(METAL_ECO_DIR)/extract.log; exit 1; }

$(METAL_ECO_DIR)/hold_fast_start.txt: $(METAL_ECO_SPEF_DIR)/FF.spef
	rm -f $@ $@.partial
	$(METAL_ECO_ORFS) CORNERS=fast run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_0_hold_fast_start \
		ECO_SPEF_DIR=$(METAL_ECO_SPEF_DIR) ECO_CHECK_MARGIN=$(METAL_ECO_LIST_MARGIN) \
		ECO_CHECK_ODB=$(METAL_ECO_START).odb ECO_CHECK_OUT=$@.partial
	mv $@.partial $@

# CHANGE AND ROUTED ROUND
# The script leaves the DEF of the layout before and after the round; the
# nets whose wires changed beyond the edited ones go into round_changes.txt.
$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_DIR)/hold_fast_start.txt $(PROJECT_DIR)/flow/metal_eco.tcl
	rm -f $@ $@.partial $(METAL_ECO_DIR)/round_*
	mkdir -p $(METAL_ECO_RESULTS)
	$(METAL_ECO_ORFS) $(LATE_CORNERS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
		METAL_ECO_START_ODB=$(METAL_ECO_START).odb METAL_ECO_DIR=$(METAL_ECO_DIR) ECO_SPEF_DIR=$(METAL_ECO_SPEF_DIR) \
		METAL_ECO_VERSION=$(METAL_ECO_VERSION) METAL_ECO_HOLD_ENDS=$< METAL_ECO_HOLD_GAIN=$(METAL_ECO_HOLD_GAIN) \
		METAL_ECO_SETUP_MARGIN=$(METAL_ECO_SETUP_MARGIN) METAL_ECO_RESULT_ODB=$@.partial
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/def_net_changes.py $(METAL_ECO_DIR)/round_before.def \
		$(METAL_ECO_DIR)/round_after.def --edited $(METAL_ECO_DIR)/round_nets.txt > $(METAL_ECO_DIR)/round_changes.txt
	cat $(METAL_ECO_DIR)/round_changes.txt
	cp $(METAL_ECO_START).sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	mv $@.partial $@

# FINISH
$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_RESULTS)/6_1_fill.odb
	rm -f $@ $(METAL_ECO_RESULTS)/6_final.odb
	$(METAL_ECO_ORFS) $(LATE_CORNERS) do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	test -f $(METAL_ECO_RESULTS)/6_final.odb

# SIGN-OFF
# The project's own scripts run from the patched copy, whose bench reads the
# new ID word, on the change's layout and sign-off's extraction of it. The
# spare cell check is left out, because the change uses a spare and two
# version spare ties by design.
METAL_ECO_OWN_CHECKS ?= scan-flush xcheck idle-ratio physical-report
# In the project's default mode (--record) the run writes its figures into
# runs/signoff.csv as rows of rdu_eco, beside the release's rows of rdu, which
# it leaves alone. A run without --record fails the record check until those
# rows are committed.

# signoff/rdu_eco.toml and the own scripts on the layout of make metal-eco
metal-eco-signoff:
	mkdir -p $(METAL_ECO_DIR)
	rm -f $(METAL_ECO_DIR)/signoff.status $(METAL_ECO_DIR)/own_checks.failed
	cd $(PROJECT_DIR) && { signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) signoff/rdu_eco.toml --out $(METAL_ECO_DIR)/signoff \
		> $(METAL_ECO_DIR)/signoff.log 2>&1; echo $$? > $(METAL_ECO_DIR)/signoff.status; }
	$(MAKE) --no-print-directory -C $(METAL_ECO_PROJECT) -k -j 4 $(METAL_ECO_OWN_CHECKS) \
		OWN_DIR=$(METAL_ECO_DIR)/own OWN_RESULTS=$(METAL_ECO_RESULTS) \
		OWN_SPEF=$(METAL_ECO_DIR)/signoff/parasitics/CORNER.spef || touch $(METAL_ECO_DIR)/own_checks.failed
	cat $(METAL_ECO_DIR)/signoff.log
	[ "$$(cat $(METAL_ECO_DIR)/signoff.status)" = 0 ] && [ ! -f $(METAL_ECO_DIR)/own_checks.failed ]
