VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEWS_WORK ?= $(PROJECT_DIR)/build/views_work
VIEWS_RESULTS ?= $(PROJECT_DIR)/build/flow/results/asap7/rdu_top/base
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
VIEWS_THREADS ?= 2

# 'signoff' copies the extraction of the sign-off run, one SPEF a corner, with
# CORNER in the path standing for SS, TT or FF. 'extract' runs OpenRCX on the
# routed database, and 'estimate' takes global-route estimates instead, for a
# database that is not routed yet. Views from an estimate are never handed off.
VIEWS_PARASITICS ?= signoff
VIEWS_SPEF ?= $(PROJECT_DIR)/build/signoff/rdu/parasitics/CORNER.spef

VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_SIGNOFF_CORNER_slow = SS
VIEWS_SIGNOFF_CORNER_typical = TT
VIEWS_SIGNOFF_CORNER_fast = FF

# The kit ships the SRAM as an abstract only, so its GDS cell is empty.
VIEWS_EMPTY_CELLS = fakeregfile_64x64

VIEWS_FILES = rdu_top.gds rdu_top.lef rdu_top.v rdu_top_pg.v \
	$(foreach mode,$(VIEWS_MODES),rdu_top_$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),rdu_top_$(corner).spef rdu_top_$(corner).lib) README.txt
VIEWS = $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

# The platform's library lists are expanded inside the flow's make. The SRAM
# has one Liberty, which serves every corner.
VIEWS_LIBERTY_slow = $$(SLOW_LIB_FILES)
VIEWS_LIBERTY_typical = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
VIEWS_LIBERTY_fast = $$(FAST_LIB_FILES)

VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_THREADS) run VIEWS_THREADS=$(VIEWS_THREADS) \
	VIEWS_ODB=$(abspath $(VIEWS_ODB))

.PHONY: views views-check views-force views-spoil

# SOURCE STAMP
# Views are rebuilt when the database or the parasitics change, even to an
# older file.
VIEWS_SOURCE = $(abspath $(VIEWS_ODB)) $(VIEWS_PARASITICS) $(abspath $(VIEWS_SPEF))

$(VIEWS_WORK)/source: views-force
	@mkdir -p $(@D)
	@echo "$(VIEWS_SOURCE)" | cmp -s - $@ || echo "$(VIEWS_SOURCE)" > $@

views-force:

# LAYOUT VIEWS
# Abstract and both netlists in one session, with the extraction too unless
# the sign-off parasitics are taken. ASAP7 has a single set of extraction
# rules, so OpenRCX gives every corner the same parasitics.
VIEWS_LAYOUT = $(VIEWS_DIR)/rdu_top.lef $(VIEWS_DIR)/rdu_top.v $(VIEWS_DIR)/rdu_top_pg.v
ifneq ($(VIEWS_PARASITICS),signoff)
VIEWS_LAYOUT += $(VIEWS_WORK)/rdu_top.spef
endif

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) $(VIEWS_WORK)/source $(PROJECT_DIR)/flow/views.tcl
	rm -rf $(VIEWS_WORK)/layout
	mkdir -p $(VIEWS_WORK)/layout $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_layout \
		VIEWS_OUT=$(VIEWS_WORK)/layout VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
		VIEWS_LIBERTY='$(VIEWS_LIBERTY_slow)'
	mv $(addprefix $(VIEWS_WORK)/layout/,rdu_top.lef rdu_top.v rdu_top_pg.v) $(VIEWS_DIR)/
	$(if $(filter signoff,$(VIEWS_PARASITICS)),,mv $(VIEWS_WORK)/layout/rdu_top.spef $(VIEWS_WORK)/)

ifeq ($(VIEWS_PARASITICS),signoff)
$(VIEWS_DIR)/rdu_top_%.spef: $(VIEWS_WORK)/source
	mkdir -p $(@D)
	cp $(subst CORNER,$(VIEWS_SIGNOFF_CORNER_$*),$(VIEWS_SPEF)) $@
else
$(VIEWS_DIR)/rdu_top_%.spef: $(VIEWS_WORK)/rdu_top.spef
	cp $< $@
endif

$(VIEWS_DIR)/rdu_top.gds: $(VIEWS_GDS) $(VIEWS_WORK)/source
	mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# One session for each mode, at the slow corner, where setup is signed off.
$(VIEWS_DIR)/rdu_top_%.sdc: $(PROJECT_DIR)/constraints/%.sdc $(VIEWS_DIR)/rdu_top_slow.spef $(VIEWS_ODB) \
		$(VIEWS_WORK)/source $(PROJECT_DIR)/flow/views_sdc.tcl
	rm -rf $(VIEWS_WORK)/sdc_$*
	mkdir -p $(VIEWS_WORK)/sdc_$*
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
		VIEWS_OUT=$(VIEWS_WORK)/sdc_$* VIEWS_MODE=$* VIEWS_LIBERTY='$(VIEWS_LIBERTY_slow)' \
		VIEWS_SPEF=$(VIEWS_DIR)/rdu_top_slow.spef VIEWS_SDC=$<
	mv $(VIEWS_WORK)/sdc_$*/rdu_top_$*.sdc $@

