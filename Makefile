# Cambrils-WME build

LANES       ?= 3
NUM_THREADS ?= 8
PYTHON      ?= python3
PYTHON_EXE  ?= /opt/eda/bin/python3

ifeq ($(LANES),3)
BUILD ?= build
else
BUILD ?= build/lanes$(LANES)
endif

# PDK views
PDK_ROOT  ?= /opt/pdk
HD_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
LIB_SLOW  := $(HD_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST  := $(HD_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYP   := $(HD_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF  := $(HD_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF  := $(HD_DIR)/lef/sky130_fd_sc_hd.lef
PDK_SRAM_LEFS := $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
PDK_SRAM_LIBS := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)

# run-time copies of the SRAM views
VIEWS     := build/views
SRAM_LEFS := $(foreach m,$(SRAMS),$(VIEWS)/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAMS),$(VIEWS)/$(m)_TT_1p8V_25C.lib)

# sources and constraints
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  ?= constraints/wme_func.sdc
SDC_SHIFT ?= constraints/wme_shift.sdc
SDC_FILES := $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.sdc)

# flow settings
ABC_DELAY_PS ?= 8000
# Total global-route overflow (tiles) that the place stage allows at its own
# layer adjustments. With 1,181 there the route stage stopped on congestion
# (GRT-0116). The check runs before the scan stitch, on every make.
PLACE_GR_OVERFLOW ?= 0

export LANES NUM_THREADS PDK_ROOT LIB_SLOW LIB_FAST LIB_TYP TECH_LEF CELL_LEF
export SRAM_LEFS SRAM_LIBS RTL_FILES SDC_FUNC SDC_SHIFT ABC_DELAY_PS

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR      := $(BUILD)/scan
PLACE_DIR     := $(BUILD)/place
STITCH_DIR    := $(BUILD)/stitch
CTS_DIR       := $(BUILD)/cts
ROUTE_DIR     := $(BUILD)/route
FINAL_DIR     := $(BUILD)/final
ECO_DIR       := $(BUILD)/eco
ECO2_DIR      := $(BUILD)/eco2
export SYNTH_DIR FLOORPLAN_DIR SCAN_DIR PLACE_DIR STITCH_DIR CTS_DIR ROUTE_DIR FINAL_DIR ECO_DIR ECO2_DIR

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

STAMP    := $(PYTHON) scripts/stage_inputs.py
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
PROGRESS := { grep --line-buffered -E '^(synth|floorplan|scan|place|stitch|cts|route|eco|handoff|stream):|ERROR|Error' || true; }
TOOLS    := $(shell yosys -V | head -1) $(shell openroad -version 2>/dev/null | head -1)

.PHONY: all views synth floorplan scan place stitch cts route eco release handoff checks signoff clean FORCE
.PHONY: check-floorplan check-scan check-reset-x check-idle-power check-clock
all: place

views: $(VIEWS)/views.done
synth: $(SYNTH_DIR)/wme.v
floorplan: $(FLOORPLAN_DIR)/wme.odb
scan: $(SCAN_DIR)/wme.odb
place: $(PLACE_DIR)/wme.odb
stitch: $(STITCH_DIR)/wme.odb
cts: $(CTS_DIR)/wme.odb
route: $(FINAL_DIR)/wme.gds
eco: $(ECO_DIR)/wme.gds

# Each stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and not of file time.
$(VIEWS)/inputs.sha: FORCE
	@$(STAMP) $@ $(foreach f,flow/views.py $(PDK_SRAM_LEFS) $(PDK_SRAM_LIBS),--file $(f))

$(VIEWS)/views.done: $(VIEWS)/inputs.sha
	$(PYTHON) flow/views.py --out $(VIEWS) $(foreach f,$(PDK_SRAM_LEFS),--lef $(f)) $(foreach f,$(PDK_SRAM_LIBS),--lib $(f))
	touch $@

$(SYNTH_DIR)/inputs.sha: $(VIEWS)/views.done FORCE
	@$(STAMP) $@ $(foreach f,flow/synth.tcl $(RTL_FILES) $(LIB_SLOW) $(SRAM_LIBS),--file $(f)) \
	  --set LANES=$(LANES) --set ABC_DELAY_PS=$(ABC_DELAY_PS) --set "TOOLS=$(TOOLS)"

$(SYNTH_DIR)/wme.v: $(SYNTH_DIR)/inputs.sha $(VIEWS)/views.done
	mkdir -p $(SYNTH_DIR)
	yosys -c flow/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log | $(PROGRESS)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/wme.v FORCE
	@$(STAMP) $@ $(foreach f,flow/floorplan.tcl flow/settings.tcl $(SYNTH_DIR)/wme.v $(SRAM_LEFS),--file $(f)) --set "TOOLS=$(TOOLS)"

$(FLOORPLAN_DIR)/wme.odb: $(FLOORPLAN_DIR)/inputs.sha
	mkdir -p $(FLOORPLAN_DIR)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log | $(PROGRESS)

$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/wme.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/scan.tcl flow/settings.tcl $(FLOORPLAN_DIR)/wme.odb,--file $(f)) --set "TOOLS=$(TOOLS)"

