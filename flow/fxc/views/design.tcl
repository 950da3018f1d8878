set library_list [open $::env(FXC_VIEWS_LIBRARIES)]
set libraries [read $library_list]
close $library_list
if {![llength $libraries]} {
  error "$::env(FXC_VIEWS_LIBRARIES) lists no libraries"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

read_db $::env(FXC_VIEWS_ODB)
