foreach name {HANDOFF_LAYOUT HANDOFF_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff parasitics: $name is not set"
  }
}
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_LAYOUT)/10_final.odb

# the kit has one set of extraction rules, so every corner's extraction reads the same; each
# corner still gets a session and a file of its own
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
