# HAND-OFF VIEWS
# Each set of databases gets a folder with one folder a level. An ECO level is handed off
# once eco/layout.mk or eco/metal_layout.mk names its database folder (SLICE_ECO, TOP_ECO,
# SLICE_METAL, TOP_METAL). The list is read after every makefile, so the includes may
# come in any order. The metal slice's LEF is written from its database read back from the
# DEF, with the supply pins first, so the top's copy is compared with it pin by pin.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff-work
HANDOFF_LEVELS   = frozen/tcu_slice frozen/tcu_top $(if $(SLICE_ECO),eco/tcu_slice) $(if $(TOP_ECO),eco/tcu_top) \
  $(if $(SLICE_METAL),metal/tcu_slice) $(if $(TOP_METAL),metal/tcu_top)
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC     ?= $(TOP_SDC)

# FROZEN DATABASES
# A level's final folder, the slice views beside it (for the top, the slice views that it
# was built on), and the stage targets that make them.
frozen_slice_final   ?= $(SLICE)/final
frozen_slice_views   ?= $(SLICE)/abstract
frozen_slice_stages  ?= $(SLICE)/final/final.odb $(SLICE)/abstract/tcu_slice.lef
frozen_slice_budgets ?= signoff/tcu_slice.toml
frozen_top_final     ?= $(TOP)/final
frozen_top_views     ?= $(SLICE_VIEWS)
frozen_top_stages    ?= $(TOP)/final/final.gds $(SLICE_VIEWS)/tcu_slice.lef

# ECO DATABASES
eco_slice_final   ?= $(BUILD)/tcu_slice-eco/final
eco_slice_views   ?= $(BUILD)/tcu_slice-eco/abstract
eco_slice_stages  ?= $(eco_slice_final)/final.odb $(eco_slice_views)/tcu_slice.lef
eco_slice_budgets ?= signoff/tcu_slice-eco.toml
eco_top_final     ?= $(BUILD)/tcu_top-eco/final
eco_top_views     ?= $(eco_slice_views)
eco_top_stages    ?= $(eco_top_final)/final.odb

# METAL ECO DATABASES
metal_slice_final   ?= $(BUILD)/tcu_slice-metal/final
metal_slice_views   ?= $(BUILD)/tcu_slice-metal/abstract
metal_slice_stages  ?= $(metal_slice_final)/final.odb $(metal_slice_views)/tcu_slice.lef
metal_slice_budgets ?= signoff/tcu_slice-metal.toml
metal_top_final     ?= $(BUILD)/tcu_top-metal/final
metal_top_views     ?= $(BUILD)/tcu_top-metal/abstract
metal_top_stages    ?= $(metal_top_final)/final.odb

HANDOFF_CHECKS  = flow/metal/same_lef.py flow/handoff/pin_order.py flow/handoff/check_views.tcl $(HANDOFF_SDC_SCRIPTS)

# $(call check_level_views,CELL,OUT_DIR,LEF,WORK_DIR) reads the LEF and Liberty views back
check_level_views = CELL=$(1) LEF=$(3) PINS=$(2)/$(1)_pins.txt LIBS='$(HANDOFF_CORNERS:%=$(2)/$(1)_%.lib)' \
  $(call pnr_script,flow/handoff/check_views.tcl) > $(4)/check_views.log 2>&1 || { tail -5 $(4)/check_views.log; exit 1; }

# HAND-OFF SDC
# Each mode's SDC goes out with the reference pins of its port delays resolved by the
# router on the level's netlist, so that it reads without the sign-off procedures. The
# router and the open timer that sign-off runs must each take the same constraints and
# slack from the resolved SDC as from the original. The stand-alone timer must read the
# resolved SDC without a message and hold the same constraints. It is not given the
# original, because without a layout database the procedures count the macros' clock
# pins among the registers there and pick other reference pins.
OPENROAD ?= openroad
STA      ?= sta
openroad_script = $(OPENROAD) -no_init -exit -threads 1 $(1)
sta_script      = $(STA) -no_init -exit $(1)
HANDOFF_SDC_SCRIPTS := $(addprefix flow/handoff/,resolve_sdc.tcl level_timing.tcl read_back_sdc.tcl check_sdc.py) \
  flow/scripts/read_libraries.tcl $(SIGNOFF_HOME)/sdc.tcl

