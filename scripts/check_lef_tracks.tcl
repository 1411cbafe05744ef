set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/top/final.odb"}]
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "build/top/dcmp.lef"}]
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]

proc cannot_run {reason} {
  puts "FAIL  lef tracks: cannot run: $reason"
  exit 1
}

foreach file [list $database $lef] {
  if {![file exists $file]} {
    cannot_run "$file does not exist"
  }
}
if {[catch {read_db $database} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
  cannot_run "$database holds no block"
}
if {[catch {read_lef -library $lef} message]} {
  cannot_run "read_lef: $message"
}
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  cannot_run "$lef has no macro [$block getName]"
}
source flow/m7_shapes.tcl
puts "M7 of $lef against $database"

set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set die_height [expr {[$die yMax] - [$die yMin]}]
set bin [ord::microns_to_dbu 1.0]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# The spacing that a chip wire of minimum width keeps from a shape of this width.
proc spacing {width} {
  global m7
  return [$m7 findV55Spacing [expr {max($width, [$m7 getWidth])}] 0]
}

proc bins {left right} {
  global bin
  set indices {}
  for {set index [expr {$left / $bin}]} {$index <= $right / $bin} {incr index} {
    lappend indices $index
  }
  return $indices
}

proc merged_length {spans} {
  set length 0
  set reached ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$reached eq "" || $low > $reached} {
      incr length [expr {$high - $low}]
      set reached $high
    } elseif {$high > $reached} {
      incr length [expr {$high - $reached}]
      set reached $high
    }
  }
  return $length
}

# The part of the first span list that the second one does not cover.
proc uncovered_length {spans cover} {
  set both [concat $spans $cover]
  return [expr {[merged_length $both] - [merged_length $cover]}]
}

# Pieces of a box left after taking every box of a list out of it.
proc subtract {box others} {
  set pieces [list $box]
  foreach other $others {
    lassign $other other_left other_bottom other_right other_top
    set next {}
    foreach piece $pieces {
      lassign $piece left bottom right top
      if {$other_left >= $right || $other_right <= $left || $other_bottom >= $top || $other_top <= $bottom} {
        lappend next $piece
        continue
      }
      if {$left < $other_left} { lappend next [list $left $bottom $other_left $top] }
      if {$right > $other_right} { lappend next [list $other_right $bottom $right $top] }
      set middle_left [expr {max($left, $other_left)}]
      set middle_right [expr {min($right, $other_right)}]
      if {$bottom < $other_bottom} { lappend next [list $middle_left $bottom $middle_right $other_bottom] }
      if {$top > $other_top} { lappend next [list $middle_left $other_top $middle_right $top] }
    }
    set pieces $next
  }
  return $pieces
}

# RESERVED TRACKS
# The third of each three M7 tracks of the database's own grid, counted from its first track.
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  cannot_run "no M7 track grid"
}
set tracks [lsort -integer -unique [$grid getGridX]]
set reserved {}
for {set index 2} {$index < [llength $tracks]} {incr index 3} {
  lappend reserved [lindex $tracks $index]
}

# LEF OBSTRUCTIONS
# Each with the spacing a chip router keeps from it, from its design rule width where it has one.
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne $m7} continue
  set rule_width [$box getDesignRuleWidth]
  if {$rule_width <= 0} {
    set rule_width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
  }
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [spacing $rule_width]]
}
if {![llength $obstructions]} {
  cannot_run "$lef has no M7 obstruction"
}
set obstruction_spacing [tcl::mathfunc::min {*}[lmap obstruction $obstructions {lindex $obstruction 4}]]
set obstruction_bins [dict create]
foreach obstruction $obstructions {
  lassign $obstruction left bottom right top reach
  foreach index [bins [expr {$left - $reach - $half}] [expr {$right + $reach + $half}]] {
    dict lappend obstruction_bins $index $obstruction
  }
}

# BLOCK SHAPES
# A shape needs the spacing of its width, or its net's rule spacing where that is larger. It is covered when the
# shape, grown by what it needs beyond the obstructions' own spacing, lies inside the obstructions. The layout
# needs a stretch of a reserved track closed where the shape, grown by what it needs beyond the minimum spacing,
# comes closer than the minimum spacing to a chip wire on the track.
set min_spacing [spacing [$m7 getWidth]]
set shapes [m7_shapes $block $m7]
set uncovered 0
set examples {}
set needed [dict create]
foreach shape $shapes {
  lassign $shape source left bottom right top rule_spacing
  set needs [expr {max([spacing [expr {min($right - $left, $top - $bottom)}]], $rule_spacing)}]
  set extra [expr {max(0, $needs - $obstruction_spacing)}]
  set grown [list [expr {$left - $extra}] [expr {$bottom - $extra}] [expr {$right + $extra}] [expr {$top + $extra}]]
  set candidates {}
  foreach index [bins [lindex $grown 0] [lindex $grown 2]] {
    if {[dict exists $obstruction_bins $index]} {
      lappend candidates {*}[dict get $obstruction_bins $index]
    }
  }
  if {[llength [subtract $grown [lsort -unique $candidates]]]} {
    incr uncovered
    if {[llength $examples] < 3} {
      lappend examples "$source at ([microns $left] [microns $bottom]) ([microns $right] [microns $top])"
    }
  }
  set extra [expr {$needs - $min_spacing}]
  set reach [expr {$half + $min_spacing + $extra}]
  set first [lsearch -bisect -integer $reserved [expr {$left - $reach}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $reserved]} {incr index} {
    set track [lindex $reserved $index]
    if {$track - $reach >= $right} break
    if {$track + $reach <= $left} continue
    dict lappend needed $track [list [expr {max($bottom - $extra, [$die yMin])}] \
      [expr {min($top + $extra, [$die yMax])}]]
  }
}

