# Bank partition through ORFS, from the repository root into build/gsu_bank

# DFFHQx4 has no scan twin, so synthesis must not use it, and the SDFH flops stay free so that
# repair can size them once they are swapped in. The platform overwrites DONT_USE_CELLS from its
# own file, which only a command-line value survives.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

BANK_CORES ?= 8

BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/gsu_bank/config.mk \
	WORK_HOME=build/gsu_bank \
	NUM_CORES=$(BANK_CORES) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

BANK_RESULTS = build/gsu_bank/results/asap7/gsu_bank/base

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-finish
.PHONY: bank-synth-again bank-floorplan-again bank-place-again bank-cts-again bank-route-again bank-finish-again

# files.synth of the sign-off configuration is the synthesized netlist.
bank-synth:
	$(BANK_FLOW) synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.v

bank-floorplan:
	$(BANK_FLOW) floorplan

# 3_place.odb is the database that the clock tree step reads, and 3_6 holds the post-placement
# repair on top of it. The copy keeps the date of 3_6, so that an unchanged placement does not
# start the tree again.
bank-place: bank-synth
	$(BANK_FLOW) place place_repair_timing
	cp -p $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_RESULTS)/3_place.odb

bank-cts: bank-place
	$(BANK_FLOW) cts

bank-route: bank-cts
	$(BANK_FLOW) route

bank-finish: bank-route
	$(BANK_FLOW) finish gds

# Rerun a stage from the previous stage's saved database, whatever make thinks is up to date.
bank-synth-again:
	$(BANK_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.v

bank-floorplan-again: $(BANK_RESULTS)/1_synth.odb
	$(BANK_FLOW) do-floorplan

bank-place-again: $(BANK_RESULTS)/2_floorplan.odb
	$(BANK_FLOW) do-place do-3_6_place_repair_timing
	cp -p $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_RESULTS)/3_place.odb

bank-cts-again: $(BANK_RESULTS)/3_place.odb
	$(BANK_FLOW) do-cts

bank-route-again: $(BANK_RESULTS)/4_cts.odb
	$(BANK_FLOW) do-route

bank-finish-again: $(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) do-finish do-gds
