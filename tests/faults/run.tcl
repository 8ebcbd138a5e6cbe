set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

# one copy of the committed tree a fault, in build/faults/ID
set work [file normalize build/faults]

# FAULT_JOBS checks at once, the unchanged tree's among them
set jobs [expr {[info exists ::env(FAULT_JOBS)] ? $::env(FAULT_JOBS) : 4}]
set cargo_jobs [expr {[info exists ::env(FAULT_CARGO_JOBS)] ? $::env(FAULT_CARGO_JOBS) : 2}]

set commands {
  busplan {cargo build --locked --release --bin busplan}
  cargo-test {cargo test --locked --release --no-fail-fast}
  small-case {bash tests/cases/small/run.sh}
  bench {make -j 4 sim-chip}
}
# the unchanged tree's cargo test took 1,048 to 1,312 s beside a full-size route
set limits {busplan 900 cargo-test 1800 small-case 1200 bench 1800}

set rows {}
set lines [split [string trimright [read [set f [open tests/faults/table.tsv]]][close $f] \n] \n]
set header [split [lindex $lines 0] \t]
foreach line [lrange $lines 1 end] {
  set row [dict create]
  foreach key $header value [split $line \t] { dict set row $key $value }
  if {[llength $argv] && [dict get $row id] ni $argv} { continue }
  lappend rows $row
}

# pass or fail of each test or step, read from a check's log
proc units {check log} {
  set result [dict create]
  if {![file exists $log]} { return $result }
  set text [read [set f [open $log]]][close $f]
  switch $check {
    cargo-test {
      foreach {match name verdict} [regexp -all -inline -line {^test (\S+) \.\.\. (ok|FAILED)$} $text] {
        dict set result $name [expr {$verdict eq "ok"}]
      }
    }
    small-case {
      foreach {match verdict name} [regexp -all -inline -line {^(pass|FAIL) (\S+)} $text] {
        dict set result $name [expr {$verdict eq "pass"}]
      }
    }
    bench {
      foreach {match verdict name} [regexp -all -inline -line {^  (passed|FAILED)  (\S+)} $text] {
        dict set result $name [expr {$verdict eq "passed"}]
      }
    }
  }
  return $result
}

proc copy_tree {dest} {
  file delete -force $dest
  file mkdir $dest
  exec git archive --format=tar HEAD | tar -x -C $dest
}

# apply the fault on the line that carries its anchor text
proc apply_fault {row dest} {
  set path $dest/[dict get $row file]
  if {![file exists $path]} { return "file [dict get $row file] is gone" }
  set lines [split [read [set f [open $path]]][close $f] \n]
  set hits [lsearch -all -exact [lmap line $lines {string trim $line}] [dict get $row anchor]]
  if {[llength $hits] != 1} {
    return "anchor found [llength $hits] times in [dict get $row file]"
  }
  set index [lindex $hits 0]
  set line [lindex $lines $index]
  set at [string first [dict get $row original] $line]
  if {$at < 0} { return "original text not on the anchor line" }
  set end [expr {$at + [string length [dict get $row original]] - 1}]
  lset lines $index [string replace $line $at $end [dict get $row mutated]]
  set f [open $path w]
  puts -nonewline $f [join $lines \n]
  close $f
  return ""
}

# one busplan of the unchanged tree serves every small-case run whose
# fault lies outside the Rust sources
proc needs_own_build {row} {
  regexp {^(src/|Cargo\.)} [dict get $row file]
}

# start a check in DIR in the background; its exit code lands in DIR.rc
proc start {item} {
  global commands limits cargo_jobs
  lassign $item dir check environment
  set command [dict get $commands $check]
  set limit [dict get $limits $check]
  file delete $dir.rc $dir.pid
  set exports "CARGO_TARGET_DIR='$dir-target' CARGO_BUILD_JOBS=$cargo_jobs SMALL_CORES=2 TB_JOBS=2"
  foreach {name value} $environment { append exports " $name='$value'" }
  exec sh -c "cd '$dir' && { $exports timeout $limit $command > '$dir.log' 2>&1 & echo \$! > '$dir.pid'; wait \$!; echo \$? > '$dir.rc'; }" &
}

# a fault is caught once a test or step fails that has passed on the
# unchanged tree, so its run is stopped there; timeout passes the signal
# on to everything the check started
proc caught_early {dir check} {
  global work
  if {[string match base-* [file tail $dir]] || ![file exists $dir.pid]} { return "" }
  set base [dict filter [units $check $work/base-$check.log] value 1]
  dict for {unit ok} [units $check $dir.log] {
    # a fault that does not build must be seen as such, never as caught
    if {$unit eq "build"} { continue }
    if {!$ok && [dict exists $base $unit]} {
      catch {exec kill -TERM [string trim [read [set f [open $dir.pid]]][close $f]]}
      return $unit
    }
  }
  return ""
}
proc finished {dir} {
  expr {[file exists $dir.rc] && [file size $dir.rc] > 0}
}

