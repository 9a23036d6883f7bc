# Sign-off of tdc_chip_eco2 at 117.5 MHz: release 2.1, the interface ECO on the layout of release 2.0
include = ["signoff/tdc_chip_eco2.limits.toml", "signoff/tdc_chip_common.toml", "signoff/tdc_chip_eco2_common.toml"]
design = "build/eco/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func_117.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
