set max_insertion 350
set port_window {250 350}
set max_skew 80

# DESIGN AND SLOW CORNER
read_db $::env(FXC_CHECK_DATABASE)
set block [ord::get_db_block]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set flavours [$master getName] macro
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict set flavours $flavour cells
  }
}
dict for {name kind} $flavours {
  if {$kind eq "macro"} {
    read_liberty $library_dir/$name.lib
    continue
  }
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $group $name]
  }
}

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the SDC, because a load set after it is timed wrongly until it is read again.
set ::clock_tree_built 1
foreach file $::env(FXC_CHECK_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $::env(FXC_CHECK_SPEF)

# Drivers without loads have no nets in the SPEF and are left out.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  error "no parasitic annotation report"
}
set unannotated {}
foreach name [split $listed \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {$loads} { lappend unannotated $name }
}
puts "Loaded drivers without parasitics: [llength $unannotated], partly annotated: $partial"

# INSERTION OF EACH FLOP
# Each flop's latest rising arrival is taken from the flow's window script. Only its procedure is
# read, since its body would print and judge the window itself.
set file [open $::env(FXC_ROOT)/flow/fxc/clock_window.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*proc\s+fxc_insertion\s} $command]} {
    eval $command
  }
  set command ""
}
close $file
if {[info procs fxc_insertion] eq ""} {
  error "the window script has no fxc_insertion"
}

# PORT REGISTERS
# A port register has its D, Q or QN on a stream or chain port, through any chain of buffers and
# inverters. The window script stops after one buffer, which misses an output flop behind the
# inverter on its QN.
proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {stream_*} [$bterm getName]] && ![string match {chain_*} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          if {[[$iterm getMTerm] getName] in {D Q QN}} {
            dict set registers [$inst getName] 1
          }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}
set port_registers [port_registers]
if {![llength $port_registers]} {
  error "no register found on a stream or chain port"
}
set insertion [fxc_insertion]
if {![dict size $insertion]} {
  error "no flop found"
}

# JUDGEMENT
set failures {}
if {[llength $unannotated] || $partial} {
  lappend failures "[llength $unannotated] loaded drivers have no parasitics and $partial have only some"
}
puts [format "%-9s %7s %9s %9s %8s" clock flops min_ps max_ps skew_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  dict for {register entry} $insertion {
    if {[lindex $entry 0] eq $name} { lappend times [lindex $entry 1] }
  }
  if {![llength $times]} continue
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-9s %7d %9.1f %9.1f %8.1f" $name [llength $times] $low $high [expr {$high - $low}]]
  if {$high > $max_insertion} {
    lappend failures [format "%s insertion reaches %.1f ps, limit %d ps" $name $high $max_insertion]
  }
  if {$high - $low > $max_skew} {
    lappend failures [format "%s skew is %.1f ps, limit %d ps" $name [expr {$high - $low}] $max_skew]
  }
}

set port_times {}
set outside {}
foreach register $port_registers {
  set time [expr {[dict exists $insertion $register] ? [lindex [dict get $insertion $register] 1] : ""}]
  if {$time eq ""} {
    lappend outside "$register (no clock)"
    continue
  }
  lappend port_times $time
  if {$time < [lindex $port_window 0] || $time > [lindex $port_window 1]} {
    lappend outside [format "%s (%.1f ps)" $register $time]
  }
}
if {[llength $port_times]} {
  puts [format "%-9s %7d %9.1f %9.1f" port [llength $port_registers] \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
}
if {[llength $outside]} {
  lappend failures "[llength $outside] port registers outside [join $port_window { to }] ps: [lrange $outside 0 4]"
}

set unclocked {}
dict for {register entry} $insertion {
  if {[lindex $entry 0] eq ""} { lappend unclocked $register }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] flops have no single clock: [lrange $unclocked 0 4]"
}

# WORST FLOPS
set ranked {}
dict for {register entry} $insertion {
  if {[lindex $entry 1] ne ""} { lappend ranked [list $register {*}[lrange $entry 0 1]] }
}
puts "Latest ten flops:"
foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 9] {
  lassign $entry register clock time
  set port [expr {$register in $port_registers ? "port" : ""}]
  puts [format "  %7.1f ps  %-8s %-4s %s" $time $clock $port $register]
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "FAIL clock insertion"
} else {
  puts "PASS clock insertion"
}
