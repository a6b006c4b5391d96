# Slack after global routing and its repair, at both corners, to judge a run before detailed routing
estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 950 [format "After global routing, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
