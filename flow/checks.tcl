source [file join [file dirname [info script]] load.tcl]

read_checkpoint $place_dir/place.odb $timing_corners
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# constraints of each mode: every name matches, and in functional mode every endpoint is constrained.
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so shift mode
# leaves every gated register unclocked here; sign-off times those, and judges shift mode itself.
foreach sdc [list $sdc_func $sdc_shift] {
  tee -variable reading -quiet [list read_sdc $sdc]
  foreach line [split $reading \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
      lappend failures "[file tail $sdc]: $line"
    }
  }
  if {$sdc ne $sdc_func} continue
  tee -variable setup -quiet { check_setup -verbose }
  foreach line [split [string trim $setup] \n] {
    if {[string trim $line] ne ""} {
      lappend failures "[file tail $sdc]: $line"
    }
  }
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % max($grid, 1) || $y % max($grid, 1)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro in the design"
}

# placement legality of the cells around them
if {[catch {check_placement} message]} {
  lappend failures "check_placement: $message"
}

# supplies: every cell's supply pins on VDD or VSS, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend failures "power grid $supply: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed: constraints of both modes, macros, placement and supplies"
