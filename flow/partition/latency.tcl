# Latency table of a routed partition at one corner, run in sta by harden.sh
source $::env(PART_KCTS)
kcts::characterize -master $::env(PART_MASTER) -corner $::env(PART_CORNER) \
  -verilog $::env(PART_RESULTS)/6_final.v -spef $::env(PART_RESULTS)/6_final.spef \
  -liberty $::env(PART_LIBS) -sdc $::env(PART_SDC) -out $::env(PART_TABLE)
