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
