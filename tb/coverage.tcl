# Line and branch coverage of the RTL from the simulator's merged coverage file
#
# A point of rtl/ counts once for all instances of its module. Line points are
# the simulator's statement blocks. Branch points are both arms of every if
# and ?: and each case item. An exclusion names a module, a piece of the text
# of the point's lines and a reason, and must match at least one point.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh tb/coverage.tcl MERGED.dat EXCLUSIONS MINIMUM UNCOVERED_REPORT"
  exit 2
}
lassign $argv merged exclusions minimum report
if {![string is double -strict $minimum]} {
  puts stderr "coverage: the minimum '$minimum' is not a number"
  exit 2
}

# exclusions: module | text | reason
set rules {}
set handle [open $exclusions]
set number 0
while {[gets $handle row] >= 0} {
  incr number
  if {[string trim $row] eq "" || [string index [string trim $row] 0] eq "#"} {
    continue
  }
  set fields [split $row |]
  if {[llength $fields] != 3} {
    puts stderr "coverage: $exclusions line $number: want module | text | reason"
    exit 2
  }
  lassign [lmap field $fields {string trim $field}] module text reason
  if {$module eq "" || $text eq "" || $reason eq ""} {
    puts stderr "coverage: $exclusions line $number: module, text and reason must all be given"
    exit 2
  }
  lappend rules [list $module $text $reason $number]
}
close $handle

# source lines, read once a file
proc source_line {file line} {
  global sources
  if {![info exists sources($file)]} {
    if {[catch {open $file} handle]} {
      puts stderr "coverage: cannot read $file"
      exit 2
    }
    set sources($file) [split [read $handle] \n]
    close $handle
  }
  return [string trim [lindex $sources($file) [expr {$line - 1}]]]
}

# points, merged over instances by file, line, column and kind
if {[catch {open $merged} handle]} {
  puts stderr "coverage: cannot read $merged"
  exit 2
}
set points 0
while {[gets $handle row] >= 0} {
  if {![regexp {^C '(.*)' (\d+)$} $row -> keys count]} {
    continue
  }
  set fields {}
  foreach pair [split $keys \x01] {
    if {$pair eq ""} {
      continue
    }
    lassign [split $pair \x02] key value
    dict set fields $key $value
  }
  set file [dict get $fields f]
  if {![regexp {(^|/)rtl/[^/]+\.v$} $file]} {
    continue
  }
  set type [dict get $fields t]
  set what [dict get $fields o]
  set module [lindex [split [dict get $fields page] /] end]
  set id [list $file [dict get $fields l] [dict get $fields n] $what]
  if {![info exists hits($id)]} {
    set hits($id) 0
    set kind($id) $type
    set owner($id) $module
    set span($id) [expr {[dict exists $fields S] ? [dict get $fields S] : ""}]
  }
  if {$count > 0} {
    set hits($id) 1
  }
  incr points
}
close $handle
if {$points == 0} {
  puts stderr "coverage: $merged holds no point of rtl/"
  exit 2
}

# counts, with exclusions taken out
set used {}
array set total {line 0 branch 0}
array set covered {line 0 branch 0}
set missing {}
set excluded 0
foreach id [lsort -dictionary [array names hits]] {
  lassign $id file line column what
  set text [source_line $file $line]
  # the point's own line and the lines of its block, for the exclusions
  set lines [list $text]
  foreach range [split $span($id) ,] {
    if {[regexp {^(\d+)(?:-(\d+))?$} $range -> first last]} {
      if {$last eq ""} {
        set last $first
      }
      for {set n $first} {$n <= $last} {incr n} {
        if {$n != $line} {
          lappend lines [source_line $file $n]
        }
      }
    }
  }
  set block [join $lines " "]
  set skip 0
  foreach rule $rules {
    lassign $rule module piece reason number
    if {$module eq $owner($id) && [string first $piece $block] >= 0} {
      set skip 1
      dict set used $number 1
      break
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set classes {}
  if {$kind($id) eq "line"} {
    lappend classes line
  }
  if {$kind($id) eq "branch" || $what eq "case"} {
    lappend classes branch
  }
  foreach class $classes {
    incr total($class)
    incr covered($class) $hits($id)
  }
  if {!$hits($id)} {
    lappend missing [format "rtl/%s:%d  %s  %s  %s" [file tail $file] $line $owner($id) [join $classes ,] $text]
  }
}
foreach rule $rules {
  lassign $rule module piece reason number
  if {![dict exists $used $number]} {
    puts stderr "coverage: $exclusions line $number ($module, '$piece') matches no point"
    exit 2
  }
}

set handle [open $report w]
puts $handle [join $missing \n]
close $handle

set failed 0
foreach class {line branch} {
  if {$total($class) == 0} {
    puts stderr "coverage: no $class point in rtl/"
    exit 2
  }
  set percent [expr {100.0 * $covered($class) / $total($class)}]
  puts [format "FIGURE coverage_%s_percent %.1f" $class $percent]
  puts [format "%s coverage %.1f%% (%d of %d points)" $class $percent $covered($class) $total($class)]
  if {$percent < $minimum} {
    puts "coverage: $class coverage below $minimum%"
    set failed 1
  }
}
puts "$excluded points excluded, [llength $missing] not reached: $report"
exit $failed
