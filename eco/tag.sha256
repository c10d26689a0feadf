# SHA-256 of the release 1.2 ECO'd routed DEFs (runs port_eco_01, top_eco_01)
32a4a8deef1995cc07c560e9a36be85364dc5b1a272040a310fa43e73740a90b  igb_port.def
aaad592c3eb8325d8eae119bac33e934d3f094c0ad2b82d59946b2142d36c40e  igb_top.def
