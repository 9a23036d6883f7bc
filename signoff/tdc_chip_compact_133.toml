# Sign-off of tdc_chip_compact_133 at 133.33 MHz: the compact die
include = ["signoff/tdc_chip_compact_133.limits.toml", "signoff/tdc_chip_common.toml", "signoff/tdc_chip_compact_common.toml"]
design = "designs/tdc_chip_133.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
