# Flat timing of ipw_top with every bank copy, one corner and one mode a run

set failures {}
set corner ""
set mode ""

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc finish {} {
  set name [string trim "flat_timing $::corner $::mode"]
  if {[llength $::failures]} {
    puts "$name: [llength $::failures] failed"
    flush stdout
    exit 1
  }
  puts "$name: passed"
  flush stdout
  exit 0
}

# Inputs
# FLAT_SPEFS pairs an instance path with a file, ipw_top standing for the top
# itself. Every file must exist before anything is read.
foreach name {FLAT_CORNER FLAT_MODE FLAT_OUT FLAT_LIBS FLAT_BANK_NETLIST FLAT_TOP_NETLIST FLAT_SDC FLAT_SPEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "missing input: $name is not set"
  }
}
if {[llength $failures]} {
  finish
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set spefs $::env(FLAT_SPEFS)
set no_top_spef [expr {[info exists ::env(FLAT_NO_TOP_SPEF)] && $::env(FLAT_NO_TOP_SPEF) eq "1"}]
set unannotated_limit 0
if {[info exists ::env(FLAT_UNANNOTATED_LIMIT)]} {
  set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
}
file mkdir $out

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]
foreach {path file} $spefs {
  lappend inputs $file
}
foreach file [lsort -unique $inputs] {
  if {![file readable $file]} {
    fail "missing input: $file"
  }
}
if {[llength $spefs] % 2} {
  fail "missing input: FLAT_SPEFS needs an instance and a file in each pair"
}
if {!$no_top_spef && ![dict exists $spefs ipw_top]} {
  fail "missing input: no SPEF for the top"
}
if {[llength $failures]} {
  finish
}
foreach {path file} $spefs {
  puts "spef $path [file normalize $file]"
}

# Liberty
# The ICG cells give their falling arc a when condition on ENA and SE. With SE
# held by case analysis it disables the clock arc, so we read a copy of the
# sequential files without it, as the sign-off timing does.
suppress_msg 1212
file mkdir $out/liberty
foreach lib $::env(FLAT_LIBS) {
  if {[file extension $lib] eq ".lib" && [string match *_SEQ_* [file tail $lib]]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $out/liberty/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $lib
}

# Netlists
# The bank's netlist defines module ipw_bank, so every u_bank_N is linked
# to it instead of a Liberty abstract. Black boxes are refused.
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
sta::redirect_string_begin
set link_error [catch {link_design -no_black_boxes ipw_top} message]
set link_text [sta::redirect_string_end]
set missing [regexp -all -line {not found} $link_text]
if {$link_error || ![sta::network_is_linked] || $missing} {
  puts $link_text
  fail "unlinked: link_design ipw_top, $missing cells or modules not found $message"
  finish
}

set banks [get_cells -filter "ref_name == ipw_bank" *]
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    fail "unlinked: [get_full_name $bank] is not linked to the bank netlist"
  }
}
if {[llength $banks] == 0} {
  fail "unlinked: ipw_top holds no ipw_bank instance"
}
puts "linked ipw_top: [sta::network_leaf_instance_count] leaf instances, [llength $banks] bank copies"

# Parasitics
# The netlists are flat in each level, and the timer finds a name with a slash
# in it only through an SPEF whose divider is the slash. Sign-off writes its
# SPEF with the divider |, so such a file is read from a copy with the slash
# declared instead. The files are read again after the SDC, because the timer
# keeps the reduced nets that the SDC's arrival query built.
set copies {}
set sources {}
foreach {path file} $spefs {
  if {![dict exists $copies $file]} {
    dict set copies $file $file
    set channel [open $file]
    set text [read $channel 4096]
    if {[regexp -line {^\*DIVIDER\s+[^/\s]\s*$} $text]} {
      append text [read $channel]
      regsub -line {^\*DIVIDER\s+\S\s*$} $text {*DIVIDER /} text
      set copy $out/[dict size $copies]_[file tail $file]
      set output [open $copy w]
      puts -nonewline $output $text
      close $output
      dict set copies $file $copy
    }
    close $channel
  }
  lappend sources $path [dict get $copies $file]
}

proc read_parasitics {sources} {
  foreach {path file} $sources {
    if {$path eq "ipw_top"} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics $sources

# Constraints
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(FLAT_SDC)} message]
set sdc_text [string trim [sta::redirect_string_end]]
if {$sdc_error} {
  fail "sdc: $::env(FLAT_SDC): $message"
  finish
}
if {[regexp -line {^(Warning|Error).*} $sdc_text line]} {
  fail "sdc: messages while reading $::env(FLAT_SDC), first: $line"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
suppress_msg 1650 1655
read_parasitics $sources

# Annotation
# A driver whose net reaches no load needs no parasitics. A miss counts
# against a bank only when the driver and every missing load are inside bank
# copies. Any other net crosses the top, so without the top's SPEF only the
# banks' own nets are judged.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel

proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && [$other is_leaf]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

set sections 0
set section ""
set misses {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
    incr sections
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "whole" && ![has_loads $driver]} {
      continue
    }
    dict set misses $driver [regexp {^u_bank_\d+/} $driver]
  } elseif {[regexp {^  (\S+)$} $line -> load] && ![regexp {^u_bank_\d+/} $load]} {
    dict set misses $driver 0
  }
}
if {$sections != 2} {
  fail "unparsed report: report_parasitic_annotation"
}
set bank_count [llength [lsearch -all [dict values $misses] 1]]
set top_count [llength [lsearch -all [dict values $misses] 0]]
puts "unannotated loaded drivers: $bank_count inside the banks, $top_count on the top's nets (limit $unannotated_limit)"
if {$bank_count > $unannotated_limit} {
  fail "annotation: $bank_count unannotated drivers inside the bank copies, over $unannotated_limit (see $out/annotation.rpt)"
}
if {$no_top_spef} {
  puts "note: the top is timed without its SPEF, so its $top_count unannotated drivers are not judged"
} elseif {$top_count > $unannotated_limit} {
  fail "annotation: $top_count unannotated drivers on the top's nets, over $unannotated_limit (see $out/annotation.rpt)"
}

