# Counts the buffers and inverters of a stage's database (ODB) by the prefix
# of their names and, with TREES set, traces each through its buffer tree to
# the net that feeds the tree, for scripts/buffer_classes.py.
set out [open $::env(OUT) w]

proc buffer_like { master } {
  set name [$master getName]
  return [regexp {__(buf|inv|clkbuf|clkinv|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $name]
}

proc prefix { name } {
  regsub -all {\\} $name {} name
  regsub {[0-9]+$} $name {} name
  regsub {_[0-9]+_[0-9_]*$} $name {_} name
  return $name
}

# STAGE COUNTS
read_db $::env(ODB)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(ODB)]]
set counts [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [buffer_like $master] } {
    dict incr counts [prefix [$inst getName]]
  }
}
dict for {key count} $counts {
  puts $out "stage\t$stage\t$key\t$count"
}
puts $out "cells\t$stage\t$cells"
if { ![info exists ::env(TREES)] } {
  close $out
  exit
}

# TREES
# A buffer's root is the net that feeds the first cell of its chain which is
# not a buffer or inverter.
proc input_net { inst } {
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc driver_inst { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return "NULL"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![buffer_like $master] } {
    continue
  }
  set net [input_net $inst]
  set depth 0
  while { $net ne "NULL" && $depth < 200 } {
    set driver [driver_inst $net]
    if { $driver eq "NULL" || ![buffer_like [$driver getMaster]] } {
      break
    }
    set net [input_net $driver]
    incr depth
  }
  if { $net eq "NULL" } {
    set root "(none)"
  } else {
    set root [$net getName]
  }
  set box [$inst getBBox]
  puts $out "tree\t[$inst getName]\t[$master getName]\t$root\t$depth\t[$box xMin]\t[$box yMin]"
}

# ROOT NETS
# Sinks that are not buffers, below each root, and their spread.
foreach net [$block getNets] {
  set driver [driver_inst $net]
  if { $driver ne "NULL" && [buffer_like [$driver getMaster]] } {
    continue
  }
  set pending [list $net]
  set sinks 0
  set ports 0
  set buffers 0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  while { [llength $pending] } {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach port [$current getBTerms] {
      if { $current eq $net || [$port getIoType] ne "OUTPUT" } {
        continue
      }
      incr sinks
      incr ports
      set box [$port getBBox]
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    foreach term [$current getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [buffer_like [$inst getMaster]] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      incr sinks
      set box [$inst getBBox]
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
  }
  if { $buffers > 0 } {
    set spread [expr { $sinks ? (($x1 - $x0) + ($y1 - $y0)) / 1000.0 : 0 }]
    if { $driver eq "NULL" } {
      set source "port"
    } else {
      set source "[$driver getName] [[$driver getMaster] getName]"
    }
    puts $out "root\t[$net getName]\t$buffers\t$sinks\t$spread\t$source\t$ports"
  }
}
close $out
