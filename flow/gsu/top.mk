# Top level gsu through ORFS, from the repository root into build/gsu

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from its own file, which only a
# command-line value survives.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_WORK = build/gsu
TOP_CORES ?= 8
BANK_VIEWS = build/gsu_bank/views

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/gsu/config.mk \
	WORK_HOME=$(TOP_WORK) \
	BANK_VIEWS=$(BANK_VIEWS) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RESULTS = $(TOP_WORK)/results/asap7/gsu/base

.PHONY: bank-views top-synth top-synth-again top-floorplan top-place top-place-checks top-cts top-route top-detail-route top-finish

# partition views
# Written from the most advanced database of the partition's current run (none older than its
# floorplan), placed now and routed later, one corner to an OpenROAD session. The SS session also
# writes the abstract.
BANK_RESULTS_DIR = build/gsu_bank/results/asap7/gsu_bank/base
BANK_STAGES = $(addprefix $(BANK_RESULTS_DIR)/,6_final.odb 5_route.odb 4_cts.odb \
	3_6_place_repair_timing.odb 3_place.odb)
BANK_DATABASE = $(firstword $(foreach database,$(BANK_STAGES), \
	$(if $(shell [ $(database) -nt $(BANK_RESULTS_DIR)/2_floorplan.odb ] && echo current),$(database))))
BANK_VIEW_FILES = $(addprefix $(BANK_VIEWS)/,gsu_bank.lef gsu_bank_flow.lef gsu_bank_ss.lib gsu_bank_tt.lib gsu_bank_ff.lib \
	gsu_bank_shift_ss.lib gsu_bank_shift_tt.lib gsu_bank_shift_ff.lib)

bank-views: $(BANK_VIEW_FILES)

# one OpenROAD session a mode and corner, from database $(1) into folder $(2)
define WRITE_BANK_VIEWS
	mkdir -p $(2)
	for mode in func shift; do for corner in SS TT FF; do \
	  GSU_VIEWS=1 VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_OBSTRUCT="M1 M2 M3 M4 M5" \
	  VIEW_ABSTRACT=$$([ $$mode$$corner = funcSS ] && echo 1 || echo 0) \
	  VIEW_FLOW_OBSTRUCT="M5 0.54" VIEW_SUPPLY_PIECE=5.4 VIEW_DATABASE=$(1) VIEW_SDC=flow/gsu_bank/$$mode.sdc VIEW_DIR=$(2) \
	  VIEW_MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	  openroad -no_init -no_splash -threads 4 -exit flow/lib/write_views.tcl \
	    > $(2)/write_views_$${mode}_$$corner.log 2>&1 \
	  || { tail -n 20 $(2)/write_views_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

$(BANK_VIEW_FILES) &: $(BANK_DATABASE) flow/gsu_bank/func.sdc flow/gsu_bank/shift.sdc flow/lib/write_views.tcl
	@test -n "$(BANK_DATABASE)" || { echo "no placed gsu_bank database in $(BANK_RESULTS_DIR)"; exit 1; }
	$(call WRITE_BANK_VIEWS,$(BANK_DATABASE),$(BANK_VIEWS))

# The full run builds the top on views written from the partition's clock tree, so that the top
# can start while the partition routes, and signs it off on views of the routed partition.
.PHONY: bank-views-tree bank-views-final
bank-views-tree:
	$(call WRITE_BANK_VIEWS,$(BANK_RESULTS_DIR)/4_cts.odb,build/gsu_bank/views-tree)

bank-views-final:
	$(call WRITE_BANK_VIEWS,$(BANK_RESULTS_DIR)/6_final.odb,build/gsu_bank/views)

# stages
# Each stage starts from the saved database of the one before, and builds that first only if it
# is missing. files.synth of the sign-off configuration is the synthesized netlist.
top-synth: bank-views
	$(TOP_FLOW) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-synth-again:
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

$(TOP_RESULTS)/1_synth.odb:
	$(MAKE) --no-print-directory top-synth

top-floorplan: | $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/2_floorplan.odb:
	$(MAKE) --no-print-directory top-floorplan

top-place: | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place do-3_6_place_repair_timing
	cp -p $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-place-checks

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory top-place

top-cts: | $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory top-cts

top-route: | $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-route

# detailed routing and fill again from the saved global route
top-detail-route: | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory top-route

top-finish: | $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish do-gds

# The placed top must have no constraint that matches nothing, no endpoint that both modes leave
# unconstrained, legal macros and every supply pin connected.
TOP_REPORTS = $(TOP_WORK)/reports/asap7/gsu/base

top-place-checks:
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_SDC=flow/gsu/$$mode.sdc CHECK_DATABASE=3_6_place_repair_timing.odb \
	  BANK_MODE=$$([ $$mode = func ] || echo shift_) \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/lib/place_checks.tcl RUN_LOG_NAME_STEM=3_7_checks_$$mode || exit 1; \
	done
	@untimed=$$(LC_ALL=C comm -12 $(TOP_REPORTS)/3_7_unconstrained_func.txt $(TOP_REPORTS)/3_7_unconstrained_shift.txt); \
	if [ -n "$$untimed" ]; then \
	  echo "Endpoints unconstrained in every mode:"; echo "$$untimed" | head -n 20; exit 1; \
	fi

# views of the top for chip integration, from its final database
QUEUE_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,gsu.lef gsu_ss.lib gsu_tt.lib gsu_ff.lib gsu_shift_ss.lib gsu_shift_tt.lib gsu_shift_ff.lib)

top-views: $(TOP_VIEW_FILES)

# Each mode's model takes the partition's model of the same mode and corner.
$(TOP_VIEW_FILES) &: $(TOP_RESULTS)/6_final.odb flow/gsu/func.sdc flow/gsu/shift.sdc flow/lib/write_views.tcl
	mkdir -p $(TOP_VIEWS)
	for mode in func shift; do for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ABSTRACT=$$([ $$mode$$corner = funcSS ] && echo 1 || echo 0) \
	  VIEW_OBSTRUCT="M1 M2 M3 M4 M5 M6 M7 M8 M9" \
	  VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_SDC=flow/gsu/$$mode.sdc VIEW_DIR=$(TOP_VIEWS) \
	  VIEW_MACRO_LIBS="$(QUEUE_LIB) $(BANK_VIEWS)/gsu_bank_$$([ $$mode = func ] || echo shift_)$$lower.lib" \
	  openroad -no_init -no_splash -threads 4 -exit flow/lib/write_views.tcl \
	    > $(TOP_VIEWS)/write_views_$${mode}_$$corner.log 2>&1 \
	  || { tail -n 20 $(TOP_VIEWS)/write_views_$${mode}_$$corner.log; exit 1; }; \
	done; done

.PHONY: top-views
