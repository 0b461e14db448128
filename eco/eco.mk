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

# $(call patch_sources,PATCHES,SOURCES,LOG) copies the frozen sources to SOURCES and applies
# the patches in order. A hunk may move to other lines, but it must apply without fuzz.
define patch_sources
	rm -rf $(2) $(3)
	mkdir -p $(2)
	cp -r rtl tb doc $(2)/
	for file in $(1); do \
	  echo "$$file:" >> $(3); \
	  patch -d $(2) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$file >> $(3) 2>&1 \
	    || { cat $(3); echo "$$file does not apply to the frozen sources"; exit 1; }; \
	done
	@if find $(2) -name '*.rej' | grep -q .; then cat $(3); echo "$(1) left rejects"; exit 1; fi
	@cat $(3)
endef

$(ECO)/sources.done: $(ECO)/inputs.sha256
	rm -f $@
	$(call patch_sources,$(ECO_PATCH),$(ECO_SRC),$(ECO)/patch.log)
	touch $@

# $(call source_checks,NAME,OUT_DIR) runs the sign-off checks that need only the sources
source_checks = signoff run -j $(NUM_CORES) signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $(2)

eco-bench-slice: $(ECO)/sources.done
	$(call source_checks,tcu_slice-eco,$(ECO)/ci/tcu_slice)

eco-bench-top: $(ECO)/sources.done
	$(call source_checks,tcu_top-eco,$(ECO)/ci/tcu_top)

# The exclude filter ECO's pair is signed off at 943 ps only, so its bench runs at 833 ps from
# copies of its configurations with the core period of the 1.2 GHz grade.
# $(call grade_copy,NAME,DIR) writes DIR/NAME-1200.json and DIR/NAME-1200.toml
grade_copy = mkdir -p $(2); \
  sed 's/"period_ns": 0.943,/"period_ns": 0.$(FLOW_PERIOD),/; s/"target_ns": 0.943$$/"target_ns": 0.$(FLOW_PERIOD)/' \
    designs/$(1).json > $(2)/$(1)-1200.json; \
  sed 's\#^design = "designs/$(1).json"$$\#design = "$(2)/$(1)-1200.json"\#; s/^name = "$(1)"$$/name = "$(1)-1200"/; \
    s/CORE_CLK_PERIOD = "943"/CORE_CLK_PERIOD = "$(FLOW_PERIOD)"/' signoff/$(1).toml > $(2)/$(1)-1200.toml; \
  grep -q '"period_ns": 0.$(FLOW_PERIOD),' $(2)/$(1)-1200.json && grep -q '^design = "$(2)/' $(2)/$(1)-1200.toml \
    || { echo "designs/$(1).json or signoff/$(1).toml did not take the 833 ps period"; exit 1; }

.PHONY: eco-bench-slice-1200 eco-bench-top-1200
eco-bench-slice-1200 eco-bench-top-1200: eco-bench-%-1200: $(ECO)/sources.done
	@$(call grade_copy,tcu_$*-eco,$(ECO)/grade)
	signoff run -j $(NUM_CORES) $(ECO)/grade/tcu_$*-eco-1200.toml --only lock,design,bench,coverage,mutants \
	  --out $(ECO)/ci/tcu_$*-1200

# The ECO's design and sign-off files follow the frozen ones, and the slice's [frozen]
# exceptions and touched-cell goal follow its frozen final database.
.PHONY: eco-configs
eco-configs: $(SLICE)/final/final.odb
	$(PYTHON) eco/eco_configs.py $(BUILD) $(ECO_TOUCH_SHARE)
