# =============================================================================
# scan.tcl : scan flip-flops in place of every register
# =============================================================================
source flow/common.tcl
load_stage grid

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFHxN has DFFHQNxN's D, CLK and QN and adds SE and SI. odb swaps masters
# only between cells of the same pins, so each register is made anew under its
# own name and nets.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
    if {[string match DFF* $name]} { incr kept }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {$kept} {
  error "scan: $kept registers have no scan twin"
}
puts "scan: $swapped registers swapped for scan flip-flops"

# -----------------------------------------------------------------------------
# Clock gates open in shift
# -----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Every gate's
# SE goes to scan_en, so that registers behind a closed gate still shift. A
# gate in front of a memory's clock keeps its test enable low, so that shifted
# data in the memory's request registers never clocks or writes the memory.
proc clocks_memory {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

set opened 0
set memory_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clocks_memory $inst]} {
    incr memory_gates
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan: $opened clock gates given scan_en as test enable"
puts "scan: $memory_gates memory clock gates keep their test enable low"

global_connect
save_stage scan
