# POWER MEASUREMENTS
# Power by group from sign-off's per-instance reports. It reads the build named by
# POWER_BUILD, so that another release's build can be measured in place
# (make power-groups POWER_BUILD=/var/cache/rel-build).
POWER_BUILD ?= $(BUILD)
POWER       ?= $(BUILD)/power/$(notdir $(abspath $(POWER_BUILD)))

.PHONY: power-groups power-groups-bad

# GROUPS
POWER_SLICE_REPORT = $(POWER_BUILD)/signoff/$(CHECK_SLICE_NAME)
POWER_TOP_REPORT   = $(POWER_BUILD)/signoff/$(CHECK_TOP_NAME)

power-groups:
	@mkdir -p $(POWER)
	$(PYTHON) checks/power_groups.py --level tcu_slice --instances $(POWER_SLICE_REPORT)/power/instances.tsv \
	  --report $(POWER_SLICE_REPORT)/report.json --out $(POWER)/groups_tcu_slice.tsv | tee $(POWER)/groups_tcu_slice.txt
	$(PYTHON) checks/power_groups.py --level tcu_top --instances $(POWER_TOP_REPORT)/power/instances.tsv \
	  --report $(POWER_TOP_REPORT)/report.json --block tcu_slice=$(POWER_SLICE_REPORT)/report.json \
	  --out $(POWER)/groups_tcu_top.tsv | tee $(POWER)/groups_tcu_top.txt

# A table with one line cut short, as an interrupted report would leave it.
power-groups-bad:
	@mkdir -p $(CHECKS)/bad
	@status=0; $(PYTHON) checks/power_groups.py --level tcu_slice --instances tests/cases/power_groups_bad.tsv \
	  > $(CHECKS)/bad/power_groups.log 2>&1 || status=$$?; \
	  $(call expect_fail,the power group table,$(CHECKS)/bad/power_groups.log,tests/cases/power_groups_bad.expect)
