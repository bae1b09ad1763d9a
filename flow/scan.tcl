source [file join [file dirname [info script]] open.tcl]

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, since the
# twin has two more pins and cannot simply take over the instance. SE goes
# to scan_en, and SI takes the flop's own QN until the chains are stitched
# by location after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set tail_pattern prefill_scan_tail*
foreach inst [$block getInsts] {
  set scan_master [scan_twin [$inst getMaster]]
  set name [$inst getName]
  # The top's last stages of the prefill's chains are chain flops already.
  if {$scan_master eq "" || [string match $tail_pattern $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [dict get $nets D]
  }
  [$flop findITerm SI] connect $loop
  incr swapped
}
puts "$swapped flops swapped for scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match $tail_pattern [$inst getName]]} {
    puts "not a scan flop: [$inst getName] [[$inst getMaster] getName]"
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}

save_stage scan
