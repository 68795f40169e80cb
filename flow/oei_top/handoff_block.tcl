# the top at one corner as sign-off times it: the top's netlist with each tile as its Liberty
# view of the corner, and the top's parasitics
foreach name {HANDOFF_CORNER HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF HANDOFF_TILE_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  if {$name ne "HANDOFF_CORNER" && ![file readable $::env($name)]} {
    error "handoff: $name $::env($name) cannot be read"
  }
}
set_thread_count $::env(THREADS)
set corner $::env(HANDOFF_CORNER)

# libraries of one corner
# the kit's libraries declare timing groups on output pins, which the timer warns of by the hundred
suppress_message STA 1212
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(HANDOFF_TILE_LIB)

# netlist and parasitics
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design oei_top
read_spef $::env(HANDOFF_TOP_SPEF)

# the first timing update warns of the tiles' tied inputs; it is taken here so that what the
# constraints bring is seen apart from it
report_tns
