# Clock pin slew of one level

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [setting SLEW_ROOT [file join [file dirname [info script]] ..]]]
set level [setting SLEW_LEVEL pdaf_corr]
set layout_dir [file normalize [file join $root [setting SLEW_LAYOUT build/signoff/$level]]]
set views_dir [file normalize [file join $root [setting SLEW_VIEWS build/pdaf_engine/abstract_signoff]]]
set mode [setting SLEW_MODE func]
set corner [setting SLEW_CORNER SS]
set out [file normalize [file join $root [setting SLEW_OUT build/clock_slew/$level/$mode/$corner]]]
set listed [setting SLEW_LISTED 20]

file mkdir $out
set summary_file [file join $out summary.txt]
file delete -force $summary_file
set summary {}

proc record {key value} {
  lappend ::summary $key $value
  puts [format "clock-slew: %-28s %s" $key $value]
}

proc write_summary {} {
  set stream [open $::summary_file w]
  foreach {key value} $::summary {
    puts $stream "$key $value"
  }
  close $stream
}

proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

set status pass
if {[catch {
  record level $level
  record mode $mode
  record corner $corner

  # Find every input
  if {$level ni {pdaf_corr pdaf_engine}} {
    error "unknown level $level"
  }
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  set netlist $layout_dir/layout/final.v
  set spef $layout_dir/parasitics/$corner.spef
  set sdc $root/constraints/$level.$mode.sdc
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavour {L R SL} {
    foreach {cell_set version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $library_dir/asap7sc7p5t_${cell_set}_${flavour}VT_${corner}_nldm_$version.lib*]
      if {[llength $found] != 1} {
        error "expected one Liberty file for $cell_set ${flavour}VT $corner, found [llength $found]"
      }
      lappend libraries [lindex $found 0]
    }
  }
  foreach memory {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} {
    lappend libraries $library_dir/$memory.lib
  }
  if {$level eq "pdaf_engine"} {
    lappend libraries $views_dir/pdaf_corr_[dict get {SS WC TT TC FF BC} $corner].lib
  }
  foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  foreach {key file} [list netlist $netlist spef $spef sdc $sdc] {
    record input.$key "$file [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S -gmt 1]"
  }

  # Take the limit from the constraints, which set it once for every clock
  set stream [open $root/constraints/$level.sdc]
  set text [read $stream]
  close $stream
  set settings [regexp -all -line -inline {^set_max_transition -clock_path (\S+) \[all_clocks\]$} $text]
  if {[llength $settings] != 2} {
    error "expected one set_max_transition -clock_path on all clocks in $level.sdc, found [expr {[llength $settings] / 2}]"
  }
  set limit [lindex $settings 1]
  if {![string is double -strict $limit] || $limit <= 0} {
    error "clock path slew limit $limit is not a positive number"
  }
  record limit_ps $limit

  # Read the layout at the corner
  foreach library $libraries {
    read_liberty $library
  }
  set link_messages [captured {
    read_verilog $netlist
    set linked [link_design $level]
  }]
  puts -nonewline $link_messages
  if {!$linked} {
    error "$level did not link"
  }
  set spef_messages [captured { read_spef $spef }]
  puts -nonewline $spef_messages
  set spef_warnings [regexp -all -line -inline {^Warning.*$} $spef_messages]
  if {$spef_warnings ne {}} {
    error "[llength $spef_warnings] warnings from reading parasitics, first: [lindex $spef_warnings 0]"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Slew at every pin that a clock reaches, on leaf cells and macros
  set pins {}
  set cells 0
  foreach cell [get_cells *] {
    incr cells
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin clocks] eq ""} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {![string is double -strict $slew]} {
        error "no slew at clock pin [get_full_name $pin]"
      }
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  record cells $cells
  record clock_pins [llength $pins]
  if {[llength $pins] < 100} {
    error "only [llength $pins] pins carry a clock"
  }
  set pins [lsort -real -decreasing -index 1 $pins]
  set over {}
  foreach entry $pins {
    if {[lindex $entry 1] > $limit} {
      lappend over $entry
    }
  }
  record worst_pin [lindex $pins 0 0]
  record worst_ps [format %.1f [lindex $pins 0 1]]
  record over [llength $over]

  # List the worst pins with their drivers
  set stream [open $out/pins.rpt w]
  puts $stream [format "%-70s %8s %s" "Pin over ${limit} ps" "Slew ps" "Driver"]
  foreach entry [lrange $over 0 [expr {$listed - 1}]] {
    lassign $entry name slew
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    set driver_name [expr {$driver eq "" ? [get_full_name [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] : \
      "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"}]
    puts $stream [format "%-70s %8.1f %s" $name $slew $driver_name]
    puts [format "clock-slew: over %-54s %6.1f ps from %s" $name $slew $driver_name]
  }
  close $stream
  if {$over ne {}} {
    set status fail
  }
} message]} {
  set status error
  record error [string map {\n " "} $message]
  puts "clock-slew: error: $message"
}

record status $status
write_summary
exit [dict get {pass 0 fail 1 error 2} $status]
