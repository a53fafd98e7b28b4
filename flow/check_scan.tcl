# Scan chain check on a database: eight chains from scan_in to scan_out through SCD and Q,
# every scan flop in exactly one, one clock domain a chain, clk_reg alone in chain 0, chains 1 to 7
# within one flop of each other, and no chain ending on a synchronizer's first stage.
# Buffers and delay cells may sit between flops, and the test_mode gate before scan_out.
# Prints MISS lines and exits 1 on any miss.
source [file dirname [info script]]/settings.tcl

set report $::env(REPORT)
read_db $::env(DB)
set block [ord::get_db_block]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the scan data pins and output port reached from a net through buffers only
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|dlygate|clkdlybuf|dlymetal)} $master]
                || ([string match sky130_fd_sc_hd__and2_* $master] && [string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  miss "no scan flops in the database"
}

set first_stages {}
foreach inst $scan_flops {
  foreach pattern $sync_first_stages {
    if {[regexp $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
if {[llength $first_stages] != 5} {
  miss "[llength $first_stages] synchronizer first stages found by name, expected 5"
}

set seen [dict create]
set lengths {}
set lines {}
for {set index 0} {$index < 8} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    miss "chain $index: scan_in\[$index\] missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set domains {}
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      miss "chain $index: [llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        miss "chain $index ends at $item"
      }
      break
    }
    if {[dict exists $seen $item]} {
      miss "chain $index: [$item getName] is in a chain twice"
      break
    }
    dict set seen $item $index
    incr length
    dict set domains [clock_root [[$item findITerm CLK] getNet]] 1
    set last $item
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      miss "chain $index: [$item getName] has no Q net"
      break
    }
  }
  set domains [dict keys $domains]
  set expected [expr {$index == 0 ? "clk_reg" : "clk_core"}]
  if {$domains ne $expected} {
    miss "chain $index: clocked by {$domains}, expected $expected"
  }
  if {$last ne "" && $last in $first_stages} {
    miss "chain $index ends on synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  lappend lines "chain $index $length flops, $domains"
}

if {[dict size $seen] != [llength $scan_flops]} {
  miss "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
}
set core_lengths [lrange $lengths 1 end]
if {[llength $core_lengths] == 7 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  miss "chains 1 to 7 differ by more than one flop: $core_lengths"
}
foreach inst $first_stages {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set loads [$iterm getInst] 1
    }
  }
  if {[dict size $loads] != 1} {
    miss "synchronizer first stage [$inst getName] drives [dict size $loads] instances"
  }
}

set file [open $report w]
foreach line $lines {
  puts $file $line
}
foreach text $misses {
  puts $file "MISS $text"
}
puts $file "scan check: [llength $scan_flops] scan flops, [llength $misses] misses"
close $file
puts [exec cat $report]
if {[llength $misses] > 0} {
  exit 1
}
