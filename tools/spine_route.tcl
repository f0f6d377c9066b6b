# Router steps of the spine ECO that need laypnr's own commands and options.
# The flow scripts call these procedures, and keep to OpenROAD's commands.

# The spine nets stay on the rule's layers: laypnr's set_net_routing gives
# nets a layer range, which OpenROAD sets only for all clock or signal nets.
proc spine_keep_layers {nets range} {
  set_net_routing -layers $range [get_nets $nets]
}

# laypnr's detailed_route cures antennas by itself and may add a repeater to
# do so; -bridge_antennas keeps the cure to metal, so that no cell is added.
# check_wiring then counts opens and dead ends.
proc spine_detailed_route {drc_report} {
  detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
  return [check_wiring]
}