$(SCAN_DIR)/wme.odb: $(SCAN_DIR)/inputs.sha
	mkdir -p $(SCAN_DIR)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(SCAN_DIR)/scan.log | $(PROGRESS)

$(PLACE_DIR)/inputs.sha: $(SCAN_DIR)/wme.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/place.tcl flow/settings.tcl $(SCAN_DIR)/wme.odb $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "TOOLS=$(TOOLS)"

$(PLACE_DIR)/wme.odb: $(PLACE_DIR)/inputs.sha
	mkdir -p $(PLACE_DIR)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log | $(PROGRESS)
	sed -n '/GRT-0096/,/GRT-0014/p' $(PLACE_DIR)/place.log > $(PLACE_DIR)/congestion_summary.rpt
	$(PYTHON_EXE) flow/layout_image.py --def $(PLACE_DIR)/picture.def --out $(PLACE_DIR)/wme.png \
	  $(foreach f,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(f))
	rm -f $(PLACE_DIR)/picture.def

$(PLACE_DIR)/overflow.rpt: $(PLACE_DIR)/wme.odb FORCE
	$(PYTHON) scripts/grt_overflow.py --log $(PLACE_DIR)/place.log --bound $(PLACE_GR_OVERFLOW) | tee $@

$(STITCH_DIR)/inputs.sha: $(PLACE_DIR)/wme.odb $(PLACE_DIR)/overflow.rpt FORCE
	@$(STAMP) $@ $(foreach f,flow/stitch.tcl flow/settings.tcl $(PLACE_DIR)/wme.odb,--file $(f)) --set "TOOLS=$(TOOLS)"

$(STITCH_DIR)/wme.odb: $(STITCH_DIR)/inputs.sha
	mkdir -p $(STITCH_DIR)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(STITCH_DIR)/stitch.log | $(PROGRESS)

$(CTS_DIR)/inputs.sha: $(STITCH_DIR)/wme.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/cts.tcl flow/clock_slew.tcl flow/settings.tcl $(STITCH_DIR)/wme.odb $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "TOOLS=$(TOOLS)"

$(CTS_DIR)/wme.odb: $(CTS_DIR)/inputs.sha
	mkdir -p $(CTS_DIR)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log | $(PROGRESS)

# PDK layer map and technology for streaming
KLAYOUT_TECH := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyt
KLAYOUT_MAP  := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_GDS     := $(HD_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/wme.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/route.tcl flow/stream.py flow/settings.tcl $(CTS_DIR)/wme.odb $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "TOOLS=$(TOOLS)"

$(FINAL_DIR)/wme.odb: $(ROUTE_DIR)/inputs.sha
	mkdir -p $(ROUTE_DIR) $(FINAL_DIR)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log | $(PROGRESS)

$(FINAL_DIR)/wme.gds: $(FINAL_DIR)/wme.odb
	$(PYTHON_EXE) flow/stream.py --def $(FINAL_DIR)/wme.def --out $@ --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(f)) $(foreach f,$(CELL_GDS) $(SRAM_GDS),--gds $(f)) \
	  2>&1 | tee $(FINAL_DIR)/stream.log | $(PROGRESS)
	$(PYTHON_EXE) flow/routed_image.py --gds $@ --out $(FINAL_DIR)/wme.png

