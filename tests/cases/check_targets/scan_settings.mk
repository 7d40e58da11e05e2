export SCAN_CHAINS              = 23
export SCAN_CHAIN_SPREAD        = 12
