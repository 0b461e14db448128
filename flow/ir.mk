# IR DROP OF THE PLACED SLICE
# The slice's static drop at the capture window's power, at CORE_CLK_PERIOD and the SS
# supply, on the placed slice before routing. It reads the database after the clock tree
# by default, because before it each clock gate drives its whole net and the leaf
# buffers, where the capture window's drop is worst, are not yet placed.
# IR_WORKLOAD names the folder of a workload window (activity.tsv, window.txt), by
# default the one that power-windows measured on this build. Its densities are scaled
# from the window's period to CORE_CLK_PERIOD. IR_NAMES=all takes every net name, which
# holds only on the netlist that the window was measured on.
IR_STAGE     ?= cts
IR_ODB       ?= $(SLICE)/$(IR_STAGE)/$(IR_STAGE).odb
IR_WORKLOAD  ?= $(BUILD)/power/$(notdir $(abspath $(BUILD)))/workload
IR_NAMES     ?= named
IR_OUT       ?= $(SLICE)/ir/$(IR_STAGE)
IR_SUPPLY    := 0.63
IR_SDC       := constraints/tcu_slice_func.sdc

# Each macro's fixed power in mW, as the slice's sign-off configuration states it.
IR_MACRO_POWER := $(shell $(PYTHON) -c "import tomllib; power = tomllib.load(open('signoff/tcu_slice.limits.toml', 'rb'))['power']['macro_mw']; print(' '.join(f'{name} {mw}' for name, mw in power.items()))")

# $(call ir_place,ODB,WORKLOAD,NAMES,OUT_DIR)
define ir_place
	@rm -rf $(4); mkdir -p $(4)
	IN_ODB=$(1) SDC=$(IR_SDC) WINDOW=$(2)/window.txt ACTIVITY=$(2)/activity.tsv ACTIVITY_NAMES=$(3) \
	  MACRO_POWER='$(IR_MACRO_POWER)' SUPPLY_VOLTS=$(IR_SUPPLY) OUT_DIR=$(4) \
	  $(call pnr_script,flow/scripts/ir_place.tcl) > $(4)/ir.log 2>&1 || { tail -20 $(4)/ir.log; exit 1; }
	@cat $(4)/ir.rpt
endef

.PHONY: tcu_slice-ir-place check-ir-place-bad
tcu_slice-ir-place: $(IR_ODB)
	@test -n '$(IR_MACRO_POWER)' || { echo "no macro power in signoff/tcu_slice.limits.toml"; exit 1; }
	$(call ir_place,$(IR_ODB),$(IR_WORKLOAD),$(IR_NAMES),$(IR_OUT))

# The drop report must stop on an activity line that it cannot read and on a window
# without its period. check-bad runs it on the slice's clock tree stage, which it builds
# for check-lead-bad.
IR_BAD := $(SLICE)/ir_bad

check-ir-place-bad: $(IR_ODB)
	@rm -rf $(IR_BAD); mkdir -p $(IR_BAD)/activity $(IR_BAD)/window
	@printf 'net\tdensity_per_ns\tduty\ncore_clk\t2.12\t0.5\n_00001_\tfast\t0.5\n' > $(IR_BAD)/activity/activity.tsv
	@echo '2745100 2971420 943' > $(IR_BAD)/activity/window.txt
	@printf 'net\tdensity_per_ns\tduty\ncore_clk\t2.12\t0.5\n' > $(IR_BAD)/window/activity.tsv
	@echo '2745100 2971420' > $(IR_BAD)/window/window.txt
	@for case in activity:FLW-0763 window:FLW-0761; do \
	  name=$${case%%:*}; status=0; \
	  IN_ODB=$(IR_ODB) SDC=$(IR_SDC) WINDOW=$(IR_BAD)/$$name/window.txt ACTIVITY=$(IR_BAD)/$$name/activity.tsv \
	    ACTIVITY_NAMES=named MACRO_POWER='$(IR_MACRO_POWER)' SUPPLY_VOLTS=$(IR_SUPPLY) OUT_DIR=$(IR_BAD)/$$name \
	    $(call pnr_script,flow/scripts/ir_place.tcl) > $(IR_BAD)/$$name/ir.log 2>&1 || status=$$?; \
	  grep -E '^\[ERROR' $(IR_BAD)/$$name/ir.log; \
	  if [ $$status -eq 0 ]; then echo "the drop report passed a bad $$name"; exit 1; fi; \
	  grep -q "$${case#*:}" $(IR_BAD)/$$name/ir.log || { echo "the drop report did not report $${case#*:}"; exit 1; }; \
	done; echo "the drop report rejects the bad inputs as expected"
