# Simulator of the own checks

# A check fills in {top}, its testbench module, and {files}, its list of sources.
CHECKS_SIMULATE = poppy sim --threads 3 --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
    --top {top} -f {files}
