# Sign-off of tdc_chip_compact at 117.5 MHz: the compact die
include = ["signoff/tdc_chip_compact.limits.toml", "signoff/tdc_chip_common.toml", "signoff/tdc_chip_compact_common.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func_117.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
