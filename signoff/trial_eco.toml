# Trial metal-only change of make trial-eco, judged against the final
# layout it starts from: signoff run signoff/trial_eco.toml --only frozen
# -D layout=build/trial_eco
include = "signoff/willamette_etx.toml"

[frozen]
start = "build/pnr/10_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "metal-only change on the routed layout: revision bit 1 moves to its tie-high cell, a spare buffer goes into one load of a lane 0 net and a spare flop with a spare inverter into the error-clear pulse of bit 3, with no cell added, moved or resized"