# Timing and clock-slew ECO on the routed database, with extracted
# parasitics, into a database and GDS of its own. eco_extract.tcl writes the
# parasitics of the routed wires. eco.tcl repairs on them, legalises the new
# and resized cells, routes their nets globally and saves edit.odb.
# eco_route.tcl routes that in detail, and ends with status 3 when the router
# stopped on nets that it then lists for the next attempt. Any other failure,
# or a fifth such stop, ends the stage.
ECO_ATTEMPTS ?= 5

# Slack that the ECO aims at (ns). On the rebuilt fifth build, 0.1 and 0.06
# cost 5 buffers and 3 resized cells and took the release from +0.024 to
# +0.103 ns of setup at ss and from +0.032 to +0.062 ns of hold at ff.
ECO_SETUP_MARGIN ?= 0.1
ECO_HOLD_MARGIN  ?= 0.06
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN

$(ECO_DIR)/inputs.sha: $(FINAL_DIR)/wme.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/settings.tcl $(FINAL_DIR)/wme.odb $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "TOOLS=$(TOOLS)" \
	  $(if $(ECO_SETUP_MARGIN),--set ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)) $(if $(ECO_HOLD_MARGIN),--set ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(ECO_DIR)/wme.odb: $(ECO_DIR)/inputs.sha
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/stale_nets.txt $(ECO_DIR)/eco_route*.log
	$(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_DIR)/eco_extract.log | $(PROGRESS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log | $(PROGRESS)
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  log=$(ECO_DIR)/eco_route$$attempt.log; \
	  ECO_ROUTE_LOG=$$log $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $$log | $(PROGRESS); status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "eco: the router still stopped after $(ECO_ATTEMPTS) attempts"; exit 1

$(ECO_DIR)/wme.gds: $(ECO_DIR)/wme.odb
	$(PYTHON_EXE) flow/stream.py --def $(ECO_DIR)/wme.def --out $@ --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(f)) $(foreach f,$(CELL_GDS) $(SRAM_GDS),--gds $(f)) \
	  2>&1 | tee $(ECO_DIR)/stream.log | $(PROGRESS)
	$(PYTHON_EXE) flow/routed_image.py --gds $@ --out $(ECO_DIR)/wme.png

# A second ECO round, the same scripts on the first round's database. The
# first round's repair is judged on estimates for the nets it changes, and
# their routes can come out longer: on the packed packet-delay RTL it
# buffered a 600 um net of lane 0's FIFO write tree in the strip between the
# context RAM and the north edge, the router took the driver's side round
# the RAM (0.457 pF), and setup at ss went from -0.479 to -0.691 ns. The
# second round, on that round's own extraction, took it to +0.119 ns.
$(ECO2_DIR)/inputs.sha: $(ECO_DIR)/wme.odb FORCE
	@mkdir -p $(ECO2_DIR)
	@$(STAMP) $@ $(foreach f,flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/settings.tcl $(ECO_DIR)/wme.odb $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "TOOLS=$(TOOLS)" \
	  $(if $(ECO_SETUP_MARGIN),--set ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)) $(if $(ECO_HOLD_MARGIN),--set ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(ECO2_DIR)/wme.odb: $(ECO2_DIR)/inputs.sha
	mkdir -p $(ECO2_DIR)
	rm -f $(ECO2_DIR)/stale_nets.txt $(ECO2_DIR)/eco_route*.log
	FINAL_DIR=$(ECO_DIR) ECO_DIR=$(ECO2_DIR) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO2_DIR)/eco_extract.log | $(PROGRESS)
	FINAL_DIR=$(ECO_DIR) ECO_DIR=$(ECO2_DIR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO2_DIR)/eco.log | $(PROGRESS)
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  log=$(ECO2_DIR)/eco_route$$attempt.log; \
	  FINAL_DIR=$(ECO_DIR) ECO_DIR=$(ECO2_DIR) ECO_ROUTE_LOG=$$log $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $$log | $(PROGRESS); status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "eco: the second round's router still stopped after $(ECO_ATTEMPTS) attempts"; exit 1

$(ECO2_DIR)/wme.gds: $(ECO2_DIR)/wme.odb
	$(PYTHON_EXE) flow/stream.py --def $(ECO2_DIR)/wme.def --out $@ --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(f)) $(foreach f,$(CELL_GDS) $(SRAM_GDS),--gds $(f)) \
	  2>&1 | tee $(ECO2_DIR)/stream.log | $(PROGRESS)
	$(PYTHON_EXE) flow/routed_image.py --gds $@ --out $(ECO2_DIR)/wme.png

