# Debrecen-XRU, the RTL without ECO 1's patch: its lock, design, bench, coverage and mutants alone. No layout
# is built from it, so the other checks of this configuration can't run.
include = "signoff/xru.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
