# SCAN CHAINS
# Each chain takes a stripe of flops that runs away from the edge with the
# scan ports and back, so that both ends of a chain lie near its ports.
set block [ord::get_db_block]
set die [$block getDieArea]
set chain_limit 750

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $chain_limit} {
  error "$flop_count scan flops do not fit $scan_chains chains of $chain_limit"
}

# PORT EDGE
# The edge nearest the first scan input holds the ports. A point is given
# as its place along that edge and its depth from it.
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [port_centre "scan_in\[0\]"] port_x port_y
set gaps [list \
  left [expr {$port_x - [$die xMin]}] right [expr {[$die xMax] - $port_x}] \
  bottom [expr {$port_y - [$die yMin]}] top [expr {[$die yMax] - $port_y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]

proc edge_place {x y} {
  global edge die
  switch $edge {
    left   { return [list $y [expr {$x - [$die xMin]}]] }
    right  { return [list $y [expr {[$die xMax] - $x}]] }
    bottom { return [list $x [expr {$y - [$die yMin]}]] }
    top    { return [list $x [expr {[$die yMax] - $y}]] }
  }
}

# SERPENTINE
# Orders the flops of half a stripe in bands of depth that go back and
# forth across the stripe. The band is as deep as makes the hops along and
# across the bands shortest for evenly spread flops.
proc serpentine {places outward} {
  if {[llength $places] == 0} {
    return {}
  }
  set along [lmap place $places {lindex $place 1}]
  set depth [lmap place $places {lindex $place 2}]
  set width [expr {max([tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along], 1000)}]
  set length [expr {max([tcl::mathfunc::max {*}$depth] - [tcl::mathfunc::min {*}$depth], 1000)}]
  set band [expr {max(sqrt(3.0 * $width * $length / [llength $places]), 1000.0)}]
  set keyed {}
  foreach place $places {
    lassign $place inst along depth
    set index [expr {int($depth / $band)}]
    if {!$outward} {
      set index [expr {-$index}]
    }
    lappend keyed [list $inst $index [expr {$index % 2 == 0 ? $along : -$along}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# CHAIN ENDS
# The ports keep only the partition's share of a cycle, while a hop inside
# the chain has all of it. Each chain therefore begins and ends at the free
# flop nearest its own port, and its stripe lies between the two.
proc take_nearest {port} {
  global pool
  lassign [port_centre $port] x y
  set best 0
  set best_distance inf
  set index 0
  foreach inst $pool {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $inst
}

set pool $flops
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first($chain) [take_nearest "scan_in\[$chain\]"]
  set last($chain) [take_nearest "scan_out\[$chain\]"]
}

# STRIPES
# The other flops are cut into as many stripes as chains, in the order of
# the chains' inputs along the edge, and sizes differ by one flop at most.
set inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend inputs [list $chain [lindex [edge_place {*}[port_centre "scan_in\[$chain\]"]] 0]]
}
set places [lsort -integer -index 1 [lmap inst $pool {list $inst {*}[edge_place {*}[$inst getLocation]]}]]

set start 0
set stripe 0
set stripe_count [llength $pool]
foreach input [lsort -integer -index 1 $inputs] {
  set chain [lindex $input 0]
  set size [expr {$stripe_count / $scan_chains + ($stripe < $stripe_count % $scan_chains)}]
  set half [expr {($size + 1) / 2}]
  set outward [lrange $places $start [expr {$start + $half - 1}]]
  set back [lrange $places [expr {$start + $half}] [expr {$start + $size - 1}]]
  set order($chain) [concat $first($chain) [serpentine $outward 1] [serpentine $back 0] $last($chain)]
  incr start $size
  incr stripe
}

# STITCH
# The inputs are open and each output is driven by a buffer from a tie cell,
# so the chain takes the input net and the output buffer over.
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }
  lassign [port_centre "scan_in\[$chain\]"] last_x last_y
  set wire 0
  foreach flop $order($chain) {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    lassign [$flop getLocation] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $previous
    }
  }

  set driver ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer_input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
  if {$buffer_input eq "NULL"} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  $buffer_input disconnect
  $buffer_input connect $previous
  lassign [port_centre "scan_out\[$chain\]"] x y
  incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]

  lappend report [format "%5d %6d %9.1f  %-50s %s" $chain [llength $order($chain)] \
    [expr {$wire / 1000.0}] [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}

# TEST ENABLES
# Synthesis ties the test enable of the gates it infers low. Those gates
# take scan_en after its port buffer, as the explicit gates do.
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
set buffer [[lindex $loads 0] getInst]
if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
  set enable [[$buffer findITerm Y] getNet]
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  foreach iterm [[$test_enable getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $test_enable disconnect
      $test_enable connect $enable
      incr gates
      break
    }
  }
}
puts "$gates clock gates moved from a tied-low test enable to scan_en"

# UNUSED TIES
# The chain outputs and the test enables may leave tie cells with no load.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# CHAIN REPORT
set longest [tcl::mathfunc::max {*}[lmap line $report {lindex $line 1}]]
set file [open $build/scan_chains.rpt w]
puts $file "chain  flops  wire um  first flop                                         last flop"
puts $file [join $report \n]
puts $file "REPORT scan chains $scan_chains, $flop_count flops, longest $longest, limit $chain_limit"
close $file
puts [join $report \n]
puts "REPORT scan chains $scan_chains, $flop_count flops, longest $longest, limit $chain_limit"
if {$longest > $chain_limit} {
  error "a scan chain holds $longest flops, over the limit of $chain_limit"
}
