# Planted faults of release 2.0.1, on the layout of release 2.0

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
build = "make plant-short-line"
command = "make check-line-delay"
says = "LINE DELAY FAIL"
needs = ["build/flow/final/tdc_chip.odb", "build/flow/final/tdc_chip_fast.spef"]

[[fault]]
name = "outline_drift"
patch = "tests/cases/outline_drift.patch"
command = "make check-outline-netlist"
says = "more than 3% from the frozen"
needs = ["build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/1_synth.odb"]

[[fault]]
name = "floorplan_faults"
build = "make plant-floorplan-faults"
command = "make check-floorplan-placed"
says = "FLOORPLAN CHECK FAIL: 4 faults"
needs = ["build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/3_place.odb"]

[[fault]]
name = "missing_spares"
build = "make plant-spares-fault"
command = "make check-spares-placed"
says = "SPARES CHECK FAIL"
needs = ["build/flow/orfs/results/ihp-sg13g2/tdc_chip/base/3_place.odb"]

[[fault]]
name = "no_reset"
patch = "tests/cases/no_reset_frame_done.patch"
command = "make check-reset-xcheck"
says = "unknown control output"

[[fault]]
name = "cut_scan_chain"
build = "make plant-cut-chain"
command = "make scan-shift-final"
says = "Scan shift: FAIL"
needs = ["build/flow/final/tdc_chip.odb", "build/flow/orfs/reports/ihp-sg13g2/tdc_chip/base/scan_chains.txt"]

[[fault]]
name = "swapped_pads"
build = "make plant-swapped-pads"
command = "make check-pins"
says = "mismatches between doc/pin_list.csv"
needs = ["build/flow/final/tdc_chip.def"]

[[fault]]
name = "fill_in_sram"
build = "make plant-fill-in-sram"
command = "make check-hard-cells"
says = "fill shapes inside hard cells"
needs = ["build/flow/final/tdc_chip.gds"]
