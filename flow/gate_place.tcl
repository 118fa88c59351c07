# clock gates at their groups
# Global placement pulls a gate towards its enable logic as much as towards
# its flops. Each gate is moved to the centre of the clock pins that it
# drives, so that its subtree is short and the tree builder balances it like
# a leaf cluster, and legalization then finds it a free site nearby.
set block [ord::get_db_block]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clk.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "clock gate [$inst getName] drives no flop"
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  incr gate_count
}
puts "clock gates: $gate_count moved to the centre of their flops"
