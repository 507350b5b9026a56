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
	@echo "make signoff     every level to GDS and the full sign-off (hours)"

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

.PHONY: pictures
