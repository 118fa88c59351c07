source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/metal.tcl

set out $::env(METAL_OUT)
read_def $out/pruned.def
set block [ord::get_db_block]

set listing [open $out/changed_nets.txt]
set changed {}
foreach line [split [string trim [read $listing]] \n] {
  lassign $line name role
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no changed net $name in the pruned layout"
  }
  if {$role eq "route"} {
    lappend changed $net
  }
}
close $listing

# held nets
# The router would move the wires of any net it can reach, so in this session
# every unchanged net becomes a special net with its shapes as fixed special
# wires. Only the routing of the changed nets is taken from this session.
set held 0
set shape_count 0
foreach net [$block getNets] {
  if {$net in $changed || [$net isSpecial]} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "metal: $held nets held with $shape_count shapes, [llength $changed] nets to route"

# routing of the changed nets
# The router tears out a net's wiring on layers it may not use, so it gets
# every layer that the changed nets' kept wiring reaches. Above the guide
# layers, obstructions then close the area except where that wiring lies, so
# the new wiring stays below.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set bloat [expr {round($metal_hole_margin * [$tech getDbUnitsPerMicron])}]
set guide_level [[$tech findLayer $metal_guide_top_layer] getRoutingLevel]
set top_level [[$tech findLayer $metal_top_layer] getRoutingLevel]
set holes {}
foreach net $changed {
  puts "metal: route [$net getName]"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        set level [$layer getRoutingLevel]
        if {$level > $top_level} {
          error "[$net getName] has wiring on [$layer getName], above $metal_top_layer"
        }
        if {$level > $guide_level} {
          dict lappend holes [$layer getName] [list [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
            [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}]]
        }
      }
    }
  }
}

# die less the holes, in slabs between the holes' x edges
proc uncovered {die holes} {
  lassign $die x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lappend edges [expr {max($x0, min($x1, [lindex $hole 0]))}] [expr {max($x0, min($x1, [lindex $hole 2]))}]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 < $right && $hx1 > $left} {
        lappend spans [list [expr {max($y0, $hy0)}] [expr {min($y1, $hy1)}]]
      }
    }
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend boxes [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend boxes [list $left $bottom $right $y1]
    }
  }
  return $boxes
}

# The obstructions cover the changed nets' pins with a margin, which holds
# their guides. Over held wiring they read as shorts in this session only.
set margin [expr {round($metal_window_margin * [$tech getDbUnitsPerMicron])}]
set window {}
foreach net $changed {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$window eq ""} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $window x0 y0 x1 y1
set window [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
  [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]

set obstructions 0
for {set level [expr {$guide_level + 1}]} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set layer_holes [expr {[dict exists $holes [$layer getName]] ? [dict get $holes [$layer getName]] : {}}]
  foreach box [uncovered $window $layer_holes] {
    odb::dbObstruction_create $block $layer {*}$box
    incr obstructions
  }
  puts "metal: [$layer getName] closed but for [llength $layer_holes] holes"
}
puts "metal: $obstructions obstructions"
set_routing_layers -signal $metal_bottom_layer-$metal_guide_top_layer
global_route -congestion_report_file $out/congestion.rpt
set start [clock seconds]
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter $metal_iterations \
  -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer -verbose 1
puts "metal: detailed routing took [expr {[clock seconds] - $start}] s"

write_def $out/scratch.def
