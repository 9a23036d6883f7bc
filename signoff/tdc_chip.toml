# Sign-off of tdc_chip at 117.5 MHz
include = ["signoff/tdc_chip.limits.toml", "signoff/tdc_chip_common.toml", "signoff/tdc_chip_faults.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/tdc_chip.v"
odb = "build/flow/final/tdc_chip_signoff.odb"
gds = "build/flow/final/tdc_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_117.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