# run items, at most $jobs at once, starting the next as soon as one ends;
# an item waits for the items it needs, and fails at once if one failed
proc run_pool {items} {
  global jobs
  set waiting $items
  set running {}
  set checks [dict create]
  set codes [dict create]
  set started [dict create]
  while {[llength $waiting] || [llength $running]} {
    set index 0
    while {[llength $running] < $jobs && $index < [llength $waiting]} {
      set item [lindex $waiting $index]
      set needs [lindex $item 3]
      if {[dict size [dict filter $codes key {*}$needs]] != [llength $needs]} {
        incr index
        continue
      }
      set waiting [lreplace $waiting $index $index]
      set dir [lindex $item 0]
      if {[llength [dict filter [dict filter $codes key {*}$needs] value {[1-9]*}]]} {
        dict set codes $dir needs
        set ::seconds($dir) 0
        continue
      }
      start $item
      dict set started $dir [clock seconds]
      dict set checks $dir [lindex $item 1]
      lappend running $dir
    }
    after 2000
    foreach dir $running {
      if {![info exists ::early($dir)]} {
        set unit [caught_early $dir [dict get $checks $dir]]
        if {$unit ne ""} { set ::early($dir) $unit }
      }
      if {[finished $dir]} {
        dict set codes $dir [string trim [read [set f [open $dir.rc]]][close $f]]
        set ::seconds($dir) [expr {[clock seconds] - [dict get $started $dir]}]
        set running [lsearch -all -inline -exact -not $running $dir]
      }
    }
  }
  return $codes
}

file mkdir $work
set passed 0
set failed 0
set skipped 0
set start [clock seconds]

set judged {}
set checks {}
foreach row $rows {
  if {[string match equivalent* [dict get $row note]]} {
    puts "skip [dict get $row id]: [dict get $row note]"
    incr skipped
    continue
  }
  lappend judged $row
  if {[dict get $row check] ni $checks} { lappend checks [dict get $row check] }
}

# the unchanged tree and every fault, longest checks first; one busplan
# of the unchanged tree serves the small-case runs
set items {}
set prebuilt $work/base-busplan-target/release/busplan
if {"small-case" in $checks} {
  copy_tree $work/base-busplan
  lappend items [list $work/base-busplan busplan [list CARGO_BUILD_JOBS [expr {max($jobs, 2)}]] {}]
}
foreach check $checks {
  set dir $work/base-$check
  copy_tree $dir
  if {$check eq "small-case"} {
    lappend items [list $dir $check [list BUSPLAN $prebuilt] $work/base-busplan]
  } else {
    lappend items [list $dir $check {} {}]
  }
}
foreach row $judged {
  set id [dict get $row id]
  set check [dict get $row check]
  set dir $work/$id
  copy_tree $dir
  set problem [apply_fault $row $dir]
  if {$problem ne ""} {
    puts "FAIL $id: cannot apply, $problem"
    incr failed
    continue
  }
  if {$check eq "small-case" && ![needs_own_build $row]} {
    lappend items [list $dir $check [list BUSPLAN $prebuilt] $work/base-busplan]
  } else {
    lappend items [list $dir $check {} {}]
  }
}
set order {busplan 0 bench 1 small-case 2 cargo-test 3}
set items [lsort -command {apply {{a b} {
  expr {[dict get $::order [lindex $a 1]] - [dict get $::order [lindex $b 1]]}
}}} $items]
set codes [run_pool $items]

if {"small-case" in $checks} {
  puts "busplan of the unchanged tree: exit [dict get $codes $work/base-busplan], $seconds($work/base-busplan) s"
}
set base_units [dict create]
foreach check $checks {
  set log $work/base-$check.log
  set passing [dict filter [units $check $log] value 1]
  dict set base_units $check $passing
  puts "base $check: exit [dict get $codes $work/base-$check], [dict size $passing] tests or steps pass, $seconds($work/base-$check) s"
}

# a baseline cut short leaves units unjudged, so it fails the run
foreach check $checks {
  if {[dict get $codes $work/base-$check] == 124} {
    puts "FAIL base-$check: the unchanged tree's $check timed out, log $work/base-$check.log"
    incr failed
  }
}

foreach item $items {
  lassign $item dir check
  set id [file tail $dir]
  if {[string match base-* $id]} { continue }
  set code [dict get $codes $dir]
  if {$code eq "needs"} {
    puts "FAIL $id: not judged, busplan of the unchanged tree does not build, log $work/base-busplan.log"
    incr failed
  } elseif {[info exists early($dir)]} {
    puts "pass $id: caught by $check ($early($dir) failing now, run stopped there), $seconds($dir) s"
    incr passed
  } elseif {![dict size [dict get $base_units $check]]} {
    puts "FAIL $id: not judged, no test or step of $check passes on the unchanged tree"
    incr failed
  } elseif {$code == 124} {
    puts "FAIL $id: $check timed out, log $dir.log"
    incr failed
  } elseif {$code != 0 && [regexp {could not compile|\nFAIL build |%Error: Exiting due to} [read [set f [open $dir.log]]][close $f]]} {
    puts "FAIL $id: does not build, so the row must leave the table and another be drawn"
    incr failed
  } else {
    set now [units $check $dir.log]
    set lost {}
    dict for {unit ok} [dict get $base_units $check] {
      if {![dict exists $now $unit] || ![dict get $now $unit]} { lappend lost $unit }
    }
    if {[llength $lost]} {
      puts "pass $id: caught by $check ([llength $lost] failing now, e.g. [lindex $lost 0]), $seconds($dir) s"
      incr passed
    } else {
      puts "FAIL $id: $check misses the fault (exit $code), log $dir.log"
      incr failed
    }
  }
}
puts "faults took [expr {[clock seconds] - $start}] s"
puts "faults: $passed passed, $failed failed, $skipped skipped"
exit [expr {$failed > 0}]
