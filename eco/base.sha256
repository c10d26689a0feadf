# SHA-256 of the release 1.1 routed DEFs (runs port_route_05, top_route_16)
a8315fbc6158c2f05d4c77a703af938576db1e0ddca1c0e1c7f8ceb1fac1d589  igb_port.def
8b1e104e58a281a01e74985e714585cee1a631721a756cb99524e1e15c8fff0c  igb_top.def
