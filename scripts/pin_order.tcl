source [file join [file dirname [info script]] .. flow config.tcl]

proc fail {message} {
  puts "PIN ORDER FAIL: $message"
  exit 1
}

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(DB)
set out_dir $::env(OUT)
if {![file isfile $database]} {
  fail "cannot read the database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

# edge, layer and centre of every signal pin
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes [$bterm getBPins]
  if {[llength $shapes] != 1} {
    lappend failures "$name has [llength $shapes] pin shapes, not one"
    continue
  }
  set boxes [[lindex $shapes 0] getBoxes]
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] boxes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    lappend failures "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
    continue
  }
  set edge [lindex $edges 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # the centre along the edge must lie on a track of the pin's layer
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    lappend failures "$name is on [$layer getName], which has no tracks"
    continue
  }
  if {$edge in {west east}} {
    set on_track [expr {$y in [$grid getGridY]}]
    set along $y
  } else {
    set on_track [expr {$x in [$grid getGridX]}]
    set along $x
  }
  if {!$on_track} {
    lappend failures [format "%s at %.3f um is off the %s tracks" $name [expr {double($along) / $dbu}] [$layer getName]]
  }
  dict set pins $name [list $edge [$layer getName] [$bterm getIoType] $x $y [$box getDX] [$box getDY]]
}

# the neighbours' ports: FFT to the west, equalizer to the east
foreach {pattern edge} {snd_* west ft_in_* west ft_out_* east} {
  set matched 0
  dict for {name pin} $pins {
    if {![string match $pattern $name]} continue
    incr matched
    if {[lindex $pin 0] ne $edge} {
      lappend failures "$name is on the [lindex $pin 0] edge, not the $edge"
    }
  }
  if {!$matched} {
    lappend failures "no pin matches $pattern"
  }
}

# each feedthrough bit leaves at the height at which it enters
dict for {name pin} $pins {
  if {![regexp {^ft_in_(.*)$} $name -> bit]} continue
  if {![dict exists $pins ft_out_$bit]} {
    lappend failures "$name has no ft_out_$bit"
  } elseif {[lindex [dict get $pins ft_out_$bit] 4] != [lindex $pin 4]} {
    lappend failures [format "ft_out_%s sits at %.3f um, %s at %.3f um" $bit \
      [expr {double([lindex [dict get $pins ft_out_$bit] 4]) / $dbu}] $name [expr {double([lindex $pin 4]) / $dbu}]]
  }
}

if {[llength $failures]} {
  fail "[llength $failures] problems: [join [lrange $failures 0 19] {; }]"
}

# one file for each edge, pins in order from its south or west end
file mkdir $out_dir
set neighbours {west "FFT" east "equalizer" north "MAC report builder" south "chip clock, reset and scan"}
foreach edge {west east north south} {
  set rows {}
  dict for {name pin} $pins {
    lassign $pin pin_edge layer direction x y width height
    if {$pin_edge ne $edge} continue
    lappend rows [list [expr {$edge in {west east} ? $y : $x}] $name $layer $direction $x $y $width $height]
  }
  set file [open $out_dir/pin_order_$edge.txt w]
  puts $file "# $design, $edge edge ([dict get $neighbours $edge]), from $database"
  puts $file [format "# die %.3f x %.3f um; x and y are the pin centre, width and height its size, in um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts $file [format "# %-18s %-6s %-6s %-7s %10s %10s %8s %8s" pin layer edge dir x y width height]
  foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
    lassign $row key name layer direction x y width height
    puts $file [format "  %-18s %-6s %-6s %-7s %10.3f %10.3f %8.3f %8.3f" $name $layer $edge [string tolower $direction] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  }
  close $file
  puts "$edge edge: [llength $rows] pins, $out_dir/pin_order_$edge.txt"
}
