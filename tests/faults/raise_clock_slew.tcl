# Plants a deliberate fault for check-clock-slew: the prior band SRAM's clock buffer cut to the smallest size
read_db build/dre/final/dre.odb
set block [ord::get_db_block]
set clock_net [[[$block findInst u_prior.u_band.u_macro] findITerm clk] getNet]
foreach pin [$clock_net getITerms] {
  if {[$pin isOutputSignal]} {
    set buffer [$pin getInst]
  }
}

# The small cell's pins lie elsewhere, so both nets of the buffer are routed again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach pin [$buffer getITerms] {
  set net [$pin getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db build/dre/final/dre.odb