# Clock ECO: eco_clock.tcl moves each register on a port path that stands
# within ECO_CLOCK_MARGIN (ns) of sign-off's clock window or outside it to a
# leaf of its own gated tree that arrives inside, and eco_route.tcl routes
# the leaf nets again. A register that it cannot move (one on a clock-delay
# net of the tree stage, or with no leaf that fits) is named in its log and
# left for sign-off to judge.
ECO_CLOCK_DIR    := $(BUILD)/eco_clock
ECO_CLOCK_MARGIN ?= 0.1
export ECO_CLOCK_MARGIN
$(ECO_CLOCK_DIR)/inputs.sha: $(ECO2_DIR)/wme.odb FORCE
	@mkdir -p $(ECO_CLOCK_DIR)
	@$(STAMP) $@ $(foreach f,flow/eco_clock.tcl flow/eco_route.tcl flow/settings.tcl $(ECO2_DIR)/wme.odb $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  $(foreach c,$(CORNERS),--file $(ECO2_DIR)/wme_$(c).spef) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "TOOLS=$(TOOLS)" --set ECO_CLOCK_MARGIN=$(ECO_CLOCK_MARGIN)

$(ECO_CLOCK_DIR)/wme.odb: $(ECO_CLOCK_DIR)/inputs.sha
	mkdir -p $(ECO_CLOCK_DIR)
	rm -f $(ECO_CLOCK_DIR)/stale_nets.txt $(ECO_CLOCK_DIR)/eco_route*.log
	FINAL_DIR=$(ECO2_DIR) ECO_DIR=$(ECO_CLOCK_DIR) $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(ECO_CLOCK_DIR)/eco_clock.log \
	  | { grep --line-buffered -E '^eco_clock:|ERROR|Error' || true; }
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  log=$(ECO_CLOCK_DIR)/eco_route$$attempt.log; \
	  FINAL_DIR=$(ECO2_DIR) ECO_DIR=$(ECO_CLOCK_DIR) ECO_ROUTE_LOG=$$log $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $$log | $(PROGRESS); status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "eco: the clock ECO's router still stopped after $(ECO_ATTEMPTS) attempts"; exit 1

$(ECO_CLOCK_DIR)/wme.gds: $(ECO_CLOCK_DIR)/wme.odb
	$(PYTHON_EXE) flow/stream.py --def $(ECO_CLOCK_DIR)/wme.def --out $@ --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(f)) $(foreach f,$(CELL_GDS) $(SRAM_GDS),--gds $(f)) \
	  2>&1 | tee $(ECO_CLOCK_DIR)/stream.log | $(PROGRESS)
	$(PYTHON_EXE) flow/routed_image.py --gds $@ --out $(ECO_CLOCK_DIR)/wme.png

# The released database, GDS and netlist, which sign-off, the hand-off views
# and the project's own checks read: the clock ECO's, after two rounds that
# repair what the extracted databases still miss, or an earlier stage's with
# RELEASE_FROM=$(ECO2_DIR), $(ECO_DIR) or $(FINAL_DIR).
RELEASE_DIR  := $(BUILD)/release
RELEASE_FROM ?= $(ECO_CLOCK_DIR)
export RELEASE_DIR

release: $(RELEASE_DIR)/wme.gds

$(RELEASE_DIR)/inputs.sha: $(RELEASE_FROM)/wme.gds FORCE
	@$(STAMP) $@ $(foreach f,$(RELEASE_FROM)/wme.odb $(RELEASE_FROM)/wme.gds $(RELEASE_FROM)/wme.v,--file $(f)) \
	  --set RELEASE_FROM=$(RELEASE_FROM)

$(RELEASE_DIR)/wme.gds: $(RELEASE_DIR)/inputs.sha
	mkdir -p $(RELEASE_DIR)
	cp $(foreach f,wme.odb wme.def wme.v wme.png,$(RELEASE_FROM)/$(f)) $(RELEASE_DIR)/
	cp $(RELEASE_FROM)/wme.gds $@
	echo "$(RELEASE_FROM)" > $(RELEASE_DIR)/source.txt

