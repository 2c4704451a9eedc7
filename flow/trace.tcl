proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Driver of a net: {port BTERM} or {pin ITERM}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# Port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Source of a net through buffers and inverters: {port NAME} or {flop INST}
proc net_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc data_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [net_source $net]
}

# A synchronizer's first stage samples an asynchronous input or a flop of another clock
proc first_sync_stage {inst clock} {
  global scan_async_inputs
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "flop"} {
    return [expr {[clock_port [$source findITerm CLK]] ne $clock}]
  }
  return [expr {$kind eq "port" && [lsearch -exact $scan_async_inputs $source] >= 0}]
}

# Bus bits are stored with escaped brackets when a design comes from DEF
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}
