Carry-save trees inlined
========================

The first synthesis keeps every module as its own (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``),
so each ``carry_save_tree`` is mapped alone, and the rows that its parent ties to constant 0 reach it as tie
cells on adder inputs: 23,631 of them, on the 43 nets of 298 to 930 pins that the router warned of (record
*First route*). ``flow/scripts/inline_trees.tcl`` runs in the canonicalize step of synthesis
(``SYNTH_CANONICALIZE_TCL``), inlines the 45 trees into the units that use them and leaves every other module
kept, so that the constants propagate through the trees.

Trial at RTL 107c3a7, synthesis only, in build/flow-b::

   SYNTH_CANONICALIZE_TCL=$PWD/flow/scripts/inline_trees.tcl make synth FLOW_DIR=build/flow-b

Cells, flip-flops and area by unit (``flow/scripts/unit_cells.tcl`` on each 1_synth.odb):

============== ================= ================= ==================
Unit           Kept trees        Inlined trees     Change
============== ================= ================= ==================
lane (each)    26,785 to 27,105  23,800 to 24,120  -11%
seeder         41,344            35,686            -14%
reduction      15,557            15,707            +1%
context        4,609             4,628             0
others         20,787 in all     20,787 in all     0
total cells    194,863           177,412           -9.0%
flip-flops     16,853            16,695            -158
area (um2)     28,307.9          24,739.0          -12.6%
TIELOx1 cells  98                52
============== ================= ================= ==================

The 158 flip-flops that go are pipeline bits that hold a constant 0 of a tree's output: 18 in each lane and 86
in the seeder. The reduction and the context grow a little because ABC's choices shift; they hold no tree.

The inlined netlist is still over sign-off's size limit of 150,000 cells.

The same folder was then placed with the committed stages (``make place FLOW_DIR=build/flow-b``, with the
floorplan sized by the same 54% utilization, so the die comes out smaller than the frozen one):

==================== ======================= =======================
Placed               Kept trees (build/flow) Inlined (build/flow-b)
==================== ======================= =======================
die (um)             213.408 x 266.760       199.584 x 249.480
cell area (um2)      30,530, 56%             26,880, 56%
setup at SS          +0.6 ps                 -1.1 ps, TNS -1.2 ps
hold at FF           +4.7 ps                 +4.5 ps
==================== ======================= =======================

Timing at placement is the same within 2 ps, on 12% less area. The routed pass keeps the first synthesis, so
that its figures come from one netlist; the next pass starts from the inlined one, at the frozen die or at the
smaller one (an outline change against the RTL freeze, whose goal on die_area_um2 is a maximum).
