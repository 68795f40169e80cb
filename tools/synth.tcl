lassign $argv top out_dir sdc
set split [lsearch -exact $argv --]
set box_libs [lrange $argv 3 [expr {$split - 1}]]
set rtl [lrange $argv [expr {$split + 1}] end]
file mkdir $out_dir

set threads 8
if {[info exists env(THREADS)]} {
  set threads $env(THREADS)
}
set_thread_count $threads

# slow corner, LVT first so that flops and clock cells come from it
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set platform_lef $env(FLOW_HOME)/platforms/asap7/lef
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
foreach lib $box_libs {
  read_liberty $lib
}

read_lef -tech $platform_lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_lef/fakeram7_256x256.lef
read_lef $platform_lef/fakeram_256x64.lef
foreach lef [expr {[info exists env(SYNTH_LEF)] ? $env(SYNTH_LEF) : ""}] {
  read_lef $lef
}

# the floorplan places blocks and pins for the estimate of wires
if {[info exists env(SYNTH_DEF)] && $env(SYNTH_DEF) ne ""} {
  read_def $env(SYNTH_DEF)
}

# DFFHQx4 has no scan twin, and the xp cells crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7*}

# a grade's settings may bar more cells
if {[info exists env(OEI_GRADE)]} {
  source flow/grade_$env(OEI_GRADE).tcl
  lappend dont_use {*}$synth_dont_use
}
set_dont_use $dont_use

# registers pair by name with the RTL for the scan swap and the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hardened blocks stay instances, timed by their views once these exist
foreach module [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}] {
  read_rtl -blackbox $module
}
read_rtl -top $top $rtl

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
write_netlist $out_dir/$top.v
