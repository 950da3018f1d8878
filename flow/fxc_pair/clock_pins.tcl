# Latest and earliest rising arrival of core_clk at each copy's clock pin, at every loaded corner,
# and the difference between the copies. Fails above FXC_PAIR_MAX_DIFFERENCE ps. Each pin may carry
# a generated clock of its own, whose arrival is core_clk's there.
proc fxc_pair_clock_difference {} {
  set limit [expr {[info exists ::env(FXC_PAIR_MAX_DIFFERENCE)] ? $::env(FXC_PAIR_MAX_DIFFERENCE) : 30}]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach copy {u_west u_east} {
    set vertex [lindex [[get_pins $copy/core_clk] vertices] 0]
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner clock]} continue
        if {$clock ni [list core_clk core_clk_[string range $copy 2 end]]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $arrivals $corner $side $copy]
            || ($side eq "max" ? $time > [dict get $arrivals $corner $side $copy]
                               : $time < [dict get $arrivals $corner $side $copy])} {
          dict set arrivals $corner $side $copy $time
        }
      }
      $paths finish
    }
  }
  if {![dict size $arrivals]} {
    error "core_clk reaches neither copy's clock pin"
  }
  set worst 0
  dict for {corner sides} $arrivals {
    dict for {side copies} $sides {
      if {![dict exists $copies u_west] || ![dict exists $copies u_east]} {
        error "core_clk reaches only [dict keys $copies] at $corner"
      }
      set difference [expr {[dict get $copies u_east] - [dict get $copies u_west]}]
      puts [format "core_clk at %s, %s: u_west %.1f ps, u_east %.1f ps, east minus west %+.1f ps" \
        $corner $side [dict get $copies u_west] [dict get $copies u_east] $difference]
      set worst [expr {max($worst, abs($difference))}]
    }
  }
  if {$worst > $limit} {
    error [format "the copies' core_clk arrivals differ by %.1f ps, more than %s ps" $worst $limit]
  }
  return $worst
}
