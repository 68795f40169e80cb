# activity of a test, played from the ports of its dump through the gates that are loaded,
# for the power report that follows; the router's own command, so it stays here
if {![info exists ::env(RECORD_VCD)] || ![info exists ::env(RECORD_SCOPE)]} {
  error "power activity: RECORD_VCD and RECORD_SCOPE must be set"
}
report_power_profile -input_vcd $::env(RECORD_VCD) -scope $::env(RECORD_SCOPE) -digits 6
