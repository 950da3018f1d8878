# The flow reads the functional constraints and fails on any name that matches nothing.
utl::teeStringBegin
foreach file {fxc_func.sdc fxc_clocks.sdc fxc_ports.sdc} {
  source $::env(FXC_ROOT)/constraints/$file
}
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_messages]
if {[llength $unmatched]} {
  error "constraints name objects that do not exist:\n[join $unmatched \n]"
}

# Shift paths are repaired in the same pass, so the flow leaves the scan controls free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
