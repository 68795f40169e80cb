foreach name {RC_CORNER RC_PARASITICS RC_TABLE OEI_TOP_DIR OEI_TOP_SDC OEI_TILE_LIB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc correlation: $name is not set"
  }
}
set corner $::env(RC_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  error "rc correlation: corner '$corner' is neither slow nor fast"
}
set corner_code [dict get {slow SS fast FF} $corner]
# setup at the slow corner, hold at the fast one
set check [dict get {slow max fast min} $corner]
set layout $::env(OEI_TOP_DIR)/10_final.odb
set tile_lib [string map [list _slow.lib _$corner.lib] $::env(OEI_TILE_LIB)]
foreach file [list $layout $::env(OEI_TOP_SDC) $tile_lib] {
  if {![file readable $file]} {
    error "rc correlation: $file cannot be read"
  }
}
file delete $::env(RC_TABLE)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# libraries of one corner. A session with both corners loaded mixed their delays on some paths,
# so each corner gets a session of its own
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $tile_lib

read_db $layout
set ::clock_tree_built 1

# parasitics
if {$::env(RC_PARASITICS) eq "flow"} {
  # the flow's own extraction, as its final stage runs it
  read_sdc $::env(OEI_TOP_SDC)
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(RC_TABLE)].spef
  write_spef $spef
} else {
  set spef $::env(RC_PARASITICS)
  if {![file readable $spef]} {
    error "rc correlation: $spef cannot be read"
  }
}
read_spef $spef

# the port budgets count from the mean clock arrival, so the constraints follow the parasitics
read_sdc $::env(OEI_TOP_SDC)
set_propagated_clock [all_clocks]

# every driver with a load must carry parasitics. Outputs left open (unused adder carries, unused
# address ports) have no wire and are let pass
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $text -> count listed]} {
  error "rc correlation: cannot read the annotation report:\n$text"
}
set unannotated [regexp -all -inline {\S+} $listed]
if {[llength $unannotated] != $count} {
  error "rc correlation: the annotation report lists [llength $unannotated] of $count unannotated drivers"
}
set loaded {}
foreach name $unannotated {
  set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "rc correlation: [llength $loaded] loaded drivers carry no parasitics from $spef: [lrange $loaded 0 9]"
}
puts "parasitics: $count unannotated drivers, none with a load"

# worst path to every end from each kind of start
# the macros count as registers to all_registers, and are kept apart here
set srams [get_cells -filter "ref_name =~ fakeram*"]
set tiles [get_cells -filter "ref_name == oei_tile"]
set registers {}
foreach cell [all_registers] {
  if {![string match fakeram* [get_property $cell ref_name]] && [get_property $cell ref_name] ne "oei_tile"} {
    lappend registers $cell
  }
}
set starts [list port [all_inputs -no_clocks] register $registers sram $srams tile $tiles]
set rows {}
foreach {kind cells} $starts {
  if {[llength $cells] == 0} {
    error "rc correlation: no start of kind $kind"
  }
  set paths [find_timing_paths -from $cells -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] >= 1000000} {
    error "rc correlation: the path count from kind $kind reached its limit"
  }
  foreach path $paths {
    set end [get_property $path endpoint]
    set end_kind [expr {[string first / [get_full_name $end]] < 0 ? "port" : "pin"}]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "rc correlation: slack '$slack' to [get_full_name $end]"
    }
    lappend rows [join [list $kind [get_full_name $end] $end_kind $launch $capture [format %.2f $slack]] \t]
  }
  puts "$kind: [llength $paths] ends"
}

set file [open $::env(RC_TABLE) w]
puts $file "# corner $corner check $check parasitics $spef"
puts $file [join $rows \n]
close $file
report_worst_slack -$check
