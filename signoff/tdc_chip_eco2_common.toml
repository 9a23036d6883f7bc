# Sign-off settings of the release 2.1 ECO shared by both speed grades

[files]
synth = "build/eco/synth/tdc_chip.v"
odb = "build/eco/final/tdc_chip_signoff.odb"
gds = "build/eco/final/tdc_chip.gds"

# The ECO's layout against the routed layout of release 2.0
[frozen]
start = "build/flow/final/tdc_chip_signoff.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "The ECO wires five spare cells and moves seven pins of six register-file gates in metal and routes each net whose connections change again, whole, on Metal1 to Metal5. Its netlist and logic change by the fix, which is the ECO's function, so they are not kept. The router replaces the wire of a net whole, and six of those nets ran on Metal4 or Metal5 in release 2.0, so Metal1 to Metal5 and Via1 to Via4 change; TopVia1, TopMetal1, TopVia2 and TopMetal2 carry no signal and stay as they are."

# The ECO's own targets, derived in the specification (Release 2.1)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

# The new bench checks, with the RTL of release 2.0
[[fault]]
name = "new_checks_on_release_2_0"
build = "make eco-bench-only"
fails = "bench:run/test=control"

# Planted faults of release 2.0.1, in the ECO's copy of the sources and on the ECO's layout
[[fault]]
name = "clock_gate_test_enable"
patch = "tests/cases/clock_gate_test_enable.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "shot_at_abort"
patch = "tests/cases/shot_at_abort.patch"
build = "make eco-sources"
fails = "bench:run/test=control"

[[fault]]
name = "short_line"
build = "make plant-short-line FINAL=build/eco/final"
command = "make check-line-delay FINAL=build/eco/final CHECKS=build/eco/checks"
says = "LINE DELAY FAIL"
needs = ["build/eco/final/tdc_chip.odb", "build/eco/final/tdc_chip_fast.spef"]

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
build = "make plant-cut-chain FINAL=build/eco/final"
command = "make scan-shift-final FINAL=build/eco/final SCAN_SHIFT=build/eco/scan_shift"
says = "Scan shift: FAIL"
needs = ["build/eco/final/tdc_chip.odb", "build/flow/orfs/reports/ihp-sg13g2/tdc_chip/base/scan_chains.txt"]

[[fault]]
name = "swapped_pads"
build = "make plant-swapped-pads FINAL=build/eco/final"
command = "make check-pins FINAL=build/eco/final"
says = "mismatches between doc/pin_list.csv"
needs = ["build/eco/final/tdc_chip.def"]

[[fault]]
name = "fill_in_sram"
build = "make plant-fill-in-sram FINAL=build/eco/final"
command = "make check-hard-cells FINAL=build/eco/final CHECKS=build/eco/checks"
says = "fill shapes inside hard cells"
needs = ["build/eco/final/tdc_chip.gds"]
