set lef_file [open $::env(FXC_VIEWS_LEF)]
set lef [read $lef_file]
close $lef_file

# LAYERS OF EACH LEF PIN
set lef_pins {}
set pin ""
foreach line [split $lef \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      dict set lef_pins $pin {}
    }
    LAYER {
      if {$pin ne ""} {
        dict lappend lef_pins $pin [lindex $words 1]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}

# PORTS OF THE BLOCK
set errors {}
set supplies 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend errors "port $name has no pin in the LEF"
    continue
  }
  set layers [dict get $lef_pins $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    if {"M7" ni $layers} {
      lappend errors "supply pin $name has no M7 shape in the LEF (layers: [lsort -unique $layers])"
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend errors "pin $name is on $layer in the layout but not in the LEF"
      }
    }
  }
}
if {!$supplies} {
  lappend errors "the block has no supply ports"
}
set ports [llength [[ord::get_db_block] getBTerms]]
if {[dict size $lef_pins] != $ports} {
  lappend errors "the LEF has [dict size $lef_pins] pins and the block $ports ports"
}

if {[llength $errors]} {
  puts stderr "LEF check failed for $::env(FXC_VIEWS_LEF):"
  foreach error [lrange $errors 0 19] {
    puts stderr "  $error"
  }
  if {[llength $errors] > 20} {
    puts stderr "  ... [llength $errors] errors in all"
  }
  exit 1
}
puts "LEF check passed: $ports pins, supplies on M7"
