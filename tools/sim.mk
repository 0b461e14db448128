# FOUR-STATE CHECK
# No control output of tcu_top may be unknown once reset has acted.
POPPY       ?= poppy
XCHECK      := $(BUILD)/xcheck
XCHECK_RTL  ?= $(call design_files,tcu_top)
XCHECK_BENCH = rtl/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/tcu_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK)
	$(POPPY) sim $(XCHECK_RTL) $(XCHECK_BENCH) --top tcu_xcheck_tb --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) \
	  > $(XCHECK)/xcheck.log 2>&1 || { tail -20 $(XCHECK)/xcheck.log; exit 1; }
	@grep "XCHECK PASS" $(XCHECK)/xcheck.log || { tail -20 $(XCHECK)/xcheck.log; exit 1; }
