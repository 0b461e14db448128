# DROP STATUS METAL ECO
# The frozen rtl/, tb/ and doc/ are copied into $(METAL)/src, and the exclude filter patch
# and then the drop status patch are applied to the copy, each without fuzz. The
# designs/*-metal.json files name the copy by its path under build/.
METAL         := $(BUILD)/eco-metal
METAL_SRC     := $(METAL)/src
METAL_PATCHES := eco/exclude_filter.patch eco/drop_status.patch

.PHONY: metal-sources ci-metal-slice metal-bench-slice metal-bench-top metal-bench-old
metal-sources: $(METAL)/sources.done

$(METAL)/inputs.sha256: FORCE
	$(call stamp,$(ECO_FROZEN) $(METAL_PATCHES) eco/eco.mk eco/metal.mk,$(METAL_SRC))

$(METAL)/sources.done: $(METAL)/inputs.sha256
	rm -f $@
	$(call patch_sources,$(METAL_PATCHES),$(METAL_SRC),$(METAL)/patch.log)
	touch $@

# CI runs the bench alone on the slice's patched sources.
ci-metal-slice: $(METAL)/sources.done
	signoff run -j $(NUM_CORES) signoff/tcu_slice-metal.toml --only lock,design,bench --out $(METAL)/ci/tcu_slice_bench

metal-bench-slice: $(METAL)/sources.done
	$(call source_checks,tcu_slice-metal,$(METAL)/ci/tcu_slice)

metal-bench-top: $(METAL)/sources.done
	$(call source_checks,tcu_top-metal,$(METAL)/ci/tcu_top)

.PHONY: metal-bench-slice-1200 metal-bench-top-1200
metal-bench-slice-1200 metal-bench-top-1200: metal-bench-%-1200: $(METAL)/sources.done
	$(call source_checks,tcu_$*-metal-1200,$(METAL)/ci/tcu_$*-1200)

# The four-state check on the twice-patched RTL.
.PHONY: xcheck-metal
xcheck-metal: $(METAL)/sources.done
	$(MAKE) --no-print-directory xcheck XCHECK=$(BUILD)/xcheck-metal XCHECK_RTL="$(call design_files,tcu_top-metal)"

# BENCH ON THE EXCLUDE FILTER ECO'S RTL
# The patched bench, model and specification with the RTL of the exclude filter ECO alone,
# in a tree of their own, judged by a copy of the slice configuration that names it. The
# bench must fail there, in the runs and with the messages that the expect file lists.
METAL_OLD     := $(METAL)/old
METAL_OLD_SRC := $(METAL_OLD)/src

metal-bench-old: $(ECO)/sources.done $(METAL)/sources.done
	rm -rf $(METAL_OLD)
	mkdir -p $(METAL_OLD_SRC)
	cp -r $(ECO_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/doc $(METAL_OLD_SRC)/
	sed 's#build/eco-metal/src/#build/eco-metal/old/src/#g' designs/tcu_slice-metal.json > $(METAL_OLD)/tcu_slice-metal.json
	sed 's#designs/tcu_slice-metal.json#$(METAL_OLD)/tcu_slice-metal.json#' signoff/tcu_slice-metal.toml > $(METAL_OLD)/tcu_slice-metal.toml
	@status=0; signoff run -j $(NUM_CORES) $(METAL_OLD)/tcu_slice-metal.toml --only design,bench --out $(METAL_OLD)/signoff \
	  > $(METAL_OLD)/signoff.log 2>&1 || status=$$?; \
	  cat $(METAL_OLD)/signoff.log $(METAL_OLD)/signoff/bench/run.test=*drop_status*.log > $(METAL_OLD)/bench.log; \
	  $(call expect_fail,the bench on the exclude filter ECO's RTL,$(METAL_OLD)/bench.log,tests/cases/metal_bench_old.expect)

# The metal ECO's design and sign-off files follow the frozen ones. The slice's goal on
# rerouted nets counts the edit's list of changed nets. The 1.2 GHz grade's files follow
# both pairs' 943 ps ones.
.PHONY: metal-configs grade-configs
metal-configs:
	$(PYTHON) eco/metal_configs.py $(BUILD)
	$(PYTHON) flow/grade_configs.py

grade-configs:
	$(PYTHON) flow/grade_configs.py