# Slack
proc figure {command pattern} {
  sta::redirect_string_begin
  {*}$command -digits 2
  set text [sta::redirect_string_end]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    fail "unparsed report: $command gave '[string trim $text]'"
    return NaN
  }
  return $value
}
set setup_wns [figure {report_worst_slack -max} {worst slack max (\S+)}]
set setup_tns [figure {report_tns -max} {tns max (\S+)}]
set hold_wns [figure {report_worst_slack -min} {worst slack min (\S+)}]
set hold_tns [figure {report_tns -min} {tns min (\S+)}]
set endpoints [sta::endpoint_count]
set violating [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
if {$endpoints == 0} {
  fail "no timed endpoint"
}
if {$setup_wns < 0} {
  fail "setup: worst slack $setup_wns ps, total $setup_tns ps"
}
if {$hold_wns < 0} {
  fail "hold: worst slack $hold_wns ps, total $hold_tns ps"
}

# Worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Paths across a bank boundary
# Every path into or out of a bank passes one of its pins. The search with
# -through is slow on this many pins, so it runs once for both checks.
set bank_pins [get_pins -of_objects $banks]
set paths [find_timing_paths -through $bank_pins -path_delay min_max -group_path_count 20 -sort_by_slack]
set channel [open $out/boundary.rpt w]
puts $channel [format "%-5s %10s  %-60s %s" check slack_ps startpoint endpoint]
set boundary(max) NaN
set boundary(min) NaN
set listed {}
foreach path $paths {
  set slack [format %.1f [get_property $path slack]]
  set delay [expr {[$path min_max] eq "max" ? "max" : "min"}]
  if {$boundary($delay) eq "NaN"} {
    set boundary($delay) $slack
  }
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {[dict exists $listed $delay $ends]} {
    continue
  }
  dict set listed $delay $ends 1
  puts $channel [format "%-5s %10s  %-60s %s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack {*}$ends]
}
close $channel
foreach delay {max min} {
  if {$boundary($delay) eq "NaN"} {
    fail "boundary: no $delay path passes a bank pin"
  }
}
puts "boundary: worst setup slack $boundary(max) ps, worst hold slack $boundary(min) ps (see $out/boundary.rpt)"

# Clock arrival at every register of both levels
# The middle of early and late arrival at each register's clock pin, as
# sign-off's helper takes it, for the skew across levels that make targets
# judges. The SRAM macros' clock pins are left out, as sign-off leaves out a
# macro's; this session reads no database, so they are named by their
# Liberty cells (fakeram*).
set macro_cells [lsort -unique [lmap cell [get_lib_cells -quiet */fakeram*] {get_name $cell}]]
set latencies [::clock_arrival::latencies $macro_cells]
# FLAT_REPORT_FROM (optional) is a pattern (string match) on the full names
# of these register clock pins; the paths from the pins that match are
# reported below.
set report_from [expr {[info exists ::env(FLAT_REPORT_FROM)] ? $::env(FLAT_REPORT_FROM) : ""}]
set from_pins {}
if {![dict exists $latencies clk]} {
  fail "clock: clk reaches no register"
} else {
  set channel [open $out/clock_arrivals.tsv w]
  puts $channel "# Generated by scripts/flat_timing.tcl: clk arrival (ps, middle of early and late) at each register clock pin, $corner $mode, SRAM macros left out"
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    puts $channel "$name\t[format %.2f [expr {1e12 * [lindex $corners 1]}]]"
    incr count
    if {$report_from ne "" && [string match $report_from $name]} {
      lappend from_pins $pin
    }
  }
  close $channel
  puts "clock: $count register clock pins in $out/clock_arrivals.tsv"
}

# Paths from chosen registers, for a run record: the worst setup and hold
# paths from the pins that FLAT_REPORT_FROM matched go to from_setup.rpt and
# from_hold.rpt. A pattern that matches nothing fails.
if {$report_from ne ""} {
  if {[llength $from_pins] == 0} {
    fail "report from: no register clock pin matches $report_from"
  } else {
    foreach {delay file} {max from_setup.rpt min from_hold.rpt} {
      report_checks -from $from_pins -path_delay $delay -group_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $out/$file
    }
    puts "report from: [llength $from_pins] register clock pins match $report_from"
  }
}

# Summary
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {$no_top_spef} {
  append verdict " (no top SPEF)"
}
set channel [open $out/summary.txt w]
puts $channel [format "%-6s %-6s %12s %14s %12s %14s %10s %10s %13s %13s  %s" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $endpoints $violating \
  $boundary(max) $boundary(min) $verdict]
close $channel
finish
