# Gather-scatter combining unit: build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

help:
	@echo "make test        checks that CI runs (sign-off function groups, partition placement, early checks)"
	@echo "make model       Murphi models of the handshakes and the issue pipeline (outside CI)"
	@echo "make bank-place  partition gsu_bank through global placement"
	@echo "make top-place   top gsu through global placement"
	@echo "make signoff     every level to GDS, the full sign-off and the project's checks (hours)"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff"

-include model/model.mk
-include flow/gsu_bank/bank.mk
-include flow/gsu/top.mk

# sign-off function groups
signoff-function:
	signoff run signoff/gsu.toml --only lock,design,bench --out $(BUILD)/signoff/ci-gsu
	signoff run signoff/gsu_bank.toml --only lock,design --out $(BUILD)/signoff/ci-gsu_bank

# floorplan and scan targets of the placed levels
bank-floorplan-check:
	LEVEL=gsu_bank DATABASE=$(BUILD)/gsu_bank/results/asap7/gsu_bank/base/3_place.odb \
	CONFIG=flow/gsu_bank/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

top-floorplan-check:
	LEVEL=gsu DATABASE=$(BUILD)/gsu/results/asap7/gsu/base/3_place.odb \
	CONFIG=flow/gsu/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

test:
	bash scripts/ci_checks.sh

.PHONY: help test signoff-function bank-floorplan-check top-floorplan-check

# layout pictures of the placed levels, for runs/ and the README
PICTURE = PICTURE_DB=$(1) PICTURE_BOXES=$(BUILD)/pictures/$(2).boxes openroad -exit -no_init scripts/layout_boxes.tcl \
	&& BOXES=$(BUILD)/pictures/$(2).boxes PNG=$(BUILD)/pictures/$(2).png klayout -zz -r scripts/layout_picture.py

pictures:
	mkdir -p $(BUILD)/pictures
	$(call PICTURE,$(BUILD)/gsu_bank/results/asap7/gsu_bank/base/3_6_place_repair_timing.odb,gsu_bank-place)
	$(call PICTURE,$(BUILD)/gsu/results/asap7/gsu/base/3_6_place_repair_timing.odb,gsu-place)
	GDS=$(BUILD)/gsu_bank/results/asap7/gsu_bank/base/6_final.gds PNG=$(BUILD)/pictures/gsu_bank-route.png \
	  LAYERS="30 40 50" klayout -zz -r scripts/gds_picture.py
	GDS=$(BUILD)/gsu/results/asap7/gsu/base/6_final.gds PNG=$(BUILD)/pictures/gsu-route.png \
	  LAYERS="40 60" klayout -zz -r scripts/gds_picture.py

.PHONY: pictures

# full run: every level to GDS, sign-off at each, the project's own checks, hand-off views
signoff:
	bash scripts/signoff_all.sh

# project checks on the final databases and netlists
flat-timing:
	bash scripts/flat_timing.sh

scan-shift:
	bash scripts/scan_shift.sh gsu_bank
	bash scripts/scan_shift.sh gsu

xcheck:
	bash scripts/xcheck.sh rtl

xcheck-netlist:
	bash scripts/xcheck.sh netlist

check-targets:
	bash scripts/check_targets.sh $(BUILD)/targets

check-targets-bank:
	bash scripts/check_targets.sh $(BUILD)/targets-bank --only gsu_bank

.PHONY: signoff flat-timing scan-shift xcheck xcheck-netlist check-targets check-targets-bank

# hand-off views of both levels
BANK_FINAL = $(BUILD)/gsu_bank/results/asap7/gsu_bank/base
TOP_FINAL = $(BUILD)/gsu/results/asap7/gsu/base
HANDOFF = $(BUILD)/handoff

handoff: bank-views top-views
	mkdir -p $(HANDOFF)/gsu_bank $(HANDOFF)/gsu
	cp $(BANK_FINAL)/6_final.gds $(HANDOFF)/gsu_bank/gsu_bank.gds
	cp $(BANK_FINAL)/6_final.v $(HANDOFF)/gsu_bank/gsu_bank.v
	cp $(BANK_FINAL)/6_final.spef $(HANDOFF)/gsu_bank/gsu_bank.spef
	cp $(BUILD)/gsu_bank/views/gsu_bank.lef $(BUILD)/gsu_bank/views/gsu_bank_*.lib $(HANDOFF)/gsu_bank/
	cp flow/gsu_bank/func.sdc $(HANDOFF)/gsu_bank/gsu_bank_func.sdc
	cp flow/gsu_bank/shift.sdc $(HANDOFF)/gsu_bank/gsu_bank_shift.sdc
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/gsu/gsu.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/gsu/gsu.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/gsu/gsu.spef
	cp $(BUILD)/gsu/views/gsu.lef $(BUILD)/gsu/views/gsu_*.lib $(HANDOFF)/gsu/
	cp flow/gsu/func.sdc $(HANDOFF)/gsu/gsu_func.sdc
	cp flow/gsu/shift.sdc $(HANDOFF)/gsu/gsu_shift.sdc

.PHONY: handoff
