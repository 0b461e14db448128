# EXCLUDE FILTER ECO
# The frozen rtl/, tb/ and doc/ are copied into $(ECO)/src and the patch is applied to
# the copy, so the frozen sources stay as signed off. The designs/*-eco.json files name
# the copy by its path under build/.
ECO        := $(BUILD)/eco
ECO_SRC    := $(ECO)/src
ECO_PATCH  := eco/exclude_filter.patch
ECO_FROZEN  = $(sort $(shell find rtl tb doc -type f))

.PHONY: eco-sources eco-bench-slice eco-bench-top
eco-sources: $(ECO)/sources.done

$(ECO)/inputs.sha256: FORCE
	$(call stamp,$(ECO_FROZEN) $(ECO_PATCH) eco/eco.mk,$(ECO_SRC))

# A hunk may move to other lines, but it must apply without fuzz.
$(ECO)/sources.done: $(ECO)/inputs.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb doc $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) \
	  > $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; echo "$(ECO_PATCH) does not apply to the frozen sources"; exit 1; }
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then cat $(ECO)/patch.log; echo "$(ECO_PATCH) left rejects"; exit 1; fi
	@cat $(ECO)/patch.log
	touch $@

eco-bench-slice: $(ECO)/sources.done
	signoff run -j $(NUM_CORES) signoff/tcu_slice-eco.toml --only lock,design,bench,coverage,mutants --out $(ECO)/ci/tcu_slice

eco-bench-top: $(ECO)/sources.done
	signoff run -j $(NUM_CORES) signoff/tcu_top-eco.toml --only lock,design,bench,coverage,mutants --out $(ECO)/ci/tcu_top

# The ECO's design and sign-off files follow the frozen ones, and the slice's [frozen]
# exceptions and touched-cell goal follow its frozen final database.
.PHONY: eco-configs
eco-configs: $(SLICE)/final/final.odb
	$(PYTHON) eco/eco_configs.py $(BUILD) $(ECO_TOUCH_SHARE)
