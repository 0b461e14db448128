# KIT AND MACRO LIBRARIES
# The caller sets ::liberty_corners to one kit corner (SS), which is read without a scene,
# or to pairs of a scene and its kit corner ({slow SS fast FF}), and ::liberty_macros to
# the macro views read after the kit at each corner. A macro path may hold the word
# CORNER for the kit corner, and the word srams stands for the two SRAM views.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if { [llength $::liberty_corners] == 1 } {
  set liberty_scenes [list "" $::liberty_corners]
} else {
  set liberty_scenes $::liberty_corners
  define_corners {*}[dict keys $liberty_scenes]
}

# The versions are named, because the kit holds a second RVT SIMPLE view at FF that the
# flow and sign-off do not read.
foreach {liberty_scene liberty_corner} $liberty_scenes {
  set liberty_where [expr {$liberty_scene eq "" ? {} : [list -corner $liberty_scene]}]
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$liberty_where $lib_dir/asap7sc7p5t_${group}_${vt}_${liberty_corner}_nldm_${version}.lib.gz
    }
    read_liberty {*}$liberty_where $lib_dir/asap7sc7p5t_SEQ_${vt}_${liberty_corner}_nldm_220123.lib
  }
  foreach macro $::liberty_macros {
    if { $macro eq "srams" } {
      read_liberty {*}$liberty_where $lib_dir/fakeram_256x128.lib
      read_liberty {*}$liberty_where $lib_dir/fakeram_256x64.lib
    } else {
      read_liberty {*}$liberty_where [string map [list CORNER $liberty_corner] $macro]
    }
  }
}
