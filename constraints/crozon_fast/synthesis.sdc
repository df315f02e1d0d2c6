# Crozon-CPR speed grade, synthesis margin
# Times in ps.

# Late derate of synthesis
# Synthesis times with ideal clocks and estimated wires. At 909 ps the first
# layout from a netlist built under the 5% of the functional constraints
# missed by up to 46 ps in the demapper lanes after the clock tree, where
# synthesis had estimated the clock met. Synthesis alone therefore times
# late paths 5% slower than the layout does. The layout, the sign-off and
# the hand-off views read func.sdc alone.
set_timing_derate -late 1.10
