# Simulator of the project's own checks (checks/checks.mk): Poppy, in four
# states, with the cells' functional models and without their timing. A check
# fills in {top}, the testbench module, and {files}, the list of its sources.

CHECKS_SIMULATE = poppy sim --threads 3 --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
    --top {top} -f {files}
