# Yosys, in the canonicalize step of synthesis (SYNTH_CANONICALIZE_TCL): inline every carry_save_tree into the
# unit that instantiates it. A kept tree is mapped on its own, so rows that its parent ties to constant 0 reach
# it as tie cells on adder inputs (23,631 in the first synthesis, runs/first-route.rst). Inlined, the constants
# propagate and those adders go. Every other module stays kept, as SYNTH_MINIMUM_KEEP_SIZE = 0 asks.
setattr -mod -set keep_hierarchy 1
setattr -mod -unset keep_hierarchy carry_save_tree*
flatten
setattr -mod -unset keep_hierarchy
hierarchy -top $::env(DESIGN_NAME)
