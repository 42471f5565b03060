# Deliberate test bug: the result queue's count is left out of its reset, so it keeps its power-up value.
# make four-state-fault runs the four-state bench on a copy edited by this script and expects FOUR-STATE FAIL.
/count <= '0;/d
