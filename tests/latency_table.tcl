#!/usr/bin/env tclsh
# Latency table from the latency runs

# Read the options
set per_rate 8
if {[lindex $argv 0] eq "-per-rate"} {
    set per_rate [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] < 2 || ![string is integer -strict $per_rate]} {
    puts stderr "usage: latency_table.tcl \[-per-rate N\] OUTPUT.rst LOG..."
    exit 2
}
set output [lindex $argv 0]
set logs [lrange $argv 1 end]

# Fields of each measurement line, and those that hold lists of numbers
set fields(LATENCY) {rate seed k link phase_ps skew arrival release target mesh flits flit_min flit_max
    zero_target pad zero_mesh zero_flits zero_flit_min zero_flit_max read_to_mesh unknown checked}
set fields(SWITCH) {rates seed k link phase_ps skew target mesh flits flit_min flit_max unknown checked}
set text_fields {rate rates}
set list_fields {skew phase_ps mesh flits}

set failed 0
set latency_rows {}
set switch_rows {}
set runs_of(full) 0
set runs_of(half) 0
set switches_of(full) 0
set switches_of(half) 0
set zero_pad_max -1

foreach log $logs {
    set run [file rootname [file tail $log]]
    set problems {}
    set lines {}

    # Name of the run, and its exit status in the file beside the log
    if {![regexp {^(latency|switch)_(full|half)_([0-9]+)$} $run -> kind rate seed]} {
        puts stderr "latency: $log is not named latency_RATE_SEED or switch_RATE_SEED"
        set failed 1
        continue
    }
    set line_kind [expr {$kind eq "latency" ? "LATENCY" : "SWITCH"}]

    set status_file "[file rootname $log].status"
    if {![file readable $status_file]} {
        lappend problems "no exit status"
    } else {
        set handle [open $status_file]
        set status [string trim [read $handle]]
        close $handle
        if {![string is integer -strict $status]} {
            lappend problems "unreadable exit status"
        } elseif {$status != 0} {
            lappend problems "exit status $status"
        }
    }
    if {![file readable $log]} {
        lappend problems "no log"
    } else {
        set handle [open $log]
        set lines [split [read $handle] "\n"]
        close $handle
    }

    # Verdict: last line BENCH PASS, and no error anywhere
    set last ""
    foreach line $lines {
        if {$line ne "" && ![string match "- *" $line]} {
            set last $line
        }
        if {[string match "ERROR *" $line] || [string match "BENCH FAIL*" $line] || [string match "*%Error*" $line]} {
            lappend problems "error in the log: [string range $line 0 80]"
            break
        }
    }
    if {$last ne "BENCH PASS"} {
        lappend problems "last line is not BENCH PASS"
    }

    # Measurement lines, one for each link
    set measured [dict create]
    foreach line $lines {
        if {![regexp "^(LATENCY|SWITCH) (.*)\$" $line -> found_kind body]} {
            continue
        }
        if {$found_kind ne $line_kind} {
            lappend problems "$found_kind line in a $kind run"
            continue
        }
        set value [dict create]
        set line_ok 1
        foreach pair [split $body " "] {
            if {![regexp {^([a-z_]+)=([^=]+)$} $pair -> key item] || [lsearch -exact $fields($line_kind) $key] < 0
                    || [dict exists $value $key]} {
                lappend problems "unreadable field '$pair'"
                set line_ok 0
                break
            }
            if {[lsearch -exact $text_fields $key] < 0} {
                set numbers [split $item ,]
                if {[lsearch -exact $list_fields $key] < 0 && [llength $numbers] != 1} {
                    set numbers {x}
                }
                foreach number $numbers {
                    if {![string is integer -strict $number]} {
                        lappend problems "field $key is not a number: $item"
                        set line_ok 0
                    }
                }
            }
            dict set value $key $item
        }
        foreach key $fields($line_kind) {
            if {$line_ok && ![dict exists $value $key]} {
                lappend problems "field $key missing"
                set line_ok 0
            }
        }
        if {!$line_ok} {
            continue
        }
        set link [dict get $value link]
        if {[dict exists $measured $link]} {
            lappend problems "link $link measured twice"
        }
        dict set measured $link $value
    }
    if {[lsort -integer [dict keys $measured]] ne {0 1 2 3}} {
        lappend problems "links measured: [lsort -integer [dict keys $measured]], expected 0 1 2 3"
    }

    # Rules of each link's measurement
    dict for {link value} $measured {
        foreach key $fields($line_kind) {
            set field($key) [dict get $value $key]
        }
        if {$field(seed) != $seed} {
            lappend problems "link $link: seed $field(seed) in the log of seed $seed"
        }
        if {$field(flits) == 0 || $field(flit_min) != $field(target) || $field(flit_max) != $field(target)} {
            lappend problems "link $link: $field(flits) flits from $field(flit_min) to $field(flit_max) cycles, TARGET $field(target)"
        }
        if {$field(unknown) != 0} {
            lappend problems "link $link: $field(unknown) words not found among the words sent"
        }
        if {$kind eq "latency"} {
            if {$field(rate) ne $rate} {
                lappend problems "link $link: rate $field(rate) in a $rate run"
            }
            if {$field(mesh) != $field(target)} {
                lappend problems "link $link: start word at S + $field(mesh), TARGET $field(target)"
            }
            if {$field(zero_flits) == 0 || $field(zero_flit_min) != $field(zero_target)
                    || $field(zero_flit_max) != $field(zero_target) || $field(zero_mesh) != $field(zero_target)} {
                lappend problems "link $link: at TARGET $field(zero_target), start word at S + $field(zero_mesh) and $field(zero_flits) flits from $field(zero_flit_min) to $field(zero_flit_max)"
            }
            if {$field(read_to_mesh) != 5 + $field(pad)} {
                lappend problems "link $link: $field(read_to_mesh) cycles from read to mesh at PAD $field(pad)"
            }
        } else {
            set steps [split $field(rates) ,]
            if {[lindex $steps 0] ne $rate || [llength $steps] != 3 || [llength [split $field(mesh) ,]] != 3
                    || [llength [split $field(flits) ,]] != 3 || [llength [split $field(skew) ,]] != 3} {
                lappend problems "link $link: three steps from $rate rate expected, rates $field(rates)"
            } else {
                foreach step_mesh [split $field(mesh) ,] step_flits [split $field(flits) ,] {
                    if {$step_mesh != $field(target) || $step_flits == 0} {
                        lappend problems "link $link: start words at S + $field(mesh) with flits $field(flits), TARGET $field(target)"
                        break
                    }
                }
            }
        }
    }

    # Row of the run
    set result [expr {[llength $problems] == 0 ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        puts stderr "latency: $run failed: [join [lsort -unique $problems] {; }]"
        set failed 1
    }
    if {$result ne "PASS"} {
        if {$kind eq "latency"} {
            set row [list $rate $seed - - - - - - - - $result]
        } else {
            set row [list $rate $seed - - - - - $result]
        }
    } else {
        set phases {}
        set skews {}
        set arrivals {}
        set total_flits 0
        set total_checked 0
        set flit_low {}
        set flit_high {}
        foreach link {0 1 2 3} {
            set value [dict get $measured $link]
            lappend phases [dict get $value phase_ps]
            set total_checked [expr {$total_checked + [dict get $value checked]}]
            lappend flit_low [dict get $value flit_min]
            lappend flit_high [dict get $value flit_max]
            if {$kind eq "latency"} {
                set lane_skews [split [dict get $value skew] ,]
                lappend skews [expr {[tcl::mathfunc::max {*}$lane_skews] - [tcl::mathfunc::min {*}$lane_skews]}]
                lappend arrivals [dict get $value arrival]
                set total_flits [expr {$total_flits + [dict get $value flits]}]
            }
        }
        set low [tcl::mathfunc::min {*}$flit_low]
        set high [tcl::mathfunc::max {*}$flit_high]
        set latency [expr {$low == $high ? $low : "$low to $high"}]
        if {$kind eq "latency"} {
            set zero_read {}
            foreach link {0 1 2 3} {
                set value [dict get $measured $link]
                if {[dict get $value pad] == 0} {
                    lappend zero_read [dict get $value read_to_mesh]
                }
            }
            set zero_read [lsort -unique -integer $zero_read]
            if {[llength $zero_read] > 0 && [lindex $zero_read end] > $zero_pad_max} {
                set zero_pad_max [lindex $zero_read end]
            }
            set row [list $rate $seed [dict get $value k] [join $phases ", "] [join $skews ", "] \
                [join $arrivals ", "] $total_flits $latency [dict get $value zero_target] \
                [expr {[llength $zero_read] ? [join $zero_read ", "] : "-"}] $result]
        } else {
            # Largest lane skew and start-word offset of each step, over the links
            set steps {}
            foreach step {0 1 2} {
                set step_skew 0
                set step_mesh {}
                set step_flits 0
                foreach link {0 1 2 3} {
                    set value [dict get $measured $link]
                    set step_skew [expr {max($step_skew, [lindex [split [dict get $value skew] ,] $step])}]
                    lappend step_mesh [lindex [split [dict get $value mesh] ,] $step]
                    set step_flits [expr {$step_flits + [lindex [split [dict get $value flits] ,] $step]}]
                }
                lappend steps [list $step_skew [join [lsort -unique $step_mesh] "/"] $step_flits]
            }
            set row [list [join [split [dict get $value rates] ,] ", "] $seed [dict get $value k] \
                [join [lmap step $steps {lindex $step 0}] ", "] [join [lmap step $steps {lindex $step 1}] ", "] \
                [join [lmap step $steps {lindex $step 2}] ", "] $latency $result]
        }
    }
    if {$kind eq "latency"} {
        lappend latency_rows $row
        if {$result eq "PASS"} {
            incr runs_of($rate)
        }
    } else {
        lappend switch_rows $row
        if {$result eq "PASS"} {
            incr switches_of($rate)
        }
    }
}

# Require enough passing runs of each kind
foreach rate {full half} {
    if {$runs_of($rate) < $per_rate} {
        puts stderr "latency: $runs_of($rate) passing latency runs at $rate rate, $per_rate needed"
        set failed 1
    }
    if {$switches_of($rate) < 1} {
        puts stderr "latency: no passing rate-switch run from $rate rate"
        set failed 1
    }
}

# Write one list table
proc write_table {out headers rows} {
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    foreach row [linsert $rows 0 $headers] {
        puts $out "   * - [lindex $row 0]"
        foreach cell [lrange $row 1 end] {
            puts $out "     - $cell"
        }
    }
    puts $out ""
}

set out [open $output w]
puts $out ".. Generated by tests/latency_table.tcl from the latency runs (make latency)."
puts $out ".. Do not edit; run make latency again instead."
puts $out ""
puts $out "Measured latency"
puts $out "================"
puts $out ""
puts $out "Every flit of every link reaches the mesh port on the same cycle after its"
puts $out "sync in every run below, whatever the recovered-clock phase and the lane"
puts $out "skew. The runs are made by ``make latency`` in the simulator, and each row"
puts $out "names its run by rate and seed (``+test=latency +rate=RATE +seed=SEED``, or"
puts $out "``+test=latency_switch`` for the rate switches)."
puts $out ""
puts $out "In every run the testbench compares each word at the mesh port with the"
puts $out "reference model on its cycle. It also times each flit on its own: it finds a"
puts $out "payload word by its content among the words that the PHY sent, and counts"
puts $out "the cycles from the sync of the word's frame to the word, less the word's"
puts $out "offset in the read pattern. A start word takes the frame of the word after"
puts $out "it. That count is the flit latency, and it must equal ``TARGET`` for every"
puts $out "flit on every link."
puts $out ""
puts $out "Latency runs"
puts $out "------------"
puts $out ""
puts $out "Each run draws every link's recovered-clock phase, PHY latency, bit offsets"
puts $out "and a lane skew of up to ``DESKEW_DEPTH`` - 1 words from its seed. It trains"
puts $out "at ``TARGET`` = 100, then again at the largest ``RELEASE`` + 8, so that the"
puts $out "slowest link runs at pad 0. Flits are timed in both trainings, and each"
puts $out "must arrive at its own training's ``TARGET``. The flits column counts those"
puts $out "of the first training. The lane skew is the largest minus the smallest lane"
puts $out "delay of a link."
puts $out "\"Read to mesh\" is the number of cycles from the elastic-buffer read to the"
puts $out "mesh port on the links at pad 0."
puts $out ""
if {$zero_pad_max >= 0} {
    puts $out "The largest zero-pad latency in these runs is $zero_pad_max cycles."
    puts $out ""
}
write_table $out {rate seed K "phase (ps), links 0 to 3" "lane skew (words)" ARRIVAL flits
    "flit latency" "second TARGET" "read to mesh at pad 0" result} $latency_rows
puts $out "Rate switch under traffic"
puts $out "-------------------------"
puts $out ""
puts $out "Each run trains all four links at ``TARGET`` = 100, switches the rate while"
puts $out "traffic flows and switches back, with a retrain request at the same sync as"
puts $out "the second switch. The PHY starts the new clock at the request, with a new"
puts $out "phase and lane skew, and stops the old one up to one and a half sync periods"
puts $out "later. The lists give each of the three trainings in turn: the largest lane"
puts $out "skew of the four links, the cycle after the sync at which the start word"
puts $out "reached the mesh port, and the flits timed."
puts $out ""
write_table $out {rates seed K "lane skew (words)" "start word at S +" flits "flit latency" result} $switch_rows
close $out
exit $failed