# SRAM VIEWS
# The kit's SRAM views do not mark the SRAMs as macros, so the constraints' procedure in
# the router counts their clock pins among the tree sinks, where OpenROAD leaves them out
# by the class of their abstract. On the ECO slices of the closing build of release 1.4
# the two then took reference registers 2.07 ps apart at SS. The sessions read copies of
# the views with is_macro_cell set.
HANDOFF_SRAMS      := $(HANDOFF_WORK)/srams
HANDOFF_SRAM_VIEWS := $(HANDOFF_SRAMS)/fakeram_256x128.lib $(HANDOFF_SRAMS)/fakeram_256x64.lib

$(HANDOFF_SRAMS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^cell($*) {$$/&\n  is_macro_cell : true;/' $< > $@.new
	@[ "$$(grep -c '^  is_macro_cell : true;$$' $@.new)" = 1 ] || { rm $@.new; echo "$<: no single cell($*) group to mark"; exit 1; }
	mv $@.new $@

# The bad cases of the SDC check read the same views.
check-handoff-sdc-bad: $(HANDOFF_SRAM_VIEWS)

# $(call sdc_env,CELL,NETLIST,SPEF,SLICE_VIEWS)
sdc_env = CORNERS='$(HANDOFF_CORNERS)' CELL=$(1) NETLIST=$(2) SPEF=$(3) SLICE_VIEWS=$(4) SRAM_VIEWS=$(HANDOFF_SRAMS)

# $(call read_back,TIMER,ENV,SDC,PREFIX,FIGURES) records the session's exit in its log for the checker
read_back = { status=0; $(2) SDC=$(3) OUT_WRITTEN=$(4).written.sdc OUT_FIGURES=$(5) \
  $(1) > $(4).log 2>&1 || status=$$?; echo "exit $$status" >> $(4).log; }

open_session   = $(call read_back,$(call openroad_script,flow/handoff/read_back_sdc.tcl),$(1),$(2),$(3)/open_$(4),$(3)/open_$(4).figures)
router_session = $(call read_back,$(call pnr_script,flow/handoff/read_back_sdc.tcl),$(1),$(2),$(3)/router_$(4),$(3)/router_$(4).figures)
sta_session    = $(call read_back,$(call sta_script,flow/handoff/read_back_sdc.tcl),$(1),$(2),$(3)/sta_$(4),)

# $(call read_back_resolved,ENV,SDC,WORK_DIR) runs the open timers side by side, with
# any session started before, and the router after them
read_back_resolved = $(call open_session,$(1),$(2),$(3),resolved) & $(call sta_session,$(1),$(2),$(3),resolved) & \
  wait; $(call router_session,$(1),$(2),$(3),resolved)

# $(call check_sdc,RESOLVED_SDC,ORIGINAL_DIR,RESOLVED_DIR)
# The router and OpenROAD must each read the same constraints from both SDCs apart from
# the reference pins, and the same slack within 1 ps. OpenROAD's delay calculation
# differs a little, and reading the original it can take a neighbouring register at the
# mean as the reference, so its slack may differ by the distance between the two as well,
# which must stay within 2 ps (1.24 ps at SS on the frozen slice of the second closing
# build of release 1.3).
check_sdc = $(PYTHON) flow/handoff/check_sdc.py --sdc $(1) \
  $(foreach timer,open router,--finished $(2)/$(timer)_original.log --clean $(3)/$(timer)_resolved.log) \
  --same-but-reference $(2)/router_original.written.sdc $(3)/router_resolved.written.sdc \
  --figures-within $(2)/router_original.figures $(3)/router_resolved.figures 1.0 \
  --same-but-reference $(2)/open_original.written.sdc $(3)/open_resolved.written.sdc \
  --figures-neighbour $(2)/open_original.figures $(3)/open_resolved.figures 1.0 2.0 \
  --clean $(3)/sta_resolved.log --same $(3)/open_resolved.written.sdc $(3)/sta_resolved.written.sdc

# $(call handoff_sdc,CELL,SDC,NETLIST,SPEF,SLICE_VIEWS,OUT_SDC,WORK_DIR)
handoff_sdc = rm -rf $(7); mkdir -p $(7); \
  $(call sdc_env,$(1),$(3),$(4),$(5)) SDC=$(2) OUT_SDC=$(7)/resolved.sdc $(call pnr_script,flow/handoff/resolve_sdc.tcl) \
    > $(7)/resolve.log 2>&1 || { tail -5 $(7)/resolve.log; exit 1; }; \
  $(call open_session,$(call sdc_env,$(1),$(3),$(4),$(5)),$(2),$(7),original) & \
  $(call read_back_resolved,$(call sdc_env,$(1),$(3),$(4),$(5)),$(7)/resolved.sdc,$(7)); \
  $(call router_session,$(call sdc_env,$(1),$(3),$(4),$(5)),$(2),$(7),original); \
  $(call check_sdc,$(7)/resolved.sdc,$(7),$(7)) > $(7)/check.log || { cat $(7)/check.log; exit 1; }; \
  tail -1 $(7)/check.log; cp $(7)/resolved.sdc $(6)

# One level's SDC of both modes on any netlist, such as the synthesized slice before the
# databases are routed (make handoff-sdc SDC_NETLIST=...).
SDC_CELL    ?= tcu_slice
SDC_NETLIST ?= $(SLICE)/synth/synth.v
SDC_SPEF    ?=
SDC_VIEWS   ?= $(SLICE_VIEWS)

.PHONY: handoff-sdc
handoff-sdc: $(SDC_NETLIST) $(HANDOFF_SRAM_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/sdc
	@for mode in func shift; do \
	  $(call handoff_sdc,$(SDC_CELL),constraints/$(SDC_CELL)_$$mode.sdc,$(SDC_NETLIST),$(SDC_SPEF),$(SDC_VIEWS),$(HANDOFF_WORK)/sdc/$(SDC_CELL)_$$mode.sdc,$(HANDOFF_WORK)/sdc/$(SDC_CELL)_$$mode); \
	done

# GRADES
# Each mode's SDC goes out at each grade at which its pair is signed off, as PERIOD:SUFFIX
# of the file name: the frozen and the metal ECO pairs at both grades, and the exclude
# filter ECO's pair, which has no 833 ps configuration, at 943 ps alone.
frozen_grades := 943: 833:_1200
eco_grades    := 943:
metal_grades  := 943: 833:_1200

# SLICE
# $(call handoff_slice,SET)
define handoff_slice
$(HANDOFF_WORK)/$(1)/tcu_slice/inputs.sha256: $($(1)_slice_stages) $(HANDOFF_SRAM_VIEWS) FORCE
	$$(call stamp,$(addprefix $($(1)_slice_final)/final.,gds v def spef) \
	  $(addprefix $($(1)_slice_views)/,tcu_slice.lef $(HANDOFF_CORNERS:%=tcu_slice_%.lib)) $(HANDOFF_SRAM_VIEWS) \
	  constraints/tcu_slice_func.sdc constraints/tcu_slice_shift.sdc $($(1)_slice_budgets) \
	  flow/handoff/budgets.py $(HANDOFF_CHECKS),$$(TOOL_VERSIONS) $($(1)_grades))

$(HANDOFF)/$(1)/tcu_slice/tcu_slice.lef: $(HANDOFF_WORK)/$(1)/tcu_slice/inputs.sha256
	rm -rf $$(@D)
	mkdir -p $$(@D)
	for view in gds v def spef; do cp $($(1)_slice_final)/final.$$$$view $$(@D)/tcu_slice.$$$$view; done
	for grade in $($(1)_grades); do for mode in func shift; do \
	  export CORE_CLK_PERIOD=$$$${grade%%:*}; name=$$$$mode$$$${grade#*:}; \
	  $$(call handoff_sdc,tcu_slice,constraints/tcu_slice_$$$$mode.sdc,$($(1)_slice_final)/final.v,$($(1)_slice_final)/final.spef,,$$(@D)/tcu_slice_$$$$name.sdc,$$(<D)/sdc_$$$$name); \
	done; done
	cp $(HANDOFF_CORNERS:%=$($(1)_slice_views)/tcu_slice_%.lib) $$(@D)/
	$$(PYTHON) flow/handoff/budgets.py --config $($(1)_slice_budgets) --out $$(@D)/tcu_slice_budgets.txt
	$$(PYTHON) flow/handoff/pin_order.py --def $($(1)_slice_final)/final.def --netlist $($(1)_slice_final)/final.v \
	  --out $$(@D)/tcu_slice_pins.txt
	$$(call check_level_views,tcu_slice,$$(@D),$($(1)_slice_views)/tcu_slice.lef,$$(<D))
	cp $($(1)_slice_views)/tcu_slice.lef $$@
endef

# TOP
# The top's LEF and one Liberty view a corner, each corner in a session of its own, from
# the flow constraints without their driving cells, with the slice views of that corner.
# The top must have been built on the same slice views that go out with the slice.
# $(call handoff_top,SET)
define handoff_top
$(HANDOFF_WORK)/$(1)/tcu_top/inputs.sha256: $($(1)_top_stages) $($(1)_slice_stages) FORCE
	$$(call stamp,$(addprefix $($(1)_top_final)/final.,odb gds v def spef) \
	  $(foreach views,$($(1)_top_views) $($(1)_slice_views),$(addprefix $(views)/,tcu_slice.lef $(HANDOFF_CORNERS:%=tcu_slice_%.lib))) \
	  $(HANDOFF_SDC) constraints/tcu_top_func.sdc constraints/tcu_top_shift.sdc \
	  flow/handoff/top_views.tcl $(HANDOFF_CHECKS),$$(TOOL_VERSIONS) $($(1)_grades))

$(HANDOFF)/$(1)/tcu_top/tcu_top.lef: $(HANDOFF_WORK)/$(1)/tcu_top/inputs.sha256
	for view in $(HANDOFF_CORNERS:%=tcu_slice_%.lib); do \
	  cmp -s $($(1)_top_views)/$$$$view $($(1)_slice_views)/$$$$view \
	    || { echo "the top was built on another $$$$view than $($(1)_slice_views) holds"; exit 1; }; \
	done
	$$(PYTHON) flow/metal/same_lef.py $($(1)_top_views)/tcu_slice.lef $($(1)_slice_views)/tcu_slice.lef \
	  || { echo "the top was built on another tcu_slice.lef than $($(1)_slice_views) holds"; exit 1; }
	rm -rf $$(@D)
	mkdir -p $$(@D)
	for view in gds v def spef; do cp $($(1)_top_final)/final.$$$$view $$(@D)/tcu_top.$$$$view; done
	for grade in $($(1)_grades); do for mode in func shift; do \
	  export CORE_CLK_PERIOD=$$$${grade%%:*}; name=$$$$mode$$$${grade#*:}; \
	  $$(call handoff_sdc,tcu_top,constraints/tcu_top_$$$$mode.sdc,$($(1)_top_final)/final.v,$($(1)_top_final)/final.spef,$($(1)_top_views),$$(@D)/tcu_top_$$$$name.sdc,$$(<D)/sdc_$$$$name); \
	done; done
	grep -v set_driving_cell $(HANDOFF_SDC) > $$(<D)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$$$corner IN_ODB=$($(1)_top_final)/final.odb SPEF=$($(1)_top_final)/final.spef SDC=$$(<D)/views.sdc \
	    SLICE_VIEWS=$($(1)_top_views) OUT_LIB=$$(@D)/tcu_top_$$$$corner.lib $$(call pnr_script,flow/handoff/top_views.tcl) \
	    > $$(<D)/views_$$$$corner.log 2>&1 || { tail -20 $$(<D)/views_$$$$corner.log; exit 1; }; \
	done
	IN_ODB=$($(1)_top_final)/final.odb OUT_LEF=$$(<D)/tcu_top.lef $$(call pnr_script,flow/handoff/top_views.tcl) \
	  > $$(<D)/views_lef.log 2>&1 || { tail -20 $$(<D)/views_lef.log; exit 1; }
	$$(PYTHON) flow/handoff/pin_order.py --def $($(1)_top_final)/final.def --netlist $($(1)_top_final)/final.v \
	  --out $$(@D)/tcu_top_pins.txt
	$$(call check_level_views,tcu_top,$$(@D),$$(<D)/tcu_top.lef,$$(<D))
	mv $$(<D)/tcu_top.lef $$@
endef

$(foreach set,frozen eco metal,$(eval $(call handoff_slice,$(set)))$(eval $(call handoff_top,$(set))))

# README AND CHECKSUMS
# An ECO level, of either ECO, keeps the frozen pins, so its pin order must match the
# frozen one line for line after the first. Folders of levels no longer handed off are removed.
.PHONY: handoff
handoff: $(HANDOFF)/SHA256SUMS

.SECONDEXPANSION:
$(HANDOFF)/SHA256SUMS: $$(foreach level,$$(HANDOFF_LEVELS),$(HANDOFF)/$$(level)/$$(notdir $$(level)).lef) flow/handoff/README.rst
	@for level in $(filter eco/% metal/%,$(HANDOFF_LEVELS)); do \
	  name=$$(basename $$level); \
	  diff -q <(tail -n +2 $(HANDOFF)/frozen/$$name/$${name}_pins.txt) <(tail -n +2 $(HANDOFF)/$$level/$${name}_pins.txt) \
	    > /dev/null || { echo "the ECO $$name has other pins than the frozen one"; exit 1; }; \
	done
	@keep=" $(HANDOFF_LEVELS:%=$(HANDOFF)/%) $(sort $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(firstword $(subst /, ,$(level))))) "; \
	for path in $(HANDOFF)/* $(HANDOFF)/*/*; do \
	  [ -e "$$path" ] || continue; \
	  case "$$keep" in *" $$path "*) ;; *) rm -rf "$$path";; esac; \
	done
	cp flow/handoff/README.rst $(HANDOFF)/README.rst
	cd $(HANDOFF) && find . -type f -not -name 'SHA256SUMS*' | sort | xargs sha256sum > SHA256SUMS.new
	mv $@.new $@
	@echo "handed off: $(HANDOFF_LEVELS)"

# BAD INPUTS
# Each hand-off check must stop a copy of a good slice input with one known fault, and
# name that fault.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

.PHONY: handoff-bad
handoff-bad: $(HANDOFF)/frozen/tcu_slice/tcu_slice.lef
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@good=$(HANDOFF)/frozen/tcu_slice; bad=$(HANDOFF_BAD); \
	expect() { \
	  name=$$1; pattern=$$2; shift 2; status=0; "$$@" > $$bad/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; exit 1; fi; \
	  grep -q -F -- "$$pattern" $$bad/$$name.log || { tail -5 $$bad/$$name.log; echo "$$name: the check did not report $$pattern"; exit 1; }; \
	  echo "$$name: stopped as expected"; \
	}; \
	sed 's/^ input core_clk;/&\n input spare_in;/' $(frozen_slice_final)/final.v > $$bad/extra_port.v; \
	expect extra_port "1 ports without a pin: spare_in" \
	  $(PYTHON) flow/handoff/pin_order.py --def $(frozen_slice_final)/final.def --netlist $$bad/extra_port.v --out $$bad/pins.txt; \
	sed 's/^ input core_clk;/ output core_clk;/' $(frozen_slice_final)/final.v > $$bad/turned_port.v; \
	expect turned_port "1 pins of the wrong direction: core_clk" \
	  $(PYTHON) flow/handoff/pin_order.py --def $(frozen_slice_final)/final.def --netlist $$bad/turned_port.v --out $$bad/pins.txt; \
	sed '0,/^name = "src_\*"/s//&\nclock = "core_clk"/' $(frozen_slice_budgets) > $$bad/budgets.toml; \
	expect unknown_key "keys this file cannot show: clock" \
	  $(PYTHON) flow/handoff/budgets.py --config $$bad/budgets.toml --out $$bad/budgets.txt; \
	head -n -1 $$good/tcu_slice_pins.txt > $$bad/short_pins.txt; \
	expect short_pins "FLW-0962" env CELL=tcu_slice LEF=$$good/tcu_slice.lef PINS=$$bad/short_pins.txt \
	  LIBS=$$good/tcu_slice_SS.lib $(call pnr_script,flow/handoff/check_views.tcl); \
	sed 's/pin("src_record\[0\]")/pin("src_record_0")/' $$good/tcu_slice_SS.lib > $$bad/tcu_slice_SS.lib; \
	expect renamed_pin "FLW-0967" env CELL=tcu_slice LEF=$$good/tcu_slice.lef PINS=$$good/tcu_slice_pins.txt \
	  LIBS=$$bad/tcu_slice_SS.lib $(call pnr_script,flow/handoff/check_views.tcl); \
	expect other_cell "FLW-0961" env CELL=tcu_top LEF=$$good/tcu_slice.lef PINS=$$good/tcu_slice_pins.txt \
	  LIBS=$$good/tcu_slice_SS.lib $(call pnr_script,flow/handoff/check_views.tcl); \
	expect unmarked_srams "FLW-0983" env CORNERS=SS CELL=tcu_slice NETLIST=$(frozen_slice_final)/final.v SPEF= SLICE_VIEWS= \
	  SRAM_VIEWS=$(FLOW_HOME)/platforms/asap7/lib/NLDM SDC=constraints/tcu_slice_func.sdc OUT_SDC=$$bad/resolved.sdc \
	  $(call pnr_script,flow/handoff/resolve_sdc.tcl)
