# Hand-off files against their manifest

set files [lassign $argv folder level]
if {$folder eq "" || $level eq "" || ![llength $files]} {
  puts stderr "usage: tclsh handoff_files.tcl FOLDER LEVEL FILE..."
  exit 2
}

set failed 0

proc fail {message} {
  puts "FAIL $::level files: $message"
  incr ::failed
}

# Check that every expected file is there
foreach file $files {
  if {![file isfile $folder/$file]} {
    fail "$file missing"
  } elseif {[file size $folder/$file] == 0} {
    fail "$file empty"
  }
}

# Read the manifest
# Each line gives a file, its size in bytes, its SHA-256 and the commit.
set manifest $folder/manifest.txt
if {![file readable $manifest]} {
  fail "manifest.txt missing"
  puts "handoff files $level: FAIL"
  exit 1
}
set channel [open $manifest]
set listed {}
foreach row [split [read $channel] \n] {
  if {[string trim $row] eq "" || [string index $row 0] eq "#"} {
    continue
  }
  if {[llength $row] != 4} {
    fail "unreadable manifest line '$row'"
    continue
  }
  lassign $row file bytes sha commit
  dict set listed $file [list $bytes $sha $commit]
}
close $channel

# Hold every listed file to its size and checksum
dict for {file entry} $listed {
  lassign $entry bytes sha commit
  if {![file isfile $folder/$file]} {
    fail "$file is listed but missing"
    continue
  }
  if {[file size $folder/$file] != $bytes} {
    fail "$file differs from the manifest ([file size $folder/$file] bytes, listed $bytes)"
    continue
  }
  if {[lindex [exec sha256sum $folder/$file] 0] ne $sha} {
    fail "$file differs from the manifest (SHA-256)"
  }
}

# Every file of the folder must be listed, and every expected file
foreach path [glob -nocomplain -directory $folder -tails *] {
  if {$path ne "manifest.txt" && ![dict exists $listed $path]} {
    fail "$path is not in the manifest"
  }
}
foreach file $files {
  if {![dict exists $listed $file]} {
    fail "$file is not in the manifest"
  }
}
set commits [lsort -unique [lmap entry [dict values $listed] {lindex $entry 2}]]
puts "handoff files $level: [dict size $listed] files listed, commit [join $commits {, }]"

if {$failed} {
  puts "handoff files $level: FAIL, $failed faults"
  exit 1
}
puts "handoff files $level: PASS"