# TIMING VIEWS
# One session for each corner, with only that corner's libraries loaded.
$(VIEWS_DIR)/rdu_top_%.lib: $(VIEWS_DIR)/rdu_top_%.spef $(VIEWS_ODB) $(VIEWS_SDC) \
		$(VIEWS_WORK)/source $(PROJECT_DIR)/flow/views_timing.tcl
	rm -rf $(VIEWS_WORK)/$*
	mkdir -p $(VIEWS_WORK)/$*
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEWS_OUT=$(VIEWS_WORK)/$* VIEWS_CORNER=$* VIEWS_LIBERTY='$(VIEWS_LIBERTY_$*)' \
		VIEWS_SPEF=$< VIEWS_SDC=$(abspath $(VIEWS_SDC))
	mv $(VIEWS_WORK)/$*/rdu_top_$*.lib $@

# NOTES
$(VIEWS_DIR)/README.txt: $(filter-out %/README.txt,$(VIEWS)) $(PROJECT_DIR)/scripts/views_notes.py
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/views_notes.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) \
		--odb $(abspath $(VIEWS_ODB)) --parasitics $(VIEWS_PARASITICS) --spef $(abspath $(VIEWS_SPEF)) \
		--corners $(foreach corner,$(VIEWS_CORNERS),$(corner):$(VIEWS_SIGNOFF_CORNER_$(corner))) \
		--empty-cells $(VIEWS_EMPTY_CELLS) > $@.partial
	mv $@.partial $@

# CHECKS
# The integrator's checks run on any folder of views, given as VIEWS_CHECK_DIR.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_CORNERS ?= $(VIEWS_CORNERS)

define VIEWS_CHECK_GDS
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/views_gds.py --gds $(VIEWS_CHECK_DIR)/rdu_top.gds \
		--netlist $(VIEWS_CHECK_DIR)/rdu_top_pg.v --top rdu_top --empty $(VIEWS_EMPTY_CELLS)
endef

define VIEWS_CHECK_FILES
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_check.tcl RUN_LOG_NAME_STEM=views_check \
		VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" \
		VIEWS_LIBERTY='$(VIEWS_LIBERTY_slow)'
endef

define VIEWS_CHECK_ABSTRACT
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_check_abstract.tcl RUN_LOG_NAME_STEM=views_check_abstract \
		VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_SUPPLY_LAYER=M9
endef

define VIEWS_CHECK_MODEL
	mkdir -p $(VIEWS_WORK)/check_$(1)
	$(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_check_model.tcl RUN_LOG_NAME_STEM=views_check_model_$(1) \
		VIEWS_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_CORNER=$(1) VIEWS_LIBERTY='$(VIEWS_LIBERTY_$(1))' \
		VIEWS_SDC=$(abspath $(VIEWS_SDC)) VIEWS_OUT=$(VIEWS_WORK)/check_$(1)

endef

define VIEWS_CHECK
	$(VIEWS_CHECK_GDS)
	$(VIEWS_CHECK_FILES)
	$(VIEWS_CHECK_ABSTRACT)
	$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call VIEWS_CHECK_MODEL,$(corner)))
endef

views: $(VIEWS)
	cmp $(VIEWS_GDS) $(VIEWS_DIR)/rdu_top.gds
	$(VIEWS_CHECK)

views-check:
	$(VIEWS_CHECK)

# SPOILED VIEWS
# 'make views-spoil VIEWS_SPOIL=NAME' links the views into a scratch folder,
# spoils one of them and runs the check that must catch it, so the target is
# expected to fail. The names are listed in scripts/views_spoil.py.
VIEWS_SPOILED = $(PROJECT_DIR)/build/views_spoiled
VIEWS_SPOIL ?=

views-spoil:
	rm -rf $(VIEWS_SPOILED)
	cp -al $(VIEWS_DIR) $(VIEWS_SPOILED)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/views_spoil.py $(VIEWS_SPOILED) $(VIEWS_SPOIL) > $(VIEWS_SPOILED)/check
	$(MAKE) --no-print-directory views-check-$$(cat $(VIEWS_SPOILED)/check) VIEWS_CHECK_DIR=$(VIEWS_SPOILED)

.PHONY: views-check-gds views-check-files views-check-abstract $(addprefix views-check-model-,$(VIEWS_CORNERS))

views-check-gds:
	$(VIEWS_CHECK_GDS)

views-check-files:
	$(VIEWS_CHECK_FILES)

views-check-abstract:
	$(VIEWS_CHECK_ABSTRACT)

$(addprefix views-check-model-,$(VIEWS_CORNERS)): views-check-model-%:
	$(call VIEWS_CHECK_MODEL,$*)