# OPEN TRACKS
# A stretch of a reserved track is closed where an obstruction lies closer to a chip wire on it than the
# spacing the router keeps from that obstruction.
set open_whole 0
set open_part 0
set closed_length 0
set excess_tracks 0
set excess_length 0
foreach track $reserved {
  set spans {}
  foreach index [bins [expr {$track - $half}] [expr {$track + $half}]] {
    if {![dict exists $obstruction_bins $index]} continue
    foreach obstruction [dict get $obstruction_bins $index] {
      lassign $obstruction left bottom right top reach
      if {$right > $track - $half - $reach && $left < $track + $half + $reach} {
        lappend spans [list [expr {max($bottom, [$die yMin])}] [expr {min($top, [$die yMax])}]]
      }
    }
  }
  set spans [lsort -unique $spans]
  set closed [merged_length $spans]
  if {$closed == 0} {
    incr open_whole
  } elseif {$closed < $die_height} {
    incr open_part
  }
  incr closed_length $closed
  set needed_spans [expr {[dict exists $needed $track] ? [dict get $needed $track] : {}}]
  set excess [uncovered_length $spans $needed_spans]
  if {$excess > 0} {
    incr excess_tracks
    incr excess_length $excess
    if {[llength $examples] < 3} {
      lappend examples "track at x [microns $track] closed for [microns $excess] um beyond the layout's need"
    }
  }
}

set misses [expr {$uncovered + $excess_tracks}]
puts "  reserved tracks  [llength $reserved], open over the whole height $open_whole, in part $open_part,\
 closed [expr {[llength $reserved] - $open_whole - $open_part}] ([microns $closed_length] um closed in all)"
puts "  obstructions     [llength $obstructions] on M7, a chip router keeps [microns $obstruction_spacing] um or\
 more from them"
puts "  block shapes     [llength $shapes] on M7, $uncovered not covered with their spacing"
puts "  closed stretches on [dict size $needed] tracks needed by the layout, $excess_tracks tracks closed beyond\
 that ([microns $excess_length] um)"
if {[llength $examples]} {
  puts "  for example      [join $examples {; }]"
}

# SELF-TEST
# Three bad copies of the LEF, each checked in a session of its own, must fail with more misses: a reserved
# track obstructed over the whole height, the strip under a signal wire removed, and the strips without their
# design rule width, which gives them the wide spacing.
proc plant {name lef_text} {
  set work [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]/lef_tracks
  file mkdir $work
  set path $work/$name.lef
  set out [open $path w]
  puts -nonewline $out $lef_text
  close $out
  return $path
}

if {$self_test} {
  set source_file [open $lef]
  set text [read $source_file]
  close $source_file
  if {![regexp -indices {\n    LAYER M7[^\n]*;\n} $text header]} {
    cannot_run "self-test: no M7 obstruction in $lef"
  }
  set after_header [expr {[lindex $header 1] + 1}]

  set track [lindex $reserved [expr {[llength $reserved] / 2}]]
  set rect [format "     RECT  %s %s %s %s ;\n" [microns [expr {$track - $half}]] [microns [$die yMin]] \
    [microns [expr {$track + $half}]] [microns [$die yMax]]]
  set planted [list obstructed [plant obstructed \
    "[string range $text 0 $after_header-1]$rect[string range $text $after_header end]"]]

  set signal ""
  foreach shape $shapes {
    if {[lindex $shape 0] eq "signal"} {
      set signal $shape
      break
    }
  }
  if {$signal eq ""} {
    cannot_run "self-test: no signal wire on M7"
  }
  set x [expr {([lindex $signal 1] + [lindex $signal 3]) / 2}]
  set removed ""
  foreach line [split [string range $text $after_header end] \n] {
    if {![regexp {^     RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line - left bottom right top]} break
    if {[ord::microns_to_dbu $left] < $x && [ord::microns_to_dbu $right] > $x} {
      set removed $line
      break
    }
  }
  if {$removed eq ""} {
    cannot_run "self-test: no strip under the signal wire at x [microns $x]"
  }
  set start [string first "$removed\n" $text $after_header]
  lappend planted uncovered [plant uncovered [string replace $text $start [expr {$start + [string length $removed]}]]]

  set first_header [string range $text {*}$header]
  if {![string match *DESIGNRULEWIDTH* $first_header]} {
    cannot_run "self-test: the M7 obstruction has no design rule width to remove"
  }
  lappend planted wide [plant wide [string replace $text {*}$header "\n    LAYER M7 ;\n"]]

  set caught {}
  set missed {}
  foreach {name path} $planted {
    catch {exec env LEF=$path DATABASE=$database SELF_TEST=0 openroad -exit -no_init [info script]} output
    if {![regexp {(?n)^(PASS|FAIL)  lef tracks.*$} $output verdict]} {
      set verdict "no verdict"
    }
    puts "self-test $name: $verdict"
    if {[regexp {FAIL  lef tracks: (\d+) misses} $output - planted_misses] && $planted_misses > $misses} {
      lappend caught $name
    } else {
      lappend missed $name
    }
  }
  if {[llength $missed]} {
    puts "SELF-TEST FAIL: planted faults not caught: [join $missed {, }]"
    exit 1
  }
  puts "SELF-TEST PASS: every planted fault was caught ([join $caught {, }])"
  exit 0
}

# VERDICT
if {$misses} {
  puts "FAIL  lef tracks: $misses misses"
  exit 1
}
puts "PASS  lef tracks: $open_whole of [llength $reserved] reserved tracks open over the whole height, $open_part in\
 part, every block M7 shape covered"
