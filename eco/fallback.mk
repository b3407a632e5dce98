# Fallback revision sources

PYTHON         ?= python3
FALLBACK_DIR   ?= build/fallback
FALLBACK_SRC   ?= $(FALLBACK_DIR)/src
FALLBACK_PATCH := eco/fallback.patch
FALLBACK_BASE  := $(wildcard rtl/*.sv tb/*.sv model/*.py)
PATCH_FLAGS    := -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=-

.PHONY: fallback-src fallback-cases

fallback-src: $(FALLBACK_DIR)/design.json

# Copy the base sources and patch the copy. The patch must apply without fuzz,
# and is tried first, so that a failed hunk leaves no half-patched copy behind.
$(FALLBACK_DIR)/design.json: $(FALLBACK_PATCH) $(FALLBACK_BASE) design.json eco/fallback_design.py \
                             $(wildcard tests/cases/fallback/*.cfg.hex)
	@echo "fallback: copying rtl, tb and model to $(FALLBACK_SRC)"
	rm -rf $(FALLBACK_SRC) $@
	mkdir -p $(FALLBACK_SRC)
	cp -r rtl tb model $(FALLBACK_SRC)/
	rm -rf $(FALLBACK_SRC)/model/__pycache__
	@echo "fallback: applying $(FALLBACK_PATCH)"
	@patch $(PATCH_FLAGS) --dry-run -d $(FALLBACK_SRC) < $(FALLBACK_PATCH) > $(FALLBACK_DIR)/patch.log || \
	  { cat $(FALLBACK_DIR)/patch.log; \
	    echo "fallback: FAIL $(FALLBACK_PATCH) does not apply to rtl, tb and model of this tree"; rm -rf $(FALLBACK_SRC); exit 1; }
	patch $(PATCH_FLAGS) -d $(FALLBACK_SRC) < $(FALLBACK_PATCH)
	$(PYTHON) eco/fallback_design.py --source $(FALLBACK_SRC) --out $@

# Write the fallback cases from the patched model, and decode them back.
fallback-cases: $(FALLBACK_DIR)/design.json
	$(PYTHON) $(FALLBACK_SRC)/model/gen_cases.py --revision 1 --out tests/cases/fallback
	$(PYTHON) $(FALLBACK_SRC)/model/check_model.py --revision 1 --cases tests/cases/fallback

# Synthesis of the patched RTL with the base flow's script and settings
FALLBACK_SYNTH := $(FALLBACK_DIR)/synth
FALLBACK_RTL   := $(addprefix $(FALLBACK_SRC)/,$(RTL_FILES))

.PHONY: fallback-synth
fallback-synth: $(FALLBACK_SYNTH)/wme.v

$(FALLBACK_SYNTH)/inputs.sha: $(FALLBACK_DIR)/design.json FORCE
	@$(STAMP) $@ $(foreach f,flow/synth.tcl $(FALLBACK_RTL) $(LIB_SLOW) $(SRAM_LIBS),--file $(f)) \
	  --set LANES=$(LANES) --set ABC_DELAY_PS=$(ABC_DELAY_PS) --set "TOOLS=$(TOOLS)"

$(FALLBACK_SYNTH)/wme.v: $(FALLBACK_SYNTH)/inputs.sha
	mkdir -p $(FALLBACK_SYNTH)
	SYNTH_DIR=$(FALLBACK_SYNTH) RTL_FILES="$(FALLBACK_RTL)" yosys -c flow/synth.tcl 2>&1 \
	  | tee $(FALLBACK_SYNTH)/synth.log | $(PROGRESS)

# ECO on the base's routed database. fallback_eco.tcl runs eco/cones.py,
# which finds the registers whose fan-in changed and writes the edits, and
# then applies them, spreads and legalises the new cells with every other
# cell locked, sizes and buffers the edited nets, and saves placed.odb;
# fallback_global.tcl routes every net again globally, repairs the edited
# nets on its parasitics, and saves edit.odb. fallback_route.tcl routes in
# detail into $(FALLBACK_DIR)/routed, and ends with status 3 when the router
# stopped on nets that it lists for the next attempt; fallback_finish.tcl
# adds the diodes, reusing the base's and the swept ones where it can, and
# fill. The base's timing ECO scripts
# then repair the routed fallback on its extracted wires, with the same
# margins, into $(FALLBACK_DIR)/release.
FALLBACK_START      ?= $(RELEASE_DIR)/wme.odb
FALLBACK_BASE_SYNTH ?= $(SYNTH_DIR)/wme.v
FALLBACK_ECO        := $(FALLBACK_DIR)/eco
FALLBACK_ROUTED     := $(FALLBACK_DIR)/routed
FALLBACK_RELEASE    := $(FALLBACK_DIR)/release
FALLBACK_ATTEMPTS   ?= 5
# Global-route overflow (tiles) that the detailed router is left to clear.
# The full route of the fallback on the release with margins left 2.
FALLBACK_GR_OVERFLOW ?= 10
FALLBACK_PROGRESS   := { grep --line-buffered -E '^(fallback|cones|stream|eco count|eco|fill):|ERROR|Error' || true; }
FALLBACK_LEFS       := $(foreach f,$(CELL_LEF) $(SRAM_LEFS),--lef $(f))
# Margins of the timing repair on the fallback's global routes, which are
# rough (two full routes of run F2's repaired database, with met1 and met2
# at 0.1 and 0.2 and at 0.15 and 0.15, read -0.573 and +0.041 ns at ss):
# small, since every resized base cell counts.
FALLBACK_GLOBAL_SETUP_MARGIN ?= 0.1
FALLBACK_GLOBAL_HOLD_MARGIN  ?= 0.05
export PYTHON FALLBACK_START FALLBACK_BASE_SYNTH FALLBACK_SYNTH FALLBACK_GLOBAL_SETUP_MARGIN FALLBACK_GLOBAL_HOLD_MARGIN
export FALLBACK_ECO_DIR := $(FALLBACK_ECO)

.PHONY: fallback
fallback: $(FALLBACK_RELEASE)/frozen_except.toml

$(FALLBACK_ECO)/inputs.sha: $(FALLBACK_SYNTH)/wme.v FORCE
	@$(STAMP) $@ $(foreach f,flow/fallback_eco.tcl flow/fallback_global.tcl flow/settings.tcl eco/cones.py \
	  $(FALLBACK_START) $(FALLBACK_BASE_SYNTH) $(FALLBACK_SYNTH)/wme.v $(SDC_FILES),--file $(f)) --set "TOOLS=$(TOOLS)" \
	  --set FALLBACK_GLOBAL_SETUP_MARGIN=$(FALLBACK_GLOBAL_SETUP_MARGIN) --set FALLBACK_GLOBAL_HOLD_MARGIN=$(FALLBACK_GLOBAL_HOLD_MARGIN)

$(FALLBACK_ECO)/edit.odb: $(FALLBACK_ECO)/inputs.sha
	mkdir -p $(FALLBACK_ECO)
	rm -f $(FALLBACK_ECO)/stale_nets.txt $(FALLBACK_ECO)/route*.log
	$(OPENROAD) flow/fallback_eco.tcl 2>&1 | tee $(FALLBACK_ECO)/eco.log | $(FALLBACK_PROGRESS)
	$(OPENROAD) flow/fallback_global.tcl 2>&1 | tee $(FALLBACK_ECO)/global.log | $(FALLBACK_PROGRESS)
	@$(PYTHON) scripts/grt_overflow.py --log $(FALLBACK_ECO)/global.log --bound $(FALLBACK_GR_OVERFLOW)

# fallback_route.tcl routes in detail and saves detailed.odb, and
# fallback_finish.tcl puts in the diodes, checks and fills, each a stage with
# its own inputs, so that a failure after the detailed route restarts from
# detailed.odb. Both write to FALLBACK_RELEASE_DIR, here the routed folder.
$(FALLBACK_ROUTED)/detailed.sha: $(FALLBACK_ECO)/edit.odb FORCE
	@mkdir -p $(FALLBACK_ROUTED)
	@$(STAMP) $@ $(foreach f,flow/fallback_route.tcl flow/settings.tcl $(FALLBACK_ECO)/edit.odb,--file $(f)) --set "TOOLS=$(TOOLS)"

$(FALLBACK_ROUTED)/detailed.odb: $(FALLBACK_ROUTED)/detailed.sha
	for attempt in $$(seq 1 $(FALLBACK_ATTEMPTS)); do \
	  log=$(FALLBACK_ECO)/route$$attempt.log; \
	  FALLBACK_RELEASE_DIR=$(FALLBACK_ROUTED) FALLBACK_ROUTE_LOG=$$log $(OPENROAD) flow/fallback_route.tcl 2>&1 \
	    | tee $$log | $(FALLBACK_PROGRESS); status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "fallback: the router still stopped after $(FALLBACK_ATTEMPTS) attempts"; exit 1

$(FALLBACK_ROUTED)/finish.sha: $(FALLBACK_ROUTED)/detailed.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/fallback_finish.tcl flow/diode_names.tcl flow/settings.tcl $(FALLBACK_ROUTED)/detailed.odb $(SDC_FUNC),--file $(f)) --set "TOOLS=$(TOOLS)"

$(FALLBACK_ROUTED)/wme.odb: $(FALLBACK_ROUTED)/finish.sha
	FALLBACK_RELEASE_DIR=$(FALLBACK_ROUTED) $(OPENROAD) flow/fallback_finish.tcl 2>&1 \
	  | tee $(FALLBACK_ROUTED)/finish.log | $(FALLBACK_PROGRESS)

# Timing ECO of the routed fallback, by the base's ECO scripts. Its repair
# runs flow/eco.tcl through flow/fallback_eco_timing.tcl, which bounds the
# congestion rounds of the closing incremental global route and guides nets
# that it took across a RAM in their pins' box (flow/fallback_guides.tcl). Its route
# runs flow/eco_route.tcl through flow/fallback_eco_route.tcl, which holds
# the swept diodes' names while repair_antennas runs (flow/diode_names.tcl).
# The fallback is the last revision, so its repair aims at small margins:
# the base's 0.1 and 0.06 ns would resize every base cell on a path that the
# reroute took under them, and each counts against the 3% bound. Run C's
# timing ECO at the base's margins resized about 280 unchanged base cells.
FALLBACK_ECO_SETUP_MARGIN ?= 0.03
FALLBACK_ECO_HOLD_MARGIN  ?= 0.03
$(FALLBACK_RELEASE)/inputs.sha: $(FALLBACK_ROUTED)/wme.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/eco_extract.tcl flow/eco.tcl flow/fallback_eco_timing.tcl flow/fallback_guides.tcl flow/eco_route.tcl flow/fallback_eco_route.tcl flow/diode_names.tcl flow/settings.tcl $(FALLBACK_ROUTED)/wme.odb $(SDC_FILES) $(SRAM_LIBS),--file $(f)) \
	  --set SDC_FUNC=$(SDC_FUNC) --set "TOOLS=$(TOOLS)" \
	  --set ECO_SETUP_MARGIN=$(FALLBACK_ECO_SETUP_MARGIN) --set ECO_HOLD_MARGIN=$(FALLBACK_ECO_HOLD_MARGIN)

$(FALLBACK_RELEASE)/routed.odb: $(FALLBACK_RELEASE)/inputs.sha
	mkdir -p $(FALLBACK_RELEASE)
	rm -f $(FALLBACK_RELEASE)/stale_nets.txt $(FALLBACK_RELEASE)/eco_route*.log
	FINAL_DIR=$(FALLBACK_ROUTED) ECO_DIR=$(FALLBACK_RELEASE) $(OPENROAD) flow/eco_extract.tcl 2>&1 \
	  | tee $(FALLBACK_RELEASE)/eco_extract.log | $(FALLBACK_PROGRESS)
	FINAL_DIR=$(FALLBACK_ROUTED) ECO_DIR=$(FALLBACK_RELEASE) \
	  ECO_SETUP_MARGIN=$(FALLBACK_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FALLBACK_ECO_HOLD_MARGIN) $(OPENROAD) flow/fallback_eco_timing.tcl 2>&1 \
	  | tee $(FALLBACK_RELEASE)/eco.log | $(FALLBACK_PROGRESS)
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  log=$(FALLBACK_RELEASE)/eco_route$$attempt.log; \
	  FINAL_DIR=$(FALLBACK_ROUTED) ECO_DIR=$(FALLBACK_RELEASE) ECO_ROUTE_LOG=$$log $(OPENROAD) flow/fallback_eco_route.tcl 2>&1 \
	    | tee $$log | $(FALLBACK_PROGRESS); status=$$?; \
	  if [ $$status -eq 0 ]; then mv $(FALLBACK_RELEASE)/wme.odb $@; exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "fallback: the timing ECO's router still stopped after $(ECO_ATTEMPTS) attempts"; exit 1

# Fill again in a session of its own (flow/fallback_fill.tcl): the route's
# fill left rows open where the diode-name placeholders had stood.
$(FALLBACK_RELEASE)/fill.sha: $(FALLBACK_RELEASE)/routed.odb FORCE
	@$(STAMP) $@ $(foreach f,flow/fallback_fill.tcl flow/settings.tcl $(FALLBACK_RELEASE)/routed.odb,--file $(f)) --set "TOOLS=$(TOOLS)"

$(FALLBACK_RELEASE)/wme.odb: $(FALLBACK_RELEASE)/fill.sha
	ECO_DIR=$(FALLBACK_RELEASE) $(OPENROAD) flow/fallback_fill.tcl 2>&1 \
	  | tee $(FALLBACK_RELEASE)/fill.log | $(FALLBACK_PROGRESS)

$(FALLBACK_RELEASE)/wme.gds: $(FALLBACK_RELEASE)/wme.odb
	$(PYTHON_EXE) flow/stream.py --def $(FALLBACK_RELEASE)/wme.def --out $@ --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  $(foreach f,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(f)) $(foreach f,$(CELL_GDS) $(SRAM_GDS),--gds $(f)) \
	  2>&1 | tee $(FALLBACK_RELEASE)/stream.log | $(FALLBACK_PROGRESS)
	$(PYTHON_EXE) flow/routed_image.py --gds $@ --out $(FALLBACK_RELEASE)/wme.png

# Compare the released netlist with the patched one, count the changed
# instances against the base and write them as the [frozen] except list,
# which must equal the committed copy that signoff/wme_fallback.toml includes.
FALLBACK_EXCEPT := signoff/wme_fallback_except.toml

$(FALLBACK_RELEASE)/frozen_except.toml: $(FALLBACK_RELEASE)/wme.gds
	$(PYTHON) eco/cones.py --base $(FALLBACK_BASE_SYNTH) --patched $(FALLBACK_SYNTH)/wme.v --start none \
	  --liberty $(LIB_SLOW) $(FALLBACK_LEFS) --work $(FALLBACK_RELEASE)/check --check $(FALLBACK_RELEASE)/wme.v \
	  2>&1 | tee $(FALLBACK_RELEASE)/check.log
	$(PYTHON) scripts/eco_count.py --base $(FALLBACK_START) --eco $(FALLBACK_RELEASE)/wme.odb --except $@.new \
	  2>&1 | tee $(FALLBACK_RELEASE)/eco_count.log
	@cmp -s $@.new $(FALLBACK_EXCEPT) || { diff $(FALLBACK_EXCEPT) $@.new | head -20; \
	  echo "fallback: FAIL $(FALLBACK_EXCEPT) differs from the list that this ECO wrote, $@.new"; exit 1; }
	mv $@.new $@

# Hand-off views of the fallback revision, written and checked as the base's
FALLBACK_HANDOFF := $(FALLBACK_DIR)/handoff

.PHONY: fallback-handoff
fallback-handoff: $(FALLBACK_HANDOFF)/handoff.done

$(FALLBACK_HANDOFF)/handoff.done: $(FALLBACK_RELEASE)/frozen_except.toml flow/handoff.tcl scripts/check_handoff.py $(SDC_FILES)
	$(call write_handoff,$(FALLBACK_RELEASE),$(FALLBACK_HANDOFF))

# The project's own checks on the fallback revision. Its chains are the base's
# stitched chains, each longer by the new flops that eco/cones.py joined to it.
FALLBACK_CHECKS := fallback-check-scan fallback-check-reset-x fallback-check-idle-power fallback-check-clock
.PHONY: fallback-checks $(FALLBACK_CHECKS)
fallback-checks: $(FALLBACK_CHECKS)

fallback-check-scan:
	$(PYTHON) scripts/check_scan.py --netlist $(FALLBACK_RELEASE)/wme.v --out $(FALLBACK_DIR)/check_scan \
	  --stitch-log $(STITCH_DIR)/stitch.log --joined $(FALLBACK_ECO)/joined.txt

fallback-check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --source-root $(FALLBACK_SRC) --out $(FALLBACK_DIR)/reset_x

fallback-check-idle-power:
	$(PYTHON) scripts/check_idle_power.py --odb $(FALLBACK_RELEASE)/wme.odb --work $(FALLBACK_DIR)/power

fallback-check-clock:
	CLOCK_DB=$(FALLBACK_RELEASE)/wme.odb openroad -no_init -exit -threads 1 scripts/check_clock.tcl
