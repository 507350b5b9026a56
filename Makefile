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

# FAULT after a one-cycle hresetn, as built and with the fall of ahb_up reaching ahb_running 0.1 ns late
reset-link:
	mkdir -p $(BUILD)/reset-link
	iverilog -g2012 -s gsu_reset_link_tb -o $(BUILD)/reset-link/bench.vvp tb/gsu_reset_link_tb.sv \
	  $$(python3 -c "import json; print(' '.join(json.load(open('designs/gsu.json'))['files']))") \
	  rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(BUILD)/reset-link/compile.log 2>&1 || { grep -v "sorry: ifnone" $(BUILD)/reset-link/compile.log; exit 1; }
	status=0; \
	for delay in 0 0.1; do \
	  log=$(BUILD)/reset-link/delay_$$delay.log; \
	  vvp -n $(BUILD)/reset-link/bench.vvp +fall_delay_ns=$$delay > $$log 2>&1; \
	  grep -E "^(ERROR|BENCH)" $$log; \
	  grep -q "^BENCH PASS" $$log || status=1; \
	done; \
	exit $$status

check-targets:
	bash scripts/check_targets.sh $(BUILD)/targets

check-targets-bank:
	bash scripts/check_targets.sh $(BUILD)/targets-bank --only gsu_bank

.PHONY: signoff flat-timing scan-shift xcheck xcheck-netlist reset-link check-targets check-targets-bank

# hand-off views of both levels
# Every view is written from the final database of its level, and the SPEF and the clock arrivals
# of the SDC come from the sign-off run of that same database. BUILD names the run to hand off.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
BANK_FINAL = $(BUILD)/gsu_bank/results/asap7/gsu_bank/base
TOP_FINAL = $(BUILD)/gsu/results/asap7/gsu/base
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Each recipe line is a shell of its own, so SECONDS at its end is the step's wall time.
HANDOFF_TIME = echo "$(1) $$SECONDS s" >> $(HANDOFF)/times.txt

handoff: handoff-readback

# HANDOFF_LEVELS = gsu_bank hands off the partition alone, where the top has no final database.
HANDOFF_LEVELS ?= gsu_bank gsu
HANDOFF_TOP = $(filter gsu,$(HANDOFF_LEVELS))

handoff-run-check:
	mkdir -p $(HANDOFF)/logs
	rm -f $(HANDOFF)/times.txt
	for level in $(HANDOFF_LEVELS); do \
	  final=$(BUILD)/$$level/results/asap7/$$level/base/6_final.odb; \
	  cmp -s $$final $(BUILD)/signoff/$$level/layout/final.odb \
	  || { echo "the sign-off run in $(BUILD)/signoff/$$level is not of $$final"; exit 1; }; \
	done

# SDC for each mode and corner, SPEF for each corner, GDS and netlist of level $(1)
define HANDOFF_FILES
	mkdir -p $(HANDOFF)/$(1)
	for mode in func shift; do for corner in ss tt ff; do \
	  tclsh scripts/handoff_sdc.tcl flow/$(1)/$$mode.sdc $(BUILD)/signoff/$(1)/report.json $${corner^^} \
	    $(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc || exit 1; \
	done; done && $(call HANDOFF_TIME,$(1)-sdc)
	for corner in ss tt ff; do \
	  cp $(BUILD)/signoff/$(1)/parasitics/$${corner^^}.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done && $(call HANDOFF_TIME,$(1)-spef)
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v && $(call HANDOFF_TIME,$(1)-netlist)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && $(call HANDOFF_TIME,$(1)-gds)
endef

# Liberty of each mode at each corner, one mode and corner a session, and the abstract in the
# functional SS session, of level $(1) from database $(2); $(3) obstructed layers, $(4) supply pin
# layers, $(5) macro Liberty by mode and corner
define HANDOFF_VIEWS
	for mode in func shift; do for corner in ss tt ff; do \
	  SECONDS=0; \
	  model=$$([ $$mode = func ] || echo shift_)$$corner; \
	  VIEW_MODE=$$mode VIEW_CORNER=$${corner^^} VIEW_ABSTRACT=$$([ $$mode$$corner = funcss ] && echo 1 || echo 0) \
	  VIEW_OBSTRUCT="$(3)" VIEW_SUPPLY_LAYERS="$(4)" \
	  VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc \
	  VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef VIEW_DIR=$(HANDOFF)/$(1) VIEW_MACRO_LIBS="$(5)" \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/lib/write_views.tcl \
	    > $(HANDOFF)/logs/$(1)_views_$${mode}_$$corner.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/$(1)_views_$${mode}_$$corner.log; exit 1; }; \
	  $(call HANDOFF_TIME,$(1)-views-$$mode-$$corner); \
	done; done
