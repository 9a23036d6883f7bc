#!/usr/bin/env bash
# Revision tie cells in a netlist and a layout, and in copies that lost a cell or took a wire to Metal3
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?a netlist}
layout=${2:?the layout DEF}
cells=${3:?the cells LEF}
expected=${4:-0x03}
work=${CHECKS:-build/checks}/revision
mkdir -p "$work"

echo "Checking the revision cells of $netlist"
python3 checks/revision_cells.py "$netlist" "$expected"

# Plant a netlist in which synthesis or layout dropped the spare of bit 5
echo "Checking a copy without u_revision_spare_5"
python3 - "$netlist" "$work/dropped.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
planted, count = re.subn(r"\s\w+\s+\\?u_core\.u_registers\.u_revision_spare_5\s*\(.*?\);", "", text, flags=re.S)
if count != 1:
    sys.exit("planting failed: u_revision_spare_5 not found once")
open(sys.argv[2], "w").write(planted)
PYTHON
if python3 checks/revision_cells.py "$work/dropped.v" "$expected" > "$work/dropped.log"; then
    echo "FAIL: the check passed a netlist without u_revision_spare_5"
    exit 1
fi
grep "REVISION CELLS FAIL" "$work/dropped.log"
echo "Revision check caught the dropped cell"

echo "Checking the revision cells of $layout"
python3 checks/revision_layout.py "$layout" "$cells"

# Plant a layout in which the net of bit 1's tie cell runs on Metal3
echo "Checking a copy with bit 1's net on Metal3"
python3 - "$layout" "$work/metal3.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("( u_core.u_registers.u_revision_tie_1 L_HI )")
start = text.rindex("\n    - ", 0, start)
end = text.index(";", start)
net = text[start:end]
planted = net.replace("ROUTED Metal2", "ROUTED Metal3", 1).replace("NEW Metal2", "NEW Metal3", 1)
if planted == net:
    sys.exit("planting failed: no Metal2 wire on the net of u_revision_tie_1")
open(sys.argv[2], "w").write(text[:start] + planted + text[end:])
PYTHON
if python3 checks/revision_layout.py "$work/metal3.def" "$cells" > "$work/metal3.log"; then
    echo "FAIL: the check passed a revision net on Metal3"
    exit 1
fi
grep "REVISION LAYOUT FAIL" "$work/metal3.log"
rm -f "$work/metal3.def"
echo "Revision check caught the net on Metal3"
