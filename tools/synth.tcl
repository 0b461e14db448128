lassign $argv top sdc sdc_helpers out_dir threads
set sources [lrange $argv 5 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and clock buffers.
# The macros' views are typical only and come last.
foreach vt {LVT RVT SLVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# The platform's own bars except the clock gate of tcu_clock_gate, the flops that have
# no scan twin, and flops in any threshold but LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_* DFFHQx4_* DFFLQx4_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# DESIGN
read_rtl -top $top {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# CONSTRAINTS
# The constraints source the port budget procedures of the sign-off command.
read_sdc -read_dir $sdc_helpers $sdc

# BUILD
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/synth.v
file mkdir $out_dir/ref
write_reference $out_dir/ref/ref.v
