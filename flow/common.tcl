# =============================================================================
# common.tcl : loading and saving of the layout stages
# =============================================================================
# The derivative's settings file sources the base's and overrides some
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
} else {
  source flow/settings.tcl
}
set_thread_count $thread_count

proc load_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  load_libraries
  read_db $::build_dir/$stage/$::design_top.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  set folder $::build_dir/$stage
  file mkdir $folder
  write_db  $folder/$::design_top.odb
  write_def $folder/$::design_top.def
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Instances of one master whose names match a pattern, ordered by the numbers
# that the pattern captures
proc find_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set indexes [lrange [regexp -inline $pattern [$inst getName]] 1 end]
    if {[llength $indexes]} {
      lappend found [list {*}$indexes $inst]
    }
  }
  if {[llength [lindex $found 0]] > 2} {
    set found [lsort -integer -index 1 $found]
  }
  return [lsort -integer -index 0 $found]
}

# Clock port that drives a register's clock pin, through buffers, inverters and
# clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set next ""
    foreach term [$cell getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set name [[$term getMTerm] getName]
        if {$name in {A CLK}} { set next [$term getNet] }
      }
    }
    set net $next
    if {$net eq ""} break
  }
  return ""
}
