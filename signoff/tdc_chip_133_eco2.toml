# Sign-off of tdc_chip_133_eco2 at 133.33 MHz: release 2.1, the interface ECO on the layout of release 2.0
include = ["signoff/tdc_chip_133_eco2.limits.toml", "signoff/tdc_chip_common.toml", "signoff/tdc_chip_eco2_common.toml"]
design = "build/eco/design_133.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
