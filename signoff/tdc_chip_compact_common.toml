# Sign-off settings of the compact die shared by both speed grades

[files]
synth = "build/compact/synth/tdc_chip.v"
odb = "build/compact/final/tdc_chip_signoff.odb"
gds = "build/compact/final/tdc_chip.gds"

# The kept outline, derived in the specification (Compact die at 70%): 70% utilization of the core
# left after the SRAMs, their halos and the keep-out gives a core of 382 rows and a die of 2,144 um
# a side, the locked bound itself.
[[goal]]
figure = "die_area_um2"
max = 4596736

# Planted faults, on the compact die's build
# Planted faults that the bench must catch
[[fault]]
name = "clock_gate_test_enable"
patch = "tests/cases/clock_gate_test_enable.patch"
fails = "bench"

[[fault]]
name = "shot_at_abort"
patch = "tests/cases/shot_at_abort.patch"
fails = "bench:run/test=control"

# Planted faults of the project's own checks
[[fault]]
name = "short_line"
build = "make DIE=compact plant-short-line"
command = "make DIE=compact check-line-delay"
says = "LINE DELAY FAIL"
needs = ["build/compact/final/tdc_chip.odb", "build/compact/final/tdc_chip_fast.spef"]

[[fault]]
name = "outline_drift"
patch = "tests/cases/outline_drift.patch"
command = "make DIE=compact check-outline-netlist"
says = "more than 3% from the frozen"
needs = ["build/compact/orfs/results/ihp-sg13g2/tdc_chip/base/1_synth.odb"]

[[fault]]
name = "floorplan_faults"
build = "make DIE=compact plant-floorplan-faults"
command = "make DIE=compact check-floorplan-placed"
says = "FLOORPLAN CHECK FAIL: 4 faults"
needs = ["build/compact/orfs/results/ihp-sg13g2/tdc_chip/base/3_place.odb"]

[[fault]]
name = "missing_spares"
build = "make DIE=compact plant-spares-fault"
command = "make DIE=compact check-spares-placed"
says = "SPARES CHECK FAIL"
needs = ["build/compact/orfs/results/ihp-sg13g2/tdc_chip/base/3_place.odb"]

[[fault]]
name = "no_reset"
patch = "tests/cases/no_reset_frame_done.patch"
command = "make DIE=compact check-reset-xcheck"
says = "unknown control output"

[[fault]]
name = "cut_scan_chain"
build = "make DIE=compact plant-cut-chain"
command = "make DIE=compact scan-shift-final"
says = "Scan shift: FAIL"
needs = ["build/compact/final/tdc_chip.odb", "build/compact/orfs/reports/ihp-sg13g2/tdc_chip/base/scan_chains.txt"]

[[fault]]
name = "swapped_pads"
build = "make DIE=compact plant-swapped-pads"
command = "make DIE=compact check-pins"
says = "mismatches between doc/pin_list.csv"
needs = ["build/compact/final/tdc_chip.def"]

[[fault]]
name = "fill_in_sram"
build = "make DIE=compact plant-fill-in-sram"
command = "make DIE=compact check-hard-cells"
says = "fill shapes inside hard cells"
needs = ["build/compact/final/tdc_chip.gds"]
