# ==============================================================================
# ci_checks.tcl   Constraint, macro and supply rules for CI
# ==============================================================================

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "PASS: $message"
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)

# Every STA warning while the constraints are read counts, because the ones
# that matter here (a port, pin, cell or clock that matches nothing) are
# warnings only.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*(?:STA|ORD)-[0-9]+.*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  fail "$::env(MODE): [llength $sdc_warnings] warnings while reading $::env(SDC)"
  foreach line $sdc_warnings {
    puts "      $line"
  }
} else {
  pass "$::env(MODE): $::env(SDC) read without a warning"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail "$::env(MODE): check_setup reports problems (listed above)"
} else {
  pass "$::env(MODE): check_setup clean, no unconstrained endpoint"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro [$inst getName] has orientation [$inst getOrient]"
    incr macro_faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
    incr macro_faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] leaves the die"
    incr macro_faults
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  pass "[llength $macros] macros inside the die, on grid, R0 or MX, without overlap"
}

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins == 0} {
  pass "every supply pin is on a net of its kind"
} else {
  fail "$open_pins supply pins in all are not connected"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "$net_name grid: $message"
  } else {
    pass "$net_name grid reaches every placed cell and macro from its pins"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "ci_checks $::env(MODE): $failures failures"
  exit 1
}
puts "ci_checks $::env(MODE): all checks pass"
