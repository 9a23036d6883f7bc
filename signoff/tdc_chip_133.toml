# Sign-off of tdc_chip at 133.33 MHz
include = ["signoff/tdc_chip_133.limits.toml", "signoff/tdc_chip_common.toml", "signoff/tdc_chip_faults.toml"]
design = "designs/tdc_chip_133.json"
patience = 4

[files]
synth = "build/flow/synth/tdc_chip.v"
odb = "build/flow/final/tdc_chip_signoff.odb"
gds = "build/flow/final/tdc_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
