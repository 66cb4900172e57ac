# ROUTING RESOURCES
# The macros block Metal1 to Metal4, so a route across a macro column has only
# Metal5 (horizontal) and TopMetal1 (vertical) between the supply straps.
# Without TopMetal1 the vertical crossings between the node, leaf and posting
# channels overflowed by 14,800 on Metal4 over the macros. The clock stays on
# Metal4 and above, whose resistance the tree was built for. Metal2 holds most
# pin access and Metal3 most local wiring, so both keep a large reserve for the
# detailed router, except in the node channel, whose four read buses and
# feature copies run along its length. At reserves of 0.5 and 0.3 its middle
# kept 5 to 50 cells of overflow that the router's extra passes did not clear. Metal5 and
# TopMetal1 keep no reserve: over a macro a 7.2 um routing cell has only two
# or three free tracks on them, and at 0.15 it lost one, so the crossings
# overflowed by about 500.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.0
  set_global_routing_region_adjustment [node_channel] -layer Metal3 -adjustment 0.15
}

# The node channel lies between the two rows of node macros.
proc node_channel {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lower [[$block findInst u_node_mem0.g_size.u_macro] getBBox]
  set upper [[$block findInst u_node_mem3.g_size.u_macro] getBBox]
  return [list [expr {[$lower xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
    [expr {[$upper xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]]
}

# METAL4 OVER THE MACROS
# The SRAMs' Metal4 obstructions leave gaps over their upright supply pins,
# and the global router took those gaps for free tracks. The detailed router
# then found about 2,100 shorts to VDD and VSS on Metal4 over the node and leaf
# rows. A routing obstruction over each macro closes Metal4 there.
proc block_metal4_over_macros {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal4]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
  puts "Metal4 closed over $count macros"
}
