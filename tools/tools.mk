# TOOL PATHS
GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
SIGNOFF_HOME ?= /opt/signoff

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1; $(LAYPNR) -version 2>/dev/null | head -1; $(EQCHECK) --version 2>/dev/null | head -1)

# PLACE AND ROUTE
# The stock flow runs every layout step in the router named here. ESTIMATE_TCL makes the
# router's wire estimates foretell the final extraction, where a stage script sources it.
FLOW_TOOL_SCRIPTS := tools/estimates.tcl
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) ESTIMATE_TCL=$(CURDIR)/tools/estimates.tcl

# The router's tree builder spends skew on setup unless -max_skew bounds it.
# $(call tree_args,BUFFERS,SKEW,ROOT)
tree_args = -sink_clustering_enable -repair_clock_nets -buf_list {$(1)} -max_skew $(2) $(if $(3),-root_buf $(3))

# $(call top_tree_args,SKEW) leaves the choice of the top's tree buffers to the router
top_tree_args = -max_skew $(1)

# $(call pnr_script,SCRIPT) runs one of our own layout scripts
pnr_script = $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(1)

# SYNTHESIS
# $(call synthesize,TOP,SDC,OUT_DIR,SOURCES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(SIGNOFF_HOME) $(3) $(NUM_CORES) $(4) > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }

# TOP-LEVEL SYNTHESIS
# $(call synthesize_top,TOP,SDC,OUT_DIR,SOURCES,BLOCK_LIB) keeps the slices as black boxes
synthesize_top = $(GATESYN) tools/synth_top.tcl $(1) $(2) $(SIGNOFF_HOME) $(3) $(NUM_CORES) $(5) $(4) > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }

# EQUIVALENCE
# $(call prove_equal,TOP,SOURCES,NETLIST,STAGES,WORK_DIR,CLOCKS,LIBERTY)
# The scan outputs leave both sides, and scan_en is held low, so the proof covers the
# functional mode only. The checker refuses inputs in its own folder and paths through
# a link, so it runs in the real work folder with its inputs one level below.
prove_equal = work=$$(realpath -m $(5)); rm -rf $$work; mkdir -p $$work/in; \
  $(GATESYN) ref --top $(1) $(foreach lib,$(7),--lib $(lib)) --remove-port scan_out \
    --findings $$work/in/findings.txt -o $$work/in/ref.v $(2) > $$work/ref.log 2>&1 \
    || { tail -20 $$work/ref.log; exit 1; }; \
  python3 flow/scripts/drop_port.py $(3) $(1) scan_out > $$work/in/net.v; \
  cp -r $(4) $$work/in/stages; \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(7),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "control_rule: off"; \
    echo "clock: [$(subst $(space),$(comma) ,$(6))]"; \
    echo "constants: {scan_en: 0}"; \
    echo "hints: ['in/stages']"; \
    echo "threads: $(NUM_CORES)"; \
    echo "budget_wall_s: 1200"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
  status=0; (cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1) || status=$$?; \
  tail -5 $$work/run.log; echo "equivalence exit $$status"; exit $$status

comma := ,
space := $(subst ,, )