# Hand-off views: GDS, abstract LEF, netlist, SDC for each mode, and Liberty
# and SPEF for each corner, each corner and mode in an OpenROAD session of its
# own. check_handoff.py then reads every view back.
HANDOFF_DIR := $(BUILD)/handoff
CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export HANDOFF_DIR

handoff: $(HANDOFF_DIR)/handoff.done

$(HANDOFF_DIR)/inputs.sha: $(RELEASE_DIR)/wme.gds FORCE
	@$(STAMP) $@ $(foreach f,flow/handoff.tcl scripts/check_handoff.py $(RELEASE_DIR)/wme.odb $(RELEASE_DIR)/wme.gds $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "CORNERS=$(CORNERS)" --set "TOOLS=$(TOOLS)"

# $(call write_handoff,RELEASE,VIEWS): every view of the database in RELEASE,
# one OpenROAD session a corner, written to VIEWS and read back.
define write_handoff
	mkdir -p $(2)
	rm -f $(2)/handoff.done $(2)/wme*
	for corner in $(CORNERS); do \
	  RELEASE_DIR=$(1) HANDOFF_DIR=$(2) MODE=func CORNER=$$corner $(OPENROAD) flow/handoff.tcl 2>&1 \
	    | tee $(2)/handoff_$$corner.log | $(PROGRESS) || exit 1; \
	done
	RELEASE_DIR=$(1) HANDOFF_DIR=$(2) MODE=shift CORNER=tt_025C_1v80 $(OPENROAD) flow/handoff.tcl 2>&1 \
	  | tee $(2)/handoff_shift.log | $(PROGRESS)
	cp $(1)/wme.gds $(2)/wme.gds
	$(PYTHON) scripts/check_handoff.py --views $(2) --release $(1) --lanes $(LANES) --corners "$(CORNERS)"
	touch $(2)/handoff.done
endef

$(HANDOFF_DIR)/handoff.done: $(HANDOFF_DIR)/inputs.sha
	$(call write_handoff,$(RELEASE_DIR),$(HANDOFF_DIR))

# the project's own checks
CHECKS := check-floorplan check-scan check-reset-x check-idle-power check-clock
checks: $(CHECKS)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --stitch $(STITCH_DIR)/wme.odb

check-scan:
	$(PYTHON) scripts/check_scan.py --netlist $(RELEASE_DIR)/wme.v --out $(BUILD)/check_scan --stitch-log $(STITCH_DIR)/stitch.log

check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --out $(BUILD)/reset_x

check-idle-power:
	$(PYTHON) scripts/check_idle_power.py --odb $(RELEASE_DIR)/wme.odb --work $(BUILD)/power

check-clock:
	CLOCK_DB=$(RELEASE_DIR)/wme.odb openroad -no_init -exit -threads 1 scripts/check_clock.tcl

# Rebuild both revisions to their released databases, the fallback ECO
# included, then run sign-off on each, write the hand-off views and run every
# check of the project's own, and fail at the end if any of them failed. The
# two sign-off runs (SIGNOFF_JOBS cores each) go side by side with the views
# and checks, which need neither, each with its log in the build folder.
SIGNOFF_JOBS ?= 6
signoff:
	$(MAKE) release
	status=0; \
	$(MAKE) fallback || status=1; \
	signoff run signoff/wme.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_wme.log 2>&1 & base=$$!; \
	signoff run signoff/wme_fallback.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_wme_fallback.log 2>&1 & fallback=$$!; \
	$(MAKE) handoff fallback-handoff || status=1; \
	for check in $(CHECKS) $(FALLBACK_CHECKS); do $(MAKE) $$check || status=1; done; \
	wait $$base || status=1; \
	wait $$fallback || status=1; \
	for name in wme wme_fallback; do echo "$$name:"; grep -E '^(FAIL|SIGNOFF)' $(BUILD)/signoff_$$name.log; done; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(STITCH_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(ECO_DIR) $(ECO2_DIR) $(ECO_CLOCK_DIR) $(RELEASE_DIR) $(HANDOFF_DIR)

FORCE:

# fallback revision
include eco/fallback.mk
