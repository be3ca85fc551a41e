# Top clock arrival report

# Report the registers' clock arrivals at each corner
# The arrivals are those that the port budgets count from: the mean of early
# and late at each register, with clock gates and macros left out.
source /opt/signoff/sdc.tcl
set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set corners {}
  dict for {pin times} $pins {
    dict for {corner seconds} $times {
      dict lappend corners $corner [expr {1e12 * $seconds}]
    }
  }
  dict for {corner values} $corners {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    puts [format "Clock: %s %s %d registers, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
if {![dict exists $means clk]} {
  error "clock_report.tcl: no register clock arrival found on clk"
}

# Read a partition view's insertion delay to its own registers
proc view_insertion {corner} {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *wlr_channel_*.lib]
  if {$view eq ""} {
    error "clock_report.tcl: no partition view among the $corner libraries"
  }
  set file [open $view]
  set kind ""
  set delays {}
  foreach line [split [read $file] \n] {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} continue
    if {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict lappend delays $kind $value
      if {[llength [dict get $delays $kind]] == 2} {
        set kind ""
      }
    }
  }
  close $file
  if {![dict exists $delays min] || ![dict exists $delays max]} {
    error "clock_report.tcl: $view has no clock tree path on its clock pin"
  }
  return [list [tcl::mathfunc::min {*}[dict get $delays min]] [tcl::mathfunc::max {*}[dict get $delays max]]]
}

# Report each macro's clock arrival, and for a partition the arrival at its
# registers against the top's mean
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -quiet [$inst getName]/clk]
  if {[llength $pin] == 0} continue
  set times [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
  if {![dict exists $times clk]} {
    error "clock_report.tcl: [$inst getName] has no clock arrival"
  }
  set line "Clock: [$inst getName]"
  dict for {corner seconds} [dict get $times clk] {
    set arrival [expr {1e12 * $seconds}]
    append line [format " %s %.1f ps" $corner $arrival]
    if {[[$inst getMaster] getName] eq "wlr_channel"} {
      lassign [view_insertion $corner] low high
      set mean [dict get $means clk $corner]
      append line [format " (its registers %.1f to %.1f ps, %+.1f to %+.1f ps from the top's mean)" \
        [expr {$arrival + $low}] [expr {$arrival + $high}] \
        [expr {$arrival + $low - $mean}] [expr {$arrival + $high - $mean}]]
    }
  }
  puts $line
}
