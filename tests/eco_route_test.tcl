# Control flow of the ECO's routing (flow/eco_route.tcl) with stand-ins for the router and the antenna
# commands, on a routed database: ECO_TEST_ODB, such as build/base/8_route.odb.
#   openroad -no_init -no_splash -threads 1 -exit tests/eco_route_test.tcl
# Each case prints 'eco_route_test: CASE pass' or stops the script with an error.
read_db $::env(ECO_TEST_ODB)
set block [ord::get_db_block]
# ECO_ROUTE_SCRIPT names another copy of the script, such as one with a planted fault
if {[info exists ::env(ECO_ROUTE_SCRIPT)]} {
  source $::env(ECO_ROUTE_SCRIPT)
} else {
  source flow/eco_route.tcl
}
proc eco_elapsed {} {
  return "0 s"
}
proc check_antennas {args} {
  return 0
}
proc repair_antennas {args} {
  error "eco_route_test: no antenna repair expected"
}
set report [file join [pwd] build eco_route_test.drc.rpt]
file mkdir [file dirname $report]

# A net with wires and a pin on a cell: the one that the stand-in router names
set named ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2} {
    set named $net
    break
  }
}
set iterm [lindex [$named getITerms] 0]
set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

# The stand-in router: each call takes the next behaviour from the list ::calls
#   ok        writes a report without violations
#   dirty     writes a report with one violation
#   stuck     stops with DRT-1231 on the named pin
#   other     stops with another error
proc detailed_route {args} {
  set behaviour [lindex $::calls 0]
  set ::calls [lrange $::calls 1 end]
  lappend ::called $behaviour
  set file [open $::report w]
  if {$behaviour eq "dirty"} {
    puts $file "violation type: Short"
  }
  close $file
  switch $behaviour {
    ok - dirty {
      return
    }
    stuck {
      puts "\[ERROR DRT-1231\] Pin $::pin does not have access point"
      error "DRT-1231"
    }
    other {
      puts "\[ERROR DRT-0047\] something else"
      error "DRT-0047"
    }
  }
}

proc expect {name condition} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco_route_test: $name fails: $condition"
  }
  puts "eco_route_test: $name pass"
}

# A clean route routes only the touched nets
set calls {ok}
set called {}
set cut [eco_route [dict create] {} $report]
expect clean {$cut == 0 && $called eq "ok"}

# A stop on DRT-1231 removes the named net's wires and routes again
set calls {stuck ok}
set called {}
set cut [eco_route [dict create] {} $report]
expect retry {$cut == 1 && $called eq "stuck ok" && [$named getWire] eq "NULL"}

# A second stop on the same pin, whose net has no wires now, goes to the fallback, which routes the
# edge-ending nets again
set calls {stuck ok}
set called {}
set cut [eco_route [dict create] {} $report]
expect fallback_after_stop {$cut > 0 && $called eq "stuck ok"}
puts "eco_route_test: the fallback routed $cut untouched nets again"

# Violations left by the first route go to the fallback too
set calls {dirty ok}
set called {}
set cut [eco_route [dict create] {} $report]
expect fallback_after_violations {$called eq "dirty ok"}

# Violations after the fallback stay for the caller, which fails the round
set calls {dirty dirty}
set called {}
eco_route [dict create] {} $report
expect violations_left {[route_violations $report] == 1 && $called eq "dirty dirty"}

# Another error in the fallback's route comes through
set calls {other other}
set called {}
expect other_error {[catch {eco_route [dict create] {} $report} message] && [string match *DRT-0047* $message]}
puts "eco_route_test: pass"
