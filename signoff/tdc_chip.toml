# Sign-off of tdc_chip at 117.5 MHz
include = ["signoff/tdc_chip.limits.toml", "signoff/tdc_chip_common.toml"]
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

# Planted faults that the bench must catch; at 133.33 MHz the locked bench's control run fails on its own
# (tb/pending), so they stand here alone
[[fault]]
name = "clock_gate_test_enable"
patch = "tests/cases/clock_gate_test_enable.patch"
fails = "bench"

[[fault]]
name = "shot_at_abort"
patch = "tests/cases/shot_at_abort.patch"
fails = "bench:run/test=control"