endef

handoff-bank: handoff-run-check
	$(call HANDOFF_FILES,gsu_bank,$(BANK_FINAL))
	$(call HANDOFF_VIEWS,gsu_bank,$(BANK_FINAL),M1 M2 M3 M4 M5,M5,$(NLDM)/fakeregfile_128x64.lib)

# The top's model of each mode and corner takes the partition's model of the same mode and corner.
handoff-top: handoff-bank
	$(call HANDOFF_FILES,gsu,$(TOP_FINAL))
	$(call HANDOFF_VIEWS,gsu,$(TOP_FINAL),M1 M2 M3 M4 M5 M6 M7 M8 M9,M9,$(NLDM)/fakeregfile_64x64.lib \
	  $(HANDOFF)/gsu_bank/gsu_bank_$$model.lib)

HANDOFF_DEFS = $(BANK_FINAL)/6_final.def $(if $(HANDOFF_TOP),$(TOP_FINAL)/6_final.def)

handoff-readback: $(if $(HANDOFF_TOP),handoff-top,handoff-bank)
	python3 scripts/handoff_readback.py $(HANDOFF) $(HANDOFF_DEFS) && $(call HANDOFF_TIME,readback)
	cat $(HANDOFF)/times.txt

# The read-back must fail on a copy of the views with a partition pin turned round, a bus bit
# missing, a port name that matches nothing in one SDC, a shift model without its checks at
# scan_en, a partition placed twice and a queue SRAM missing, and name each of them.
HANDOFF_PLANTED = $(HANDOFF)-planted

handoff-readback-planted:
	python3 tests/cases/handoff_planted.py $(HANDOFF) $(HANDOFF_PLANTED)
	python3 scripts/handoff_readback.py $(HANDOFF_PLANTED) $(HANDOFF_DEFS) > $(HANDOFF_PLANTED)/readback.log 2>&1; \
	status=$$?; cat $(HANDOFF_PLANTED)/readback.log; \
	[ $$status = 1 ] || { echo "the read-back did not fail on the planted views"; exit 1; }; \
	for expected in "FAIL gsu_bank/lef_ports: .*rsp_valid is INPUT against OUTPUT" \
	  "FAIL gsu_bank/lef_ports: .*cmd_line\[6\] missing" "FAIL gsu_bank/sdc: .*rsp_ready" \
	  "FAIL gsu_bank/liberty_ports/shift_tt/scan_checks: .*scan_en" \
	  $(if $(HANDOFF_TOP),"FAIL gsu/gds/top: .*u_bank.* placed 2 times" \
	  "FAIL gsu/gds/top: .*u_queue.* placed 0 times" "FAIL gsu/gds/srams: 4 in the top"); do \
	  grep -q "$$expected" $(HANDOFF_PLANTED)/readback.log || { echo "not reported: $$expected"; exit 1; }; \
	done; \
	echo "the read-back failed on every planted fault"

.PHONY: handoff handoff-run-check handoff-bank handoff-top handoff-readback handoff-readback-planted
