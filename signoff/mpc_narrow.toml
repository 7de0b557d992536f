# Reduced outline

include = ["signoff/mpc_narrow.limits.toml", "signoff/mpc.common.toml"]

# The netlist is the full outline's synthesis, from which both are laid out.
[files]
synth = "build/mpc/synth.v"
odb = "build/mpc_narrow/final.odb"
gds = "build/mpc_narrow/final.gds"

# ports and pins of the full outline
# Logic is not kept, because the scan chains are stitched along the placement
# and each outline feeds a flop's scan input from another flop.
[frozen]
start = "build/mpc/final.odb"
keep = ["ports", "pins", "pin_order"]
reason = "the reduced outline is laid out from the same frozen netlist and keeps every west, north and south pin of the full outline on the same layer, with the same shape and place"
